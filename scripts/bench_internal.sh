#!/bin/bash
# Runs the bench on the RTL with the checks that reach inside the design (CFE_INTERNAL_CHECKS), which
# the sign-off command's bench may not hold. Every run of tb/runs.txt must end in BENCH PASS.
# The SRAM and clock-gate models come from the last make bench (BENCH_MODELS). RTL_DIR and TB_DIR
# (default rtl and tb) name the folders that hold the design's and the bench's files, and BENCH_RUNS
# (default TB_DIR/runs.txt) the list of runs, and BENCH_DEFINES adds Verilator defines, such as
# -DCFE_LANES=16.
set -eu
cd "$(dirname "$0")/.."
rtl_dir=${RTL_DIR:-rtl}
tb_dir=${TB_DIR:-tb}
runs=${BENCH_RUNS:-$tb_dir/runs.txt}
[ -f "$runs" ] || { echo "bench-internal: FAIL, no run list $runs"; exit 1; }
models=${BENCH_MODELS:-build/signoff/function/bench/models.sv}
work=${BENCH_INTERNAL_WORK:-build/verif/bench_internal}
[ -f "$models" ] || { echo "bench-internal: FAIL, no $models (run make bench first)"; exit 1; }
rm -rf "$work"
mkdir -p "$work"

files=$(python3 -c "
import json, os, sys
print(' '.join(os.path.join(sys.argv[1], os.path.relpath(name, 'rtl')) for name in json.load(open('design.json'))['files']))
" "$rtl_dir")
# shellcheck disable=SC2086
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= -DCFE_INTERNAL_CHECKS ${BENCH_DEFINES:-} --Mdir "$work/obj" --cc \
  --main --exe --prefix Vbench --top-module cfe_tb -o bench --x-initial unique --x-assign unique -I"$tb_dir" -I"$rtl_dir" \
  "$models" $files "$tb_dir/cfe_tb.sv" -j 3 --build > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; echo "bench-internal: FAIL, the bench did not build"; exit 1; }

passed=0
failed=0
while read -r run; do
  [ -n "$run" ] || continue
  log="$work/$(echo "$run" | tr -d '+' | tr ' /' ',_').log"
  status=0
  # shellcheck disable=SC2086
  "$work/obj/bench" +verilator+seed+1 $run +period_ns=8.138 > "$log" 2>&1 || status=$?
  if [ "$status" -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL\|%Error' "$log"; then
    passed=$((passed + 1))
    echo "pass $run: $(grep -m 1 '^aligner settings:' "$log")"
  else
    failed=$((failed + 1))
    echo "FAIL $run, exit $status:"
    grep -m 4 'BENCH FAIL\|%Error' "$log" || tail -4 "$log"
  fi
done < "$runs"
echo "bench-internal: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
