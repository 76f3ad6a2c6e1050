#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# pins.py : pin order and positions on the die edges
# ----------------------------------------------------------------------------

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_settings import netlist_ports, read_settings

VERTICAL_EDGES = ("south", "north")


def read_tracks(path):
    tracks = {}
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if len(words) < 2 or words[0] != "make_tracks" or words[1] in tracks:
                continue
            options = dict(zip((word.lstrip("-") for word in words[2::2]), (float(value) for value in words[3::2])))
            tracks[words[1]] = options
    return tracks


def read_die(path):
    with open(path) as handle:
        match = re.search(r"set die_area \{([^}]*)\}", handle.read())
    return [float(value) for value in match.group(1).split()]


def match_entry(entry, name):
    return name.startswith(entry) if entry.endswith("_") else name == entry


def order_ports(ports, order):
    """Port bits of each order entry, in the order of the entry list."""
    groups = {entry: [] for entry in order}
    for name, _direction, bits in ports:
        entries = [entry for entry in order if match_entry(entry, name)]
        if not entries:
            raise SystemExit("port %s fits no entry of the pin order" % name)
        groups[max(entries, key=len)].extend(bits)
    return groups


def edge_slots(groups, order, length, settings):
    """Ideal position along the edge of every pin bit."""
    corner = settings["PIN_CORNER_UM"]
    pitch = settings["PIN_PITCH_UM"]
    centres = dict(zip(settings.get("PIN_CENTRES", [])[::2],
                       (float(value) for value in settings.get("PIN_CENTRES", [])[1::2])))
    bits = [bit for entry in order for bit in groups[entry]]
    if pitch == "spread":
        step = (length - 2 * corner) / max(len(bits) - 1, 1)
        return [(bit, corner + index * step) for index, bit in enumerate(bits)]

    slots = []
    cursor = corner
    for entry in order:
        count = len(groups[entry])
        if entry in centres:
            start = centres[entry] * length - (count - 1) * pitch / 2
            if start < cursor:
                raise SystemExit("pins of %s overlap the group before them" % entry)
            cursor = start
        slots.extend((bit, cursor + index * pitch) for index, bit in enumerate(groups[entry]))
        cursor += count * pitch
    if slots and slots[-1][1] > length - corner:
        raise SystemExit("pins run past the end of the edge")
    return slots


def place_edge(edge, slots, die, layers, tracks):
    """Alternate layers bit by bit and put each pin on its own track."""
    vertical = edge in VERTICAL_EDGES
    axis = "x" if vertical else "y"
    last = {}
    placed = []
    for index, (bit, position) in enumerate(slots):
        layer = layers[index % len(layers)]
        offset = tracks[layer][axis + "_offset"]
        pitch = tracks[layer][axis + "_pitch"]
        track = round((position - offset) / pitch)
        if layer in last and track < last[layer] + 2:
            track = last[layer] + 2
        last[layer] = track
        along = round(offset + track * pitch, 3)
        x, y = {
            "south": (along, die[1]),
            "north": (along, die[3]),
            "west": (die[0], along),
            "east": (die[2], along),
        }[edge]
        placed.append((bit, layer, x, y, edge))
    return placed


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--floorplan", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--table", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    tracks = read_tracks(os.path.join(settings["PLATFORM_DIR"], "openRoad", "make_tracks.tcl"))
    die = read_die(args.floorplan)
    ports = netlist_ports(args.netlist, settings["DESIGN_NAME"])
    plan = settings["PIN_PLAN"]
    edges = {}
    for word in plan:
        if word in ("south", "north", "west", "east"):
            edge = word
            edges[edge] = []
        else:
            edges[edge].append(word)

    order = [entry for entries in edges.values() for entry in entries]
    groups = order_ports(ports, order)
    placed = []
    for edge, entries in edges.items():
        vertical = edge in VERTICAL_EDGES
        length = die[2] - die[0] if vertical else die[3] - die[1]
        layers = settings["PIN_LAYERS_V"] if vertical else settings["PIN_LAYERS_H"]
        slots = edge_slots(groups, entries, length, settings)
        placed.extend(place_edge(edge, slots, die, layers, tracks))

    with open(args.output, "w") as handle:
        handle.write("# %s pin positions, written by pins.py\n" % settings["DESIGN_NAME"])
        for bit, layer, x, y, _edge in placed:
            handle.write("place_pin -pin_name {%s} -layer %s -location {%.3f %.3f} "
                         "-force_to_die_boundary\n" % (bit, layer, x, y))
    with open(args.table, "w") as handle:
        handle.write("%-24s %-6s %-6s %10s %10s\n" % ("pin", "edge", "layer", "x_um", "y_um"))
        for bit, layer, x, y, edge in placed:
            handle.write("%-24s %-6s %-6s %10.3f %10.3f\n" % (bit, edge, layer, x, y))
    print("%s: %d pins on %s" % (settings["DESIGN_NAME"], len(placed), ", ".join(edges)))


if __name__ == "__main__":
    main()
