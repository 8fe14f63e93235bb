#!/usr/bin/env python3
"""Static IR drop of every supply net, from sign-off reports."""
import json
import re
import sys


def main(folders):
    failed = 0
    rows = []
    for folder in folders:
        path = f"{folder}/report.json"
        try:
            with open(path) as handle:
                report = json.load(handle)
        except (OSError, ValueError) as error:
            print(f"ir_figures: cannot read {path}: {error}")
            failed += 1
            continue

        # Take each net's item of the ir check
        check = report.get("checks", {}).get("ir")
        if check is None or not check.get("items"):
            print(f"ir_figures: {path} has no ir check")
            failed += 1
            continue
        for item in check["items"]:
            match = re.match(r"drop/(\S+)$", item.get("name", ""))
            found = re.search(r"([0-9.]+) %.*?([0-9.]+) mV", item.get("text", ""))
            if not match or not found:
                print(f"ir_figures: cannot parse {path} item {item}")
                failed += 1
                continue
            rows.append((report.get("name", folder), match.group(1), float(found.group(1)),
                         float(found.group(2)), item.get("status", "?")))
            if item.get("status") != "pass":
                failed += 1
            # A net that carries the workload's current cannot read no drop
            if float(found.group(2)) <= 0.0:
                print(f"ir_figures: {path} reads no drop on {match.group(1)}, so its current was not modelled")
                failed += 1

    # Print one row a net
    print(f"{'level':<16} {'net':<8} {'drop %':>8} {'drop mV':>8}  status")
    for level, net, percent, millivolts, status in rows:
        print(f"{level:<16} {net:<8} {percent:>8.3f} {millivolts:>8.2f}  {status}")
    print(f"ir_figures: {len(rows)} nets, {failed} failures")
    return 1 if failed or not rows else 0


if __name__ == "__main__":
    if len(sys.argv) < 2:
        print("usage: ir_figures.py SIGNOFF_OUT...")
        sys.exit(2)
    sys.exit(main(sys.argv[1:]))
