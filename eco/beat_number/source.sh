#!/usr/bin/env bash
# Release 1.4's sources: release 1.3's rtl/, tb/, model/ and tests/cases/ with this folder's patches
# Usage: eco/beat_number/source.sh [COPY], default build/eco/src
set -euo pipefail
cd "$(dirname "$0")/../.."

patches=eco/beat_number
copy=${1:-build/eco/src}
rm -rf "$copy"
mkdir -p "$copy/tests"
cp -r rtl tb model "$copy/"
cp -r tests/cases "$copy/tests/"

for name in rtl model bench vectors; do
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
echo "release 1.4 sources in $copy: patches apply, and the vectors equal the patched model's"
