import collections
import os
import re
import statistics
import sys

import odb

# buffers and delay cells that the flow adds, by name prefix
ADDED = {
    "place": r"place\d",
    "fanout": r"fanout\d",
    "load_slew": r"load_slew\d",
    "wire": r"wire\d",
    "max_length": r"max_length\d",
    "one_size": r"one_size_output_buffer_\d",
    "rebuffer": r"rebuffer\d",
    "split": r"split\d",
    "hold": r"hold\d",
    "scan_tree": r"scan_tree_",
    "reset_tree": r"reset_tree_",
}


def added_kind(name):
    for kind, pattern in ADDED.items():
        if re.match(pattern, name):
            return kind
    return None


def core_signal_units(rtl):
    # the unit that drives each signal of the core, from the core's port maps
    text = open(os.path.join(rtl, "wre_core.sv")).read()
    owners = {}
    instances = re.finditer(r"^\s*(\w+)\s*(?:#\s*\(.*?\)\s*)?(u_\w+)\s*\((.*?)\);", text, re.S | re.M)
    for module, instance, ports in (match.groups() for match in instances):
        path = os.path.join(rtl, f"{module}.sv")
        if not os.path.exists(path):
            continue
        outputs = set(re.findall(r"output\s+\w+\s*(?:\[[^\]]*\]\s*)*(\w+)", open(path).read()))
        for port, signal in re.findall(r"\.(\w+)\s*\(\s*(\w+)", ports):
            if port in outputs:
                owners[signal] = instance[2:]
    return owners


sys.stdout = open(os.environ["OWNERS_OUT"], "w")
db = odb.dbDatabase.create()
odb.read_db(db, os.environ["OWNERS_ODB"])
block = db.getChip().getBlock()
dbu = block.getDbUnitsPerMicron()
signal_owner = core_signal_units(os.environ.get("OWNERS_RTL", "rtl"))


def name_unit(name):
    name = name.replace("\\", "")
    if added_kind(name) or name.startswith("clk") or re.match(r"(falling|gated)_", name):
        return None
    match = re.match(r"u_core\.u_(\w+)\.", name)
    if match:
        return match.group(1)
    match = re.match(r"u_core\.(\w+)", name)
    if match:
        return signal_owner.get(match.group(1), "core")
    if name.startswith("u_pad"):
        return "pads"
    return None


def location(iterm):
    found, x, y = iterm.getAvgXY()
    if not found:
        box = iterm.getInst().getBBox()
        x, y = (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2
    return x / dbu, y / dbu


insts = list(block.getInsts())
net_unit = {net.getName(): name_unit(net.getName()) for net in block.getNets()}

# a cell belongs to the unit named by its own name or by the net it drives
unit = {}
for inst in insts:
    owner = name_unit(inst.getName())
    output = inst.getFirstOutput()
    if not owner and output and output.getNet() and inst.getMaster().getType() == "CORE":
        owner = net_unit.get(output.getNet().getName())
    if owner:
        unit[inst.getName()] = owner

# Logic cells lost their names in flattening. Each takes the unit that most
# of its named nets and named neighbours belong to, repeated until stable.
for _ in range(8):
    changed = 0
    for inst in insts:
        name = inst.getName()
        if name in unit or added_kind(name) or inst.getMaster().getType() != "CORE":
            continue
        votes = collections.Counter()
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None or net.getSigType() in ("POWER", "GROUND"):
                continue
            if net_unit.get(net.getName()):
                votes[net_unit[net.getName()]] += 2
            if net.getITermCount() > 40:
                continue
            for other in net.getITerms():
                other_name = other.getInst().getName()
                if other_name != name and other_name in unit:
                    votes[unit[other_name]] += 1
        if votes:
            unit[name] = votes.most_common(1)[0][0]
            changed += 1
    if not changed:
        break


def owner(inst):
    return unit.get(inst.getName(), "unknown")


def macro_name(inst):
    if not inst.isBlock():
        return None
    return inst.getName().replace("u_core.", "").replace(".u_macro", "")


def driver(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def loads(net):
    # real loads of a net, through the buffers that the flow added
    found = []
    pending = [net]
    while pending:
        for iterm in pending.pop().getITerms():
            if not iterm.isInputSignal() or iterm.getInst().getMaster().getType() == "CORE_ANTENNACELL":
                continue
            if added_kind(iterm.getInst().getName()):
                output = iterm.getInst().findITerm("X")
                if output.getNet():
                    pending.append(output.getNet())
            else:
                found.append(iterm)
    return found


def root(inst):
    # first cell upstream of a chain of added buffers
    while True:
        net = inst.findITerm("A").getNet()
        source = driver(net)
        if source is None:
            return None, net
        if not added_kind(source.getInst().getName()):
            return source, net
        inst = source.getInst()


# buffer trees grouped by their root driver
trees = collections.defaultdict(lambda: {"count": collections.Counter(), "area": collections.Counter()})
for inst in insts:
    kind = added_kind(inst.getName())
    if not kind:
        continue
    source, net = root(inst)
    master = inst.getMaster()
    key = (source.getInst().getName(), source.getMTerm().getName()) if source else ("port", net.getName())
    trees[key]["count"][kind] += 1
    trees[key]["area"][kind] += master.getWidth() * master.getHeight() / dbu**2
    trees[key]["net"] = net if source is None else source.getNet()
    trees[key]["source"] = source


def unit_list(names):
    names = sorted(set(names))
    return " + ".join(names) if len(names) <= 2 else f"{len(names)} units"


print("buffers added after synthesis by kind and driving unit (count, um2)")
by_driver = collections.defaultdict(lambda: [0, 0.0])
for key, tree in trees.items():
    source = tree["source"]
    driving = owner(source.getInst()) if source else "pads"
    for kind, count in tree["count"].items():
        by_driver[(kind, driving)][0] += count
        by_driver[(kind, driving)][1] += tree["area"][kind]
for kind in ADDED:
    rows = sorted(((area, count, driving) for (k, driving), (count, area) in by_driver.items() if k == kind), reverse=True)
    if rows:
        total = sum(row[0] for row in rows)
        top = ", ".join(f"{driving} {count} ({area:.0f})" for area, count, driving in rows[:6])
        print(f"  {kind:10s} {sum(row[1] for row in rows):5d} {total:8.0f}  {top}")

print("\nlargest trees (buffers, um2, driver, loads)")
largest = sorted(trees.items(), key=lambda item: -sum(item[1]["area"].values()))[:12]
for (name, pin), tree in largest:
    load_pins = loads(tree["net"])
    print(f"  {sum(tree['count'].values()):5d} {sum(tree['area'].values()):8.0f}  {name}/{pin} [{unit.get(name, 'pads')}]"
          f" {len(load_pins)} loads in {unit_list(owner(i.getInst()) for i in load_pins)}")

print("\nlong-wire repair (wire*, max_length*) by driving and loading units: nets, buffers, um2")
long_rows = collections.defaultdict(lambda: [0, 0, 0.0])
by_macro = collections.defaultdict(lambda: [0, 0, 0.0])
for key, tree in trees.items():
    count = tree["count"]["wire"] + tree["count"]["max_length"]
    if not count or tree["source"] is None:
        continue
    area = tree["area"]["wire"] + tree["area"]["max_length"]
    source = tree["source"].getInst()
    load_pins = loads(tree["net"])
    macros = sorted({macro_name(i.getInst()) for i in load_pins if i.getInst().isBlock()}
                    | ({macro_name(source)} if source.isBlock() else set()))
    driving = owner(source) + (" (SRAM)" if source.isBlock() else "")
    loading = unit_list(owner(i.getInst()) for i in load_pins) + (" (SRAM)" if any(i.getInst().isBlock() for i in load_pins) else "")
    for table, row in ((long_rows, (driving, loading)),
                       (by_macro, " + ".join(sorted({re.sub(r"\.u_\w+$", "", m) for m in macros})) or "no SRAM pin")):
        table[row][0] += 1
        table[row][1] += count
        table[row][2] += area
if "OWNERS_LONG_PINS" in os.environ:
    with open(os.environ["OWNERS_LONG_PINS"], "w") as handle:
        for (name, pin), tree in trees.items():
            if tree["source"] is not None and tree["count"]["wire"] + tree["count"]["max_length"]:
                handle.write(f"{name}/{pin}\n")
for (driving, loading), (nets, count, area) in sorted(long_rows.items(), key=lambda item: -item[1][2])[:16]:
    print(f"  {driving:28s} -> {loading:36s} {nets:4d} {count:5d} {area:7.0f}")
print("  by SRAM on the net")
for macros, (nets, count, area) in sorted(by_macro.items(), key=lambda item: -item[1][2]):
    print(f"  {macros:65s} {nets:4d} {count:5d} {area:7.0f}")

# hold cells by the pin they protect
print("\nhold cells by endpoint: cells, endpoints, units of the endpoints")
hold_rows = collections.defaultdict(lambda: [0, set(), collections.Counter()])
endpoints = set()
for inst in insts:
    if added_kind(inst.getName()) != "hold":
        continue
    kinds = []
    for iterm in loads(inst.findITerm("X").getNet()):
        pin = iterm.getMTerm().getName()
        if iterm.getInst().getMaster().getName().startswith("temp_"):
            kind = "sensor input"
        elif iterm.getInst().isBlock():
            kind = f"SRAM {re.sub(r'[^A-Z_]', '', pin).strip('_')}"
        elif pin in ("D", "SCD"):
            kind = f"register {pin}"
        else:
            continue
        kinds.append(kind)
        name = f"{iterm.getInst().getName()}/{pin}"
        if name not in endpoints:
            endpoints.add(name)
            hold_rows[kind][1].add(name)
            hold_rows[kind][2][owner(iterm.getInst())] += 1
    hold_rows[min(kinds) if kinds else "logic input"][0] += 1
for kind, (cells, pins, units) in sorted(hold_rows.items(), key=lambda item: -item[1][0]):
    print(f"  {kind:16s} {cells:5d} {len(pins):5d}  " + ", ".join(f"{u} {n}" for u, n in units.most_common(4)))
if "OWNERS_HOLD_PINS" in os.environ:
    with open(os.environ["OWNERS_HOLD_PINS"], "w") as handle:
        handle.write("\n".join(sorted(endpoints)) + "\n")

# where each unit's cells sit, from the core's south-west corner
print("\nunit cells and their placement, um (median x, median y, x range, y range)")
core = block.getCoreArea()
spots = collections.defaultdict(list)
for inst in insts:
    if inst.getName() in unit and inst.getMaster().getType() == "CORE":
        box = inst.getBBox()
        x = (box.xMin() + box.xMax()) / 2 - core.xMin()
        y = (box.yMin() + box.yMax()) / 2 - core.yMin()
        spots[unit[inst.getName()]].append((x / dbu, y / dbu))
for name, points in sorted(spots.items(), key=lambda item: -len(item[1])):
    if len(points) < 100:
        continue
    xs = sorted(x for x, _ in points)
    ys = sorted(y for _, y in points)
    print(f"  {name:18s} {len(points):5d} {statistics.median(xs):6.0f} {statistics.median(ys):6.0f}"
          f"  {xs[len(xs) // 20]:5.0f}-{xs[-len(xs) // 20]:5.0f} {ys[len(ys) // 20]:5.0f}-{ys[-len(ys) // 20]:5.0f}")

# distance from SRAM pins to the cell that drives or captures them
print("\nSRAM pin to the logic that serves it, um (median, max)")
distances = collections.defaultdict(list)
for inst in insts:
    if not inst.isBlock() or inst.getMaster().getName().startswith("temp_"):
        continue
    for iterm in inst.getITerms():
        net = iterm.getNet()
        if net is None or net.getSigType() != "SIGNAL":
            continue
        group = re.sub(r"\d+$", "", re.sub(r"[^A-Z_]", "", iterm.getMTerm().getName()).strip("_"))
        if "BIST" in group or group.endswith("DLY") or group.endswith("BM"):
            continue
        x, y = location(iterm)
        if iterm.isOutputSignal():
            others = [location(load) for load in loads(net)]
        else:
            source = driver(net)
            while source is not None and added_kind(source.getInst().getName()):
                source = driver(source.getInst().findITerm("A").getNet())
            if source is None or source.getInst().getMaster().getName().startswith("sg13g2_tie"):
                continue
            others = [location(source)]
        if others:
            distances[(macro_name(inst), group)].append(statistics.median(abs(x - ox) + abs(y - oy) for ox, oy in others))
for (macro, group), values in sorted(distances.items()):
    print(f"  {macro:28s} {group:8s} {len(values):4d} {statistics.median(values):7.0f} {max(values):7.0f}")
sys.stdout.close()
