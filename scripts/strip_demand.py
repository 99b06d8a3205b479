#!/usr/bin/env python3
"""Wire demand in the strips beside the keep-out of turmerica_bf, against candidate outlines."""

import argparse
import math
import sys

import odb

PARTITIONS = ("u_fir0", "u_fir1", "u_fir2", "u_fir3")
ROUTING_LAYERS = ("Metal2", "Metal3", "Metal4", "Metal5")
# Global-route adjustments of the top (flow/turmerica_bf/settings.tcl)
ADJUSTMENTS = {"Metal2": 0.4, "Metal3": 0.3, "Metal4": 0.1, "Metal5": 0.1}
ASPECT_RATIO = 1.5
ROW_HEIGHT = 3.78
KEEPOUT_FRACTION = 0.04


def parse_arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("odb", help="routed or global-routed database of the top")
    parser.add_argument("--cut", type=float, action="append",
                        help="x of a vertical cut through both strips, um (default: every 50 um over the keep-out)")
    parser.add_argument("--widths", default="3195.36,3144.96,3094.56,3044.16",
                        help="candidate die widths, um")
    parser.add_argument("--limit", type=float, default=0.75, help="share of the tracks that demand may take")
    parser.add_argument("--guides", action="store_true", help="read the global route's guides, not the wires")
    return parser.parse_args()


def wire_segments(net, guides):
    """(layer, x1, y1, x2, y2) of each wire or guide of a net, vias left out"""
    if guides:
        for guide in net.getGuides():
            box = guide.getBox()
            yield guide.getLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()
        return
    wire = net.getWire()
    if wire is None:
        return
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    shape = odb.dbWirePathShape()
    while paths.getNextPath(path):
        while paths.getNextShape(shape):
            box = shape.shape
            if box.isVia():
                continue
            yield shape.layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()


def main():
    arguments = parse_arguments()
    db = odb.dbDatabase.create()
    odb.read_db(db, arguments.odb)
    block = db.getChip().getBlock()
    tech = db.getTech()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # Floorplan
    obstructions = block.getObstructions()
    if not obstructions:
        sys.exit("FAIL: no keep-out obstruction in the database")
    keepout = obstructions[0].getBBox()
    parts = {name: block.findInst(name) for name in PARTITIONS}
    if None in parts.values():
        sys.exit("FAIL: a partition instance is missing")
    boxes = {name: inst.getBBox() for name, inst in parts.items()}
    band_low = max(box.yMax() for box in boxes.values() if box.yMin() == die.yMin())
    band_high = min(box.yMin() for box in boxes.values() if box.yMax() == die.yMax())
    spine_west = max(box.xMax() for box in boxes.values() if box.xMin() == die.xMin())
    strips = {"north": (keepout.yMax(), band_high), "south": (band_low, keepout.yMin())}
    partition_height = (band_low - die.yMin()) / dbu
    partition_width = (spine_west - die.xMin()) / dbu
    print(f"die {die.xMax() / dbu:.2f} x {die.yMax() / dbu:.2f} um, band {band_low / dbu:.2f} to "
          f"{band_high / dbu:.2f} um, keep-out ({keepout.xMin() / dbu:.2f}, {keepout.yMin() / dbu:.2f}) "
          f"({keepout.xMax() / dbu:.2f}, {keepout.yMax() / dbu:.2f})")
    for name, (low, high) in strips.items():
        print(f"strip {name}: {(high - low) / dbu:.2f} um high")

    # Track capacity
    horizontal = [name for name in ROUTING_LAYERS
                  if tech.findLayer(name).getDirection() == "HORIZONTAL"]
    pitches = {name: tech.findLayer(name).getPitchY() or tech.findLayer(name).getPitch()
               for name in horizontal}
    cuts = arguments.cut or [x / dbu for x in range(keepout.xMin() + 50 * dbu, keepout.xMax(), 50 * dbu)]
    cuts_dbu = [round(x * dbu) for x in cuts]

    def blocked(layer, x, low, high):
        """height of a strip that the power straps take on one layer at one cut"""
        total = 0
        for net in block.getNets():
            if not net.isSpecial():
                continue
            for swire in net.getSWires():
                for box in swire.getWires():
                    if box.isVia() or box.getTechLayer().getName() != layer:
                        continue
                    if box.xMin() <= x <= box.xMax():
                        total += max(0, min(high, box.yMax()) - max(low, box.yMin()))
        return total

    capacity = {}
    for name, (low, high) in strips.items():
        x = cuts_dbu[len(cuts_dbu) // 2]
        tracks = 0.0
        for layer in horizontal:
            free = (high - low) - blocked(layer, x, low, high)
            layer_tracks = free / pitches[layer] * (1.0 - ADJUSTMENTS[layer])
            print(f"strip {name}, {layer}: {(high - low) / pitches[layer]:.0f} tracks, "
                  f"{(high - low - free) / dbu:.1f} um under straps, {layer_tracks:.0f} after the adjustment")
            tracks += layer_tracks
        capacity[name] = tracks
        print(f"strip {name}: {tracks:.0f} horizontal tracks on {', '.join(horizontal)} after the "
              f"global-route adjustments and power straps")

    # Signal pins of the western partitions
    for name in ("u_fir0", "u_fir2"):
        xs = [term.getBBox().xMin() for term in parts[name].getITerms()
              if term.getNet() is not None and term.getNet().getSigType() not in ("POWER", "GROUND")]
        print(f"{name}: signal pins from x = {min(xs) / dbu:.2f} to {max(xs) / dbu:.2f} um")

    # Demand across the strips
    crossing = {(cut, name): set() for cut in cuts_dbu for name in strips}
    round_east = set()
    middle = (keepout.yMin() + keepout.yMax()) // 2
    east_window = (keepout.xMax(), keepout.xMax() + 200 * dbu)
    for net in block.getNets():
        if net.isSpecial() or net.getSigType() in ("POWER", "GROUND"):
            continue
        for layer, x1, y1, x2, y2 in wire_segments(net, arguments.guides):
            if layer not in ROUTING_LAYERS:
                continue
            if x2 - x1 >= y2 - y1:
                centre = (y1 + y2) // 2
                for cut in cuts_dbu:
                    if x1 < cut < x2:
                        for name, (low, high) in strips.items():
                            if low <= centre <= high:
                                crossing[(cut, name)].add(net.getId())
            if y2 - y1 > x2 - x1 and y1 < middle < y2 and east_window[0] <= (x1 + x2) // 2 <= east_window[1]:
                round_east.add(net.getId())

    print()
    print("| cut x (um) | north strip nets | south strip nets | both |")
    worst = {}
    for cut in cuts_dbu:
        counts = {name: len(crossing[(cut, name)]) for name in strips}
        for name, count in counts.items():
            worst[name] = max(worst.get(name, 0), count)
        print(f"| {cut / dbu:.0f} | {counts['north']} | {counts['south']} | {sum(counts.values())} |")
    print(f"nets crossing y = {middle / dbu:.2f} um within 200 um east of the keep-out: {len(round_east)}")

    # Candidate outlines
    print()
    print(f"| die width (um) | die height (um) | keep-out height (um) | strip height (um) | tracks both strips | "
          f"demand | share |")
    failed = False
    for width in [float(value) for value in arguments.widths.split(",")]:
        band = round((width / ASPECT_RATIO - 2 * partition_height) / ROW_HEIGHT) * ROW_HEIGHT
        height = 2 * partition_height + band
        keepout_width = (keepout.xMax() - keepout.xMin()) / dbu
        keepout_height = round(KEEPOUT_FRACTION * width * height / keepout_width / ROW_HEIGHT) * ROW_HEIGHT
        low = round((band - keepout_height) / 2.0 / ROW_HEIGHT) * ROW_HEIGHT
        scale = {"south": low * dbu / (strips["south"][1] - strips["south"][0]),
                 "north": (band - keepout_height - low) * dbu / (strips["north"][1] - strips["north"][0])}
        tracks = sum(capacity[name] * scale[name] for name in strips)
        demand = sum(worst.values())
        share = demand / tracks
        failed |= not math.isfinite(share)
        mark = "" if share <= arguments.limit else " over"
        print(f"| {width:.2f} | {height:.2f} | {keepout_height:.2f} | {low:.2f} / {band - keepout_height - low:.2f} | "
              f"{tracks:.0f} | {demand} | {100 * share:.0f}%{mark} |")
    print(f"partition {partition_width:.2f} x {partition_height:.2f} um; demand is the worst cut of each strip")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
