#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# cell_models.py : functional Verilog cell models from Liberty
# ----------------------------------------------------------------------------

import argparse
import gzip
import os
import re
import sys

PHYSICAL_ONLY = re.compile(r"^(TAPCELL|FILLER|DECAP)")
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+\\?\S+\s*\(", re.M)
MODULE = re.compile(r"^\s*module\s+\\?([\w$]+)", re.M)
PIN_KEYS = ("direction", "function", "clock_gate_clock_pin", "clock_gate_enable_pin",
            "clock_gate_test_pin", "clock_gate_out_pin")
TOKEN = re.compile(r"\s*(?:([A-Za-z_]\w*)|([01])|(.))")


class ModelError(Exception):
    pass


# ---------------------------------------------------------------- Liberty

def open_text(path):
    return gzip.open(path, "rt") if path.endswith(".gz") else open(path)


def read_cells(paths, wanted):
    """Pins, functions and state groups of the wanted cells."""
    cells = {}
    for path in paths:
        with open_text(path) as handle:
            stack = []
            cell = None
            for line in handle:
                text = line.strip()
                closes = re.sub(r'"[^"]*"', "", text).count("}")
                group = re.match(r"^(\w+)\s*\(([^)]*)\)\s*\{", text)
                if group:
                    kind, name = group.group(1), group.group(2).strip().strip('"')
                    stack.append((kind, name))
                    if kind == "cell" and len(stack) == 1 + depth_of_library(stack):
                        cell = {"pins": {}, "state": None} if name in wanted and name not in cells else None
                        if cell is not None:
                            cells[name] = cell
                    elif cell is not None and kind == "pin" and len(stack) == 3:
                        cell["pins"][name] = {}
                    elif cell is not None and kind in ("ff", "latch"):
                        cell["state"] = {"kind": kind, "vars": [word.strip() for word in name.split(",")]}
                    elif cell is not None and kind == "statetable":
                        cell["statetable"] = True
                elif cell is not None and stack:
                    read_attribute(cell, stack, text)
                for _ in range(closes):
                    if stack and stack.pop()[0] == "cell":
                        cell = None
    return cells


def read_attribute(cell, stack, text):
    attribute = re.match(r'^(\w+)\s*:\s*"?([^";]*)"?\s*;', text)
    if not attribute:
        return
    key, value = attribute.group(1), attribute.group(2).strip()
    kind, name = stack[-1]
    if kind == "pin" and len(stack) == 3 and key in PIN_KEYS:
        cell["pins"][name][key] = value
    elif kind in ("ff", "latch") and len(stack) == 3:
        cell["state"][key] = value
    elif kind == "cell" and key == "clock_gating_integrated_cell":
        cell["gating"] = value


def depth_of_library(stack):
    return 1 if stack and stack[0][0] == "library" else 0


# ---------------------------------------------------------------- functions

def to_verilog(expression):
    """Liberty Boolean function to a Verilog expression."""
    tokens = []
    for name, constant, other in TOKEN.findall(expression):
        if name:
            tokens.append(("name", name))
        elif constant:
            tokens.append(("name", "1'b" + constant))
        elif other.strip():
            tokens.append(("op", other))
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else (None, None)

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def primary():
        kind, value = take() if position < len(tokens) else (None, None)
        if kind == "op" and value == "!":
            result = "~" + primary()
        elif kind == "op" and value == "(":
            result = "(" + either() + ")"
            if take() != ("op", ")"):
                raise ModelError("unbalanced '%s'" % expression)
        elif kind == "name":
            result = value
        else:
            raise ModelError("cannot read '%s'" % expression)
        while peek() == ("op", "'"):
            take()
            result = "~" + result
        return result

    def both():
        terms = [primary()]
        while True:
            kind, value = peek()
            if kind == "op" and value in ("*", "&"):
                take()
                terms.append(primary())
            elif kind == "name" or (kind == "op" and value in ("!", "(")):
                terms.append(primary())
            else:
                return "(" + " & ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def exclusive():
        terms = [both()]
        while peek() == ("op", "^"):
            take()
            terms.append(both())
        return "(" + " ^ ".join(terms) + ")" if len(terms) > 1 else terms[0]

    def either():
        terms = [exclusive()]
        while peek() in (("op", "+"), ("op", "|")):
            take()
            terms.append(exclusive())
        return "(" + " | ".join(terms) + ")" if len(terms) > 1 else terms[0]

    result = either()
    if position != len(tokens):
        raise ModelError("trailing text in '%s'" % expression)
    return result


# ---------------------------------------------------------------- models

def model(name, cell):
    pins = cell["pins"]
    ports = [pin for pin, info in pins.items() if info.get("direction") in ("input", "output")]
    lines = ["module %s (%s);" % (name, ", ".join(ports))]
    for pin in ports:
        lines.append("  %s %s;" % (pins[pin]["direction"], pin))

    state = cell.get("state")
    if cell.get("gating"):
        lines += gate_model(name, cell)
    elif cell.get("statetable"):
        raise ModelError("%s has a state table and no model" % name)
    elif state and state["kind"] == "ff":
        lines += flop_model(state)
    elif state and state["kind"] == "latch":
        lines += latch_model(state)

    for pin in ports:
        info = pins[pin]
        if info["direction"] == "output" and not cell.get("gating"):
            if "function" not in info:
                raise ModelError("%s/%s has no function" % (name, pin))
            lines.append("  assign %s = %s;" % (pin, to_verilog(info["function"])))
    lines.append("endmodule")
    return "\n".join(lines)


def flop_model(state):
    true_var, false_var = state["vars"]
    lines = ["  reg %s;" % true_var, "  wire %s = ~%s;" % (false_var, true_var)]
    clock = to_verilog(state["clocked_on"])
    events = ["posedge clock_event"]
    lines.append("  wire clock_event = %s;" % clock)
    branches = []
    if "clear" in state:
        lines.append("  wire clear_event = %s;" % to_verilog(state["clear"]))
        events.append("posedge clear_event")
    if "preset" in state:
        lines.append("  wire preset_event = %s;" % to_verilog(state["preset"]))
        events.append("posedge preset_event")
    if "clear" in state and "preset" in state:
        both_value = {"L": "1'b0", "H": "1'b1", "X": "1'bx", "N": true_var, "T": "~" + true_var}
        value = both_value.get(state.get("clear_preset_var1", "X"), "1'bx")
        branches.append("if (clear_event && preset_event) %s <= %s;" % (true_var, value))
    if "clear" in state:
        branches.append("if (clear_event) %s <= 1'b0;" % true_var)
    if "preset" in state:
        branches.append("if (preset_event) %s <= 1'b1;" % true_var)
    branches.append("%s <= %s;" % (true_var, to_verilog(state["next_state"])))
    lines.append("  always @(%s)" % " or ".join(events))
    lines.append("    " + "\n    else ".join(branches))
    return lines


def latch_model(state):
    true_var, false_var = state["vars"]
    return ["  reg %s;" % true_var,
            "  wire %s = ~%s;" % (false_var, true_var),
            "  always @*",
            "    if (%s) %s = %s;" % (to_verilog(state["enable"]), true_var, to_verilog(state["data_in"]))]


def gate_model(name, cell):
    # The enable latch is written with a blocking assignment, so the gated
    # clock rises in the same scheduling region as an ungated one and the
    # registers behind the gate sample with the others.
    if cell["gating"] != "latch_posedge_precontrol":
        raise ModelError("%s: clock gate style %s has no model" % (name, cell["gating"]))
    roles = {}
    for pin, info in cell["pins"].items():
        for role in ("clock", "enable", "test", "out"):
            if info.get("clock_gate_%s_pin" % role) == "true":
                roles[role] = pin
    if set(roles) != {"clock", "enable", "test", "out"}:
        raise ModelError("%s: clock gate pins %s" % (name, roles))
    return ["  reg enable_latch;",
            "  always @*",
            "    if (!%s) enable_latch = %s | %s;" % (roles["clock"], roles["enable"], roles["test"]),
            "  assign %s = %s & enable_latch;" % (roles["out"], roles["clock"])]


# ---------------------------------------------------------------- netlists

def masters_of(paths):
    modules, masters = set(), set()
    for path in paths:
        if not os.path.isfile(path):
            sys.exit("cell_models: missing netlist %s" % path)
        with open(path) as handle:
            text = handle.read()
        modules.update(MODULE.findall(text))
        masters.update(INSTANCE.findall(text))
    return masters - modules - {"module", "input", "output", "inout", "wire", "assign"}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--netlist", nargs="*", default=[])
    parser.add_argument("--cell", nargs="*", default=[], help="further cells to model")
    parser.add_argument("--skip", default=r"^fakeram_", help="masters modelled elsewhere")
    parser.add_argument("--output", required=True)
    args = parser.parse_args()

    wanted = (masters_of(args.netlist) | set(args.cell))
    wanted = {name for name in wanted if not re.search(args.skip, name)}
    physical = {name for name in wanted if PHYSICAL_ONLY.match(name)}
    for path in args.liberty:
        if not os.path.isfile(path):
            sys.exit("cell_models: missing Liberty %s" % path)
    cells = read_cells(args.liberty, wanted - physical)
    missing = sorted(wanted - physical - set(cells))
    if missing:
        sys.exit("cell_models: no Liberty cell for %s" % ", ".join(missing))

    try:
        text = [model(name, cells[name]) for name in sorted(cells)]
    except ModelError as error:
        sys.exit("cell_models: %s" % error)
    text += ["module %s;\nendmodule" % name for name in sorted(physical)]
    with open(args.output, "w") as handle:
        handle.write("`timescale 1ns / 1ps\n\n")
        handle.write("\n\n".join(text) + "\n")
    print("cell_models: %d cells, %d physical only, into %s" % (len(cells), len(physical), args.output))


if __name__ == "__main__":
    main()
