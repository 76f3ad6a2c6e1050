#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# view_summary.py : pin timing of a level's Liberty view, clock by clock
# ----------------------------------------------------------------------------
"""Summarise what a level above sees at a hardened level's pins.

  view_summary.py VIEW.lib [VIEW.lib ...]

For each view and each clock pin it prints the clock tree path (max and
min), and the least, mean and largest input setup, input hold and clock to
output over the pins timed against that clock. Constraints are read at a
clock and data slew of 20 ps and delays at a load of LOAD_FF, as in the
integration notes. Arcs with an sdf_cond are left out. A timing type that
the script does not know stops it.
"""

import statistics
import sys

from group_budget import (SLEW_PS, at_slew, attribute, groups, interpolate, read_table,
                          read_templates, tokens_of)

LOAD_FF = 11.5
KNOWN = {"setup_rising", "hold_rising", "rising_edge", "minimum_period", "min_pulse_width",
         "max_clock_tree_path", "min_clock_tree_path", "recovery_rising", "removal_rising"}


def summarise(path):
    text = tokens_of(open(path).read())
    _, _, library_start, library_end = next(groups(text))
    templates = read_templates(text, library_start, library_end)
    cells = [group for group in groups(text, library_start, library_end) if group[0] == "cell"]
    if len(cells) != 1:
        raise SystemExit(f"{path}: expected one cell, found {len(cells)}")
    _, cell_name, cell_start, cell_end = cells[0]
    figures = {}
    tree = {}

    def add(clock, figure, value):
        figures.setdefault(clock, {}).setdefault(figure, []).append(value)

    def read_pin(name, start, end):
        for kind, _, timing_start, timing_end in groups(text, start, end):
            if kind != "timing" or attribute(text, timing_start, timing_end, "sdf_cond"):
                continue
            timing_type = attribute(text, timing_start, timing_end, "timing_type")
            clock = attribute(text, timing_start, timing_end, "related_pin")
            if timing_type not in KNOWN:
                raise SystemExit(f"{path}: {name}: unread timing type {timing_type}")
            tables = {}
            for table_kind, template_name, table_start, table_end in groups(text, timing_start, timing_end):
                rows = read_table(text, table_start, table_end, templates)
                if template_name == "scalar":
                    tables[table_kind] = rows[0][0]
                elif template_name in templates:
                    tables[table_kind] = at_slew(templates[template_name], rows, SLEW_PS)
                else:
                    raise SystemExit(f"{path}: {name}: unknown template {template_name}")
            if timing_type in ("setup_rising", "hold_rising"):
                side = timing_type.split("_")[0]
                values = [tables[key] for key in ("rise_constraint", "fall_constraint") if key in tables]
                if not values:
                    raise SystemExit(f"{path}: {name}: {timing_type} without a constraint table")
                add(clock, side, max(values))
            elif timing_type == "rising_edge":
                delays = []
                for key in ("cell_rise", "cell_fall"):
                    if key in tables:
                        axis, values = tables[key]
                        delays.append(interpolate(axis, values, LOAD_FF))
                if not delays:
                    raise SystemExit(f"{path}: {name}: rising_edge without a delay table")
                add(clock, "clock to output", max(delays))
            elif timing_type in ("max_clock_tree_path", "min_clock_tree_path"):
                tree.setdefault(name, {})[timing_type[:3]] = max(tables.values())

    for kind, name, start, end in groups(text, cell_start, cell_end):
        if kind == "pin":
            read_pin(name, start, end)
        elif kind == "bus":
            for inner_kind, inner_name, inner_start, inner_end in groups(text, start, end):
                if inner_kind == "pin":
                    read_pin(inner_name, inner_start, inner_end)
    if not figures:
        raise SystemExit(f"{path}: no timed pin read")

    print(f"{path} ({cell_name}), constraints at {SLEW_PS:g} ps, delays at {LOAD_FF:g} fF, ps")
    for clock in sorted(tree):
        print(f"  {clock:6s} clock tree path, max and min  {tree[clock].get('max', 0):8.1f} {tree[clock].get('min', 0):8.1f}")
    for clock in sorted(figures):
        for figure in ("setup", "hold", "clock to output"):
            values = figures[clock].get(figure)
            if values:
                print(f"  {clock:6s} {figure:15s} pins {len(values):4d}  least {min(values):8.1f}  "
                      f"mean {statistics.mean(values):8.1f}  largest {max(values):8.1f}")


def main():
    if len(sys.argv) < 2:
        raise SystemExit(__doc__)
    for path in sys.argv[1:]:
        summarise(path)


if __name__ == "__main__":
    main()
