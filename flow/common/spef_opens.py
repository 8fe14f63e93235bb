#!/usr/bin/env python3
# Nets whose extracted wires fall apart

import sys


def find(parent, node):
    while parent.setdefault(node, node) != node:
        parent[node] = parent[parent[node]]
        node = parent[node]
    return node


def split_nets(path):
    names = {}
    split = []
    section = None
    with open(path) as spef:
        for line in spef:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
                continue
            if words[0] == "*D_NET":
                net = names.get(words[1], words[1])
                pins, driver, parent = [], None, {}
                section = None
            elif words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                if driver is not None and parent:
                    root = find(parent, driver)
                    if any(find(parent, pin) != root for pin in pins):
                        split.append(net)
                section = None
            elif section == "*CONN" and words[0] in ("*I", "*P"):
                pins.append(words[1])
                output = words[2] == "O" if words[0] == "*I" else words[2] == "I"
                if output:
                    driver = words[1]
            elif section == "*RES" and len(words) >= 4:
                parent[find(parent, words[1])] = find(parent, words[2])
    return split


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: spef_opens.py FILE.spef")
    nets = split_nets(sys.argv[1])
    print("spef_opens: %d nets fall apart" % len(nets))
    for net in nets:
        print(net)
