"""The stricter antenna probe: the kit's antenna deck with a diode counted only from the metal that joins it.

The kit's antenna deck (antenna.drc in its KLayout rule decks) gives a gate the diode limit (Ant.e) wherever a
diode lies anywhere on its net, even where only a higher metal joins the two, so the lower metals' charge reaches
the gate unguarded. This probe makes a copy of the deck at run time, outside the repository, in which every gate is
judged against the limit without a diode (Ant.b, 200 on metal), and a layer's own area counts nothing where a diode
of over 0.16 um2 is already joined to the gate at that layer. The three substitutions are those of the command

  sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
      -e "s|^ *script_dir = .*|script_dir = '$D'|" $D/antenna.drc > strict.drc

and each must match, or the probe stops. It runs on the whole GDS, with the metal and gates inside the macros,
which the router's check does not see.

A marked gate polygon carries its ratio on each layer; its cumulative ratio up to the layer of an Ant.b rule is
their sum from Metal1. The probe lists every marked gate with its highest cumulative ratio and the first layer
over the limit, and fails (exit 1) if one is over MAY_STAND (220), or if the deck marks anything other than an
Ant.b metal rule: a ratio from the limit up to 220 may stand, and such gates are listed. Exit 2 if the deck did not complete, its report is missing or a marker's ratio
cannot be read.

Usage: $PYTHON_EXE scripts/strict_antenna.py --gds LEVEL.gds --topcell CELL --out DIR [--threads N]
"""
import argparse
import collections
import os
import re
import subprocess
import sys

import klayout.db  # noqa: F401 (binds the shapes that the report database returns)
import klayout.rdb as rdb

MAY_STAND = 220.0
DECKS = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
SUBSTITUTIONS = [
    (r"area\(d\) > 0\.16 \? 1 : 0", "0"),
    (r"\{ var =>", '{ "d" => diode, var =>'),
    (r"area\(#\{var\}\)", r"area(d) > 0.16 ? 0 : \g<0>"),
]


def strict_deck(path):
    text = open(os.path.join(DECKS, "antenna.drc")).read()
    for pattern, replacement in SUBSTITUTIONS:
        text, count = re.subn(pattern, replacement, text, count=1)
        if count != 1:
            raise SystemExit(f"strict_antenna: the kit's antenna.drc has no '{pattern}'")
    text, count = re.subn(r"(?m)^ *script_dir = .*$", f"  script_dir = '{DECKS}'", text)
    if count != 1:
        raise SystemExit("strict_antenna: the kit's antenna.drc sets no script_dir")
    with open(path, "w") as handle:
        handle.write(text)


METALS = [("Metal1", "m1_ratio"), ("Metal2", "m2_ratio"), ("Metal3", "m3_ratio"), ("Metal4", "m4_ratio"),
          ("Metal5", "m5_ratio"), ("TopMetal1", "tm1_ratio"), ("TopMetal2", "tm2_ratio")]


def ratio_of(db, rule, item):
    """The cumulative metal ratio that an Ant.b marker judged: the sum of the gate's per-layer metal ratios, which
    the deck attaches to the marker as tagged values, from Metal1 up to the rule's layer. None where the rule is not
    a metal rule of Ant.b or a tag is missing."""
    found = re.match(r"Ant\.b_(\w+)$", rule)
    names = [name for name, _ in METALS]
    if not found or found.group(1) not in names:
        return None
    tags = {}
    for value in item.each_value():
        if value.tag_id:
            tags[db.tag_name(value.tag_id)] = value.float() if value.is_float() else None
    wanted = [tag for _, tag in METALS[:names.index(found.group(1)) + 1]]
    if any(tags.get(tag) is None for tag in wanted):
        return None
    return sum(tags[tag] for tag in wanted)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--topcell", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    deck = os.path.join(args.out, "strict.drc")
    report = os.path.join(args.out, "antenna.lyrdb")
    log = os.path.join(args.out, "strict_antenna.log")
    strict_deck(deck)
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={args.gds}", "-rd", f"topcell={args.topcell}",
               "-rd", f"report={report}", "-rd", f"log={log}", "-rd", f"threads={args.threads}"]
    print("strict_antenna: " + " ".join(command), flush=True)
    run = subprocess.run(command)
    if run.returncode != 0 or not os.path.exists(report):
        print(f"strict_antenna: FAIL: the deck exited {run.returncode} or wrote no {report}")
        return 2
    db = rdb.ReportDatabase("")
    db.load(report)
    gates = collections.defaultdict(list)
    other = collections.Counter()
    unread = 0
    order = {f"Ant.b_{name}": index for index, (name, _) in enumerate(METALS)}
    for item in db.each_item():
        rule = db.category_by_id(item.category_id()).name()
        cell = db.cell_by_id(item.cell_id()).name()
        if rule not in order:
            other[rule] += 1
            continue
        shape = None
        for value in item.each_value():
            if value.is_polygon():
                shape = value.polygon().bbox()
        ratio = ratio_of(db, rule, item)
        if ratio is None or shape is None:
            unread += 1
            continue
        key = (cell, round(shape.center().x, 3), round(shape.center().y, 3))
        gates[key].append((ratio, rule))
    worst = []
    for key, found in gates.items():
        first = min(found, key=lambda entry: order[entry[1]])[1]
        worst.append((max(ratio for ratio, _ in found), first, key))
    worst.sort(reverse=True)
    print(f"strict_antenna: {len(worst)} gate polygons marked in {args.gds} ({args.topcell})")
    for ratio, first, (cell, x, y) in worst:
        print(f"strict_antenna: {ratio:8.2f} (over the limit from {first}) cell {cell} at ({x:.3f}, {y:.3f}) um")
    for rule in sorted(other):
        print(f"strict_antenna: other marker: {rule}: {other[rule]}")
    if unread:
        print(f"strict_antenna: FAIL: {unread} markers without a readable ratio or gate shape")
        return 2
    over = [entry for entry in worst if entry[0] > MAY_STAND]
    if over or other:
        print(f"strict_antenna: FAIL: {len(over)} gate polygons over {MAY_STAND:g}, {sum(other.values())} other markers")
        return 1
    print(f"strict_antenna: PASS: no gate over {MAY_STAND:g} ({len(worst)} marked at or above the limit)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
