#!/usr/bin/env python3
"""Functional patch between two synthesized netlists, for a routed database.

Every register input, macro input and output port whose fan-in cone differs
between the old and the new netlist is an endpoint of the patch. Its cone is
rebuilt from the new netlist, reusing each gate whose cone the old netlist
already has and that the routed netlist still holds. The result is a Tcl file
of dictionaries that eco/apply_patch.tcl reads.

Two cases are patched as a whole rather than pin by pin:
- A cell that the RTL names and whose master changes kind (a tie cell from
  tielo to tiehi, say) is a new cell. The base's cell is renamed, keeps its
  loads until their cones are swept, and the new cell takes the RTL name,
  which constraints and checks may read.
- Where every load of a buffer tree of the routed netlist (a reset tree, say)
  changes to the same new net, the tree stays and its root net takes the new
  driver; only the root's own loads are reconnected.
"""

import argparse
import random
import hashlib
import itertools
import re
import sys
from collections import defaultdict

sys.setrecursionlimit(200000)

INSTANCE = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.S | re.M)
PIN = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
PORT = re.compile(r"^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", re.M)


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    return text


def pin_direction(directions, master, pin):
    pins = directions.get(master, {})
    return pins.get(pin, pins.get(pin.split("[", 1)[0]))


def named(name):
    """A cell that the RTL instantiates keeps its name through synthesis.
    Such cells (delay lines, test-mode muxes, tie cells) are placed for what
    they are, not for their logic, so they are patched as cells."""
    return re.fullmatch(r"_\d+_", name) is None and "$" not in name


def register_base(name):
    return name.split("$_", 1)[0]


def read_liberty(paths, functions=None):
    directions = {}
    sequential = set()
    clock_pins = defaultdict(set)
    for path in paths:
        cell = None
        pin = None
        with open(path) as liberty:
            for line in liberty:
                match = re.match(r"\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)", line)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"\s*pin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*bus\s*\(\s*\"?(\w+)\"?\s*\)", line)
                if match and cell:
                    pin = match.group(1)
                    continue
                match = re.match(r"\s*function\s*:\s*\"([^\"]*)\"", line)
                if match and cell and pin and functions is not None:
                    functions.setdefault(cell, {})[pin] = match.group(1)
                    continue
                match = re.match(r"\s*direction\s*:\s*\"?(\w+)\"?", line)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                if re.match(r"\s*(ff|latch|clock_gating_integrated_cell)\b", line) and cell:
                    sequential.add(cell)
                if re.match(r"\s*clock\s*:\s*true", line) and cell and pin:
                    clock_pins[cell].add(pin)
    return directions, sequential, clock_pins


class Netlist:
    def __init__(self, path, directions, strict=True):
        text = open(path).read()
        body = text[text.index(");") + 2:]
        self.inputs = set()
        self.outputs = set()
        for kind, _, high, low, name in PORT.findall(body):
            bits = [name] if not high else [f"{name}[{i}]" for i in range(int(low), int(high) + 1)]
            if kind == "input":
                self.inputs.update(bits)
            elif kind == "output":
                self.outputs.update(bits)
        self.cells = {}
        self.driver = {}
        self.loads = defaultdict(list)
        for master, name, pins in INSTANCE.findall(body):
            if master in ("module", "wire", "input", "output", "inout", "assign"):
                continue
            name = net_name(name)
            connections = {}
            bits = []
            for pin, net in PIN.findall(pins):
                if net.startswith("{"):
                    parts = [part for part in net.strip("{} ").split(",")]
                    for index, part in enumerate(reversed(parts)):
                        bits.append((f"{pin}[{index}]", part))
                else:
                    bits.append((pin, net))
            for pin, net in bits:
                net = net_name(net)
                if not net:
                    continue
                connections[pin] = net
                direction = pin_direction(directions, master, pin)
                if direction is None and strict:
                    raise SystemExit(f"{path}: no direction for {master}/{pin}")
                if direction == "output":
                    self.driver[net] = (name, pin)
                elif direction == "input":
                    self.loads[net].append((name, pin))
            self.cells[name] = (master, connections)


FAMILY = re.compile(r"_\d+$")
SYMMETRIC = re.compile(r"(and|nand|or|nor|xor|xnor)\d")
AND_OR = re.compile(r"(a|o)\d+(oi|ai|o|a)")


def constant(net):
    return re.fullmatch(r"1'h[01]|1'b[01]", net) is not None


WIDTH = 16384
MASK = (1 << WIDTH) - 1


def leaf_pattern(text):
    """Random values for a cone input, the same in both netlists: half the
    patterns even, a quarter mostly ones and a quarter mostly zeros, so that
    wide comparisons and rare conditions also toggle."""
    seed = int.from_bytes(hashlib.sha256(text.encode()).digest()[:8], "big")
    generator = random.Random(seed)
    quarter = WIDTH // 4
    even = generator.getrandbits(2 * quarter)
    ones = generator.getrandbits(quarter) | generator.getrandbits(quarter) | generator.getrandbits(quarter)
    zeros = generator.getrandbits(quarter) & generator.getrandbits(quarter) & generator.getrandbits(quarter)
    return even | (ones << (2 * quarter)) | (zeros << (3 * quarter))


def compile_function(text):
    expression = text.replace("!", " ~ ").replace("*", " & ").replace("+", " | ")
    expression = re.sub(r"\b([A-Za-z_]\w*)\b", r"v['\1']", expression)
    if expression.strip() in ("0", "1"):
        return lambda v, value=int(expression.strip()): MASK if value else 0
    return eval("lambda v: (" + expression + ") & MASK")


class Cones:
    """Simulation signature of each net over random patterns at the cone
    inputs. Registers, macros and pads end a cone; they are named by instance
    and pin, registers without the type suffix that synthesis appends."""

    def __init__(self, netlist, sequential, stdcell, functions):
        self.netlist = netlist
        self.sequential = sequential
        self.stdcell = stdcell
        self.functions = functions
        self.compiled = {}
        self.memo = {}

    def is_gate(self, master):
        return master in self.stdcell and master not in self.sequential

    def leaf(self, net):
        if constant(net):
            return "constant " + net[-1]
        if net in self.netlist.inputs:
            return "port " + net
        if net not in self.netlist.driver:
            return "undriven " + net
        name, pin = self.netlist.driver[net]
        master = self.netlist.cells[name][0]
        if master in self.sequential:
            return f"register {register_base(name)}/{pin}"
        if not self.is_gate(master) or named(name):
            return f"macro {name}/{pin}"
        return None

    def signature(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                if leaf.startswith("constant"):
                    value = MASK if leaf.endswith("1") else 0
                else:
                    value = leaf_pattern(leaf)
                self.memo[current] = value
                stack.pop()
                continue
            name, pin = self.netlist.driver[current]
            master, connections = self.netlist.cells[name]
            inputs = {p: n for p, n in connections.items() if p != pin}
            missing = [n for n in inputs.values() if n not in self.memo]
            if missing:
                stack.extend(missing)
                continue
            key = (master, pin)
            if key not in self.compiled:
                self.compiled[key] = compile_function(self.functions[master][pin])
            self.memo[current] = self.compiled[key]({p: self.memo[n] for p, n in inputs.items()})
            stack.pop()
        return self.memo[net]


def support(cones, net, memo):
    """The cone inputs (leaves) that a net depends on through gates."""
    stack = [net]
    while stack:
        current = stack[-1]
        if current in memo:
            stack.pop()
            continue
        leaf = cones.leaf(current)
        if leaf is not None:
            memo[current] = frozenset([leaf])
            stack.pop()
            continue
        name, pin = cones.netlist.driver[current]
        inputs = [n for p, n in cones.netlist.cells[name][1].items() if p != pin]
        missing = [n for n in inputs if n not in memo]
        if missing:
            stack.extend(missing)
            continue
        memo[current] = frozenset().union(*(memo[n] for n in inputs)) if inputs else frozenset()
        stack.pop()
    return memo[net]


def biased(value):
    ones = bin(value).count("1")
    return ones < WIDTH // 100 or ones > WIDTH - WIDTH // 100


def tcl_quote(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--old", required=True, help="netlist that the routed database was built from")
    parser.add_argument("--new", required=True, help="netlist of the changed RTL")
    parser.add_argument("--routed", required=True, help="routed database's netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--stdcell", required=True, help="the standard-cell Liberty")
    parser.add_argument("--prefix", default="eco", help="name prefix of the cells and nets that the patch makes")
    parser.add_argument("--out", required=True)
    parser.add_argument("--summary", required=True)
    args = parser.parse_args()

    functions = {}
    directions, sequential, clock_pins = read_liberty(args.liberty, functions)
    stdcell = set(read_liberty([args.stdcell])[0])
    old = Netlist(args.old, directions)
    new = Netlist(args.new, directions)
    routed = Netlist(args.routed, directions, strict=False)
    # the prefix must be new to the routed netlist, or a second ECO would
    # reuse the names of the first one's cells and nets
    routed_nets = {net for _, pins in routed.cells.values() for net in pins.values()}
    taken = [name for name in list(routed.cells) + sorted(routed_nets) if name.startswith(args.prefix + "_")]
    if taken:
        raise SystemExit(f"prefix {args.prefix} is taken in {args.routed} ({taken[0]}), choose another")
    old_cones = Cones(old, sequential, stdcell, functions)
    new_cones = Cones(new, sequential, stdcell, functions)

    def endpoints(netlist):
        found = {}
        for name, (master, connections) in netlist.cells.items():
            gate = master in stdcell and master not in sequential
            if gate and not named(name):
                continue
            key = register_base(name) if master in sequential else name
            found[key] = (name, master, connections)
        return found

    old_ends = endpoints(old)
    new_ends = endpoints(new)
    # a named cell whose master changes kind (not only drive strength) has
    # other pins or another function, so it is added under its RTL name and
    # the base's cell is renamed out of its way
    remastered = sorted(
        key for key in set(new_ends) & set(old_ends)
        if new_ends[key][1] not in sequential and old_ends[key][1] not in sequential
        and FAMILY.sub("", new_ends[key][1]) != FAMILY.sub("", old_ends[key][1]))
    added = sorted((set(new_ends) - set(old_ends)) | set(remastered))
    removed = sorted(set(old_ends) - set(new_ends))

    # endpoints whose inputs differ, clock pins apart. A cone that reads a
    # register or cell which the old netlist lacks has changed, whatever the
    # random patterns show.
    new_leaves = set()
    for key in added:
        name, master, connections = new_ends[key]
        for pin in connections:
            if pin_direction(directions, master, pin) == "output":
                new_leaves.add(f"register {key}/{pin}" if master in sequential else f"macro {name}/{pin}")
    support_memo = {}
    changed = []
    reclocked = []
    biased_equal = []
    reads_new = 0
    for key in sorted(set(new_ends) & set(old_ends) - set(remastered)):
        new_name, new_master, new_pins = new_ends[key]
        old_name, old_master, old_pins = old_ends[key]
        for pin, net in sorted(new_pins.items()):
            if pin_direction(directions, new_master, pin) != "input":
                continue
            new_value = new_cones.signature(net)
            old_net = old_pins.get(pin)
            old_value = old_cones.signature(old_net) if old_net else None
            if new_value == old_value:
                if support(new_cones, net, support_memo) & new_leaves:
                    reads_new += 1
                elif biased(new_value):
                    biased_equal.append((key, pin))
                    continue
                else:
                    continue
            if pin in clock_pins.get(new_master, ()):
                reclocked.append((key, pin, net))
            else:
                changed.append((key, pin, net))

    # old gates by cone, where the routed netlist still has them
    reusable = {}
    for net, (name, pin) in old.driver.items():
        master = old.cells[name][0]
        if not old_cones.is_gate(master) or name not in routed.cells:
            continue
        routed_master, routed_pins = routed.cells[name]
        if routed_pins.get(pin) is None or routed_master.rsplit("_", 1)[0] != master.rsplit("_", 1)[0]:
            continue
        value = old_cones.signature(net)
        if not biased(value):
            reusable.setdefault(value, []).append((name, pin, net))

    # the cones to build, from the endpoints back to reusable nets and leaves
    created = {}
    cell_numbers = itertools.count()
    net_numbers = itertools.count()
    reconnected = []
    realized = {}
    new_nets = []

    # outputs of added cells get nets of the new netlist's names
    added_outputs = {}
    for key in added:
        name, master, connections = new_ends[key]
        for pin, net in connections.items():
            if pin_direction(directions, master, pin) == "output":
                output_net = net if net not in routed_nets else f"{args.prefix}_{net}"
                added_outputs[(name, pin)] = output_net
                new_nets.append(output_net)

    def routed_reference(text):
        name, pin = text.rsplit("/", 1)
        if (name, pin) in added_outputs:
            return "net " + added_outputs[(name, pin)]
        return "pin " + text

    # An old net stands for a new one only where both read the same cone
    # inputs, none of them new, so that a pattern set that misses a rare
    # difference cannot join the wrong net.
    old_support_memo = {}

    def reuse(net, value):
        wanted = support(new_cones, net, support_memo)
        if wanted & new_leaves:
            return None
        for name, pin, old_net in reusable.get(value, []):
            if support(old_cones, old_net, old_support_memo) == wanted:
                return name, pin
        return None

    def realize(net):
        if net in realized:
            return realized[net]
        if constant(net):
            raise SystemExit(f"constant {net} on a patched pin")
        value = new_cones.signature(net)
        leaf = new_cones.leaf(net)
        if leaf is not None:
            kind, where = leaf.split(" ", 1)
            if kind == "register":
                base, pin = where.rsplit("/", 1)
                if base in old_ends:
                    reference = routed_reference(f"{old_ends[base][0]}/{pin}")
                else:
                    reference = routed_reference(f"{new_ends[base][0]}/{pin}")
            elif kind == "macro":
                reference = routed_reference(where)
            elif kind == "port":
                reference = "port " + net
            else:
                raise SystemExit(f"{leaf} in a patched cone")
        elif reuse(net, value) is not None:
            name, pin = reuse(net, value)
            reference = routed_reference(f"{name}/{pin}")
        else:
            name, pin = new.driver[net]
            master, connections = new.cells[name]
            kept_name = named(name)
            if kept_name and name in routed.cells:
                # a cell that the RTL names keeps its place and takes new inputs
                instance = name
                for input_pin, input_net in sorted(connections.items()):
                    if pin_direction(directions, master, input_pin) == "input":
                        reconnected.append((instance, input_pin, realize(input_net)))
                reference = routed_reference(f"{instance}/{pin}")
            else:
                instance = name if kept_name else f"{args.prefix}_cell_{next(cell_numbers)}"
                output_net = f"{args.prefix}_net_{next(net_numbers)}"
                new_nets.append(output_net)
                pins = {pin: "net " + output_net}
                realized[net] = "net " + output_net
                for input_pin, input_net in sorted(connections.items()):
                    if pin_direction(directions, master, input_pin) == "input":
                        pins[input_pin] = realize(input_net)
                created[instance] = (master, pins)
                reference = "net " + output_net
        realized[net] = reference
        return reference

    for key in added:
        name, master, connections = new_ends[key]
        pins = {}
        for pin, net in sorted(connections.items()):
            if (name, pin) in added_outputs:
                pins[pin] = "net " + added_outputs[(name, pin)]
            elif pin_direction(directions, master, pin) == "input" and pin not in clock_pins.get(master, ()):
                pins[pin] = realize(net)
        created[name] = (master, pins)

    # Buffer trees of the routed netlist whose every load changes to the same
    # new net keep their buffers: the root net's loads move to the new net.
    # The flow's buffers carry names of its own; a buffer that the RTL names
    # (a delay line's) is no tree buffer.
    def rtl_cell(name):
        return name in old.cells and named(name)

    def is_buffer(master):
        pins = directions.get(master, {})
        outputs = [p for p, d in pins.items() if d == "output"]
        inputs = [p for p, d in pins.items() if d == "input"]
        return (len(outputs) == 1 and len(inputs) == 1
                and functions.get(master, {}).get(outputs[0]) == inputs[0])

    def tree_root(net):
        seen = set()
        while net in routed.driver and net not in seen:
            seen.add(net)
            name, _ = routed.driver[net]
            master, connections = routed.cells[name]
            if rtl_cell(name) or not is_buffer(master):
                return net
            net = next(n for p, n in connections.items() if pin_direction(directions, master, p) == "input")
        return net

    def tree_loads(root):
        """The root's own loads and the leaves below its buffers."""
        leaves = set()
        stack = [root]
        seen = {root}
        while stack:
            net = stack.pop()
            for name, pin in routed.loads.get(net, ()):
                master, connections = routed.cells[name]
                if master.startswith("sg13g2_antenna"):
                    continue
                if is_buffer(master) and not rtl_cell(name):
                    output = next(n for p, n in connections.items() if pin_direction(directions, master, p) == "output")
                    if output not in seen:
                        seen.add(output)
                        stack.append(output)
                else:
                    leaves.add((name, pin))
        return leaves

    # A gate in the tree (logic that reads a reset as data, say) may stay
    # there if everything that it reaches is rebuilt by the patch: its cone
    # then dies, and the sweep removes it.
    changed_pins = {(old_ends[key][0], pin) for key, pin, _ in changed}

    def rebuilt(name):
        stack = [name]
        seen = {name}
        while stack:
            current = stack.pop()
            master, connections = routed.cells[current]
            for pin, net in connections.items():
                if pin_direction(directions, master, pin) != "output":
                    continue
                if net in routed.outputs:
                    return False
                for load, load_pin in routed.loads.get(net, ()):
                    load_master = routed.cells[load][0]
                    if load_master.startswith("sg13g2_antenna"):
                        continue
                    gate = load_master in stdcell and load_master not in sequential and not rtl_cell(load)
                    if not gate:
                        if (load, load_pin) not in changed_pins:
                            return False
                    elif load not in seen:
                        seen.add(load)
                        stack.append(load)
        return True

    by_target = defaultdict(list)
    for key, pin, net in changed:
        by_target[net].append((old_ends[key][0], pin))
    taken_over = set()
    trees = []
    for net, pins in sorted(by_target.items()):
        if len(pins) < 2:
            continue
        by_root = defaultdict(set)
        for name, pin in pins:
            routed_net = routed.cells.get(name, (None, {}))[1].get(pin)
            if routed_net is not None and not constant(routed_net):
                by_root[tree_root(routed_net)].add((name, pin))
        for root, group in sorted(by_root.items()):
            if root in routed.inputs or root not in routed.driver or len(group) < 2:
                continue
            leaves = tree_loads(root)
            if not group <= leaves:
                continue
            extra = leaves - group
            if any(name not in routed.cells or routed.cells[name][0] not in stdcell
                   or routed.cells[name][0] in sequential or rtl_cell(name) or not rebuilt(name)
                   for name, _ in extra):
                continue
            reference = realize(net)
            for name, pin in sorted(routed.loads.get(root, ())):
                if not routed.cells[name][0].startswith("sg13g2_antenna"):
                    reconnected.append((name, pin, reference))
            taken_over.update(group)
            trees.append((root, len(group), len(routed.loads.get(root, ())), len(extra)))

    for key, pin, net in changed:
        if (old_ends[key][0], pin) not in taken_over:
            reconnected.append((old_ends[key][0], pin, realize(net)))

    with open(args.out, "w") as out:
        out.write("# generated by eco/netlist_patch.py\n")
        out.write(f"set patch_new_nets {{{' '.join(tcl_quote(n) for n in new_nets)}}}\n")
        out.write("set patch_cells {\n")
        for name, (master, pins) in created.items():
            flat = " ".join(f"{pin} {tcl_quote(ref)}" for pin, ref in pins.items())
            out.write(f"    {tcl_quote(name)} {{{master} {{{flat}}}}}\n")
        out.write("}\n")
        out.write("set patch_reconnect {\n")
        for instance, pin, reference in reconnected:
            out.write(f"    {{{tcl_quote(instance)} {pin} {tcl_quote(reference)}}}\n")
        out.write("}\n")
        out.write("set patch_renamed {\n")
        for number, key in enumerate(remastered):
            out.write(f"    {{{tcl_quote(old_ends[key][0])} {tcl_quote(f'{args.prefix}_was_{number}')}}}\n")
        out.write("}\n")
        out.write(f"set patch_removed {{{' '.join(tcl_quote(old_ends[k][0]) for k in removed)}}}\n")
        out.write("set patch_reclocked {\n")
        for key, pin, net in reclocked:
            out.write(f"    {{{tcl_quote(old_ends[key][0])} {pin} {tcl_quote(new_ends[key][0])}}}\n")
        out.write("}\n")

    with open(args.summary, "w") as summary:
        registers_added = [k for k in added if new_ends[k][1] in sequential]
        summary.write(f"endpoints changed: {len(changed)}\n")
        summary.write(f"registers added: {len(registers_added)}, other cells added with them: {len(added) - len(registers_added)}\n")
        summary.write(f"registers and macros removed: {len(removed)}\n")
        summary.write(f"clock pins changed: {len(reclocked)}\n")
        summary.write(f"equal by simulation with biased values: {len(biased_equal)}\n")
        summary.write(f"equal by simulation but reading a new register or cell: {reads_new}\n")
        summary.write(f"gates created: {len(created) - len(added)}\n")
        summary.write(f"pins reconnected: {len(reconnected)}\n")
        summary.write(f"named cells that change master, renamed and added anew: {len(remastered)}\n")
        summary.write(f"buffer trees that keep their buffers and take a new driver: {len(trees)}, "
                      f"{sum(t[1] for t in trees)} loads\n")
        for root, loads, first, extra in trees:
            summary.write(f"  tree {root}: {loads} loads, {first} on the root net, {extra} gates left to the sweep\n")
        for key in remastered:
            summary.write(f"  remastered {old_ends[key][0]}: {old_ends[key][1]} to {new_ends[key][1]}\n")
        by_module = defaultdict(int)
        for key, pin, net in changed:
            by_module[".".join(key.split(".")[:2])] += 1
        for module, count in sorted(by_module.items()):
            summary.write(f"  changed in {module}: {count}\n")
        for key in removed:
            summary.write(f"  removed {old_ends[key][0]}\n")
        for key, pin, net in changed:
            summary.write(f"  changed {key}/{pin}\n")
        for key in added:
            summary.write(f"  added {new_ends[key][0]} ({new_ends[key][1]})\n")


if __name__ == "__main__":
    main()
