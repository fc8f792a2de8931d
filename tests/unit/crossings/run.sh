#!/usr/bin/env bash
# Reset crossing unit tests

set -uo pipefail
cd "$(dirname "$0")/../../.."

PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
RTL="${RTL:-rtl}"
BUILD=build/unit_crossings
TESTS=tests/unit/crossings
MACROS=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
passed=0
failed=0

mkdir -p "$BUILD"

record() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2 (log in $3)"
    failed=$((failed + 1))
  fi
}

# Copy the macro models without their read and write messages
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  sed 's/parameter VERBOSE = 1/parameter VERBOSE = 0/' "$MACROS/$macro.v" > "$BUILD/$macro.v"
done
cat > "$BUILD/clock_mux_cell.v" <<'CELL'
module sky130_fd_sc_hd__mux2_4 (output X, input A0, input A1, input S);
  assign X = S ? A1 : A0;
endmodule
CELL

# build
echo "build tb_crossings"
verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
  --top-module tb_crossings --Mdir "$BUILD/obj" -o tb_crossings \
  "$TESTS/tb_crossings.sv" $RTL/*.sv "$BUILD/sky130_sram_2kbyte_1rw1r_32x512_8.v" \
  "$BUILD/sky130_sram_1kbyte_1rw1r_32x256_8.v" "$BUILD/clock_mux_cell.v" tests/scan/sky130_fd_sc_hd__sdlclkp_4.v \
  > "$BUILD/build.log" 2>&1
record $? "build tb_crossings" "$BUILD/build.log"

# runs
for test in stopped_reset staging_hold; do
  log=$BUILD/$test.log
  echo "run tb_crossings $test"
  start=$SECONDS
  "$BUILD/obj/tb_crossings" +test=$test > "$log" 2>&1
  grep -E "FAILED|passed" "$log" | head -n 12 | sed 's/^/    /'
  grep -q "^RESULT tb_crossings $test PASS" "$log"
  record $? "tb_crossings $test ($((SECONDS - start)) s)" "$log"
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
