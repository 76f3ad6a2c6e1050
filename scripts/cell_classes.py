#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_classes.py : placed and routed cells of each level by class
# ----------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "scripts"))
from check_targets import ESTIMATE_ALL, ESTIMATES

# ---------------------------------------------------------------- classes

CLASSES = ["macros", "registers", "clock gates", "clock tree", "hold cells", "repair buffers",
           "rebuilt logic", "port buffers", "scan enable", "spares", "ties", "logic", "taps",
           "fill and decap"]
NOT_CELLS = {"macros", "taps", "fill and decap"}

# Names that the place-and-route steps and the flow's own scripts give the
# cells they add. A rule with a kind only takes masters of that kind.
NAME_RULES = [
    ("hold cells", re.compile(r"^(hold|hold_fix)\d+$"), "buffer"),
    ("repair buffers", re.compile(r"^(rebuffer|split|wire|max_cap|max_length|load_slew)\d+$"), "buffer"),
    ("rebuilt logic", re.compile(r"^remap\d+$"), "logic"),
    ("port buffers", re.compile(r"^(port_buffer_|input|output)\d+$"), "buffer"),
    ("scan enable", re.compile(r"^scan_en_l\d+_\d+$"), "buffer"),
]
TREE_NAME = re.compile(r"^(clkbuf_|sram_clock_buffer_)")
LOAD_NAME = re.compile(r"^clkload\d+$")
SPARE_NAME = re.compile(r"^spare_")

# Synthesis names its own cells by number, or keeps the RTL's instance and
# register names, which hold a dot or a dollar sign.
SYNTHESIS_NAME = re.compile(r"^(.*\.)?_\d+_$|[.$]")

LEF_FILL = {"SPACER"}
LEF_TAP = {"WELLTAP"}
LEF_TIE = {"TIEHIGH", "TIELOW"}


# ---------------------------------------------------------------- libraries

class Library:
    def __init__(self, lef_paths, liberty_paths):
        self.size = {}
        self.kind = {}
        self.outputs = {}
        self.inputs = {}
        for path in lef_paths:
            self.read_lef(path)
        self.sequential = set()
        self.gates = set()
        self.gate_clock = {}
        self.function = {}
        self.liberty = set()
        for path in liberty_paths:
            self.read_liberty(path)

    def read_lef(self, path):
        macro = pin = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) > 1:
                    macro, pin = words[1], None
                    self.kind[macro] = ("CORE",)
                    self.outputs[macro] = set()
                    self.inputs[macro] = set()
                elif macro is None:
                    continue
                elif words[0] == "CLASS" and pin is None:
                    self.kind[macro] = tuple(word for word in words[1:] if word != ";")
                elif words[0] == "SIZE" and len(words) >= 4:
                    self.size[macro] = float(words[1]) * float(words[3])
                elif words[0] == "PIN" and len(words) > 1:
                    pin = words[1]
                elif words[0] == "DIRECTION" and pin:
                    (self.outputs if words[1] == "OUTPUT" else self.inputs)[macro].add(pin)
                elif words[0] == "END" and len(words) > 1:
                    if words[1] == pin:
                        pin = None
                    elif words[1] == macro:
                        macro = None

    def read_liberty(self, path):
        opener = gzip.open if path.endswith(".gz") else open
        cell = pin = None
        group = re.compile(r"^\s*(cell|pin|ff|latch|statetable|clock_gating_integrated_cell)\s*[(:]\s*\"?([^\"),;]*)")
        attribute = re.compile(r"^\s*(function|clock_gate_clock_pin)\s*:\s*\"?([^\";]*)")
        with opener(path, "rt") as handle:
            for line in handle:
                found = group.match(line)
                if found:
                    kind, name = found.group(1), found.group(2).strip()
                    if kind == "cell":
                        cell, pin = name, None
                        self.liberty.add(cell)
                        self.function.setdefault(cell, [])
                    elif kind == "pin":
                        pin = name
                    elif kind == "clock_gating_integrated_cell":
                        self.gates.add(cell)
                    else:
                        self.sequential.add(cell)
                    continue
                found = attribute.match(line)
                if not found or cell is None:
                    continue
                key, value = found.group(1), found.group(2).strip()
                if key == "function" and pin:
                    self.function[cell].append(value)
                elif key == "clock_gate_clock_pin" and value == "true":
                    self.gate_clock[cell] = pin

    def is_block(self, master):
        return self.kind.get(master, ("",))[0] in ("BLOCK", "PAD", "RING", "COVER")

    def subclass(self, master):
        kind = self.kind.get(master, ())
        return kind[1] if len(kind) > 1 else ""

    def is_combinational(self, master):
        return (master in self.liberty and master not in self.sequential and master not in self.gates
                and not self.subclass(master))

    def is_buffer(self, master):
        # A buffer's or inverter's one function names one input, perhaps negated.
        functions = self.function.get(master, [])
        inputs = self.inputs.get(master, set())
        return (self.is_combinational(master) and len(functions) == 1
                and re.sub(r"[()!\s]", "", functions[0]) in inputs)


# ---------------------------------------------------------------- layout

class Layout:
    def __init__(self, path):
        self.path = path
        self.components = {}
        self.declared = None
        self.connections = {}
        self.clock_nets = set()
        self.port_nets = {}
        self.read(path)

    def read(self, path):
        section = None
        net = None
        head = False
        cut = re.compile(r"\+ (ROUTED|FIXED|COVER|NOSHIELD|SHIELD)\b")
        pair = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "COMPONENTS":
                        section = "COMPONENTS"
                        self.declared = int(words[1])
                    elif words[0] == "NETS":
                        section = "NETS"
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    section = None
                    continue
                if section == "COMPONENTS":
                    if words[0] == "-":
                        if len(words) < 3:
                            raise SystemExit("FAIL %s: component line without a master: %s" % (path, line.strip()))
                        self.components[words[1]] = words[2]
                    elif words[0] != "+":
                        raise SystemExit("FAIL %s: unparsed component line: %s" % (path, line.strip()))
                    continue

                # Connections come ahead of the wiring, which also holds
                # pairs in parentheses.
                if words[0] == "-":
                    net, head = words[1], True
                    self.connections[net] = []
                if "+ USE CLOCK" in line:
                    self.clock_nets.add(net)
                if head:
                    text = line
                    wiring = cut.search(line)
                    if wiring:
                        text, head = line[:wiring.start()], False
                    for instance, pin in pair.findall(text):
                        if instance == "PIN":
                            self.port_nets[pin] = net
                        else:
                            self.connections[net].append((instance, pin))
                if words[-1] == ";":
                    head = False
        if self.declared is None:
            raise SystemExit("FAIL %s has no COMPONENTS section" % path)
        if self.declared != len(self.components):
            raise SystemExit("FAIL %s declares %d components and lists %d"
                             % (path, self.declared, len(self.components)))


# ---------------------------------------------------------------- clock nets

def clock_network(layout, library, ports):
    # Clock nets are those marked so and those reached from the clock ports
    # through buffers, inverters and the clock pins of clock gates.
    found = [layout.port_nets[port] for port in ports if port in layout.port_nets]
    found += sorted(layout.clock_nets)
    nets = set(found)
    driven = {}
    for net, pins in layout.connections.items():
        for instance, pin in pins:
            master = layout.components.get(instance)
            if master and pin in library.outputs.get(master, ()):
                driven[instance] = net
    while found:
        net = found.pop()
        for instance, pin in layout.connections.get(net, []):
            master = layout.components.get(instance)
            passes = library.is_buffer(master) or (master in library.gates and library.gate_clock.get(master) == pin)
            output = driven.get(instance)
            if passes and output and output not in nets:
                nets.add(output)
                found.append(output)
    tree = {instance for instance, net in driven.items()
            if net in nets and library.is_buffer(layout.components[instance])}
    return tree


# ---------------------------------------------------------------- classing

def classify(layout, library, partitions, clock_ports):
    present = [port for port in clock_ports if port in layout.port_nets]
    if not present:
        raise SystemExit("FAIL %s has none of the clock ports %s" % (layout.path, " ".join(clock_ports)))
    tree = clock_network(layout, library, present)
    classes = {name: [] for name in CLASSES + ["partitions"]}
    problems = []
    tree_by_net_only = 0

    for instance, master in layout.components.items():
        if master in partitions:
            classes["partitions"].append(instance)
            continue
        subclass = library.subclass(master)
        if library.is_block(master):
            found = "macros"
        elif subclass in LEF_TAP:
            found = "taps"
        elif subclass in LEF_FILL:
            found = "fill and decap"
        elif master in library.gates:
            found = "clock gates"
        elif master in library.sequential:
            found = "registers"
        elif SPARE_NAME.match(instance):
            found = "spares"
        elif subclass in LEF_TIE:
            found = "ties"
        elif instance in tree:
            found = "clock tree"
            tree_by_net_only += not TREE_NAME.match(instance)
        elif LOAD_NAME.match(instance) and library.is_buffer(master):
            found = "clock tree"
        elif TREE_NAME.match(instance):
            problems.append("%s (%s): named as a clock tree cell but drives no clock net" % (instance, master))
            continue
        else:
            found = None
            for name, pattern, kind in NAME_RULES:
                if pattern.match(instance):
                    found = name
                    fits = library.is_buffer(master) if kind == "buffer" else library.is_combinational(master)
                    if not fits:
                        problems.append("%s (%s): named as %s, but the master is no %s" % (instance, master, name, kind))
                        found = ""
                    break
            if found == "":
                continue
            if found is None:
                if not library.is_combinational(master):
                    problems.append("%s (%s): no rule fits and the master is no combinational library cell"
                                    % (instance, master))
                    continue
                if library.is_buffer(master) and not SYNTHESIS_NAME.search(instance):
                    problems.append("%s (%s): a buffer that no rule names and synthesis did not make"
                                    % (instance, master))
                    continue
                found = "logic"
        if master not in library.size:
            problems.append("%s (%s): no LEF size" % (instance, master))
            continue
        classes[found].append(instance)

    if problems:
        for line in problems[:20]:
            print("FAIL %s: %s" % (layout.path, line))
        raise SystemExit("FAIL %s: instances without a class: %d" % (layout.path, len(problems)))

    counts = {name: len(members) for name, members in classes.items()}
    areas = {name: sum(library.size.get(layout.components[instance], 0.0) for instance in members)
             for name, members in classes.items()}
    return counts, areas, tree_by_net_only


# ---------------------------------------------------------------- tables

def cells(counts):
    return sum(count for name, count in counts.items() if name not in NOT_CELLS and name != "partitions")


def print_table(title, stages):
    widths = "%-16s" + " %8s %7s %10s" * len(stages)
    header = ["class"]
    for label, _, _ in stages:
        header += ["count", "share", "area um2"]
    if len(stages) == 2:
        widths += " %8s"
        header.append("added")
    rule = "-" * len(widths % tuple(header))
    print(title)
    print("  ".join(label for label, _, _ in stages) if len(stages) > 1 else stages[0][0])
    print(rule)
    print(widths % tuple(header))
    print(rule)
    rows = CLASSES + (["partitions"] if any(counts["partitions"] for _, counts, _ in stages) else [])
    for name in rows:
        line = [name]
        for _, counts, areas in stages:
            total = cells(counts)
            share = "" if name in NOT_CELLS or name == "partitions" or not total else \
                "%.1f%%" % (100.0 * counts[name] / total)
            area = "" if name == "partitions" else "%.2f" % areas[name]
            line += ["{:,}".format(counts[name]), share, area]
        if len(stages) == 2:
            line.append("{:+,}".format(stages[1][1][name] - stages[0][1][name]))
        print(widths % tuple(line))
    print(rule)
    line = ["cells"]
    for _, counts, areas in stages:
        line += ["{:,}".format(cells(counts)), "100.0%",
                 "%.2f" % sum(area for name, area in areas.items() if name not in NOT_CELLS)]
    if len(stages) == 2:
        line.append("{:+,}".format(cells(stages[1][1]) - cells(stages[0][1])))
    print(widths % tuple(line))
    print(rule)
    print()


# ---------------------------------------------------------------- main

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs="+", action="append", required=True, metavar=("NAME", "DEF"),
                        help="a level's name and its DEF files, one a stage, in the same order at every level")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--clock-port", nargs="+", required=True)
    args = parser.parse_args()

    for path in args.lef + args.liberty + [path for level in args.level for path in level[1:]]:
        if not os.path.isfile(path):
            raise SystemExit("FAIL missing input %s" % path)
    if any(len(level) < 2 for level in args.level):
        raise SystemExit("FAIL a level needs a name and at least one DEF")
    stage_count = len(args.level[0]) - 1
    if any(len(level) - 1 != stage_count for level in args.level):
        raise SystemExit("FAIL every level needs the same stages")

    library = Library(args.lef, args.liberty)
    partitions = {level[0] for level in args.level}
    results = {}
    for level in args.level:
        name = level[0]
        results[name] = []
        for path in level[1:]:
            layout = Layout(path)
            counts, areas, by_net = classify(layout, library, partitions, args.clock_port)
            label = os.path.basename(path)
            results[name].append((label, counts, areas, layout))
            if by_net:
                print("NOTE %s: %d clock tree cells were found by their net alone" % (path, by_net))
        print_table(name, [(label, counts, areas) for label, counts, areas, _ in results[name]])

    # The design holds each partition as often as the other levels place it.
    if len(results) > 1:
        stages = []
        for index in range(stage_count):
            counts = {name: 0 for name in CLASSES + ["partitions"]}
            areas = {name: 0.0 for name in CLASSES + ["partitions"]}
            copies = {}
            for entries in results.values():
                for master in entries[index][3].components.values():
                    if master in partitions:
                        copies[master] = copies.get(master, 0) + 1
            parts = []
            for name, entries in results.items():
                _, level_counts, level_areas, _ = entries[index]
                times = copies.get(name, 1)
                parts.append("%s%s" % ("%d x " % times if times > 1 else "", name))
                for key in CLASSES:
                    counts[key] += times * level_counts[key]
                    areas[key] += times * level_areas[key]
            label = "%s (%s)" % (os.path.splitext(results[args.level[0][0]][index][0])[0], " + ".join(parts))
            stages.append((label, counts, areas))
        print_table("design", stages)
        for label, counts, _ in stages:
            print("design cells %s: %d, %.2f times the estimate of %d"
                  % (label, cells(counts), cells(counts) / ESTIMATE_ALL, ESTIMATE_ALL))
    for name, entries in results.items():
        if name in ESTIMATES:
            for label, counts, _, _ in entries:
                print("%s cells %s: %d, %.2f times the estimate of %d" % (name, label, cells(counts),
                                                                          cells(counts) / ESTIMATES[name],
                                                                          ESTIMATES[name]))


if __name__ == "__main__":
    main()
