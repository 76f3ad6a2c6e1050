#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# gds_merge.py : routed DEF and cell layouts into one GDS
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

import klayout.db as db

PIN_DATATYPE = 251
DRAWN_DATATYPE = 0
METAL_LAYERS = {19, 20, 30, 40, 50, 60, 70, 80, 90}


def read_def(def_path, lyt_path, lefs):
    technology = db.Technology()
    technology.load(lyt_path)
    options = technology.load_layout_options
    config = options.lefdef_config
    # LEF paths are given whole, because the technology's own count from the DEF's folder.
    config.lef_files = [os.path.abspath(path) for path in lefs]
    # The reader also takes every LEF in the DEF's folder, where a partition's
    # own abstract then names its top cell twice once its views are written.
    config.read_lef_with_def = False
    config.macro_resolution_mode = 2
    layout = db.Layout()
    layout.read(def_path, options)
    return layout


def copy_cell(source, source_cell, layout, target, done):
    """Source cell's shapes and instances into target, children matched by name."""
    target.clear()
    for index in source.layer_indexes():
        shapes = source_cell.shapes(index)
        if not shapes.is_empty():
            target.shapes(layout.layer(source.get_info(index))).insert(shapes)
    for instance in source_cell.each_inst():
        child = source.cell(instance.cell_index)
        mapped = layout.cell(child.name)
        if mapped is None:
            mapped = layout.create_cell(child.name)
        if child.name not in done:
            done.add(child.name)
            copy_cell(source, child, layout, mapped, done)
        array = instance.cell_inst.dup()
        array.cell_index = mapped.cell_index()
        target.insert(array)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--gds", action="append", default=[])
    parser.add_argument("--allow-empty", default="^$")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    layout = read_def(args.def_path, args.lyt, args.lef)
    top = layout.top_cell()
    # Masters come in empty, while the DEF's vias come in as cells with metal.
    placed = {layout.cell(index).name for index in top.each_child_cell() if layout.cell(index).is_empty()}

    # cell layouts, each master taken from the first file that holds it
    done = set()
    for path in args.gds:
        source = db.Layout()
        source.read(path)
        if abs(source.dbu - layout.dbu) > 1e-9:
            sys.exit("%s: unit %g um, the layout's is %g um" % (path, source.dbu, layout.dbu))
        for name in sorted(placed - done):
            source_cell = source.cell(name)
            if source_cell is None:
                continue
            done.add(name)
            copy_cell(source, source_cell, layout, layout.cell(name), done)

    missing = sorted(name for name in placed - done if not re.match(args.allow_empty, name))
    if missing:
        sys.exit("no layout for %d cells: %s" % (len(missing), " ".join(missing[:10])))

    # Pin shapes of the top cell are drawn metal too, because the deck reads
    # drawn layers only and the router may stop a wire at the pin's edge.
    copied = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.datatype == PIN_DATATYPE and info.layer in METAL_LAYERS:
            shapes = top.shapes(index)
            copied += shapes.size()
            top.shapes(layout.layer(info.layer, DRAWN_DATATYPE)).insert(shapes)

    layout.write(args.output)
    empty = sorted(placed - done)
    print("%s: %d masters from %d files, %d left empty (%s), %d pin shapes drawn"
          % (args.output, len(done & placed), len(args.gds), len(empty), " ".join(empty), copied))


if __name__ == "__main__":
    main()
