#!/bin/sh
# Patched sources of the ECO

set -eu

out=$1
work=$out.work
patches=${ECO_PATCH_DIR:-eco}

# copy what the patches change
rm -rf "$work"
mkdir -p "$work/tests"
cp -r rtl tb model design.json "$work/"
cp -r tests/cases "$work/tests/"

# apply each patch in name order, failing on any offset or fuzz
for patch in "$patches"/*.patch; do
  echo "eco_sources: applying $patch"
  file=$(realpath "$patch")
  output=$(cd "$work" && patch -p1 --no-backup-if-mismatch -F 0 < "$file")
  echo "$output"
  if echo "$output" | grep -q -E 'offset|fuzz|FAILED|reject'; then
    echo "eco_sources: FAIL, $patch does not apply cleanly"
    exit 1
  fi
done

# point the design description at the copies
python3 scripts/eco_design.py "$work/design.json" "$out" > "$work/design.json.new"
mv "$work/design.json.new" "$work/design.json"
rm -rf "$out"
mv "$work" "$out"
echo "eco_sources: patched sources in $out"
