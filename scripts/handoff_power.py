#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_power.py : power and static drop per rail from a sign-off run
# ----------------------------------------------------------------------------

import argparse
import datetime
import hashlib
import json
import os
import re
import sys

POWER_FIGURES = ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
                 "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw")
DROP = re.compile(r"^(-?[0-9.]+) % \(at most ([0-9.]+)\), (-?[0-9.]+) mV at (\S+) \((-?[0-9.]+), (-?[0-9.]+)\)")


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def fail(message):
    print("hand-off power: %s" % message)
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--run", required=True, help="folder of the level's sign-off run")
    parser.add_argument("--config", required=True)
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    path = os.path.join(args.run, "report.json")
    if not os.path.exists(path):
        fail("no sign-off run in %s. The power report takes its figures from that run of %s, "
             "so the run must come first." % (args.run, args.config))
    with open(path) as handle:
        report = json.load(handle)

    # A run of other files would give figures of another design.
    changed = [name for name, digest in report["inputs"].items()
               if not os.path.exists(name) or sha256(name) != digest]
    if changed:
        fail("%s of the inputs of the run in %s have changed since, first %s. Run it again."
             % (len(changed), args.run, ", ".join(changed[:5])))

    for name in ("power", "ir"):
        if name not in report["checks"]:
            fail("the run in %s has no %s check (not run: %s)" % (args.run, name, ", ".join(report["not_run"])))
    power = report["checks"]["power"]
    drop = report["checks"]["ir"]
    missing = [name for name in POWER_FIGURES if name not in power["figures"]]
    if missing:
        fail("the power check of %s gives no %s" % (args.run, ", ".join(missing)))

    rails = []
    for item in drop["items"]:
        if not item["name"].startswith("drop/"):
            continue
        match = DROP.match(item["text"])
        if not match:
            fail("unparsed drop item %s: '%s'" % (item["name"], item["text"]))
        rails.append((item["name"][5:], item["status"]) + match.groups())
    if not rails:
        fail("the ir check of %s names no rail" % args.run)

    workload = next((item["text"] for item in power["items"] if item["name"] == "total"), None)
    if workload is None:
        fail("the power check of %s has no total" % args.run)
    date = datetime.datetime.fromtimestamp(os.path.getmtime(path), datetime.timezone.utc)

    lines = ["%s power and static drop" % report["name"], ""]
    lines.append("Written by scripts/handoff_power.py from the sign-off run in %s" % args.run)
    lines.append("(%s, verdict %s, %s UTC)." % (args.config, report["verdict"], date.strftime("%Y-%m-%d %H:%M")))
    lines.append("Power check: %s, total %s." % (power["status"], workload))
    for note in power["notes"]:
        lines.append("Note: %s." % note)
    lines.append("")
    lines.append("%-24s %10s" % ("power figure", "mW"))
    for name in POWER_FIGURES:
        lines.append("%-24s %10.3f" % (name, power["figures"][name]["value"]))
    lines.append("")
    lines.append("The design has one supply, so this power is drawn from VDD and returns through VSS.")
    lines.append("")
    lines.append("IR check: %s." % drop["status"])
    for note in drop["notes"]:
        lines.append("Note: %s." % note)
    lines.append("")
    lines.append("%-6s %-6s %8s %9s %8s  %-28s %s" % ("rail", "status", "drop_%", "limit_%", "drop_mV", "worst at", "x, y (um)"))
    for rail, status, percent, limit, millivolts, where, x, y in rails:
        lines.append("%-6s %-6s %8s %9s %8s  %-28s %s, %s" % (rail, status, percent, limit, millivolts, where, x, y))

    with open(args.output, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("hand-off power: %s, %.1f mW, %s" % (report["name"], power["figures"]["power_mw"]["value"],
                                               ", ".join("%s %s%%" % (rail[0], rail[2]) for rail in rails)))


if __name__ == "__main__":
    main()
