{
  "top": "lohja_demod",
  "files": [
    "build/eco1/rtl/byte_output.sv",
    "build/eco1/rtl/clock_gate.sv",
    "build/eco1/rtl/clock_mux.sv",
    "build/eco1/rtl/core_registers.sv",
    "build/eco1/rtl/deinterleaver.sv",
    "build/eco1/rtl/deskew.sv",
    "build/eco1/rtl/equalizer.sv",
    "build/eco1/rtl/equalizer_corrections.sv",
    "build/eco1/rtl/equalizer_reciprocal.sv",
    "build/eco1/rtl/equalizer_reciprocal_table.sv",
    "build/eco1/rtl/equalizer_tone_table.sv",
    "build/eco1/rtl/fft256.sv",
    "build/eco1/rtl/fft_butterfly.sv",
    "build/eco1/rtl/fft_flop_stage.sv",
    "build/eco1/rtl/fft_sram_stage.sv",
    "build/eco1/rtl/fft_twiddle.sv",
    "build/eco1/rtl/fft_twiddle_rom.sv",
    "build/eco1/rtl/lane_capture.sv",
    "build/eco1/rtl/lane_frontend.sv",
    "build/eco1/rtl/lohja_demod.sv",
    "build/eco1/rtl/reset_sync.sv",
    "build/eco1/rtl/ring_node.sv",
    "build/eco1/rtl/sram_256x32.sv",
    "build/eco1/rtl/sram_512x32.sv",
    "build/eco1/rtl/sync_2ff.sv",
    "build/eco1/rtl/viterbi.sv",
    "build/eco1/rtl/viterbi_acs.sv",
    "build/eco1/rtl/viterbi_control.sv",
    "build/eco1/rtl/viterbi_traceback.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 13.333,
      "target_ns": 13.333
    },
    {
      "port": "rx_clk0",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "rx_clk1",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "rx_clk2",
      "period_ns": 50.0,
      "target_ns": 50.0
    },
    {
      "port": "ring_clk",
      "period_ns": 100.0,
      "target_ns": 100.0
    },
    {
      "port": "test_clk",
      "period_ns": null,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n0",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n1",
      "active": "low",
      "sync": false
    },
    {
      "port": "rx_rst_n2",
      "active": "low",
      "sync": false
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "lohja_demod_tb",
    "files": [
      "build/eco1/tb/lohja_demod_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=handoff",
      "+test=slow",
      "+test=blanking",
      "+test=markers",
      "+test=backpressure +seed=1",
      "+test=ring +seed=1",
      "+test=reset_lanes +seed=1",
      "+test=reset_core +seed=2",
      "+test=reset_ring +seed=3",
      "+test=reset_min +seed=4",
      "+test=reset_sweep +seed=5"
    ],
    "timescale": "1ns/1ps"
  },
  "spec": "doc/specification.rst",
  "model": "model/receiver.py",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8",
    "sky130_sram_1kbyte_1rw1r_32x256_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_symbol_cycles",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
