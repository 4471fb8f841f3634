#!/bin/bash
# Formal checks of the frozen RTL (doc/verification.rst, Formal proofs): C5, cfe_result's holding
# register, never loads; mutants 105, 108 and 110 of the sign-off command's draw change no output of
# their units. Writes the three mutants from rtl/ into build/formal/mutants, runs every task of the
# .sby files in formal/ (FORMAL_JOBS at a time, default 6), and holds each to its expected outcome:
# the proofs and covers pass, and the checks' own tests (tasks named without_* and bad_*) fail.
set -u
cd "$(dirname "$0")/.."
out=build/formal
mkdir -p "$out/mutants"

# mutant FILE NAME MODULE-LINE REPLACED REPLACEMENT: a copy of rtl/FILE as module NAME with one line
# changed, which must occur exactly once
mutant() {
  local file=$1 name=$2 header=$3 from=$4 to=$5 target="$out/mutants/$2.sv"
  if [ "$(grep -cxF -- "$header" "rtl/$file")" != 1 ] || [ "$(grep -cxF -- "$from" "rtl/$file")" != 1 ]; then
    echo "formal: rtl/$file no longer holds the lines that mutant $name changes"
    exit 1
  fi
  FROM="$from" TO="$to" HEADER="$header" NAME="$name" python3 - "rtl/$file" "$target" <<'PY'
import os, sys
text = open(sys.argv[1]).read().split('\n')
header = os.environ['HEADER']
renamed = header.replace(header.split()[1], os.environ['NAME'], 1)
text = [renamed if line == header else os.environ['TO'] if line == os.environ['FROM'] else line for line in text]
open(sys.argv[2], 'w').write('\n'.join(text))
PY
}

# 105: 'order_count != '0' stuck at 1 in head_estimate
mutant cfe_result.sv cfe_result_m105 "module cfe_result #(" \
  "  assign head_estimate = order_count != '0 && head_status == 3'd0;" \
  "  assign head_estimate = 1'b1 && head_status == 3'd0;"
# 110: row_valid stuck at 1, which only the previous-row clock gate reads
mutant cfe_aligner.sv cfe_aligner_m110 "module cfe_aligner (" \
  "    .enable      (row_valid & ~stall)," \
  "    .enable      (1'b1 & ~stall),"
# 108 needs no copy: lane_valid reaches only the lanes' in_valid, which lane_probe.sv ties to 1

# file task expected
tasks="result_held held PASS
result_held m105 PASS
result_held cover PASS
result_held held_without_e3 FAIL
aligner_m110 prove PASS
aligner_m110 without_e2 FAIL
lane_m108 lane0 PASS
lane_m108 lane1 PASS
lane_m108 lane2 PASS
lane_m108 lane3 PASS
lane_m108 lane4 PASS
lane_m108 lane5 PASS
lane_m108 lane6 PASS
lane_m108 lane7 PASS
lane_m108 bad_last FAIL"

run_task() {
  local file=$1 task=$2 expected=$3 dir="$out/${1}_$2" status
  (cd formal && timeout 3600 sby -f -d "../$dir" "$file.sby" "$task" > "../$dir.log" 2>&1)
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$dir.log" | tail -n 1)
  if [ "$status" = "$expected" ]; then
    echo "formal: $file $task: $status as expected"
  else
    echo "formal: $file $task: ${status:-no verdict}, expected $expected; see $dir.log"
  fi
}
export -f run_task
export out

results=$(echo "$tasks" | xargs -P "${FORMAL_JOBS:-6}" -L 1 bash -c 'run_task "$0" "$1" "$2"')
echo "$results" | sort
passed=$(echo "$results" | grep -c "as expected")
failed=$(echo "$results" | grep -vc "as expected")
echo "formal: $passed passed, $failed failed"
[ "$failed" = 0 ]
