#!/usr/bin/env bash
# Release 1.5's sources: release 1.4's copy (eco/beat_number/source.sh) with this folder's patches
# Usage: release/1_5/source.sh [COPY], default build/src
set -euo pipefail
cd "$(dirname "$0")/../.."

patches=release/1_5
copy=${1:-build/src}
eco/beat_number/source.sh "$copy"

for name in rtl model bench vectors; do
  [ -s "$patches/$name.patch" ] || continue
  patch -d "$copy" -p1 -s --no-backup-if-mismatch --reject-file=- < "$patches/$name.patch"
done

# The patched vectors must be what the patched model writes
python3 "$copy/model/test_model.py"
mv "$copy/tests/cases" "$copy/tests/cases.patched"
python3 "$copy/model/gen_cases.py" > "$copy/gen_cases.log"
if ! diff -r "$copy/tests/cases.patched" "$copy/tests/cases"; then
  echo "FAIL the patched vectors differ from what the patched model writes"
  exit 1
fi
rm -rf "$copy/tests/cases.patched" "$copy/model/__pycache__"
echo "release 1.5 sources in $copy: patches apply, and the vectors equal the patched model's"
