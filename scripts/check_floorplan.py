#!/usr/bin/env python3
"""Hold a placed partition and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import os
import re
import subprocess
import sys

# Ports by interface, in their order from west to east along the port channel.
PIN_GROUPS = [
    ("register bus", ["cfg_*"]),
    ("clock and test", ["rst_n", "clk", "test_mode", "scan_en", "scan_in*", "scan_out*"]),
    ("credit link", ["bin_*"]),
    ("control", ["ctl_*"]),
    ("partial sums", ["psum_*"]),
    ("memory BIST", ["bist_*"]),
]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
SUPPLY_LAYERS = ["Metal1", "Metal5", "TopMetal1"]
SYNCHRONIZER_FIRST_STAGE = "*sync_meta*"


def read_config(path):
    settings = {}
    for line in open(path):
        match = re.match(r"\s*(?:export\s+)?([A-Z0-9_]+)\s*[:?]?=\s*(.*?)\s*$", line)
        if match:
            settings[match.group(1)] = match.group(2)
    return settings


def setting(settings, name):
    value = settings.get(name)
    if value is None or "$(" in value:
        raise SystemExit(f"check_floorplan: {name} is missing from the configuration or not a plain value")
    return value


class Check:
    def __init__(self):
        self.misses = []

    def expect(self, condition, message):
        print(("ok    " if condition else "MISS  ") + message)
        if not condition:
            self.misses.append(message)


def group_of(name):
    for index, (_, patterns) in enumerate(PIN_GROUPS):
        if any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
            return index
    return None


def measure(odb_path, floorplan_path, settings):
    import odb

    check = Check()
    database = odb.dbDatabase.create()
    odb.read_db(database, odb_path)
    block = database.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    um = lambda value: value / dbu
    die = block.getDieArea()
    core = block.getCoreArea()
    halo = float(setting(settings, "PARTITION_HALO"))
    sram = setting(settings, "SRAM_NAME")

    # OUTLINE
    die_width, die_height = um(die.dx()), um(die.dy())
    aspect = max(die_width, die_height) / min(die_width, die_height)
    limit = float(setting(settings, "PARTITION_MAX_ASPECT"))
    check.expect(aspect <= limit, f"die {die_width:.2f} x {die_height:.2f} um, aspect {aspect:.3f} (limit {limit})")
    frozen_width = float(setting(settings, "PARTITION_DIE_WIDTH"))
    frozen_height = float(setting(settings, "PARTITION_DIE_HEIGHT"))
    check.expect(die.xMin() == 0 and die.yMin() == 0 and round(frozen_width * dbu) == die.dx()
                 and round(frozen_height * dbu) == die.dy(),
                 f"die {die_width:.2f} x {die_height:.2f} um at the origin, the frozen outline "
                 f"{frozen_width:.2f} x {frozen_height:.2f} um")

    # BANKS
    banks = sorted((inst for inst in block.getInsts() if inst.getMaster().isBlock()),
                   key=lambda inst: [int(part) if part.isdigit() else part
                                     for part in re.split(r"(\d+)", inst.getName())])
    check.expect(len(banks) == 4 and all(bank.getMaster().getName() == sram for bank in banks),
                 f"{len(banks)} macros, all {sram}")
    wanted = [("R0", "north", "west"), ("R0", "north", "east"), ("MX", "south", "west"), ("MX", "south", "east")]
    for index, (bank, (orientation, side, end)) in enumerate(zip(banks, wanted)):
        box = bank.getBBox()
        at_side = box.yMax() == core.yMax() if side == "north" else box.yMin() == core.yMin()
        at_end = box.xMin() == core.xMin() if end == "west" else box.xMax() == core.xMax()
        check.expect(bank.getOrient() == orientation and at_side and at_end
                     and bank.getPlacementStatus() in ("FIRM", "LOCKED", "FIXED"),
                     f"bank {index} {bank.getName()}: {bank.getOrient()} at ({um(box.xMin()):.2f}, "
                     f"{um(box.yMin()):.2f}), {bank.getPlacementStatus()}; wanted {orientation} "
                     f"in the {side}-{end} corner of the core, fixed")
    for first in range(len(banks)):
        for second in range(first + 1, len(banks)):
            one, other = banks[first].getBBox(), banks[second].getBBox()
            overlap = (one.xMin() < other.xMax() and other.xMin() < one.xMax()
                       and one.yMin() < other.yMax() and other.yMin() < one.yMax())
            check.expect(not overlap, f"banks {first} and {second} do not overlap")
    if len(banks) != 4:
        return check

    # KEEP-OUTS
    keep_outs = []
    for bank in banks:
        box = bank.getBBox()
        keep_outs.append((box.xMin() - halo * dbu, box.yMin() - halo * dbu,
                          box.xMax() + halo * dbu, box.yMax() + halo * dbu))
    channel_llx = banks[2].getBBox().xMax()
    channel_urx = banks[3].getBBox().xMin()
    band_lly = banks[2].getBBox().yMax()
    channel = (channel_llx, core.yMin(), channel_urx, band_lly)
    north_gap = (banks[0].getBBox().xMax(), banks[0].getBBox().yMin(), banks[1].getBBox().xMin(), core.yMax())
    channel_width = um(channel_urx - channel_llx)
    wanted_channel = float(setting(settings, "PARTITION_CHANNEL"))
    check.expect(abs(channel_width - wanted_channel) < 0.5,
                 f"port channel {channel_width:.2f} um wide (wanted {wanted_channel})")

    def inside(box, area):
        return box.xMin() < area[2] and area[0] < box.xMax() and box.yMin() < area[3] and area[1] < box.yMax()

    def covers(box, area):
        return (box.xMin() <= max(area[0], core.xMin()) and box.yMin() <= max(area[1], core.yMin())
                and box.xMax() >= min(area[2], core.xMax()) and box.yMax() >= min(area[3], core.yMax()))

    hard = [blockage.getBBox() for blockage in block.getBlockages()
            if not blockage.isSoft() and blockage.getMaxDensity() == 0]
    open_areas = [area for area in keep_outs + [channel, north_gap] if not any(covers(box, area) for box in hard)]
    check.expect(not open_areas, f"a hard placement blockage over each bank halo, the port channel and the north gap "
                                 f"({len(open_areas)} open)")

    # Cells are judged once they stand on rows; global placement still overlaps its blockages.
    row_origins = {row.getOrigin()[1] for row in block.getRows()}
    cells = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()]
    legal = all(inst.getLocation()[1] in row_origins for inst in cells)
    intruders = [inst.getName() for inst in cells
                 if any(inside(inst.getBBox(), area) for area in keep_outs + [channel, north_gap])]
    if legal:
        check.expect(not intruders, f"no cell in a bank halo of {halo} um, the port channel or the north gap "
                                    f"({len(intruders)} found{': ' + ', '.join(intruders[:5]) if intruders else ''})")
    else:
        print(f"info  placement not yet legal: {len(intruders)} cells still overlap a keep-out")
    rows = [row.getName() for row in block.getRows()
            if any(inside(row.getBBox(), area) for area in keep_outs + [channel, north_gap])]
    check.expect(not rows, f"no row in a bank halo, the port channel or the north gap ({len(rows)} found)")

    # UTILIZATION
    # Measured on the floorplan's netlist, after scan replacement and before placement adds buffers.
    floorplan_database = odb.dbDatabase.create()
    odb.read_db(floorplan_database, floorplan_path)
    floorplan = floorplan_database.getChip().getBlock()
    cell_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in floorplan.getInsts()
                    if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()
                    and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_ANTENNACELL"))
    macro_area = sum(bank.getMaster().getWidth() * bank.getMaster().getHeight() for bank in banks)
    free_area = core.dx() * core.dy() - macro_area
    utilization = 100.0 * cell_area / free_area
    target = float(setting(settings, "PARTITION_UTILIZATION"))
    check.expect(floorplan.getCoreArea().dx() == core.dx() and floorplan.getCoreArea().dy() == core.dy(),
                 "the floorplan database has the placed core")
    check.expect(target - 1.0 <= utilization <= target + 0.5,
                 f"utilization {utilization:.2f}% at the floorplan ({cell_area / dbu ** 2:.0f} um2 of cells over "
                 f"{free_area / dbu ** 2:.0f} um2; target {target}%, from 1 point below to 0.5 above)")
    placed_area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts()
                      if not inst.getMaster().isBlock() and not inst.getMaster().isFiller()
                      and inst.getMaster().getType() not in ("CORE_SPACER", "CORE_ANTENNACELL"))
    print(f"info  {100.0 * placed_area / free_area:.2f}% of the free core area holds cells after placement, "
          f"spares and repair buffers included")

    # PINS
    layers = setting(settings, "IO_PLACER_V").split()
    along = []
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        pins = term.getBPins()
        boxes = [box for pin in pins for box in pin.getBoxes()]
        if not boxes or term.getFirstPinPlacementStatus() == "NONE":
            check.expect(False, f"pin {term.getName()} is placed")
            continue
        box = boxes[0]
        layer = box.getTechLayer().getName()
        good = (box.yMin() == die.yMin() and layer in layers
                and channel_llx <= box.xMin() and box.xMax() <= channel_urx)
        if not good:
            check.expect(False, f"pin {term.getName()} on {layer} at ({um(box.xMin()):.2f}, {um(box.yMin()):.2f}) "
                                f"lies on the south edge inside the port channel on {' or '.join(layers)}")
        along.append((box.xMin(), layer, term.getName()))
    along.sort()
    signal_pins = len(along)
    misplaced = len([message for message in check.misses if message.startswith("pin ")])
    check.expect(misplaced == 0, f"{signal_pins - misplaced} of {signal_pins} signal pins on the south edge "
                                 f"inside the port channel on {' and '.join(layers)}")
    order = [group_of(name) for _, _, name in along]
    ungrouped = [name for (_, _, name), group in zip(along, order) if group is None]
    check.expect(not ungrouped, f"every pin belongs to an interface group ({', '.join(ungrouped[:5])})")
    order = [group for group in order if group is not None]
    runs = [group for index, group in enumerate(order) if index == 0 or group != order[index - 1]]
    check.expect(runs == sorted(set(runs)),
                 "pins grouped by interface from west to east: "
                 + ", ".join(PIN_GROUPS[group][0] for group in runs))

    # ROUTING LAYERS
    low, high = setting(settings, "MIN_ROUTING_LAYER"), setting(settings, "MAX_ROUTING_LAYER")
    check.expect(low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1],
                 f"signal routing {low} to {high} within {SIGNAL_LAYERS[0]} to {SIGNAL_LAYERS[-1]}")
    # Not yet exercised on a routed database: the placed one has no wires.
    high_wires = set()
    for net in block.getNets():
        wire = net.getWire()
        if net.getSigType() in ("POWER", "GROUND") or wire is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(wire)
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            layer = decoder.getLayer()
            if layer is not None and layer.getType() == "ROUTING" and layer.getName() not in SIGNAL_LAYERS:
                high_wires.add(layer.getName())
    check.expect(not high_wires, f"no signal wire above {SIGNAL_LAYERS[-1]} ({', '.join(sorted(high_wires))})")

    # SUPPLY
    for net_name in ("VDD", "VSS"):
        net = block.findNet(net_name)
        if net is None:
            check.expect(False, f"supply net {net_name} exists")
            continue
        stripe_layers = set()
        top_area = 0
        for wire in net.getSWires():
            for shape in wire.getWires():
                if shape.isVia() or shape.getWireShapeType() not in ("STRIPE", "FOLLOWPIN", "RING"):
                    continue
                layer = shape.getTechLayer().getName()
                stripe_layers.add(layer)
                if layer == "TopMetal1":
                    top_area += shape.getDX() * shape.getDY()
        check.expect(stripe_layers <= set(SUPPLY_LAYERS) and {"Metal5", "TopMetal1"} <= stripe_layers,
                     f"{net_name} grid on {', '.join(sorted(stripe_layers))} (allowed {', '.join(SUPPLY_LAYERS)})")
        share = 100.0 * top_area / (die.dx() * die.dy())
        check.expect(share >= 20.0, f"{net_name} TopMetal1 straps cover {share:.1f}% of the die (at least 20%)")
        term = block.findBTerm(net_name)
        pin_layers = set()
        if term is not None:
            pin_layers = {box.getTechLayer().getName() for pin in term.getBPins() for box in pin.getBoxes()}
        check.expect(pin_layers == {"TopMetal1"}, f"{net_name} pins on {', '.join(sorted(pin_layers)) or 'nothing'}")

    # SCAN CHAINS
    # Repair puts buffers, inverters and delay cells into the chains and the enable tree, so the
    # trace passes through any cell with one signal input and one signal output.
    def single_stage(inst):
        terms = [term for term in inst.getITerms() if term.getSigType() not in ("POWER", "GROUND")]
        inputs = [term for term in terms if term.isInputSignal()]
        outputs = [term for term in terms if term.isOutputSignal()]
        if inst.getMaster().isBlock() or len(inputs) != 1 or len(outputs) != 1:
            return None
        return inputs[0], outputs[0]

    def loads(net, pin_name):
        found, nets, seen_nets = [], [net], set()
        while nets:
            current = nets.pop()
            if current is None or current.getName() in seen_nets:
                continue
            seen_nets.add(current.getName())
            for term in current.getITerms():
                if not term.isInputSignal():
                    continue
                if term.getMTerm().getName() == pin_name:
                    found.append(term.getInst())
                    continue
                stage = single_stage(term.getInst())
                if stage is not None and stage[0].getMTerm().getName() == term.getMTerm().getName():
                    nets.append(stage[1].getNet())
        return found, seen_nets

    def source(net):
        for _ in range(64):
            if net is None:
                return None
            if net.getBTerms():
                return net.getBTerms()[0].getName()
            drivers = [term for term in net.getITerms() if term.isOutputSignal()]
            stage = single_stage(drivers[0].getInst()) if drivers else None
            if stage is None:
                return None
            net = stage[0].getNet()
        return None

    chains = int(setting(settings, "SCAN_CHAINS"))
    scan_flops = [inst for inst in block.getInsts()
                  if inst.getMaster().findMTerm("SCD") is not None and inst.getMaster().findMTerm("SCE") is not None]
    seen = set()
    for chain in range(chains):
        port_in, port_out = block.findBTerm(f"scan_in[{chain}]"), block.findBTerm(f"scan_out[{chain}]")
        if port_in is None or port_out is None:
            check.expect(False, f"chain {chain} has ports scan_in[{chain}] and scan_out[{chain}]")
            continue
        net, length, last, ends = port_in.getNet(), 0, None, False
        while net is not None:
            successors, reached = loads(net, "SCD")
            successors = [inst for inst in successors if inst.getName() not in seen]
            if len(successors) != 1:
                ends = port_out.getNet() is not None and port_out.getNet().getName() in reached
                break
            last = successors[0]
            seen.add(last.getName())
            length += 1
            net = last.findITerm("Q").getNet()
        check.expect(ends and length > 0,
                     f"chain {chain}: {length} flops from scan_in[{chain}] to scan_out[{chain}]")
        if last is not None:
            check.expect(not fnmatch.fnmatchcase(last.getName(), SYNCHRONIZER_FIRST_STAGE),
                         f"chain {chain} ends on {last.getName()}, not on a synchronizer's first stage")
    check.expect(len(seen) == len(scan_flops), f"{len(seen)} of {len(scan_flops)} scan flops on the chains")
    plain = [inst.getName() for inst in block.getInsts()
             if inst.getMaster().findMTerm("CLK") is not None and inst.getMaster().findMTerm("SCD") is None
             and inst.getMaster().findMTerm("GCLK") is None and not inst.getMaster().isBlock()
             and not inst.getName().startswith("spare_")]
    check.expect(not plain, f"every register is a scan flop ({len(plain)} not"
                            f"{': ' + ', '.join(plain[:3]) if plain else ''})")
    enables = [inst for inst in block.getInsts() if inst.getMaster().findMTerm("SCE") is not None]
    loose = [inst.getName() for inst in enables if source(inst.findITerm("SCE").getNet()) != "scan_en"]
    check.expect(not loose, f"scan enable of every scan flop and clock gate on scan_en "
                            f"({len(loose)} not{': ' + ', '.join(loose[:3]) if loose else ''})")
    return check


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--config", required=True, help="the level's ORFS config.mk")
    parser.add_argument("--odb", required=True, help="a placed database")
    parser.add_argument("--floorplan", help="its floorplan database (default: 2_floorplan.odb beside it)")
    arguments = parser.parse_args()
    if arguments.floorplan is None:
        arguments.floorplan = os.path.join(os.path.dirname(arguments.odb), "2_floorplan.odb")
    for path in (arguments.config, arguments.odb, arguments.floorplan):
        if not os.path.isfile(path):
            raise SystemExit(f"check_floorplan: {path} not found")
    settings = read_config(arguments.config)

    try:
        import odb  # noqa: F401
    except ImportError:
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                   "--config", arguments.config, "--odb", arguments.odb, "--floorplan", arguments.floorplan]
        sys.exit(subprocess.run(command).returncode)

    check = measure(arguments.odb, arguments.floorplan, settings)
    if check.misses:
        print(f"check_floorplan: {len(check.misses)} misses")
        sys.exit(1)
    print("check_floorplan: all targets met")


if __name__ == "__main__":
    main()
