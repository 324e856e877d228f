"""DRC of the kit's full rule set in windows cut out of a large GDS.

The sign-off DRC of a design over 10,000 cells leaves the kit's extra rules (sg13g2_maximal.drc) out. This script
cuts strips along the edges of the instances of the named cells (the partitions at the top) out of a final GDS,
with everything that lies in them, and runs the kit's DRC runner (run_drc.py: ihp-sg13g2.drc and sg13g2_maximal.drc,
flat, without the density rules, which a strip cannot judge) on the strips alone.

Cutting makes its own faults at the cut lines (a wire cut short, a well cut open). A marker is counted as a
finding only where the reach of its rule around it lies inside the strips: REACH_UM for every rule, and
LATCHUP_REACH_UM for the latch-up rules (LU.*), which look for a tie up to 20 um away. Markers nearer a cut are
listed as cut markers, by rule, and not counted, and so are the markers of metal1_pin_Offgrid inside a kit SRAM's
outline, which the kit's SRAM GDS alone also gets (MACRO_OWN_RULES); a strip 2 x WINDOW_UM wide leaves no room for a latch-up finding,
so those rules are not judged here. The exit code is 1 if there is a finding, 2 if a step failed: the runner
wrote no merged report database or one that could not be read, or the log of the extra rules or of a metal
table does not say that it completed. (The runner's own exit code counts markers, and cut markers are expected.)

Usage: $PYTHON_EXE scripts/drc_windows.py --gds TOP.gds --cells REGEX --out DIR [--window 15] [--mp 4]
       [--limit N] [--fault]
  --limit N   only the first N strips (the check's own negative run uses 1)
  --reuse     reads the report that an earlier run of the same strips left in DIR, without running the decks
  --fault     adds a Metal1 fill shape 0.5 um wide inside the first strip, away from its cuts: the run must then
              report an M1Fil.a1 finding (the check's negative run)
"""
import argparse
import collections
import glob
import os
import re
import subprocess
import sys

import klayout.db as pya
import klayout.rdb as rdb

REACH_UM = 5.0
LATCHUP_REACH_UM = 20.5
# The kit's runner needs docopt and pandas, which the kit's Python has.
RUNNER_PYTHON = os.environ.get("PYTHON_EXE", "/opt/eda/bin/python")
RUNNER = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py")


def strips(layout, top, pattern, window):
    """Boxes (dbu) 2 x window wide along each edge of each instance of a cell whose name matches pattern."""
    found = []
    reach = int(round(window / layout.dbu))
    for inst in top.each_inst():
        if not re.search(pattern, layout.cell(inst.cell_index).name):
            continue
        box = inst.bbox()
        found += [
            pya.Box(box.left - reach, box.bottom - reach, box.left + reach, box.top + reach),
            pya.Box(box.right - reach, box.bottom - reach, box.right + reach, box.top + reach),
            pya.Box(box.left - reach, box.bottom - reach, box.right + reach, box.bottom + reach),
            pya.Box(box.left - reach, box.top - reach, box.right + reach, box.top + reach),
        ]
    return found


def cut(gds, pattern, window, limit, fault, path):
    layout = pya.Layout()
    layout.read(gds)
    top = layout.top_cell()
    boxes = strips(layout, top, pattern, window)
    if not boxes:
        raise SystemExit(f"drc_windows: no instance of a cell matching {pattern} in {gds}")
    if limit:
        boxes = boxes[:limit]
    clipped = layout.multi_clip(top.cell_index(), boxes)
    windows = layout.create_cell("drc_windows")
    for index in clipped:
        windows.insert(pya.CellInstArray(index, pya.Trans()))
    if fault:
        box = boxes[0]
        x, y = box.center().x, box.center().y
        half = int(round(0.25 / layout.dbu))
        windows.shapes(layout.layer(8, 22)).insert(pya.Box(x - half, y - 6 * half, x + half, y + 6 * half))
    options = pya.SaveLayoutOptions()
    options.select_cell(windows.cell_index())
    layout.write(path, options)
    area = pya.Region(boxes)
    area.merge()
    macros = pya.Region(macro_boxes(layout, top))
    print(f"drc_windows: {len(boxes)} strips of {2 * window:g} um along the edges of cells matching {pattern} "
          f"in {top.name}, {area.area() * layout.dbu ** 2 / 1e6:.3f} mm2, written to {path}", flush=True)
    return area, macros, layout.dbu


KIT_MACROS = r"^RM_IHPSG13_"
# The kit's SRAM GDS alone marks metal1_pin_Offgrid (the kit's offgrid table run on
# RM_IHPSG13_1P_1024x64_c2_bm_bist.gds), so markers of that rule inside an SRAM's outline are the macro's own.
MACRO_OWN_RULES = {"metal1_pin_Offgrid"}


def macro_boxes(layout, cell, memo=None):
    """Outlines (dbu, in cell's frame) of every instance of a kit macro below cell."""
    memo = {} if memo is None else memo
    if cell.cell_index() in memo:
        return memo[cell.cell_index()]
    found = []
    for inst in cell.each_inst():
        child = layout.cell(inst.cell_index)
        if re.search(KIT_MACROS, child.name):
            found.append(inst.bbox())
        elif child.child_cells():
            found += [box.transformed(inst.cplx_trans) for box in macro_boxes(layout, child, memo)]
    memo[cell.cell_index()] = found
    return found


def markers(report):
    """(rule, bounding box in um) for each marker of a report database."""
    db = rdb.ReportDatabase("")
    db.load(report)
    found = []
    for item in db.each_item():
        rule = db.category_by_id(item.category_id()).name()
        box = pya.DBox()
        for value in item.each_value():
            for kind in ("box", "polygon", "edge", "edge_pair", "path", "text"):
                if getattr(value, f"is_{kind}")():
                    box += getattr(value, kind)().bbox()
                    break
        if box.empty():
            raise ValueError(f"{report}: marker of {rule} without a shape")
        found.append((rule, box))
    return found


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--cells", default=r"^dep_partition$")
    parser.add_argument("--out", required=True)
    parser.add_argument("--window", type=float, default=15.0)
    parser.add_argument("--mp", type=int, default=4)
    parser.add_argument("--limit", type=int, default=0)
    parser.add_argument("--fault", action="store_true")
    parser.add_argument("--reuse", action="store_true")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    path = os.path.join(args.out, "drc_windows.gds")
    area, macros, dbu = cut(args.gds, args.cells, args.window, args.limit, args.fault, path)
    run_dir = os.path.join(args.out, "run")
    command = [RUNNER_PYTHON, RUNNER, f"--path={path}", "--topcell=drc_windows", "--run_mode=flat", "--no_density",
               f"--mp={args.mp}", "--density_thr=2", f"--run_dir={run_dir}"]
    print("drc_windows: " + " ".join(command), flush=True)
    if args.reuse:
        # Reads the report of an earlier run into the same folder, whose logs must say that it completed.
        runner = subprocess.CompletedProcess(command, "not run (--reuse)")
    else:
        runner = subprocess.run(command)
    # The runner merges the decks' report databases into one (*_full.lyrdb) and deletes the others; each deck's log
    # must say that it completed.
    reports = sorted(glob.glob(os.path.join(run_dir, "*_full.lyrdb")))
    failed = [] if len(reports) == 1 else [f"{len(reports)} merged report databases, not one"]
    for pattern, ending in (("*_sg13g2_maximal.log", "KLayout DRC run for maximum ruleSet completed"),
                            ("*_metal1.log", "completed in"), ("*_metalnfiller.log", "completed in")):
        logs = glob.glob(os.path.join(run_dir, pattern))
        if len(logs) != 1 or ending not in open(logs[0]).read():
            failed.append(f"{pattern} without '{ending}'")
    counted = collections.Counter()
    cuts = collections.Counter()
    own = collections.Counter()
    shown = collections.defaultdict(list)
    for report in reports:
        try:
            found = markers(report)
        except Exception as error:  # a report that can't be read fails the run
            failed.append(f"{report} could not be read: {error}")
            continue
        for rule, box in found:
            reach = LATCHUP_REACH_UM if rule.startswith("LU.") else REACH_UM
            around = pya.Region(box.enlarged(reach, reach).to_itype(dbu))
            if rule in MACRO_OWN_RULES and (pya.Region(box.to_itype(dbu)) - macros).is_empty():
                own[rule] += 1
            elif (around - area).is_empty():
                counted[rule] += 1
                if len(shown[rule]) < 3:
                    shown[rule].append(f"({box.center().x:.3f}, {box.center().y:.3f})")
            else:
                cuts[rule] += 1
    print(f"drc_windows: runner exit code {runner.returncode}; report databases: "
          + ", ".join(os.path.basename(r) for r in reports))
    for rule in sorted(cuts):
        print(f"drc_windows: cut marker, not counted: {rule}: {cuts[rule]}")
    for rule in sorted(own):
        print(f"drc_windows: inside a kit SRAM, the macro's own, not counted: {rule}: {own[rule]}")
    for rule in sorted(counted):
        print(f"drc_windows: FINDING: {rule}: {counted[rule]} at {'; '.join(shown[rule])} um")
    if failed:
        print(f"drc_windows: FAIL: {'; '.join(failed)}")
        return 2
    if counted:
        print(f"drc_windows: FAIL: {sum(counted.values())} markers away from the cuts")
        return 1
    print(f"drc_windows: PASS: no marker away from the cuts ({sum(cuts.values())} cut markers)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
