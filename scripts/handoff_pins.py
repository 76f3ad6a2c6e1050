#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_pins.py : pin order of a level from its final DEF
# ----------------------------------------------------------------------------

import argparse
import re
import sys

PIN_START = re.compile(r"^\s*-\s+(\S+)\s+\+\s+NET")
LAYER = re.compile(r"\+\s+LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
PLACED = re.compile(r"\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
USE = re.compile(r"\+\s+USE\s+(\S+)")

# (x, y) of a shape offset under each DEF orientation
TURNS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y),
    "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y),
    "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def(path):
    """Units, die box and the first shape of every pin."""
    units = None
    die = None
    pins = []
    current = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if not inside:
                if line.startswith("UNITS DISTANCE MICRONS"):
                    units = int(line.split()[3])
                elif line.startswith("DIEAREA"):
                    numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                    if len(numbers) != 4:
                        raise SystemExit("%s: die area is not a rectangle" % path)
                    die = numbers
                elif line.startswith("PINS "):
                    inside = True
                continue
            if line.startswith("END PINS"):
                break
            match = PIN_START.match(line)
            if match:
                current = {"name": match.group(1), "use": "SIGNAL", "layer": None, "rect": None, "at": None}
                pins.append(current)
            if current is None:
                continue
            match = USE.search(line)
            if match:
                current["use"] = match.group(1)
            match = LAYER.search(line)
            if match and current["layer"] is None:
                current["layer"] = match.group(1)
                current["rect"] = [int(value) for value in match.groups()[1:]]
            match = PLACED.search(line)
            if match and current["at"] is None:
                current["at"] = (int(match.group(1)), int(match.group(2)), match.group(3))
    if units is None or die is None or not inside:
        raise SystemExit("%s: no units, die area or PINS section" % path)
    return units, die, pins


def locate(pin, die, units):
    """Edge and centre in um of a pin's shape."""
    if pin["layer"] is None or pin["at"] is None:
        raise SystemExit("pin %s has no placed shape" % pin["name"])
    x, y, orientation = pin["at"]
    turn = TURNS[orientation]
    corners = [turn(pin["rect"][0], pin["rect"][1]), turn(pin["rect"][2], pin["rect"][3])]
    xs = sorted(x + corner[0] for corner in corners)
    ys = sorted(y + corner[1] for corner in corners)
    touches = []
    if ys[0] <= die[1]:
        touches.append("south")
    if ys[1] >= die[3]:
        touches.append("north")
    if xs[0] <= die[0]:
        touches.append("west")
    if xs[1] >= die[2]:
        touches.append("east")
    if len(touches) != 1:
        raise SystemExit("pin %s touches %s of the die edges" % (pin["name"], len(touches) and "several" or "none"))
    return touches[0], (xs[0] + xs[1]) / 2 / units, (ys[0] + ys[1]) / 2 / units


def read_plan(path):
    """Edge and layer of each pin, in the flow's order."""
    plan = {}
    with open(path) as handle:
        next(handle)
        for line in handle:
            words = line.split()
            if len(words) == 5:
                plan.setdefault(words[1], []).append((words[0], words[2]))
    return plan


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--settings", required=True)
    parser.add_argument("--plan", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    units, die, pins = read_def(args.def_file)
    supplies = [pin["name"] for pin in pins if pin["use"] in ("POWER", "GROUND")]
    edges = {}
    for pin in pins:
        if pin["use"] in ("POWER", "GROUND"):
            continue
        edge, x, y = locate(pin, die, units)
        edges.setdefault(edge, []).append((pin["name"], pin["layer"], x, y))
    for edge, placed in edges.items():
        placed.sort(key=lambda row: (row[2], row[3]) if edge in ("south", "north") else (row[3], row[2]))

    plan = read_plan(args.plan)
    built = {edge: [(name, layer) for name, layer, _x, _y in placed] for edge, placed in edges.items()}
    if built == plan:
        agreement = "The order, edges and layers equal the flow's plan in pin_order.txt."
    else:
        count = sum(1 for edge in set(plan) | set(built)
                    for index, entry in enumerate(built.get(edge, []))
                    if index >= len(plan.get(edge, [])) or plan[edge][index] != entry)
        agreement = "%d pins differ in order, edge or layer from the flow's plan in pin_order.txt." % count

    with open(args.output, "w") as handle:
        handle.write("# %s pin order, written by scripts/handoff_pins.py from the final DEF.\n" % args.design)
        handle.write("# The order is set by PIN_PLAN in %s and placed by flow/pins.py.\n" % args.settings)
        handle.write("# South and north edges run west to east, west and east edges run south to north.\n")
        handle.write("# Places are the centres of the pin shapes in um, the die is %.3f x %.3f um.\n"
                     % ((die[2] - die[0]) / units, (die[3] - die[1]) / units))
        if supplies:
            handle.write("# The supply pins (%s) stand on the power grid and are left out.\n" % ", ".join(supplies))
        handle.write("# %s\n\n" % agreement)
        handle.write("%-24s %-6s %-6s %10s %10s\n" % ("pin", "edge", "layer", "x_um", "y_um"))
        for edge in ("south", "west", "north", "east"):
            for name, layer, x, y in edges.get(edge, []):
                handle.write("%-24s %-6s %-6s %10.3f %10.3f\n" % (name, edge, layer, x, y))
    counts = ", ".join("%d on %s" % (len(edges[edge]), edge) for edge in edges)
    print("%s: %s in %s. %s" % (args.design, counts, args.def_file, agreement))


if __name__ == "__main__":
    sys.exit(main())
