#!/usr/bin/env python3
import argparse
import re
import sys

SCAN_FLOP = re.compile(r"^sky130_fd_sc_hd__se?df")
BUFFER = re.compile(r"^sky130_fd_sc_hd__(buf|bufbuf|clkbuf|probe_p|probec_p|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
TOKEN = re.compile(r"\\\S+|\d+'[bdhBDH][0-9a-fA-FxzXZ_]+|[A-Za-z_][\w$]*|\d+|//[^\n]*|/\*.*?\*/|\S", re.S)
KEYWORDS = {"input", "output", "inout", "wire"}


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.instances = []
        self.aliases = []


def tokens(text):
    for token in TOKEN.findall(text):
        if not token.startswith(("//", "/*")):
            yield token


def parse(paths):
    modules = {}
    for path in paths:
        with open(path) as netlist:
            stream = list(tokens(netlist.read()))
        position = 0
        module = None
        while position < len(stream):
            token = stream[position]
            if token == "module":
                module = Module(stream[position + 1])
                modules[module.name] = module
                position = stream.index(";", position) + 1
            elif token == "endmodule":
                module = None
                position += 1
            elif token in KEYWORDS:
                end = stream.index(";", position)
                declaration = stream[position + 1:end]
                bits = None
                if declaration and declaration[0] == "[":
                    bits = (int(declaration[1]), int(declaration[3]))
                    declaration = declaration[5:]
                for name in declaration:
                    if name == ",":
                        continue
                    if bits:
                        module.ranges[name] = bits
                position = end + 1
            elif token == "assign":
                end = stream.index(";", position)
                equal = stream.index("=", position)
                left = bits_of(module, stream[position + 1:equal])
                right = bits_of(module, stream[equal + 1:end])
                module.aliases.extend(zip(left, right))
                position = end + 1
            elif module is not None:
                cell, name = token, stream[position + 1]
                position += 3
                pins = {}
                while stream[position] != ")":
                    if stream[position] == ",":
                        position += 1
                        continue
                    pin = stream[position + 1]
                    depth = 0
                    start = position + 3
                    position = start
                    while depth > 0 or stream[position] != ")":
                        depth += {"(": 1, ")": -1}.get(stream[position], 0)
                        position += 1
                    pins[pin] = bits_of(module, stream[start:position])
                    position += 1
                module.instances.append((cell, name, pins))
                position += 2
            else:
                position += 1
    return modules


def bits_of(module, expression):
    if not expression:
        return []
    if expression[0] == "{":
        bits = []
        part = []
        for token in expression[1:-1] + [","]:
            if token == ",":
                bits.extend(bits_of(module, part))
                part = []
            else:
                part.append(token)
        return bits
    name = expression[0]
    if "'" in name:
        width = int(name.split("'")[0])
        return ["constant"] * width
    if len(expression) == 4:
        return [f"{name}[{expression[2]}]"]
    if name in module.ranges:
        high, low = module.ranges[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


class Tracer:
    def __init__(self, modules):
        self.modules = modules
        self.loads = {}
        self.ends = {}
        self.flops = {}
        self.chained = set()
        for module in modules.values():
            loads = {}
            for cell, name, pins in module.instances:
                for pin, bits in pins.items():
                    for index, bit in enumerate(bits):
                        loads.setdefault(bit, []).append((cell, name, pin, len(bits) - 1 - index, pins))
            for left, right in module.aliases:
                loads.setdefault(right, []).append(("assign", left, None, 0, {"X": [left]}))
            self.loads[module.name] = loads
            self.flops[module.name] = sum(1 for cell, _, _ in module.instances if SCAN_FLOP.match(cell))

    # the next chain elements that a net reaches, through buffers that also feed functional loads
    def next_steps(self, module_name, net):
        steps = []
        if net.startswith("scan_out["):
            steps.append(("port", net, net, 0))
        for cell, name, pin, index, pins in self.loads[module_name].get(net, []):
            if SCAN_FLOP.match(cell) and pin == "SCD":
                steps.append(("flop", name, pins["Q"][0], 1))
            elif (BUFFER.match(cell) or cell == "assign") and pin in ("A", None):
                steps.extend(self.next_steps(module_name, pins["X"][0]))
            elif cell in self.modules and pin == "scan_in":
                steps.append(("block", name, (cell, index, pins["scan_out"][len(pins["scan_out"]) - 1 - index]), 0))
        return steps

    def flops_under(self, module_name):
        blocks = [cell for cell, _, _ in self.modules[module_name].instances if cell in self.modules]
        return self.flops[module_name] + sum(self.flops_under(cell) for cell in blocks)

    def trace(self, module_name, chain):
        net = f"scan_in[{chain}]"
        last = net
        length = 0
        seen = set()
        while True:
            steps = self.next_steps(module_name, net)
            if not steps:
                if length == 0:
                    return length, last, "is missing, scan_in drives no scan flop"
                return length, last, f"is broken after {last} ({length} flops)"
            if len(steps) > 1:
                return length, last, f"forks after {last}"
            kind, name, net, count = steps[0]
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    return length, last, f"ends at {name}"
                return length, last, None
            if kind == "block":
                cell, index, net = net
                count, _, reason = self.trace(cell, index)
                if reason:
                    return length, last, f"runs into {name}, whose chain {index} {reason}"
            if name in seen:
                return length, last, f"loops at {name}"
            seen.add(name)
            length += count
            last = name
            if kind == "flop":
                self.chained.add((module_name, name))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level")
    parser.add_argument("netlists", nargs="+")
    parser.add_argument("--plusargs")
    options = parser.parse_args()

    modules = parse(options.netlists)
    top = modules[options.level]
    high, low = top.ranges["scan_in"]
    tracer = Tracer(modules)

    failures = 0
    plusargs = []
    chained = 0
    for chain in range(low, high + 1):
        length, _, reason = tracer.trace(options.level, chain)
        if reason is None:
            print(f"chain {chain}: {length} flops, scan_in[{chain}] to scan_out[{chain}]")
            plusargs.append(f"+length{chain}={length}")
            chained += length
        else:
            print(f"FAIL: chain {chain} {reason}")
            plusargs.append(f"+length{chain}=0")
            failures += 1

    # the partitions' flops are counted once per module, since every instance has the same chains
    reached = sorted({module_name for module_name, _ in tracer.chained} - {options.level})
    for module_name in [options.level] + reached:
        own = {name for chained_module, name in tracer.chained if chained_module == module_name}
        unchained = tracer.flops[module_name] - len(own)
        print(f"scan flops of {module_name}: {tracer.flops[module_name]}, {len(own)} on its own chains")
        if unchained:
            print(f"FAIL: {unchained} scan flops of {module_name} are on no chain")
            failures += 1

    total = tracer.flops_under(options.level)
    print(f"scan flops under {options.level}: {total}, {chained} on its {high - low + 1} chains")
    if chained != total:
        print(f"FAIL: {total - chained} scan flops under {options.level} are on no whole chain")
        failures += 1

    if options.plusargs:
        with open(options.plusargs, "w") as output:
            output.write("\n".join(plusargs) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
