#!/bin/bash
# Runs the bench against a locally mutated copy of the RTL, outside the repository, to see a bench
# check fail once on a bad input (doc/verification.rst, Mutants). RTL assertions are compiled out, as
# in the sign-off command's mutant runs, so only the bench's own checks can catch the change.
#
#   scripts/bench_mutated.sh FILE SED-EXPRESSION RUN...
#   e.g. scripts/bench_mutated.sh cfe_partial_store.sv \
#          's/assign write_issue = (pending != 4.d0) \& ~stall;/assign write_issue = (pending != 4'"'"'d0);/' \
#          "+test=latency"
#
# The SRAM models come from the last `make bench` (build/signoff/function/bench/models.sv).
set -eu
cd "$(dirname "$0")/.."
file=$1 expression=$2
shift 2
models=build/signoff/function/bench/models.sv
[ -f "$models" ] || { echo "no $models: run make bench first"; exit 1; }
work=$(mktemp -d /tmp/cfe_mutated.XXXXXX)
cp -r rtl "$work/rtl"
sed -i "$expression" "$work/rtl/$file"
if diff -q "rtl/$file" "$work/rtl/$file" > /dev/null; then
  echo "the expression changes nothing in rtl/$file"
  exit 1
fi
echo "mutated copy in $work:"
diff "rtl/$file" "$work/rtl/$file" || true
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --no-assert --Mdir "$work/obj" --cc --main --exe \
  --prefix Vbench --top-module cfe_tb -o bench --x-initial unique --x-assign unique -Itb -I"$work/rtl" \
  "$models" "$work"/rtl/*.sv tb/cfe_tb.sv -j 8 --build > "$work/build.log" 2>&1 \
  || { tail -20 "$work/build.log"; exit 1; }
for run in "$@"; do
  # shellcheck disable=SC2086
  "$work/obj/bench" +verilator+seed+1 $run +period_ns=8.138 > "$work/run.log" 2>&1 || true
  echo "$run: $(grep -c 'BENCH FAIL' "$work/run.log") failure line(s)"
  grep -m 4 'BENCH' "$work/run.log" || true
done
