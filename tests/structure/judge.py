"""Crossing structure of the top's elaborated RTL"""
import json
import sys

# Cells that pass a value through without holding it
COMBINATIONAL_CELLS = {"sg13g2_and2_1", "sg13g2_or2_1", "sg13g2_slgcp_1"}
# Cells whose contents are judged elsewhere
OPAQUE_CELLS = {"txbf_partition", "RM_IHPSG13_1P_256x64_c2_bm_bist"}
# Yosys cells that hold state other than flip-flops
UNSUPPORTED = ("$dlatch", "$adlatch", "$sr", "$mem", "$aldff", "$dffsr")

ARM_STATE = ["u_sequencer.armed", "u_sequencer.arming", "u_sequencer.armed_index"]
STATUS_FIELDS = ["u_register_file.status_armed", "u_register_file.status_arming",
                 "u_register_file.status_armed_index"]


class Netlist:
    def __init__(self, path, top):
        with open(path) as handle:
            design = json.load(handle)
        if top not in design["modules"]:
            raise SystemExit(f"structure: {top} is not in {path}")
        module = design["modules"][top]
        self.ports = module["ports"]
        self.cells = module["cells"]
        self.netnames = module["netnames"]
        self.drivers = {}
        self.loads = {}
        self.names = {}

        # Name every bit, and every whole visible net, by its shortest name
        self.whole = {}
        for name, net in module["netnames"].items():
            if not net.get("hide_name", 0):
                key = tuple(net["bits"])
                if key not in self.whole or len(name) < len(self.whole[key]):
                    self.whole[key] = name
            for index, bit in enumerate(net["bits"]):
                if isinstance(bit, str):
                    continue
                label = name if len(net["bits"]) == 1 else f"{name}[{index}]"
                hidden = net.get("hide_name", 0)
                best = self.names.get(bit)
                if best is None or (best[0], len(best[1])) > (hidden, len(label)):
                    self.names[bit] = (hidden, label)

        # Index drivers and loads of every bit
        for name, cell in self.cells.items():
            kind = cell["type"]
            if kind.startswith(UNSUPPORTED):
                raise SystemExit(f"structure: cell {name} of type {kind} is not supported")
            if not kind.startswith("$") and kind not in COMBINATIONAL_CELLS | OPAQUE_CELLS:
                raise SystemExit(f"structure: cell {name} of unknown type {kind}")
            directions = cell.get("port_directions")
            if directions is None:
                raise SystemExit(f"structure: cell {name} ({kind}) has no port directions")
            for pin, bits in cell["connections"].items():
                for bit in bits:
                    if isinstance(bit, str):
                        continue
                    if directions[pin] == "output":
                        self.drivers[bit] = (name, pin)
                    else:
                        self.loads.setdefault(bit, []).append((name, pin))
        for name, port in self.ports.items():
            if port["direction"] == "input":
                for bit in port["bits"]:
                    self.drivers[bit] = ("port", name)

        # Clock of every flip-flop, traced through clock gates to a port
        self.clock = {}
        for name, cell in self.cells.items():
            if self.is_flop(name):
                self.clock[name] = self.trace_clock(name, cell["connections"]["CLK"][0])

    def is_flop(self, name):
        cell = self.cells[name]
        return cell["type"].startswith("$") and "CLK" in cell["connections"]

    def label(self, bit):
        return self.names.get(bit, (1, f"bit {bit}"))[1]

    def flop_label(self, name):
        bits = self.cells[name]["connections"]["Q"]
        if tuple(bits) in self.whole:
            return self.whole[tuple(bits)]
        if len(bits) == 1:
            return self.label(bits[0])
        return f"{self.label(bits[0])} ({len(bits)} bits)"

    def trace_clock(self, flop, bit):
        for _ in range(16):
            if isinstance(bit, str):
                raise SystemExit(f"structure: flop {self.label(self.cells[flop]['connections']['Q'][0])} has a constant clock")
            source, pin = self.drivers.get(bit, (None, None))
            if source == "port":
                return pin
            if source is not None and self.cells[source]["type"] == "sg13g2_slgcp_1":
                bit = self.cells[source]["connections"]["CLK"][0]
                continue
            break
        raise SystemExit(f"structure: cannot trace the clock of {self.flop_label(flop)} to a port")

    def outputs(self, name):
        cell = self.cells[name]
        directions = cell["port_directions"]
        return [bit for pin, bits in cell["connections"].items() if directions[pin] == "output"
                for bit in bits if not isinstance(bit, str)]

    def inputs(self, name):
        cell = self.cells[name]
        directions = cell["port_directions"]
        return [bit for pin, bits in cell["connections"].items() if directions[pin] == "input"
                for bit in bits if not isinstance(bit, str)]

    def fanout(self, bits):
        """Flop and opaque inputs reached from bits through logic alone"""
        seen = set(bits)
        work = list(bits)
        reached = []
        while work:
            bit = work.pop()
            for name, pin in self.loads.get(bit, []):
                kind = self.cells[name]["type"]
                if self.is_flop(name) or kind in OPAQUE_CELLS:
                    reached.append((name, pin))
                    continue
                for out in self.outputs(name):
                    if out not in seen:
                        seen.add(out)
                        work.append(out)
        return reached

    def fanin(self, bits):
        """Flops and ports that reach bits through logic alone"""
        seen = set(bits)
        work = list(bits)
        flops = set()
        ports = set()
        while work:
            bit = work.pop()
            source, pin = self.drivers.get(bit, (None, None))
            if source is None:
                continue
            if source == "port":
                ports.add(pin)
                continue
            kind = self.cells[source]["type"]
            if self.is_flop(source) or kind in OPAQUE_CELLS:
                flops.add(source)
                continue
            for inp in self.inputs(source):
                if inp not in seen:
                    seen.add(inp)
                    work.append(inp)
        return flops, ports

    def net_bits(self, name):
        net = self.netnames.get(name)
        if net is None:
            raise SystemExit(f"structure: net {name} is not in the elaborated design")
        return net["bits"]


def main():
    if len(sys.argv) != 2:
        print("usage: judge.py NETLIST.json")
        return 2
    path = sys.argv[1]
    top = "txbf_top"
    netlist = Netlist(path, top)
    failures = 0

    # Count the flip-flops of each clock
    domains = {}
    for flop, clock in netlist.clock.items():
        domains.setdefault(clock, []).append(flop)
    for clock in sorted(domains):
        print(f"structure: {len(domains[clock])} flip-flop cells on {clock}")
    for clock in ("hclk", "tx_clk"):
        if not domains.get(clock):
            print(f"structure: FAIL no flip-flop found on {clock}")
            return 1
    hclk = set(domains["hclk"])

    # Check that tx_rst_n reaches hclk only through tx_clk registers
    print("structure: tx_rst_n against the hclk domain")
    reached = netlist.fanout(netlist.ports["tx_rst_n"]["bits"])
    tx_resets = [(cell, pin) for cell, pin in reached if netlist.clock.get(cell) == "tx_clk"]
    if not tx_resets:
        print("structure: FAIL tx_rst_n reaches no tx_clk register")
        failures += 1
    for cell, pin in sorted(reached):
        if cell in hclk:
            print(f"structure: FAIL tx_rst_n drives pin {pin} of hclk register {netlist.flop_label(cell)} through logic alone")
            failures += 1
    print(f"structure: tx_rst_n reaches {len(tx_resets)} tx_clk register pins through logic alone")

    # Check that the arm state reaches hclk only through a held word
    print("structure: arm state against the hclk domain")
    sources = []
    for name in ARM_STATE:
        bits = netlist.net_bits(name)
        for bit in bits:
            driver = netlist.drivers.get(bit, (None, None))[0]
            if driver in (None, "port") or not netlist.is_flop(driver) or netlist.clock[driver] != "tx_clk":
                print(f"structure: FAIL {name} is not a tx_clk register")
                return 1
        sources.extend(bits)
    for cell, pin in sorted(netlist.fanout(sources)):
        if cell in hclk:
            print(f"structure: FAIL hclk register {netlist.flop_label(cell)} takes the arm state on pin {pin} directly")
            failures += 1

    # Check that ARMED, ARMING and ARMED_INDEX are loaded as one word
    print("structure: registers of ARMED, ARMING and ARMED_INDEX")
    holders = []
    for name in STATUS_FIELDS:
        for bit in netlist.net_bits(name):
            driver = netlist.drivers.get(bit, (None, None))[0]
            if driver in (None, "port") or not netlist.is_flop(driver) or netlist.clock[driver] != "hclk":
                print(f"structure: FAIL {name} is not held in an hclk register")
                return 1
            holders.append(driver)
    enables = set()
    for holder in holders:
        cell = netlist.cells[holder]
        if "EN" not in cell["connections"]:
            print(f"structure: FAIL {netlist.flop_label(holder)} loads at every hclk edge, with no load enable")
            failures += 1
            continue
        enables.add((cell["connections"]["EN"][0], cell["parameters"].get("EN_POLARITY")))
        flops, ports = netlist.fanin(cell["connections"]["D"])
        foreign = [flop for flop in flops if netlist.clock.get(flop) != "tx_clk"]
        if ports or foreign or not flops:
            print(f"structure: FAIL {netlist.flop_label(holder)} is not loaded from tx_clk registers alone")
            failures += 1
    if len(enables) > 1:
        print(f"structure: FAIL the STATUS arm fields load on {len(enables)} different enables")
        failures += 1
    for enable, _ in enables:
        flops, _ = netlist.fanin([enable])
        synchronized = []
        for flop in flops:
            if netlist.clock.get(flop) != "hclk":
                continue
            first = netlist.drivers.get(netlist.cells[flop]["connections"]["D"][0], (None, None))[0]
            if first in (None, "port") or not netlist.is_flop(first) or netlist.clock[first] != "hclk":
                continue
            origin = netlist.drivers.get(netlist.cells[first]["connections"]["D"][0], (None, None))[0]
            if origin not in (None, "port") and netlist.is_flop(origin) and netlist.clock[origin] == "tx_clk":
                synchronized.append(flop)
        if not synchronized:
            print("structure: FAIL their load enable comes from no two-stage synchronizer")
            failures += 1
        else:
            print(f"structure: {len(holders)} register bits load on one enable, "
                  f"from the synchronizer output {', '.join(netlist.flop_label(flop) for flop in synchronized)}")

    # Check that data sampled by the other clock outside a synchronizer has
    # no reset, so that neither reset can change it while its handshake runs
    print("structure: data held across the clock domains")
    sampled = {}
    for flop, clock in netlist.clock.items():
        connections = netlist.cells[flop]["connections"]
        bits = []
        for bit in connections["D"]:
            if isinstance(bit, str):
                continue
            driver = netlist.drivers.get(bit, (None, None))[0]
            first_stage = ("EN" not in connections and driver not in (None, "port")
                           and netlist.is_flop(driver) and netlist.clock[driver] != clock)
            if not first_stage:
                bits.append(bit)
        bits.extend(bit for bit in connections.get("EN", []) if not isinstance(bit, str))
        flops, _ = netlist.fanin(bits)
        for source in flops:
            if source in netlist.clock and netlist.clock[source] != clock:
                sampled.setdefault(source, flop)
    if not sampled:
        print("structure: FAIL no register is sampled across the clock domains")
        failures += 1
    for source in sorted(sampled, key=netlist.flop_label):
        if "ARST" in netlist.cells[source]["connections"]:
            print(f"structure: FAIL {netlist.clock[source]} register {netlist.flop_label(source)} has an asynchronous reset "
                  f"and is sampled by {netlist.clock[sampled[source]]} register {netlist.flop_label(sampled[source])}")
            failures += 1
    print(f"structure: {len(sampled)} register cells are sampled by the other clock as data")

    if failures:
        print(f"structure: FAIL, {failures} findings")
        return 1
    print("structure: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
