"""Readers for the project's own checks: DEF components and rows, LEF masters, netlists."""
import csv
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import flowlib

PHYSICAL_CLASSES = ("CORE WELLTAP", "CORE SPACER")


class CheckError(Exception):
    pass


def run(name, check):
    """Runs a check, prints its verdict line and gives the exit code."""
    try:
        ok, detail = check()
    except (CheckError, OSError, ValueError, KeyError) as error:
        ok, detail = False, f"could not be judged: {error}"
    print(f"{'PASS' if ok else 'FAIL'} {name}: {detail}")
    return 0 if ok else 1


def masters(platform):
    return flowlib.read_lef_sizes(flowlib.lef_files(platform))


def area(master):
    width, height = master["size"]
    return width * height


def is_macro(master):
    return master["class"].startswith("BLOCK")


def is_physical(master):
    return master["class"] in PHYSICAL_CLASSES


def matches(name, patterns):
    return any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns)


class Def:
    """Components and rows of a DEF file."""

    def __init__(self, path):
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
        text = open(path).read()
        units = re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M)
        section = re.search(r"^COMPONENTS (\d+) ;(.*?)^END COMPONENTS", text, re.M | re.S)
        if not units or not section:
            raise CheckError(f"{path} has no units or no COMPONENTS section")
        self.path = path
        self.units = int(units.group(1))
        self.components = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", section.group(2), re.M))
        if len(self.components) != int(section.group(1)):
            raise CheckError(f"{path} declares {section.group(1)} components and lists {len(self.components)}")
        self.rows = []
        for match in re.finditer(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY \d+ STEP (\d+) \d+", text, re.M):
            x, y, count, step = (int(value) for value in match.groups())
            self.rows.append((x / self.units, y / self.units, (x + count * step) / self.units))

    def core(self):
        """Bounding box of the rows, in um."""
        if not self.rows:
            raise CheckError(f"{self.path} has no rows")
        heights = sorted({y for _, y, _ in self.rows})
        pitch = min((b - a for a, b in zip(heights, heights[1:])), default=0.27)
        return (min(r[0] for r in self.rows), heights[0], max(r[2] for r in self.rows), heights[-1] + pitch)

    def resolve(self, library):
        """Master record of every component; an unknown master is an error."""
        unknown = sorted({m for m in self.components.values() if m not in library})
        if unknown:
            raise CheckError(f"{len(unknown)} masters not in the LEF files, such as {unknown[0]}")
        return {name: library[master] for name, master in self.components.items()}


class Netlist:
    """Instances and their pin connections in a flat structural netlist."""

    STATEMENT = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
    PIN = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()]*?)\s*\)")
    KEYWORDS = {"input", "output", "inout", "wire", "assign", "reg", "supply0", "supply1", "tri"}

    def __init__(self, path, top):
        if not os.path.isfile(path):
            raise CheckError(f"{path} is missing")
        body = flowlib.split_modules(path).get(top)
        if body is None:
            raise CheckError(f"module {top} not found in {path}")
        self.ports = flowlib.top_ports(path, top)
        if re.search(r"^\s*assign\b", body, re.M):
            raise CheckError(f"{path} has assign statements, which the reader does not follow")
        self.instances = {}
        for statement in body.split(";"):
            match = self.STATEMENT.match(statement)
            if not match or match.group(1) in self.KEYWORDS:
                continue
            master, name, pins = match.groups()
            self.instances[name.strip()] = (master, {pin: net.strip() for pin, net in self.PIN.findall(pins)})


def read_csv(path, columns):
    """Rows of a CSV file that the check's own tool session wrote; a missing file, column or cell is an error."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    with open(path, newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in columns if column not in (reader.fieldnames or [])]
        if missing:
            raise CheckError(f"{path} has no column {missing[0]}")
        rows = list(reader)
    for number, row in enumerate(rows, 2):
        if None in row or None in row.values():
            raise CheckError(f"{path} line {number} has {'more' if None in row else 'fewer'} fields than its header")
    if not rows:
        raise CheckError(f"{path} has no rows")
    return rows
