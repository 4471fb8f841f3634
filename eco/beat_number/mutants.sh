#!/bin/bash
# Mutants of the beat sequence count against release 1.4's bench, each in its own copy of build/eco/src/rtl
#
#   eco/beat_number/mutants.sh                          the counter's own mutants below
#   eco/beat_number/mutants.sh NAME FILE EXPRESSION...  other mutants, a sed expression on FILE each
#
# RTL assertions are compiled out, as in the sign-off command's mutant runs, so only the bench can catch
# a change. The script passes only if the unmutated copy passes every run of the bench and every mutant
# fails at least one. An expression that changes nothing fails the script too. The SRAM and clock-gate
# models come from make bench-1.4 (BENCH_MODELS), because make signoff empties build/signoff/cfe_1_4
# while this script runs beside it.
set -eu
cd "$(dirname "$0")/../.."
source_copy=build/eco/src
models=${BENCH_MODELS:-build/signoff/function_1_4/bench/models.sv}
design=eco/beat_number/design.json
[ -f "$models" ] || { echo "mutants: FAIL, no $models (run make bench-1.4 first)"; exit 1; }
[ -d "$source_copy/rtl" ] || { echo "mutants: FAIL, no $source_copy/rtl (run eco/beat_number/source.sh first)"; exit 1; }

# Mutants
if [ $# -eq 0 ]; then
  set -- \
    valid_alone cfe_result.sv 's/end else if (res_valid \&\& res_ready) begin/end else if (res_valid) begin/' \
    ready_alone cfe_result.sv 's/end else if (res_valid \&\& res_ready) begin/end else if (res_ready) begin/' \
    valid_not_ready cfe_result.sv 's/end else if (res_valid \&\& res_ready) begin/end else if (res_valid \&\& !res_ready) begin/' \
    modulo_7 cfe_result.sv "s/beat_number <= beat_number + 1'b1;/beat_number <= beat_number == 3'd6 ? 3'd0 : beat_number + 1'b1;/" \
    saturate_7 cfe_result.sv "s/beat_number <= beat_number + 1'b1;/beat_number <= beat_number == 3'd7 ? 3'd7 : beat_number + 1'b1;/" \
    no_reset cfe_result.sv "s/beat_number <= '0;/beat_number <= beat_number;/"
fi
if [ $(($# % 3)) -ne 0 ]; then
  echo "mutants: FAIL, give mutants as NAME FILE EXPRESSION"
  exit 1
fi

runs=$(python3 -c "
import json, sys
design = json.load(open(sys.argv[1]))
print('\n'.join(design['bench']['plusargs']))
" "$design")
period=$(python3 -c "import json, sys; print(json.load(open(sys.argv[1]))['clocks'][0]['period_ns'])" "$design")
files=$(python3 -c "
import json, os, sys
print(' '.join(os.path.basename(name) for name in json.load(open(sys.argv[1]))['files']))
" "$design")
work=$(mktemp -d /tmp/cfe_beat_mutants.XXXXXX)
echo "mutant copies in $work"

# Build one copy and run every run; prints the runs that fail
build_and_run() {
  local folder=$1 rtl_files="" name
  for name in $files; do
    rtl_files="$rtl_files $folder/rtl/$name"
  done
  # shellcheck disable=SC2086
  if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
      -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --no-assert --Mdir "$folder/obj" --cc --main \
      --exe --prefix Vbench --top-module cfe_tb -o bench --x-initial unique --x-assign unique \
      -I"$source_copy/tb" -I"$folder/rtl" "$models" $rtl_files "$source_copy/tb/cfe_tb.sv" -j 8 --build \
      > "$folder/build.log" 2>&1; then
    echo "build"
    return
  fi
  local run log status
  while read -r run; do
    [ -n "$run" ] || continue
    log="$folder/$(echo "$run" | sed 's/ +cases=[^ ]*//' | tr -d '+' | tr ' =' ',-').log"
    status=0
    # shellcheck disable=SC2086
    timeout 120 "$folder/obj/bench" +verilator+seed+1 $run +period_ns="$period" > "$log" 2>&1 || status=$?
    if [ "$status" -ne 0 ] || [ "$(grep -v '^SIGNOFF\|^- \|^$' "$log" | tail -1)" != "BENCH PASS" ] \
        || grep -q 'BENCH FAIL\|%Error\|Assertion failed' "$log"; then
      echo "$(basename "$log" .log)"
    fi
  done <<< "$runs"
}

# Unmutated copy
mkdir -p "$work/none"
cp -r "$source_copy/rtl" "$work/none/rtl"
failing=$(build_and_run "$work/none")
if [ -n "$failing" ]; then
  echo "mutants: FAIL, the unmutated copy fails:" $failing
  exit 1
fi
echo "unmutated: every run passes"

killed=0
total=0
faults=0
while [ $# -gt 0 ]; do
  name=$1 file=$2 expression=$3
  shift 3
  total=$((total + 1))
  folder="$work/$name"
  mkdir -p "$folder"
  cp -r "$source_copy/rtl" "$folder/rtl"
  sed -i "$expression" "$folder/rtl/$file"
  if diff -q "$source_copy/rtl/$file" "$folder/rtl/$file" > /dev/null; then
    echo "$name: FAIL, the expression changes nothing in $file"
    faults=$((faults + 1))
    continue
  fi
  diff "$source_copy/rtl/$file" "$folder/rtl/$file" | grep '^>' | sed "s/^> */$name: /"
  failing=$(build_and_run "$folder")
  if [ "$failing" = "build" ]; then
    echo "$name: FAIL, the mutated copy does not build (see $folder/build.log)"
    faults=$((faults + 1))
  elif [ -n "$failing" ]; then
    killed=$((killed + 1))
    echo "$name: killed by $(echo "$failing" | wc -l) run(s):" $failing
    for log in $failing; do
      grep -m 1 'BENCH FAIL' "$folder/$log.log" | sed "s/^/  $log: /" || true
    done
  else
    echo "$name: SURVIVED, every run passes"
    faults=$((faults + 1))
  fi
done
echo "mutants: $killed of $total killed"
if [ "$faults" -ne 0 ] || [ "$killed" -ne "$total" ]; then
  echo "mutants: FAIL"
  exit 1
fi
echo "mutants: PASS"
