#!/usr/bin/env python3
# Scan chain tracer

import argparse
import itertools
import math
import re
import sys
from fractions import Fraction


# Read the cell functions from Liberty
def read_liberty(path, cells):
    cell = None
    pin = None
    pin_depth = 0
    group = None
    group_depth = 0
    depth = 0
    skip_depth = None
    with open(path) as handle:
        for line in handle:
            line = line.split("/*")[0]

            # Skip the test_cell view, which repeats the pins without scan
            if skip_depth is None and re.match(r"\s*test_cell\s*\(", line):
                skip_depth = depth + 1
            if skip_depth is not None:
                depth += line.count("{") - line.count("}")
                if depth < skip_depth:
                    skip_depth = None
                continue

            match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match:
                cell = {"pins": {}, "ff": None, "latch": False, "icg": False}
                cells[match.group(1)] = cell
            match = re.match(r"\s*(pin|bus)\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
            if match and cell is not None:
                pin = cell["pins"].setdefault(match.group(2), {"direction": None, "function": None})
                pin_depth = depth + 1
            match = re.match(r"\s*(ff|latch|statetable)\s*\(", line)
            if match and cell is not None:
                group = match.group(1)
                group_depth = depth + 1
                if group == "ff":
                    cell["ff"] = {"clocked_on": None, "clear": None, "preset": None}
                else:
                    cell["latch"] = True
            match = re.match(r"\s*([\w]+)\s*:\s*\"?([^\";]*)\"?\s*;", line)
            if match and cell is not None:
                key, value = match.group(1), match.group(2).strip()
                if key == "clock_gating_integrated_cell":
                    cell["icg"] = True
                elif pin is not None and depth == pin_depth and key in ("direction", "function"):
                    pin[key] = value
                elif pin is not None and depth == pin_depth and key.startswith("clock_gate_") and key.endswith("_pin"):
                    pin["role"] = key
                elif group == "ff" and depth == group_depth and key in ("clocked_on", "clear", "preset"):
                    cell["ff"][key] = value
            depth += line.count("{") - line.count("}")
            if pin is not None and depth < pin_depth:
                pin = None
            if group is not None and depth < group_depth:
                group = None


# Read the pin directions of a macro from its Verilog model
def read_macro_model(path, cells):
    name = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*module\s+(\w+)", line)
            if match:
                name = match.group(1)
                cells[name] = {"pins": {}, "ff": None, "latch": False, "icg": False, "macro": True}
            match = re.match(r"\s*(input|output|inout)\s*(\[[^\]]*\])?\s*(\w+)\s*;", line)
            if match and name:
                cells[name]["pins"][match.group(3)] = {"direction": match.group(1), "function": None}


# Turn a Liberty function into a callable on a dict of 0/1 values
def compile_function(text):
    tokens = re.findall(r"[A-Za-z_][\w]*|[01]|[!*&+|^()']", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take():
        position[0] += 1
        return tokens[position[0] - 1]

    def parse_or():
        terms = [parse_xor()]
        while peek() in ("+", "|"):
            take()
            terms.append(parse_xor())
        return terms[0] if len(terms) == 1 else (lambda env: int(any(term(env) for term in terms)))

    def parse_xor():
        terms = [parse_and()]
        while peek() == "^":
            take()
            terms.append(parse_and())
        if len(terms) == 1:
            return terms[0]
        return lambda env: sum(term(env) for term in terms) & 1

    def parse_and():
        terms = [parse_unary()]
        while peek() is not None and peek() not in ("+", "|", "^", ")"):
            if peek() in ("*", "&"):
                take()
            terms.append(parse_unary())
        return terms[0] if len(terms) == 1 else (lambda env: int(all(term(env) for term in terms)))

    def parse_unary():
        if peek() == "!":
            take()
            inner = parse_unary()
            return lambda env: 1 - inner(env)
        token = take()
        if token == "(":
            inner = parse_or()
            take()
        elif token in ("0", "1"):
            inner = (lambda value: lambda env: value)(int(token))
        else:
            inner = (lambda name: lambda env: env[name])(token)
        while peek() == "'":
            take()
            inner = (lambda base: lambda env: 1 - base(env))(inner)
        return inner

    names = sorted(set(token for token in tokens if re.match(r"[A-Za-z_]", token)))
    return parse_or(), names


# Split structural Verilog into tokens
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=#]")


def tokenize(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"\(\*.*?\*\)", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return TOKEN.findall(text)


def bare(name):
    return name[1:] if name.startswith("\\") else name


# Read the modules of a gate-level netlist
def read_netlist(path, modules):
    tokens = tokenize(path)
    index = 0
    while index < len(tokens):
        if tokens[index] != "module":
            index += 1
            continue
        name = bare(tokens[index + 1])
        index += 2
        while tokens[index] != ";":
            index += 1
        index += 1
        module = {"ports": {}, "order": [], "buses": {}, "instances": [], "assigns": []}
        while tokens[index] != "endmodule":
            keyword = tokens[index]
            if keyword in ("input", "output", "inout", "wire"):
                index += 1
                width = None
                if tokens[index] == "[":
                    width = (int(tokens[index + 1]), int(tokens[index + 3]))
                    index += 5
                while tokens[index] != ";":
                    if tokens[index] != ",":
                        net = bare(tokens[index])
                        if width:
                            module["buses"][net] = width
                        if keyword != "wire":
                            module["ports"][net] = keyword
                            module["order"].append(net)
                    index += 1
                index += 1
            elif keyword == "assign":
                end = tokens.index(";", index)
                equal = tokens.index("=", index)
                module["assigns"].append((tokens[index + 1:equal], tokens[equal + 1:end]))
                index = end + 1
            else:
                cell = bare(keyword)
                index += 1
                if tokens[index] == "#":
                    depth = 0
                    index += 1
                    while True:
                        depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                        index += 1
                        if depth == 0:
                            break
                instance = bare(tokens[index])
                index += 2
                pins = {}
                while tokens[index] != ")":
                    if tokens[index] == ".":
                        pin = tokens[index + 1]
                        index += 3
                        start = index
                        depth = 1
                        while depth:
                            depth += {"(": 1, ")": -1}.get(tokens[index], 0)
                            index += 1
                        pins[pin] = tokens[start:index - 1]
                    else:
                        index += 1
                index += 2
                module["instances"].append((cell, instance, pins))
        modules[name] = module
        index += 1


# Expand a net expression into bit names, most significant first
def expand(tokens, buses):
    bits = []
    index = 0
    while index < len(tokens):
        token = tokens[index]
        if token in ("{", "}", ","):
            index += 1
            continue
        match = re.match(r"(\d+)'([bBhHdDoO])([0-9a-fA-FxXzZ_]+)", token)
        if match:
            width = int(match.group(1))
            value = int(match.group(3).replace("_", ""), {"b": 2, "h": 16, "d": 10, "o": 8}[match.group(2).lower()])
            bits += ["1'b%d" % ((value >> bit) & 1) for bit in range(width - 1, -1, -1)]
            index += 1
            continue
        name = bare(token)
        if index + 1 < len(tokens) and tokens[index + 1] == "[" and not token.startswith("\\"):
            if tokens[index + 3] == ":":
                high, low = int(tokens[index + 2]), int(tokens[index + 4])
                step = -1 if high >= low else 1
                bits += ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
                index += 6
            else:
                bits.append("%s[%s]" % (name, tokens[index + 2]))
                index += 4
            continue
        if name in buses:
            high, low = buses[name]
            step = -1 if high >= low else 1
            bits += ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
        else:
            bits.append(name)
        index += 1
    return bits


def port_bits(module, port):
    return expand([port], module["buses"])


# Flatten the hierarchy into leaf cells on merged nets
class Design:
    def __init__(self, modules, cells, top):
        self.modules = modules
        self.cells = cells
        self.parent = {}
        self.instances = []
        self.flatten(top, "", {})
        self.ports = {}
        for port in modules[top]["order"]:
            for bit in port_bits(modules[top], port):
                self.ports[self.find(bit)] = (modules[top]["ports"][port], bit)
        self.instances = [(cell, name, {pin: self.find(net) for pin, net in pins.items()})
                          for cell, name, pins in self.instances]

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first == second:
            return
        if second.startswith("1'b"):
            first, second = second, first
        self.parent[second] = first

    def flatten(self, name, prefix, outer):
        module = self.modules[name]

        def net(bit):
            if bit.startswith("1'b"):
                return bit
            return outer.get(bit, prefix + bit)

        for left, right in module["assigns"]:
            for a, b in zip(expand(left, module["buses"]), expand(right, module["buses"])):
                self.union(net(a), net(b))
        for cell, instance, pins in module["instances"]:
            path = prefix + instance
            if cell in self.modules:
                inner = {}
                sub = self.modules[cell]
                for pin, tokens in pins.items():
                    for bit, outer_bit in zip(port_bits(sub, pin), expand(tokens, module["buses"])):
                        inner[bit] = net(outer_bit)
                self.flatten(cell, path + "/", inner)
                continue
            if cell not in self.cells:
                raise SystemExit("trace: cell %s of %s is in no Liberty or model" % (cell, path))
            leaf = {}
            for pin, tokens in pins.items():
                bits = expand(tokens, module["buses"])
                if len(bits) == 1:
                    leaf[pin] = net(bits[0])
                else:
                    for offset, bit in enumerate(bits):
                        leaf["%s[%d]" % (pin, len(bits) - 1 - offset)] = net(bit)
            self.instances.append((cell, path, leaf))


def direction(cells, cell, pin):
    info = cells[cell]["pins"].get(pin.split("[")[0])
    return info["direction"] if info else None


# Propagate the constants of shift mode through the logic
def propagate(design, cells, seeds):
    values = {"1'b0": 0, "1'b1": 1}
    for net, value in seeds.items():
        values[net] = value
    functions = {}
    loads = {}
    for number, (cell, name, pins) in enumerate(design.instances):
        info = cells[cell]
        if info["ff"] or info["latch"] or info["icg"] or info.get("macro"):
            continue
        for pin, net in pins.items():
            if direction(cells, cell, pin) == "input":
                loads.setdefault(net, []).append(number)
    pending = list(range(len(design.instances)))
    while pending:
        number = pending.pop()
        cell, name, pins = design.instances[number]
        info = cells[cell]
        if info["ff"] or info["latch"] or info["icg"] or info.get("macro"):
            continue
        for pin, pin_info in info["pins"].items():
            if pin_info["direction"] != "output" or not pin_info["function"] or pin not in pins:
                continue
            out = pins[pin]
            if out in values:
                continue
            key = (cell, pin)
            if key not in functions:
                functions[key] = compile_function(pin_info["function"])
            function, inputs = functions[key]
            known = {}
            free = []
            for input_pin in inputs:
                net = pins.get(input_pin)
                if net in values:
                    known[input_pin] = values[net]
                else:
                    free.append(input_pin)
            if len(free) > 8:
                continue
            results = set()
            for combination in itertools.product((0, 1), repeat=len(free)):
                env = dict(known)
                env.update(zip(free, combination))
                results.add(function(env))
                if len(results) > 1:
                    break
            if len(results) == 1:
                values[out] = results.pop()
                pending.extend(loads.get(out, []))
    return values, functions


class Tracer:
    def __init__(self, design, cells, values, functions):
        self.design = design
        self.cells = cells
        self.values = values
        self.functions = functions
        self.driver = {}
        for number, (cell, name, pins) in enumerate(design.instances):
            for pin, net in pins.items():
                if direction(cells, cell, pin) == "output":
                    self.driver[net] = (number, pin)

    def describe(self, number):
        cell, name, pins = self.design.instances[number]
        return "%s (%s)" % (name, cell)

    # Follow a net back through buffers, inverters and gates held open by constants
    def back(self, net, through_gates=False):
        inverted = 0
        for _ in range(10000):
            if net in self.design.ports and self.design.ports[net][0] == "input":
                return ("port", self.design.ports[net][1], inverted)
            if net not in self.driver:
                return ("error", "net %s has no driver" % net, inverted)
            number, pin = self.driver[net]
            if self.values.get(net) is not None:
                return ("error", "net %s is held at %d by %s" % (net, self.values[net], self.describe(number)), inverted)
            cell, name, pins = self.design.instances[number]
            info = self.cells[cell]
            if info["ff"]:
                return ("flop", number, inverted ^ self.output_inversion(cell, pin))
            if info["icg"] and through_gates:
                clock = [p for p, i in info["pins"].items() if i.get("role") == "clock_gate_clock_pin"][0]
                enables = [p for p, i in info["pins"].items()
                           if i.get("role") in ("clock_gate_enable_pin", "clock_gate_test_pin")]
                if not any(self.values.get(pins.get(p)) == 1 for p in enables):
                    return ("error", "clock gate %s is not held on" % self.describe(number), inverted)
                net = pins[clock]
                continue
            if info["ff"] or info["latch"] or info["icg"] or info.get("macro") or (cell, pin) not in self.functions:
                return ("error", "net %s is driven by %s" % (net, self.describe(number)), inverted)
            function, inputs = self.functions[(cell, pin)]
            free = [p for p in inputs if self.values.get(pins.get(p)) is None]
            if len(free) != 1:
                return ("error", "net %s is driven by %s with %d live inputs" % (net, self.describe(number), len(free)),
                        inverted)
            env = {p: self.values[pins[p]] for p in inputs if p not in free}
            env[free[0]] = 0
            low = function(env)
            env[free[0]] = 1
            high = function(env)
            if low == high:
                return ("error", "net %s is constant at %s" % (net, self.describe(number)), inverted)
            inverted ^= low
            net = pins[free[0]]
        return ("error", "net %s loops" % net, inverted)

    def output_inversion(self, cell, pin):
        function = self.cells[cell]["pins"][pin]["function"] or ""
        return 1 if "IQN" in function or function.startswith("!") else 0


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", action="append", default=[])
    parser.add_argument("--macro-model", action="append", default=[])
    parser.add_argument("--netlist", action="append", default=[])
    parser.add_argument("--top", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--clocks", required=True, help="clock port of each chain, comma separated")
    parser.add_argument("--high", default="", help="input ports held at 1 in shift, comma separated")
    parser.add_argument("--table", required=True)
    parser.add_argument("--include", required=True)
    args = parser.parse_args()

    # Read the libraries and the netlists
    cells = {}
    for path in args.liberty:
        read_liberty(path, cells)
    for path in args.macro_model:
        read_macro_model(path, cells)
    modules = {}
    for path in args.netlist:
        print("trace: reading %s" % path, flush=True)
        read_netlist(path, modules)
    if args.top not in modules:
        raise SystemExit("trace: module %s not found" % args.top)
    design = Design(modules, cells, args.top)
    print("trace: %d leaf cells" % len(design.instances), flush=True)

    # Hold the shift-mode inputs and propagate them
    seeds = {}
    for port in [name for name in args.high.split(",") if name]:
        net = design.find(port)
        if net not in design.ports:
            raise SystemExit("trace: port %s not found" % port)
        seeds[net] = 1
    values, functions = propagate(design, cells, seeds)
    tracer = Tracer(design, cells, values, functions)

    # Find every scan flop, its clock edge and its shift controls
    scan_flops = {}
    for number, (cell, name, pins) in enumerate(design.instances):
        info = cells[cell]
        if not info["ff"] or "SCD" not in info["pins"] or "SCE" not in info["pins"]:
            continue
        clock_text = info["ff"]["clocked_on"] or ""
        clock_pin = clock_text.lstrip("!").strip()
        kind, where, inverted = tracer.back(pins.get(clock_pin), through_gates=True)
        problems = []
        if kind != "port":
            problems.append("clock: %s" % where)
        falling = inverted ^ clock_text.startswith("!")
        if values.get(pins.get("SCE")) != 1:
            problems.append("SCE is not held at 1 by scan_en")
        for key in ("clear", "preset"):
            if info["ff"][key]:
                function, inputs = compile_function(info["ff"][key])
                env = {p: values.get(pins.get(p)) for p in inputs}
                if None in env.values() or function(env) != 0:
                    problems.append("%s is not held inactive" % key)
        scan_flops[number] = {"clock": where if kind == "port" else None, "falling": falling, "problems": problems}
    print("trace: %d scan flops" % len(scan_flops), flush=True)

    # Walk each chain from its output back to its input
    clocks = args.clocks.split(",")
    on_chain = set()
    results = []
    for chain in range(args.chains):
        out_net = design.find("scan_out[%d]" % chain)
        flops = []
        error = None
        net = out_net
        inverted_total = 0
        while True:
            kind, where, inverted = tracer.back(net)
            inverted_total ^= inverted
            if kind == "port":
                if where != "scan_in[%d]" % chain:
                    error = "chain starts at %s" % where
                break
            if kind == "error":
                error = where
                break
            if where not in scan_flops:
                error = "reaches %s, which is no scan flop" % tracer.describe(where)
                break
            if where in on_chain:
                error = "%s is on two chains or the chain loops" % tracer.describe(where)
                break
            on_chain.add(where)
            flops.append(where)
            net = design.instances[where][2].get("SCD")
        flops.reverse()
        if error is None and not flops:
            error = "no scan flops"
        if error is None and inverted_total:
            error = "chain inverts the data"
        for number in flops:
            flop = scan_flops[number]
            if error is None and flop["problems"]:
                error = "%s: %s" % (tracer.describe(number), ", ".join(flop["problems"]))
            if error is None and flop["clock"] != clocks[chain]:
                error = "%s is clocked by %s, not %s" % (tracer.describe(number), flop["clock"], clocks[chain])

        # Time each capture from a scan_in change just after a rising edge
        time = Fraction(0)
        for number in flops:
            phase = Fraction(1, 2) if scan_flops[number]["falling"] else Fraction(0)
            time = math.floor(time - phase) + 1 + phase
        delay = math.floor(time) if flops else -1
        edges = "".join("F" if scan_flops[number]["falling"] else "R" for number in flops)
        order = "".join(key for key, group in itertools.groupby(edges))
        results.append({
            "chain": chain,
            "flops": len(flops),
            "falling": edges.count("F"),
            "order": order or "-",
            "delay": delay if error is None else -1,
            "first": design.instances[flops[0]][1] if flops else "-",
            "last": design.instances[flops[-1]][1] if flops else "-",
            "error": error,
        })

    # Report the chains
    # Spare flops hold their scan enable low through a tie cell and belong
    # to no chain
    spares = [number for number in scan_flops if number not in on_chain
              and re.match(r"(.*[./])?spare_c\d+_", design.instances[number][1])
              and values.get(design.instances[number][2].get("SCE")) == 0]
    stray = [number for number in scan_flops if number not in on_chain and number not in spares]
    print("trace: %d spare flops, scan enable tied low, on no chain" % len(spares), flush=True)
    with open(args.table, "w") as table:
        table.write("chain flops falling order delay first last status\n")
        for result in results:
            status = "ok" if result["error"] is None else "broken: " + result["error"]
            line = "%d %d %d %s %d %s %s %s" % (result["chain"], result["flops"], result["falling"], result["order"],
                                                result["delay"], result["first"], result["last"], status)
            table.write(line + "\n")
            print("trace: chain %2d: %5d flops (%d falling-edge, order %s), shift delay %d cycles, %s"
                  % (result["chain"], result["flops"], result["falling"], result["order"], result["delay"],
                     "traced" if result["error"] is None else "BROKEN, " + result["error"]), flush=True)
        table.write("stray %d\n" % len(stray))
    for number in stray[:10]:
        print("trace: scan flop on no chain: %s" % tracer.describe(number))
    print("trace: %d scan flops on no chain" % len(stray), flush=True)

    # Hand the expected delays to the testbench
    longest = max([result["delay"] for result in results] + [0])
    with open(args.include, "w") as include:
        include.write("`define SCAN_CHAINS %d\n" % args.chains)
        include.write("`define SCAN_LONGEST %d\n" % longest)
        include.write("`define SCAN_STRAY %d\n" % len(stray))
        include.write("`define SCAN_EXPECTED(delay, flops) \\\n")
        lines = ["  delay[%d] = %d; flops[%d] = %d;" % (r["chain"], r["delay"], r["chain"], r["flops"])
                 for r in results]
        include.write(" \\\n".join(lines) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
