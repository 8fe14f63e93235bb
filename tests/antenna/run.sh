#!/usr/bin/env bash
# Antenna ratios of a GDS by a stricter reading of the kit's antenna deck
#
# The kit's deck lets a protection diode count for every metal level of a
# net once any level joins it, so a gate that only a higher metal joins to
# its driver's diode passes. This reading takes each level's ratio as zero
# only where the net holds a diode at that level, and counts no diode flag.
# The deck is edited at run time from the kit's own file; nothing of the kit
# is kept in the repository. Sign-off's antenna check reads the hierarchy
# through the partitions' abstracts and does not see nets that cross a
# partition's edge in the GDS; this check reads the merged GDS.
#
#   ANTENNA_GDS=... ANTENNA_CELL=txbf_top ANTENNA_BUILD=... bash tests/antenna/run.sh
#
# It fails if the deck cannot run, writes no report, or any gate's ratio
# exceeds ANTENNA_RATIO_LIMIT (220 by default; the rule is 200, and the
# strict reading over-counts nets whose diode joins on another level).
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
gds=$(realpath -e "${ANTENNA_GDS:?set ANTENNA_GDS to a GDS file}") \
  || { echo "antenna: $ANTENNA_GDS is missing" >&2; exit 1; }
cell=${ANTENNA_CELL:?set ANTENNA_CELL to the top cell}
# The deck opens its report relative to the GDS's folder: keep paths absolute
build=$(realpath -m "${ANTENNA_BUILD:-$root/build/antenna}")
threads=${ANTENNA_THREADS:-4}
limit=${ANTENNA_RATIO_LIMIT:-220}
decks=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

for tool in klayout python3; do
  command -v "$tool" >/dev/null || { echo "antenna: $tool not found" >&2; exit 1; }
done
test -s "$gds" || { echo "antenna: $gds is missing" >&2; exit 1; }
test -s "$decks/antenna.drc" || { echo "antenna: $decks/antenna.drc is missing" >&2; exit 1; }

# Edit the deck: no diode flag, and a level's ratio is zero only where the
# net holds a diode; the deck's helper files stay in the kit's folder
mkdir -p "$build"
deck=$build/strict.drc
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" "$decks/antenna.drc" > "$deck"
for pattern in '"d" => diode, var =>' "area(d) > 0.16 ? 0 : area" "script_dir = '$decks'"; do
  grep -qF "$pattern" "$deck" || { echo "antenna: the deck edit found no '$pattern'" >&2; exit 1; }
done

# Run the deck, then judge its report
report=$build/antenna.lyrdb
rm -f "$report"
echo "antenna: $gds, cell $cell, $threads threads"
klayout -b -r "$deck" -rd input="$gds" -rd topcell="$cell" -rd report="$report" \
  -rd threads="$threads" > "$build/klayout.log" 2>&1 \
  || { tail -20 "$build/klayout.log"; echo "antenna: the deck failed" >&2; exit 1; }
# klayout can end with status 0 after an error in the deck
if grep -q "^ERROR" "$build/klayout.log"; then
  grep "^ERROR" "$build/klayout.log"; echo "antenna: the deck reported an error" >&2; exit 1
fi
python3 "$root/tests/antenna/judge.py" "$report" "$limit"
