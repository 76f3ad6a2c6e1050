#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# handoff_config.py : modes, constraints and port budgets of a level
# ----------------------------------------------------------------------------

import argparse
import os
import re
import shutil
import sys
import tomllib

SOURCED = re.compile(r"^\s*source\s+\[file join \[file dirname \[info script\]\]\s+(\S+)\]", re.M)


def load(path):
    """The configuration with its included files, the included ones first."""
    with open(path, "rb") as handle:
        config = tomllib.load(handle)
    parts = []
    included = config.get("include", [])
    for name in [included] if isinstance(included, str) else included:
        parts.extend(load(name))
    parts.append(config)
    return parts


def mode_files(parts, mode):
    for config in parts:
        for entry in config.get("mode", []):
            if entry["name"] == mode:
                return entry["sdc"]
    raise SystemExit("no mode %s in the configuration" % mode)


def sourced(path):
    """The constraint files that a file sources beside itself, depth first."""
    with open(path) as handle:
        names = SOURCED.findall(handle.read())
    found = []
    for name in names:
        other = os.path.join(os.path.dirname(path), name)
        found.append(other)
        found.extend(sourced(other))
    return found


def port_budgets(parts, mode):
    rows = []
    for config in parts:
        for entry in config.get("timing", {}).get("port", []):
            if "input_ns" not in entry and "output_ns" not in entry:
                continue
            if mode not in entry.get("modes", [mode]):
                continue
            names = entry["name"]
            rows.append({
                "names": [names] if isinstance(names, str) else names,
                "input": entry.get("input_ns", []),
                "output": entry.get("output_ns", []),
                "optional": int(entry.get("optional", False)),
            })
    return rows


def tcl_list(values):
    return "{%s}" % " ".join("{%s}" % value if isinstance(value, str) else repr(value) for value in values)


def write_mode(parts, config, mode, output):
    rows = port_budgets(parts, mode)
    if not rows:
        raise SystemExit("no port budget names mode %s in %s" % (mode, config))
    with open(output, "w") as handle:
        handle.write("# mode %s of %s, written by handoff_config.py\n" % (mode, config))
        handle.write("set sdc_files %s\n" % tcl_list(mode_files(parts, mode)))
        handle.write("set port_budgets {\n")
        for row in rows:
            handle.write("  {names %s input %s output %s optional %d}\n" % (
                tcl_list(row["names"]), tcl_list(row["input"]), tcl_list(row["output"]), row["optional"]))
        handle.write("}\n")


def copy_sources(parts, folder, output):
    """Every mode's constraint files and the files they source, copied flat."""
    files = []
    for config in parts:
        for entry in config.get("mode", []):
            for path in entry["sdc"]:
                files.extend([path] + sourced(path))
    files = sorted(set(os.path.normpath(path) for path in files))
    names = [os.path.basename(path) for path in files]
    if len(set(names)) != len(names):
        raise SystemExit("two constraint files share a name: %s" % " ".join(files))
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    with open(output, "w") as handle:
        for path in files:
            shutil.copyfile(path, os.path.join(folder, os.path.basename(path)))
            handle.write("sdc/%s=%s\n" % (os.path.basename(path), path))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("action", choices=("mode", "sources"))
    parser.add_argument("config")
    parser.add_argument("--mode")
    parser.add_argument("--copy-to")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()
    parts = load(args.config)

    if args.action == "mode":
        write_mode(parts, args.config, args.mode, args.output)
    else:
        copy_sources(parts, args.copy_to, args.output)


if __name__ == "__main__":
    sys.exit(main())
