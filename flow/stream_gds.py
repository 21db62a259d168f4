#!/usr/bin/env python3

import argparse
import os
import re
import sys

import klayout.db as db

VIA_LAYERS = {
    "Via1": (19, 0),
    "Via2": (29, 0),
    "Via3": (49, 0),
    "Via4": (66, 0),
    "TopVia1": (125, 0),
    "TopVia2": (133, 0),
}


def fail(message):
    sys.stderr.write(f"stream_gds: {message}\n")
    sys.exit(1)


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--map", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--gds", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    return parser.parse_args()


def used_vias(def_file):
    # a name that follows a point in the wiring is a via
    text = open(def_file).read()
    wiring = text[text.find("\nSPECIALNETS"):]
    keywords = {"NEW", "MASK", "RECT", "VIRTUAL"}
    return {name for name in re.findall(r"\)\s+([A-Za-z_]\S*)", wiring) if name not in keywords}


def main():
    args = arguments()
    for path in [args.def_file, args.map] + args.lef + args.gds:
        if not os.path.isfile(path):
            fail(f"missing {path}")

    # LEF paths must be absolute, because KLayout resolves relative ones from
    # the DEF's folder and drops whatever it cannot find with a warning only.
    options = db.LoadLayoutOptions()
    config = options.lefdef_config
    config.map_file = os.path.abspath(args.map)
    config.lef_files = [os.path.abspath(path) for path in args.lef]
    config.read_lef_with_def = False
    config.dbu = 0.001
    config.produce_cell_outlines = False
    config.produce_placement_blockages = False
    config.produce_regions = False

    layout = db.Layout()
    layout.read(args.def_file, options)
    top = layout.cell(args.top)
    if top is None:
        fail(f"the DEF has no cell {args.top}")

    # masters from the kit's and the sensor's GDS
    masters = {}
    for child in top.each_child_cell():
        cell = layout.cell(child)
        if not cell.name.startswith("VIA_"):
            masters[cell.name] = cell
    libraries = {}
    for path in args.gds:
        library = db.Layout()
        library.read(path)
        for name in masters:
            if library.cell(name) is not None:
                if name in libraries:
                    fail(f"{name} is in both {libraries[name][0]} and {path}")
                libraries[name] = (path, library)
    missing = sorted(name for name in masters if name not in libraries)
    if missing:
        fail(f"no GDS for {len(missing)} masters: {' '.join(missing)}")

    # copy_tree renames subcells whose names clash between libraries
    shipped_empty = set()
    for name, cell in masters.items():
        cell.clear()
        path, library = libraries[name]
        source = library.cell(name)
        for index in source.called_cells():
            if library.cell(index).is_empty():
                shipped_empty.add(library.cell(index).name)
        cell.copy_tree(source)

    output = db.Layout()
    output.dbu = layout.dbu
    output.create_cell(args.top).copy_tree(top)
    output_top = output.cell(args.top)

    # checks
    # the SRAM views hold a few empty leaf cells as shipped, those may stay
    empty = [cell.name for cell in output.each_cell() if cell.is_empty() or cell.bbox().empty()]
    own_empty = [name for name in empty if re.sub(r"\$\d+$", "", name) not in shipped_empty]
    if own_empty:
        fail(f"{len(own_empty)} cells without layout: {' '.join(sorted(own_empty)[:20])}")
    orphans = [cell.name for cell in output.top_cells() if cell.name != args.top]
    if orphans:
        fail(f"cells outside {args.top}: {' '.join(orphans[:20])}")

    defined = {cell.name[4:] for cell in output.each_cell() if cell.name.startswith("VIA_")}
    referred = used_vias(args.def_file)
    lost = sorted(referred - defined)
    if lost:
        fail(f"{len(lost)} vias of the DEF have no layout: {' '.join(lost[:20])}")

    # via cuts outside the masters, as a count per layer
    cuts = {}
    for name, (layer, datatype) in VIA_LAYERS.items():
        index = output.find_layer(layer, datatype)
        count = 0
        if index is not None:
            shapes = output_top.begin_shapes_rec(index)
            shapes.unselect_all_cells()
            shapes.select_cells("VIA_*")
            shapes.select_cells(args.top)
            count = db.Region(shapes).count()
        cuts[name] = count
    if sum(cuts.values()) == 0:
        fail("the top has no via cuts")

    options = db.SaveLayoutOptions()
    options.write_context_info = False
    options.gds2_write_timestamps = False
    output.write(args.out, options)

    print(f"stream_gds: {len(masters)} masters from {len(set(path for path, _ in libraries.values()))} GDS files, "
          f"{output.cells()} cells, {len(empty)} empty as shipped in the SRAM views")
    print(f"stream_gds: {len(referred)} via definitions used, top cuts "
          + " ".join(f"{name} {count}" for name, count in cuts.items()))
    print(f"stream_gds: wrote {args.out}")


main()
