#!/usr/bin/env python3
import argparse
import math
import tomllib

from drop_tables import SUPPLY, TableError, fail, read_currents, read_layout, read_lef_sizes, read_voltages, region

# A feed is the crossing of a 4 um M9 strap and a 1.4 um M8 strap under a bump, so a box 4 um square
# on its centre holds every grid node of the crossing. Feeds closer than a 20 um pad belong to one bump.
FEED_HALF = 2.0
PAD = 20.0


def level_name(first, second):
    low = min(first, second, key=lambda layer: int(layer[1:]))
    return low if first == second else f"V{low[1:]}"


def feed_nodes(nodes, feeds):
    buckets = {}
    layers = {feed[0] for feed in feeds}
    for number, (layer, x, y) in enumerate(nodes):
        if layer in layers:
            buckets.setdefault((layer, int(x // FEED_HALF), int(y // FEED_HALF)), []).append(number)
    found = set()
    for layer, fx, fy in feeds:
        for column in range(int(fx // FEED_HALF) - 1, int(fx // FEED_HALF) + 2):
            for row in range(int(fy // FEED_HALF) - 1, int(fy // FEED_HALF) + 2):
                for number in buckets.get((layer, column, row), []):
                    if abs(nodes[number][1] - fx) <= FEED_HALF and abs(nodes[number][2] - fy) <= FEED_HALF:
                        found.add(number)
    return found


def bumps_of(feeds):
    groups = []
    for feed in feeds:
        near = [group for group in groups if any(math.dist(feed[1:], other[1:]) < PAD for other in group)]
        merged = [feed] + [other for group in near for other in group]
        groups = [group for group in groups if group not in near] + [merged]
    return groups


def source_currents(nodes, edges, arguments, net):
    """current of each source, as (name, amps), from the resistors that leave it"""
    if arguments.sources:
        with open(arguments.sources, "rb") as handle:
            feeds = tomllib.load(handle)["power"]["sources"][net]
        groups = bumps_of([tuple(feed) for feed in feeds])
        nodes_of = [feed_nodes(nodes, group) for group in groups]
        names = []
        for group in groups:
            xs = [feed[1] for feed in group]
            ys = [feed[2] for feed in group]
            names.append(f"bump near ({(min(xs) + max(xs)) / 2:.1f}, {(min(ys) + max(ys)) / 2:.1f}),"
                         f" {len(group)} feeds")
        kind = f"{len(groups)} bumps, {len(feeds)} feed points"
    else:
        straps = {}
        for number, (layer, x, y) in enumerate(nodes):
            if layer == arguments.source_layer:
                straps.setdefault(round(y, 3), set()).add(number)
        names = [f"{arguments.source_layer} pin at y = {y:.3f}" for y in straps]
        nodes_of = list(straps.values())
        kind = f"{len(straps)} {arguments.source_layer} pins"
    owner = {}
    for group, members in enumerate(nodes_of):
        if not members:
            raise TableError(f"no grid node at the source {names[group]}")
        for number in members:
            owner[number] = group
    amps = [0.0] * len(names)
    for first, second, current in edges:
        if (first in owner) != (second in owner):
            amps[owner.get(first, owner.get(second))] += current
    return kind, list(zip(names, amps, nodes_of)), set(owner)


def trace(nodes, edges, start, sources, steps):
    """path up the largest currents from the worst node until it meets a source"""
    neighbours = {}
    for first, second, current in edges:
        neighbours.setdefault(first, []).append((current, second))
        neighbours.setdefault(second, []).append((current, first))
    path = []
    seen = {start}
    node = start
    for _ in range(steps):
        if node in sources:
            break
        onward = [(current, other) for current, other in neighbours.get(node, []) if other not in seen]
        if onward:
            current, other = max(onward)
            path.append((node, other, current))
            seen.add(other)
            node = other
        elif path:
            node = path.pop()[0]
        else:
            break
    return path, node in sources


def report(arguments):
    level = arguments.level
    net = arguments.net
    voltages = read_voltages(arguments.voltage, net)
    blocks = []
    if arguments.def_file:
        _, blocks = read_layout(arguments.def_file, read_lef_sizes(arguments.lef))
    worst = max(voltages, key=lambda node: node[4])
    instance, layer, wx, wy, drop = worst
    where = region(wx, wy, blocks) if blocks else "no layout given"
    if where == instance:
        where = f"a pin of {instance}" if any(block[1] == "l1c_part" and block[0] == instance for block in blocks) \
            else f"in {instance}"
    tag = f"{level} {net}"
    print(f"{tag} worst {100 * drop / SUPPLY:.3f}% {1e3 * drop:.2f} mV at {instance}"
          f" x {wx:.3f} y {wy:.3f} layer {layer}, {where}")
    mean = sum(node[4] for node in voltages) / len(voltages)
    print(f"{tag} {len(voltages)} instance terminals, mean drop {1e3 * mean:.2f} mV")
    close = [node for node in voltages if math.dist(node[2:4], (wx, wy)) <= arguments.radius]
    print(f"{tag} instance terminals within {arguments.radius:g} um of the worst node: {len(close)},"
          f" drop {1e3 * min(node[4] for node in close):.2f} to {1e3 * max(node[4] for node in close):.2f} mV")

    nodes, edges = read_currents(arguments.current)
    kind, currents, sources = source_currents(nodes, edges, arguments, net)
    name, amps, _ = max(currents, key=lambda item: item[1])
    total = sum(item[1] for item in currents)
    print(f"{tag} sources: {kind}, {1e3 * total:.1f} mA in all ({1e3 * total * SUPPLY:.1f} mW at {SUPPLY} V);"
          f" highest {1e3 * amps:.2f} mA at the {name}")
    span, (name, amps, _) = min(
        (min(math.dist(nodes[number][1:], (wx, wy)) for number in members), (name, amps, members))
        for name, amps, members in currents)
    print(f"{tag} nearest source to the worst node: the {name}, {span:.1f} um away, {1e3 * amps:.2f} mA")

    # currents by layer and via level near the worst node
    near = {}
    for first, second, current in edges:
        if math.dist(nodes[first][1:], (wx, wy)) <= arguments.radius \
                and math.dist(nodes[second][1:], (wx, wy)) <= arguments.radius:
            entry = near.setdefault(level_name(nodes[first][0], nodes[second][0]), [0, 0.0])
            entry[0] += 1
            entry[1] = max(entry[1], current)
    order = lambda item: (int(item[0][1:]), item[0][0] == "V")
    print(f"{tag} within {arguments.radius:g} um, peak current by layer: " + ", ".join(
        f"{name} {1e3 * peak:.3f} mA ({count})" for name, (count, peak) in sorted(near.items(), key=order)))

    # path toward the sources along the largest currents
    # start on the lowest layer within 1 um of the worst node, or else at the nearest grid node
    def distance(number):
        return math.dist(nodes[number][1:], (wx, wy))
    start = min(range(len(nodes)), key=lambda number: (
        distance(number) > 1.0, int(nodes[number][0][1:]) if distance(number) <= 1.0 else 0, distance(number)))
    path, reached = trace(nodes, edges, start, sources, arguments.steps)
    legs = {}
    for first, second, current in path:
        entry = legs.setdefault(level_name(nodes[first][0], nodes[second][0]), [0, 0.0, 0.0])
        entry[0] += 1
        entry[1] += math.dist(nodes[first][1:], nodes[second][1:])
        entry[2] = max(entry[2], current)
    end = nodes[path[-1][1]] if path else nodes[start]
    print(f"{tag} path from {nodes[start][0]} ({nodes[start][1]:.3f}, {nodes[start][2]:.3f}) to {end[0]}"
          f" ({end[1]:.3f}, {end[2]:.3f}), {len(path)} resistors, "
          + ("at a source" if reached else "stopped before a source"))
    print(f"{tag} path by layer: " + ", ".join(
        f"{name} {count} x {length:.1f} um peak {1e3 * peak:.3f} mA"
        for name, (count, length, peak) in sorted(legs.items(), key=order)))
    print(f"{tag} not in the tables: the voltage of grid nodes and the resistance of each segment,"
          f" so the drop is not split by layer; the voltage table holds instance terminals only")


def main():
    parser = argparse.ArgumentParser(description="worst drop, source currents and path currents of one net")
    parser.add_argument("--level", required=True)
    parser.add_argument("--net", required=True, choices=["VDD", "VSS"])
    parser.add_argument("--voltage", required=True)
    parser.add_argument("--current", required=True)
    feeds = parser.add_mutually_exclusive_group(required=True)
    feeds.add_argument("--sources", help="TOML with [power] sources.NET as [layer, x, y] feed points")
    feeds.add_argument("--source-layer", help="every grid node on this layer is a source (a block's pins)")
    parser.add_argument("--def", dest="def_file")
    parser.add_argument("--lef", nargs="*", default=[])
    parser.add_argument("--radius", type=float, default=5.0)
    parser.add_argument("--steps", type=int, default=5000)
    arguments = parser.parse_args()
    try:
        report(arguments)
    except (TableError, KeyError, OSError) as error:
        fail(error)


if __name__ == "__main__":
    main()
