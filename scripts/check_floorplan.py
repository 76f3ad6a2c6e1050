#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_floorplan.py : placed layout against floorplan and scan targets
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys
import tomllib

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "flow"))
from layout_settings import as_list, lef_sizes, read_settings

ORIENTS = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
           "FN": "MY", "FS": "MX", "FW": "MXR90", "FE": "MYR90"}
# tolerance on the planned channel, spine and band widths
WIDTH_TOLERANCE_UM = 1.0
# a block's channels may not pass this width
LARGEST_CHANNEL_UM = 12.0
CHAIN_CELLS = re.compile(r"^(BUF|INV|HB)")
FLOPS = re.compile(r"^(DFF|SDF|ASYNC_DFF|DHL|DLL)")


class Layout:
    """The parts of a DEF that the checks read."""

    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.rows = []
        self.nets = {}
        self.special_layers = set()
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "UNITS":
                    self.dbu = float(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [float(word) for word in words if re.match(r"^-?\d+$", word)]
                    self.die = [value / self.dbu for value in numbers[:4]]
                elif words[0] == "ROW":
                    self.read_row(words)
                elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                    section = words[0]
                elif words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                elif section:
                    statement.extend(words)
                    if words[-1] == ";":
                        self.read_statement(section, statement)
                        statement = []

    def read_row(self, words):
        x, y = float(words[3]) / self.dbu, float(words[4]) / self.dbu
        count, step = int(words[7]), float(words[11]) / self.dbu
        self.rows.append((x, y, x + count * step))

    def read_statement(self, section, words):
        name = words[1]
        text = " ".join(words)
        if section == "COMPONENTS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            halo = re.search(r"\+ HALO (\d+) (\d+) (\d+) (\d+)", text)
            self.components[name] = {
                "master": words[2],
                "status": place.group(1) if place else "UNPLACED",
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
                "orient": ORIENTS.get(place.group(4)) if place else None,
                "halo": [int(value) / self.dbu for value in halo.groups()] if halo else None,
            }
        elif section == "PINS":
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \)", text)
            layer = re.search(r"\+ LAYER (\w+)", text)
            self.pins[name] = {
                "special": "+ SPECIAL" in text,
                "layer": layer.group(1) if layer else None,
                "x": int(place.group(2)) / self.dbu if place else None,
                "y": int(place.group(3)) / self.dbu if place else None,
            }
        elif section == "NETS":
            self.nets[name] = re.findall(r"\( (\S+) (\S+) \)", text)
        elif section == "SPECIALNETS":
            self.special_layers.update(re.findall(r"(?:\+ ROUTED|NEW) (M\d+) ", text))


class Check:
    def __init__(self):
        self.passed = 0
        self.failed = 0

    def result(self, name, problems, figure=""):
        if problems:
            self.failed += 1
            print("FAIL %-14s %s" % (name, figure))
            for problem in problems[:10]:
                print("     %s" % problem)
            if len(problems) > 10:
                print("     ... %d more" % (len(problems) - 10))
        else:
            self.passed += 1
            print("PASS %-14s %s" % (name, figure))


def layer_number(layer):
    return int(layer[1:])


def overlaps(box, other):
    return box[0] < other[2] and other[0] < box[2] and box[1] < other[3] and other[1] < box[3]


def macro_boxes(layout, sizes, masters):
    boxes = {}
    for name, component in layout.components.items():
        if component["master"] in masters:
            width, height = sizes[component["master"]]
            if component["orient"] in ("R90", "R270", "MXR90", "MYR90"):
                width, height = height, width
            boxes[name] = (component["x"], component["y"], component["x"] + width, component["y"] + height)
    return boxes


def check_utilization(check, settings, layout, sizes):
    die_area = (layout.die[2] - layout.die[0]) * (layout.die[3] - layout.die[1])
    area = 0.0
    unknown = set()
    for component in layout.components.values():
        master = component["master"]
        if master.startswith(("FILLER", "DECAP")):
            continue
        if master not in sizes:
            unknown.add(master)
            continue
        area += sizes[master][0] * sizes[master][1]
    figure = "%.1f%% (%.0f of %.0f um2)" % (100 * area / die_area, area, die_area)
    problems = ["no LEF size for %s" % master for master in sorted(unknown)]
    limit = settings.get("CORE_UTILIZATION")
    if limit is not None and area / die_area > limit:
        problems.append("above the %.0f%% target" % (100 * limit))
    check.result("utilization", problems, figure)


def check_outline(check, settings, layout):
    width = layout.die[2] - layout.die[0]
    height = layout.die[3] - layout.die[1]
    figure = "%.2f x %.2f um, aspect %.2f" % (width, height, width / height)
    problems = []
    if "DIE_ASPECT" in settings:
        low, high = (float(value) for value in settings["DIE_ASPECT"])
        if not low <= width / height <= high:
            problems.append("aspect %.2f outside %.2f to %.2f" % (width / height, low, high))
    check.result("outline", problems, figure)


def check_pairs(check, settings, layout, sizes):
    master = settings["MACRO_MASTER"]
    boxes = macro_boxes(layout, sizes, {master})
    problems = []
    pairs = {}
    for name, box in boxes.items():
        match = re.search(r"g_pair\W*\[(\d+)\W*\]\W+u_pair\W+u_bank_(even|odd)", name)
        if not match:
            problems.append("%s is no bank of a pair" % name)
            continue
        pair, side = int(match.group(1)), match.group(2)
        pairs.setdefault(pair, {})[side] = (name, box)
        planned = settings["MACRO_EVEN_ORIENT"] if side == "even" else settings["MACRO_ODD_ORIENT"]
        orient = layout.components[name]["orient"]
        if orient != planned:
            problems.append("%s is %s, planned %s" % (name, orient, planned))
        if layout.components[name]["status"] not in ("FIXED", "FIRM"):
            problems.append("%s is not fixed" % name)
    if len(boxes) != 2 * settings["MACRO_PAIRS"]:
        problems.append("%d macros, planned %d" % (len(boxes), 2 * settings["MACRO_PAIRS"]))

    channels = []
    for pair, sides in sorted(pairs.items()):
        if set(sides) != {"even", "odd"}:
            problems.append("pair %d lacks a bank" % pair)
            continue
        even, odd = sides["even"][1], sides["odd"][1]
        channel = odd[0] - even[2]
        channels.append(channel)
        if abs(channel - settings["CHANNEL_UM"]) > WIDTH_TOLERANCE_UM or even[1] != odd[1]:
            problems.append("pair %d channel %.2f um, planned %.1f" % (pair, channel, settings["CHANNEL_UM"]))

    per_row = settings["PAIRS_PER_ROW"]
    for pair in range(0, len(pairs), per_row):
        for left in range(pair, pair + per_row - 1):
            if left in pairs and left + 1 in pairs and "odd" in pairs[left] and "even" in pairs[left + 1]:
                spine = pairs[left + 1]["even"][1][0] - pairs[left]["odd"][1][2]
                if abs(spine - settings["SPINE_UM"]) > WIDTH_TOLERANCE_UM:
                    problems.append("spine after pair %d %.2f um, planned %.1f"
                                    % (left, spine, settings["SPINE_UM"]))
    lowest = min((box[1] for box in boxes.values()), default=0.0)
    if lowest < settings["SOUTH_BAND_UM"] - WIDTH_TOLERANCE_UM:
        problems.append("south band %.2f um, planned %.1f" % (lowest, settings["SOUTH_BAND_UM"]))
    figure = "%d macros, channels %s um, band %.2f um" % (
        len(boxes), "/".join("%.2f" % channel for channel in channels), lowest)
    check.result("macros", problems, figure)
    return boxes


def check_groups(check, settings, layout, sizes):
    boxes = macro_boxes(layout, sizes, {settings["GROUP_MASTER"]})
    problems = []
    ordered = []
    for name, box in boxes.items():
        match = re.search(r"^u_group(\d+)$", name)
        if not match:
            problems.append("%s is no group instance" % name)
            continue
        ordered.append((int(match.group(1)), name, box))
        if layout.components[name]["orient"] != "R0":
            problems.append("%s is %s, planned R0" % (name, layout.components[name]["orient"]))
    ordered.sort()
    if len(ordered) != settings["GROUP_COUNT"]:
        problems.append("%d groups, planned %d" % (len(ordered), settings["GROUP_COUNT"]))
    channels = []
    for (_, left_name, left), (_, right_name, right) in zip(ordered, ordered[1:]):
        channel = right[0] - left[2]
        channels.append(channel)
        if abs(channel - settings["GROUP_CHANNEL_UM"]) > WIDTH_TOLERANCE_UM or channel > LARGEST_CHANNEL_UM:
            problems.append("channel %s to %s %.2f um" % (left_name, right_name, channel))
        if left[1] != right[1]:
            problems.append("%s and %s are not in one row" % (left_name, right_name))
    if ordered:
        if ordered[0][2][0] < settings["WEST_COLUMN_UM"] - WIDTH_TOLERANCE_UM:
            problems.append("west column %.2f um" % ordered[0][2][0])
        if ordered[0][2][1] < settings["SOUTH_STRIP_UM"] - WIDTH_TOLERANCE_UM:
            problems.append("south strip %.2f um" % ordered[0][2][1])

    rams = macro_boxes(layout, sizes, {settings["RESULT_MASTER"]})
    for name, box in rams.items():
        match = re.search(r"g_bank\W*\[(\d+)\W*\]", name)
        if not match:
            problems.append("%s is no result bank" % name)
            continue
        place = settings.get("RESULT_PLACE", "strip")
        if place == "row":
            planned = settings["RESULT_ROW_ORIENT"]
        elif place == "west":
            planned = settings["RESULT_COLUMN_ORIENT"]
        else:
            planned = settings["MACRO_EVEN_ORIENT"] if int(match.group(1)) % 2 == 0 else settings["MACRO_ODD_ORIENT"]
        if layout.components[name]["orient"] != planned:
            problems.append("%s is %s, planned %s" % (name, layout.components[name]["orient"], planned))
        if place != "west" and box[3] > settings["SOUTH_STRIP_UM"]:
            problems.append("%s reaches out of the south strip" % name)
    if len(rams) != settings["RESULT_BANKS"]:
        problems.append("%d result banks, planned %d" % (len(rams), settings["RESULT_BANKS"]))
    figure = "%d groups, channels %s um, %d result banks" % (
        len(ordered), "/".join("%.2f" % channel for channel in channels), len(rams))
    check.result("macros", problems, figure)
    boxes.update(rams)
    return boxes


def check_keepouts(check, settings, layout, boxes):
    halo = settings["MACRO_HALO_UM"]
    problems = []
    for name, box in boxes.items():
        kept = layout.components[name]["halo"]
        if not kept or min(kept) < halo - 1e-3:
            problems.append("%s has halo %s, planned %.1f um" % (name, kept, halo))
        zone = (box[0] - halo + 1e-3, box[1] - halo + 1e-3, box[2] + halo - 1e-3, box[3] + halo - 1e-3)
        for x_low, y, x_high in layout.rows:
            if overlaps(zone, (x_low, y, x_high, y + 0.27)):
                problems.append("a row at y %.3f enters the keep-out of %s" % (y, name))
                break
    check.result("keep-outs", problems, "%d macros, halo %.1f um" % (len(boxes), halo))


def entry_of(name, entries):
    base = re.sub(r"\[\d+\]$", "", name)
    found = [entry for entry in entries
             if (base.startswith(entry) if entry.endswith("_") else base == entry)]
    return max(found, key=len) if found else None


def check_pins(check, settings, layout):
    edges = {}
    for word in settings["PIN_PLAN"]:
        if word in ("south", "north", "west", "east"):
            edge = word
            edges[edge] = []
        else:
            edges[edge].append(word)
    west, south, east, north = layout.die
    top = layer_number(settings["MAX_ROUTING_LAYER"])
    problems = []
    placed = {edge: [] for edge in edges}
    for name, pin in layout.pins.items():
        if pin["special"]:
            continue
        if pin["x"] is None:
            problems.append("%s is not placed" % name)
            continue
        gaps = {"west": pin["x"] - west, "east": east - pin["x"],
                "south": pin["y"] - south, "north": north - pin["y"]}
        side = min(gaps, key=gaps.get)
        if gaps[side] > 1.0:
            side = "inside"
        planned = [edge for edge, entries in edges.items() if entry_of(name, entries)]
        if not planned:
            problems.append("%s has no planned side" % name)
            continue
        if side != planned[0]:
            problems.append("%s is on the %s edge, planned %s" % (name, side, planned[0]))
            continue
        layers = settings["PIN_LAYERS_V"] if side in ("south", "north") else settings["PIN_LAYERS_H"]
        if pin["layer"] not in layers or layer_number(pin["layer"]) > top:
            problems.append("%s is on %s" % (name, pin["layer"]))
        along = pin["x"] if side in ("south", "north") else pin["y"]
        placed[side].append((along, edges[side].index(entry_of(name, edges[side])), name))
    if settings.get("RESULT_PLACE") == "west" and "west" in placed:
        lowest = min((component["y"] for component in layout.components.values()
                      if component["master"] == settings["RESULT_MASTER"]), default=None)
        for along, _rank, name in placed["west"]:
            if lowest is not None and along > lowest - settings["MACRO_HALO_UM"]:
                problems.append("%s stands beside the result banks at y %.2f um" % (name, along))
                break
    for side, pins in placed.items():
        pins.sort()
        for (_, rank, name), (_, next_rank, next_name) in zip(pins, pins[1:]):
            if next_rank < rank:
                problems.append("%s stands after %s on the %s edge" % (next_name, name, side))
                break
    counts = ", ".join("%d %s" % (len(pins), side) for side, pins in placed.items())
    check.result("pins", problems, counts)


def check_layers(check, settings, layout, limits):
    problems = []
    routing = limits.get("routing", {})
    planned_top = routing.get("top_layer")
    planned_supply = routing.get("top_supply_layer")
    if planned_top and settings["MAX_ROUTING_LAYER"] != planned_top:
        problems.append("signals up to %s, planned %s" % (settings["MAX_ROUTING_LAYER"], planned_top))
    supply_top = max(layout.special_layers, key=layer_number, default=None)
    if planned_supply and supply_top != planned_supply:
        problems.append("grid up to %s, planned %s" % (supply_top, planned_supply))
    for name, pin in layout.pins.items():
        if not pin["special"] and pin["layer"] and layer_number(pin["layer"]) > layer_number(settings["MAX_ROUTING_LAYER"]):
            problems.append("pin %s on %s" % (name, pin["layer"]))
    if not planned_top or not planned_supply:
        problems.append("the limits give no routing layers")
    check.result("layers", problems, "signals %s-%s, grid up to %s" % (
        settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"], supply_top))


def is_synchronizer(name, settings):
    return any(pattern in name for pattern in as_list(settings["SYNC_PATTERNS"]))


def trace_chain(layout, port, connections, net_of):
    """Flops from scan_in[port] to scan_out[port], through buffers."""
    chain = []
    seen = set()
    net = net_of.get(("PIN", "scan_in[%d]" % port))
    while net:
        if net in seen:
            return chain, "loops back on net %s" % net
        seen.add(net)
        reached, nets = set(), [net]
        while nets:
            current = nets.pop()
            for inst, pin in connections.get(current, []):
                if inst == "PIN":
                    reached.add(("PIN", pin))
                elif pin == "SI":
                    reached.add((inst, pin))
                elif pin == "A" and CHAIN_CELLS.match(layout.components[inst]["master"]) and (inst, "Y") in net_of:
                    nets.append(net_of[(inst, "Y")])
        if ("PIN", "scan_out[%d]" % port) in reached:
            return chain, None
        flops = [inst for inst, pin in reached if pin == "SI"]
        if len(flops) != 1:
            return chain, "net %s reaches %d scan inputs" % (net, len(flops))
        chain.append(flops[0])
        net = net_of.get((flops[0], "QN"))
    return chain, "ends without reaching scan_out[%d]" % port


def clock_port(layout, inst, net_of, connections):
    """Port whose clock reaches the CLK pin of a flop, through buffers and gates."""
    net = net_of.get((inst, "CLK"))
    for _ in range(64):
        if net is None:
            return None
        drivers = []
        for other, pin in connections.get(net, []):
            if other == "PIN":
                return pin
            master = layout.components[other]["master"]
            if (pin == "Y" and CHAIN_CELLS.match(master)) or (pin == "GCLK" and master.startswith("ICG")):
                drivers.append((other, "A" if pin == "Y" else "CLK"))
        if len(drivers) != 1:
            return None
        net = net_of.get(drivers[0])
    return None


def check_scan(check, settings, layout):
    connections = layout.nets
    net_of = {}
    for net, pins in connections.items():
        for inst, pin in pins:
            net_of[(inst, pin)] = net
    problems = []
    chained = set()
    port = settings["SCAN_FIRST_PORT"]
    lengths = []
    for clock, count in zip(settings["SCAN_CHAINS"][::2], settings["SCAN_CHAINS"][1::2]):
        domain = []
        for _ in range(int(count)):
            chain, problem = trace_chain(layout, port, connections, net_of)
            if problem:
                problems.append("chain on port %d %s" % (port, problem))
            for inst in chain:
                if is_synchronizer(inst, settings):
                    problems.append("chain on port %d runs through synchronizer %s" % (port, inst))
                source = clock_port(layout, inst, net_of, connections)
                if source != clock:
                    problems.append("chain on port %d holds %s, clocked from %s" % (port, inst, source))
            chained.update(chain)
            domain.append(len(chain))
            lengths.append("%d:%d" % (port, len(chain)))
            port += 1
        if domain and max(domain) - min(domain) > max(2, 0.01 * sum(domain) / len(domain)):
            problems.append("%s chains are unbalanced: %s" % (clock, domain))

    for name, component in layout.components.items():
        if FLOPS.match(component["master"]) and not name.startswith("spare_"):
            if name not in chained and not is_synchronizer(name, settings):
                problems.append("flop %s is on no chain" % name)
    check.result("scan", problems, "chains %s" % " ".join(lengths))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", action="append", required=True,
                        help="layout settings; later files override earlier ones")
    parser.add_argument("--def", dest="def_file", required=True)
    args = parser.parse_args()

    os.environ.setdefault("BUILD_ROOT", os.path.join(ROOT, "build"))
    settings = read_settings(args.settings)
    if not os.path.exists(args.def_file):
        print("FAIL layout         %s does not exist" % args.def_file)
        print("floorplan: 0 passed, 1 failed")
        return 1
    layout = Layout(args.def_file)
    platform = settings["PLATFORM_DIR"]
    lefs = ["%s/lef/asap7sc7p5t_28_%s_1x_220121a.lef" % (platform, flavour) for flavour in settings["VT_FLAVOURS"]]
    lefs += as_list(settings["MACRO_LEFS"]) + as_list(settings.get("BLOCK_LEFS", []))
    sizes = lef_sizes(lefs)
    with open(os.path.join(ROOT, "signoff", "%s.limits.toml" % settings["DESIGN_NAME"]), "rb") as handle:
        limits = tomllib.load(handle)

    print("%s: %s" % (settings["DESIGN_NAME"], args.def_file))
    check = Check()
    check_utilization(check, settings, layout, sizes)
    check_outline(check, settings, layout)
    if settings["FLOORPLAN_STYLE"] == "pairs":
        boxes = check_pairs(check, settings, layout, sizes)
    else:
        boxes = check_groups(check, settings, layout, sizes)
    check_keepouts(check, settings, layout, boxes)
    check_pins(check, settings, layout)
    check_layers(check, settings, layout, limits)
    check_scan(check, settings, layout)
    print("floorplan: %d passed, %d failed" % (check.passed, check.failed))
    return 1 if check.failed else 0


if __name__ == "__main__":
    sys.exit(main())
