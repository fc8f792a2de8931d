#!/usr/bin/env bash
# Lohja-DEMOD top-level bench runs
#
# Usage: tests/bench/run.sh [plusargs entry ...]
# With no arguments every run of the sign-off list is made. RTL=folder and TB=folder build another
# copy of the RTL and the bench. TOP=lohja_demod_loss_tb builds the lost symbol testbench and
# TOP=lohja_demod_stop_tb the lane clock stop testbench and TOP=lohja_demod_restart_tb the lane restart
# testbench, each with its own runs.

set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
top=${TOP:-lohja_demod_tb}
build=$root/build/tb
if [ "$top" != lohja_demod_tb ]; then
  build=$root/build/$top
fi
pdk=${PDK_ROOT:-/opt/pdk}
macros=$pdk/sky130A/libs.ref/sky130_sram_macros/verilog
period_ns=13.333

runs=(
  "+test=workload"
  "+test=handoff"
  "+test=slow"
  "+test=blanking"
  "+test=markers"
  "+test=backpressure +seed=1"
  "+test=ring +seed=1"
  "+test=reset_lanes +seed=1"
  "+test=reset_core +seed=2"
  "+test=reset_ring +seed=3"
  "+test=reset_min +seed=4"
  "+test=reset_sweep +seed=5"
)
if [ "$top" = lohja_demod_loss_tb ]; then
  runs=(
    "+test=stray_marker +seed=1"
    "+test=stray_marker +seed=4"
    "+test=lane_resets +seed=1"
    "+test=lane_resets +seed=5"
    "+test=refused_loss +seed=2"
    "+test=refused_loss +seed=9"
    "+test=restart +seed=10"
    "+test=restart +seed=7"
    "+test=lane_stop +seed=1"
    "+test=lane_stop +seed=3"
    "+test=status_reset +seed=1"
    "+test=restart_sample +seed=1"
    "+test=restart_marker +seed=1"
    "+test=restart_marker +seed=2"
  )
fi
if [ "$top" = lohja_demod_stop_tb ]; then
  runs=(
    "+test=clock_stop +seed=2"
    "+test=clock_stop +seed=5"
  )
fi
if [ "$top" = lohja_demod_restart_tb ]; then
  runs=(
    "+test=clock_return +seed=1"
    "+test=clock_return +seed=2"
    "+test=lane_reset +seed=1"
    "+test=lane_reset +seed=2"
    "+test=lane_reset_first +seed=1"
    "+test=lane_reset_first +seed=2"
  )
fi
if [ $# -gt 0 ]; then
  runs=("$@")
fi

mkdir -p "$build/models"
cd "$root"

# Copy the SRAM models without their read and write messages
echo "bench: preparing models in $build/models"
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$macros/$macro.v" > "$build/models/$macro.v"
done

# Write simple models of the two kit cells that the RTL instantiates
cat > "$build/models/kit_cells.v" <<'CELLS'
module sky130_fd_sc_hd__sdlclkp_4 (output GCLK, input SCE, input GATE, input CLK);
  reg enable;
  always @(CLK or GATE or SCE)
    if (!CLK)
      enable = GATE | SCE;
  assign GCLK = CLK & enable;
endmodule

module sky130_fd_sc_hd__mux2_4 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule
CELLS

# Build the bench
echo "bench: building ${RTL:-rtl} and ${TB:-tb} with $(verilator --version)"
rtl_files=$(ls "${RTL:-rtl}"/*.sv)
start=$(date +%s.%N)
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
  --top-module "$top" --Mdir "$build/obj" -o "$top" \
  $rtl_files "${TB:-tb}/$top.sv" \
  "$build/models/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$build/models/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
  "$build/models/kit_cells.v" > "$build/build.log" 2>&1 || {
  tail -n 40 "$build/build.log"
  echo "bench: build failed, see $build/build.log"
  exit 1
}
echo "bench: built in $(echo "$(date +%s.%N) - $start" | bc) s"

# Make each run from the repository root, as the sign-off command does
passed=0
failed=0
total_seconds=0
for entry in "${runs[@]}"; do
  name=$(echo "$entry" | sed 's/^+//; s/ +/,/g')
  log=$build/run_${name//[=,]/_}.log
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/$top" $entry +period_ns=$period_ns > "$log" 2>&1 || true
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  total_seconds=$(echo "$total_seconds + $seconds" | bc)
  last=$(grep -v '^- ' "$log" | tail -n 1)
  figures=$(grep '^FIGURE' "$log" | tr '\n' ' ' || true)
  if [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log" && ! grep -q '%Error' "$log"; then
    passed=$((passed + 1))
    printf 'bench: %-32s pass  %6.1f s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    printf 'bench: %-32s FAIL  %6.1f s  %s\n' "$name" "$seconds" "$figures"
    grep 'FAILED' "$log" | head -n 8 | sed 's/^/    /'
  fi
done
printf 'bench: %.1f s of simulation in all\n' "$total_seconds"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
