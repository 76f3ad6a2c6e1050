#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# block_edges.py : block metal past its outline, for the parent
# ----------------------------------------------------------------------------

import argparse
import re
import sys

import klayout.db as db

# layers that a parent's router sees
LAYERS = ["M1", "V1", "M2", "V2", "M3", "V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]


def layer_map(lyt_path):
    with open(lyt_path) as handle:
        text = handle.read()
    pairs = dict(re.findall(r"'(\w+) : (\d+/\d+)'", text))
    missing = [name for name in LAYERS if name not in pairs]
    if missing:
        raise SystemExit("FAIL layer map of %s lacks %s" % (lyt_path, " ".join(missing)))
    return {name: tuple(int(part) for part in pairs[name].split("/")) for name in LAYERS}


def lef_size(text):
    match = re.search(r"^\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)\s*;", text, re.M)
    if not match:
        raise SystemExit("FAIL the abstract has no SIZE")
    return float(match.group(1)), float(match.group(2))


def outside_boxes(layout, cell, layers, width, height):
    """Boxes of each layer's metal that lies past the outline, in um."""
    dbu = layout.dbu
    right = round(width / dbu)
    top = round(height / dbu)
    outline = db.Region(db.Box(0, 0, right, top))

    # only shapes that touch a band along the edges are read
    band = round(1.0 / dbu)
    bands = [db.Box(-band, -band, right + band, band), db.Box(-band, top - band, right + band, top + band),
             db.Box(-band, -band, band, top + band), db.Box(right - band, -band, right + band, top + band)]
    found = {}
    for name, (number, datatype) in layers.items():
        index = layout.find_layer(number, datatype)
        if index is None:
            continue
        region = db.Region()
        for edge_band in bands:
            region.insert(db.Region(cell.begin_shapes_rec_touching(index, edge_band)))
        region.merge()
        outside = (region - outline).merged()
        boxes = []
        for polygon in outside.decompose_trapezoids_to_region().each():
            box = polygon.bbox()
            boxes.append((box.left * dbu, box.bottom * dbu, box.right * dbu, box.top * dbu))
        if boxes:
            found[name] = sorted(boxes)
    return found


def edge_of(box, width, height):
    x0, y0, x1, y1 = box
    if y1 <= 1e-6:
        return "south"
    if y0 >= height - 1e-6:
        return "north"
    if x1 <= 1e-6:
        return "west"
    return "east"


def write_edges(path, design, found):
    with open(path, "w") as handle:
        handle.write("# %s metal past its outline, written by block_edges.py from its GDS\n" % design)
        handle.write("set block_edges {\n")
        for name in LAYERS:
            for x0, y0, x1, y1 in found.get(name, []):
                handle.write("  {%s %.4f %.4f %.4f %.4f}\n" % (name, x0, y0, x1, y1))
        handle.write("}\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True)
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lyt", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    with open(args.lef) as handle:
        text = handle.read()
    width, height = lef_size(text)
    layers = layer_map(args.lyt)

    layout = db.Layout()
    layout.read(args.gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit("FAIL %s has %d top cells" % (args.gds, len(tops)))
    found = outside_boxes(layout, tops[0], layers, width, height)

    design = re.search(r"^MACRO\s+(\S+)", text, re.M)
    write_edges(args.output, design.group(1) if design else "block", found)

    # summary by layer and edge
    for name in LAYERS:
        if name not in found:
            continue
        edges = {}
        for box in found[name]:
            edge = edge_of(box, width, height)
            edges[edge] = edges.get(edge, 0) + 1
        reach = max(max(-box[1], -box[0], box[2] - width, box[3] - height) for box in found[name])
        print("%s: %d boxes past the outline (%s), up to %.1f nm"
              % (name, len(found[name]), ", ".join("%s %d" % item for item in sorted(edges.items())),
                 1000 * reach))
    print("%s: %d boxes past the outline" % (args.output, sum(len(boxes) for boxes in found.values())))


if __name__ == "__main__":
    sys.exit(main())
