import csv
import math
import re
import sys

VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
CURRENT_HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
                  "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
SUPPLY = 0.7
NOMINAL = {"VDD": SUPPLY, "VSS": 0.0}


class TableError(Exception):
    pass


def open_table(path, header):
    try:
        handle = open(path, newline="")
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    reader = csv.reader(handle)
    first = next(reader, None)
    if first is None:
        raise TableError(f"{path}: empty")
    if first != header:
        raise TableError(f"{path}: header is not {','.join(header)}")
    return handle, reader


def read_voltages(path, net):
    """rows of (instance, layer, x, y, drop in volts) below the net's nominal"""
    nominal = NOMINAL[net]
    sign = 1.0 if net == "VDD" else -1.0
    handle, reader = open_table(path, VOLTAGE_HEADER)
    nodes = []
    with handle:
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 6:
                    raise ValueError
                instance, _, layer, x, y, volts = row
                numbers = [float(x), float(y), float(volts)]
                if not all(map(math.isfinite, numbers)):
                    raise ValueError
                nodes.append((instance.replace("\\", ""), layer, numbers[0], numbers[1],
                              sign * (nominal - numbers[2])))
            except ValueError:
                raise TableError(f"{path}:{number}: unread line: {','.join(row)}")
    if not nodes:
        raise TableError(f"{path}: no node")
    return nodes


def read_currents(path):
    """node positions and layers, and the resistors as (node, node, amps)"""
    handle, reader = open_table(path, CURRENT_HEADER)
    index = {}
    nodes = []
    edges = []
    with handle:
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                ends = []
                for layer, x, y in (row[0:3], row[3:6]):
                    key = (layer, x, y)
                    if key not in index:
                        index[key] = len(nodes)
                        nodes.append((layer, float(x), float(y)))
                        if not (math.isfinite(nodes[-1][1]) and math.isfinite(nodes[-1][2])):
                            raise ValueError
                    ends.append(index[key])
                current = abs(float(row[6]))
                if not math.isfinite(current):
                    raise ValueError
                edges.append((ends[0], ends[1], current))
            except ValueError:
                raise TableError(f"{path}:{number}: unread line: {','.join(row)}")
    if not edges:
        raise TableError(f"{path}: no resistor")
    return nodes, edges


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        try:
            with open(path) as handle:
                for line in handle:
                    words = line.split()
                    if words[:1] == ["MACRO"]:
                        name = words[1]
                    elif words[:1] == ["SIZE"] and name:
                        sizes[name] = (float(words[1]), float(words[3]))
        except OSError as error:
            raise TableError(f"{path}: {error.strerror}")
    return sizes


def read_layout(path, sizes):
    """die size and the outlines of the named macros, in um, from a DEF's header and components"""
    component = re.compile(r"-\s+(\S+)\s+(\S+)\s.*\b(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)")
    units = None
    die = None
    blocks = []
    try:
        handle = open(path)
    except OSError as error:
        raise TableError(f"{path}: {error.strerror}")
    with handle:
        for line in handle:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = float(words[3])
            elif words[:1] == ["DIEAREA"]:
                die = [float(word) for word in words if re.fullmatch(r"-?\d+", word)]
            elif words[:1] == ["-"]:
                found = component.match(line.strip())
                if found and found.group(2) in sizes:
                    name, master, x, y, orient = found.groups()
                    width, height = sizes[master]
                    if orient in ("E", "W", "FE", "FW"):
                        width, height = height, width
                    x0, y0 = int(x) / units, int(y) / units
                    blocks.append((name.replace("\\", ""), master, x0, y0, x0 + width, y0 + height))
            elif words[:2] == ["END", "COMPONENTS"]:
                break
    if units is None or not die or len(die) != 4:
        raise TableError(f"{path}: no UNITS or DIEAREA")
    return (die[2] / units, die[3] / units), blocks


def region(x, y, blocks):
    """the macro a point lies in, or its place against the row of partitions"""
    for name, master, x0, y0, x1, y1 in blocks:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    parts = sorted((block for block in blocks if block[1] == "l1c_part"), key=lambda block: block[2])
    if not parts:
        return "standard cells"
    if y < min(block[3] for block in parts):
        return "band below the partitions"
    if y > max(block[5] for block in parts):
        return "port rows north of the partitions"
    if x < parts[0][2]:
        return f"west of {parts[0][0]}"
    for left, right in zip(parts, parts[1:]):
        if left[4] < x < right[2]:
            return f"channel between {left[0]} and {right[0]}"
    return f"east of {parts[-1][0]}"


def fail(error):
    sys.exit(f"{sys.argv[0]}: {error}")
