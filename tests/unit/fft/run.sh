#!/bin/bash
# FFT unit tests
#
# Run from the repository root. Arguments are the widths to simulate (default 11 to 14).

set -u

cd "$(dirname "$0")/../../.."
BUILD=build/unit_fft
MACRO=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_1kbyte_1rw1r_32x256_8.v
RTL="rtl/fft256.sv rtl/fft_sram_stage.sv rtl/fft_flop_stage.sv rtl/fft_butterfly.sv rtl/fft_twiddle.sv rtl/fft_twiddle_rom.sv rtl/sram_256x32.sv rtl/clock_gate.sv"
GATE_MODEL=tests/scan/sky130_fd_sc_hd__sdlclkp_4.v
GATE_STUB=tests/unit/kit_cell_stubs.sv
WIDTHS=${*:-11 12 13 14}
passed=0
failed=0

mkdir -p $BUILD

record() {
  if [ "$1" = pass ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

# add the counts from a log that ends in "N passed, M failed"
record_log() {
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$1" | tail -1)
  if [ -z "$summary" ]; then
    record fail "$2: no summary in $1"
    return
  fi
  echo "$2: $summary"
  passed=$((passed + $(echo "$summary" | cut -d' ' -f1)))
  failed=$((failed + $(echo "$summary" | cut -d' ' -f3)))
}

echo "== twiddle ROM"
python3 -m model.make_twiddles --output $BUILD/fft_twiddle_rom.sv
if cmp -s $BUILD/fft_twiddle_rom.sv rtl/fft_twiddle_rom.sv; then
  record pass "rtl/fft_twiddle_rom.sv matches model/make_twiddles.py"
else
  record fail "rtl/fft_twiddle_rom.sv differs from model/make_twiddles.py"
fi

echo "== model against numpy.fft.fft / 16"
python3 -m model.fft | tee $BUILD/model.log
record_log $BUILD/model.log "model"

# Quiet copy of the SRAM model: Verilator cannot override a parameter below the top, so VERBOSE is
# changed here and nowhere else.
sed 's/^\(\s*parameter VERBOSE = \)1 ;/\10 ;/' "$MACRO" > $BUILD/sram_macro_quiet.v
if ! grep -q '^\s*parameter VERBOSE = 0 ;' $BUILD/sram_macro_quiet.v; then
  record fail "cannot set VERBOSE = 0 in a copy of $MACRO"
fi
printf '`verilator_config\nlint_off -file "*/sram_macro_quiet.v"\nlint_off -file "*/sky130_fd_sc_hd__sdlclkp_4.v"\n' \
  > $BUILD/macro.vlt

for width in $WIDTHS; do
  echo "== width $width: lint"
  if verilator --lint-only -Wall -GWIDTH=$width --top-module fft256 $BUILD/macro.vlt $RTL \
       $BUILD/sram_macro_quiet.v $GATE_STUB > $BUILD/lint_$width.log 2>&1; then
    record pass "width $width lint"
  else
    cat $BUILD/lint_$width.log
    record fail "width $width lint"
  fi

  echo "== width $width: vectors"
  python3 tests/unit/fft/make_vectors.py --width $width --output $BUILD/vectors_$width

  echo "== width $width: build"
  if ! verilator --binary --timing -j 4 --timescale 1ns/1ps -GWIDTH=$width --top-module fft_tb \
         --x-assign unique --x-initial unique \
         -Mdir $BUILD/obj_$width -o fft_tb $BUILD/macro.vlt tests/unit/fft/fft_tb.sv $RTL \
         $BUILD/sram_macro_quiet.v $GATE_MODEL > $BUILD/build_$width.log 2>&1; then
    tail -20 $BUILD/build_$width.log
    record fail "width $width build"
    continue
  fi

  echo "== width $width: simulation"
  # start every flop and SRAM word from random values, so stale delay-line contents show up
  $BUILD/obj_$width/fft_tb +vectors=$BUILD/vectors_$width +verilator+rand+reset+2 +verilator+seed+$width \
    | tee $BUILD/simulation_$width.log \
    | grep -v '^- '
  record_log $BUILD/simulation_$width.log "width $width simulation"
  if grep -q WARNING $BUILD/simulation_$width.log; then
    record fail "width $width SRAM read and write of one address"
  else
    record pass "width $width no SRAM read and write of one address"
  fi
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
