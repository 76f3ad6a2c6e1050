# ----------------------------------------------------------------------------
# layout_settings.py : reads layout settings, LEF sizes and netlist ports
# ----------------------------------------------------------------------------

import os
import re

SITE_WIDTH = 0.054
ROW_HEIGHT = 0.270


def substitute(text, values):
    text = re.sub(r"\$::env\((\w+)\)", lambda match: os.environ[match.group(1)], text)
    return re.sub(r"\$(\w+)", lambda match: str(values[match.group(1)]), text)


def parse_value(text, values):
    text = text.strip()
    if text.startswith("{") and text.endswith("}"):
        return text[1:-1].split()
    if text.startswith('"') and text.endswith('"'):
        text = substitute(text[1:-1], values)
        return text.split() if " " in text else text
    text = substitute(text, values)
    try:
        return int(text)
    except ValueError:
        pass
    try:
        return float(text)
    except ValueError:
        return text


def read_settings(paths):
    """Settings of one or more files; a later file overrides an earlier one."""
    values = {}
    for path in as_list(paths):
        read_file(path, values)
    return values


def read_file(path, values):
    """A file's settings into values, after those of the files it sources."""
    with open(path) as handle:
        for line in handle:
            source = re.match(r"\s*source\s+(\S+)\s*$", line)
            if source:
                read_file(source.group(1), values)
                continue
            match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
            if match:
                values[match.group(1)] = parse_value(match.group(2), values)


def as_list(value):
    return value if isinstance(value, list) else [value]


def lef_sizes(paths):
    sizes = {}
    for path in as_list(paths):
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    macro = words[1]
                elif macro and len(words) >= 4 and words[0] == "SIZE":
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif macro and words[:2] == ["END", macro]:
                    macro = None
    return sizes


def netlist_ports(path, module):
    """Ports of one module of a structural netlist, in declaration order."""
    with open(path) as handle:
        text = handle.read()
    start = re.search(r"^\s*module\s+\\?%s\b" % re.escape(module), text, re.M)
    if not start:
        raise SystemExit("%s: no module %s" % (path, module))
    end = text.find("endmodule", start.end())
    body = text[start.end():end]
    ports = []
    for match in re.finditer(r"^\s*(input|output|inout)\s+(?:wire\s+)?(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);",
                             body, re.M):
        direction = match.group(1)
        for name in match.group(5).split(","):
            name = name.strip().lstrip("\\")
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                step = -1 if high >= low else 1
                bits = ["%s[%d]" % (name, bit) for bit in range(high, low + step, step)]
                ports.append((name, direction, bits[::-1] if high >= low else bits))
            else:
                ports.append((name, direction, [name]))
    return ports


def snap_up(value, pitch):
    return round(-(-round(value / pitch, 6) // 1) * pitch, 3)


def snap(value, pitch):
    return round(round(value / pitch) * pitch, 3)
