"""Helpers shared by the floorplan scripts: settings, LEF sizes and netlist ports."""
import os
import re
from collections import Counter


def read_settings(path):
    """Plain `set name value` lines of a Tcl settings file."""
    settings = {}
    for line in open(path):
        match = re.match(r"\s*set\s+(\w+)\s+(.+?)\s*$", line)
        if not match or "[" in match.group(2) or "$" in match.group(2):
            continue
        value = match.group(2)
        if value.startswith("{") and value.endswith("}"):
            value = value[1:-1].split()
        else:
            try:
                value = float(value)
            except ValueError:
                pass
        settings[match.group(1)] = value
    return settings


def lef_files(platform):
    lef = os.path.join(platform, "lef")
    names = ["asap7sc7p5t_28_R_1x_220121a.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
             "asap7sc7p5t_28_SL_1x_220121a.lef", "fakeram_32x46.lef", "fakeram7_256x34.lef"]
    return [os.path.join(lef, name) for name in names]


def read_lef_sizes(paths):
    """Size, class and pins of every macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"class": "", "size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "CLASS" and pin is None:
                masters[name]["class"] = " ".join(w for w in words[1:] if w != ";")
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
                masters[name]["pins"][pin] = {"direction": "", "use": "SIGNAL"}
            elif pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin]["direction"] = words[1]
            elif pin and words[0] == "USE":
                masters[name]["pins"][pin]["use"] = words[1]
            elif pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def split_modules(path):
    """Module bodies of a structural netlist, statement by statement."""
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*[(;#](.*?)\bendmodule\b", text, re.S):
        modules[match.group(1)] = match.group(2)
    return modules


def instance_masters(body):
    counts = Counter()
    keywords = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}
    for statement in body.split(";"):
        match = re.match(r"\s*([A-Za-z_][\w$]*)\s+(?:#\s*\(.*?\)\s*)?(\\\S+|[A-Za-z_][\w$]*)\s*\(", statement, re.S)
        if match and match.group(1) not in keywords:
            counts[match.group(1)] += 1
    return counts


def flat_masters(path, top):
    modules = split_modules(path)
    if top not in modules:
        raise SystemExit(f"module {top} not found in {path}")

    def expand(name, factor, total):
        for master, count in instance_masters(modules[name]).items():
            if master in modules:
                expand(master, factor * count, total)
            else:
                total[master] += factor * count
    total = Counter()
    expand(top, 1, total)
    return total


def top_ports(path, top):
    """Direction and bit names of the top module's ports, in declaration order."""
    body = split_modules(path)[top]
    ports = []
    for match in re.finditer(r"\b(input|output|inout)\b(?:\s+(?:wire|logic|reg))?\s*(\[\s*(\d+)\s*:\s*(\d+)\s*\])?\s*([^;]+);", body):
        direction = match.group(1)
        for name in match.group(5).split(","):
            name = name.strip()
            if match.group(2):
                high, low = int(match.group(3)), int(match.group(4))
                step = -1 if high >= low else 1
                ports += [(direction, name, index) for index in range(high, low + step, step)]
            else:
                ports.append((direction, name, None))
    return ports
