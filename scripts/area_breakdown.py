import os
import re
import sys

import odb

STAGES = [
    ("synth", "2_floorplan.odb"),
    ("scan", "2_1_scan.odb"),
    ("place", "4_place.odb"),
    ("cts", "5_cts.odb"),
    ("grt", "5_1_grt.odb"),
    ("route", "5_2_route.odb"),
    ("eco", "5_3_eco.odb"),
    ("final", "6_final.odb"),
]

# cells added by the flow, by the name prefix that each step gives them
ORIGINS = [
    (r"place\d", "buffers, place*"),
    (r"fanout\d", "buffers, fanout*"),
    (r"load_slew\d", "buffers, load_slew*"),
    (r"wire\d", "buffers, wire*"),
    (r"max_length\d", "buffers, max_length*"),
    (r"one_size_output_buffer_\d", "buffers, one_size_output_buffer*"),
    (r"rebuffer\d", "buffers, rebuffer*"),
    (r"split\d", "buffers, split*"),
    (r"hold\d", "hold delay cells, hold*"),
    (r"clkbuf_", "clock buffers, clkbuf*"),
    (r"clkload\d", "clock dummy loads, clkload*"),
    (r"falling_(leaf|trunk)_", "clock buffers, falling edge"),
    (r"gated_(\d+_)?(leaf|trunk|root)_", "clock buffers, gated"),
    (r"scan_tree_", "scan enable and test mode trees"),
    (r"reset_tree_", "reset trees"),
    (r"raster_half_fanout_", "raster half register buffers"),
    (r"sram_input_buffer_", "SRAM input buffers"),
    (r"sram_output_buffer_", "SRAM output buffers"),
    (r"scan_head_delay_", "scan head delay cells"),
    (r"sensor_hold_", "sensor output delay cells"),
    (r"u_pad_raster_\w+_driver$", "raster pad drivers"),
    (r"ANTENNA_", "antenna diodes"),
    (r"held_net_buffer_", "buffers for far loads of held nets"),
    (r"spare_", "spare cells and their ties"),
]

KINDS = [
    "logic",
    "flip-flops",
    "clock gates",
    "buffers, synthesis",
    "delay cells, synthesis",
    "ties",
] + list(dict.fromkeys(label for _, label in ORIGINS))


def synthesis_kind(master):
    if re.match(r"sg13g2_s?dfr", master):
        return "flip-flops"
    if re.match(r"sg13g2_s?lgcp", master):
        return "clock gates"
    if master.startswith("sg13g2_buf_"):
        return "buffers, synthesis"
    if master.startswith("sg13g2_dlygate"):
        return "delay cells, synthesis"
    return "logic"


def added_kind(name, master):
    if master.startswith("sg13g2_tie") and not name.startswith("spare_"):
        return "ties"
    for pattern, label in ORIGINS:
        if re.match(pattern, name):
            return label
    sys.exit(f"area_breakdown: no origin for {name} ({master})")


build = os.environ["AREA_BUILD"]
last = os.environ.get("AREA_LAST", STAGES[-1][0])
if last not in [stage for stage, _ in STAGES]:
    sys.exit(f"area_breakdown: no stage {last}")
STAGES = STAGES[:[stage for stage, _ in STAGES].index(last) + 1]
first_names = None
rows = {kind: {} for kind in KINDS}
totals = {}
for stage, file in STAGES:
    path = os.path.join(build, file)
    if not os.path.exists(path):
        sys.exit(f"area_breakdown: {path} is missing")
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    core = block.getCoreArea()
    core_area = core.dx() * core.dy() / dbu**2
    counts = {kind: [0, 0.0] for kind in KINDS}
    macro_area = 0.0
    spare_area = 0.0
    for inst in block.getInsts():
        master = inst.getMaster()
        area = master.getWidth() * master.getHeight() / dbu**2
        if master.isBlock():
            macro_area += area
            continue
        if not master.isCore() or master.getType() == "CORE_SPACER":
            continue
        name = inst.getName()
        if first_names is None or name in first_names:
            kind = synthesis_kind(master.getName())
            if master.getName().startswith("sg13g2_tie"):
                kind = "ties"
        else:
            kind = added_kind(name, master.getName())
        counts[kind][0] += 1
        counts[kind][1] += area
        if name.startswith("spare_"):
            spare_area += area
    if first_names is None:
        first_names = {inst.getName() for inst in block.getInsts()}
    for kind in KINDS:
        rows[kind][stage] = counts[kind]
    cells = sum(area for _, area in counts.values())
    totals[stage] = (sum(count for count, _ in counts.values()), cells, 100 * (cells + macro_area) / core_area,
                     100 * (cells - spare_area + macro_area) / core_area)
    odb.dbDatabase.destroy(db)

stages = [stage for stage, _ in STAGES]
with open(os.environ["AREA_OUT"], "w") as out:
    out.write(f"area in um2 by kind and stage, count at the {stages[-1]} stage\n")
    out.write(f"{'kind':36s}" + "".join(f"{stage:>9s}" for stage in stages) + f"{'count':>8s}\n")
    for kind in KINDS:
        if not any(rows[kind][stage][0] for stage in stages):
            continue
        line = f"{kind:36s}" + "".join(f"{rows[kind][stage][1]:9.0f}" for stage in stages)
        out.write(line + f"{rows[kind][stages[-1]][0]:8d}\n")
    out.write(f"{'cells':36s}" + "".join(f"{totals[stage][1]:9.0f}" for stage in stages) + f"{totals[stages[-1]][0]:8d}\n")
    out.write(f"{'utilization %':36s}" + "".join(f"{totals[stage][2]:9.2f}" for stage in stages) + "\n")
    out.write(f"{'utilization % without spare cells':36s}" + "".join(f"{totals[stage][3]:9.2f}" for stage in stages) + "\n")
