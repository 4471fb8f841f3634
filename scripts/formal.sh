#!/bin/bash
# Formal checks of the RTL in FORMAL_RTL, default rtl (doc/verification.rst, Formal proofs)
set -u
cd "$(dirname "$0")/.."
out=build/formal
previous=52345c4
mkdir -p "$out/mutants" "$out/previous"

# The .sby files name the RTL as $FORMAL_RTL/FILE, which sby expands from the environment, so the
# path must not depend on the folder that sby runs in.
rtl=${FORMAL_RTL:-rtl}
[ -f "$rtl/cfe_result.sv" ] || { echo "formal: no RTL in $rtl"; exit 1; }
FORMAL_RTL=$(realpath "$rtl")
export FORMAL_RTL
echo "formal: RTL from $rtl"

# variant SOURCE TARGET NAME HEADER [FROM TO]...: SOURCE (a file, or REVISION:PATH read from git) written
# to TARGET as module NAME, with each line FROM replaced by TO. The module line and each FROM must occur
# exactly once, so that a changed RTL stops the run instead of proving something else.
variant() {
  local source=$1 target=$2 name=$3
  shift 3
  SOURCE="$source" NAME="$name" python3 - "$target" "$@" <<'PY' || { echo "formal: cannot write $target"; exit 1; }
import os, subprocess, sys
source = os.environ['SOURCE']
if os.path.exists(source):
    text = open(source).read()
else:
    shown = subprocess.run(['git', 'show', source], capture_output=True, text=True)
    if shown.returncode != 0:
        sys.exit(f'formal: git cannot show {source}')
    text = shown.stdout
lines = text.split('\n')
header, *pairs = sys.argv[2:]
changes = {header: header.replace(header.split()[1], os.environ['NAME'], 1)}
changes.update(zip(pairs[0::2], pairs[1::2]))
for line in changes:
    if lines.count(line) != 1:
        sys.exit(f'formal: {source} holds {lines.count(line)} lines "{line}", where one is changed')
open(sys.argv[1], 'w').write('\n'.join(changes.get(line, line) for line in lines))
PY
}

# Mutants, numbered as in the frozen RTL's draw

# 104: twiddle_valid never reset, so it keeps its value through a reset; in the check's own test the
# last flag does too
variant "$rtl/cfe_lane.sv" "$out/mutants/cfe_lane_m104.sv" cfe_lane_m104 "module cfe_lane #(" \
  "      twiddle_valid <= 1'b0;" ""
variant "$rtl/cfe_lane.sv" "$out/mutants/cfe_lane_m104_last.sv" cfe_lane_m104_last "module cfe_lane #(" \
  "      twiddle_valid <= 1'b0;" "" \
  "      twiddle_last  <= 1'b0;" ""
# 105: 'order_count != '0' stuck at 1 in head_estimate
variant "$rtl/cfe_result.sv" "$out/mutants/cfe_result_m105.sv" cfe_result_m105 "module cfe_result #(" \
  "  assign head_estimate = order_count != '0 && head_status == 3'd0;" \
  "  assign head_estimate = 1'b1 && head_status == 3'd0;"
# 110: row_valid stuck at 1, which only the previous-row clock gate reads
variant "$rtl/cfe_aligner.sv" "$out/mutants/cfe_aligner_m110.sv" cfe_aligner_m110 "module cfe_aligner (" \
  "    .enable      (row_valid & ~stall)," \
  "    .enable      (1'b1 & ~stall),"
# 108 needs no copy: lane_valid reaches only the lanes' in_valid, which lane_probe.sv ties to 1

# cfe_result before its holding register was removed, from git
variant "$previous:rtl/cfe_result.sv" "$out/previous/cfe_result_previous.sv" cfe_result_previous "module cfe_result #("

# The longest first. A task that must fail names an assertion that must be among the failed ones.
# file task expected [assertion]
tasks="lane_m108 lane0 PASS
lane_m108 lane1 PASS
lane_m108 lane2 PASS
lane_m108 lane3 PASS
lane_m108 lane4 PASS
lane_m108 lane5 PASS
lane_m108 lane6 PASS
lane_m108 lane7 PASS
lane_m108 bad_last FAIL m108_outputs
aligner_m110 prove PASS
aligner_m110 without_e2 FAIL m110_outputs
lane_m104 prove PASS
lane_m104 bad_last FAIL m104_outputs
result_held at_head PASS
result_held cover PASS
result_held at_head_without_e3 FAIL estimate_at_head
result_held m105 PASS
result_held m105_without_e3 FAIL same_res_valid
result_held previous PASS
result_held previous_without_e3 FAIL held_never_loads"

run_task() {
  local file=$1 task=$2 expected=$3 assertion=${4:-} dir="$out/${1}_$2" status
  (cd formal && timeout 3600 sby -f -d "../$dir" "$file.sby" "$task" > "../$dir.log" 2>&1)
  status=$(sed -n 's/.*DONE (\([A-Z]*\), rc=.*/\1/p' "$dir.log" | tail -n 1)
  if [ "$status" = FAIL ] && [ -n "$assertion" ] && ! grep -q "summary: *failed assertion .*[.]$assertion at " "$dir.log"; then
    status="FAIL without $assertion"
  fi
  if [ "$status" = "$expected" ]; then
    echo "formal: $file $task: $status as expected${assertion:+ ($assertion)}"
  else
    echo "formal: $file $task: ${status:-no verdict}, expected $expected${assertion:+ on $assertion}; see $dir.log"
  fi
}
export -f run_task
export out

results=$(echo "$tasks" | xargs -P "${FORMAL_JOBS:-6}" -L 1 bash -c 'run_task "$@"' run_task)
echo "$results" | sort
passed=$(echo "$results" | grep -c "as expected")
failed=$(echo "$results" | grep -vc "as expected")
echo "formal: $passed passed, $failed failed"
[ "$failed" = 0 ]
