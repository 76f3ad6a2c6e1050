#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# group_budget.py : fixed interface budget view of the partition
# ----------------------------------------------------------------------------
"""Reduce a partition's timing view to a table of budgets, or write the table
back as a Liberty view for synthesis of the level above.

  group_budget.py table VIEW.lib -o BUDGET.tsv
  group_budget.py liberty BUDGET.tsv -o VIEW.lib

The table keeps, for each pin, its capacitance and limits, the setup and
hold constraints at a clock and data slew of 20 ps, and the clock-to-output
delay and transition over the view's loads at a clock slew of 20 ps. Early
(sdf_cond) arcs are left out, since synthesis times the late ones.
"""

import argparse
import re
import sys

SLEW_PS = 20.0
COLUMNS = ["pin", "bus", "direction", "capacitance", "max_transition", "max_capacitance",
           "setup_rise", "setup_fall", "hold_rise", "hold_fall",
           "loads", "delay_rise", "delay_fall", "transition_rise", "transition_fall"]
CLOCK_COLUMNS = ["clock", "capacitance", "period", "pulse_high", "pulse_low", "tree_max", "tree_min"]


# ---------------------------------------------------------------- reading

def tokens_of(text):
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = text.replace("\\\n", " ")
    return text


def groups(text, start=0, end=None):
    """Top-level groups 'name (args) { body }' between start and end."""
    end = len(text) if end is None else end
    pattern = re.compile(r"([A-Za-z_]+)\s*\(([^()]*)\)\s*\{")
    position = start
    while True:
        match = pattern.search(text, position, end)
        if not match:
            return
        depth = 1
        index = match.end()
        while depth:
            character = text[index]
            if character == "{":
                depth += 1
            elif character == "}":
                depth -= 1
            index += 1
            if index > end:
                raise SystemExit(f"unbalanced group {match.group(1)}({match.group(2)})")
        yield match.group(1), match.group(2).strip().strip('"'), match.end(), index - 1
        position = index


def attribute(text, start, end, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^;\"]+)\"?\s*;", text[start:end])
    return match.group(1).strip() if match else None


def own_attribute(text, start, end, name):
    """An attribute of the group itself, not of a group inside it."""
    body = text[start:end]
    for _, _, inner_start, inner_end in groups(text, start, end):
        body = body.replace(text[inner_start:inner_end], "")
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^;\"]+)\"?\s*;", body)
    return match.group(1).strip() if match else None


def numbers(text):
    return [float(value) for value in re.split(r"[,\s\"]+", text.strip()) if value]


def read_templates(text, start, end):
    templates = {}
    for kind, name, body_start, body_end in groups(text, start, end):
        if kind != "lu_table_template":
            continue
        indexes = []
        for number in (1, 2):
            match = re.search(r"index_%d\s*\(\s*\"([^\"]*)\"\s*\)" % number, text[body_start:body_end])
            indexes.append(numbers(match.group(1)) if match else None)
        variables = [attribute(text, body_start, body_end, f"variable_{number}") for number in (1, 2)]
        templates[name] = (variables, indexes)
    return templates


def read_table(text, start, end, templates):
    match = re.search(r"values\s*\((.*?)\)\s*;", text[start:end], flags=re.S)
    if not match:
        raise SystemExit("a table without values")
    rows = [numbers(row) for row in re.findall(r"\"([^\"]*)\"", match.group(1))]
    return rows


def interpolate(points, values, at):
    if len(points) == 1:
        return values[0]
    for index in range(len(points) - 1):
        if at <= points[index + 1] or index == len(points) - 2:
            low, high = points[index], points[index + 1]
            share = (at - low) / (high - low)
            return values[index] + share * (values[index + 1] - values[index])
    raise SystemExit("no interpolation point")


def at_slew(template, rows, axis_at):
    """Values at SLEW_PS on the slew axes; a list over the load axis if it has one."""
    variables, indexes = template
    if indexes[1] is None:
        values = rows[0]
        if variables[0] in ("related_pin_transition", "constrained_pin_transition", "input_net_transition"):
            return interpolate(indexes[0], values, SLEW_PS)
        return indexes[0], values
    if "capacitance" in (variables[1] or ""):
        column = [interpolate(indexes[0], [row[index] for row in rows], SLEW_PS)
                  for index in range(len(indexes[1]))]
        return indexes[1], column
    column = [interpolate(indexes[1], row, SLEW_PS) for row in rows]
    return interpolate(indexes[0], column, SLEW_PS)


def make_table(path):
    text = tokens_of(open(path).read())
    library = next(groups(text))
    _, _, library_start, library_end = library
    templates = read_templates(text, library_start, library_end)
    cells = [group for group in groups(text, library_start, library_end) if group[0] == "cell"]
    if len(cells) != 1:
        raise SystemExit(f"{path}: expected one cell, found {len(cells)}")
    _, cell_name, cell_start, cell_end = cells[0]

    pins = []
    clocks = []

    def read_pin(name, bus, start, end):
        direction = attribute(text, start, end, "direction")
        row = {key: "" for key in COLUMNS}
        row.update(pin=name, bus=bus, direction=direction,
                   capacitance=own_attribute(text, start, end, "capacitance") or "0",
                   max_transition=own_attribute(text, start, end, "max_transition") or "",
                   max_capacitance=own_attribute(text, start, end, "max_capacitance") or "")
        clock = own_attribute(text, start, end, "clock") == "true"
        clock_row = {key: "" for key in CLOCK_COLUMNS}
        clock_row.update(clock=name, capacitance=row["capacitance"])
        for kind, _, timing_start, timing_end in groups(text, start, end):
            if kind != "timing":
                continue
            if attribute(text, timing_start, timing_end, "sdf_cond"):
                continue
            timing_type = attribute(text, timing_start, timing_end, "timing_type")
            tables = {}
            for table_kind, template_name, table_start, table_end in groups(text, timing_start, timing_end):
                rows = read_table(text, table_start, table_end, templates)
                if template_name == "scalar":
                    tables[table_kind] = rows[0][0]
                    continue
                if template_name not in templates:
                    raise SystemExit(f"{path}: {name}: unknown template {template_name}")
                tables[table_kind] = at_slew(templates[template_name], rows, SLEW_PS)
            if timing_type in ("setup_rising", "hold_rising"):
                side = timing_type.split("_")[0]
                row[f"{side}_rise"] = f"{tables['rise_constraint']:.2f}"
                row[f"{side}_fall"] = f"{tables['fall_constraint']:.2f}"
            elif timing_type == "rising_edge":
                loads = tables["cell_rise"][0]
                row["loads"] = ";".join(f"{value:g}" for value in loads)
                for key, column in (("delay", "cell_{}"), ("transition", "{}_transition")):
                    for edge in ("rise", "fall"):
                        axis, values = tables[column.format(edge)]
                        values = [interpolate(axis, values, load) for load in loads]
                        row[f"{key}_{edge}"] = ";".join(f"{value:.2f}" for value in values)
            elif timing_type == "minimum_period":
                clock_row["period"] = f"{tables['rise_constraint']:.2f}"
            elif timing_type == "min_pulse_width":
                clock_row["pulse_high"] = f"{tables['rise_constraint']:.2f}"
                clock_row["pulse_low"] = f"{tables['fall_constraint']:.2f}"
            elif timing_type in ("max_clock_tree_path", "min_clock_tree_path"):
                key = "tree_max" if timing_type.startswith("max") else "tree_min"
                clock_row[key] = f"{max(tables.values()):.2f}"
            else:
                raise SystemExit(f"{path}: {name}: unread timing type {timing_type}")
        if clock:
            clocks.append(clock_row)
        else:
            pins.append(row)

    for kind, name, start, end in groups(text, cell_start, cell_end):
        if kind == "pin":
            read_pin(name, "", start, end)
        elif kind == "bus":
            for inner_kind, inner_name, inner_start, inner_end in groups(text, start, end):
                if inner_kind == "pin":
                    read_pin(inner_name, name, inner_start, inner_end)
    if not pins or not clocks:
        raise SystemExit(f"{path}: no pins or no clock pin read")
    return cell_name, pins, clocks


# ---------------------------------------------------------------- writing

def write_liberty(table_path, output, source_note):
    lines = open(table_path).read().splitlines()
    header = [line for line in lines if line.startswith("#")]
    rows = [line.split("\t") for line in lines if line and not line.startswith("#")]
    cell_name = None
    pins = []
    clocks = []
    for row in rows:
        if row[0] == "cell":
            cell_name = row[1]
        elif row[0] == "clock":
            if len(row) - 1 != len(CLOCK_COLUMNS):
                raise SystemExit(f"{table_path}: clock row of {len(row) - 1} fields")
            clocks.append(dict(zip(CLOCK_COLUMNS, row[1:])))
        elif row[0] == "pin":
            if len(row) - 1 != len(COLUMNS):
                raise SystemExit(f"{table_path}: pin row of {len(row) - 1} fields: {row[1]}")
            pins.append(dict(zip(COLUMNS, row[1:])))
        else:
            raise SystemExit(f"{table_path}: unread line starting {row[0]}")
    if not cell_name or not pins or not clocks:
        raise SystemExit(f"{table_path}: no cell, pin or clock")

    loads = sorted({pin["loads"] for pin in pins if pin["loads"]})
    out = []
    out.append(f"/* {source_note} */")
    out.extend(f"/* {line.lstrip('# ')} */" for line in header)
    out.append(f"library ({cell_name}_budget) {{")
    out.append("  delay_model : table_lookup;")
    out.append("  capacitive_load_unit (1,fF);")
    out.append("  time_unit : \"1ps\";")
    out.append("  voltage_unit : \"1V\";")
    out.append("  current_unit : \"1mA\";")
    out.append("  leakage_power_unit : 1pW;")
    out.append("  pulling_resistance_unit : \"1kohm\";")
    for key in ("input_threshold_pct_rise", "input_threshold_pct_fall",
                "output_threshold_pct_rise", "output_threshold_pct_fall"):
        out.append(f"  {key} : 50;")
    for key in ("slew_lower_threshold_pct_rise", "slew_lower_threshold_pct_fall"):
        out.append(f"  {key} : 10;")
    for key in ("slew_upper_threshold_pct_rise", "slew_upper_threshold_pct_fall"):
        out.append(f"  {key} : 90;")
    out.append("  nom_process : 1.0;")
    out.append("  nom_temperature : 100.0;")
    out.append("  nom_voltage : 0.63;")
    for index, load in enumerate(loads):
        out.append(f"  lu_table_template(load_{index}) {{")
        out.append("    variable_1 : total_output_net_capacitance;")
        out.append(f"    index_1(\"{load.replace(';', ',')}\");")
        out.append("  }")

    buses = {}
    for pin in pins:
        if pin["bus"]:
            match = re.match(r".*\[(\d+)\]$", pin["pin"])
            if not match:
                raise SystemExit(f"{table_path}: bus pin without index: {pin['pin']}")
            buses.setdefault(pin["bus"], []).append(int(match.group(1)))
    for bus, bits in sorted(buses.items()):
        out.append(f"  type (\"{bus}\") {{")
        out.append("    base_type : array;")
        out.append("    data_type : bit;")
        out.append(f"    bit_width : {len(bits)};")
        out.append(f"    bit_from : {max(bits)};")
        out.append(f"    bit_to : {min(bits)};")
        out.append("  }")

    out.append(f"  cell ({cell_name}) {{")
    out.append("    is_macro_cell : true;")
    out.append("    dont_use : true;")
    out.append("    dont_touch : true;")
    for clock in clocks:
        out.append(f"    pin(\"{clock['clock']}\") {{")
        out.append("      direction : input;")
        out.append("      clock : true;")
        out.append(f"      capacitance : {clock['capacitance']};")
        if clock["period"]:
            out.append("      timing() {")
            out.append(f"        related_pin : \"{clock['clock']}\";")
            out.append("        timing_type : minimum_period;")
            out.append(f"        rise_constraint(scalar) {{ values(\"{clock['period']}\"); }}")
            out.append(f"        fall_constraint(scalar) {{ values(\"{clock['period']}\"); }}")
            out.append("      }")
        out.append("    }")

    def pin_lines(pin, indent):
        pad = " " * indent
        lines_out = [f"{pad}pin(\"{pin['pin']}\") {{", f"{pad}  direction : {pin['direction']};",
                     f"{pad}  capacitance : {pin['capacitance']};"]
        if pin["max_transition"]:
            lines_out.append(f"{pad}  max_transition : {pin['max_transition']};")
        if pin["max_capacitance"]:
            lines_out.append(f"{pad}  max_capacitance : {pin['max_capacitance']};")
        for side in ("setup", "hold"):
            if pin[f"{side}_rise"]:
                lines_out.append(f"{pad}  timing() {{")
                lines_out.append(f"{pad}    related_pin : \"{clocks[0]['clock']}\";")
                lines_out.append(f"{pad}    timing_type : {side}_rising;")
                for edge in ("rise", "fall"):
                    lines_out.append(f"{pad}    {edge}_constraint(scalar) {{ values(\"{pin[side + '_' + edge]}\"); }}")
                lines_out.append(f"{pad}  }}")
        if pin["delay_rise"]:
            template = f"load_{loads.index(pin['loads'])}"
            lines_out.append(f"{pad}  timing() {{")
            lines_out.append(f"{pad}    related_pin : \"{clocks[0]['clock']}\";")
            lines_out.append(f"{pad}    timing_type : rising_edge;")
            for edge in ("rise", "fall"):
                delays = pin[f"delay_{edge}"].replace(";", ",")
                transitions = pin[f"transition_{edge}"].replace(";", ",")
                lines_out.append(f"{pad}    cell_{edge}({template}) {{ values(\"{delays}\"); }}")
                lines_out.append(f"{pad}    {edge}_transition({template}) {{ values(\"{transitions}\"); }}")
            lines_out.append(f"{pad}  }}")
        lines_out.append(f"{pad}}}")
        return lines_out

    written = set()
    for pin in pins:
        if not pin["bus"]:
            out.extend(pin_lines(pin, 4))
        elif pin["bus"] not in written:
            written.add(pin["bus"])
            members = [member for member in pins if member["bus"] == pin["bus"]]
            out.append(f"    bus(\"{pin['bus']}\") {{")
            out.append(f"      bus_type : {pin['bus']};")
            out.append(f"      direction : {pin['direction']};")
            for member in members:
                out.extend(pin_lines(member, 6))
            out.append("    }")
    out.append("  }")
    out.append("}")
    with open(output, "w") as handle:
        handle.write("\n".join(out) + "\n")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("mode", choices=["table", "liberty"])
    parser.add_argument("input")
    parser.add_argument("-o", "--output", required=True)
    parser.add_argument("--note", default="", help="a line for the table's or view's head")
    args = parser.parse_args()

    if args.mode == "table":
        cell_name, pins, clocks = make_table(args.input)
        with open(args.output, "w") as handle:
            handle.write(f"# generated by scripts/group_budget.py table from {args.note or args.input}\n")
            handle.write(f"# values in ps and fF, at a clock and data slew of {SLEW_PS:g} ps\n")
            handle.write("#\t" + "\t".join(CLOCK_COLUMNS) + "\n")
            handle.write("#\t" + "\t".join(COLUMNS) + "\n")
            handle.write(f"cell\t{cell_name}\n")
            for clock in clocks:
                handle.write("clock\t" + "\t".join(clock[key] for key in CLOCK_COLUMNS) + "\n")
            for pin in pins:
                handle.write("pin\t" + "\t".join(pin[key] for key in COLUMNS) + "\n")
        print(f"{args.output}: {len(pins)} pins, {len(clocks)} clock")
    else:
        write_liberty(args.input, args.output, f"generated by scripts/group_budget.py liberty from {args.input}")
        print(f"{args.output}: written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
