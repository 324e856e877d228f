#!/usr/bin/env python3

import argparse
import glob
import os
import shlex
import sys
import time

import klayout.db as db
import klayout.rdb as rdb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlists import ROOT, Missing, Tally, guarded, results, run, work_folder  # noqa: E402

KIT_DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2", "libs.tech", "klayout", "tech", "drc")
OWN_SWITCHES = ("input", "report", "log", "top_cell", "topcell", "thr", "threads")
EDGE_UM = 0.001


def extent(item):
    boxes = []
    for value in item.each_value():
        for test, shape in (("is_polygon", "polygon"), ("is_box", "box"), ("is_edge", "edge"),
                            ("is_edge_pair", "edge_pair"), ("is_path", "path")):
            if getattr(value, test)():
                shape = getattr(value, shape)()
                boxes.append(shape if isinstance(shape, db.DBox) else shape.bbox())
    box = db.DBox()
    for part in boxes:
        box += part
    return box


def read_report(path):
    report = rdb.ReportDatabase("")
    report.load(path)
    items = [(report.category_by_id(item.category_id()).name(), extent(item)) for item in report.each_item()]
    rules = {category.name() for category in report.each_category()}
    return report, items, rules


def kit_deck(command_file, title):
    """The kit's deck and switches of one report's run."""
    words = shlex.split(open(command_file).read())
    deck = words[words.index("-r") + 1]
    switches = [words[index + 1] for index, word in enumerate(words) if word == "-rd"]
    switches = [switch for switch in switches if switch.split("=", 1)[0] not in OWN_SWITCHES]
    if os.path.realpath(deck).startswith(os.path.realpath(KIT_DECKS) + os.sep):
        return deck, switches

    # A deck that the sign-off run wrote is a part of one kit deck, found by the title of its report.
    decks = glob.glob(os.path.join(KIT_DECKS, "*.drc")) + glob.glob(os.path.join(KIT_DECKS, "rule_decks", "*.drc"))
    matches = [path for path in decks if f"report('{title}'" in open(path).read()]
    if len(matches) != 1:
        raise Missing(f"{command_file} runs {deck}, and {len(matches)} kit decks title a report '{title}'")
    return matches[0], switches


def on_edge(box, window):
    return (box.left <= window.left + EDGE_UM or box.bottom <= window.bottom + EDGE_UM
            or box.right >= window.right - EDGE_UM or box.top >= window.top - EDGE_UM)


def show(box):
    return f"({box.left:.3f}, {box.bottom:.3f})-({box.right:.3f}, {box.top:.3f}) um"


# ONE MARKER
def check_marker(tally, layout, top, gds, number, report_name, rule, marker, deck, switches, arguments, deadline):
    name = f"clip{number}, {rule} at {show(marker)} from {report_name}"
    half = arguments.window / 2
    if marker.empty() or marker.width() > half or marker.height() > half:
        tally.check(False, f"{name}: not clipped, the marker is empty or larger than half the window")
        return
    center = marker.center()
    window = db.DBox(center.x - half, center.y - half, center.x + half, center.y + half)

    # CLIP
    work = work_folder("drc_clips")
    clip_gds = os.path.join(work, f"clip{number}.gds")
    clip_report = os.path.join(work, f"clip{number}.lyrdb")
    index = layout.clip(top.cell_index(), window.to_itype(layout.dbu))
    piece = layout.cell(index)
    piece.name = "clip"
    piece.flatten(-1, True)
    options = db.SaveLayoutOptions()
    options.add_cell(index)
    layout.write(clip_gds, options)
    held = any(not db.Region(piece.begin_shapes_rec_touching(layer, marker.to_itype(layout.dbu))).is_empty()
               for layer in layout.layer_indexes())
    piece.delete()
    if not held:
        tally.check(False, f"{name}: the clip of {gds} holds no shape at the marker")
        return

    # KIT DECK
    if os.path.exists(clip_report):
        os.remove(clip_report)
    remaining = int(deadline - time.time())
    if remaining <= 0:
        tally.check(False, f"{name}: not run, the time-out of {arguments.timeout} s has passed")
        return
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={clip_gds}", "-rd", f"report={clip_report}",
               "-rd", "topcell=clip", "-rd", "top_cell=clip", "-rd", f"threads={arguments.threads}",
               "-rd", f"thr={arguments.threads}", "-rd", f"log={os.devnull}"]
    for switch in switches:
        command += ["-rd", switch]
    try:
        run(command, os.path.join(work, f"clip{number}.log"), remaining)
        _, items, rules = read_report(clip_report)
    except (Missing, OSError, RuntimeError) as error:
        tally.check(False, f"{name}: {error}")
        return
    if rule not in rules:
        tally.check(False, f"{name}: {os.path.basename(deck)} did not run {rule} on {clip_gds}")
        return

    # JUDGEMENT
    same, inside, edge = [], [], []
    for found, box in items:
        if found == rule and box.touches(marker):
            same.append(box)
        else:
            (edge if on_edge(box, window) else inside).append(f"{found} at {show(box)}")
    tally.check(not same, f"{name}: {os.path.basename(deck)} finds {len(same)} {rule} in the marker's box in the "
                          f"{arguments.window:g} x {arguments.window:g} um clip {clip_gds}, "
                          f"{len(edge)} markers on its cut edge ignored")
    for found in inside:
        tally.check(False, f"clip{number}: {found}, off the cut edge")
    for found in edge:
        print(f"note  clip{number}: {found} ignored, on the cut edge")


def main():
    parser = argparse.ArgumentParser(description="Run the kit's DRC deck on a flat clip of the top's GDS around "
                                                 "each marker of a top sign-off DRC run.")
    parser.add_argument("--drc", default=os.path.join(ROOT, "build", "signoff", "chofu_dep", "drc"),
                        help="drc folder of the top's sign-off run")
    parser.add_argument("--gds", default=os.path.join(results("chofu_dep"), "6_final.gds"),
                        help="the top's merged GDS from which the clips are cut")
    parser.add_argument("--window", type=float, default=10.0, help="clip width and height in um")
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for the whole run")
    arguments = parser.parse_args()
    deadline = time.time() + arguments.timeout
    tally = Tally("drc clips")

    # MARKERS
    reports = sorted(glob.glob(os.path.join(arguments.drc, "*.lyrdb")))
    if not reports:
        tally.check(False, f"no DRC report (*.lyrdb) in {arguments.drc}")
        tally.finish()
    markers = []
    for path in reports:
        stem = os.path.splitext(path)[0]
        try:
            report, items, _ = read_report(path)
            if not items:
                print(f"read  {path}: no marker")
                continue
            deck, switches = kit_deck(stem + ".log.cmd", report.description)
        except (Missing, OSError, RuntimeError, ValueError) as error:
            tally.check(False, f"{path}: {error}")
            continue
        print(f"read  {path}: {len(items)} markers of {report.top_cell_name}, "
              f"deck {deck} {' '.join(switches)}")
        markers += [(os.path.basename(path), report.top_cell_name, rule, box, deck, switches) for rule, box in items]
    if not markers:
        if not tally.failed:
            tally.check(True, f"no marker to clip in the {len(reports)} reports of {arguments.drc}")
        tally.finish()

    # CLIPS
    if not os.path.isfile(arguments.gds):
        tally.check(False, f"{arguments.gds} not found; {len(markers)} markers not checked")
        tally.finish()
    layout = db.Layout()
    layout.read(arguments.gds)
    top = layout.top_cell()
    print(f"read  {arguments.gds}: top cell {top.name}")
    for number, (report_name, report_top, rule, box, deck, switches) in enumerate(markers):
        if top.name != report_top:
            tally.check(False, f"{rule} at {show(box)} from {report_name}: the report's top cell is {report_top}, "
                               f"not the GDS's {top.name}")
            continue
        check_marker(tally, layout, top, arguments.gds, number, report_name, rule, box, deck, switches, arguments,
                     deadline)
    tally.finish()


if __name__ == "__main__":
    guarded(main)
