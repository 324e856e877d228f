#!/usr/bin/env python3
"""Where a mode's power goes: the clock network by part, registers by unit, SRAM enables and the image readout.

It reads what make signoff-power leaves in its work folder (both netlists, each mode's activity and per-instance
power) and adds two power sessions of its own for each mode.
"""

import argparse
import collections
import concurrent.futures
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "signoff"))
import netlists  # noqa: E402
import power_modes  # noqa: E402
from sram_access import clock_energies, holds  # noqa: E402,F401

OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "A_DOUT", "L_HI", "L_LO"}
TREE = re.compile(r"sg13g2_(buf|inv|dlygate)")
GATE = "sg13g2_slgcp_1"
REGISTER = re.compile(r"sg13g2_s?df")
SRAM = re.compile(r"RM_IHPSG13_")
PARTITIONS = power_modes.PARTITIONS
RUNNING = 0.9         # share of its clock's edges that a register with a running clock sees
NO_NEW_DATA = 0.01    # Q changes at fewer than this share of a register's edges
READOUT = ("u_img_readout", "u_img_buffer")


# NETLISTS
def read_netlist(path):
    """Cells of one flat netlist: name -> (type, {pin: net}), names without their escape."""
    text = open(path).read()
    cells = {}
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s+\((.*?)\);", text, flags=re.M | re.S):
        if match.group(1) in ("module", "assign"):
            continue
        pins = {pin: net.strip().lstrip("\\").strip()
                for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", match.group(3))}
        cells[match.group(2).lstrip("\\")] = (match.group(1), pins)
    if not cells:
        raise netlists.Missing(f"{path} holds no cell")
    return cells


def loads_of(cells):
    loads = collections.defaultdict(list)
    for name, (_, pins) in cells.items():
        for pin, net in pins.items():
            if pin not in OUTPUTS:
                loads[net].append((name, pin))
    return loads


def walk(cells, loads, net, tree, leaves):
    """Buffers and inverters from a net down, each with the kinds of clock pin below it; the leaves they reach."""
    kinds = set()
    for name, pin in loads.get(net, []):
        kind = cells[name][0]
        if TREE.match(kind):
            output = cells[name][1].get("X") or cells[name][1].get("Y")
            below = walk(cells, loads, output, tree, leaves) if output else set()
            tree[name] = below
            kinds |= below
        else:
            leaves.append((name, pin))
            kinds.add(leaf_kind(kind))
    return kinds


def leaf_kind(kind):
    if kind == "dep_partition":
        return "partition"
    if kind == GATE:
        return "gate"
    if REGISTER.match(kind):
        return "register"
    if SRAM.match(kind):
        return "sram"
    return "other"


def clock_structure(top, partition):
    """Every cell of the clock network of the block with its part, each register's clock and gate, each gate's clock."""
    part, clock_of, gate_clock = {}, {}, {}
    for level, cells, prefixes in (("top", top, [""]), ("partition", partition, [f"{name}/" for name in PARTITIONS])):
        loads = loads_of(cells)
        roots = ("clk", "evt_clk") if level == "top" else ("clk",)
        for root in roots:
            tree, leaves = {}, []
            walk(cells, loads, root, tree, leaves)
            for name, below in tree.items():
                if level == "partition":
                    kind = "partition tree up to its gates and registers"
                elif root == "evt_clk":
                    kind = "top evt_clk tree"
                elif below - {"other"} == {"partition"}:
                    kind = "top clk tree to the partitions' clock pins only"
                elif "partition" in below:
                    kind = "top clk tree shared by partitions and top"
                else:
                    kind = "top clk tree to the top's own gates and registers"
                if name.startswith("delaybuf"):
                    kind += ", delay buffers"
                elif name.startswith("clkload"):
                    kind += ", dummy loads"
                for prefix in prefixes:
                    part[prefix + name] = kind
            for name, pin in leaves:
                for prefix in prefixes:
                    if REGISTER.match(cells[name][0]):
                        clock_of[prefix + name] = (root, None)
                    elif cells[name][0] == GATE:
                        gate_clock[prefix + name] = root
        for gate, (kind, pins) in cells.items():
            if kind != GATE:
                continue
            tree, leaves = {}, []
            walk(cells, loads, pins["GCLK"], tree, leaves)
            for prefix in prefixes:
                # The gate that makes cfg_clk divides the clock rather than stopping it for want of work.
                source = "cfg_clk" if "u_cfg_gate" in gate else gate_clock[prefix + gate]
                label = "top cfg_clk divider gate and its tree" if source == "cfg_clk" else None
                part[prefix + gate] = label or f"{level} clock gates"
                for name in tree:
                    part[prefix + name] = label or f"{level} branches behind the gates"
                for name, pin in leaves:
                    if REGISTER.match(cells[name][0]):
                        clock_of[prefix + name] = (source, prefix + gate)
    return part, clock_of, gate_clock


def flat_cells(top, partition):
    """Type and pins of every leaf cell of the block by its full name."""
    cells = {name: cell for name, cell in top.items() if cell[0] != "dep_partition"}
    for prefix in PARTITIONS:
        cells.update({f"{prefix}/{name}": cell for name, cell in partition.items()})
    return cells


# ACTIVITY
def read_activity(saif, pins):
    """Window in ns and each pin's (duty, toggles) by full cell name and pin, from a mode's two activity files."""
    activity = collections.defaultdict(dict)
    scale = window = None
    path, depth, scope = [], 0, None
    with open(saif) as handle:
        for line in handle:
            found = re.match(r"\s*\(INSTANCE\s+(\S+)", line)
            if found:
                path.append((found.group(1).replace("\\", ""), depth))
                if path[-1][0] == "dut" and scope is None:
                    scope = len(path)
            if scale is None:
                found = re.match(r"\(TIMESCALE\s*(\d+)\s*(ps|ns)\s*\)", line.strip())
                if found:
                    scale = int(found.group(1)) * (1e-3 if found.group(2) == "ps" else 1.0)
            found = re.match(r"\s*\(DURATION\s+(\d+)\)", line)
            if found:
                window = int(found.group(1))
            found = re.match(r"\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)", line)
            if found and scope is not None and len(path) >= scope:
                cell = "/".join(name for name, _ in path[scope:])
                activity[cell][found.group(1).replace("\\", "")] = (int(found.group(3)) / window, int(found.group(4)))
            depth += line.count("(") - line.count(")")
            while path and path[-1][1] >= depth:
                path.pop()
    if scale is None or window is None or scope is None:
        raise netlists.Missing(f"{saif} has no TIMESCALE, DURATION or dut")
    window_ns = window * scale
    with open(pins) as handle:
        for line in handle:
            found = re.match(r"activity \{(.*)/([^/]+)\} (\S+) (\S+)$", line.strip())
            if found is None:
                raise netlists.Missing(f"{pins}: unparsed line {line.strip()[:80]}")
            cell = found.group(1).replace("\\", "")
            activity[cell][found.group(2)] = (float(found.group(4)), round(float(found.group(3)) * window_ns))
    return window_ns, activity


def saif_scope(saif):
    path, depth = [], 0
    with open(saif) as handle:
        for line in handle:
            found = re.match(r"\s*\(INSTANCE\s+(\S+)", line)
            if found:
                path.append((found.group(1), depth))
                if found.group(1) == "dut":
                    return "/".join(name for name, _ in path)
            depth += line.count("(") - line.count(")")
            while path and path[-1][1] >= depth:
                path.pop()
    raise netlists.Missing(f"{saif} has no instance dut")


def instance_power(path):
    """Cell -> (internal, switching, leakage, total) in mW, from a report_power -instances file."""
    rows = power_modes.instance_rows(open(path).read())
    if not rows:
        raise netlists.Missing(f"{path} holds no instance row")
    return {name.replace("\\", ""): tuple(1e3 * value for value in row) for name, row in rows.items()}


# SRAM ACCESS ENERGY
def access_power(energies, duties, rate, exclusive):
    """mW of one port's clock pin: duties of MEN, WEN and REN taken apart, as OpenSTA does, or as exclusive accesses.

    With exclusive accesses a cycle is a read, a write or neither, never both, and MEN is high only in a read or a
    write cycle, shared between them in proportion to their duties.
    """
    men, wen, ren = duties
    if exclusive:
        share = wen / (wen + ren) if wen + ren > 0 else 0.0
        states = {(1, 1, 0): men * share, (1, 0, 1): men * (1.0 - share),
                  (0, 1, 0): max(0.0, wen - men * share), (0, 0, 1): max(0.0, ren - men * (1.0 - share))}
    else:
        states = {(m, w, r): (men if m else 1 - men) * (wen if w else 1 - wen) * (ren if r else 1 - ren)
                  for m in (0, 1) for w in (0, 1) for r in (0, 1)}
    return 1e-9 * rate * sum(probability * energy for state, probability in states.items()
                             for when, energy in energies if holds(when, state))


# CHANGED ACTIVITY
def pattern(cell, pin):
    head, _, rest = cell.partition("/")
    if head in PARTITIONS:
        return f"{head}/{power_modes.escaped(rest)}/{pin}"
    return f"{power_modes.escaped(cell)}/{pin}"


def register_commands(cells, activity, output):
    """Every pin of every register but its clock at no toggle and its own duty, so only the clock pin draws."""
    count = 0
    with open(output, "w") as handle:
        handle.write("proc still {pin duty} {\n  set_power_activity -pins [get_pins $pin] -density 0 -duty $duty\n}\n")
        for cell, (kind, pins) in cells.items():
            if not REGISTER.match(kind):
                continue
            for pin in pins:
                if pin == "CLK":
                    continue
                if pin not in activity.get(cell, {}):
                    raise netlists.Missing(f"no activity for {cell}/{pin}")
                handle.write(f"still {{{pattern(cell, pin)}}} {activity[cell][pin][0]:.6g}\n")
                count += 1
    if count == 0:
        raise netlists.Missing("no register pin found for the clock-pin session")
    return count


def open_gate_commands(top, partition, gate_clock, periods, output):
    """Every pin behind a clock gate at its clock's full rate, the configuration clock's gate excepted."""
    count = 0
    with open(output, "w") as handle:
        handle.write("proc running {pin density} {\n  set_power_activity -pins [get_pins $pin] -density $density "
                     "-duty 0.5\n}\n")
        for level, cells, prefixes in (("top", top, [""]), ("partition", partition, [f"{name}/" for name in PARTITIONS])):
            loads = loads_of(cells)
            for gate, (kind, pins) in cells.items():
                if kind != GATE or "u_cfg_gate" in gate:
                    continue
                tree, leaves = {}, []
                walk(cells, loads, pins["GCLK"], tree, leaves)
                names = [(gate, "GCLK")] + [(name, pin) for name in tree for pin in ("A", "X", "Y")
                                            if pin in cells[name][1]] + leaves
                for prefix in prefixes:
                    density = 2.0 / periods[gate_clock[prefix + gate]]
                    for name, pin in names:
                        handle.write(f"running {{{pattern(prefix + name, pin)}}} {density:.6g}\n")
                        count += 1
    return count


def changed_session(work, mode, commands, label):
    """Block groups and per-instance power of a mode's session with the activity that the commands change."""
    saif = os.path.join(work, f"{mode}.saif")
    sources = {level: os.path.join(work, f"{level}.v") for level in netlists.LEVELS}
    spefs = {level: os.path.join(netlists.ROOT, "build", "signoff", level, "parasitics", f"{power_modes.CORNER}.spef")
             for level in netlists.LEVELS}
    sdc = dict((name, constraints) for name, _, constraints in power_modes.MODES)[mode]
    instances = os.path.join(work, f"breakdown_{mode}_{label}.txt")
    environment = {
        "POWER_LIBERTY": " ".join(power_modes.liberty_files()),
        "POWER_TOP_NETLIST": sources["chofu_dep"],
        "POWER_PARTITION_NETLIST": sources["dep_partition"],
        "POWER_TOP_SPEF": spefs["chofu_dep"],
        "POWER_PARTITION_SPEF": spefs["dep_partition"],
        "POWER_SDC": os.path.join(netlists.ROOT, "constraints", "chofu_dep", f"{sdc}.sdc"),
        "POWER_SAIF": saif,
        "POWER_PINS": os.path.join(work, f"{mode}_pins.tcl"),
        "POWER_SCOPE": saif_scope(saif),
        "BREAKDOWN_COMMANDS": commands,
        "BREAKDOWN_INSTANCES": instances,
    }
    log = os.path.join(work, f"breakdown_{mode}_{label}.log")
    command = ["env"] + [f"{name}={value}" for name, value in environment.items()]
    command += ["sta", "-no_init", "-exit", os.path.join(netlists.ROOT, "scripts", "power_breakdown.tcl")]
    text = netlists.run(command, log, 7200, cwd=netlists.ROOT)
    if "CHANGED DONE" not in text:
        raise netlists.Missing(f"{mode} {label}: the session did not finish (log {log})")
    before = power_modes.power_report(text.split("\nCHANGED\n", 1)[0])
    groups = power_modes.group_table(text.split("\nCHANGED\n", 1)[1])
    return before, groups, instance_power(instances)


# TABLES
def unit(cell):
    head, _, rest = cell.partition("/")
    level = "partition" if head in PARTITIONS else "top"
    name = rest if level == "partition" else cell
    first = re.split(r"[./\[$]", name, maxsplit=1)[0]
    if not first.startswith(("u_", "g_")):
        first = "port and control registers"
    return level, first


def clock_table(power, part, cells):
    """Cells, internal, switching and total mW of each part of the clock network, and how many are drive 16."""
    rows = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0])
    for cell, kind in part.items():
        rows[kind][0] += 1
        rows[kind][1] += power[cell][0]
        rows[kind][2] += power[cell][1]
        rows[kind][3] += power[cell][3]
        rows[kind][4] += cells[cell][0].endswith("_16")
    return rows


def sram_table(mode, cells, activity, window_ns, power, energies):
    """Each SRAM's enables, and its clock pins' power as OpenSTA takes it and with exclusive accesses."""
    print(f"\n{mode}: SRAM                              MEN %  REN %  WEN %  BIST MEN %  no access %   mW  "
          f"clock pins mW  exclusive mW")
    totals, changes = [0.0, 0.0, 0.0], {}
    for cell in sorted(name for name, (kind, _) in cells.items() if SRAM.match(kind)):
        pins = activity.get(cell, {})
        size = "1024x64" if "1024x64" in cells[cell][0] else "512x32"
        rate = pins["A_CLK"][1] / 2.0 / (window_ns * 1e-9)
        duties = {port: tuple(pins[f"{port}_{name}"][0] for name in ("MEN", "WEN", "REN")) for port in ("A", "A_BIST")}
        taken = sum(access_power(energies[size][port], duties[port], rate, False) for port in duties)
        exclusive = sum(access_power(energies[size][port], duties[port], rate, True) for port in duties)
        share = [100.0 * value for value in duties["A"]]
        idle = max(0.0, share[0] - share[1] - share[2])
        print(f"  {cell:<40}{share[0]:6.2f}{share[2]:7.2f}{share[1]:7.2f}{100.0 * duties['A_BIST'][0]:12.2f}"
              f"{idle:13.2f}{power[cell][3]:7.3f}{taken:15.3f}{exclusive:14.3f}")
        totals = [totals[0] + power[cell][3], totals[1] + taken, totals[2] + exclusive]
        changes[cell] = exclusive - taken
    print(f"  {'all':<40}{'':6}{'':7}{'':7}{'':12}{'':13}{totals[0]:7.3f}{totals[1]:15.3f}{totals[2]:14.3f}")
    return totals, changes


def exclusive_table(work, mode, changes):
    """The mode's per-instance table with each SRAM's power taken with exclusive accesses, as ir_mode.py reads it."""
    output = os.path.join(work, f"instances_{mode}_exclusive.tsv")
    count = power_modes.instance_table(os.path.join(work, f"instances_{mode}.txt"), output)
    lines = open(output).read().splitlines()
    changed = 0
    with open(output, "w") as handle:
        handle.write(lines[0] + "\n")
        for line in lines[1:]:
            fields = line.split("\t")
            if fields[0] in changes:
                fields[1] = f"{float(fields[1]) + 1e-3 * changes[fields[0]]:.6e}"
                fields[4] = f"{float(fields[4]) + 1e-3 * changes[fields[0]]:.6e}"
                changed += 1
            handle.write("\t".join(fields) + "\n")
    if changed != len(changes):
        raise netlists.Missing(f"{output}: {changed} of {len(changes)} SRAMs found")
    print(f"info  {mode}: {count} instances written to {output}, {changed} SRAMs with exclusive accesses")


def change(after, before, names):
    return sum(after[name][3] - before[name][3] for name in names)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--work", default=os.path.join(netlists.ROOT, "build", "signoff_scripts", "power_modes"))
    parser.add_argument("--modes", nargs="+", default=["deposition", "idle"])
    parser.add_argument("--reference", default="idle", help="the mode that the readout's share is taken against")
    parser.add_argument("--sram-modes", nargs="*", default=[mode for mode, _, _ in power_modes.MODES],
                        help="modes whose SRAM access power is also given with exclusive accesses")
    parser.add_argument("--exclusive-tables", nargs="*", default=["bist"],
                        help="modes whose per-instance table is also written with exclusive SRAM accesses, for the "
                             "drop analysis")
    parser.add_argument("--jobs", type=int, default=4)
    arguments = parser.parse_args()
    work = arguments.work

    top = read_netlist(os.path.join(work, "chofu_dep.v"))
    partition = read_netlist(os.path.join(work, "dep_partition.v"))
    part, clock_of, gate_clock = clock_structure(top, partition)
    cells = flat_cells(top, partition)
    periods = power_modes.sdc_periods("func")
    print(f"read  {work}/chofu_dep.v and dep_partition.v: {len(cells)} cells, {len(part)} in the clock network, "
          f"{sum(1 for kind, _ in cells.values() if REGISTER.match(kind))} registers, "
          f"{sum(1 for _, gate in clock_of.values() if gate)} of them behind a gate")

    energies = {size: clock_energies(os.path.join(netlists.KIT, "sg13g2_sram", "lib",
                                                   f"RM_IHPSG13_1P_{size}_c2_bm_bist_{power_modes.CORNER}.lib"))
                for size in ("1024x64", "512x32")}

    # SRAM ACCESS IN EVERY MODE
    print("\nmode             block mW   macro mW   SRAM clock pins mW   with exclusive accesses   block then")
    for mode in arguments.sram_modes:
        window_ns, mode_activity = read_activity(os.path.join(work, f"{mode}.saif"),
                                                 os.path.join(work, f"{mode}_pins.tcl"))
        report = power_modes.power_report(open(os.path.join(work, f"power_{mode}.log")).read())
        totals, changes = sram_table(mode, cells, mode_activity, window_ns,
                                     instance_power(os.path.join(work, f"instances_{mode}.txt")), energies)
        print(f"SRAM {mode:<12}{report['total']:9.2f}{report['macro']:11.2f}{totals[1]:21.2f}{totals[2]:26.2f}"
              f"{report['total'] - totals[1] + totals[2]:13.2f}")
        if mode in arguments.exclusive_tables:
            exclusive_table(work, mode, changes)

    # SESSIONS
    modes = list(dict.fromkeys(arguments.modes + [arguments.reference]))
    activity, windows, normal = {}, {}, {}
    for mode in modes:
        windows[mode], activity[mode] = read_activity(os.path.join(work, f"{mode}.saif"),
                                                      os.path.join(work, f"{mode}_pins.tcl"))
        normal[mode] = instance_power(os.path.join(work, f"instances_{mode}.txt"))
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        for mode in arguments.modes:
            registers = os.path.join(work, f"breakdown_{mode}_registers.tcl")
            print(f"info  {mode}: {register_commands(cells, activity[mode], registers)} register pins held still")
            gates = os.path.join(work, f"breakdown_{mode}_gates.tcl")
            count = open_gate_commands(top, partition, gate_clock, periods, gates)
            print(f"info  {mode}: {count} gated pins at the full rate")
            jobs[(mode, "registers")] = pool.submit(changed_session, work, mode, registers, "registers")
            jobs[(mode, "gates")] = pool.submit(changed_session, work, mode, gates, "gates")
    sessions = {key: job.result() for key, job in jobs.items()}

    for mode in arguments.modes:
        power = normal[mode]
        before, _, clock_only = sessions[(mode, "registers")]
        _, opened, opened_cells = sessions[(mode, "gates")]
        full = activity[mode][""]["clk"][1] / 2.0
        full_evt = activity[mode][""]["evt_clk"][1] / 2.0
        print(f"\n{mode.upper()} {windows[mode]:.0f} ns, block {before['total']:.2f} mW (clock group "
              f"{before['clock']:.2f}, macro {before['macro']:.2f}), clk {full:.0f} edges")

        # CLOCK NETWORK
        print("\nclock network by part                                                 cells  drive 16  internal  "
              "switching        mW")
        rows = clock_table(power, part, cells)
        for kind in sorted(rows):
            row = rows[kind]
            print(f"  {kind:<68}{row[0]:>7}{row[4]:>10}{row[1]:10.3f}{row[2]:11.3f}{row[3]:10.3f}")
        print(f"  {'all of the above':<68}{sum(row[0] for row in rows.values()):>7}"
              f"{sum(row[4] for row in rows.values()):>10}{sum(row[1] for row in rows.values()):10.3f}"
              f"{sum(row[2] for row in rows.values()):11.3f}{sum(row[3] for row in rows.values()):10.3f}")
        pins = collections.defaultdict(lambda: [0, 0.0])
        for cell, (source, gate) in clock_of.items():
            key = ("cfg_clk" if source == "cfg_clk" else "gated" if gate else "free") \
                + (" partition" if cell.split("/")[0] in PARTITIONS else " top")
            pins[key][0] += 1
            pins[key][1] += clock_only[cell][0]
        for key in sorted(pins):
            print(f"  register clock pins, {key:<47}{pins[key][0]:>7}{'':10}{'':10}{'':11}{pins[key][1]:10.3f}")
        srams = [cell for cell, (kind, _) in cells.items() if SRAM.match(kind)]
        print(f"  {'SRAMs, internal power (the access energy at A_CLK)':<68}{len(srams):>7}{'':10}{'':10}{'':11}"
              f"{sum(power[cell][0] for cell in srams):10.3f}")
        saved = opened["Total"][3] * 1e3 - before["total"]
        branches = [cell for cell, kind in part.items() if kind.endswith(("clock gates", "behind the gates"))]
        behind = [cell for cell, (_, gate) in clock_of.items() if gate and "u_cfg_gate" not in gate]
        print(f"  with every gate open (cfg_clk's aside) the block reads {opened['Total'][3] * 1e3:.2f} mW: the gates "
              f"save {saved:.2f} mW (gates and branches {change(opened_cells, power, branches):.2f}, registers "
              f"behind them {change(opened_cells, power, behind):.2f})")

        # REGISTERS BY UNIT
        print("\nregisters by unit                          regs  running  no new data  all mW  clock-pin mW  "
              "of which no new data")
        units = collections.defaultdict(lambda: [0, 0, 0, 0.0, 0.0, 0.0])
        for cell, (kind, _) in cells.items():
            if not REGISTER.match(kind):
                continue
            pins_of = activity[mode].get(cell, {})
            if "CLK" not in pins_of or "Q" not in pins_of:
                raise netlists.Missing(f"{mode}: no activity for {cell}'s clock or Q")
            source = clock_of.get(cell, ("clk", None))[0]
            edges = pins_of["CLK"][1] / 2.0
            row = units[unit(cell)]
            row[0] += 1
            row[3] += power[cell][3]
            row[4] += clock_only[cell][0]
            if edges >= RUNNING * {"evt_clk": full_evt, "cfg_clk": full / 2.0}.get(source, full):
                row[1] += 1
                if pins_of["Q"][1] < NO_NEW_DATA * edges:
                    row[2] += 1
                    row[5] += clock_only[cell][0]
        for key in sorted(units, key=lambda name: -units[name][3]):
            row = units[key]
            print(f"  {key[0] + ' ' + key[1]:<40}{row[0]:>6}{row[1]:>9}{row[2]:>13}{row[3]:8.3f}{row[4]:14.3f}"
                  f"{row[5]:22.3f}")
        total = [sum(row[index] for row in units.values()) for index in range(6)]
        print(f"  {'all':<40}{total[0]:>6}{total[1]:>9}{total[2]:>13}{total[3]:8.3f}{total[4]:14.3f}"
              f"{total[5]:22.3f}")

        # SRAM ENABLES
        sram_table(mode, cells, activity[mode], windows[mode], power, energies)

        # IMAGE READOUT
        if mode != arguments.reference:
            reference = normal[arguments.reference]
            readout = [cell for cell in power if cell.split(".")[0].split("/")[0] in READOUT]
            here = sum(power[cell][3] for cell in readout)
            there = sum(reference.get(cell, (0, 0, 0, 0))[3] for cell in readout)
            print(f"\nimage readout units ({', '.join(READOUT)}): {here:.3f} mW here, {there:.3f} mW in "
                  f"{arguments.reference}, {here - there:.3f} mW over it; img_tvalid toggles "
                  f"{activity[mode][''].get('img_tvalid', (0, 0))[1]}, img_tdata[0] "
                  f"{activity[mode][''].get('img_tdata[0]', (0, 0))[1]}")


if __name__ == "__main__":
    netlists.guarded(main)
