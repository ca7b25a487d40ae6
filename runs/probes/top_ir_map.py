import argparse
import csv
import heapq
import math
import re
import sys
import tomllib
from collections import defaultdict

SUPPLY = 0.7
NODE = re.compile(r"^(ITermNode|BPinNode|Node)_(M\d)_(-?\d+)_(-?\d+)$")
RESISTOR = re.compile(r"^R\d+ (\S+) (\S+) R=(\S+)$")
BANDS = ["south band", "north strip", "channels"]


class MapError(Exception):
    pass


def node_key(name):
    match = NODE.match(name)
    if not match:
        raise MapError(f"unparsed node name {name}")
    kind, layer, x, y = match.groups()
    return kind == "ITermNode", (layer, int(x), int(y))


def read_spice(path):
    """Conductance of each grid segment, and the grid nodes that each instance terminal joins."""
    conductance = defaultdict(float)
    terminals = defaultdict(set)
    resistors = 0
    complete = False
    with open(path) as deck:
        for line in deck:
            if line.startswith("* Sinks"):
                complete = True
                break
            if not line.startswith("R"):
                continue
            match = RESISTOR.match(line.strip())
            if not match:
                raise MapError(f"{path}: unparsed line {line.strip()}")
            term0, a = node_key(match.group(1))
            term1, b = node_key(match.group(2))
            if term0 != term1:
                terminals[a if term0 else b].add(b if term0 else a)
            if term0 or term1:
                continue
            resistors += 1
            conductance[(a, b) if a <= b else (b, a)] += 1.0 / float(match.group(3))
    if resistors == 0 or not complete:
        raise MapError(f"{path}: no resistor or no end of the resistor list")
    return conductance, terminals


def read_currents(path):
    current = defaultdict(float)
    with open(path) as table:
        rows = csv.reader(table)
        header = next(rows, None)
        if header is None or len(header) != 7:
            raise MapError(f"{path}: no current table")
        for row in rows:
            if len(row) != 7:
                raise MapError(f"{path}: unparsed row {row}")
            a = (row[0], round(float(row[1]) * 1000), round(float(row[2]) * 1000))
            b = (row[3], round(float(row[4]) * 1000), round(float(row[5]) * 1000))
            current[(a, b) if a <= b else (b, a)] += float(row[6])
    if not current:
        raise MapError(f"{path}: no current")
    return current


def read_instances(path):
    instances = []
    with open(path) as table:
        rows = csv.reader(table)
        if next(rows, None) is None:
            raise MapError(f"{path}: empty")
        for row in rows:
            if len(row) != 6:
                raise MapError(f"{path}: unparsed row {row}")
            instances.append((row[0], row[2], float(row[3]), float(row[4]), float(row[5])))
    if not instances:
        raise MapError(f"{path}: no instance")
    return instances


def read_sources(path):
    points = []
    with open(path) as table:
        for line in table:
            fields = line.strip().split(",")
            if len(fields) != 4:
                raise MapError(f"{path}: unparsed line {line.strip()}")
            points.append((round(float(fields[0]) * 1000), round(float(fields[1]) * 1000)))
    if not points:
        raise MapError(f"{path}: no source")
    return points


def segment_class(a, b, partitions):
    """Names the kind of a grid segment: a layer's straps, a via, or a partition's own pin."""
    if a[0] != b[0]:
        low, high = sorted((a[0], b[0]), key=lambda layer: int(layer[1:]))
        return f"{low}-{high} via"
    layer = a[0]
    if layer in ("M1", "M2"):
        return "M1/M2 rails"
    if layer == "M6" and inside_partition(a, partitions):
        return "M6 partition pins"
    return f"{layer} straps"


def inside_partition(point, partitions):
    x, y = point[1] / 1000, point[2] / 1000
    return any(x0 <= x <= x1 and y0 <= y <= y1 for _, x0, y0, x1, y1 in partitions)


def feeder(node, neighbours, drop):
    """The neighbour nearer the supply that carries the most current into a node. Many paths
    down to a source add up to the same drop; this one follows where the current comes from."""
    uphill = [(amps, other) for other, _, amps in neighbours[node] if drop[other] < drop[node]]
    if not uphill:
        raise MapError(f"no path to a source from {node}")
    return max(uphill)[1]


def region(point, partitions):
    """The partition over a point, or the band of the top's own cells that holds it."""
    x, y = point[1] / 1000, point[2] / 1000
    for name, x0, y0, x1, y1 in partitions:
        if x0 <= x <= x1 and y0 <= y <= y1:
            return name
    if y < min(partition[2] for partition in partitions):
        return "south band"
    if y > max(partition[4] for partition in partitions):
        return "north strip"
    return "channels"


def read_partitions(path):
    partitions = []
    with open(path) as table:
        for row in csv.reader(table):
            if len(row) != 5:
                raise MapError(f"{path}: unparsed row {row}")
            partitions.append((row[0], *map(float, row[1:])))
    if not partitions:
        raise MapError(f"{path}: no partition")
    return partitions


def write_sources(config, run):
    """Writes the sign-off configuration's feed points as PSM source files, one a net."""
    with open(config, "rb") as source:
        sources = tomllib.load(source).get("power", {}).get("sources", {})
    for net, volts in (("VDD", SUPPLY), ("VSS", 0.0)):
        points = sources.get(net)
        if not points:
            raise MapError(f"{config}: no power.sources.{net}")
        with open(f"{run}/{net}.vsrc", "w") as table:
            for layer, x, y in points:
                if layer != "M9":
                    raise MapError(f"{config}: a {net} source on {layer}, not on M9")
                # A 0.4 um square: PSM takes the M9 node nearest each point.
                table.write(f"{x},{y},0.4,{volts}\n")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    sources = commands.add_parser("sources")
    sources.add_argument("config")
    sources.add_argument("run")
    split = commands.add_parser("split")
    split.add_argument("net")
    split.add_argument("run")
    split.add_argument("--limit", type=float, default=2.0, help="percent of the supply")
    args = parser.parse_args()
    if args.command == "sources":
        return write_sources(args.config, args.run)
    base = f"{args.run}/{args.net}"
    ground = args.net == "VSS"
    partitions = read_partitions(f"{args.run}/partitions.csv")

    conductance, terminals = read_spice(f"{base}.sp")
    current = read_currents(f"{base}.em.csv")
    missing = [key for key in current if key not in conductance]
    if missing:
        raise MapError(f"{len(missing)} segments of the current table are not in the deck, "
                       f"first {missing[0]}")

    # Voltage steps. Every node is reached from a source along a path on which the voltage only
    # falls (only rises on VSS), and no other path adds up to less, so a shortest path over the
    # steps' magnitudes gives each node's exact drop.
    neighbours = defaultdict(list)
    for key, amps in current.items():
        step = amps / conductance[key]
        a, b = key
        neighbours[a].append((b, step, amps))
        neighbours[b].append((a, step, amps))

    top_nodes = defaultdict(list)
    for node in neighbours:
        if node[0] == "M9":
            top_nodes[node[1]].append(node)
    sources = set()
    for x, y in read_sources(f"{base}.vsrc"):
        column = top_nodes.get(x)
        if not column:
            raise MapError(f"no M9 node at x = {x / 1000} um for the source at y = {y / 1000} um")
        nearest = min(column, key=lambda node: abs(node[2] - y))
        if abs(nearest[2] - y) > 1000:
            raise MapError(f"no M9 node within 1 um of the source at ({x / 1000}, {y / 1000}) um")
        sources.add(nearest)

    drop = {node: 0.0 for node in sources}
    queue = [(0.0, node) for node in sources]
    heapq.heapify(queue)
    while queue:
        value, node = heapq.heappop(queue)
        if value > drop[node]:
            continue
        for other, step, _ in neighbours[node]:
            candidate = value + step
            if candidate < drop.get(other, math.inf):
                drop[other] = candidate
                heapq.heappush(queue, (candidate, other))
    unreached = len(neighbours) - len(drop)
    if unreached:
        raise MapError(f"{unreached} nodes not reached from any source")

    # Instances. PSM joins each instance's terminal to its rail or pin nodes through 1 mohm, so
    # its voltage must match the drop at those nodes; a mismatch means the sources or the
    # segments were read wrong.
    names = [partition[0] for partition in partitions] + BANDS
    worst_by_region = {}
    for item in read_instances(f"{base}.voltage.csv"):
        name, layer, x, y, volts = item
        value = volts if ground else SUPPLY - volts
        area = name if name in names else region((layer, round(x * 1000), round(y * 1000)),
                                                 partitions)
        if value > worst_by_region.get(area, (-1.0,))[0]:
            worst_by_region[area] = (value, item)
    worst_drop, worst = max(worst_by_region.values(), key=lambda entry: entry[0])
    print(f"{args.net}: worst {worst_drop * 1e3:.2f} mV ({100 * worst_drop / SUPPLY:.2f}%) at "
          f"{worst[0]} ({worst[2]:.2f}, {worst[3]:.2f}) um")

    # Split of each region's worst drop
    classes = set()
    splits = {}
    for area in names:
        if area not in worst_by_region:
            continue
        value, (name, layer, x, y, volts) = worst_by_region[area]
        joined = terminals.get((layer, round(x * 1000), round(y * 1000)))
        if not joined:
            raise MapError(f"{name}: no terminal node at ({x}, {y}) um in the deck")
        anchor = min((node for node in joined if node in drop), key=drop.get)
        if abs(drop[anchor] - value) > 0.05e-3 + 0.01 * value:
            raise MapError(f"{name}: {value * 1e3:.3f} mV from PSM, {drop[anchor] * 1e3:.3f} mV "
                           f"at {anchor} from the segments")
        split = defaultdict(float)
        node = anchor
        while drop[node] > 0.0:
            before = feeder(node, neighbours, drop)
            split[segment_class(before, node, partitions)] += drop[node] - drop[before]
            node = before
        classes.update(split)
        splits[area] = (value, name, x, y, node, split)

    order = sorted(classes, key=lambda label: -max(entry[5].get(label, 0.0)
                                                   for entry in splits.values()))
    print("  worst instance of each region and its drop by segment (mV)")
    for area, (value, name, x, y, feed, split) in splits.items():
        print(f"  {area}: {value * 1e3:.2f} at {name} ({x:.2f}, {y:.2f}), fed from "
              f"({feed[1] / 1000:.2f}, {feed[2] / 1000:.2f})")
        print("    " + ", ".join(f"{label} {split[label] * 1e3:.2f}" for label in order
                                 if split.get(label, 0.0) >= 0.005e-3))

    # Worst node by region and layer
    print("  worst node by region and layer (mV)")
    table = defaultdict(float)
    for node, value in drop.items():
        key = (region(node, partitions), node[0])
        table[key] = max(table[key], value)
    layers = sorted({node[0] for node in drop}, key=lambda layer: int(layer[1:]))
    print("  " + f"{'':12s}" + "".join(f"{layer:>7s}" for layer in layers))
    for area in names:
        print("  " + f"{area:12s}" + "".join(f"{table.get((area, layer), 0) * 1e3:7.2f}"
                                              for layer in layers))

    if 100 * worst_drop / SUPPLY > args.limit:
        print(f"{args.net}: {100 * worst_drop / SUPPLY:.2f}% is over {args.limit}%")
        return 1
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (MapError, OSError, ValueError, tomllib.TOMLDecodeError) as error:
        print(f"top_ir_map: {error}", file=sys.stderr)
        sys.exit(2)
