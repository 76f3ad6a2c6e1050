#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_targets.py : utilization, channels, aspect, Vt mix and cells
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_floorplan import Layout
from layout_settings import ROW_HEIGHT, lef_sizes

# ---------------------------------------------------------------- targets

# Twiner-UFT requirements: partition utilization, plain channels between
# partitions, SLVT share of cells, and the trial cell estimates.
PARTITION_UTILIZATION = 0.50
LARGEST_CHANNEL_UM = 12.0
SLVT_SHARE = 0.28
ESTIMATES = {"uft_group": 22000, "uft_top": 17000}
ESTIMATE_ALL = 105000
# a rectangle about three times as wide as it is tall, read as within 5% of 3
DIE_ASPECT = 3.0
DIE_ASPECT_TOLERANCE = 0.05
PARTITION = "uft_group"
COPIES = ("u_group0", "u_group1", "u_group2", "u_group3")

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
NOT_AREA = re.compile(r"^(FILLER|DECAP)")
STANDARD_CELL = re.compile(r"_ASAP7_75t_(R|L|SL)$")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$\[\]]*)\s*\(", re.M)
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign"}


class Result:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def line(self, passed, name, figure):
        if passed is None:
            print("INFO %-24s %s" % (name, figure))
            return
        print("%s %-24s %s" % ("PASS" if passed else "FAIL", name, figure))
        if passed:
            self.passed += 1
        else:
            self.failed += 1


class Level:
    def __init__(self, name, def_path, netlist_path, limits_path):
        for path in (def_path, netlist_path, limits_path):
            if not os.path.isfile(path):
                raise SystemExit("FAIL missing input %s" % path)
        self.name = name
        self.layout = Layout(def_path)
        if not self.layout.components or not self.layout.rows:
            raise SystemExit("FAIL %s has no components or no rows" % def_path)
        with open(netlist_path) as handle:
            text = handle.read()
        self.masters = [master for master, _ in INSTANCE.findall(text) if master not in KEYWORDS]
        with open(limits_path, "rb") as handle:
            self.limits = tomllib.load(handle)

    def logic_cells(self, masters):
        return [master for master in masters if STANDARD_CELL.search(master) and not PHYSICAL_ONLY.match(master)]


# ---------------------------------------------------------------- checks

def check_netlist_agrees(result, level):
    placed = level.logic_cells(component["master"] for component in level.layout.components.values())
    listed = level.logic_cells(level.masters)
    same = sorted(placed) == sorted(listed)
    result.line(same, "netlist/%s" % level.name,
                "%d cells in the DEF, %d in the netlist" % (len(placed), len(listed)))
    return same


def check_utilization(result, level, sizes):
    rows = level.layout.rows
    core = (min(row[0] for row in rows), min(row[1] for row in rows),
            max(row[2] for row in rows), max(row[1] for row in rows) + ROW_HEIGHT)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    area = 0.0
    unknown = set()
    for component in level.layout.components.values():
        master = component["master"]
        if NOT_AREA.match(master):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
    if unknown:
        result.line(False, "utilization/%s" % level.name, "no LEF size for %s" % ", ".join(sorted(unknown)))
        return
    share = area / core_area
    figure = "%.1f%% (%.0f of %.0f um2)" % (100 * share, area, core_area)
    if level.name == PARTITION:
        result.line(share <= PARTITION_UTILIZATION + 5e-4, "utilization/%s" % level.name,
                    "%s, target %.0f%%" % (figure, 100 * PARTITION_UTILIZATION))
    else:
        result.line(None, "utilization/%s" % level.name, "%s, no target at this level" % figure)


def check_channels(result, level, sizes):
    boxes = []
    for name in COPIES:
        component = level.layout.components.get(name)
        if not component or component["x"] is None or component["master"] not in sizes:
            result.line(False, "channels/%s" % level.name, "%s is not placed or has no LEF size" % name)
            return
        width, height = sizes[component["master"]]
        if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        boxes.append((name, component["x"], component["y"], component["x"] + width, component["y"] + height))
    boxes.sort(key=lambda box: box[1])
    widths = []
    problems = []
    for left, right in zip(boxes, boxes[1:]):
        channel = right[1] - left[3]
        widths.append(channel)
        if channel > LARGEST_CHANNEL_UM + 1e-3 or channel < 0:
            problems.append("%s to %s %.3f um" % (left[0], right[0], channel))
        if abs(left[2] - right[2]) > 1e-3:
            problems.append("%s and %s are not in one row" % (left[0], right[0]))
    figure = "%s um, largest %.1f" % ("/".join("%.3f" % width for width in widths), LARGEST_CHANNEL_UM)
    result.line(not problems, "channels/%s" % level.name, figure + ("; " + "; ".join(problems) if problems else ""))


def check_aspect(result, level):
    west, south, east, north = level.layout.die
    aspect = (east - west) / (north - south)
    result.line(abs(aspect - DIE_ASPECT) <= DIE_ASPECT * DIE_ASPECT_TOLERANCE, "aspect/%s" % level.name,
                "%.2f (%.2f x %.2f um), %.2f within %.0f%%" % (aspect, east - west, north - south, DIE_ASPECT,
                                                             100 * DIE_ASPECT_TOLERANCE))


def slvt_count(cells):
    return sum(1 for master in cells if master.endswith("_SL"))


def check_slvt(result, name, cells):
    share = slvt_count(cells) / len(cells) if cells else 1.0
    result.line(bool(cells) and share <= SLVT_SHARE, "slvt/%s" % name,
                "%.1f%% (%d of %d cells), at most %.0f%%" % (100 * share, slvt_count(cells), len(cells),
                                                            100 * SLVT_SHARE))


def check_cells(result, level, count):
    estimate = ESTIMATES.get(level.name)
    bound = level.limits.get("cells")
    figure = "%d, %.2f of the %d estimate" % (count, count / estimate, estimate) if estimate else "%d" % count
    if bound is None:
        result.line(None, "cells/%s" % level.name, figure + ", no locked bound")
    else:
        result.line(count <= bound, "cells/%s" % level.name, "%s, locked bound %d" % (figure, bound))


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=4, action="append", required=True,
                        metavar=("NAME", "DEF", "NETLIST", "LIMITS"))
    parser.add_argument("--lef", nargs="+", required=True)
    args = parser.parse_args()

    for path in args.lef:
        if not os.path.isfile(path):
            raise SystemExit("FAIL missing LEF %s" % path)
    sizes = lef_sizes(args.lef)
    levels = {name: Level(name, def_path, netlist, limits) for name, def_path, netlist, limits in args.level}

    result = Result()
    cells = {}
    for level in levels.values():
        check_netlist_agrees(result, level)
        check_utilization(result, level, sizes)
        if level.name != PARTITION:
            check_channels(result, level, sizes)
            check_aspect(result, level)
        cells[level.name] = level.logic_cells(level.masters)
        check_slvt(result, level.name, cells[level.name])
        check_cells(result, level, len(cells[level.name]))

    if PARTITION in levels and len(levels) > 1:
        copies = sum(1 for level in levels.values() for component in level.layout.components.values()
                     if component["master"] == PARTITION)
        everything = cells[PARTITION] * copies + [cell for name, listed in cells.items()
                                                   if name != PARTITION for cell in listed]
        check_slvt(result, "all", everything)
        result.line(None, "cells/all", "%d (%d group copies), %.2f of the %d estimate, no locked bound"
                    % (len(everything), copies, len(everything) / ESTIMATE_ALL, ESTIMATE_ALL))

    print("targets: %d passed, %d failed" % (result.passed, result.failed))
    sys.exit(1 if result.failed else 0)


if __name__ == "__main__":
    main()
