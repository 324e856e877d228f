#!/usr/bin/env python3
"""Checks one level's hand-off folder (make handoff) and writes its MANIFEST.

Every view that flow/handoff.mk lists must be there, non-empty and of its kind: a GDS stream header, a LEF macro of
the level's name with its supply pins (at the top, six TopMetal2 rectangles a rail), a Liberty library named after
the level and its corner holding the level's cell, a Verilog module of the level (the second with supply pins), a
SPEF of the level's design, and an SDC with a clock. At the top, a chip feed on TopMetal2 must reach every supply pin
from outside the outline (scripts/lef_supply_access.py). MANIFEST gives each file's size and SHA-256. Exits 1 on
any miss, naming it.
"""
import argparse
import hashlib
import pathlib
import re
import subprocess
import sys

CORNERS = ("fast", "typ", "slow")
MODES = ("func", "shift", "bist")


def expected(level):
    names = {f"{level}.gds": "gds", f"{level}.lef": "lef", f"{level}.v": "verilog", f"{level}_pg.v": "verilog_pg"}
    for corner in CORNERS:
        names[f"{level}_{corner}.lib"] = "liberty"
        names[f"{level}_{corner}.spef"] = "spef"
    for mode in MODES:
        names[f"{level}_{mode}.sdc"] = "sdc"
    return names


def head(path, size=4096):
    with open(path, "rb") as stream:
        return stream.read(size)


def supply_pins(text, net):
    """The layers of the rectangles of pin NET in a LEF text, in order."""
    match = re.search(rf"^\s*PIN {net}\s*$(.*?)^\s*END {net}\s*$", text, re.M | re.S)
    if not match:
        return None
    body = match.group(1)
    if not re.search(r"USE (POWER|GROUND)", body):
        return None
    layers = []
    layer = None
    for line in body.splitlines():
        found = re.match(r"\s*LAYER (\S+)", line)
        if found:
            layer = found.group(1)
        elif re.match(r"\s*RECT ", line):
            layers.append(layer)
    return layers


def judge(path, kind, level, name):
    """An empty list when the file is of its kind, else the reasons."""
    if path.stat().st_size == 0:
        return ["empty"]
    if kind == "gds":
        return [] if head(path, 4) == b"\x00\x06\x00\x02" else ["no GDSII header record"]
    if kind == "spef":
        start = head(path).decode("latin-1")
        problems = [] if start.startswith("*SPEF") else ["no *SPEF header"]
        if not re.search(rf'^\*DESIGN "?{level}"?\s*$', start, re.M):
            problems.append(f"no *DESIGN {level}")
        return problems
    text = path.read_text(errors="replace")
    if kind == "lef":
        problems = [] if re.search(rf"^MACRO {level}\s*$", text, re.M) else [f"no MACRO {level}"]
        for net in ("VDD", "VSS"):
            layers = supply_pins(text, net)
            if not layers:
                problems.append(f"no supply pin {net}")
            elif level == "chofu_dep" and layers.count("TopMetal2") != 6:
                problems.append(f"{net} has {layers.count('TopMetal2')} TopMetal2 rectangles, not 6")
        if level == "chofu_dep":
            access = subprocess.run([sys.executable, str(pathlib.Path(__file__).with_name("lef_supply_access.py")),
                                     str(path)], capture_output=True, text=True)
            print(access.stdout, end="")
            if access.returncode != 0:
                problems.append("a supply pin cannot be fed from outside the outline")
        return problems
    if kind == "liberty":
        corner = name[len(level) + 1:-len(".lib")]
        problems = []
        if not re.match(rf"\s*library \({level}_{corner}\)", text):
            problems.append(f"library not named {level}_{corner}")
        if not re.search(rf'^\s*cell \("?{level}"?\)', text, re.M):
            problems.append(f"no cell {level}")
        return problems
    if kind in ("verilog", "verilog_pg"):
        problems = [] if re.search(rf"^module {level}\s*\(", text, re.M) else [f"no module {level}"]
        has_supply = re.search(r"^\s*inout\s+VDD\s*;", text, re.M) is not None
        if kind == "verilog_pg" and not has_supply:
            problems.append("no supply port VDD")
        if kind == "verilog" and has_supply:
            problems.append("supply port VDD in the netlist without supplies")
        return problems
    if kind == "sdc":
        return [] if re.search(r"^create_clock ", text, re.M) else ["no create_clock"]
    return [f"unknown kind {kind}"]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True, choices=("chofu_dep", "dep_partition"))
    parser.add_argument("folder", type=pathlib.Path)
    args = parser.parse_args()

    failed = 0
    lines = []
    for name, kind in sorted(expected(args.level).items()):
        path = args.folder / name
        if not path.is_file():
            print(f"FAIL  {name}: missing")
            failed += 1
            continue
        problems = judge(path, kind, args.level, name)
        if problems:
            print(f"FAIL  {name}: {'; '.join(problems)}")
            failed += 1
            continue
        digest = hashlib.sha256()
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                digest.update(block)
        lines.append(f"{digest.hexdigest()}  {path.stat().st_size:>12}  {name}")
        print(f"PASS  {name} ({kind}, {path.stat().st_size} bytes)")
    extra = sorted(p.name for p in args.folder.iterdir() if p.name not in expected(args.level) and p.name != "MANIFEST")
    for name in extra:
        print(f"note: {name} is not a listed view")
    if failed:
        print(f"{failed} of {len(expected(args.level))} views failed; no MANIFEST written")
        return 1
    (args.folder / "MANIFEST").write_text(
        "# SHA-256, size in bytes and name of each hand-off view, written by scripts/handoff_manifest.py\n"
        + "\n".join(lines) + "\n")
    print(f"{len(lines)} views passed; MANIFEST written")
    return 0


if __name__ == "__main__":
    sys.exit(main())
