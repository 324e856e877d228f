"""Estimate of what the power clock gates save in each mode, each part from the data that supports it.

- Register clock pins: release 1.2's per-register clock-pin power (the power breakdown's work folder, which has it
  for deposition and idle; other modes take deposition's) in the cycles where the register's gate is closed, with
  each partition's and each link's own duty from the gate duty bench.
- Partition clock tree: release 1.2's root tree against the tree of the clock tree synthesis run on the new RTL
  (the tree cells file of scripts/cts_port_figures.tcl), each new cell at the mean power of release 1.2's running
  tree cells of its master, times the duty of the gate above it. Subtrees of release 1.2's own gates, other than
  the backprojection engine's, stand on both sides alike and are left out.
- Gate cells: each new sg13g2_slgcp_1 from the Liberty, its CLK internal energy in every cycle, its GCLK energy in
  open cycles, its GATE energy at each enable change, its CLK pin load charged in every cycle, and its leakage.
- Hold cells: the hold cells that the new run adds over release 1.2's run, at the mean power of release 1.2's hold
  cells in the partition.
The top's clock tree has no run on the new RTL, so no top tree share is counted.
"""
import argparse
import collections
import os
import re
import sys

TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}
GATE_CELL = "sg13g2_slgcp_1"
NEW_PARTITION_GATES = ["core", "pipe0", "pipe1", "pipe2", "pipe3", "count0", "count1", "count2", "count3",
                       "conv_step", "bp_step"]
NEW_LINK_GATES = ["link_bus", "link_sum_spine", "link_sum_port", "link_rdata", "sender_port", "sender_spine"]
NEW_TOP_GATES = ["slot0", "slot1", "slot2", "slot3", "readout_tdata", "cfg_access", "psum_pixel"]
# Release 1.2's gates whose subtrees the estimate leaves as they were
KEPT_GATES = re.compile(r"u_conv[./]u_engine_gate|u_store_gate|u_regs_gate|u_dout_gate")
SLEW_NS = 0.1
LOAD_PF = 0.0234


def parse_netlist(path):
    text = open(path).read()
    body = text[text.index(");", text.index("module")) + 2:]
    insts = {}
    for stmt in body.split(";"):
        match = re.match(r"\s*((?:sg13g2_|RM_|dep_partition)\S*)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", stmt, re.S)
        if match:
            conns = {pin.group(1): pin.group(2).strip().lstrip("\\")
                     for pin in re.finditer(r"\.(\w+)\(\s*(\\\S+ |[^\s()]+)\s*\)", match.group(3))}
            insts[match.group(2).lstrip("\\")] = (match.group(1), conns)
    if not insts:
        sys.exit(f"FAIL: no instance read from {path}")
    return insts


def parse_power(path, prefix):
    power = {}
    for line in open(path):
        fields = line.split()
        if len(fields) != 5 or not re.match(r"[\d.]+e[-+]\d+$", fields[3]):
            continue
        name = fields[4].replace("\\", "")
        if prefix:
            if name.startswith(prefix):
                power[name[len(prefix):]] = float(fields[3])
        elif not re.match(r"u_part\d/", name):
            power[name] = float(fields[3])
    if not power:
        sys.exit(f"FAIL: no instance power read from {path} for {prefix or 'the top'}")
    return power


def mode_total(path):
    for line in open(path):
        fields = line.split()
        if fields[:1] == ["Total"] and len(fields) == 6:
            return float(fields[4])
    sys.exit(f"FAIL: no Total line in {path}")


def clock_tree(insts, root):
    loads = collections.defaultdict(list)
    for name, (cell, conns) in insts.items():
        for pin, net in conns.items():
            if pin not in OUTPUT_PINS and not pin.startswith("A_DOUT"):
                loads[net].append((name, pin))
    cells, sinks = {}, {}
    stack, seen = [root], set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        for name, pin in loads.get(net, []):
            cell, conns = insts[name]
            if TREE_CELL.match(cell) and pin == "A":
                out = conns.get("X") or conns.get("Y")
                cells[name] = cell
                if out:
                    stack.append(out)
            else:
                sinks[name] = (pin, cell)
    return cells, sinks


def partition_group(name):
    """The power gate that a release 1.2 partition register sits behind in the new RTL, or free."""
    match = re.match(r"u_deposit/(queue_first_q|queue_second_q|read_entry_q|update_entry_q|forward_entry_q)\[(\d+)\]", name)
    if match:
        return f"pipe{int(match.group(2)) // 12}"
    match = re.match(r"u_deposit/forward_count_q\[(\d+)\]", name)
    if match:
        return f"count{int(match.group(1)) // 16}"
    if re.match(r"u_deposit/(queue_count_q|read_valid_q|forward_valid_q|bank_wen)"
                r"|u_ctrl\.(state_q|frame_pending_q|clear_addr)|u_bin_fifo\.(count_q|write_ptr_q|read_ptr_q)", name):
        return "core"
    if re.match(r"u_conv/(step_q|active_q)", name):
        return "conv_step"
    if re.match(r"u_backproj/(step_q|active_q)", name):
        return "bp_step"
    if re.match(r"u_backproj/(sample_valid_q|stage_valid_q|accum_q)", name):
        return "bp_engine"
    return "free"


def top_group(name):
    """The power gate of a release 1.2 top register, with its link, or free."""
    match = re.match(r"g_link\[(\d)\]\.u_link\.(cfg_spine_q|reg_rdata|sum_data|psum_spine_q)", name)
    if match:
        group = {"cfg_spine_q": "link_bus", "reg_rdata": "link_rdata", "sum_data": "link_sum_port",
                 "psum_spine_q": "link_sum_spine"}[match.group(2)]
        return f"g_link[{match.group(1)}].{group}"
    match = re.match(r"g_link\[(\d)\]\.u_sender\.(port_data_q|bin_data)", name)
    if match:
        return f"g_link[{match.group(1)}]." + ("sender_port" if match.group(2) == "port_data_q" else "sender_spine")
    match = re.match(r"u_img_readout\.slot_q\[(\d)\]", name)
    if match:
        return f"slot{match.group(1)}"
    if name.startswith("u_img_readout.img_tdata"):
        return "readout_tdata"
    if re.match(r"u_cfg_regs\.(state_q|done_err|done_rdata|tbl_req|tof_scale|part_write|part_addr|part_wdata|rdata_q)", name):
        return "cfg_access"
    if re.match(r"u_psum_adder\.(next_index_q|pixel_index|pixel_value)", name):
        return "psum_pixel"
    return "free"


def new_tree_group(gate):
    """The duty name of the gate above a tree cell of the new partition, None for a kept release 1.2 gate."""
    if gate == "free":
        return "free"
    if KEPT_GATES.search(gate):
        return None
    for pattern, group in ((r"u_core_gate", "core"), (r"g_pipe\[(\d)\]\.u_pipe_gate", "pipe"),
                           (r"g_pipe\[(\d)\]\.u_count_gate", "count"), (r"u_conv[./]u_step_gate", "conv_step"),
                           (r"u_backproj[./]u_step_gate", "bp_step"), (r"u_backproj[./]u_engine_gate", "bp_engine")):
        match = re.search(pattern, gate)
        if match:
            return group + (match.group(1) if match.groups() else "")
    sys.exit(f"FAIL: tree cells file: no duty for the gate {gate}")


def read_duty(mode, path):
    """{gate: (open share, enable changes per cycle)} of the mode's window."""
    duty = {}
    for line in open(path):
        fields = line.split()
        if fields[:2] == ["DUTY", mode] and len(fields) == 6 and int(fields[5]) > 0:
            cycles = int(fields[5])
            duty[fields[2]] = (int(fields[3]) / cycles, int(fields[4]) / cycles)
    if not duty:
        sys.exit(f"FAIL: no {mode} window in {path}")
    return duty


def liberty_gate(path):
    """Energies in pJ of sg13g2_slgcp_1 (CLK per cycle, GCLK per open cycle, GATE per change), CLK pin
    capacitance in pF, leakage in W and the supply in V."""
    text = open(path).read()
    voltage = float(re.search(r"nom_voltage\s*:\s*([\d.]+)", text).group(1))
    start = text.index(f"cell ({GATE_CELL})")
    cell = text[start:text.index("\n  cell (", start + 10)]
    leakage = float(re.search(r"cell_leakage_power\s*:\s*([\d.]+)", cell).group(1)) * 1e-12
    pins = {}
    for match in re.finditer(r"\n    pin \((\w+)\) \{", cell):
        pins[match.group(1)] = match.start()
    order = sorted(pins.items(), key=lambda item: item[1])
    energies = {}
    capacitance = None
    for index, (pin, begin) in enumerate(order):
        end = order[index + 1][1] if index + 1 < len(order) else len(cell)
        block = cell[begin:end]
        if pin == "CLK":
            capacitance = float(re.search(r"\n      capacitance\s*:\s*([\d.]+)", block).group(1))
        for group in re.finditer(r"internal_power \(\) \{(.*?)\n      \}", block, re.S):
            body = group.group(1)
            if re.search(r'when\s*:\s*"', body) and pin != "GATE":
                continue
            total = 0.0
            for kind in ("rise_power", "fall_power"):
                table = re.search(kind + r' \(\w+\) \{\s*index_1 \("([^"]*)"\);(?:\s*index_2 \("([^"]*)"\);)?'
                                  r'\s*values \((.*?)\);', body, re.S)
                if not table:
                    sys.exit(f"FAIL: {path}: no {kind} table on {GATE_CELL} pin {pin}")
                slews = [float(value) for value in table.group(1).split(",")]
                values = [float(value) for value in re.findall(r"[-\d.eE+]+", table.group(3))]
                slew = min(range(len(slews)), key=lambda i: abs(slews[i] - SLEW_NS))
                if table.group(2):
                    loads = [float(value) for value in table.group(2).split(",")]
                    load = min(range(len(loads)), key=lambda i: abs(loads[i] - LOAD_PF))
                    total += values[slew * len(loads) + load]
                else:
                    total += values[slew]
            # A group on GATE with a condition and one without cover the same changes; keep the larger.
            energies[pin] = max(energies.get(pin, 0.0), total)
    if capacitance is None or not {"CLK", "GCLK", "GATE"} <= set(energies):
        sys.exit(f"FAIL: {path}: {GATE_CELL} lacks CLK capacitance or CLK, GCLK or GATE internal power")
    return {"clk": energies["CLK"], "gclk": energies["GCLK"], "gate": energies["GATE"] / 2,
            "cap": capacitance, "leakage": leakage, "voltage": voltage}


def gate_cells_power(gate, duty, names, period_ns):
    """Watts of the named new gates in a mode, each at its own duty."""
    frequency = 1e9 / period_ns
    power = 0.0
    for name in names:
        share, changes = duty[name]
        energy = gate["clk"] + share * gate["gclk"] + changes * gate["gate"]
        power += energy * 1e-12 * frequency + gate["cap"] * 1e-12 * gate["voltage"] ** 2 * frequency + gate["leakage"]
    return power


def read_tree(path):
    cells = []
    for line in open(path):
        fields = line.split()
        if len(fields) != 3:
            sys.exit(f"FAIL: {path}: unparsed line {line.strip()}")
        cells.append([field.replace("\\", "") for field in fields])
    if not cells:
        sys.exit(f"FAIL: {path}: no tree cell")
    return cells


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True, help="release 1.2's power breakdown work folder (power_modes)")
    parser.add_argument("--liberty", required=True, help="standard cells at the power corner")
    parser.add_argument("--tree", required=True, help="tree cells of the new partition's clock tree run")
    parser.add_argument("--hold", required=True, nargs=2, type=int, metavar=("NEW", "RELEASE"),
                        help="hold cells in the new partition's and in release 1.2's clock tree runs")
    parser.add_argument("runs", nargs="+", metavar="MODE=LOG",
                        help="each mode with the gate duty bench's log of its run, or - where every gate is open")
    args = parser.parse_args()
    runs = dict(run.split("=", 1) for run in args.runs)
    gate = liberty_gate(args.liberty)
    print(f"{GATE_CELL}: CLK {gate['clk']:.4f} pJ a cycle, GCLK {gate['gclk']:.4f} pJ an open cycle, GATE "
          f"{gate['gate']:.4f} pJ a change, CLK pin {gate['cap'] * 1e3:.2f} fF, leakage {gate['leakage'] * 1e9:.2f} nW, "
          f"{gate['voltage']} V")
    partition = parse_netlist(os.path.join(args.work, "dep_partition.v"))
    top = parse_netlist(os.path.join(args.work, "chofu_dep.v"))
    new_tree = read_tree(args.tree)
    engine = next((conns["GCLK"] for name, (cell, conns) in partition.items()
                   if cell == GATE_CELL and re.search(r"u_backproj[./]u_engine_gate", name)), None)
    if engine is None:
        sys.exit("FAIL: no backprojection engine gate in release 1.2's partition netlist")
    free_cells, partition_sinks = clock_tree(partition, "clk")
    engine_cells, _ = clock_tree(partition, engine)
    holds = [name for name, (cell, _) in partition.items() if cell.startswith("sg13g2_dlygate")]
    _, top_sinks = clock_tree(top, "clk")

    stand_ins = {}
    for mode, log in runs.items():
        # '-' for a mode in which every gate is open (scan shift)
        duty = read_duty(mode, log) if log != "-" else collections.defaultdict(lambda: (1.0, 0.0))
        instances_file = os.path.join(args.work, f"instances_{mode}.txt")
        registers = os.path.join(args.work, f"breakdown_{mode}_registers.txt")
        if not os.path.isfile(registers):
            registers = os.path.join(args.work, "breakdown_deposition_registers.txt")
        total = mode_total(os.path.join(args.work, f"power_{mode}.log"))
        period = 40.0 if mode == "shift" else 10.0
        figures = collections.OrderedDict((key, 0.0) for key in (
            "partition register clock pins", "top register clock pins", "partition clock tree",
            "new gate cells", "added hold cells"))

        # REGISTER CLOCK PINS
        for p in range(4):
            prefix = f"u_part{p}/"
            instances = parse_power(instances_file, prefix)
            clock_pins = parse_power(registers, prefix)
            for name, (pin, cell) in partition_sinks.items():
                group = partition_group(name)
                if group != "free":
                    power = clock_pins.get(name) if pin == "CLK" and "dfr" in cell else instances.get(name)
                    figures["partition register clock pins"] += (power or 0.0) * (1 - duty[f"u_part{p}.{group}"][0])
        instances = parse_power(instances_file, "")
        clock_pins = parse_power(registers, "")
        for name, (pin, cell) in top_sinks.items():
            group = top_group(name)
            if group != "free":
                power = clock_pins.get(name) if pin == "CLK" and "dfr" in cell else instances.get(name)
                figures["top register clock pins"] += (power or 0.0) * (1 - duty[group][0])

        # PARTITION CLOCK TREE
        for p in range(4):
            prefix = f"u_part{p}/"
            instances = parse_power(instances_file, prefix)
            running = collections.defaultdict(list)
            for name, cell in free_cells.items():
                running[cell].append(instances.get(name, 0.0))
            before = sum(instances.get(name, 0.0) for name in list(free_cells) + list(engine_cells))
            after = 0.0
            for name, master, above in new_tree:
                group = new_tree_group(above)
                if group is None:
                    continue
                stand_in = master
                if master not in running:
                    # The smallest running cell of the same kind, for a master that release 1.2's tree lacks
                    family = master.rsplit("_", 1)[0]
                    sizes = sorted((int(name.rsplit("_", 1)[1]), name) for name in running
                                   if name.rsplit("_", 1)[0] == family)
                    if not sizes:
                        sys.exit(f"FAIL: no running tree cell of {family} in release 1.2's partition")
                    stand_in = sizes[0][1]
                    stand_ins[master] = stand_in
                share = 1.0 if group == "free" else duty[f"u_part{p}.{group}"][0]
                after += sum(running[stand_in]) / len(running[stand_in]) * share
            figures["partition clock tree"] += before - after

        # GATE CELLS AND HOLD CELLS
        names = [f"u_part{p}.{name}" for p in range(4) for name in NEW_PARTITION_GATES]
        names += [f"g_link[{p}].{name}" for p in range(4) for name in NEW_LINK_GATES] + NEW_TOP_GATES
        figures["new gate cells"] = -gate_cells_power(gate, duty, names, period)
        instances = parse_power(instances_file, "u_part0/")
        hold_power = [instances[name] for name in holds if name in instances]
        if not hold_power:
            sys.exit("FAIL: no hold cell power in release 1.2's partition")
        figures["added hold cells"] = -4 * (args.hold[0] - args.hold[1]) * sum(hold_power) / len(hold_power)

        saved = sum(figures.values())
        print(f"{mode}: release 1.2 {total * 1e3:.2f} mW; " + ", ".join(
            f"{key} {value * 1e3:+.2f}" for key, value in figures.items())
            + f" mW saved; estimate {(total - saved) * 1e3:.2f} mW ({-saved / total * 100:+.1f}%); register clock pins"
            f" alone {-(figures['partition register clock pins'] + figures['top register clock pins']) / total * 100:+.1f}%")
    for master, stand_in in sorted(stand_ins.items()):
        count = sum(1 for _, name, _ in new_tree if name == master)
        print(f"note: {count} new tree cells of {master}, which release 1.2's tree lacks, counted as {stand_in}")


if __name__ == "__main__":
    main()
