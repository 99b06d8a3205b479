#!/usr/bin/env python3
"""Current density and static drop of the top's grid with each partition's own grid and loads in place."""

import argparse
import contextlib
import csv
import math
import os
import shutil
import sys
import time
import traceback

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import current_density  # noqa: E402
from current_density import CheckError  # noqa: E402

POWER_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
VOLTAGE_HEADER = ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]
FLIPS = {"R0": (0, 0), "MY": (1, 0), "MX": (0, 1), "R180": (1, 1)}
ORIENTATIONS = {flips: name for name, flips in FLIPS.items()}
LEVEL_PROPERTY = "merged_grid_copy"


def parse_arguments():
    parser = argparse.ArgumentParser(
        description="Put each partition instance's routed grid, cells and macros into the top's final "
                    "layout, solve every supply net from the top's taps, and judge current density per "
                    "strap and via and the static drop of both levels together.")
    parser.add_argument("--top", required=True, help="the top's final .odb")
    parser.add_argument("--partition", required=True, help="the partition's final .odb")
    parser.add_argument("--top-power", required=True, help="the top's instances.tsv from sign-off's power check")
    parser.add_argument("--partition-power", required=True, nargs="+", metavar="COPY=FILE",
                        help="each partition instance's own instances.tsv (u_fir0=FILE ...), or one FILE for"
                             " every instance")
    parser.add_argument("--out", required=True, help="folder for the merged database, the solver's files and the report")
    parser.add_argument("--lef", help="technology LEF (default: the ihp-sg13g2 platform's)")
    parser.add_argument("--volts", type=float, default=1.20, help="supply of the power files' corner")
    parser.add_argument("--factor", type=float, default=1.25, help="peak over workload, on currents and drop")
    parser.add_argument("--share", type=float, default=0.6, help="allowed share of the LEF's DC limit")
    parser.add_argument("--drop", type=float, default=2.0, help="allowed static drop in percent of the supply")
    parser.add_argument("--taps", type=int, default=5, help="supply taps on the top's top layer per net")
    parser.add_argument("--judge-only", action="store_true",
                        help="judge the merged database and solver files already in --out")
    return parser.parse_args()


class Tee:
    def __init__(self, *streams):
        self.streams = streams

    def write(self, text):
        for stream in self.streams:
            stream.write(text)

    def flush(self):
        for stream in self.streams:
            stream.flush()


def read_power(path):
    """Workload power by instance name, in W, with the backslashes of escaped names taken out."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} not found")
    power = {}
    with open(path, newline="") as stream:
        reader = csv.reader(stream, delimiter="\t")
        if next(reader, None) != POWER_HEADER:
            raise CheckError(f"{path}: the header is not the power check's instances.tsv")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != len(POWER_HEADER):
                    raise ValueError
                watts = float(row[5])
                # An antenna diode's internal power can come out a few pW below zero; it is kept.
                if not math.isfinite(watts) or watts < -1e-9:
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable row {row}") from None
            if row[0] in power:
                raise CheckError(f"{path}:{number}: {row[0]} listed twice")
            power[row[0]] = (row[1], watts)
    if not power:
        raise CheckError(f"{path} holds no instance")
    return power


def read_copy_power(entries):
    """Power tables by partition instance from COPY=FILE entries; one FILE alone is keyed None, for every copy."""
    if len(entries) == 1 and "=" not in entries[0]:
        return {None: (entries[0], read_power(entries[0]))}
    paths = {}
    for entry in entries:
        copy, equals, path = entry.partition("=")
        if not equals or not copy or not path:
            raise CheckError(f"--partition-power {entry}: give COPY=FILE for every copy, or one FILE")
        if copy in paths:
            raise CheckError(f"--partition-power names {copy} twice")
        paths[copy] = path
    tables = {path: read_power(path) for path in set(paths.values())}
    return {copy: (path, tables[path]) for copy, path in paths.items()}


def assign_copy_power(power, copies):
    """Each copy's power table, with every copy of the top named once."""
    if None in power:
        return {copy: power[None] for copy in copies}
    unknown = sorted(set(power) - set(copies))
    if unknown:
        raise CheckError(f"--partition-power names {', '.join(unknown)}, which the top does not hold")
    missing = sorted(set(copies) - set(power))
    if missing:
        raise CheckError(f"--partition-power gives no power file for {', '.join(missing)}")
    return {copy: power[copy] for copy in copies}


def read_resistances(path):
    """Sheet resistance of routing layers and resistance per cut of cut layers from the LEF."""
    ohms = {}
    layer = None
    with open(path) as stream:
        for line in stream:
            words = line.split("#", 1)[0].replace(";", " ").split()
            if len(words) == 2 and words[0] == "LAYER":
                layer = words[1]
            elif words[:1] == ["END"]:
                layer = None
            elif layer and words[:1] == ["RESISTANCE"]:
                ohms[layer] = float(words[-1])
    if not ohms:
        raise CheckError(f"{path} gives no layer resistance")
    return ohms


def tcl(design, command):
    """Run Tcl and fail on its error, which evalTclString only returns."""
    wrapped = f"if {{[catch {{{command}}} message]}} {{set result \"ERROR $message\"}} else {{set result OK}}"
    result = design.evalTclString(wrapped)
    if result != "OK":
        raise CheckError(f"{command.split()[0]}: {result}")


def move(box, origin, flips, size):
    """A partition rectangle as placed in the top."""
    x1, y1, x2, y2 = box
    if flips[0]:
        x1, x2 = size[0] - x2, size[0] - x1
    if flips[1]:
        y1, y2 = size[1] - y2, size[1] - y1
    return origin[0] + x1, origin[1] + y1, origin[0] + x2, origin[1] + y2


def supply_nets(block):
    return [net for net in block.getNets() if net.getSigType() in ("POWER", "GROUND")]


def find_master(tech, masters, source, platform):
    """The top's master of a partition instance's cell, read from the platform's LEF if need be."""
    name = source.getName()
    if name not in masters:
        db = tech.getDB()
        if db.findMaster(name) is None:
            lef = os.path.join(platform, "lef", f"{name}.lef")
            if not os.path.isfile(lef):
                raise CheckError(f"the top has no master {name}, and {lef} is not there")
            tech.readLef(lef)
            if db.findMaster(name) is None:
                raise CheckError(f"{lef} does not define {name}")
        masters[name] = db.findMaster(name)
        if (masters[name].getWidth(), masters[name].getHeight()) != (source.getWidth(), source.getHeight()):
            raise CheckError(f"{name} differs in size between the levels")
    return masters[name]


def merge(design, tech, partition_block, platform):
    """Replace every abstract of the partition by the partition's own grid and instances."""
    import odb
    block = design.getBlock()
    layers = design.getDb().getTech()
    masters = {}
    name = partition_block.getName()
    die = partition_block.getDieArea()
    size = (die.dx(), die.dy())
    if (die.xMin(), die.yMin()) != (0, 0):
        raise CheckError(f"{name}'s die does not start at the origin")
    copies = [inst for inst in block.getInsts() if inst.getMaster().getName() == name]
    if not copies:
        raise CheckError(f"the top holds no instance of {name}")

    nets = supply_nets(partition_block)
    for net in nets:
        if block.findNet(net.getName()) is None:
            raise CheckError(f"the top has no net {net.getName()}")
    vias = {}
    outlines = {}
    orientations = {}
    for inst in copies:
        copy = inst.getName()
        orientation = inst.getOrient()
        if orientation not in FLIPS:
            raise CheckError(f"{copy}: orientation {orientation} is not handled")
        flips = FLIPS[orientation]
        box = inst.getBBox()
        origin = (box.xMin(), box.yMin())
        outline = (box.xMin(), box.yMin(), box.xMax(), box.yMax())
        if move((0, 0, *size), origin, flips, size) != outline:
            raise CheckError(f"{copy}: its outline is not the partition's die")
        outlines[copy] = outline
        orientations[copy] = orientation
        for terminal in inst.getITerms():
            net = terminal.getNet()
            if terminal.getMTerm().getSigType() in ("POWER", "GROUND") and (net is None or net.getName() != terminal.getMTerm().getName()):
                raise CheckError(f"{copy}: pin {terminal.getMTerm().getName()} is not on the top's net of that name")
        odb.dbInst.destroy(inst)

        # Supply wires and vias
        for source_net in nets:
            swire = odb.dbSWire.create(block.findNet(source_net.getName()), "ROUTED")
            odb.dbStringProperty.create(swire, LEVEL_PROPERTY, copy)
            for source_wire in source_net.getSWires():
                for shape in source_wire.getWires():
                    if not shape.isVia():
                        moved = move((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()), origin, flips, size)
                        odb.dbSBox.create(swire, layers.findLayer(shape.getTechLayer().getName()), *moved,
                                          shape.getWireShapeType())
                        continue
                    via = shape.getBlockVia() or shape.getTechVia()
                    key = (via.getName(), orientation)
                    if key not in vias:
                        via_name = f"{via.getName()}_{orientation}"
                        if block.findVia(via_name) is not None:
                            raise CheckError(f"the top already has a via {via_name}")
                        vias[key] = odb.dbVia.create(block, via_name)
                        for part in via.getBoxes():
                            odb.dbBox.create(vias[key], layers.findLayer(part.getTechLayer().getName()),
                                             *move((part.xMin(), part.yMin(), part.xMax(), part.yMax()), (0, 0), flips, (0, 0)))
                    x, y = shape.getViaXY()
                    new_x, new_y = move((x, y, x, y), origin, flips, size)[:2]
                    odb.dbSBox.create(swire, vias[key], new_x, new_y, shape.getWireShapeType())

        # Cells and macros
        for source in partition_block.getInsts():
            master = find_master(tech, masters, source.getMaster(), platform)
            target = odb.dbInst.create(block, master, f"{copy}/{source.getName()}")
            if target is None:
                raise CheckError(f"{copy}/{source.getName()} already exists in the top")
            own = FLIPS.get(source.getOrient())
            if own is None:
                raise CheckError(f"{name}: {source.getName()} has orientation {source.getOrient()}")
            placed = source.getBBox()
            moved = move((placed.xMin(), placed.yMin(), placed.xMax(), placed.yMax()), origin, flips, size)
            target.setOrient(ORIENTATIONS[own[0] ^ flips[0], own[1] ^ flips[1]])
            target.setLocation(moved[0], moved[1])
            target.setPlacementStatus("FIRM")
            result = target.getBBox()
            if (result.xMin(), result.yMin(), result.xMax(), result.yMax()) != moved:
                raise CheckError(f"{target.getName()} is not placed where it sits in the partition")
            for terminal in source.getITerms():
                net = terminal.getNet()
                if net is not None and net.getSigType() in ("POWER", "GROUND"):
                    target.findITerm(terminal.getMTerm().getName()).connect(block.findNet(net.getName()))
    return outlines, orientations


def landings(block, outlines):
    """Count the top's TopMetal1 to TopMetal2 vias over each partition by what they land on."""
    counts = {}
    for net in supply_nets(block):
        partition_straps = []
        top_straps = []
        tm2_vias = []
        for swire in net.getSWires():
            own = swire_level(swire) != "turmerica_bf"
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getBlockVia() or shape.getTechVia()
                    if not own and via.getBottomLayer().getName() == "TopMetal1" and via.getTopLayer().getName() == "TopMetal2":
                        tm2_vias.append(shape.getViaXY())
                elif shape.getTechLayer().getName() == "TopMetal1":
                    (partition_straps if own else top_straps).append((shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax()))
        for copy, (cx1, cy1, cx2, cy2) in sorted(outlines.items()):
            on = {"partition strap": 0, "top strap": 0, "nothing": 0}
            for x, y in tm2_vias:
                if not (cx1 <= x <= cx2 and cy1 <= y <= cy2):
                    continue
                if any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in partition_straps):
                    on["partition strap"] += 1
                elif any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in top_straps):
                    on["top strap"] += 1
                else:
                    on["nothing"] += 1
            counts[net.getName(), copy] = on
    return counts


def swire_level(swire):
    import odb
    return "mode_fir" if odb.dbStringProperty.find(swire, LEVEL_PROPERTY) is not None else "turmerica_bf"


def copy_of(name, copies):
    head = name.split("/", 1)[0]
    return head if head in copies and "/" in name else None


def set_loads(design, block, copies, top_power, partition_power, out):
    """Give every instance its own workload power, each partition copy that of its own table."""
    loads = {"turmerica_bf": 0.0, **{copy: 0.0 for copy in copies}}
    missing = []
    used = set()
    used_by_copies = {copy: set() for copy in copies}
    lines = ["set scene [sta::cmd_scene]", "set block [ord::get_db_block]"]
    for inst in block.getInsts():
        name = inst.getName()
        copy = copy_of(name, copies)
        key = (name.split("/", 1)[1] if copy else name).replace("\\", "")
        table = partition_power[copy] if copy else top_power
        if key not in table:
            missing.append(name)
            continue
        cell, watts = table[key]
        if cell != inst.getMaster().getName():
            raise CheckError(f"{name} is a {inst.getMaster().getName()}, the power file says {cell}")
        (used_by_copies[copy] if copy else used).add(key)
        if "{" in name or "}" in name or name.endswith("\\"):
            raise CheckError(f"{name}: the name cannot be quoted for Tcl")
        lines.append(f"psm::set_inst_power [$block findInst {{{name}}}] $scene {watts!r}")
        loads[copy or "turmerica_bf"] += watts
    if missing:
        raise CheckError(f"{len(missing)} instances have no workload power, such as {missing[0]}")
    # The abstracts' own rows are gone with the abstracts, and any power in them would be lost.
    for key, (cell, watts) in top_power.items():
        if key not in used and not (key in copies and watts == 0.0):
            raise CheckError(f"the top's power file lists {key} ({cell}, {watts:g} W), which the merged layout lacks")
    for copy in copies:
        unused = sorted(set(partition_power[copy]) - used_by_copies[copy])
        if unused:
            raise CheckError(f"the power file of {copy} lists {len(unused)} instances that it lacks, such as {unused[0]}")
    path = os.path.join(out, "loads.tcl")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    tcl(design, f"source {path}")
    return loads


def feed(design, block, volts, taps):
    """Hold every supply net at its taps, which are the net's pins on the top layer at the north edge."""
    die = block.getDieArea()
    dbu = block.getDbUnitsPerMicron()
    found = {}
    for net in supply_nets(block):
        boxes = [(box.getTechLayer().getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax())
                 for port in net.getBTerms() for pin in port.getBPins() for box in pin.getBoxes()]
        north = [box for box in boxes if box[0] == "TopMetal2" and box[4] == die.yMax()]
        if len(north) != taps or len(boxes) != taps:
            raise CheckError(f"{net.getName()} has {len(boxes)} pins, {len(north)} of them TopMetal2 taps on the"
                             f" north edge, against {taps}")
        found[net.getName()] = [f"({(box[1] + box[3]) / 2 / dbu:g}, {(box[2] + box[4]) / 2 / dbu:g})" for box in sorted(north)]
        tcl(design, f"set_pdnsim_net_voltage -net {net.getName()} -voltage {volts if net.getSigType() == 'POWER' else 0}")
    return found


def read_voltages(path, volts, power_net, copies):
    """Worst drop of each level and copy, from the solver's voltage of every instance terminal."""
    if not os.path.isfile(path):
        raise CheckError(f"{path} not found")
    worst = {}
    seen = set()
    with open(path, newline="") as stream:
        reader = csv.reader(stream)
        if next(reader, None) != VOLTAGE_HEADER:
            raise CheckError(f"{path}: the header is not analyze_power_grid's voltage file")
        for number, row in enumerate(reader, start=2):
            try:
                if len(row) != 6 or row[1] == "":
                    raise ValueError
                voltage = float(row[5])
                x, y = float(row[3]), float(row[4])
                if not math.isfinite(voltage):
                    raise ValueError
            except ValueError:
                raise CheckError(f"{path}:{number}: unreadable row {row}") from None
            drop = volts - voltage if power_net else voltage
            group = copy_of(row[0], copies) or "turmerica_bf"
            seen.add(row[0])
            if group not in worst or drop > worst[group][0]:
                worst[group] = (drop, row[0], x, y)
    if not seen:
        raise CheckError(f"{path} holds no instance")
    return worst, seen


def judge(block, out, lef, volts, factor, share, drop_pct, copies):
    limits, order = current_density.read_limits(lef)
    passed = True

    def level_of(owner):
        import odb
        if isinstance(owner, odb.dbSWire):
            return swire_level(owner)
        if isinstance(owner, odb.dbInst):
            return "mode_fir" if copy_of(owner.getName(), copies) else "turmerica_bf"
        return "turmerica_bf"

    # Current density
    for net in supply_nets(block):
        result = current_density.measure_net(block, net.getName(), os.path.join(out, f"{net.getName()}.current.csv"),
                                             limits, factor, level_of)
        passed &= current_density.print_net(result, order, share, False)
        expected = set()
        for swire in net.getSWires():
            level = swire_level(swire)
            for shape in swire.getWires():
                if shape.isVia():
                    via = shape.getBlockVia() or shape.getTechVia()
                    expected |= {(level, part.getTechLayer().getName()) for part in via.getBoxes()
                                 if part.getTechLayer().getType() == "CUT"}
                elif shape.getWireShapeType() != "DRCFILL":
                    expected.add((level, shape.getTechLayer().getName()))
        missing = sorted(expected - set(result["worst"]))
        if missing:
            raise CheckError(f"{net.getName()}: no current was judged on {', '.join(' '.join(key) for key in missing)}")

    # Static drop
    limit = volts * drop_pct / 100
    print(f"static drop from the taps, both levels together, at {factor:g} times the workload power"
          f" (peak), limit {drop_pct:g}% of {volts:g} V ({limit * 1e3:.1f} mV)")
    print(f"  {'net':<5} {'level':<13} {'copy':<7} {'worst at':<60} {'workload mV':>11} {'peak mV':>8} {'peak %':>7}")
    for net in supply_nets(block):
        power_net = net.getSigType() == "POWER"
        worst, seen = read_voltages(os.path.join(out, f"{net.getName()}.voltage.csv"), volts, power_net, copies)
        fed = {terminal.getInst().getName() for terminal in net.getITerms()}
        unseen = sorted(fed - seen)
        if unseen:
            raise CheckError(f"{net.getName()}: {len(unseen)} instances have no voltage, such as {unseen[0]}")
        for group in ["turmerica_bf", *sorted(copies)]:
            if group not in worst:
                raise CheckError(f"{net.getName()}: no voltage in {group}")
            drop, name, x, y = worst[group]
            level = "turmerica_bf" if group == "turmerica_bf" else "mode_fir"
            copy = "" if group == "turmerica_bf" else group
            peak = drop * factor
            mark = "  over" if peak > limit else ""
            passed &= peak <= limit
            where = f"{name} ({x:g}, {y:g})"
            print(f"  {net.getName():<5} {level:<13} {copy:<7} {where:<60} {drop * 1e3:11.2f} {peak * 1e3:8.2f}"
                  f" {peak / volts * 100:6.2f}%{mark}")
    return passed


def main():
    arguments = parse_arguments()
    try:
        import odb  # noqa: F401
        from openroad import Design, Tech
    except ImportError:
        openroad = shutil.which("openroad")
        if not openroad:
            print("merged_grid: FAIL, openroad (for the odb module) is not on the path")
            return 1
        os.execv(openroad, [openroad, "-no_init", "-threads", "4", "-python", "-exit", os.path.abspath(__file__)] + sys.argv[1:])

    os.makedirs(arguments.out, exist_ok=True)
    report = open(os.path.join(arguments.out, "merged_grid.rpt"), "w")
    with contextlib.redirect_stdout(Tee(sys.stdout, report)):
        try:
            passed = run(arguments, Design, Tech)
        except CheckError as error:
            print(f"merged_grid: FAIL, {error}")
            return 1
        except Exception as error:
            traceback.print_exc(file=sys.stdout)
            print(f"merged_grid: FAIL, {type(error).__name__}: {error}")
            return 1
        print(f"merged_grid: {'PASS' if passed else 'FAIL'}")
    return 0 if passed else 1


def run(arguments, Design, Tech):
    import odb
    started = time.time()
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms/ihp-sg13g2")
    lef = arguments.lef or os.path.join(platform, "lef/sg13g2_tech.lef")
    if not os.path.isfile(lef):
        raise CheckError(f"technology LEF {lef} not found")
    merged_path = os.path.join(arguments.out, "merged.odb")
    for path in ([merged_path] if arguments.judge_only else [arguments.top, arguments.partition]):
        if not os.path.isfile(path):
            raise CheckError(f"{path} not found")
    top_power = read_power(arguments.top_power)
    power = read_copy_power(arguments.partition_power)

    tech = Tech()
    design = Design(tech)
    if arguments.judge_only:
        design.readDb(merged_path)
        block = design.getBlock()
        copies = sorted({odb.dbStringProperty.find(swire, LEVEL_PROPERTY).getValue()
                         for net in supply_nets(block) for swire in net.getSWires()
                         if odb.dbStringProperty.find(swire, LEVEL_PROPERTY) is not None})
        if not copies:
            raise CheckError(f"{merged_path} holds no partition grid")
    else:
        design.readDb(arguments.top)
        partition_db = odb.dbDatabase.create()
        odb.read_db(partition_db, arguments.partition)
        partition_block = partition_db.getChip().getBlock() if partition_db.getChip() else None
        if partition_block is None:
            raise CheckError(f"{arguments.partition} holds no block")
        outlines, orientations = merge(design, tech, partition_block, platform)
        block = design.getBlock()
        copies = sorted(outlines)
        dbu = block.getDbUnitsPerMicron()
        print(f"merged: {len(copies)} copies of {partition_block.getName()} in {block.getName()},"
              f" {len(block.getInsts())} instances ({time.time() - started:.0f} s)")
        for copy in copies:
            x1, y1, x2, y2 = (value / dbu for value in outlines[copy])
            print(f"  {copy}: ({x1:g}, {y1:g}) to ({x2:g}, {y2:g}), {orientations[copy]}")
        print("  TopVia2 arrays of the top over each copy, by what they land on:")
        for (net, copy), on in landings(block, outlines).items():
            print(f"  {net:<4} {copy}: {on['partition strap']} on its straps, {on['top strap']} on the top's,"
                  f" {on['nothing']} on nothing")
            # A partition fed nowhere would leave the solver without a path, and an array on
            # nothing means that the abstract's pins and the partition's straps differ.
            if on["nothing"] or not on["partition strap"]:
                raise CheckError(f"{net}: the top's TopVia2 arrays over {copy} do not all land on TopMetal1")

        # Loads, resistances and taps
        assigned = assign_copy_power(power, copies)
        for copy in copies:
            print(f"  {copy} power: {assigned[copy][0]}")
        partition_power = {copy: table for copy, (_, table) in assigned.items()}
        loads = set_loads(design, block, copies, top_power, partition_power, arguments.out)
        print("workload power: " + ", ".join(f"{group} {watts * 1e3:.2f} mW" for group, watts in loads.items())
              + f", total {sum(loads.values()) * 1e3:.2f} mW")
        for layer, ohms in read_resistances(lef).items():
            if tech.getDB().getTech().findLayer(layer) is not None:
                tech.getDB().getTech().findLayer(layer).setResistance(ohms)
        for net, taps in feed(design, block, arguments.volts, arguments.taps).items():
            print(f"  {net} taps: {' '.join(taps)}")
        design.writeDb(merged_path)

        # Solve
        for net in supply_nets(block):
            solve_started = time.time()
            stem = os.path.join(arguments.out, net.getName())
            for suffix in (".voltage.csv", ".current.csv", ".error.rpt"):
                if os.path.exists(stem + suffix):
                    os.remove(stem + suffix)
            tcl(design, "psm::clear_solvers")
            tcl(design, f"analyze_power_grid -net {net.getName()} -voltage_file {stem}.voltage.csv"
                        f" -enable_em -em_outfile {stem}.current.csv -error_file {stem}.error.rpt")
            print(f"solved {net.getName()} in {time.time() - solve_started:.0f} s")

    passed = judge(block, arguments.out, lef, arguments.volts, arguments.factor, arguments.share,
                   arguments.drop, copies)
    print(f"run time {time.time() - started:.0f} s")
    return passed


if __name__ == "__main__":
    sys.exit(main())
