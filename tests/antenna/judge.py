"""Judge the report of the strict antenna deck (tests/antenna/run.sh).

Each item of a cumulative metal rule (Ant.b_LAYER, a ratio of 200) is read
for its ratio up to that layer and passes up to the limit given; an item of
any other rule fails. The check fails too if the report is missing or
unreadable, if the deck ran no metal rule, or if an item cannot be read.
"""
import re
import sys
import xml.etree.ElementTree as ET

RULE = 200.0
# The ratio that each metal rule reports, by the rule's layer
SUMS = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3",
    "Metal4": "sum_m1_m4", "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1",
    "TopMetal2": "sum_m1_tm2",
}


def main():
    if len(sys.argv) != 3:
        print("usage: judge.py REPORT LIMIT")
        return 2
    path, limit = sys.argv[1], float(sys.argv[2])
    try:
        root = ET.parse(path).getroot()
    except (OSError, ET.ParseError) as error:
        print(f"antenna: cannot read {path}: {error}")
        return 1
    items = root.find("items")
    categories = root.find("categories")
    if items is None or categories is None:
        print(f"antenna: {path} has no items or categories")
        return 1
    if not any(c.findtext("name", "").startswith("Ant.b_") for c in categories):
        print(f"antenna: {path} lists no Ant.b rule, so the deck did not run its ratios")
        return 1

    gates = {}
    other = []
    for item in items:
        category = item.findtext("category", "").strip("'")
        values = [v.text or "" for v in item.find("values")]
        polygon = next((v[len("polygon: "):] for v in values if v.startswith("polygon:")), None)
        match = re.fullmatch(r"Ant\.b_(\w+)", category)
        if not match:
            other.append(f"{category} at {polygon}")
            continue
        key = SUMS.get(match.group(1))
        ratio = None
        for value in values:
            found = re.fullmatch(r"\[#(\w+)\] float: (\S+)", value)
            if found and found.group(1) == key:
                ratio = float(found.group(2))
        if polygon is None or ratio is None:
            print(f"antenna: cannot read an item of {category}: {values[:2]}")
            return 1
        gates[polygon] = max(gates.get(polygon, 0.0), ratio)

    for polygon, ratio in sorted(gates.items(), key=lambda kv: -kv[1]):
        print(f"antenna: gate {polygon} ratio {ratio:.2f}")
    for text in other:
        print(f"antenna: {text}")
    over = [r for r in gates.values() if r > limit]
    worst = max(gates.values(), default=0.0)
    print(f"antenna: {len(gates)} gate shapes over the rule's {RULE:.0f} (worst {worst:.2f}), "
          f"{len(over)} over the limit of {limit:.0f}, {len(other)} items of other rules")
    if over or other:
        print("antenna: FAIL")
        return 1
    print("antenna: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
