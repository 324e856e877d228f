#!/usr/bin/env python3
"""Power of the block and of each partition in every mode, from gate-level runs of both final netlists."""

import argparse
import concurrent.futures
import json
import os
import re
import shutil
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlists  # noqa: E402
import sram_access  # noqa: E402

CORNER = "slow_1p08V_125C"
PARTITIONS = ("u_part0", "u_part1", "u_part2", "u_part3")
MIN_ANNOTATED_PCT = 99.9
AGREEMENT_PCT = 2.0
WINDOW_TOLERANCE_NS = 5.0      # half a clk period
PERIOD_TOLERANCE = 0.01

# Mode, the run that gives its activity, and the constraints that define its clocks
MODES = (
    ("deposition", "workload", "func"),
    ("convolution", "workload", "func"),
    ("backprojection", "workload", "func"),
    ("bist", "bist", "bist"),
    ("shift", "shift", "shift"),
    ("idle", "idle", "func"),
)

# The workload's last frame is the one whose pass the bench times for power (FIGURE bp_start_ns, bp_end_ns).
POWER_FRAME = 3
IDLE_WAIT_CYCLES = 6000
SHIFT_PERIOD_NS = 40.0
SHIFT_BITS = 1000
SHIFT_WINDOW_CYCLES = 800


# RUN OUTPUT
def marks(text):
    """MARK lines of power_window.sv: (name, value, time in ns), in order."""
    found = []
    for line in text.splitlines():
        match = re.match(r"MARK (\w+) (\S+) ([0-9.]+)$", line.strip())
        if match:
            found.append((match.group(1), match.group(2), float(match.group(3))))
    return found


def figures(text):
    return {match.group(1): float(match.group(2))
            for match in re.finditer(r"^FIGURE (\w+) (-?[0-9.]+)\s*$", text, flags=re.M)}


def first(found, name, value=None, after=-1.0):
    for mark, mark_value, when in found:
        if mark == name and (value is None or mark_value == value) and when > after:
            return when
    raise netlists.Missing(f"no {name}{'' if value is None else ' ' + value} after {after:.1f} ns")


def workload_windows(found, bench_figures, frame):
    """Deposition, convolution and backprojection windows of the workload's power frame, its last."""
    markers = [int(value) for name, value, _ in found if name == "marker"]
    if not markers:
        raise netlists.Missing("the workload run accepted no frame marker")
    if max(markers) != frame:
        raise netlists.Missing(f"the workload's last frame is {max(markers)}, not the power frame {frame}")
    frame = str(frame)
    windows = {}
    windows["deposition"] = (first(found, "first_event", frame), first(found, "marker", frame))
    conv_start = first(found, "ctl_frame_start", "1", windows["deposition"][1])
    windows["convolution"] = (conv_start, first(found, "ctl_conv_done", "1", conv_start))
    for name in ("bp_start_ns", "bp_end_ns"):
        if name not in bench_figures:
            raise netlists.Missing(f"the workload run printed no FIGURE {name}")
    windows["backprojection"] = (bench_figures["bp_start_ns"], bench_figures["bp_end_ns"])
    return windows


def dump_window(text):
    """Start and end in ns of the window that a run dumped."""
    opened = re.search(r"^POWER DUMP ON ([0-9.]+)", text, flags=re.M)
    closed = re.search(r"^POWER DUMP OFF ([0-9.]+)", text, flags=re.M)
    failed = re.search(r"^POWER FAIL (.*)$", text, flags=re.M)
    if failed:
        raise netlists.Missing(failed.group(1))
    if opened is None:
        raise netlists.Missing("the window never opened")
    if closed is None:
        raise netlists.Missing(f"the window opened at {float(opened.group(1)):.0f} ns and never closed")
    return float(opened.group(1)), float(closed.group(1))


def shift_window(longest):
    """Shift cycles after the longest chain has filled with the random pattern; each cycle ends at its falling edge."""
    start = SHIFT_PERIOD_NS * (longest + 0.5)
    return start, start + SHIFT_PERIOD_NS * SHIFT_WINDOW_CYCLES


# ACTIVITY FILES
def escaped(name):
    return re.sub(r"(?<!\\)([\[\]/])", r"\\\1", name)


def window_saif(raw, output, pins, start_ns, end_ns):
    """The dump of one window as a SAIF file of that window alone; returns the design's scope (dut) in it.

    Verilator counts DURATION and T0 from time 0 even when the dump opens later, so DURATION becomes the window's
    length and each T0 loses the time before the window. Its first sample at the opening also counts one transition
    for every bit that is high there, which stays in TC.

    OpenSTA's SAIF reader takes no instance name that holds a divider, which every cell that synthesis named after
    a flattened hierarchy does (g_bank[0].u_bank.u_sram/_2_), nor one that starts with '$' (Verilator's primitives
    inside the cell models). Cells of the first kind go to a Tcl file of activity commands instead, the second kind
    is left out, and brackets in the remaining names are escaped. It also reads only one scope at the root, so every
    root scope but the bench's (Verilator traces a package as one) is left out.
    """
    bench = bench_root(raw)
    scale = None
    duration = None
    scope = None
    depth = 0
    path = []                  # (name, depth, kept) of each open instance
    count = 0
    roots = 0
    with open(raw) as source, open(output, "w") as target, open(pins, "w") as commands:
        for line in source:
            found = re.match(r"\s*\(INSTANCE\s+(\S+)", line)
            if found:
                name = found.group(1)
                inside = path[-1][2] if path else "keep"
                if not path:
                    roots += 1
                    inside = "keep" if roots == bench else "drop"
                kept = inside
                if inside == "keep" and scope is not None and "/" in name:
                    kept = "pins"
                elif inside != "keep" or name.startswith("$"):
                    kept = "drop"
                path.append((name, depth, kept))
                if name == "dut" and scope is None and kept == "keep":
                    scope = "/".join(entry[0] for entry in path)
                    top = len(path)
                if kept == "keep":
                    line = line[:found.start(1)] + escaped(name) + line[found.end(1):]
            kept = path[-1][2] if path else "keep"
            depth += line.count("(") - line.count(")")
            while path and path[-1][1] >= depth:
                path.pop()
            if scale is None:
                found = re.match(r"\(TIMESCALE\s*(\d+)\s*(s|ms|us|ns|ps|fs)\s*\)", line.strip())
                if found:
                    unit = {"s": 1e9, "ms": 1e6, "us": 1e3, "ns": 1.0, "ps": 1e-3, "fs": 1e-6}[found.group(2)]
                    scale = int(found.group(1)) * unit
            found = re.match(r"\s*\(DURATION\s+(\d+)\)", line)
            if found:
                if scale is None:
                    raise netlists.Missing(f"{raw} has no TIMESCALE before its DURATION")
                duration = int(found.group(1))
                start = round(start_ns / scale)
                if abs(duration * scale - end_ns) > 1.0:
                    raise netlists.Missing(f"{raw} ends at {duration * scale:.1f} ns, not at the window's end "
                                           f"{end_ns:.1f} ns")
                line = f"(DURATION {duration - start})\n"
            elif duration is not None and "(T0 " in line:
                found = re.match(r"\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)", line)
                if found is None:
                    raise netlists.Missing(f"{raw}: unparsed line {line.strip()[:80]}")
                zero = int(found.group(2)) - start
                if zero < 0:
                    raise netlists.Missing(f"{raw}: a net is low for less than the time before the window")
                if kept == "pins":
                    cell = "/".join(escaped(entry[0]) for entry in path[top:])
                    pin = found.group(1).replace("\\", "")
                    window = (duration - start) * scale
                    commands.write(f"activity {{{cell}/{pin}}} {int(found.group(4)) / window:.6g} "
                                   f"{int(found.group(3)) / (duration - start):.6g}\n")
                    count += 1
                line = line[:found.start(2)] + str(zero) + line[found.end(2):]
                # A net of a hierarchical scope named after a flattened hierarchy is no pin, so it is left out.
                if kept == "keep" and "/" in found.group(1):
                    continue
                line = line[:found.start(1)] + escaped(found.group(1)) + line[found.end(1):]
            if kept == "keep":
                target.write(line)
    if duration is None:
        raise netlists.Missing(f"{raw} has no DURATION")
    if scope is None:
        raise netlists.Missing(f"{raw} has no instance dut")
    return scope


def bench_root(raw):
    """Position among the root scopes of a dump of the one that holds the design (dut)."""
    depth, roots = 0, 0
    with open(raw) as source:
        for line in source:
            found = re.match(r"\s*\(INSTANCE\s+(\S+)", line)
            if found:
                if depth == 1:
                    roots += 1
                elif found.group(1) == "dut" and roots:
                    return roots
            depth += line.count("(") - line.count(")")
    raise netlists.Missing(f"{raw} has no instance dut")


def clock_periods(saif):
    """Period in ns of clk and evt_clk over a rewritten SAIF file's window, from their toggle counts."""
    text = open(saif).read()
    scale = re.search(r"\(TIMESCALE\s*(\d+)\s*(ps|ns)\s*\)", text)
    duration = re.search(r"\(DURATION\s+(\d+)\)", text)
    if scale is None or duration is None:
        raise netlists.Missing(f"{saif} has no TIMESCALE or DURATION")
    window = int(duration.group(1)) * int(scale.group(1)) * (1e-3 if scale.group(2) == "ps" else 1.0)
    periods = {}
    for port in ("clk", "evt_clk"):
        found = re.search(r"\(" + port + r" \(T0 \d+\) \(T1 \d+\).*\(TC (\d+)\)\)", text)
        if found is None or int(found.group(1)) == 0:
            raise netlists.Missing(f"{saif} gives no toggles of {port}")
        periods[port] = 2.0 * window / int(found.group(1))
    return periods


def sdc_periods(sdc):
    """clk and evt_clk periods in ns that a mode's constraints set."""
    text = open(os.path.join(netlists.ROOT, "constraints", "chofu_dep", f"{sdc}.sdc")).read()
    periods = {}
    for port, name in (("clk", "core_period"), ("evt_clk", "event_period")):
        found = re.search(r"^set " + name + r" ([0-9.]+)", text, flags=re.M)
        if found is None:
            raise netlists.Missing(f"constraints/chofu_dep/{sdc}.sdc sets no {name}")
        periods[port] = float(found.group(1))
    return periods


# OPENSTA REPORTS
def group_table(text):
    """Rows of a report_power group table in watts: group -> (internal, switching, leakage, total)."""
    rows = {}
    for match in re.finditer(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(?:\s+\S+%)?\s*$",
                             text, flags=re.M):
        rows[match.group(1)] = tuple(float(value) for value in match.groups()[1:])
    missing = [name for name in ("Sequential", "Combinational", "Clock", "Macro", "Total") if name not in rows]
    if missing:
        raise netlists.Missing(f"report_power has no row for {', '.join(missing)}")
    return rows


def instance_rows(text):
    """Rows of report_power -instances in watts: instance -> (internal, switching, leakage, total)."""
    rows = {}
    for match in re.finditer(r"^\s*([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+([-+0-9.eE]+)\s+(\S+)\s*$",
                             text, flags=re.M):
        rows[match.group(5)] = tuple(float(value) for value in match.groups()[:4])
    return rows


def annotation(text):
    """Pins annotated from the run and all pins, from report_activity_annotation.

    The activity commands count as 'input' or 'user' there, as set_power_activity does; no other command sets one.
    """
    counts = {match.group(1): int(match.group(2))
              for match in re.finditer(r"^(\w+)\s+(\d+)\s*$", text, flags=re.M)}
    if "saif" not in counts:
        raise netlists.Missing("report_activity_annotation shows no pin annotated from the activity file")
    return counts["saif"] + counts.get("input", 0) + counts.get("user", 0), sum(counts.values())


def gated_trees(text):
    """Gates, pins and pins without activity from the run of the gated clock trees, from gated_clocks.tcl."""
    found = re.search(r"^GATED (\d+) gates, (\d+) pins, (\d+) without activity from the run$", text, flags=re.M)
    if found is None:
        raise netlists.Missing("the session did not report the gated clock trees")
    missing = re.findall(r"^GATED MISSING (\S+)$", text, flags=re.M)
    if len(missing) != int(found.group(3)):
        raise netlists.Missing(f"the session counts {found.group(3)} gated pins without activity and lists "
                               f"{len(missing)}")
    return {"gates": int(found.group(1)), "pins": int(found.group(2)), "missing": missing}


def gated_check(mode, trees):
    """Whether every pin behind a clock gate has its activity from the run, and the line that says so."""
    if trees["gates"] == 0 or trees["pins"] == 0:
        return False, f"{mode}: no clock gate or gated pin found in the netlists"
    missing = trees["missing"]
    if missing:
        return False, (f"{mode}: {len(missing)} of the {trees['pins']} pins of the gated clock trees have no activity "
                       f"from the run, so OpenSTA would estimate them from the gates' enables: "
                       + ", ".join(missing[:8]) + (" ..." if len(missing) > 8 else ""))
    return True, (f"{mode}: every one of the {trees['pins']} pins of the {trees['gates']} gated clock trees has its "
                  f"activity from the run")


def power_report(text):
    """Block groups and each partition's row of one power_modes.tcl session, in mW."""
    if "\nDONE" not in text:
        failed = re.search(r"^FAIL  .*$", text, flags=re.M)
        raise netlists.Missing(failed.group(0)[6:] if failed else "the power session did not finish")
    block_text = text.split("\nBLOCK\n", 1)[1].split("\nPARTITION ", 1)[0]
    groups = group_table(block_text)
    result = {"internal": groups["Total"][0] * 1e3, "switching": groups["Total"][1] * 1e3,
              "leakage": groups["Total"][2] * 1e3, "total": groups["Total"][3] * 1e3,
              "clock": groups["Clock"][3] * 1e3, "macro": groups["Macro"][3] * 1e3, "partitions": {}}
    for part in text.split("\nMEMORY ", 1)[0].split("\nPARTITION ")[1:]:
        name = part.split(None, 1)[0]
        rows = instance_rows(part)
        if name not in rows:
            raise netlists.Missing(f"report_power -instances gave no row for {name}")
        result["partitions"][name] = rows[name][3] * 1e3
    missing = [name for name in PARTITIONS if name not in result["partitions"]]
    if missing:
        raise netlists.Missing(f"no power for {', '.join(missing)}")
    result["annotated"], result["pins"] = annotation(text)
    result["gated"] = gated_trees(text)
    result["memories"] = memory_rows(text)
    result["liberty"] = re.findall(r"^LIBERTY (\S+)$", text, flags=re.M)
    return result


def memory_rows(text):
    """Each memory cell's type and power in W, from the session's MEMORY lines and its MEMORIES report."""
    cells = dict(re.findall(r"^MEMORY (\S+) (\S+)$", text, flags=re.M))
    if "\nMEMORIES\n" not in text:
        raise netlists.Missing("the session did not report the memories")
    rows = {name.replace("\\", ""): row
            for name, row in instance_rows(text.split("\nMEMORIES\n", 1)[1].split("\nINSTANCES ", 1)[0]).items()}
    if not cells or set(rows) != set(cells):
        raise netlists.Missing(f"the session lists {len(cells)} memories and reports the power of {len(rows)}")
    return {name: (cells[name], rows[name]) for name in cells}


# NETLISTS AND MODELS
def write_netlist(level, source, work):
    """A netlist for simulation and power alike: a database is written without its cells that have no signal pin."""
    if source.endswith(".v"):
        if not os.path.isfile(source):
            raise netlists.Missing(f"{level}: {source} not found")
        print(f"read  {level}: {source}")
        return source
    if not os.path.isfile(source):
        raise netlists.Missing(f"{level}: {source} not found")
    output = os.path.join(work, f"{level}.v")
    stamp = f"{os.path.abspath(source)} {os.path.getmtime(source)} {os.path.getsize(source)}"
    if os.path.isfile(output) and os.path.isfile(output + ".source") and open(output + ".source").read() == stamp:
        print(f"read  {level}: {source}, written earlier as {output}")
        return output
    script = os.path.join(work, f"write_{level}.tcl")
    with open(script, "w") as handle:
        handle.write(f"read_db {{{source}}}\n")
        handle.write("set empty {}\n")
        handle.write("foreach library [[ord::get_db] getLibs] {\n"
                     "  foreach master [$library getMasters] {\n"
                     "    set signals [lsearch -all -inline -not -regexp [lmap term [$master getMTerms] "
                     "{$term getSigType}] {POWER|GROUND}]\n"
                     "    if {[llength $signals] == 0} { lappend empty [$master getName] }\n"
                     "  }\n}\n")
        handle.write(f"write_verilog -remove_cells $empty {{{output}}}\n")
    netlists.run(["openroad", "-no_init", "-no_splash", "-exit", script], os.path.join(work, f"write_{level}.log"), 900)
    open(output + ".source", "w").write(stamp)
    print(f"read  {level}: {source}, written as {output}")
    return output


def verilator_models(work):
    """The kit models for Verilator: every cell reads its inputs directly.

    The timing checks of the cell models drive delayed copies of the inputs (delayed_D and so on), which Verilator
    leaves undriven, since it ignores specify blocks; the copies are renamed to the inputs themselves.
    """
    models = netlists.kit_models(work)
    cells = models[0]
    text = open(cells).read()
    text, count = re.subn(r"^\s*wire\s+delayed_\w+(\s*,\s*delayed_\w+)*\s*;\s*$", "", text, flags=re.M)
    text, renamed = re.subn(r"\bdelayed_(\w+)", r"\1", text)
    if count == 0 or renamed == 0:
        raise netlists.Missing(f"no delayed input copies found in {cells}")
    output = os.path.join(work, "models", "sg13g2_stdcell_verilator.v")
    netlists.write_changed(output, text)
    return [output] + models[1:]


# SIMULATION
def compile_bench(work, name, sources, top, defines, jobs):
    folder = os.path.join(work, f"obj_{name}")
    # Verilator leaves names with a leading underscore out of its trace unless told, and Yosys names most cells so.
    command = ["verilator", "--timing", "--timescale", "1ns/1ps", "--trace-saif", "--trace-underscore",
               "-Wno-fatal", "-Wno-lint",
               "-Wno-style", "-Wno-MODDUP", "-Wno-TIMESCALEMOD", "-Wno-SPECIFYIGN", "-Wno-ZERODLY",
               "--x-initial", "unique", "--x-assign", "unique", "--Mdir", folder, "--cc", "--main", "--exe",
               "--build", "-j", str(jobs), "--top-module", top, "-o", "bench"]
    command += [f"-D{define}" for define in defines] + sources
    binary = os.path.join(folder, "bench")

    # A bench is built again only when its command or a source has changed, since a build takes many minutes.
    stamp = " ".join(command) + "".join(f"\n{path} {os.path.getmtime(path)} {os.path.getsize(path)}"
                                        for path in sources)
    stamp_file = os.path.join(work, f"build_{name}.source")
    if os.path.isfile(binary) and os.path.isfile(stamp_file) and open(stamp_file).read() == stamp:
        print(f"info  {name} bench built earlier from the same sources ({folder})")
        return binary
    if os.path.exists(stamp_file):
        os.remove(stamp_file)
    started = time.time()
    netlists.run(command, os.path.join(work, f"build_{name}.log"), 7200)
    open(stamp_file, "w").write(stamp)
    print(f"info  {name} bench built in {time.time() - started:.0f} s ({folder})")
    return binary


def case_stamp(folder):
    """Size and date of every file under the bench's case folder, which the bench reads at run time."""
    entries = []
    for root, _, files in os.walk(os.path.join(folder, "tests", "cases"), followlinks=True):
        for name in sorted(files):
            path = os.path.join(root, name)
            entries.append(f"{path} {os.path.getmtime(path)} {os.path.getsize(path)}")
    return " ".join(sorted(entries))


def simulate(binary, log, plusargs, cwd):
    """Output and seconds of one run; a run of the same bench binary with the same arguments and cases is reused."""
    command = [binary, "+verilator+seed+1"] + plusargs
    stamp = f"{os.path.getmtime(binary)} {' '.join(command)} {case_stamp(cwd)}"
    done = log + ".done"
    if os.path.isfile(done) and os.path.isfile(log):
        recorded, _, seconds = open(done).read().rpartition(" seconds ")
        if recorded == stamp:
            print(f"info  {os.path.basename(log)}: the same run made earlier is reused ({log})")
            return open(log).read(), float(seconds)
    if os.path.exists(done):
        os.remove(done)
    started = time.time()
    text = netlists.run(command, log, 7200, cwd=cwd)
    open(done, "w").write(f"{stamp} seconds {time.time() - started:.1f}")
    return text, time.time() - started


def idle_case(folder):
    """A bench case of its own: reset, then clocks only, with no register access and no event."""
    cases = os.path.join(folder, "tests", "cases")
    os.makedirs(os.path.join(cases, "power_idle"), exist_ok=True)
    for name in ("common", "workload", "bist"):
        link = os.path.join(cases, name)
        if os.path.islink(link):
            os.remove(link)
        os.symlink(os.path.join(netlists.ROOT, "tests", "cases", name), link)
    # The files are written only when they change, since their dates are part of each run's stamp.
    files = {"commands.hex": "// Written by scripts/signoff/power_modes.py.\n"
                             f"7f{1000:06x}{12500:016x}\n21{IDLE_WAIT_CYCLES:06x}{0:016x}\nff{0:06x}{0:016x}\n",
             "images.hex": f"// Written by scripts/signoff/power_modes.py.\nff{0:014x}\n"}
    for name, text in files.items():
        path = os.path.join(cases, "power_idle", name)
        if not os.path.isfile(path) or open(path).read() != text:
            open(path, "w").write(text)


def chain_lengths(sources, models):
    """Each scan chain's length as scan_shift.py traces it, with its inversion."""
    import scan_shift
    modules = {level: scan_shift.Module(sources[level], level) for level in netlists.LEVELS}
    outputs = scan_shift.output_pins(models)
    outputs["dep_partition"] = {bit.split("[")[0] for bit in modules["dep_partition"].outputs}
    lengths = {}
    for level, count in (("dep_partition", 4), ("chofu_dep", 20)):
        module = modules[level]
        module.index_loads()
        lengths[level] = {}
        for chain in range(count):
            length, inverted, error = scan_shift.trace(module, chain, lengths.get("dep_partition"), set())
            if error:
                raise netlists.Missing(f"{level} chain {chain} {error}")
            lengths[level][chain] = (length, inverted)
    return lengths["chofu_dep"]


# POWER
def liberty_files():
    cells = os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms", "ihp-sg13g2", "lib",
                         f"sg13g2_stdcell_{CORNER}.lib")
    srams = [os.path.join(netlists.KIT, "sg13g2_sram", "lib", f"{name}_{CORNER}.lib") for name in netlists.SRAMS]
    return [cells] + srams


def liberty_without_access(work):
    """The Liberty files, each SRAM's as a run-time copy whose clock pins draw nothing."""
    cells, *srams = liberty_files()
    folder = os.path.join(work, "liberty")
    os.makedirs(folder, exist_ok=True)
    return [cells] + [sram_access.without_clock_energy(path, os.path.join(folder, os.path.basename(path)))
                      for path in srams]


def power(work, mode, sdc, saif, scope, sources, spefs, instances, liberty, label=""):
    environment = {
        "POWER_LIBERTY": " ".join(liberty),
        "POWER_TOP_NETLIST": sources["chofu_dep"],
        "POWER_PARTITION_NETLIST": sources["dep_partition"],
        "POWER_TOP_SPEF": spefs["chofu_dep"],
        "POWER_PARTITION_SPEF": spefs["dep_partition"],
        "POWER_SDC": os.path.join(netlists.ROOT, "constraints", "chofu_dep", f"{sdc}.sdc"),
        "POWER_SAIF": saif,
        "POWER_PINS": os.path.splitext(saif)[0] + "_pins.tcl",
        "POWER_SCOPE": scope,
        "POWER_INSTANCES": instances,
    }
    log = os.path.join(work, f"power_{mode}{label}.log")
    if shutil.which("sta") is None:
        raise netlists.Missing("sta is not on PATH")
    # Each session gets its settings through env, because the sessions run side by side.
    command = ["env"] + [f"{name}={value}" for name, value in environment.items()]
    command += ["sta", "-no_init", "-exit", os.path.join(netlists.HERE, "power_modes.tcl")]
    started = time.time()
    try:
        netlists.run(command, log, 7200, cwd=netlists.ROOT)
    except netlists.Missing as error:
        text = open(log).read() if os.path.isfile(log) else ""
        failed = re.search(r"^FAIL  .*$", text, flags=re.M)
        raise netlists.Missing(failed.group(0)[6:] if failed else str(error))
    return power_report(open(log).read()), time.time() - started


# SRAM ACCESSES
def with_counted_access(before, without, counted):
    """A mode's figures in mW with each SRAM's clock-pin energy taken from the run's counts.

    before and without are the sessions with the kit's SRAM Liberty and with the copy whose clock pins draw nothing;
    counted gives each SRAM's clock-pin mW from the counts. The copy must change nothing but those SRAMs' power.
    """
    if not without["liberty"] or sorted(without["liberty"]) == sorted(before["liberty"]):
        raise netlists.Missing("the session without the SRAM clock pins' energy read the same Liberty files")
    memories = before["memories"]
    for name, label in ((set(without["memories"]), "the session without clock-pin energy"), (set(counted), "the counts")):
        if name != set(memories):
            different = sorted(name ^ set(memories))
            raise netlists.Missing(f"{label} and the session differ in SRAMs: {', '.join(different[:4])}")
    risen = [name for name in memories if without["memories"][name][1][0] > memories[name][1][0] + 1e-9]
    if risen:
        raise netlists.Missing(f"the internal power of {len(risen)} SRAMs rises without their clock pins' energy, "
                               f"{risen[0]} first")
    removed = 1e3 * sum(memories[name][1][3] - without["memories"][name][1][3] for name in memories)
    # OpenSTA's total row differs from the sum of its groups by up to about 20 uW.
    for key, tolerance in (("macro", 0.01), ("total", 0.05)):
        if abs(before[key] - without[key] - removed) > tolerance:
            raise netlists.Missing(f"without the SRAM clock pins' energy the {key} falls by "
                                   f"{before[key] - without[key]:.3f} mW, the SRAMs' rows by {removed:.3f} mW")
    for key in ("switching", "leakage", "clock"):
        if abs(before[key] - without[key]) > 0.01:
            raise netlists.Missing(f"without the SRAM clock pins' energy the {key} power moved by "
                                   f"{without[key] - before[key]:+.3f} mW")
    rows, change = {}, {}
    for name, (kind, row) in without["memories"].items():
        internal = row[0] + 1e-3 * counted[name]
        rows[name] = (kind, (internal, row[1], row[2], row[3] - row[0] + internal))
        change[name] = 1e3 * (rows[name][1][3] - memories[name][1][3])
    after = dict(before, memories=rows, partitions=dict(before["partitions"]))
    for key in ("total", "internal", "macro"):
        after[key] = before[key] + sum(change.values())
    for partition in after["partitions"]:
        after["partitions"][partition] += sum(value for name, value in change.items()
                                              if name.startswith(partition + "/"))
    return after


def counted_access(mode, run, before, without, output, saif, period_ns, energies, work):
    """A mode's figures with the SRAM access energy counted from the run, and each SRAM's row of the table."""
    counts = sram_access.counts(output, "scan_shift_tb" if run == "shift" else "chofu_tb")
    memories = before["memories"]
    extra = sorted(set(counts) - set(memories))
    if extra:
        raise netlists.Missing(f"counts for cells that are no memory of the netlist: {', '.join(extra[:4])}")
    window_ns, activity = sram_access.pin_activity(saif, os.path.splitext(saif)[0] + "_pins.tcl", list(memories))
    faults, counted, rows = [], {}, []
    for name, (kind, row) in sorted(memories.items()):
        if kind not in energies:
            faults.append(f"{name}: {kind} has no clock-pin energies")
            continue
        if name not in counts:
            faults.append(f"{name}: no count in the run")
            continue
        faults += sram_access.check(name, counts[name], activity[name], window_ns, period_ns)
        if faults:
            continue
        counted[name] = sram_access.access_mw(counts[name], energies[kind], window_ns)
        opensta = 1e3 * (row[3] - without["memories"][name][1][3])
        independent = sram_access.independent_mw(activity[name], energies[kind], period_ns)
        rows.append((name, sram_access.summary(counts[name]), opensta, independent, counted[name]))
    if faults:
        raise netlists.Missing("; ".join(faults[:6]) + (f" ({len(faults)} faults)" if len(faults) > 6 else ""))
    after = with_counted_access(before, without, counted)

    table_file = os.path.join(work, f"sram_access_{mode}.txt")
    head = (f"{'SRAM':<44}{'reads':>8}{'writes':>8}{'both':>6}{'enabled':>9}{'unenabled':>10}{'edges':>8}"
            f"{'OpenSTA mW':>12}{'products mW':>13}{'counted mW':>12}")
    with open(table_file, "w") as handle:
        handle.write(f"{mode}: edges of each SRAM's clock in {window_ns:.0f} ns by the state of its enables, both "
                     "ports, and its clock pins' power\n" + head + "\n")
        for name, summary, opensta, independent, mine in rows:
            handle.write(f"{name:<44}" + "".join(f"{value:{width}d}" for value, width in
                                                 zip(summary, (8, 8, 6, 9, 10, 8)))
                         + f"{opensta:12.3f}{independent:13.3f}{mine:12.3f}\n")
    totals = [sum(row[1][index] for row in rows) for index in range(6)]
    opensta, independent, mine = (sum(row[index] for row in rows) for index in (2, 3, 4))
    print(f"info  {mode}: SRAM clock pins {opensta:.2f} mW as OpenSTA weighs the enables ({independent:.2f} mW as "
          f"products of the duties), {mine:.2f} mW from the counts: {totals[0]} reads, {totals[1]} writes, "
          f"{totals[2]} both, {totals[3]} enabled edges without access and {totals[4]} with WEN or REN but not MEN, "
          f"of {totals[5]} edges of {len(rows)} SRAMs")
    return after, rows


# REPORT
def signoff_figure(folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise netlists.Missing(f"{path} not found")
    value = json.load(open(path)).get("figures", {}).get("power_mw")
    if not isinstance(value, (int, float)):
        raise netlists.Missing(f"{path} has no figure power_mw")
    return float(value)


def instance_table(report, output, replaced=None):
    """The per-instance report of one mode as a table of leaf instances in W, with the rows given replaced."""
    rows = instance_rows(open(report).read())
    leaves = {name: row for name, row in rows.items() if name not in PARTITIONS}
    if not leaves:
        raise netlists.Missing(f"{report} holds no instance row")
    replaced = replaced or {}
    plain = {name.replace("\\", ""): name for name in leaves}
    missing = [name for name in replaced if name not in plain]
    if missing:
        raise netlists.Missing(f"{report} has no row for {', '.join(sorted(missing)[:4])}")
    for name, row in replaced.items():
        leaves[plain[name]] = row
    with open(output, "w") as handle:
        handle.write("instance\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
        for name, row in sorted(leaves.items()):
            handle.write(name.replace("\\", "") + "\t" + "\t".join(f"{value:.6e}" for value in row) + "\n")
    return len(leaves)


def table(results, windows):
    head = (f"{'mode':<15}{'window ns':>22}  {'run':<9}{'block':>9}{'internal':>9}{'switch':>9}{'leakage':>9}"
            f"{'clock':>9}{'macro':>9}{'u_part0':>9}" + "".join(f"{name:>9}" for name in PARTITIONS[1:]))
    print(head)
    print("-" * len(head))
    for mode, run, _ in MODES:
        if mode not in results:
            print(f"{mode:<15}{'not measured':>22}  {run:<9}")
            continue
        figure = results[mode]
        start, end = windows[mode]
        print(f"{mode:<15}{f'{start:.0f}-{end:.0f}':>22}  {run:<9}{figure['total']:9.2f}{figure['internal']:9.2f}"
              f"{figure['switching']:9.2f}{figure['leakage']:9.3f}{figure['clock']:9.2f}{figure['macro']:9.2f}"
              + "".join(f"{figure['partitions'][name]:9.2f}" for name in PARTITIONS))
    print("(mW at slow_1p08V_125C; partition columns are each instance's whole power)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    netlists.level_arguments(parser)
    parser.add_argument("--top-spef", default=os.path.join(netlists.ROOT, "build", "signoff", "chofu_dep", "parasitics",
                                                           f"{CORNER}.spef"))
    parser.add_argument("--partition-spef", default=os.path.join(netlists.ROOT, "build", "signoff", "dep_partition",
                                                                 "parasitics", f"{CORNER}.spef"))
    parser.add_argument("--top-signoff", default=os.path.join(netlists.ROOT, "build", "signoff", "chofu_dep"))
    parser.add_argument("--partition-signoff", default=os.path.join(netlists.ROOT, "build", "signoff", "dep_partition"))
    parser.add_argument("--jobs", type=int, default=8, help="simulations, power sessions and compile jobs at once")
    parser.add_argument("--runs-only", action="store_true",
                        help="build the benches and make the runs, which a later invocation reuses, and stop "
                             "before the power, which needs the sign-off runs' parasitics")
    arguments = parser.parse_args()
    for level in netlists.LEVELS:
        default = os.path.join(netlists.results(level), "6_final.odb")
        if getattr(arguments, level) == netlists.final_netlist(level) and os.path.isfile(default):
            setattr(arguments, level, default)
    tally = netlists.Tally("power_modes")
    work = netlists.work_folder("power_modes")
    if not arguments.runs_only:
        for name in ("worst_mode", "instances_worst.tsv"):
            if os.path.exists(os.path.join(work, name)):
                os.remove(os.path.join(work, name))
    spefs = {"chofu_dep": arguments.top_spef, "dep_partition": arguments.partition_spef}

    # INPUTS
    try:
        if not arguments.runs_only:
            for level, spef in spefs.items():
                if not os.path.isfile(spef):
                    raise netlists.Missing(f"{level}: SPEF {spef} not found")
            references = {"block": signoff_figure(arguments.top_signoff),
                          "partition": signoff_figure(arguments.partition_signoff)}
        sources = {level: write_netlist(level, getattr(arguments, level), work) for level in netlists.LEVELS}
        models = verilator_models(work)
        lengths = chain_lengths(sources, models)
    except netlists.Missing as error:
        tally.check(False, str(error))
        tally.finish()
    if not arguments.runs_only:
        print(f"read  {spefs['chofu_dep']}, and {spefs['dep_partition']} at each partition instance")
    longest = max(length for length, _ in lengths.values())
    print(f"info  scan chains of the top: {len(lengths)}, the longest {longest} flops")

    # BENCHES
    design = [sources["chofu_dep"], sources["dep_partition"]] + models
    window_file = os.path.join(netlists.HERE, "power_window.sv")
    shift_plusargs = [f"+bits={SHIFT_BITS}"]
    for chain, (length, inverted) in lengths.items():
        shift_plusargs += [f"+length{chain}={length}", f"+invert{chain}={int(inverted)}"]
    bench_folder = os.path.join(work, "bench")
    idle_case(bench_folder)
    try:
        with concurrent.futures.ThreadPoolExecutor(2) as pool:
            workload_build = pool.submit(compile_bench, work, "chofu_tb",
                                         [os.path.join(netlists.ROOT, "tb", "chofu_tb.sv"), window_file] + design,
                                         "chofu_tb", ["FUNCTIONAL"], max(1, arguments.jobs // 2))
            shift_build = pool.submit(compile_bench, work, "scan_shift_tb",
                                      [os.path.join(netlists.HERE, "scan_shift_tb.sv"), window_file] + design,
                                      "scan_shift_tb", ["FUNCTIONAL", "POWER_SHIFT"], max(1, arguments.jobs // 2))
            binaries = {"workload": workload_build.result(), "shift": shift_build.result()}
    except netlists.Missing as error:
        tally.check(False, f"bench build: {error}")
        tally.finish()
    binaries["bist"] = binaries["idle"] = binaries["workload"]
    plusargs = {"workload": ["+test=workload"], "bist": ["+test=bist"], "idle": ["+test=power_idle"],
                "shift": shift_plusargs}

    # RUNS
    # The workload and shift runs go once in full, for their own checks and the bench's figures, and every mode
    # has a run of its own that dumps its window and ends there. The workload bench finds its windows itself.
    saifs, started = {}, {}
    with concurrent.futures.ThreadPoolExecutor(arguments.jobs) as pool:
        # Full runs are keyed apart from the window runs, since the shift run and the shift mode share a name.
        jobs = {f"full {run}": pool.submit(simulate, binaries[run], os.path.join(work, f"run_{run}.log"),
                                           plusargs[run], bench_folder) for run in ("workload", "shift")}
        for mode, run, _ in MODES:
            saifs[mode] = os.path.join(work, f"{mode}.saif")
            if os.path.exists(saifs[mode]):
                os.remove(saifs[mode])
            if not os.path.isfile(saifs[mode] + ".raw"):
                log = os.path.join(work, f"dump_{mode}.log.done")
                if os.path.exists(log):
                    os.remove(log)
            dump = [f"+power_saif={saifs[mode]}.raw"]
            if run == "shift":
                start, end = shift_window(longest)
                dump += [f"+power_from_ns={start}", f"+power_to_ns={end}"]
            else:
                dump += [f"+power_window={mode}", f"+power_frame={POWER_FRAME}"]
            jobs[mode] = pool.submit(simulate, binaries[run], os.path.join(work, f"dump_{mode}.log"),
                                     plusargs[run] + dump, bench_folder)
    outputs, seconds = {}, {}
    for name, job in jobs.items():
        try:
            outputs[name], seconds[name] = job.result()
        except netlists.Missing as error:
            tally.check(False, f"{name} run: {error}")

    # CHECK RUNS
    marked = {}
    if "full workload" in outputs:
        text = outputs["full workload"]
        tally.check("BENCH PASS" in text, f"workload run on the final netlists ended with BENCH PASS "
                                          f"({seconds['full workload']:.0f} s)")
        try:
            marked = workload_windows(marks(text), figures(text), POWER_FRAME)
        except netlists.Missing as error:
            tally.check(False, f"workload run: {error}")
    if "full shift" in outputs:
        text = outputs["full shift"]
        wrong = [line for line in text.splitlines() if re.match(r"CHAIN \d+ .* MISMATCHES [1-9]", line)]
        chains = len(re.findall(r"^CHAIN \d+ ", text, flags=re.M))
        tally.check("BENCH DONE" in text and chains == len(lengths) and not wrong,
                    f"shift run: {chains - len(wrong)} of {len(lengths)} chains shifted their pattern "
                    f"({seconds['full shift']:.0f} s)")

    # ACTIVITY
    windows, scopes = {}, {}
    for mode, run, _ in MODES:
        if mode not in outputs:
            continue
        try:
            windows[mode] = dump_window(outputs[mode])
            scopes[mode] = window_saif(saifs[mode] + ".raw", saifs[mode],
                                       os.path.join(work, f"{mode}_pins.tcl"), *windows[mode])
        except netlists.Missing as error:
            tally.check(False, f"{mode}: {error}")
            continue
        start, end = windows[mode]
        tally.check(True, f"{mode}: activity of {start:.0f}-{end:.0f} ns of the {run} run written to {saifs[mode]} "
                          f"({seconds[mode]:.0f} s)")
        # The clock network takes its activity from the SDC, so the run must keep the mode's periods.
        sdc = dict((name, constraints) for name, _, constraints in MODES)[mode]
        try:
            ran, stated = clock_periods(saifs[mode]), sdc_periods(sdc)
        except netlists.Missing as error:
            tally.check(False, f"{mode}: {error}")
            continue
        tally.check(all(abs(ran[port] / stated[port] - 1.0) <= PERIOD_TOLERANCE for port in ran),
                    f"{mode}: the run's clocks " + ", ".join(f"{port} {ran[port]:.3f} ns" for port in ran)
                    + f" against {sdc}.sdc's " + ", ".join(f"{stated[port]:.3f}" for port in ran))
        if mode in marked:
            agree = all(abs(mine - theirs) <= WINDOW_TOLERANCE_NS for mine, theirs in zip(windows[mode], marked[mode]))
            tally.check(agree, f"{mode}: the window is the one the full workload run marks "
                               f"({marked[mode][0]:.0f}-{marked[mode][1]:.0f} ns"
                               + (", the bench's FIGURE bp_start_ns and bp_end_ns)" if mode == "backprojection"
                                  else ")"))

    if arguments.runs_only:
        print("not run: the power of each mode, which a later invocation takes from these runs")
        tally.finish()

    # POWER
    # Each mode has a second session in which the SRAMs' clock pins draw nothing, for the counted access energy.
    results, without, sta_seconds = {}, {}, {}
    try:
        plain_liberty, access_liberty = liberty_files(), liberty_without_access(work)
    except (netlists.Missing, OSError, ValueError) as error:
        tally.check(False, f"SRAM Liberty without clock-pin energy: {error}")
        tally.finish()
    with concurrent.futures.ThreadPoolExecutor(max(1, min(arguments.jobs, 2 * len(MODES)))) as pool:
        jobs = {mode: pool.submit(power, work, mode, sdc, saifs[mode], scopes[mode], sources, spefs,
                                  os.path.join(work, f"instances_{mode}.txt"), plain_liberty)
                for mode, _, sdc in MODES if mode in scopes}
        access_jobs = {mode: pool.submit(power, work, mode, sdc, saifs[mode], scopes[mode], sources, spefs, "",
                                         access_liberty, "_without_sram_clock")
                       for mode, _, sdc in MODES if mode in scopes}
    for mode, job in access_jobs.items():
        try:
            without[mode], _ = job.result()
        except netlists.Missing as error:
            tally.check(False, f"{mode}: power without the SRAM clock pins: {error}")
    for mode, job in jobs.items():
        try:
            results[mode], sta_seconds[mode] = job.result()
        except netlists.Missing as error:
            tally.check(False, f"{mode}: power: {error}")
            continue
        figure = results[mode]
        share = 100.0 * figure["annotated"] / figure["pins"]
        tally.check(share >= MIN_ANNOTATED_PCT, f"{mode}: {share:.1f}% of {figure['pins']} pins have activity from "
                                                f"the run (at least {MIN_ANNOTATED_PCT:.1f}%)")
        tally.check(*gated_check(mode, figure["gated"]))
    for mode, _, _ in MODES:
        if mode not in results:
            tally.check(False, f"{mode}: no power figure")

    # SRAM ACCESSES
    counted = {}
    try:
        energies = {name: {port: sram_access.state_energies(groups) for port, groups in
                           sram_access.clock_energies(path).items()}
                    for name, path in zip(netlists.SRAMS, plain_liberty[1:])}
    except netlists.Missing as error:
        tally.check(False, f"SRAM clock-pin energies: {error}")
        energies = None
    for mode, run, sdc in MODES:
        if energies is None or mode not in results or mode not in without:
            continue
        try:
            counted[mode], rows = counted_access(mode, run, results[mode], without[mode], outputs[mode], saifs[mode],
                                                 sdc_periods(sdc)["clk"], energies, work)
        except netlists.Missing as error:
            tally.check(False, f"{mode}: SRAM access counts: {error}")
            continue
        tally.check(True, f"{mode}: the access counts of all {len(rows)} SRAMs agree with the SAIF "
                          f"(per-SRAM table {os.path.join(work, f'sram_access_{mode}.txt')})")
    for mode, _, _ in MODES:
        if mode in results and mode not in counted:
            tally.check(False, f"{mode}: no power with the SRAM accesses counted from the run")

    # TABLE
    print()
    print("SRAM access energy as OpenSTA weighs the enables' duties, each as if independent:")
    table(results, windows)
    print()
    print("SRAM access energy counted from the run (the block's power):")
    table(counted, windows)
    print()
    for mode, _, _ in MODES:
        if mode in results:
            print(f"info  {mode}: activity run {seconds.get(mode, 0):.0f} s, power session {sta_seconds[mode]:.0f} s")

    # AGAINST SIGN-OFF
    # Sign-off counts each partition at its own run's figure, so the top without its partitions and the
    # partitions one by one are compared.
    if "backprojection" in results:
        own = results["backprojection"]
        own_top = own["total"] - sum(own["partitions"].values())
        signoff_top = references["block"] - len(PARTITIONS) * references["partition"]
        difference = 100.0 * (own_top - signoff_top) / signoff_top
        tally.check(abs(difference) <= AGREEMENT_PCT,
                    f"backprojection with OpenSTA's weighting of the SRAM enables, top without its partitions: "
                    f"{own_top:.2f} mW against sign-off's "
                    f"{signoff_top:.2f} mW ({difference:+.1f}%, at most {AGREEMENT_PCT:.0f}%)")
        nearest = min(PARTITIONS, key=lambda name: abs(own["partitions"][name] - references["partition"]))
        difference = 100.0 * (own["partitions"][nearest] - references["partition"]) / references["partition"]
        tally.check(abs(difference) <= AGREEMENT_PCT,
                    f"backprojection, partition: {nearest} {own['partitions'][nearest]:.2f} mW against the "
                    f"partition's sign-off run {references['partition']:.2f} mW ({difference:+.1f}%, at most "
                    f"{AGREEMENT_PCT:.0f}%); the four read "
                    + ", ".join(f"{own['partitions'][name]:.2f}" for name in PARTITIONS))
        block_like = own_top + len(PARTITIONS) * references["partition"]
        print(f"info  backprojection block {own['total']:.2f} mW; with each partition at sign-off's own "
              f"{references['partition']:.2f} mW, as sign-off counts it, {block_like:.2f} mW against "
              f"{references['block']:.2f} mW")
    if len(counted) == len(MODES):
        worst = max(counted, key=lambda mode: counted[mode]["total"])
        own = counted["backprojection"]
        margin = 100.0 * (counted[worst]["total"] / own["total"] - 1.0)
        print(f"info  worst mode: {worst}, {counted[worst]['total']:.2f} mW, {margin:+.1f}% against backprojection")
        print("info  against backprojection: " + ", ".join(
            f"{mode} {100.0 * (counted[mode]['total'] / own['total'] - 1.0):+.1f}%"
            for mode in sorted(counted, key=lambda name: -counted[name]["total"]) if mode != "backprojection"))
        try:
            output = os.path.join(work, "instances_worst.tsv")
            replaced = {name: row for name, (_, row) in counted[worst]["memories"].items()}
            count = instance_table(os.path.join(work, f"instances_{worst}.txt"), output, replaced)
            open(os.path.join(work, "worst_mode"), "w").write(worst + "\n")
            tally.check(True, f"per-instance power of {worst} written to {output} ({count} instances, the "
                              f"{len(replaced)} SRAMs' with their counted access energy)")
        except netlists.Missing as error:
            tally.check(False, f"per-instance power of {worst}: {error}")
    print("not counted: glitches, since the runs have no cell delays; the partitions' own clock and macro groups, "
          "which report_power -instances does not split. The SRAMs' other input pins keep OpenSTA's internal power, "
          "which weighs each toggle's energy by MEN's duty")
    tally.finish()


if __name__ == "__main__":
    netlists.guarded(main)
