#!/usr/bin/env python3
import argparse
import hashlib
import json
import os
import re
import sys
from collections import defaultdict, deque

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from scan_chains import Parser  # noqa: E402

# Random patterns per leaf, as one integer of PATTERNS bits
PATTERNS = 4096
MASK = (1 << PATTERNS) - 1
CLOCK_PINS = {"CLK", "clk0", "clk1", "clk"}


# LIBERTY
# Pin directions and functions of the cells that the netlists use. A cell with
# an ff, latch or clock gate group is a register: its outputs are leaves and
# its inputs are compared. A cell with no function on an output is a macro.
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.register = False


def liberty_cells(paths, wanted):
    cells = {}
    for path in paths:
        text = open(path).read()
        for match in re.finditer(r'\n\s*cell\s*\(\s*"?([\w$]+)"?\s*\)\s*\{', text):
            name = match.group(1)
            if name not in wanted or name in cells:
                continue
            body = group_body(text, match.end() - 1)
            cell = Cell(name)
            cell.register = bool(re.search(r"\b(ff|latch|ff_bank|latch_bank|statetable)\s*\(|clock_gating_integrated_cell", body))
            for pin_match in re.finditer(r'\bpin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{', body):
                pin_body = group_body(body, pin_match.end() - 1)
                own = strip_groups(pin_body)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", own)
                function = re.search(r'function\s*:\s*"([^"]*)"', own)
                if not direction:
                    continue
                if direction.group(1) == "output":
                    cell.outputs[pin_match.group(1)] = function.group(1) if function else None
                elif direction.group(1) == "input":
                    cell.inputs.append(pin_match.group(1))
            for bus_match in re.finditer(r'\bbus\s*\(\s*"?(\w+)"?\s*\)\s*\{', body):
                bus_body = group_body(body, bus_match.end() - 1)
                own = strip_groups(bus_body)
                direction = re.search(r"direction\s*:\s*\"?(\w+)", own)
                width = bus_width(text, own)
                if not direction or width is None:
                    continue
                for index in range(width):
                    pin = f"{bus_match.group(1)}[{index}]"
                    if direction.group(1) == "output":
                        cell.outputs[pin] = None
                    else:
                        cell.inputs.append(pin)
            cells[name] = cell
    return cells


def group_body(text, brace):
    depth = 0
    for position in range(brace, len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[brace + 1:position]
    raise ValueError("unbalanced Liberty group")


def strip_groups(body):
    out = []
    depth = 0
    for char in body:
        if char == "{":
            depth += 1
        elif char == "}":
            depth -= 1
        elif depth == 0:
            out.append(char)
    return "".join(out)


def bus_width(text, own):
    bus_type = re.search(r'bus_type\s*:\s*"?(\w+)', own)
    if not bus_type:
        return None
    match = re.search(r"type\s*\(\s*\"?%s\"?\s*\)\s*\{([^}]*)\}" % re.escape(bus_type.group(1)), text)
    if not match:
        return None
    width = re.search(r"bit_width\s*:\s*(\d+)", match.group(1))
    return int(width.group(1)) if width else None


# Liberty's boolean syntax to a Python expression on integers
def python_function(function):
    items = re.findall(r"[A-Za-z_][\w\[\]]*|[01]|[!'&*|+^()]", function)
    out = []
    previous = None
    for item in items:
        operand_start = re.match(r"[A-Za-z_01(!]", item)
        if previous is not None and operand_start and (re.match(r"[A-Za-z_\w\]01)']", previous) or previous == "'"):
            out.append("&")
        if item == "!":
            out.append("~")
        elif item == "'":
            operand = pop_operand(out)
            out.append(f"(~{operand})")
        elif item in ("&", "*"):
            out.append("&")
        elif item in ("|", "+"):
            out.append("|")
        elif item == "1":
            out.append("MASK")
        elif item == "0":
            out.append("0")
        elif item in ("^", "(", ")"):
            out.append(item)
        else:
            out.append(f"v[{item!r}]")
        previous = item
    return " ".join(out)


def pop_operand(out):
    if out[-1] != ")":
        return out.pop()
    depth = 0
    for index in range(len(out) - 1, -1, -1):
        depth += out[index].count(")") - out[index].count("(")
        if depth == 0:
            operand = " ".join(out[index:])
            del out[index:]
            return operand
    raise ValueError("unbalanced function")


# NETLIST
class Design:
    def __init__(self, path, cells):
        modules = Parser(open(path).read()).modules()
        if len(modules) != 1:
            raise SystemExit(f"{path}: expected one flat module, found {len(modules)}")
        self.module = next(iter(modules.values()))
        self.cells = cells
        self.driver = {}
        self.instances = self.module.instances
        for name, (master, pins) in self.instances.items():
            cell = cells.get(master)
            if cell is None:
                raise SystemExit(f"{path}: no Liberty for {master} ({name})")
            for pin, net in self.pin_nets(pins):
                if pin in cell.outputs:
                    self.driver[net] = (name, pin)

    @staticmethod
    def pin_nets(pins):
        for pin, bits in pins.items():
            for index, bit in enumerate(bits):
                yield (pin if len(bits) == 1 else f"{pin}[{len(bits) - 1 - index}]"), bit

    def is_leaf_driver(self, name):
        cell = self.cells[self.instances[name][0]]
        return cell.register or any(function is None for function in cell.outputs.values())

    # Leaves: register and macro outputs, and input ports, each given random
    # patterns from its name, so that both netlists see the same values.
    def simulate(self):
        values = {}
        order = []
        pending = {}
        users = defaultdict(list)
        for name, (master, pins) in self.instances.items():
            cell = self.cells[master]
            if self.is_leaf_driver(name):
                for pin, net in self.pin_nets(pins):
                    if pin in cell.outputs:
                        values[net] = leaf_pattern(f"{name}/{pin}")
                continue
            inputs = [net for pin, net in self.pin_nets(pins) if pin in cell.inputs]
            pending[name] = len([net for net in set(inputs) if net in self.driver and not self.is_leaf_driver(self.driver[net][0])])
            for net in set(inputs):
                users[net].append(name)
        for net in self.module.loads:
            if net not in self.driver and net not in values:
                values[net] = 0 if net == "const_0" else MASK if net == "const_1" else leaf_pattern(f"port:{net}")
        ready = deque(sorted(name for name, count in pending.items() if count == 0))
        seen_inputs = defaultdict(int)
        while ready:
            name = ready.popleft()
            order.append(name)
            master, pins = self.instances[name]
            cell = self.cells[master]
            local = {pin: values[net] for pin, net in self.pin_nets(pins) if pin in cell.inputs}
            for pin, net in self.pin_nets(pins):
                if pin in cell.outputs:
                    values[net] = evaluate(cell, pin, local)
                    for user in users[net]:
                        seen_inputs[user] += 1
                        if seen_inputs[user] == pending[user]:
                            ready.append(user)
        if len(order) != len(pending):
            raise SystemExit("combinational loop or unread driver in the netlist")
        return values


FUNCTIONS = {}


def evaluate(cell, pin, local):
    key = (cell.name, pin)
    if key not in FUNCTIONS:
        FUNCTIONS[key] = compile(python_function(cell.outputs[pin]), key[0], "eval")
    return eval(FUNCTIONS[key], {"MASK": MASK}, {"v": local}) & MASK


def leaf_pattern(name):
    seed = hashlib.sha256(name.encode()).digest()
    out = b""
    counter = 0
    while len(out) * 8 < PATTERNS:
        out += hashlib.sha256(seed + counter.to_bytes(4, "little")).digest()
        counter += 1
    return int.from_bytes(out, "little") & MASK


# COMPARISON
# A sink is an input of a register or macro, or an output port. A sink of the
# new netlist whose pattern differs from the base's, or that the base lacks,
# gets its input cone copied.
def sinks(design):
    found = {}
    for name, (master, pins) in design.instances.items():
        cell = design.cells[master]
        if not design.is_leaf_driver(name):
            continue
        for pin, net in design.pin_nets(pins):
            if pin in cell.inputs and pin not in CLOCK_PINS:
                found[(name, pin)] = net
    return found


# The leaves that each net depends on, as names that both netlists share
def support_sets(design):
    found = {}

    def visit(net):
        if net in found:
            return found[net]
        stack = [(net, False)]
        while stack:
            current, expanded = stack.pop()
            if current in found:
                continue
            if current not in design.driver:
                found[current] = frozenset() if current.startswith("const_") else frozenset([f"port:{current}"])
                continue
            name, pin = design.driver[current]
            if design.is_leaf_driver(name):
                found[current] = frozenset([f"{name}/{pin}"])
                continue
            master, pins = design.instances[name]
            inputs = [bit for input_pin, bit in design.pin_nets(pins) if input_pin in design.cells[master].inputs]
            if expanded:
                found[current] = frozenset().union(*(found[bit] for bit in inputs))
            else:
                stack.append((current, True))
                stack += [(bit, False) for bit in inputs if bit not in found]
        return found[net]

    for net in design.driver:
        visit(net)
    return found


def reads_register(design, net, registers):
    stack = [net]
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen or net not in design.driver:
            continue
        seen.add(net)
        name = design.driver[net][0]
        if name in registers:
            return True
        if design.is_leaf_driver(name):
            continue
        master, pins = design.instances[name]
        stack += [bit for pin, bit in design.pin_nets(pins) if pin in design.cells[master].inputs]
    return False


# The base netlist with the patch: cone cells and nets renamed with the
# prefix eco_, new registers under their own names, and each changed sink
# moved to its new net. Cells that nothing reads stay in.
def write_patched(path, base_path, base, new, changed, cone, registers, matched):
    base_nets = {driver: net for net, driver in base.driver.items()}

    def verilog_name(name):
        bit = re.fullmatch(r"([A-Za-z_][\w$]*)\[\d+\]", name)
        if re.fullmatch(r"[A-Za-z_][\w$]*", name) or (bit and bit.group(1) in base.module.ranges):
            return name
        return f"\\{name} "

    def net_name(net):
        if net in matched:
            return verilog_name(matched[net])
        if net in new.driver:
            owner = new.driver[net][0]
            if owner in cone or owner in registers:
                return verilog_name(f"eco_{net}")
            return verilog_name(base_nets[new.driver[net]])
        return verilog_name(net)

    text = open(base_path).read()
    # Scan outputs of the layout end its chains, and the proof holds scan_en low
    text = re.sub(r"assign (scan_out\[\d+\]) = [^;]*;", r"assign \1 = 1'b0;", text)
    for name, pin, net in changed:
        start = text.find(f"{verilog_name(name)} (")
        if start < 0:
            start = text.find(f"{verilog_name(name)}(")
        end = text.find(";", start)
        block = text[start:end]
        replaced = re.sub(r"\.%s\((?:[^()]|\\\S+ )*\)" % re.escape(pin), lambda match: f".{pin}({net_name(net)})", block, count=1)
        if start < 0 or replaced == block:
            raise SystemExit(f"{name}/{pin} not found in {base_path}")
        text = text[:start] + replaced + text[end:]
    lines = []
    nets = set()
    for name in sorted(cone) + list(registers):
        master, pins = new.instances[name]
        for pin, bit in new.pin_nets(pins):
            if bit in new.driver and (new.driver[bit][0] in cone or new.driver[bit][0] in registers):
                nets.add(net_name(bit))
        connections = ", ".join(f".{pin}({net_name(bit)})" for pin, bit in new.pin_nets(pins))
        instance = verilog_name(f"eco_{name}") if name in cone else verilog_name(name)
        lines.append(f"  {master} {instance} ({connections});")
    declarations = "".join(f"  wire {net};\n" for net in sorted(nets))
    header = text.find(");", text.find("module")) + 3
    end = text.rfind("endmodule")
    text = text[:header] + declarations + text[header:end] + "\n".join(lines) + "\nendmodule\n"
    open(path, "w").write(text)


# RESUBSTITUTION
# A net of the patch whose leaves are few (an address decode, say) is evaluated on every combination of them,
# and so is every layout net on a subset of those leaves. Where the new net is the AND of up to three layout
# nets or their complements, those nets serve instead of its cone. Random patterns cannot find such nets,
# because a decode of ten or more bits is almost never 1 under them.
EXACT_LEAVES = 16


def exact_value(design, net, leaves, memo):
    if net in memo:
        return memo[net]
    mask = (1 << (1 << len(leaves))) - 1
    if net not in design.driver:
        key = f"port:{net}"
        value = exhaustive(leaves.index(key), len(leaves)) if key in leaves else None
    else:
        name, pin = design.driver[net]
        if design.is_leaf_driver(name):
            key = f"{name}/{pin}"
            value = exhaustive(leaves.index(key), len(leaves)) if key in leaves else None
        else:
            master, pins = design.instances[name]
            cell = design.cells[master]
            local = {}
            value = 0
            for input_pin, bit in design.pin_nets(pins):
                if input_pin in cell.inputs:
                    local[input_pin] = exact_value(design, bit, leaves, memo)
                    if local[input_pin] is None:
                        value = None
            if value is not None:
                key = (cell.name, pin)
                if key not in FUNCTIONS:
                    FUNCTIONS[key] = compile(python_function(cell.outputs[pin]), key[0], "eval")
                value = eval(FUNCTIONS[key], {"MASK": mask}, {"v": local}) & mask
    memo[net] = value
    return value


def exhaustive(index, count):
    value = 0
    for row in range(1 << count):
        if (row >> index) & 1:
            value |= 1 << row
    return value


def and_cover(target, candidates, mask, limit=3):
    remaining = ~target & mask
    chosen = []
    while remaining and len(chosen) < limit:
        best = None
        best_gain = 0
        for item in candidates:
            value = item[2]
            if target & ~value & mask:
                continue
            gain = bin(remaining & ~value).count("1")
            if gain > best_gain:
                best_gain = gain
                best = item
        if best is None:
            return None
        chosen.append(best)
        remaining &= best[2]
    return chosen if not remaining else None


def resubstitute(base, new, cone, matched, changed, base_support, new_support):
    found = {}
    queue = [net for _, _, net in changed]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net in seen or net not in new.driver or net in matched:
            continue
        seen.add(net)
        name = new.driver[net][0]
        if name not in cone:
            continue
        support = new_support[net]
        if 0 < len(support) <= EXACT_LEAVES:
            leaves = sorted(support)
            mask = (1 << (1 << len(leaves))) - 1
            target = exact_value(new, net, leaves, {})
            memo = {}
            candidates = []
            for base_net, (driver, _) in sorted(base.driver.items()):
                if not base_support.get(base_net) or not base_support[base_net] <= support:
                    continue
                value = exact_value(base, base_net, leaves, memo)
                if value is None:
                    continue
                candidates.append((base_net, False, value))
                candidates.append((base_net, True, ~value & mask))
            cover = and_cover(target, candidates, mask) if target is not None else None
            if cover:
                found[net] = [(base_net, inverted) for base_net, inverted, _ in cover]
                continue
        master, pins = new.instances[name]
        queue += [bit for pin, bit in new.pin_nets(pins) if pin in new.cells[master].inputs]
    return found


def tcl_quote(text):
    return "{" + text + "}"


def main():
    arguments = argparse.ArgumentParser()
    arguments.add_argument("--base", required=True)
    arguments.add_argument("--new", required=True)
    arguments.add_argument("--lib", action="append", required=True)
    arguments.add_argument("--out", required=True)
    arguments.add_argument("--also", action="append", help="file of REGISTER/PIN sinks to take as changed")
    arguments.add_argument("--patched", help="write the base netlist with the patch applied")
    arguments.add_argument("--json", help="write the patch as JSON too, with references as lists")
    arguments.add_argument("--resubstitute", action="store_true",
                           help="in the JSON, take small-support nets from layout nets where an AND of them fits")
    options = arguments.parse_args()

    wanted = set()
    for path in (options.base, options.new):
        wanted |= set(re.findall(r"^\s*([A-Za-z_][\w$]*)\s+\\?\S+\s*\(", open(path).read(), re.M))
    cells = liberty_cells(options.lib, wanted)
    base = Design(options.base, cells)
    new = Design(options.new, cells)
    base_values = base.simulate()
    new_values = new.simulate()

    # Registers of the new netlist that the base lacks, and sinks that differ
    new_registers = sorted(name for name in new.instances if new.is_leaf_driver(name) and name not in base.instances)
    # The layout's tree builder copies some clock gates (u_cell_copy12), which
    # the new netlist cannot hold. A copy is kept only while its original
    # stays unchanged, which the check after the comparison makes sure of.
    copies = sorted(name for name in base.instances if re.search(r"_copy\d+$", name) and name not in new.instances)
    # Spare cells have no part in the function: their inputs are tied and
    # nothing reads them.
    lost = sorted(name for name in base.instances if base.is_leaf_driver(name) and name not in new.instances
                  and name not in copies and not name.startswith("spare_"))
    if lost:
        raise SystemExit(f"registers or macros lost in the new netlist: {lost[:10]}")
    # A sink has changed where its patterns differ, where its new cone reads a
    # new register, or where the equivalence check of an earlier patch named it.
    # Random patterns alone can miss a narrow difference, such as one address
    # decode, so the patch is proved against the new netlist afterwards.
    also = set()
    for path in options.also or []:
        also |= set(line.split()[0] for line in open(path) if line.strip())
    base_sinks = sinks(base)
    changed = []
    for (name, pin), net in sorted(sinks(new).items()):
        if name in new_registers:
            continue
        if (name, pin) not in base_sinks:
            raise SystemExit(f"{name}/{pin} is new on a base register")
        if (new_values[net] != base_values[base_sinks[(name, pin)]] or f"{name}/{pin}" in also
                or reads_register(new, net, new_registers)):
            changed.append((name, pin, net))

    originals = set(re.sub(r"_copy\d+$", "", name) for name in copies)
    if originals & set(name for name, _, _ in changed):
        raise SystemExit(f"a copied clock gate changes: {sorted(originals & set(name for name, _, _ in changed))}")

    # Cones of the new netlist, up to leaves. A net whose patterns equal those
    # of a base net driven by a gate that the layout still holds is taken from
    # the base instead of being copied, so the patch stays small and the old
    # logic stays in use. The two nets must also depend on the same leaves. A
    # net that the patterns leave nearly constant, such as an address decode,
    # is matched only where one base net alone fits, and the proof below
    # catches a narrow difference that the patterns miss.
    base_support = support_sets(base)
    new_support = support_sets(new)
    base_by_value = {}
    rare = defaultdict(int)
    for net, (name, pin) in sorted(base.driver.items()):
        if base.is_leaf_driver(name):
            continue
        key = (base_values[net], base_support[net])
        base_by_value.setdefault(key, net)
        ones = bin(base_values[net]).count("1")
        if ones < 16 or ones > PATTERNS - 16:
            rare[key] += 1
    for key, count in rare.items():
        if count > 1:
            del base_by_value[key]

    # A sink named once by the equivalence check keeps matching below its own
    # net, one named twice matches no nearly constant net, and one named three
    # times is copied whole.
    named = defaultdict(int)
    for path in options.also or []:
        for line in open(path):
            if line.strip():
                named[line.split()[0]] += 1
    whole = set(sink for sink, count in named.items() if count > 2)

    cone = set()
    matched = {}
    copied_nets = set()
    starts = [(net, f"{name}/{pin}" not in whole) for name, pin, net in changed]
    own_nets = set(net for name, pin, net in changed if named.get(f"{name}/{pin}"))
    careful = set(net for name, pin, net in changed if named.get(f"{name}/{pin}", 0) == 2)
    for name in new_registers:
        master, pins = new.instances[name]
        starts += [(net, f"{name}/{pin}" not in whole) for pin, net in new.pin_nets(pins)
                   if pin in cells[master].inputs and pin not in CLOCK_PINS]
    for start, matching in sorted(starts, key=lambda item: item[1]):
        stack = [start]
        common_only = start in careful
        while stack:
            net = stack.pop()
            if net not in new.driver or new.is_leaf_driver(new.driver[net][0]):
                continue
            key = (new_values[net], new_support[net])
            if common_only and key in rare:
                key = None
            if matching and net not in copied_nets and net not in own_nets and key in base_by_value:
                matched[net] = base_by_value[key]
                continue
            if not matching:
                if net in copied_nets:
                    continue
                copied_nets.add(net)
            name = new.driver[net][0]
            if name in cone and matching:
                continue
            cone.add(name)
            master, pins = new.instances[name]
            stack += [bit for pin, bit in new.pin_nets(pins) if pin in cells[master].inputs]
    for net in copied_nets:
        matched.pop(net, None)

    # Net references for the layout script: a new net of the patch, the net at
    # a base instance's output pin, or an input port's net
    def reference(net):
        if net in ("const_0", "const_1"):
            raise SystemExit(f"a constant reaches the patch ({net})")
        if net in matched:
            name, pin = base.driver[matched[net]]
            return f"pin {tcl_quote(name)} {pin}"
        if net in new.driver:
            name, pin = new.driver[net]
            if name in cone or name in new_registers:
                return f"new {tcl_quote(net)}"
            return f"pin {tcl_quote(name)} {pin}"
        return f"port {tcl_quote(net)}"

    with open(options.out, "w") as out:
        out.write(f"# Generated by flow/scripts/eco_cones.py from {options.base} and {options.new}.\n")
        out.write("set eco_changed {\n")
        for name, pin, net in changed:
            out.write(f"  {{{tcl_quote(name)} {pin} {{{reference(net)}}}}}\n")
        out.write("}\nset eco_cells {\n")
        for name in sorted(cone):
            master, pins = new.instances[name]
            connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in new.pin_nets(pins))
            out.write(f"  {{{tcl_quote(name)} {master} {{{connections}}}}}\n")
        out.write("}\nset eco_flops {\n")
        for name in new_registers:
            master, pins = new.instances[name]
            clock = new.pin_nets(pins)
            clock_net = dict(new.pin_nets(pins))["CLK"]
            peers = sorted(other for other, (other_master, other_pins) in new.instances.items()
                           if other in base.instances and cells[other_master].register
                           and dict(new.pin_nets(other_pins)).get("CLK") == clock_net)
            prefix = max((len(os.path.commonprefix([name, peer])) for peer in peers), default=0)
            peers = [peer for peer in peers if len(os.path.commonprefix([name, peer])) == prefix]
            if not peers:
                raise SystemExit(f"no base register shares the clock of {name}")
            connections = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in new.pin_nets(pins) if pin != "CLK")
            out.write(f"  {{{tcl_quote(name)} {master} {{{connections}}} {{{' '.join(tcl_quote(peer) for peer in peers)}}}}}\n")
        out.write("}\n")

    if options.json:
        def listed(net):
            kind, rest = reference(net).split(" ", 1)
            return [kind] + [part.strip("{}") for part in re.findall(r"\{[^}]*\}|\S+", rest)]

        def base_listed(net):
            name, pin = base.driver[net]
            return ["pin", name, pin]

        substituted = {}
        json_cone = set(cone)
        if options.resubstitute:
            substituted = resubstitute(base, new, cone, matched, changed, base_support, new_support)
            # The cone shrinks to what the changed inputs still reach
            json_cone = set()
            stack = [net for _, _, net in changed]
            while stack:
                net = stack.pop()
                if net in substituted or net in matched or net not in new.driver:
                    continue
                name = new.driver[net][0]
                if name not in cone or name in json_cone:
                    continue
                json_cone.add(name)
                master, pins = new.instances[name]
                stack += [bit for pin, bit in new.pin_nets(pins) if pin in cells[master].inputs]
            for net, cover in substituted.items():
                print(f"  resubstituted {net}: AND of " + ", ".join(("~" if inverted else "") + base_net for base_net, inverted in cover))
        patch = {
            "changed": [[name, pin, listed(net)] for name, pin, net in changed],
            "cells": [[name, new.instances[name][0], [[pin, listed(net)] for pin, net in new.pin_nets(new.instances[name][1])]]
                      for name in sorted(json_cone)],
            "ands": [[listed(net), [[base_listed(base_net), inverted] for base_net, inverted in cover]]
                     for net, cover in sorted(substituted.items())],
            "flops": sorted(new_registers),
        }
        with open(options.json, "w") as out:
            json.dump(patch, out, indent=1)

    if options.patched:
        write_patched(options.patched, options.base, base, new, changed, cone, new_registers, matched)

    kinds = defaultdict(int)
    for name in cone:
        kinds[new.instances[name][0].replace("sky130_fd_sc_hd__", "")] += 1
    print(f"ECO CONES {len(new_registers)} new registers, {len(changed)} changed register inputs, {len(cone)} cone cells, "
          f"{len(matched)} nets taken from the base")
    for name, pin, net in changed:
        print(f"  changed {name}/{pin}")
    print("  cone cells: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
