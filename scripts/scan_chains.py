#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict

# CELLS
# A chain is followed through buffers, inverters and delay cells only.
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdfxtp_\d+$")
PASS_CELL = re.compile(r"sky130_fd_sc_hd__((buf|clkbuf|bufbuf)_\d+|(dlygate|dlymetal|clkdlybuf)\w+)$")
INVERTING_CELL = re.compile(r"sky130_fd_sc_hd__(inv|clkinv|bufinv)_\d+$")
TOKEN = re.compile(r"\s+|//[^\n]*|/\*.*?\*/|(\\\S+)|(\d*'[bBhHdDoO][0-9a-fA-FxXzZ_]+)|([A-Za-z_][\w$]*)|(\d+)|(.)", re.S)


# NETLIST READING
class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        escaped, constant, name, number, symbol = match.groups()
        if escaped:
            yield ("name", escaped[1:])
        elif constant:
            yield ("const", constant)
        elif name:
            yield ("name", name)
        elif number:
            yield ("number", int(number))
        elif symbol:
            yield ("symbol", symbol)


class Module:
    def __init__(self, name):
        self.name = name
        self.ranges = {}
        self.instances = {}
        self.loads = defaultdict(list)

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Parser:
    def __init__(self, text):
        self.items = list(tokens(text))
        self.position = 0

    def peek(self):
        return self.items[self.position] if self.position < len(self.items) else ("end", None)

    def take(self, value=None):
        item = self.peek()
        if item[0] == "end" or (value is not None and item[1] != value):
            raise NetlistError(f"expected {value!r} at token {self.position}, found {item[1]!r}")
        self.position += 1
        return item

    def skip_statement(self):
        while self.take()[1] != ";":
            pass

    def range(self):
        self.take("[")
        msb = self.take()[1]
        self.take(":")
        lsb = self.take()[1]
        self.take("]")
        return msb, lsb

    # One bit-level net name per bit of an expression, most significant first
    def expression(self, module):
        kind, value = self.take()
        if value == "{":
            bits = self.expression(module)
            while self.peek()[1] == ",":
                self.take(",")
                bits += self.expression(module)
            self.take("}")
            return bits
        if kind == "const":
            width, digits = value.split("'")
            return [f"const_{digits}"] * (int(width) if width else 1)
        if kind != "name":
            raise NetlistError(f"unexpected {value!r} in a connection")
        if self.peek()[1] == "[":
            self.take("[")
            msb = self.take()[1]
            if self.peek()[1] == ":":
                self.take(":")
                lsb = self.take()[1]
                self.take("]")
                step = -1 if msb >= lsb else 1
                return [f"{value}[{index}]" for index in range(msb, lsb + step, step)]
            self.take("]")
            return [f"{value}[{msb}]"]
        return module.bits(value)

    def modules(self):
        found = {}
        while self.peek()[0] != "end":
            self.take("module")
            module = Module(self.take()[1])
            self.skip_statement()
            while self.peek()[1] != "endmodule":
                self.statement(module)
            self.take("endmodule")
            found[module.name] = module
        return found

    def statement(self, module):
        kind, value = self.peek()
        if value in ("input", "output", "inout", "wire", "tri", "supply0", "supply1"):
            self.take()
            bounds = self.range() if self.peek()[1] == "[" else None
            while True:
                name = self.take()[1]
                if bounds:
                    module.ranges[name] = bounds
                if self.take()[1] == ";":
                    break
        elif value == "assign":
            self.take()
            target = self.expression(module)
            self.take("=")
            source = self.expression(module)
            self.take(";")
            for target_bit, source_bit in zip(target, source):
                module.loads[source_bit].append(("assign", target_bit))
        elif kind == "name":
            cell = self.take()[1]
            if self.peek()[1] == "#":
                raise NetlistError(f"parameters on {cell} are not expected in a netlist")
            instance = self.take()[1]
            self.take("(")
            pins = {}
            while self.peek()[1] == ".":
                self.take(".")
                pin = self.take()[1]
                self.take("(")
                bits = self.expression(module) if self.peek()[1] != ")" else []
                self.take(")")
                pins[pin] = bits
                if self.peek()[1] == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
            module.instances[instance] = (cell, pins)
            for pin, bits in pins.items():
                for index, bit in enumerate(bits):
                    name = pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"
                    module.loads[bit].append((instance, name))
        else:
            raise NetlistError(f"unexpected {value!r} in module {module.name}")


# CHAINS
# Each line of the output gives a chain, its scan flops and whether it
# inverts (1) or not (0).
class Tracer:
    def __init__(self, modules, partition):
        self.modules = modules
        self.partition = partition
        self.partition_chains = {}

    # The next element of a chain: a scan flop, a partition's scan input or
    # the chain's own output, reached through pass cells.
    def next_sink(self, module, net, end):
        queue = [(net, 0)]
        seen = {net}
        sinks = []
        while queue:
            current, inversions = queue.pop()
            if current == end:
                sinks.append(("end", None, inversions))
            for instance, pin in module.loads.get(current, []):
                if instance == "assign":
                    following = [(pin, inversions)]
                else:
                    cell, pins = module.instances[instance]
                    following = []
                    if SCAN_FLOP.match(cell) and pin == "SCD":
                        sinks.append(("flop", instance, inversions))
                    elif cell == self.partition and pin.startswith("scan_in["):
                        sinks.append(("partition", (instance, pin), inversions))
                    elif PASS_CELL.match(cell) and pin == "A":
                        following = [(bit, inversions) for bit in pins.get("X", [])]
                    elif INVERTING_CELL.match(cell) and pin == "A":
                        following = [(bit, inversions + 1) for bit in pins.get("Y", [])]
                for bit, count in following:
                    if bit not in seen:
                        seen.add(bit)
                        queue.append((bit, count))
        if len(sinks) != 1:
            names = ", ".join(str(sink[1]) for sink in sinks) or "nothing"
            raise NetlistError(f"{module.name}: net {net} leads to {names}")
        return sinks[0]

    def trace(self, module, start, end):
        flops = 0
        inversions = 0
        visited = set()
        net = start
        while True:
            kind, target, count = self.next_sink(module, net, end)
            inversions += count
            if kind == "end":
                return flops, inversions
            if kind == "flop":
                if target in visited:
                    raise NetlistError(f"{module.name}: chain from {start} loops at {target}")
                visited.add(target)
                flops += 1
                net = module.instances[target][1]["Q"][0]
            else:
                instance, pin = target
                index = pin[len("scan_in"):]
                inner_flops, inner_inversions = self.inner(f"scan_in{index}", f"scan_out{index}")
                flops += inner_flops
                inversions += inner_inversions
                outputs = [(bit, name) for bit, loads in module.loads.items()
                           for name in loads if name == (instance, f"scan_out{index}")]
                if len(outputs) != 1:
                    raise NetlistError(f"{instance}.scan_out{index} is not connected once")
                net = outputs[0][0]

    def inner(self, start, end):
        if start not in self.partition_chains:
            module = self.modules[self.partition]
            self.partition_chains[start] = self.trace(module, start, end)
        return self.partition_chains[start]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="the top's netlist")
    parser.add_argument("--partition", required=True, help="the partition's netlist")
    parser.add_argument("--top-module", default="hdn_top")
    parser.add_argument("--partition-module", default="hdn_quadrant")
    parser.add_argument("--chains", type=int, required=True)
    arguments = parser.parse_args()

    modules = {}
    for path in (arguments.top, arguments.partition):
        with open(path) as netlist:
            modules.update(Parser(netlist.read()).modules())
    for name in (arguments.top_module, arguments.partition_module):
        if name not in modules:
            raise NetlistError(f"module {name} is missing")

    tracer = Tracer(modules, arguments.partition_module)
    top = modules[arguments.top_module]
    for chain in range(arguments.chains):
        flops, inversions = tracer.trace(top, f"scan_in[{chain}]", f"scan_out[{chain}]")
        print(f"chain {chain} {flops} {inversions % 2}")


if __name__ == "__main__":
    try:
        main()
    except (NetlistError, OSError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        sys.exit(1)
