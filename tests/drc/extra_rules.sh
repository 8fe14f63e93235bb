#!/usr/bin/env bash
# The kit's extra rules on the upper metal layers of a GDS
#
# Sign-off runs the kit's main rules on a block of over 10,000 cells and
# leaves the extra rules (the maximal deck: slits, wide-metal and recommended
# rules) out, and the full deck on the top takes hours. This check runs the
# maximal deck on a copy of the GDS that holds only Metal5 to TopMetal2,
# where the power grids, straps, spines and taps are drawn. Rules of the
# lower layers and of the front end are not checked here.
#
#   EXTRA_GDS=... EXTRA_CELL=txbf_top EXTRA_BUILD=... bash tests/drc/extra_rules.sh
#
# It fails if the copy or the deck cannot be made or run, if the deck writes
# no report, or if the report holds any marker.
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
gds=$(realpath -e "${EXTRA_GDS:?set EXTRA_GDS to a GDS file}") \
  || { echo "extra_rules: $EXTRA_GDS is missing" >&2; exit 1; }
cell=${EXTRA_CELL:?set EXTRA_CELL to the top cell}
build=$(realpath -m "${EXTRA_BUILD:-$root/build/extra_rules}")
threads=${EXTRA_THREADS:-4}
deck=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/sg13g2_maximal.drc
python=${PYTHON_EXE:-python3}

for tool in klayout python3 "$python"; do
  command -v "$tool" >/dev/null || { echo "extra_rules: $tool not found" >&2; exit 1; }
done
test -s "$deck" || { echo "extra_rules: $deck is missing" >&2; exit 1; }

# Cut the upper layers out of the GDS
mkdir -p "$build"
cut=$build/upper.gds
rm -f "$cut"
CUT_GDS=$gds CUT_OUT=$cut CUT_CELL=$cell "$python" "$root/tests/drc/upper_layers.py"
test -s "$cut" || { echo "extra_rules: no copy written" >&2; exit 1; }

# Run the deck on the copy
report=$build/maximal.lyrdb
rm -f "$report"
echo "extra_rules: the kit's maximal deck on $cut, cell $cell, $threads threads"
klayout -b -r "$deck" -rd input="$cut" -rd topcell="$cell" -rd report="$report" \
  -rd log="$build/deck.log" -rd threads="$threads" -rd run_mode=deep > "$build/klayout.log" 2>&1 \
  || { tail -20 "$build/klayout.log"; echo "extra_rules: the deck failed" >&2; exit 1; }
# klayout can end with status 0 after an error in the deck
if grep -q "^ERROR" "$build/klayout.log"; then
  grep "^ERROR" "$build/klayout.log"; echo "extra_rules: the deck reported an error" >&2; exit 1
fi

# Count the markers by rule
python3 - "$report" <<'PYTHON'
import collections
import sys
import xml.etree.ElementTree as ET

path = sys.argv[1]
try:
    root = ET.parse(path).getroot()
except (OSError, ET.ParseError) as error:
    print(f"extra_rules: cannot read {path}: {error}")
    sys.exit(1)
categories = root.find("categories")
items = root.find("items")
if categories is None or items is None or len(categories) == 0:
    print(f"extra_rules: {path} lists no rules, so the deck did not run")
    sys.exit(1)
rules = [c.findtext("name", "").strip("'") for c in categories]
if "Slt.c.TM1" not in rules:
    print(f"extra_rules: {path} has no Slt.c.TM1, so the deck did not run its slit rules")
    sys.exit(1)
markers = collections.Counter(item.findtext("category", "").strip("'") for item in items)
for rule, count in sorted(markers.items()):
    first = next(i for i in items if i.findtext("category", "").strip("'") == rule)
    where = next((v.text for v in first.find("values") if (v.text or "").startswith(("polygon", "box", "edge"))), "")
    print(f"extra_rules: {rule}: {count} markers, the first at {where}")
print(f"extra_rules: {len(rules)} rules run, {sum(markers.values())} markers")
if markers:
    print("extra_rules: FAIL")
    sys.exit(1)
print("extra_rules: PASS")
PYTHON
