#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# hold_classes.py : hold cells by class, from the hold path tables
# ----------------------------------------------------------------------------
"""Summarize the tables that hold_paths.tcl writes, one per corner.

For each class of endpoint the table gives the hold cells on its worst
paths, their delay and the slack at the fast corner, the clock skew and its
derated share, and how many endpoints would still meet hold with their hold
cells taken out, at each corner measured alone.
"""

import argparse
import csv
import statistics
import sys

DERATE = 0.05
FIELDS = ["class", "endpoint", "startpoint", "launch", "capture", "common", "common_launch",
          "common_capture", "hold_cells", "hold_ps", "data_ps", "uncertainty", "crpr", "library",
          "slack"]


def read_table(path):
    rows = {}
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != FIELDS:
            raise SystemExit(f"{path}: unexpected columns {reader.fieldnames}")
        for row in reader:
            for key in FIELDS[3:]:
                if key != "common":
                    try:
                        row[key] = float(row[key])
                    except ValueError:
                        raise SystemExit(f"{path}: {row['endpoint']}: {key} is not a number")
            rows[row["endpoint"]] = row
    if not rows:
        raise SystemExit(f"{path}: no hold path")
    return rows


def clock_terms(row):
    """Nominal skew and the derated share of the clock paths below their common pin."""
    launch = (row["launch"] - row["common_launch"]) / (1.0 - DERATE)
    capture = (row["capture"] - row["common_capture"]) / (1.0 + DERATE)
    return capture - launch, DERATE * (launch + capture)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=2, action="append", metavar=("NAME", "TABLE"), required=True,
                        help="a corner's name and table; the first named FF is read in detail")
    parser.add_argument("--target", type=float, default=0.0,
                        help="hold slack, in ps, that an endpoint must keep without its hold cells")
    args = parser.parse_args()

    tables = {name: read_table(path) for name, path in args.corner}
    detail = "FF" if "FF" in tables else args.corner[0][0]
    first = tables[detail]
    for name, table in tables.items():
        if set(table) != set(first):
            raise SystemExit(f"corner {name} lists other endpoints than {detail}")

    classes = {}
    for endpoint, row in first.items():
        classes.setdefault(row["class"], []).append(endpoint)

    print(f"hold paths at {detail} in detail; spare: slack less the hold cells' delay, ps; "
          f"free: endpoints that keep {args.target:g} ps without their hold cells at "
          + ", ".join(tables))
    header = (f"{'class':18s} {'ends':>6s} {'cells':>6s} {'delay':>6s} {'slack':>6s} {'skew':>6s} "
              f"{'derate':>6s} {'crpr':>6s} " + " ".join(f"{'spare ' + name:>9s}" for name in tables)
              + f" {'free':>6s}")
    print(header)
    print("-" * len(header))
    total_ends = total_cells = total_free = 0
    for name in sorted(classes):
        ends = classes[name]
        rows = [first[end] for end in ends]
        cells = int(sum(row["hold_cells"] for row in rows))
        terms = [clock_terms(row) for row in rows]
        spares = {corner: [table[end]["slack"] - table[end]["hold_ps"] for end in ends]
                  for corner, table in tables.items()}
        free = sum(1 for index in range(len(ends))
                   if all(spares[corner][index] >= args.target for corner in tables))
        print(f"{name:18s} {len(ends):6d} {cells:6d} "
              f"{statistics.mean(row['hold_ps'] for row in rows):6.1f} "
              f"{statistics.mean(row['slack'] for row in rows):6.1f} "
              f"{statistics.mean(term[0] for term in terms):6.1f} "
              f"{statistics.mean(term[1] for term in terms):6.1f} "
              f"{statistics.mean(row['crpr'] for row in rows):6.1f} "
              + " ".join(f"{statistics.mean(spares[corner]):9.1f}" for corner in tables)
              + f" {free:6d}")
        total_ends += len(ends)
        total_cells += cells
        total_free += free
    print("-" * len(header))
    print(f"{'all':18s} {total_ends:6d} {total_cells:6d}" + " " * (len(header) - 38) + f"{total_free:6d}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
