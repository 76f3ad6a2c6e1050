#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_manifest.py : checksums, commit and runs of one hand-off revision
# ----------------------------------------------------------------------------

import argparse
import datetime
import fnmatch
import hashlib
import json
import os
import re
import subprocess
import sys

WRITERS = [
    ("*/timing/*.rpt", "scripts/handoff_timing.tcl"),
    ("*/pin_order.txt", "scripts/handoff_pins.py"),
    ("*/power.txt", "scripts/handoff_power.py"),
    ("DIFFERENCES.txt", "scripts/handoff_differences.py"),
]


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def commit():
    head = subprocess.run(["git", "rev-parse", "HEAD"], capture_output=True, text=True, check=True).stdout.strip()
    changes = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no"],
                             capture_output=True, text=True, check=True).stdout.strip()
    return head, bool(changes)


def run_line(folder):
    """Verdict and date of a sign-off run, with its checks counted by status."""
    path = os.path.join(folder, "report.json")
    if not os.path.exists(path):
        raise SystemExit("no sign-off run in %s" % folder)
    with open(path) as handle:
        report = json.load(handle)
    counts = {}
    for check in report["checks"].values():
        counts[check["status"]] = counts.get(check["status"], 0) + 1
    date = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)
    statuses = ", ".join("%d %s" % (count, status) for status, count in sorted(counts.items()))
    return "%-8s %s  (%s)" % (report["verdict"], date.strftime("%Y-%m-%d %H:%M"), statuses)


def group_instances(netlist, module):
    with open(netlist) as handle:
        text = handle.read()
    return re.findall(r"^\s*%s\s+\\?(\S+)\s*\(" % re.escape(module), text, re.M)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--revision", required=True)
    parser.add_argument("--run", action="append", default=[], help="LEVEL=FOLDER of its sign-off run")
    parser.add_argument("--source", action="append", default=[], help="FILE=SOURCE of a copied file")
    parser.add_argument("--source-file", action="append", default=[], help="LEVEL=LIST of FILE=SOURCE lines")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    sources = dict(entry.split("=", 1) for entry in args.source)
    for entry in args.source_file:
        level, path = entry.split("=", 1)
        with open(path) as handle:
            for line in handle:
                copy, origin = line.strip().split("=", 1)
                sources[os.path.join(level, copy)] = origin
    files = []
    for root, _dirs, names in os.walk(args.folder):
        for name in names:
            relative = os.path.relpath(os.path.join(root, name), args.folder)
            if relative == os.path.basename(args.output):
                continue
            origin = sources.get(relative)
            if origin is None:
                origin = next((writer for pattern, writer in WRITERS if fnmatch.fnmatchcase(relative, pattern)), None)
            if origin is None:
                raise SystemExit("%s: no source or writer is known for it" % relative)
            files.append((relative, origin))
    missing = sorted(set(sources) - set(relative for relative, _origin in files))
    if missing:
        raise SystemExit("copies missing from %s: %s" % (args.folder, ", ".join(missing)))
    files.sort()

    head, dirty = commit()
    title = "Twiner-UFT hand-off, %s revision" % {"eco": "ECO"}.get(args.revision, args.revision)
    lines = [title, "=" * len(title), ""]
    lines.append("This folder holds the GDS, netlists, parasitics, constraints, timing reports, pin")
    lines.append("order and power of uft_group and uft_top, with the group's abstract and timing views.")
    lines.append("scripts/handoff_manifest.py wrote this list from the work tree of the commit")
    lines.append("%s%s." % (head, ", which had changes to tracked files (dirty)" if dirty else ""))

    lines += ["", "1 Sign-off runs", "---------------", ""]
    lines.append("The power reports and the layouts were judged by the following runs.")
    lines.append("")
    lines.append("%-10s %-32s %s" % ("level", "run folder", "verdict, date (UTC) and checks"))
    for entry in args.run:
        level, folder = entry.split("=", 1)
        lines.append("%-10s %-32s %s" % (level, folder, run_line(folder)))

    lines += ["", "2 Groups in the top", "-------------------", ""]
    instances = group_instances(os.path.join(args.folder, "uft_top/6_final.v"), "uft_group")
    if not instances:
        raise SystemExit("uft_top/6_final.v places no uft_group")
    lines.append("uft_top/uft_group.v is the group's final netlist. The instances of uft_top that use")
    lines.append("it are %s. The top's timing reads the group's Liberty view in its place." % ", ".join(instances))

    lines += ["", "3 Constraints", "-------------", ""]
    lines.append("The SDC files in each sdc/ folder are those that the sign-off configuration lists for")
    lines.append("each mode, with the files that they source. They also source /opt/signoff/sdc.tcl of")
    lines.append("the sign-off command for at_mean_arrival, which is not part of the hand-off.")

    lines += ["", "4 Files", "-------", ""]
    lines.append("Every file of the folder is listed with its checksum and the file or script it came from.")
    lines.append("")
    width = max(len(relative) for relative, _origin in files)
    lines.append("%-64s %12s  %-*s  %s" % ("sha256", "bytes", width, "file", "from"))
    for relative, origin in files:
        path = os.path.join(args.folder, relative)
        lines.append("%s %12d  %-*s  %s" % (sha256(path), os.path.getsize(path), width, relative, origin))

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("%s: %d files, commit %s%s" % (args.output, len(files), head[:12], " (dirty)" if dirty else ""))


if __name__ == "__main__":
    sys.exit(main())
