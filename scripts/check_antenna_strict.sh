#!/usr/bin/env bash
# Antenna check with the kit's deck made stricter
set -euo pipefail

gds=${1:?usage: check_antenna_strict.sh GDS [OUTDIR [TOPCELL]]}
[ -f "$gds" ] || { echo "check_antenna_strict: FAIL, no GDS $gds"; exit 1; }
out=${2:-build/checks/antenna_strict}
top=${3:-bpe}
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p "$out"
out=$(cd "$out" && pwd)
gds=$(realpath "$gds")
[ -f "$deck_dir/antenna.drc" ] || { echo "check_antenna_strict: FAIL, no antenna deck in $deck_dir"; exit 1; }

# Count a diode only where it is joined below the gate's top metal. The kit's deck counts a driver
# that only a higher metal joins, so it passes most nets that cross an SRAM's edge.
echo "check_antenna_strict: writing the stricter deck"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
for change in "put('has_diode', 0)" '{ "d" => diode, var =>' 'area(d) > 0.16 ? 0 : area(#{var})' "script_dir = '$deck_dir'"; do
  grep -qF -- "$change" "$out/strict.drc" || { echo "check_antenna_strict: FAIL, the deck rewrite missed $change"; exit 1; }
done

# Run on one thread, so that the time stays comparable between runs.
echo "check_antenna_strict: running KLayout on $gds (top cell $top)"
rm -f "$out/antenna.lyrdb"
start=$(date +%s)
status=0
timeout 5400 klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads=1 > "$out/klayout.log" 2>&1 || status=$?
echo "check_antenna_strict: KLayout took $(( $(date +%s) - start )) s"
if [ "$status" -ne 0 ]; then
  tail -5 "$out/klayout.log"
  echo "check_antenna_strict: FAIL, KLayout stopped with status $status"
  exit 1
fi
[ -s "$out/antenna.lyrdb" ] || { echo "check_antenna_strict: FAIL, no report"; exit 1; }

# count the violations by rule
python3 - "$out/antenna.lyrdb" "$top" <<'PYTHON'
import sys
import xml.etree.ElementTree as ElementTree

path, top = sys.argv[1:]
metals = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
vias = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
rules = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"]
rules += [f"Ant.{rule}_{layer}" for rule in "be" for layer in metals]
rules += [f"Ant.{rule}_{layer}" for rule in "df" for layer in vias]

def fail(reason):
    print(f"check_antenna_strict: FAIL, {reason}")
    sys.exit(1)

try:
    root = ElementTree.parse(path).getroot()
except ElementTree.ParseError as error:
    fail(f"report {path} is unreadable ({error})")
if root.tag != "report-database" or root.find("categories") is None or root.find("items") is None:
    fail(f"report {path} has no categories or items")
if root.findtext("top-cell") != top:
    fail(f"report is for top cell {root.findtext('top-cell')}, not {top}")
missing = sorted(set(rules) - {category.findtext("name") for category in root.find("categories")})
if missing:
    fail(f"report lacks the rules {' '.join(missing)}")

counts = {}
for item in root.find("items"):
    category = (item.findtext("category") or "").strip("'")
    if category not in rules:
        fail(f"report has an item of unknown rule {category!r}")
    counts[category] = counts.get(category, 0) + int(item.findtext("multiplicity") or 1)
for rule in rules:
    if counts.get(rule):
        print(f"  {rule}: {counts[rule]}")
violations = sum(counts.values())
if violations:
    fail(f"{violations} violations in {len(counts)} of {len(rules)} rules")
print(f"check_antenna_strict: PASS, 0 violations in {len(rules)} rules")
PYTHON
