#!/usr/bin/env python3
"""Ground a partition SPEF's coupling capacitors at its port nodes.

Flat timing reads each partition's SPEF into the top with read_spef -path.
OpenSTA then keeps the net's parasitics under the top's net, and it adds a
coupling capacitor (reduced to ground, the default) only at a node whose net
is the net being read. A port node of the partition resolves to the top's
net, so every coupling capacitor at a port node is left out, while the same
SPEF read alone counts it. On u_part3's mem_rdata[28] of run C13, flat timing
read 0.0093 pF of wire where the two extractions hold 0.0165 pF (0.0072 pF of
coupling at the port node), and its clock-to-output was 33 ps early.

This writes a copy of the SPEF in which each coupling capacitor of a D_NET
whose node on that net is one of the net's ports (*P in *CONN) is written as
a grounded capacitor at that port node: what read_spef does with the SPEF
read alone. Every other line is copied unchanged. The total capacitance of
every net is kept, and the script fails on any line it cannot read.

    python3 tests/flat/spef_ports.py IN.spef OUT.spef
"""

import sys


def fail(message):
    sys.exit(f"spef_ports: {message}")


def convert(source, target):
    """Copy source to target, returns (nets, nets with ports, converted)."""
    nets = 0
    port_nets = 0
    converted = 0
    section = None
    ports = set()
    net_total = None
    net_sum = 0.0
    number = 0
    for number, line in enumerate(source, 1):
        fields = line.split()
        if fields and fields[0] == "*D_NET":
            if section is not None:
                fail(f"line {number}: *D_NET inside another net")
            if len(fields) != 3:
                fail(f"line {number}: cannot read '{line.strip()}'")
            section = "head"
            ports = set()
            net_total = float(fields[2])
            net_sum = 0.0
            nets += 1
        elif section is not None and fields and fields[0] == "*CONN":
            section = "conn"
        elif section is not None and fields and fields[0] == "*CAP":
            section = "cap"
            if ports:
                port_nets += 1
        elif section is not None and fields and fields[0] == "*RES":
            section = "res"
        elif section is not None and fields and fields[0] == "*END":
            if net_total > 0 and abs(net_sum - net_total) > 1e-3 * net_total + 1e-9:
                fail(f"line {number}: the net's capacitors sum to {net_sum:g}, its total is {net_total:g}")
            section = None
        elif section == "conn" and fields and fields[0] in ("*P", "*I"):
            if fields[0] == "*P":
                ports.add(fields[1])
        elif section == "cap" and fields:
            if len(fields) == 3:
                net_sum += float(fields[2])
            elif len(fields) == 4:
                index, first, second, value = fields
                net_sum += float(value)
                on_port = first if first in ports else second if second in ports else None
                if on_port is not None:
                    line = f"{index} {on_port} {value}\n"
                    converted += 1
            else:
                fail(f"line {number}: cannot read capacitor '{line.strip()}'")
        elif section in ("head", "conn") and fields and not fields[0].startswith("*"):
            fail(f"line {number}: cannot read '{line.strip()}'")
        target.write(line)
    if section is not None:
        fail("the file ends inside a net")
    if nets == 0:
        fail("no *D_NET found")
    return nets, port_nets, converted


def main():
    if len(sys.argv) != 3:
        fail("usage: spef_ports.py IN.spef OUT.spef")
    try:
        with open(sys.argv[1]) as source, open(sys.argv[2], "w") as target:
            nets, port_nets, converted = convert(source, target)
    except (OSError, ValueError) as error:
        fail(str(error))
    print(f"spef_ports: {sys.argv[1]}: {nets} nets, {port_nets} with ports, "
          f"{converted} coupling capacitors grounded at a port node")


if __name__ == "__main__":
    main()
