#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# bumps.py : supply bump feed points on the top straps
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_settings import read_settings

RAILS = ("VDD", "VSS")


def read_straps(path, layer):
    """Upright straps of each rail on one layer, as (x, y_low, y_high) in um."""
    with open(path) as handle:
        text = handle.read()
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.search(
        r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
    straps = {rail: [] for rail in RAILS}
    for block in re.split(r"\n\s*- ", section)[1:]:
        rail = block.split()[0]
        if rail not in straps:
            continue
        pattern = r"%s (\d+) \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)" % layer
        for width, x0, y0, x1, y1 in re.findall(pattern, block):
            if x0 == x1:
                straps[rail].append((int(x0) / scale, int(y0) / scale, int(y1) / scale))
    return die, straps


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--check")
    args = parser.parse_args()

    settings = read_settings(args.settings)
    layer = settings["SUPPLY_PIN_LAYER"]
    pitch = float(settings["BUMP_PITCH_UM"])
    pad = float(settings["BUMP_PAD_UM"])
    step = float(settings["BUMP_POINT_STEP_UM"])
    die, straps = read_straps(args.def_path, layer)

    # Pad rows run a pitch apart and stay a half pad inside the die; the two
    # rails take alternate straps, so each rail's bumps stand a pitch apart.
    height = die[3] - die[1]
    rows = int((height - pad) // pitch) + 1
    first_row = die[1] + (height - (rows - 1) * pitch) / 2
    offsets = [(index + 0.5) * step - pad / 2 for index in range(int(pad // step))]
    sources = {}
    lines = ["# %s bumps: %.0f um pitch for each rail, %.0f um pads, written by bumps.py"
             % (os.path.basename(args.def_path), pitch, pad)]
    for rail in RAILS:
        bumps = []
        for x, y_low, y_high in sorted(straps[rail]):
            if x - pad / 2 < die[0] or x + pad / 2 > die[2]:
                continue
            for row in range(rows):
                centre = first_row + row * pitch
                points = [(x, centre + offset) for offset in offsets if y_low <= centre + offset <= y_high]
                if points:
                    bumps.append(points)
        if not bumps:
            sys.exit("no %s strap on %s in %s" % (rail, layer, args.def_path))
        sources[rail] = [[layer, round(x, 3), round(y, 3)] for points in bumps for x, y in points]
        lines.append("sources.%s = [" % rail)
        for points in bumps:
            lines.append("  " + ", ".join('["%s", %.3f, %.3f]' % (layer, x, y) for x, y in points) + ",")
        lines.append("]")
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%s: %s" % (args.output, ", ".join("%s %d points" % (rail, len(points)) for rail, points in sources.items())))

    # The sign-off configuration must hold exactly these points.
    if args.check:
        with open(args.check, "rb") as handle:
            given = tomllib.load(handle).get("power", {}).get("sources", {})
        for rail in RAILS:
            if given.get(rail) != sources[rail]:
                sys.exit("FAIL %s: power.sources.%s differs from the bumps of %s"
                         % (args.check, rail, args.def_path))
        print("PASS %s: power.sources match %s" % (args.check, args.def_path))


if __name__ == "__main__":
    main()
