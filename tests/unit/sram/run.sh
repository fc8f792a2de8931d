#!/usr/bin/env bash
# SRAM wrapper unit tests

set -uo pipefail
cd "$(dirname "$0")/../../.."

PDK_ROOT="${PDK_ROOT:-/opt/pdk}"
RTL="${RTL:-rtl}"
BUILD=build/unit_sram
TESTS=tests/unit/sram
KIT=$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/verilog
MACROS=$PDK_ROOT/sky130A/libs.ref/sky130_sram_macros/verilog
SEEDS="1 2"
RUN_SECONDS=60
passed=0
failed=0
caught=""
started=$SECONDS

record() {
  if [ "$1" -eq 0 ]; then
    echo "PASS $2"
    passed=$((passed + 1))
  else
    echo "FAIL $2"
    failed=$((failed + 1))
  fi
}

finish() {
  echo "sram: $((SECONDS - started)) s"
  echo "$passed passed, $failed failed"
  [ "$failed" -eq 0 ]
  exit
}

# check the tools and the kit files
for tool in iverilog vvp timeout; do
  command -v "$tool" > /dev/null
  record $? "tool $tool"
done
for file in "$KIT/primitives.v" "$KIT/sky130_fd_sc_hd.v" \
    "$MACROS/sky130_sram_2kbyte_1rw1r_32x512_8.v" "$MACROS/sky130_sram_1kbyte_1rw1r_32x256_8.v" \
    "$RTL/sram_512x32.sv" "$RTL/sram_256x32.sv" "$RTL/clock_gate.sv" "$TESTS/sram_tb.sv"; do
  [ -f "$file" ]
  record $? "file $file"
done
[ "$failed" -eq 0 ] || finish

# clear the scratch folder
case "$BUILD" in
  *..*) echo "sram: '$BUILD' holds '..'"; exit 1 ;;
  build/?*) rm -rf "$BUILD" ;;
  *) echo "sram: '$BUILD' is not inside build/"; exit 1 ;;
esac
mkdir -p "$BUILD/models" "$BUILD/copies"

# Copy the macro models with VERBOSE = 0. Icarus also needs each model's memory declared ahead of
# the $display that reads it, so the copy moves the declaration up.
for macro in sky130_sram_2kbyte_1rw1r_32x512_8 sky130_sram_1kbyte_1rw1r_32x256_8; do
  copy=$BUILD/models/$macro.v
  sed -e 's/^\(\s*parameter VERBOSE = \)1 ;/\10 ;/' \
      -e '/^reg \[DATA_WIDTH-1:0\] *mem \[0:RAM_DEPTH-1\];/d' \
      -e 's/^  reg  csb0_reg;/  reg [DATA_WIDTH-1:0] mem [0:RAM_DEPTH-1];\n&/' \
      "$MACROS/$macro.v" > "$copy"
  grep -q '^\s*parameter VERBOSE = 0 ;' "$copy" && [ "$(grep -c 'mem \[0:RAM_DEPTH-1\]' "$copy")" -eq 1 ] \
    && [ "$(grep -n 'mem \[0:RAM_DEPTH-1\]' "$copy" | cut -d: -f1)" -lt "$(grep -n 'mem\[addr0_reg\]' "$copy" \
    | head -1 | cut -d: -f1)" ]
  record $? "quiet copy of $macro"
done
[ "$failed" -eq 0 ] || finish

# Build the bench on the kit's functional cell models, which have no power pins or timing checks.
build() {
  local binary=$1 words=$2 hold=$3 wrappers=$4
  iverilog -g2012 -DFUNCTIONAL -DUNIT_DELAY= -P sram_tb.WORDS="$words" -P sram_tb.HOLD_IDLE_INPUTS="$hold" \
    -o "$binary" "$TESTS/sram_tb.sv" "$wrappers/sram_512x32.sv" "$wrappers/sram_256x32.sv" \
    "$RTL/clock_gate.sv" "$BUILD"/models/*.v -l "$KIT/primitives.v" -l "$KIT/sky130_fd_sc_hd.v" \
    > "$binary.log" 2>&1
}

simulate() {
  local binary=$1 seed=$2 log=$3
  timeout "$RUN_SECONDS" vvp -n "$binary" +seed="$seed" > "$log" 2>&1
}

# configurations: name, words, HOLD_IDLE_INPUTS
CONFIGURATIONS=("sram_512x32 512 1" "sram_256x32 256 1" "sram_256x32_hold0 256 0")

# normal runs
for configuration in "${CONFIGURATIONS[@]}"; do
  read -r name words hold <<< "$configuration"
  echo "build $name"
  build "$BUILD/$name.vvp" "$words" "$hold" "$RTL"
  status=$?
  record $status "build $name"
  [ $status -eq 0 ] || continue
  for seed in $SEEDS; do
    log=$BUILD/$name.$seed.log
    echo "run $name seed $seed"
    simulate "$BUILD/$name.vvp" "$seed" "$log"
    status=$?
    grep -v '^plan of' "$log" | grep -v 'finish called' | sed 's/^/  /'
    [ $status -eq 0 ] && grep -q '^RESULT sram_tb PASS' "$log" && ! grep -q 'WARNING' "$log"
    record $? "$name seed $seed (exit $status, log in $log)"
  done
done

# Build one copy of the wrappers with a fault in the named wrapper, and refuse a copy in which
# sed changed other than the expected number of lines.
make_copy() {
  local folder=$1 wrapper=$2 changes=$3
  shift 3
  mkdir -p "$folder"
  cp "$RTL/sram_512x32.sv" "$RTL/sram_256x32.sv" "$folder/"
  sed -i "$@" "$folder/$wrapper.sv"
  [ "$(diff "$RTL/$wrapper.sv" "$folder/$wrapper.sv" | grep -c '^>')" -eq "$changes" ]
}

# Run the bench on a copy and require it to report a failure of its own. A copy that does not
# build, crashes or times out counts against the self-test.
expect_failure() {
  local label=$1 folder=$2 words=$3 hold=$4
  local binary=$folder/$words-$hold.vvp log=$folder/$words-$hold.log status errors
  if ! build "$binary" "$words" "$hold" "$folder"; then
    record 1 "self-test $label: the copy did not build (log in $binary.log)"
    return
  fi
  simulate "$binary" 1 "$log"
  status=$?
  if [ $status -eq 0 ] && grep -q '^RESULT sram_tb FAIL' "$log"; then
    errors=$(grep '^RESULT' "$log" | sed 's/.*FAIL, //')
    echo "  first: $(grep -m1 -e '^ERROR' -e 'WARNING' "$log" | sed 's/^ *//')"
    record 0 "self-test $label: bench failed as expected ($errors)"
    caught="$caught $label"
  elif grep -q '^RESULT sram_tb PASS' "$log"; then
    record 1 "self-test $label: bench passed the faulty copy (log in $log)"
  else
    record 1 "self-test $label: bench ended without a result, exit $status (log in $log)"
  fi
}

# faults: name, description, expected changed lines, sed program
FAULTS=(
  "a|write select inverted at the macro|2|s/(~write_enable_q | scan_en)/(write_enable_q | scan_en)/;s/(run & write_enable_q)/(run \& ~write_enable_q)/"
  "b|write port gate on the unregistered write_enable|1|s/(run & write_enable_q)/(run \& write_enable)/"
  "c|write port gate enable held at 1|1|s/(run & write_enable_q)/(1'b1)/"
  "d|write input gate test enable held at 1|1|/u_write_input_gate/,/);/s/\.test_enable(scan_en)/.test_enable(1'b1)/"
  "e|read data register loading every cycle|1|s/if (read_valid_q) begin/if (1'b1) begin/"
)

echo "self-test: faulty copies in $BUILD/copies"
for fault in "${FAULTS[@]}"; do
  IFS='|' read -r id description changes program <<< "$fault"
  for wrapper in sram_512x32 sram_256x32; do
    folder=$BUILD/copies/${id}_$wrapper
    echo "self-test ($id) $description, $wrapper"
    if ! make_copy "$folder" "$wrapper" "$changes" -e "$program"; then
      record 1 "self-test ($id) $wrapper: the change did not apply as $changes lines"
      continue
    fi
    if [ "$wrapper" = sram_512x32 ]; then
      expect_failure "($id) sram_512x32" "$folder" 512 1
    else
      expect_failure "($id) sram_256x32" "$folder" 256 1
      # without input gates the test enable of fault (d) drives nothing
      if [ "$id" != d ]; then
        expect_failure "($id) sram_256x32 HOLD_IDLE_INPUTS=0" "$folder" 256 0
      fi
    fi
  done
done
echo "self-test: the bench failed on${caught:- no copy}"

finish
