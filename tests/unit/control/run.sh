#!/usr/bin/env bash
# Control unit tests

set -uo pipefail
cd "$(dirname "$0")/../../.."

PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
RTL="${RTL:-rtl}"
BUILD=build/unit_control
TESTS=tests/unit/control
SEEDS="1 2 3"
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

# Silence the macro model in this test only. Its VERBOSE default prints every access.
MACRO=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
sed 's/parameter VERBOSE = 1 ;/parameter VERBOSE = 0 ;/' "$MACRO" > "$BUILD/sram_512x32_model.v"
grep -q "parameter VERBOSE = 0 ;" "$BUILD/sram_512x32_model.v"
record $? "macro model copy" "$BUILD/sram_512x32_model.v"

# lint, with the macro model kept out of the warnings
printf '`verilator_config\nlint_off -file "*/sram_512x32_model.v"\n' > "$BUILD/lint.vlt"
GATE_MODEL=tests/scan/sky130_fd_sc_hd__sdlclkp_4.v
GATE_STUB=tests/unit/kit_cell_stubs.sv
for module in deinterleaver byte_output core_registers ring_node; do
  echo "lint $module"
  verilator --lint-only -Wall "$BUILD/lint.vlt" --top-module "$module" \
    $RTL/$module.sv $RTL/sync_2ff.sv $RTL/sram_512x32.sv $RTL/clock_gate.sv "$BUILD/sram_512x32_model.v" $GATE_STUB \
    > "$BUILD/lint_$module.log" 2>&1
  record $? "lint $module" "$BUILD/lint_$module.log"
done

echo "parse with yosys read_slang"
yosys -q -l "$BUILD/parse.log" -p "read_verilog -lib $MACRO $GATE_MODEL; read_slang $RTL/deinterleaver.sv \
  $RTL/byte_output.sv $RTL/core_registers.sv $RTL/ring_node.sv $RTL/sync_2ff.sv $RTL/sram_512x32.sv \
  $RTL/clock_gate.sv; \
  hierarchy -check" > /dev/null 2>&1
record $? "yosys parse" "$BUILD/parse.log"

# simulations, all benches unless some are named
benches=" $* "

wanted() {
  [ "$benches" = "  " ] || [[ "$benches" == *" $1 "* ]]
}

for bench in "$@"; do
  case $bench in
    tb_deinterleaver | tb_byte_output | tb_registers) ;;
    *) record 1 "unknown bench $bench" "$TESTS" ;;
  esac
done

build_bench() {
  local bench=$1
  shift
  echo "build $bench"
  verilator --binary --timing -j 4 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -Wno-ZERODLY --top-module "$bench" --Mdir "$BUILD/$bench" -o "$bench" \
    "$TESTS/$bench.sv" "$@" > "$BUILD/$bench.build.log" 2>&1
}

run_bench() {
  local bench=$1
  for seed in $SEEDS; do
    local log=$BUILD/$bench.$seed.log
    echo "run $bench seed $seed"
    "$BUILD/$bench/$bench" +verilator+seed+$seed +verilator+rand+reset+2 2>&1 | tee "$log" \
      | grep -v "^- "
    grep -q "^RESULT $bench PASS" "$log"
    record $? "$bench seed $seed" "$log"
  done
}

if wanted tb_deinterleaver; then
  build_bench tb_deinterleaver $RTL/deinterleaver.sv $RTL/sram_512x32.sv $RTL/clock_gate.sv \
    "$BUILD/sram_512x32_model.v" $GATE_MODEL
  record $? "build tb_deinterleaver" "$BUILD/tb_deinterleaver.build.log"
  run_bench tb_deinterleaver
fi

if wanted tb_byte_output; then
  build_bench tb_byte_output $RTL/byte_output.sv
  record $? "build tb_byte_output" "$BUILD/tb_byte_output.build.log"
  run_bench tb_byte_output
fi

if wanted tb_registers; then
  build_bench tb_registers $RTL/ring_node.sv $RTL/core_registers.sv $RTL/sync_2ff.sv $RTL/reset_sync.sv \
    $RTL/clock_gate.sv $GATE_MODEL
  record $? "build tb_registers" "$BUILD/tb_registers.build.log"
  run_bench tb_registers
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
