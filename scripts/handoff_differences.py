#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_differences.py : files of the ECO hand-off that differ from the base
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import hashlib
import os
import sys

# Every file kind of a revision, whether the ECO must change it, and why.
# The first pattern that matches a path binds.
KINDS = [
    ("uft_group/6_final.gds", True,
     "The ECO adds, moves and resizes cells of the group and reroutes their nets."),
    ("uft_group/6_final.v", True,
     "The group's netlist holds the ECO's cells."),
    ("uft_group/6_final_*.spef", True,
     "The nets that the ECO rerouted give other parasitics."),
    ("uft_group/uft_group.lef", False,
     "The ECO keeps the group's outline, pins, blocked layers and the metal at its edges."),
    ("uft_group/uft_group_*.lib", True,
     "The ECO's cells and wires change the timing arcs at the group's ports."),
    ("uft_top/6_final.gds", True,
     "The top's GDS holds the ECO group's layout in each of its four places."),
    ("uft_top/6_final.v", False,
     "The ECO changes only the inside of the groups, so the top's netlist is the base's."),
    ("uft_top/6_final_*.spef", False,
     "The top's wires are the base's."),
    ("uft_top/uft_group.v", True,
     "The groups of the top are the ECO's."),
    ("*/sdc/*.sdc", False,
     "The ECO changes no constraint."),
    ("uft_group/timing/*.rpt", True,
     "The reports time the ECO's netlist and parasitics."),
    ("uft_top/timing/*.rpt", True,
     "The reports time the top with the ECO group's timing view."),
    ("*/pin_order.txt", False,
     "The ECO keeps every pin where the base placed it."),
    ("*/power.txt", True,
     "Each revision has a sign-off run of its own."),
]

SKIPPED = ("MANIFEST.txt", "DIFFERENCES.txt")


def checksums(folder):
    sums = {}
    for root, _dirs, files in os.walk(folder):
        for name in files:
            path = os.path.join(root, name)
            relative = os.path.relpath(path, folder)
            if relative in SKIPPED:
                continue
            digest = hashlib.sha256()
            with open(path, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
            sums[relative] = digest.hexdigest()
    return sums


def kind_of(path):
    for pattern, differs, reason in KINDS:
        if fnmatch.fnmatchcase(path, pattern):
            return pattern, differs, reason
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--eco", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    base = checksums(args.base)
    eco = checksums(args.eco)
    problems = []
    for path in sorted(set(base) ^ set(eco)):
        problems.append("%s is in one revision only" % path)
    rows = []
    for path in sorted(set(base) & set(eco)):
        kind = kind_of(path)
        if kind is None:
            problems.append("%s is of no kind in the table" % path)
            continue
        pattern, expected, reason = kind
        differs = base[path] != eco[path]
        if differs != expected:
            problems.append("%s %s, but the table says it %s" % (
                path, "differs" if differs else "is the same", "differs" if expected else "is the same"))
        rows.append((path, differs, reason))
    if problems:
        for problem in problems:
            print("hand-off differences: %s" % problem)
        return 1

    width = max(len(path) for path, _differs, _reason in rows)
    lines = ["ECO revision against the base", "=" * 29, ""]
    lines.append("This folder holds the hand-off of the static-first ECO. Each file is compared with the")
    lines.append("file of the same name in the base revision's folder by its sha256 checksum. The reason")
    lines.append("for each result is given by the kind of file, and scripts/handoff_differences.py, which")
    lines.append("wrote this list, fails when a result and the reason for its kind disagree.")
    sections = (("1 Files that differ", True, "The following files differ from the base."),
                ("2 Files that are the same", False, "The following files equal the base's."))
    for title, wanted, sentence in sections:
        lines += ["", title, "-" * len(title), "", sentence, ""]
        lines.append("%-*s  %s" % (width, "file", "reason"))
        lines += ["%-*s  %s" % (width, path, reason) for path, differs, reason in rows if differs == wanted]
    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("hand-off differences: %d of %d files differ, as the table expects" % (
        sum(1 for row in rows if row[1]), len(rows)))
    return 0


if __name__ == "__main__":
    sys.exit(main())
