#!/usr/bin/env python3
"""Checks one level's hand-off folder (make handoff) and writes its MANIFEST.

Every view that flow/handoff.mk lists must be there, non-empty and of its kind: a GDS stream header, a LEF macro of
the level's name with its supply pins (at the top, six TopMetal2 rectangles a rail), a Liberty library named after
the level and its corner holding the level's cell, a Verilog module of the level (the second with supply pins), a
SPEF of the level's design, and an SDC with a clock. A Liberty view must have no arc related to its own pin, and
every signal pin of the netlist LEVEL.v must have an arc, but for the pins that the functional views hold constant
(NO_ARC), inputs that the netlist leaves unconnected and outputs that it drives from a tie cell. At the top, a chip
feed on TopMetal2 must reach every supply pin from outside the outline (scripts/lef_supply_access.py). MANIFEST
gives each file's size and SHA-256. Exits 1 on any miss, naming it.
"""
import argparse
import hashlib
import pathlib
import re
import subprocess
import sys

CORNERS = ("fast", "typ", "slow")
MODES = ("func", "shift", "bist")
NO_ARC = ("scan_en", "test_mode")  # set by case analysis in the functional views
TIE_CELL = re.compile(r"sg13g2_tie(lo|hi)$")
BUFFER_CELL = re.compile(r"sg13g2_buf_\d+$")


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


def liberty_pins(text, level):
    """{pin: [(related pins, timing type)]} of cell LEVEL; raises ValueError on a statement it cannot read."""
    statement = re.compile(r'\s*(?:(\w+)\s*\(([^)]*)\)\s*\{|(\})|(\w+)\s*:\s*("[^"]*"|[^;]*?)\s*;'
                           r'|(\w+)\s*\(([^)]*)\)\s*;|/\*.*?\*/|\\\n)', re.S)
    stack = []
    pins = {}
    position = 0
    while position < len(text.rstrip()):
        match = statement.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            raise ValueError(f"unparsed Liberty at line {line}: {text[position:position + 60].strip()!r}")
        position = match.end()
        group, argument, close, attribute, value = match.group(1, 2, 3, 4, 5)
        if group:
            stack.append((group, argument.strip().strip('"')))
            if group == "pin" and len(stack) >= 3 and stack[1] == ("cell", level):
                pins.setdefault(argument.strip().strip('"'), [])
            if group == "timing" and stack[1:2] == [("cell", level)]:
                stack[-1] = ("timing", {"related": [], "type": "combinational"})
        elif close:
            if not stack:
                raise ValueError("unbalanced '}' in Liberty")
            kind, data = stack.pop()
            if kind == "timing" and isinstance(data, dict):
                owner = next((name for group_kind, name in reversed(stack) if group_kind in ("pin", "bus")), None)
                pins.setdefault(owner, []).append((data["related"], data["type"]))
        elif attribute and stack and stack[-1][0] == "timing" and isinstance(stack[-1][1], dict):
            if attribute == "related_pin":
                stack[-1][1]["related"] = value.strip('"').split()
            elif attribute == "timing_type":
                stack[-1][1]["type"] = value.strip('"')
    if stack:
        raise ValueError("unclosed group in Liberty")
    return pins


def netlist_ports(text, level):
    """({port bit: direction}, connected nets, {net: [(cell, {pin: net})]}, {net: assigned net}) of module LEVEL."""
    match = re.search(rf"^module {level}\s*\((.*?)^endmodule", text, re.M | re.S)
    if not match:
        raise ValueError(f"no module {level}")
    body = match.group(1)
    ports = {}
    for direction, width, names in re.findall(r"^\s*(input|output|inout)\s*(\[\d+:\d+\])?\s*([^;]+);", body, re.M):
        for name in (name.strip() for name in names.split(",")):
            if width:
                high, low = (int(bound) for bound in width.strip("[]").split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    net = r"\\\S+\s|[A-Za-z_][\w$]*(?:\[\d+\])?"
    used = set()
    loads = {}
    assigned = {}
    for cell, connections in re.findall(r"^\s*(\w+)\s+(?:\\\S+|\w+)\s*\((\s*\..*?)\);", body, re.M | re.S):
        pins = {pin: expression.strip() for pin, expression in re.findall(r"\.(\w+)\s*\(([^()]*)\)", connections)}
        for expression in pins.values():
            for name in re.findall(net, expression + " "):
                used.add(name.strip())
                loads.setdefault(name.strip(), []).append((cell, pins))
    for left, right in re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", body, re.M):
        for name in re.findall(net, right + " "):
            used.add(name.strip())
        assigned[left.strip()] = right.strip()
    return ports, used, loads, assigned


def tied(net, loads, assigned):
    """True when NET is driven by a tie cell, directly or through buffers."""
    for _ in range(100):
        if net in assigned:
            net = assigned[net]
            continue
        cells = loads.get(net, [])
        if any(TIE_CELL.search(cell) for cell, pins in cells):
            return True
        drivers = [pins for cell, pins in cells if BUFFER_CELL.search(cell) and pins.get("X") == net]
        if len(drivers) != 1:
            return False
        net = drivers[0].get("A", "")
    return False


def arc_problems(liberty, netlist, level):
    """Self-related arcs and signal pins without an arc, as a list of reasons."""
    try:
        pins = liberty_pins(liberty, level)
        ports, used, loads, assigned = netlist_ports(netlist, level)
    except ValueError as error:
        return [str(error)]
    problems = []
    related = set()
    for pin, arcs in sorted(pins.items()):
        bus = pin.split("[")[0]
        for names, timing_type in arcs:
            related.update(names)
            if pin in names or bus in names:
                problems.append(f"{timing_type} arc of {pin} related to itself")
    for port, direction in sorted(ports.items()):
        if port not in pins:
            problems.append(f"signal pin {port} missing")
            continue
        if pins[port] or port in related or port.split("[")[0] in related:
            continue
        if port in NO_ARC:
            continue
        if direction == "input" and port not in used and port.split("[")[0] not in used:
            continue
        if direction == "output" and tied(port, loads, assigned):
            continue
        problems.append(f"{direction} {port} has no arc")
    if len(problems) > 12:
        problems = problems[:12] + [f"{len(problems) - 12} more"]
    return problems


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
        netlist = path.with_name(f"{level}.v")
        if not netlist.is_file():
            return problems + [f"no netlist {netlist.name} to find unconnected and tied pins"]
        return problems + arc_problems(text, netlist.read_text(errors="replace"), level)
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
