#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# check_eco_frozen.py : ECO layout keeps the base macros and power grid
# ----------------------------------------------------------------------------

import argparse
import fnmatch
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER"}
SHAPES = {"RECT", "POLYGON", "VIA"}
# words after each net property, None for any number
NET_PROPERTIES = {"USE": 1, "SOURCE": 1, "WEIGHT": 1, "VOLTAGE": 1, "FIXEDBUMP": 0, "ORIGINAL": 1,
                  "PATTERN": 1, "ESTCAP": 1, "PROPERTY": None}
REQUIRED = {"UNITS", "DIEAREA", "COMPONENTS", "SPECIALNETS"}


# ---------------------------------------------------------------- reading

class Design:
    def __init__(self, path, macro_pattern):
        self.macro_pattern, self.macros, self.special_nets, self.vias, self.header = macro_pattern, {}, {}, {}, {}
        readers = {"VIAS": lambda words: self.vias.update({words[0]: " ".join(words[1:])}),
                   "COMPONENTS": self.read_component, "SPECIALNETS": self.read_special_net}
        section, statement = None, []
        with open(path) as handle:
            for number, line in enumerate(handle, 1):
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] in ("UNITS", "DIEAREA"):
                        self.header[words[0]] = " ".join(words)
                    elif words[0] in readers:
                        if words[0] in self.header or len(words) != 3 or not words[1].isdigit():
                            raise ValueError(f"line {number}, unexpected {words[0]} header")
                        section, expected, count = words[0], int(words[1]), 0
                        self.header[section] = line
                elif words == ["END", section]:
                    if statement or count != expected:
                        raise ValueError(f"line {number}, {count} statements in {section}, its header says {expected}")
                    section = None
                else:
                    if not statement:
                        if words[0] != "-":
                            raise ValueError(f"line {number}, unparsed line in {section}: {line.strip()}")
                        start = number
                    statement.extend(words)
                    if statement[-1] != ";":
                        continue
                    try:
                        readers[section](statement[1:-1])
                    except (IndexError, TypeError, ValueError) as error:
                        raise ValueError(f"line {start}, unparsed {section} statement ({error})")
                    count, statement = count + 1, []
        if section:
            raise ValueError(f"no END {section}")
        if REQUIRED - self.header.keys():
            raise ValueError(f"no {' or '.join(sorted(REQUIRED - self.header.keys()))}")

    def read_component(self, words):
        name, master = words[0], words[1]
        if not fnmatch.fnmatchcase(master, self.macro_pattern):
            return
        self.macros[name] = f"{master} UNPLACED"
        for index in range(2, len(words)):
            if words[index - 1] == "+" and words[index] in ("PLACED", "FIXED", "COVER"):
                status, bracket, x, y, close, orient = words[index:index + 6]
                if (bracket, close) != ("(", ")") or orient not in ORIENTS:
                    raise ValueError("bad placement")
                self.macros[name] = f"{master} {status} ( {int(x)} {int(y)} ) {orient}"

    def read_special_net(self, words):
        header, items, index = [], set(), 1
        while index < len(words):
            key = words[index + 1] if words[index] == "+" else None
            if words[index] == "(":
                close = words.index(")", index)
                header.append(" ".join(words[index:close + 1]))
                index = close + 1
            elif key in WIRING:
                index = self.read_wiring(words, index + 1, items)
            elif key in SHAPES or key in NET_PROPERTIES:
                end = next((plus for plus in range(index + 2, len(words)) if words[plus] == "+"), len(words))
                if NET_PROPERTIES.get(key) not in (None, end - index - 2):
                    raise ValueError(f"bad {key}")
                (items.add if key in SHAPES else header.append)(" ".join(words[index + 1:end]))
                index = end
            else:
                raise ValueError(f"unexpected {words[index]} {key or ''}")
        self.special_nets[words[0]] = (" ".join(sorted(header)), items)

    # Points written as * take the previous point's value, so they are
    # resolved before the wires are compared.
    def read_wiring(self, words, index, items):
        status, index = words[index], index + 1
        while True:
            layer, width, shape = words[index], int(words[index + 1]), ""
            index += 2
            while words[index:index + 1] == ["+"] and words[index + 1] in ("SHAPE", "STYLE"):
                shape += f" {words[index + 1]} {words[index + 2]}"
                index += 3
            wire, point, drawn = f"wire {status} {layer} {width}{shape}", None, False
            while index < len(words) and words[index] not in ("NEW", "+"):
                if words[index] == "(":
                    close = words.index(")", index)
                    values = words[index + 1:close]
                    if not 2 <= len(values) <= 3 or (point is None and "*" in values):
                        raise ValueError("bad point")
                    values[:2] = [old if new == "*" else str(int(new)) for new, old in zip(values, point or values)]
                    if point:
                        items.add(f"{wire} ( {' '.join(point)} ) ( {' '.join(values)} )")
                        drawn = True
                    point, index = values, close + 1
                elif point and words[index] in self.vias:
                    end = index + 1
                    end += end < len(words) and words[end] in ORIENTS
                    end += 7 * (words[end:end + 1] == ["DO"])
                    items.add(f"via {' '.join(words[index:end])} at ( {' '.join(point[:2])} ){shape}")
                    index, drawn = end, True
                else:
                    raise ValueError(f"{words[index]} is neither a point nor a via of VIAS")
            if not drawn:
                items.add(f"{wire} ( {' '.join(point)} )")
            if index >= len(words) or words[index] == "+":
                return index
            index += 1


# ---------------------------------------------------------------- comparison

def differ(kind, base, eco, change):
    failures = []
    for name in sorted(base.keys() | eco.keys()):
        if name not in base or name not in eco:
            failures.append(f"{kind} {name}: {'missing' if name in base else 'added'} in ECO")
        elif base[name] != eco[name]:
            failures.append(f"{kind} {name}: {change}, '{base[name]}' in base, '{eco[name]}' in ECO")
    return failures


def compare(base, eco):
    used = {item.split()[1] for _, items in base.special_nets.values() for item in items if item.startswith("via ")}
    failures = differ("header", {key: base.header[key] for key in ("UNITS", "DIEAREA")},
                      {key: eco.header[key] for key in ("UNITS", "DIEAREA")}, "changed")
    failures += differ("via", {name: base.vias[name] for name in used},
                       {name: eco.vias[name] for name in used if name in eco.vias}, "redefined")
    failures += differ("macro", base.macros, eco.macros, "moved")
    failures += differ("special net", {name: net[0] for name, net in base.special_nets.items()},
                       {name: net[0] for name, net in eco.special_nets.items()}, "connections or properties differ")

    for name in sorted(base.special_nets.keys() & eco.special_nets.keys()):
        old, new = base.special_nets[name][1], eco.special_nets[name][1]
        missing, added = sorted(old - new), sorted(new - old)
        failures += [f"special net {name}: missing {item}" for item in missing[:5]]
        failures += [f"special net {name}: added {item}" for item in added[:5]]
        if missing or added:
            failures.append(f"special net {name}: {len(missing)} wires and vias missing in ECO, {len(added)} added")
    return failures


def fail(message, failures=()):
    print("\n".join([*failures, f"FAIL eco frozen: {message}"]))
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("base")
    parser.add_argument("eco")
    parser.add_argument("--macro-pattern", default="fakeram_*")
    options = parser.parse_args()

    designs = []
    for label, path in (("base", options.base), ("ECO", options.eco)):
        try:
            designs.append(Design(path, options.macro_pattern))
        except (OSError, ValueError) as error:
            fail(f"cannot read {label} DEF {path}, {error}")
    base, eco = designs

    # A base without macros or grid means a wrong file or pattern.
    if not base.macros or not base.special_nets:
        fail(f"{options.base} holds {len(base.macros)} macros matching "
             f"'{options.macro_pattern}' and {len(base.special_nets)} special nets")

    failures = compare(base, eco)
    if failures:
        fail(f"base and ECO differ, {len(failures)} lines above", failures)
    shapes = sum(len(items) for _, items in base.special_nets.values())
    print(f"PASS eco frozen: {len(base.macros)} macros, {len(base.special_nets)} special nets, "
          f"{shapes} wires and vias unchanged")


if __name__ == "__main__":
    main()
