#!/usr/bin/env python3
"""Bad input of the merged grid check: a copy of a partition database with its TopVia1 arrays thinned."""

import argparse
import os
import shutil
import sys


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Keep the Metal5 to TopMetal1 via arrays of every supply net only under every "
                    "EVERY-th TopMetal1 strap from the west, with CUTS cuts each, and write the result "
                    "to a new database.")
    parser.add_argument("source", help="the partition's .odb")
    parser.add_argument("target", help="the thinned copy")
    parser.add_argument("--cuts", type=int, default=1)
    parser.add_argument("--every", type=int, default=3)
    parser.add_argument("--rails-only", action="store_true",
                        help="keep only the westmost stack of each Metal1 rail, with CUTS cuts, and leave the "
                             "arrays of the Metal5 straps as they are")
    return parser.parse_args()


def main():
    arguments = parse_arguments()
    try:
        import odb
    except ImportError:
        openroad = shutil.which("openroad")
        if not openroad:
            print("thin_topvia1: openroad (for the odb module) is not on the path")
            return 1
        os.execv(openroad, [openroad, "-no_init", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

    database = odb.dbDatabase.create()
    odb.read_db(database, arguments.source)
    block = database.getChip().getBlock()
    thinned = {}
    for net in block.getNets():
        if net.getSigType() not in ("POWER", "GROUND"):
            continue
        straps = sorted((box.xMin(), box.yMin(), box.xMax(), box.yMax())
                        for swire in net.getSWires() for box in swire.getWires()
                        if not box.isVia() and box.getTechLayer().getName() == "TopMetal1")
        kept_straps = straps[::arguments.every]
        rails = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                 for swire in net.getSWires() for box in swire.getWires()
                 if not box.isVia() and box.getTechLayer().getName() == "Metal1"]
        counts = {"arrays": 0, "kept": 0, "cuts before": 0, "cuts after": 0}
        for swire in net.getSWires():
            arrays = []
            for box in swire.getWires():
                via = box.getBlockVia() if box.isVia() else None
                if via is not None and any(part.getTechLayer().getName() == "TopVia1" for part in via.getBoxes()):
                    arrays.append(box)
            westmost = {}
            for box in arrays:
                x, y = box.getViaXY()
                for rail in rails:
                    if rail[0] <= x <= rail[2] and rail[1] <= y <= rail[3] and (rail not in westmost or x < westmost[rail]):
                        westmost[rail] = x
            for box in arrays:
                via = box.getBlockVia()
                x, y = box.getViaXY()
                on_rail = [rail for rail in rails if rail[0] <= x <= rail[2] and rail[1] <= y <= rail[3]]
                if arguments.rails_only and not on_rail:
                    continue
                shape = box.getWireShapeType()
                cuts = [part for part in via.getBoxes() if part.getTechLayer().getName() == "TopVia1"]
                counts["arrays"] += 1
                counts["cuts before"] += len(cuts)
                odb.dbSBox.destroy(box)
                if arguments.rails_only:
                    if all(westmost[rail] != x for rail in on_rail):
                        continue
                elif not any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in kept_straps):
                    continue

                # Thinned via
                name = f"{via.getName()}_thin{arguments.cuts}"
                if name not in thinned:
                    thinned[name] = odb.dbVia.create(block, name)
                    nearest = sorted(cuts, key=lambda part: abs(part.xMin() + part.xMax()) + abs(part.yMin() + part.yMax()))
                    for part in [part for part in via.getBoxes() if part.getTechLayer().getName() != "TopVia1"] + nearest[:arguments.cuts]:
                        odb.dbBox.create(thinned[name], part.getTechLayer(), part.xMin(), part.yMin(), part.xMax(), part.yMax())
                odb.dbSBox.create(swire, thinned[name], x, y, shape)
                counts["kept"] += 1
                counts["cuts after"] += min(arguments.cuts, len(cuts))
        if arguments.rails_only:
            print(f"{net.getName()}: {len(rails)} rails keep their westmost stack,"
                  f" {counts['kept']} of {counts['arrays']} rail stacks, {counts['cuts after']} of {counts['cuts before']} TopVia1 cuts")
        else:
            print(f"{net.getName()}: {len(kept_straps)} of {len(straps)} TopMetal1 straps keep their TopVia1 arrays,"
                  f" {counts['kept']} of {counts['arrays']} arrays, {counts['cuts after']} of {counts['cuts before']} cuts")
    odb.write_db(database, arguments.target)
    return 0


if __name__ == "__main__":
    sys.exit(main())
