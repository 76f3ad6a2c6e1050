#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# floorplan.py : outline and macro slots from the layout settings
# ----------------------------------------------------------------------------

import argparse
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from layout_settings import (ROW_HEIGHT, SITE_WIDTH, as_list, lef_sizes, read_settings,
                             snap, snap_up)

# M4 pins of the SRAMs sit on the M4 track pitch when the macro's y is a multiple of it
M4_PITCH = 0.048
# x step that keeps a block's M3 and M5 pins and its sites on the parent's tracks
BLOCK_X_STEP = 0.432
# a core height on this step lets the north macros sit flush with their pins on tracks
HEIGHT_STEP = 2.160


def plan_pairs(settings, sizes, lines):
    macro_w, macro_h = sizes[settings["MACRO_MASTER"]]
    pairs = settings["MACRO_PAIRS"]
    per_row = settings["PAIRS_PER_ROW"]
    rows = -(-pairs // per_row)
    channel = settings["CHANNEL_UM"]
    halo = settings["MACRO_HALO_UM"]

    # width from the macro row, height from the area target
    pair_w = 2 * macro_w + channel
    width = snap_up(per_row * pair_w + (per_row - 1) * settings["SPINE_UM"], SITE_WIDTH)
    macro_area = 2 * pairs * macro_w * macro_h
    needed_area = (macro_area + settings["CELL_AREA_UM2"]) / settings["CORE_UTILIZATION"]
    band = snap_up(settings["SOUTH_BAND_UM"], M4_PITCH)
    least_height = band + rows * macro_h + (rows - 1) * (2 * halo + 4 * ROW_HEIGHT)
    height = snap_up(max(needed_area / width, least_height), HEIGHT_STEP)

    spine = (width - per_row * pair_w) / (per_row - 1) if per_row > 1 else 0.0
    lines.append("# core %.3f x %.3f um, %.0f um2 needed, macros %.1f um2"
                 % (width, height, needed_area, macro_area))
    lines.append("# pair %.3f um, spine %.3f um, south band %.3f um" % (pair_w, spine, band))
    lines.append("set die_area {0 0 %.3f %.3f}" % (width, height))
    lines.append("set core_area {0 0 %.3f %.3f}" % (width, height))
    lines.append("set macro_halo %.3f" % halo)
    lines.append("set slot_pattern(%s) {g_pair\\W*\\[(\\d+)\\W*\\]\\W+u_pair\\W+u_bank_(even|odd)}"
                 % settings["MACRO_MASTER"])

    # south row on the band, north row flush with the north edge
    for pair in range(pairs):
        row, column = divmod(pair, per_row)
        if rows > 1:
            y = band + row * (height - macro_h - band) / (rows - 1)
        else:
            y = band
        y = snap(y, M4_PITCH)
        x = column * (pair_w + spine)
        if column == per_row - 1:
            x = width - pair_w
        even = (round(x, 3), y, settings["MACRO_EVEN_ORIENT"])
        odd = (round(x + macro_w + channel, 3), y, settings["MACRO_ODD_ORIENT"])
        for side, (slot_x, slot_y, orient) in (("even", even), ("odd", odd)):
            lines.append("set slot(%s,%d,%s) {%.3f %.3f %s}"
                         % (settings["MACRO_MASTER"], pair, side, slot_x, slot_y, orient))
    return width * height, macro_area


def plan_groups(settings, sizes, lines):
    group_w, group_h = sizes[settings["GROUP_MASTER"]]
    count = settings["GROUP_COUNT"]
    channel = settings["GROUP_CHANNEL_UM"]
    strip = snap_up(settings["SOUTH_STRIP_UM"], ROW_HEIGHT)
    west = snap_up(settings["WEST_COLUMN_UM"], BLOCK_X_STEP)
    step = snap_up(group_w + channel, BLOCK_X_STEP)

    # groups in a row along the north, strip and west column around them
    width = snap_up(west + (count - 1) * step + group_w + settings["EAST_MARGIN_UM"], SITE_WIDTH)
    height = snap_up(strip + group_h + settings["NORTH_MARGIN_UM"], ROW_HEIGHT)
    lines.append("# die %.3f x %.3f um, aspect %.2f" % (width, height, width / height))
    lines.append("# groups %.3f x %.3f um, channel %.3f um, strip %.3f um, west column %.3f um"
                 % (group_w, group_h, step - group_w, strip, west))
    lines.append("set die_area {0 0 %.3f %.3f}" % (width, height))
    lines.append("set core_area {0 0 %.3f %.3f}" % (width, height))
    lines.append("set macro_halo %.3f" % settings["MACRO_HALO_UM"])
    lines.append("set slot_pattern(%s) {^u_group(\\d+)()$}" % settings["GROUP_MASTER"])
    for index in range(count):
        lines.append("set slot(%s,%d,) {%.3f %.3f R0}"
                     % (settings["GROUP_MASTER"], index, west + index * step, strip))

    ram_w, ram_h = sizes[settings["RESULT_MASTER"]]
    banks = settings["RESULT_BANKS"]
    lines.append("set slot_pattern(%s) {g_bank\\W*\\[(\\d+)\\W*\\]()}" % settings["RESULT_MASTER"])
    if settings.get("RESULT_PLACE", "strip") == "west":
        plan_result_column(settings, lines, ram_w, ram_h, banks, west, height)
    elif settings.get("RESULT_PLACE", "strip") == "row":
        plan_result_row(settings, lines, ram_w, ram_h, banks, width, strip)
    else:
        plan_result_strip(settings, lines, ram_w, ram_h, banks, width, strip)
    macro_area = count * group_w * group_h + banks * ram_w * ram_h
    return width * height, macro_area


def plan_result_strip(settings, lines, ram_w, ram_h, banks, width, strip):
    """Result banks in facing pairs in the south strip, under the result pins."""
    ram_channel = settings["RESULT_CHANNEL_UM"]
    pair_w = 2 * ram_w + ram_channel
    row_w = (banks // 2) * pair_w + (banks // 2 - 1) * settings["RESULT_GAP_UM"]
    left = snap(settings["RESULT_CENTRE"] * width - row_w / 2, SITE_WIDTH)
    y = snap_up(settings["RESULT_LIFT_UM"], M4_PITCH)
    if y + ram_h > strip - 2 * settings["MACRO_HALO_UM"]:
        raise SystemExit("result banks do not fit under the groups")
    for bank in range(banks):
        pair, side = divmod(bank, 2)
        x = left + pair * (pair_w + settings["RESULT_GAP_UM"]) + side * (ram_w + ram_channel)
        orient = settings["MACRO_EVEN_ORIENT"] if side == 0 else settings["MACRO_ODD_ORIENT"]
        lines.append("set slot(%s,%d,) {%.3f %.3f %s}"
                     % (settings["RESULT_MASTER"], bank, x, y, orient))


def plan_result_column(settings, lines, ram_w, ram_h, banks, west, height):
    """Result banks stacked in the west column, pins facing the column's logic."""
    x = snap(west - settings["RESULT_CHANNEL_UM"] - ram_w, SITE_WIDTH)
    top = height - settings["NORTH_MARGIN_UM"] - settings["RESULT_LIFT_UM"]
    for bank in range(banks):
        y = snap(top - (bank + 1) * ram_h - bank * settings["RESULT_GAP_UM"], M4_PITCH)
        if x < 0 or y < 0:
            raise SystemExit("result banks do not fit in the west column")
        lines.append("set slot(%s,%d,) {%.3f %.3f %s}"
                     % (settings["RESULT_MASTER"], bank, x, y, settings["RESULT_COLUMN_ORIENT"]))


def plan_result_row(settings, lines, ram_w, ram_h, banks, width, strip):
    """Result banks turned on their side in one row along the south edge,
    under the result pins, so that they take a third of their height."""
    orient = settings["RESULT_ROW_ORIENT"]
    if orient in ("R90", "R270"):
        ram_w, ram_h = ram_h, ram_w
    gap = settings["RESULT_GAP_UM"]
    row_w = banks * ram_w + (banks - 1) * gap
    left = snap(settings["RESULT_CENTRE"] * width - row_w / 2, SITE_WIDTH)
    y = snap_up(settings["RESULT_LIFT_UM"], M4_PITCH)
    if y + ram_h > strip - 2 * settings["MACRO_HALO_UM"]:
        raise SystemExit("result banks do not fit under the groups")
    for bank in range(banks):
        # on the block step, so that the top-edge pins of a bank turned
        # clockwise stand on M5 tracks
        x = snap(left + bank * (ram_w + gap), BLOCK_X_STEP)
        lines.append("set slot(%s,%d,) {%.3f %.3f %s}" % (settings["RESULT_MASTER"], bank, x, y, orient))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--settings", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    settings = read_settings(args.settings)
    lefs = as_list(settings["MACRO_LEFS"]) + as_list(settings.get("BLOCK_LEFS", []))
    sizes = lef_sizes(lefs)
    lines = []
    if settings["FLOORPLAN_STYLE"] == "pairs":
        core_area, macro_area = plan_pairs(settings, sizes, lines)
    elif settings["FLOORPLAN_STYLE"] == "groups":
        core_area, macro_area = plan_groups(settings, sizes, lines)
    else:
        raise SystemExit("unknown FLOORPLAN_STYLE %s" % settings["FLOORPLAN_STYLE"])

    header = ["# %s floorplan plan, written by floorplan.py" % settings["DESIGN_NAME"]]
    with open(args.output, "w") as handle:
        handle.write("\n".join(header + lines) + "\n")
    print("%s: core %.0f um2, macros %.0f um2 (%.1f%%)"
          % (settings["DESIGN_NAME"], core_area, macro_area, 100 * macro_area / core_area))


if __name__ == "__main__":
    main()
