#!/usr/bin/env python3
"""Supply current density of every strap and via against the technology LEF's DC limits."""

import argparse
import csv
import math
import os
import shutil
import sys
from collections import defaultdict

HEADER = ["Node0 Layer", "Node0 X location", "Node0 Y location",
          "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]
BUCKET_UM = 25.0
# The solver merges nodes closer than 10 um, so a via's node can sit that far from its cuts.
VIA_REACH_UM = 10.0


class CheckError(Exception):
    pass


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Judge supply currents per segment and via (analyze_power_grid -em_outfile, "
                    "or signoff's ir/NET.current.csv) against the LEF's DCCURRENTDENSITY.")
    parser.add_argument("database", help="the .odb that the currents were computed on")
    parser.add_argument("currents", nargs="+", metavar="NET=CSV", help="a supply net and its current file")
    parser.add_argument("--lef", help="technology LEF (default: the ihp-sg13g2 platform's)")
    parser.add_argument("--factor", type=float, default=1.25,
                        help="scale on the analysed currents, 1.25 times peak over the analysed power")
    parser.add_argument("--share", type=float, default=0.6, help="allowed share of the DC limit")
    parser.add_argument("--by-size", action="store_true",
                        help="also print the worst strap of each width and the worst via of each cut count")
    return parser.parse_args()


def read_limits(path):
    """DC limits by layer: mA per um of width for routing layers, mA per cut for cut layers."""
    if not path or not os.path.isfile(path):
        raise CheckError(f"technology LEF {path} not found")
    tokens = []
    with open(path) as stream:
        for line in stream:
            tokens += line.split("#", 1)[0].replace(";", " ; ").split()
    layers = {}
    order = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "LAYER" or index + 2 >= len(tokens) or tokens[index + 2] == ";":
            index += 1
            continue
        name = tokens[index + 1]
        end = index + 2
        while end + 1 < len(tokens) and not (tokens[end] == "END" and tokens[end + 1] == name):
            end += 1
        if end + 1 >= len(tokens):
            index += 1
            continue
        body = tokens[index + 2:end]
        layer = {"type": None, "limit": None}
        for position, word in enumerate(body):
            if word == "TYPE":
                layer["type"] = body[position + 1]
            elif word == "DCCURRENTDENSITY" and body[position + 1] == "AVERAGE":
                layer["limit"] = read_table(name, body[position + 2:])
        layers[name] = layer
        order.append(name)
        index = end + 2
    if not any(layer["limit"] for layer in layers.values()):
        raise CheckError(f"{path} has no DCCURRENTDENSITY")
    return layers, order


def read_table(name, words):
    """A single value, or a WIDTH table for a routing layer."""
    try:
        if words[0] == "WIDTH":
            split = words.index(";")
            widths = [float(word) for word in words[1:split]]
            if words[split + 1] != "TABLEENTRIES":
                raise ValueError
            values = [float(word) for word in words[split + 2:words.index(";", split + 1)]]
            if len(widths) != len(values) or not widths:
                raise ValueError
            return list(zip(widths, values))
        if words[0] == "CUTAREA":
            raise CheckError(f"{name}: a CUTAREA table of DCCURRENTDENSITY is not supported")
        return [(0.0, float(words[0]))]
    except (ValueError, IndexError):
        raise CheckError(f"{name}: unreadable DCCURRENTDENSITY") from None


def density(table, width):
    """mA per um at a width, interpolated between the table's entries."""
    if width <= table[0][0]:
        return table[0][1]
    for (low_width, low_value), (high_width, high_value) in zip(table, table[1:]):
        if width <= high_width:
            return low_value + (high_value - low_value) * (width - low_width) / (high_width - low_width)
    return table[-1][1]


class Shapes:
    """Rectangles of one layer, found by the buckets that they cover."""

    def __init__(self, dbu):
        self.step = BUCKET_UM * dbu
        self.buckets = defaultdict(list)

    def add(self, item):
        x1, y1, x2, y2 = item[:4]
        for bx in range(int(x1 // self.step), int(x2 // self.step) + 1):
            for by in range(int(y1 // self.step), int(y2 // self.step) + 1):
                self.buckets[bx, by].append(item)

    def at(self, x, y):
        return self.buckets.get((int(x // self.step), int(y // self.step)), [])

    def near(self, x, y, reach):
        seen = set()
        for bx in range(int((x - reach) // self.step), int((x + reach) // self.step) + 1):
            for by in range(int((y - reach) // self.step), int((y + reach) // self.step) + 1):
                for item in self.buckets.get((bx, by), []):
                    if id(item) not in seen:
                        seen.add(id(item))
                        yield item


def placed(instance, geometry):
    """A master's box as placed, for the orientations that rows and macros use."""
    master = instance.getMaster()
    box = instance.getBBox()
    left, bottom = box.xMin(), box.yMin()
    width, height = master.getWidth(), master.getHeight()
    x1, y1, x2, y2 = geometry.xMin(), geometry.yMin(), geometry.xMax(), geometry.yMax()
    orientation = instance.getOrient()
    if orientation == "R0":
        return left + x1, bottom + y1, left + x2, bottom + y2
    if orientation == "MX":
        return left + x1, bottom + height - y2, left + x2, bottom + height - y1
    if orientation == "MY":
        return left + width - x2, bottom + y1, left + width - x1, bottom + y2
    if orientation == "R180":
        return left + width - x2, bottom + height - y2, left + width - x1, bottom + height - y1
    raise CheckError(f"{instance.getName()}: orientation {orientation} is not handled")


def read_geometry(block, net_name, routing, level_of=None):
    """The net's wires, pins and vias, in database units, each with the level that level_of gives
    its special wire, port or instance."""
    level_of = level_of or (lambda owner: "")
    net = block.findNet(net_name)
    if net is None:
        raise CheckError(f"the database has no net {net_name}")
    dbu = block.getDbUnitsPerMicron()
    wires = defaultdict(lambda: Shapes(dbu))
    vias = defaultdict(lambda: Shapes(dbu))
    wire_count = 0
    via_count = 0
    for swire in net.getSWires():
        level = level_of(swire)
        for box in swire.getWires():
            if not box.isVia():
                wires[box.getTechLayer().getName()].add(
                    (box.xMin(), box.yMin(), box.xMax(), box.yMax(), "strap", level))
                wire_count += 1
                continue
            via = box.getBlockVia() or box.getTechVia()
            x, y = box.getViaXY()
            cuts = [shape for shape in via.getBoxes() if shape.getTechLayer().getType() == "CUT"]
            for shape in via.getBoxes():
                if shape.getTechLayer().getName() in routing:
                    wires[shape.getTechLayer().getName()].add(
                        (x + shape.xMin(), y + shape.yMin(), x + shape.xMax(), y + shape.yMax(), "via metal", level))
            if not cuts:
                raise CheckError(f"{net_name}: via {via.getName()} at ({x / dbu}, {y / dbu}) has no cut")
            item = (x + min(cut.xMin() for cut in cuts), y + min(cut.yMin() for cut in cuts),
                    x + max(cut.xMax() for cut in cuts), y + max(cut.yMax() for cut in cuts),
                    len(cuts), cuts[0].getTechLayer().getName(), level)
            vias[via.getBottomLayer().getName(), via.getTopLayer().getName()].add(item)
            via_count += 1
    for port in net.getBTerms():
        level = level_of(port)
        for pin in port.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer() is not None and box.getTechLayer().getName() in routing:
                    wires[box.getTechLayer().getName()].add(
                        (box.xMin(), box.yMin(), box.xMax(), box.yMax(), "block pin", level))
    for terminal in net.getITerms():
        instance = terminal.getInst()
        if not instance.isPlaced():
            continue
        kind = "macro pin" if instance.getMaster().isBlock() else "cell pin"
        level = level_of(instance)
        for pin in terminal.getMTerm().getMPins():
            for geometry in pin.getGeometry():
                if geometry.isVia() or geometry.getTechLayer().getName() not in routing:
                    continue
                wires[geometry.getTechLayer().getName()].add((*placed(instance, geometry), kind, level))
    if not wire_count or not via_count:
        raise CheckError(f"{net_name}: the database holds {wire_count} straps and {via_count} vias")
    return wires, vias


def read_currents(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} not found")
    rows = []
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        header = next(reader, None)
        if header != HEADER:
            raise CheckError(f"{path}: the header is not analyze_power_grid's EM file")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 7:
                    raise ValueError
                current = float(row[6])
                if not math.isfinite(current):
                    raise ValueError
                rows.append((row[0], float(row[1]), float(row[2]), row[3], float(row[4]), float(row[5]), abs(current)))
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable row {row}") from None
    if not rows:
        raise CheckError(f"{path} holds no segment")
    return rows


def measure_net(block, net, path, limits, factor, level_of=None):
    """The worst segment of each routing layer and the worst via of each cut layer, by level."""
    dbu = block.getDbUnitsPerMicron()
    routing = {name for name, layer in limits.items() if layer["type"] == "ROUTING"}
    wires, vias = read_geometry(block, net, routing, level_of)
    rows = read_currents(path)
    worst = {}
    cell_pins = {}
    by_size = {}
    via_currents = defaultdict(float)
    via_layer = {}
    unmatched = []
    skipped = 0
    largest = max(row[6] for row in rows)

    for layer0, x0, y0, layer1, x1, y1, current in rows:
        if layer0 == layer1:
            if layer0 not in routing:
                raise CheckError(f"{path}: {layer0} is no routing layer of the LEF")
            if (x0, y0) == (x1, y1):
                skipped += 1
                continue
            ends = [(round(x0 * dbu), round(y0 * dbu)), (round(x1 * dbu), round(y1 * dbu))]
            middle = ((ends[0][0] + ends[1][0]) / 2, (ends[0][1] + ends[1][1]) / 2)
            # Inside a wide pin the solver also joins nodes at a slant; the width is taken across
            # the larger of the two offsets.
            vertical = abs(y1 - y0) > abs(x1 - x0)
            candidates = [shape for shape in wires[layer0].at(*middle)
                          if all(shape[0] <= x <= shape[2] and shape[1] <= y <= shape[3] for x, y in ends)]
            if not candidates:
                candidates = [shape for shape in wires[layer0].at(*middle)
                              if shape[0] <= middle[0] <= shape[2] and shape[1] <= middle[1] <= shape[3]]
            if not candidates:
                unmatched.append((current, f"{layer0} segment ({x0}, {y0})-({x1}, {y1})"))
                continue
            # A standard cell's own pin is the library's, so a segment that lies only in one is
            # shown but not judged.
            grid = [shape for shape in candidates if shape[4] != "cell pin"]
            table = worst if grid else cell_pins
            shape = max(grid or candidates, key=lambda item: (item[2] - item[0]) if vertical else (item[3] - item[1]))
            width = ((shape[2] - shape[0]) if vertical else (shape[3] - shape[1])) / dbu
            limit = density(limits[layer0]["limit"], width) * width
            scaled = current * factor * 1e3
            entry = (scaled / limit, f"({x0:g}, {y0:g})-({x1:g}, {y1:g}) {shape[4]}", f"{width:g} um", scaled, limit)
            key = (shape[5], layer0)
            if key not in table or entry[0] > table[key][0]:
                table[key] = entry
            # The solver also joins nodes across a strap; those links take the strap's length as
            # their width and say nothing of a strap family.
            across = width * dbu == max(shape[2] - shape[0], shape[3] - shape[1]) != min(shape[2] - shape[0], shape[3] - shape[1])
            if grid and not across and ((*key, entry[2]) not in by_size or entry[0] > by_size[(*key, entry[2])][0]):
                by_size[(*key, entry[2])] = entry
            continue

        pair = (layer0, layer1) if (layer0, layer1) in vias else (layer1, layer0)
        # Merged nodes can move either end of a via off its cuts.
        ends = {(round(x0 * dbu), round(y0 * dbu)), (round(x1 * dbu), round(y1 * dbu))}
        inside = [via for x, y in ends for via in vias[pair].at(x, y)
                  if via[0] <= x <= via[2] and via[1] <= y <= via[3]]
        if not inside:
            reach = VIA_REACH_UM * dbu
            distances = [(math.hypot(max(via[0] - x, 0, x - via[2]), max(via[1] - y, 0, y - via[3])), via)
                         for x, y in ends for via in vias[pair].near(x, y, reach)]
            inside = [via for distance, via in sorted(distances, key=lambda item: item[0])[:1] if distance <= reach]
        if not inside:
            unmatched.append((current, f"{layer0}-{layer1} via at ({x0}, {y0})"))
            continue
        via = min(inside, key=lambda item: (item[2] - item[0]) * (item[3] - item[1]))
        via_currents[via] += current
        via_layer[via] = via[5]

    for via, current in via_currents.items():
        layer = via_layer[via]
        if not limits.get(layer, {}).get("limit"):
            raise CheckError(f"{layer} has no DC limit in the LEF")
        limit = limits[layer]["limit"][0][1] * via[4]
        scaled = current * factor * 1e3
        centre = f"({(via[0] + via[2]) / 2 / dbu:g}, {(via[1] + via[3]) / 2 / dbu:g})"
        entry = (scaled / limit, centre, f"{via[4]} cuts", scaled, limit)
        key = (via[6], layer)
        if key not in worst or entry[0] > worst[key][0]:
            worst[key] = entry
        if (*key, entry[2]) not in by_size or entry[0] > by_size[(*key, entry[2])][0]:
            by_size[(*key, entry[2])] = entry

    return {"net": net, "path": path, "rows": len(rows), "skipped": skipped, "vias": len(via_currents),
            "factor": factor, "worst": worst, "cell_pins": cell_pins, "by_size": by_size,
            "unmatched": unmatched, "largest": largest}


def print_net(result, order, share, show_sizes):
    """Print a net's worst elements and say whether every judged one is within the share."""
    net, worst, cell_pins, by_size = result["net"], result["worst"], result["cell_pins"], result["by_size"]
    levels = sorted({key[0] for key in [*worst, *cell_pins]})
    # Without levels the table keeps its single-level form.
    label = (lambda level: f"{level:<13} ") if levels != [""] else (lambda level: "")
    print(f"{net}: {result['rows']} rows of {result['path']}, {result['skipped']} terminal links,"
          f" {result['vias']} vias; currents x{result['factor']:g}, limit {share:.0%} of the LEF's")
    print(f"  {label('level')}{'layer':<10} {'worst at':<58} {'size':>10} {'mA':>9} {'limit mA':>9} {'ratio':>6}")
    failed = False
    for level in levels:
        for layer in order:
            if (level, layer) in worst:
                ratio, where, size, scaled, limit = worst[level, layer]
                mark = "  over" if ratio > share else ""
                failed |= ratio > share
                print(f"  {label(level)}{layer:<10} {where:<58} {size:>10} {scaled:9.4f} {limit:9.3f} {ratio:6.3f}{mark}")
    for level in levels:
        for layer in order:
            if (level, layer) in cell_pins:
                ratio, where, size, scaled, limit = cell_pins[level, layer]
                print(f"  {label(level)}{layer:<10} {where:<58} {size:>10} {scaled:9.4f} {limit:9.3f} {ratio:6.3f}  not judged")
    if show_sizes:
        print("  by width or cut count:")
        for level in levels:
            for layer in order:
                for key in sorted((key for key in by_size if key[:2] == (level, layer)),
                                  key=lambda key: float(key[2].split()[0])):
                    ratio, where, size, scaled, limit = by_size[key]
                    print(f"  {label(level)}{layer:<10} {where:<58} {size:>10} {scaled:9.4f} {limit:9.3f} {ratio:6.3f}")
    missing = [layer for _, layer in worst if layer not in order]
    if missing:
        raise CheckError(f"layers not in the LEF: {missing}")
    unmatched = sorted(result["unmatched"], reverse=True)
    if unmatched:
        print(f"  {len(unmatched)} rows lie on no wire or via of {net} in the database; largest"
              f" {unmatched[0][0] * 1e3:.4f} mA: {unmatched[0][1]}")
        # A row that carries current but matches no shape means that the file and the database differ.
        if unmatched[0][0] > 1e-3 * result["largest"]:
            raise CheckError(f"{net}: {result['path']} does not belong to the database")
    return not failed


def judge_net(block, net, path, limits, order, factor, share, show_sizes, level_of=None):
    return print_net(measure_net(block, net, path, limits, factor, level_of), order, share, show_sizes)


def main():
    arguments = parse_arguments()
    try:
        import odb
    except ImportError:
        openroad = shutil.which("openroad")
        if not openroad:
            print("current_density: FAIL, openroad (for the odb module) is not on the path")
            return 1
        os.execv(openroad, [openroad, "-no_init", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

    try:
        lef = arguments.lef or os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2/lef/sg13g2_tech.lef")
        limits, order = read_limits(lef)
        if not os.path.isfile(arguments.database):
            raise CheckError(f"{arguments.database} not found")
        database = odb.dbDatabase.create()
        odb.read_db(database, arguments.database)
        block = database.getChip().getBlock() if database.getChip() else None
        if block is None:
            raise CheckError(f"{arguments.database} holds no block")
        passed = True
        for item in arguments.currents:
            net, separator, path = item.partition("=")
            if not separator or not net or not path:
                raise CheckError(f"{item}: expected NET=CSV")
            passed &= judge_net(block, net, path, limits, order, arguments.factor, arguments.share, arguments.by_size)
    except CheckError as error:
        print(f"current_density: FAIL, {error}")
        return 1
    print(f"current_density: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
