# Lohja-DEMOD sign-off configuration

include = "signoff/lohja_demod.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The layout is made with run-time copies of the kit's LEF that carry gate areas on the inputs,
# so that antenna repair protects the nets into the macros (flow/macro_views.py).
[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef = "build/flow/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"

# No cell meets the views' 0.04 ns transition on address and mask pins at ss. The SDC holds
# them to 0.75 ns, which the macros' input tables still cover.
[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "SRAM address and mask pins: the views' 0.04 ns limit is below every cell's slew at ss"

# scan chains are stitched after placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are replaced and stitched by the flow after synthesis"

# Synthesis maps the reliability target's delay line (eight 8-bit entries) as a memory and
# packs it into two 32-bit words, so its bits take the words' names in the netlist.
[[retimed]]
registers = ["u_equalizer.target"]
reason = "synthesis recodes the eight-entry delay line of the reliability target as two packed words"

# In shift every port is driven and strobed by the tester on test_clk. The specification gives no
# budget there, so the tester's is used: a fifth of the 50 ns period each way.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# Lost symbols at the ports: stray markers and resets on every lane, a symbol lost on one lane while
# the lanes refuse symbols, a restart after CONTROL.run = 0 (in restart_sample with a sample held in
# the front end, in restart_marker with an unread marker word in its pointer synchronizer), lane clocks
# that stop before a late lane reset, and status reads in the first ring cycles of core_rst_n.
[[extra_bench]]
top = "lohja_demod_loss_tb"
files = ["tb/lohja_demod_loss_tb.sv"]
plusargs = ["+test=stray_marker +seed=1",
            "+test=stray_marker +seed=4",
            "+test=lane_resets +seed=1",
            "+test=lane_resets +seed=5",
            "+test=refused_loss +seed=2",
            "+test=refused_loss +seed=9",
            "+test=restart +seed=10",
            "+test=restart +seed=7",
            "+test=lane_stop +seed=1",
            "+test=lane_stop +seed=3",
            "+test=status_reset +seed=1",
            "+test=restart_sample +seed=1",
            "+test=restart_marker +seed=1",
            "+test=restart_marker +seed=2"]

# Lane clocks that stop two edges after the last sample with no lane reset, so that only the idle
# timer ends the last frame.
[[extra_bench]]
top = "lohja_demod_stop_tb"
files = ["tb/lohja_demod_stop_tb.sv"]
plusargs = ["+test=clock_stop +seed=2",
            "+test=clock_stop +seed=5"]

# Restarts with every lane clock stood, or just after a lane reset, and markers soon after the restart.
# In lane_reset_first the reset lane's marker is the first word that it takes after its held words.
[[extra_bench]]
top = "lohja_demod_restart_tb"
files = ["tb/lohja_demod_restart_tb.sv"]
plusargs = ["+test=clock_return +seed=1",
            "+test=clock_return +seed=2",
            "+test=lane_reset +seed=1",
            "+test=lane_reset +seed=2",
            "+test=lane_reset_first +seed=1",
            "+test=lane_reset_first +seed=2"]

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_capture.write_pointer", "g_lane[*].u_frontend.read_pointer",
        "u_core_registers.config_acknowledge", "u_core_registers.snapshot_acknowledge",
        "u_ring_node.config_request", "u_ring_node.snapshot_request", "u_core_registers.core_ready"]
reason = "Gray pointers of the lane buffers, and the levels of the two four-phase handshakes and of core-ready"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_capture.buffer_data"]
to = ["g_lane[*].u_frontend.word"]
reason = "elastic buffer words, read only below the synchronized write pointer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.staging_bank"]
reason = "staging bank, frozen from the request until the acknowledge has dropped"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot_clear"]
to = ["u_core_registers.clear_held"]
reason = "clear flag, written with the snapshot request and held until the acknowledge has dropped; the core loads it only while the synchronized request is low, within 6.0 ns of its launch"

[[crossing]]
scheme = "qualified"
from = ["u_core_registers.snapshot_bank"]
to = ["u_ring_node.data_hold"]
reason = "status snapshot, frozen from the request until the acknowledge has dropped"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["core_rst_n", "rx_rst_n0", "rx_rst_n1", "rx_rst_n2", "ring_rst_n"]
reason = "each reset is asserted asynchronously and released through its own synchronizer in every domain it clears"

# Release 1.3 draws at most 170 mW on the workload at tt, against release 1.2's 191.8 mW.
[[goal]]
figure = "power_mw"
max = 170.0
