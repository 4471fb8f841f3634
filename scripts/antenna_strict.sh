#!/usr/bin/env bash
# Antennas in a GDS by a stricter count than the sign-off command's and the kit's deck
#
# The sign-off command's antenna check is check_antennas on the routed wires, which does not see
# the metal and gates inside the SRAMs. The kit's antenna deck reads the GDS with them, but counts a
# net as protected wherever a diode or a driver's diffusion joins it at any layer. This count takes
# a run-time copy of that deck in which a diode or driver counts only from the metal layer that
# joins it to the gate, and no gate is taken as protected otherwise. Each gate over 1.1 times the
# cumulative ratio of 200 fails; one between 200 and 220 is listed as standing (the sign-off
# command's notes for this kit let such a ratio stand in this count). The copy is made outside the
# repository, in the work folder.
#
# usage: antenna_strict.sh GDS TOPCELL [DEF]
#   ANTENNA_WORK   work folder (build/verif/antenna)
#   ANTENNA_THREADS  KLayout's threads (4)
set -euo pipefail

gds=$1
topcell=$2
def=${3:-}
work=${ANTENNA_WORK:-build/verif/antenna}
threads=${ANTENNA_THREADS:-4}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
platform=${FLOW_HOME:-/opt/orfs/flow}/platforms/ihp-sg13g2

test -r "$gds" || { echo "FAIL cannot read $gds"; exit 1; }
test -r "$deck_dir/antenna.drc" || { echo "FAIL no antenna deck in $deck_dir"; exit 1; }
command -v klayout >/dev/null || { echo "FAIL klayout is not on PATH"; exit 1; }
rm -rf "$work"
mkdir -p "$work"
# The deck takes the report's path from the layout's folder unless it is absolute
work=$(realpath "$work")
gds=$(realpath "$gds")

sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$work/strict.drc"
# Each change must have taken exactly where it is meant to, or the copy is not the stricter count
count() { grep -cF -- "$1" "$work/strict.drc" || true; }
test "$(count "put('has_diode', 0)")" = 1 || { echo "FAIL strict deck: the diode flag is not cleared"; exit 1; }
test "$(count '{ "d" => diode, var =>')" = 1 || { echo "FAIL strict deck: the layer step does not read diodes"; exit 1; }
test "$(count 'area(d) > 0.16 ? 0 : area(#{var})')" = 1 || { echo "FAIL strict deck: the ratio does not drop at a joined diode"; exit 1; }
test "$(count "script_dir = '$deck_dir'")" = 1 || { echo "FAIL strict deck: no rule folder"; exit 1; }

echo "strict antenna count of $gds ($topcell), $threads threads, in $work"
start=$(date +%s)
status=0
klayout -b -r "$work/strict.drc" -rd input="$gds" -rd topcell="$topcell" -rd report="$work/antenna.lyrdb" \
  -rd threads="$threads" > "$work/klayout.log" 2>&1 || status=$?
echo "KLayout took $(( $(date +%s) - start )) s, exit $status"
if [ "$status" != 0 ] || grep -q -m1 -e '^ERROR' -e 'Error' "$work/klayout.log"; then
  tail -20 "$work/klayout.log"
  echo "FAIL the antenna deck did not run to its end"
  exit 1
fi
grep -q "Executing rule Ant.i" "$work/klayout.log" || { echo "FAIL the antenna deck stopped before its last rule"; exit 1; }

args=()
if [ -n "$def" ]; then
  args=(--def "$def" --lef "$platform/lef/sg13g2_tech.lef" --lef "$platform/lef/sg13g2_stdcell.lef")
  for lef in "$PDK_ROOT"/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_*.lef; do
    args+=(--lef "$lef")
  done
fi
python3 scripts/antenna_report.py "$work/antenna.lyrdb" "${args[@]}"
