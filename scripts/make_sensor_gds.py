#!/usr/bin/env python3

import os
import re
import sys
import xml.etree.ElementTree as ElementTree
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    import pya as db

ROOT = Path(__file__).resolve().parent.parent
LEF = ROOT / "views" / "temp_supply_sensor.lef"
GDS = ROOT / "build" / "views" / "temp_supply_sensor.gds"
CELL = "temp_supply_sensor"
DBU = 0.001


def fail(message):
    sys.stderr.write(f"make_sensor_gds: {message}\n")
    sys.exit(1)


def read_layer_properties():
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        fail("PDK_ROOT is not set")
    path = Path(pdk_root) / "ihp-sg13g2" / "libs.tech" / "klayout" / "tech" / "sg13g2.lyp"
    if not path.is_file():
        fail(f"layer properties not found: {path}")
    layers = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name = entry.findtext("name")
        source = entry.findtext("source")
        match = re.fullmatch(r"(\d+)/(\d+)(@\d+)?", (source or "").strip())
        if name and match:
            layers[name.strip()] = (int(match.group(1)), int(match.group(2)))
    return layers


def read_lef(path):
    if not path.is_file():
        fail(f"LEF not found: {path}")
    size = None
    pins = []
    pin = None
    layer = None
    for number, line in enumerate(path.read_text().splitlines(), 1):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "OBS":
            layer = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin:
            if len(words) != 5:
                fail(f"{path.name}:{number}: cannot read rectangle")
            pins.append((pin, layer, tuple(float(value) for value in words[1:])))
    if size is None or not pins:
        fail(f"{path.name}: no SIZE or no pin rectangles")
    return size, pins


def main():
    layers = read_layer_properties()
    size, pins = read_lef(LEF)

    layout = db.Layout()
    layout.dbu = DBU
    cell = layout.create_cell(CELL)

    # placement boundary
    # 189/0 is left out because the density deck takes it as the chip area
    boundary = layout.layer(*layers["prBoundary.boundary"])
    cell.shapes(boundary).insert(db.DBox(0, 0, size[0], size[1]))

    # pin metal, pin shapes and labels
    for name, metal, rect in pins:
        for purpose in ("drawing", "pin"):
            key = f"{metal}.{purpose}"
            if key not in layers:
                fail(f"no layer {key} in the layer properties")
            cell.shapes(layout.layer(*layers[key])).insert(db.DBox(*rect))
        box = db.DBox(*rect)
        label_size = 1.0 if metal.startswith("Top") else 0.2
        text = db.DText(name, db.DTrans(box.center().x, box.center().y))
        text.size = label_size
        cell.shapes(layout.layer(*layers[f"{metal}.text"])).insert(text)

    GDS.parent.mkdir(parents=True, exist_ok=True)
    layout.write(str(GDS))
    print(f"make_sensor_gds: wrote {GDS} ({len(pins)} pin shapes, {size[0]} x {size[1]} um)")


main()
