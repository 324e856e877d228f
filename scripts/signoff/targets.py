#!/usr/bin/env python3
"""Hold the final databases of both levels to the specification's targets that sign-off does not measure."""

import argparse
import fnmatch
import hashlib
import json
import math
import os
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlists import ROOT, Tally, guarded, results  # noqa: E402

# The specification's targets
UTILIZATION_PCT = 56
MAX_ASPECT = 1.6
MAX_CHANNEL_UM = 40.0
SPARE_REACH_UM = 100.0
# Shares of the 2% drop limit at the worst mode's measured power (2% / 1.25 = 1.6%), the rest being the chip's
IR_DROP_SHARE_PCT = {"dep_partition": 0.2, "chofu_dep": 0.8}
IR_DROP_SUM_PCT = 1.0
WEST_PORTS = ["evt_*", "axil_*", "clk", "rst_n", "evt_clk", "evt_rst_n", "test_mode", "scan_en", "scan_in*", "scan_out*"]
EAST_PORTS = ["img_*"]


def load(odb, path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    block = database.getChip().getBlock()
    print(f"read  {path}")
    return block


def center(box):
    return (box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2


def kind(inst):
    """How a cell counts: block, fill, decap, antenna, spare or logic."""
    master = inst.getMaster()
    name = master.getName()
    if master.isBlock():
        return "block"
    if name.startswith("sg13g2_decap"):
        return "decap"
    if master.isFiller() or master.getType() == "CORE_SPACER":
        return "fill"
    if master.getType() == "CORE_ANTENNACELL":
        return "antenna"
    if inst.getName().startswith("spare_"):
        return "spare"
    return "logic"


def area(inst):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight()


# PARTITION
def partition_targets(tally, odb, path, floorplan_path):
    block = load(odb, path)
    um = 1.0 / block.getDbUnitsPerMicron()
    die, core = block.getDieArea(), block.getCoreArea()

    # OUTLINE
    width, height = die.dx() * um, die.dy() * um
    aspect = max(width, height) / min(width, height)
    tally.check(aspect <= MAX_ASPECT, f"partition outline {width:.2f} x {height:.2f} um, {aspect:.3f}:1 "
                                      f"(at most {MAX_ASPECT}:1)")

    # UTILIZATION
    # The standard-cell area after scan is that of the same run's floorplan, before the tree and repair add cells.
    macro_area = sum(area(inst) for inst in block.getInsts() if kind(inst) == "block")
    free_area = core.dx() * core.dy() - macro_area
    final_area = sum(area(inst) for inst in block.getInsts() if kind(inst) in ("logic", "spare"))
    if os.path.isfile(floorplan_path):
        floorplan = load(odb, floorplan_path)
        same_core = floorplan.getCoreArea().dx() == core.dx() and floorplan.getCoreArea().dy() == core.dy()
        tally.check(same_core, "the floorplan database has the final core")
        scan_area = sum(area(inst) for inst in floorplan.getInsts() if kind(inst) == "logic")
        utilization = 100.0 * scan_area / free_area
        tally.check(round(utilization) == UTILIZATION_PCT,
                    f"partition utilization {utilization:.2f}% ({scan_area * um * um:.0f} um2 of cells after scan "
                    f"over {free_area * um * um:.0f} um2 of core less macros; target {UTILIZATION_PCT}%)")
    else:
        tally.check(False, f"partition utilization not measured: {floorplan_path} not found")
    print(f"info  the final partition holds {100.0 * final_area / free_area:.2f}% of that area in logic and spare "
          f"cells (tree, repair and spares included; fill, decap and diodes excluded)")

    # PINS
    banks = sorted((inst for inst in block.getInsts() if kind(inst) == "block"), key=lambda inst: center(inst.getBBox()))
    south = [inst for inst in banks if inst.getBBox().yMin() <= core.yMin() + (core.dy() // 2)]
    south.sort(key=lambda inst: inst.getBBox().xMin())
    if len(south) != 2:
        tally.check(False, f"port channel not found: {len(south)} banks in the south half, expected 2")
        channel = None
    else:
        channel = (south[0].getBBox().xMax(), south[1].getBBox().xMin())
    misplaced, count = [], 0
    for term in block.getBTerms():
        if term.getSigType() in ("POWER", "GROUND"):
            continue
        count += 1
        boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
        inside = (boxes and channel is not None and all(
            box.yMin() == die.yMin() and channel[0] <= box.xMin() and box.xMax() <= channel[1] for box in boxes))
        if not inside:
            misplaced.append(term.getName())
    channel_text = f"{channel[0] * um:.2f} to {channel[1] * um:.2f} um" if channel else "not found"
    tally.check(not misplaced and count > 0, f"{count - len(misplaced)} of {count} partition signal pins on the south "
                                             f"edge inside the port channel ({channel_text})"
                + (f"; not: {', '.join(misplaced[:6])}" if misplaced else ""))
    return block


# TOP
def top_targets(tally, odb, path):
    block = load(odb, path)
    um = 1.0 / block.getDbUnitsPerMicron()
    die = block.getDieArea()

    # CHANNELS
    parts = {inst.getName(): inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "dep_partition"}
    tally.check(sorted(parts) == [f"u_part{index}" for index in range(4)],
                f"four partitions u_part0 to u_part3 ({', '.join(sorted(parts)) or 'none'})")
    for west, east in (("u_part0", "u_part1"), ("u_part2", "u_part3")):
        if west not in parts or east not in parts:
            continue
        one, other = parts[west], parts[east]
        facing = one.yMin() < other.yMax() and other.yMin() < one.yMax()
        gap = (other.xMin() - one.xMax()) * um
        tally.check(facing and 0 <= gap <= MAX_CHANNEL_UM,
                    f"channel between {west} and {east}: {gap:.2f} um (at most {MAX_CHANNEL_UM:.0f} um)"
                    + ("" if facing else ", but they do not face each other"))

    # PINS
    for patterns, side in ((WEST_PORTS, "west"), (EAST_PORTS, "east")):
        names, misplaced = [], []
        for term in block.getBTerms():
            if not any(fnmatch.fnmatchcase(term.getName(), pattern) for pattern in patterns):
                continue
            names.append(term.getName())
            boxes = [box for pin in term.getBPins() for box in pin.getBoxes()]
            edge = (lambda box: box.xMin() == die.xMin()) if side == "west" else (lambda box: box.xMax() == die.xMax())
            if not boxes or not all(edge(box) for box in boxes):
                misplaced.append(term.getName())
        tally.check(names and not misplaced, f"{len(names) - len(misplaced)} of {len(names)} top ports "
                                             f"({', '.join(patterns)}) on the {side} edge"
                    + (f"; not: {', '.join(misplaced[:6])}" if misplaced else ""))
    return block


# BOTH LEVELS
def spares_and_decap(tally, block, level):
    um = 1.0 / block.getDbUnitsPerMicron()

    # SPARE CELLS
    groups = {}
    for inst in block.getInsts():
        if kind(inst) == "spare":
            groups.setdefault(inst.getName().split("_")[1], []).append(center(inst.getBBox()))
    points = [(sum(x for x, _ in cells) / len(cells), sum(y for _, y in cells) / len(cells)) for cells in groups.values()]
    logic = [inst for inst in block.getInsts() if kind(inst) == "logic"]
    bucket = SPARE_REACH_UM / um
    grid = {}
    for x, y in points:
        grid.setdefault((int(x // bucket), int(y // bucket)), []).append((x, y))
    far, worst = [], 0.0
    for inst in logic:
        x, y = center(inst.getBBox())
        column, row = int(x // bucket), int(y // bucket)
        nearest = min((math.hypot(x - px, y - py) for dx in (-1, 0, 1) for dy in (-1, 0, 1)
                       for px, py in grid.get((column + dx, row + dy), [])), default=math.inf)
        if nearest > bucket:
            nearest = min((math.hypot(x - px, y - py) for px, py in points), default=math.inf)
            far.append(f"{inst.getName()} at {nearest * um:.0f} um")
        worst = max(worst, nearest)
    worst_text = "no group" if math.isinf(worst) else f"{worst * um:.1f} um"
    tally.check(points and not far, f"{level}: {len(logic) - len(far)} of {len(logic)} logic cells within "
                                    f"{SPARE_REACH_UM:.0f} um of one of {len(points)} spare-cell groups "
                                    f"(farthest {worst_text})" + (f"; not: {', '.join(far[:4])}" if far else ""))
    # A spare that an ECO has put to use (its output drives a net with a load) is logic now, and its inputs
    # come from the design; every other spare's inputs must come from a tie cell.
    loose, used = [], []
    for inst in block.getInsts():
        if kind(inst) != "spare" or inst.getMaster().getName().startswith("sg13g2_tie"):
            continue
        outputs = [pin.getNet() for pin in inst.getITerms() if pin.isOutputSignal() and pin.getNet()]
        if any(len(net.getITerms()) + len(net.getBTerms()) > 1 for net in outputs):
            used.append(inst.getName())
            continue
        for pin in inst.getITerms():
            if not pin.isInputSignal():
                continue
            net = pin.getNet()
            drivers = [term.getInst().getMaster().getName() for term in (net.getITerms() if net else [])
                       if term.isOutputSignal()]
            if not (len(drivers) == 1 and drivers[0].startswith("sg13g2_tie")):
                loose.append(f"{inst.getName()}/{pin.getMTerm().getName()}")
    tally.check(groups and not loose, f"{level}: every input of a spare cell not in use is tied"
                + (f"; not: {', '.join(loose[:4])}" if loose else "")
                + (f" ({len(used)} in use by an ECO: {', '.join(used[:4])})" if used else ""))

    # DECAP
    rows = {}
    for row in block.getRows():
        box = row.getBBox()
        rows.setdefault(box.yMin(), []).append((box.xMin(), box.xMax()))
    decaps = [inst for inst in block.getInsts() if kind(inst) == "decap"]
    off_row = []
    for inst in decaps:
        box = inst.getBBox()
        in_row = any(start <= box.xMin() and box.xMax() <= end for start, end in rows.get(box.yMin(), []))
        if not in_row or inst.getPlacementStatus() not in ("PLACED", "FIXED", "FIRM", "LOCKED"):
            off_row.append(inst.getName())
    decap_area = sum(area(inst) for inst in decaps) * um * um
    tally.check(decaps and not off_row, f"{level}: {len(decaps)} decap cells ({decap_area:.0f} um2) placed in the rows"
                + (f"; not: {', '.join(off_row[:4])}" if off_row else ""))


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def ir_drop(tally, reports, databases):
    """Sum of the levels' static IR drops, each from the sign-off report of the database checked here."""
    total, parts = 0.0, []
    for level in ("dep_partition", "chofu_dep"):
        path = os.path.join(reports[level], "report.json")
        if not os.path.isfile(path):
            tally.check(False, f"IR drop of {level} not measured: {path} not found")
            return
        try:
            report = json.load(open(path))
        except ValueError as error:
            tally.check(False, f"IR drop of {level} not measured: {path} is not JSON ({error})")
            return
        print(f"read  {path} (sign-off of {report.get('top')}, verdict {report.get('verdict')})")
        if report.get("top") != level:
            tally.check(False, f"{path} is a sign-off run of {report.get('top')}, not {level}")
            return

        # The figure must come from the database that the other targets are judged on.
        judged = [name for name in report.get("inputs", {}) if name.endswith(".odb")]
        database = os.path.realpath(databases[level])
        same = [name for name in judged if os.path.realpath(os.path.join(ROOT, name)) == database]
        if not same:
            tally.check(False, f"{level}: the sign-off report judged {', '.join(judged) or 'no database'}, "
                               f"not {databases[level]}")
            return
        if report["inputs"][same[0]] != sha256(database):
            tally.check(False, f"{level}: {databases[level]} has changed since the sign-off run of {path}")
            return

        figure = report.get("figures", {}).get("ir_drop_pct")
        if not isinstance(figure, (int, float)):
            status = report.get("checks", {}).get("ir", {}).get("status")
            tally.check(False, f"IR drop of {level} not measured: no ir_drop_pct in {path} (ir check {status})")
            return
        window = [note for note in report.get("checks", {}).get("power", {}).get("notes", []) if "counted" in note]
        print(f"info  {level} power {report.get('figures', {}).get('power_mw', float('nan')):.2f} mW, "
              + (window[0] if window else "no activity window noted"))
        parts.append(f"{level} {figure:.3f}%")
        total += figure
        tally.check(figure <= IR_DROP_SHARE_PCT[level], f"IR drop of {level} {figure:.3f}%, at most "
                                                        f"{IR_DROP_SHARE_PCT[level]}% (its share)")
    tally.check(total <= IR_DROP_SUM_PCT, f"IR drop of both levels {total:.3f}% ({', '.join(parts)}; at most "
                                          f"{IR_DROP_SUM_PCT}%, the block's share at the backprojection power)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dep-partition", dest="partition", default=os.path.join(results("dep_partition"), "6_final.odb"))
    parser.add_argument("--chofu-dep", dest="top", default=os.path.join(results("chofu_dep"), "6_final.odb"))
    parser.add_argument("--partition-signoff", default=os.path.join(ROOT, "build", "signoff", "dep_partition"),
                        help="the partition's sign-off run folder (its --out), whose report.json gives ir_drop_pct")
    parser.add_argument("--top-signoff", default=os.path.join(ROOT, "build", "signoff", "chofu_dep"),
                        help="the top's sign-off run folder (its --out), whose report.json gives ir_drop_pct")
    parser.add_argument("--floorplan", help="the partition run's floorplan database (default: 2_floorplan.odb beside it)")
    arguments = parser.parse_args()
    if arguments.floorplan is None:
        arguments.floorplan = os.path.join(os.path.dirname(arguments.partition), "2_floorplan.odb")

    try:
        import odb
    except ImportError:
        command = ["openroad", "-python", "-no_splash", "-exit", os.path.abspath(__file__),
                   "--dep-partition", arguments.partition, "--chofu-dep", arguments.top,
                   "--floorplan", arguments.floorplan, "--partition-signoff", arguments.partition_signoff,
                   "--top-signoff", arguments.top_signoff]
        code = subprocess.run(command).returncode
        if code not in (0, 1):
            print(f"FAIL  targets: openroad exited with {code}", flush=True)
        sys.exit(code or 0)

    tally = Tally("targets")
    for level, path in (("dep_partition", arguments.partition), ("chofu_dep", arguments.top)):
        if not os.path.isfile(path) or not path.endswith(".odb"):
            tally.check(False, f"{level}: {path} not found or not a database (.odb)")
            continue
        block = partition_targets(tally, odb, path, arguments.floorplan) if level == "dep_partition" \
            else top_targets(tally, odb, path)
        spares_and_decap(tally, block, level)
    ir_drop(tally, {"dep_partition": arguments.partition_signoff, "chofu_dep": arguments.top_signoff},
            {"dep_partition": arguments.partition, "chofu_dep": arguments.top})
    print("not judged here: what signoff and the placed floorplan check already hold (timing, grid, routing layers, "
          "keep-outs, scan chains); decap is counted, not its capacitance against a need")
    tally.finish()


if __name__ == "__main__":
    guarded(main)
