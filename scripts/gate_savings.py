"""Estimate of what the power clock gates save in each mode, from the power breakdown's work folder.

The breakdown (scripts/power_breakdown.py) leaves in its work folder the final netlists of release 1.2, each
instance's power in each mode (instances_MODE.txt) and, for deposition and idle, each register's clock-pin power
(breakdown_MODE_registers.txt). The gate duty bench (tests/gating/gate_duty.sv) gives how often each new gate
is open in each mode's window. A register behind a new gate saves its clock-pin power in the cycles where the
gate is closed. A clock-tree cell of release 1.2 whose every sink moves behind one new gate, or in the
partition behind the core gate, saves its power in the same way; tree cells that drive any other sink are
counted as before, so the tree figure is a lower bound for the tree as built.
"""
import argparse
import collections
import os
import re
import sys

TREE_CELL = re.compile(r"sg13g2_(buf|inv|dlygate)")
OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "L_HI", "L_LO"}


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


def clock_tree(insts, root):
    loads = collections.defaultdict(list)
    for name, (cell, conns) in insts.items():
        for pin, net in conns.items():
            if pin not in OUTPUT_PINS and not pin.startswith("A_DOUT"):
                loads[net].append((name, pin))
    cells, sinks, children = {}, {}, collections.defaultdict(list)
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
                cells[name] = (net, out)
                children[net].append(("cell", name))
                if out:
                    stack.append(out)
            else:
                sinks[name] = (pin, cell)
                children[net].append(("sink", name))
    return cells, sinks, children


def partition_group(name):
    match = re.match(r"u_deposit/(queue_first_q|queue_second_q|read_entry_q|update_entry_q|forward_entry_q)\[(\d+)\]", name)
    if match:
        return f"pipe{int(match.group(2)) // 12}"
    match = re.match(r"u_deposit/forward_count_q\[(\d+)\]", name)
    if match:
        return f"count{int(match.group(1)) // 16}"
    if re.match(r"u_deposit/(queue_count_q|read_valid_q|forward_valid_q|bank_wen)|u_ctrl|u_view_regs/cfg_rvalid_q"
                r"|u_bin_fifo\.(count_q|write_ptr_q|read_ptr_q|bin_credit_q)", name):
        return "core"
    if name.startswith("u_view_regs/cfg_rdata_q"):
        return "read"
    if re.match(r"u_conv/(step_q|active_q)", name):
        return "conv_step"
    if re.match(r"u_backproj/(step_q|active_q)", name):
        return "bp_step"
    if re.match(r"u_backproj/(sample_valid_q|stage_valid_q|accum_q|psum_valid_q|psum_data_q)", name):
        return "bp_engine"
    if re.search(r"u_store_gate|u_regs_gate|u_engine_gate", name):
        return "core"
    return "free"


def top_group(name):
    match = re.match(r"g_link\[\d\]\.u_link\.(cfg_spine_q|reg_rdata|sum_data|psum_spine_q)", name)
    if match:
        return {"cfg_spine_q": "link_bus", "reg_rdata": "link_rdata", "sum_data": "link_sum_port",
                "psum_spine_q": "link_sum_spine"}[match.group(1)]
    match = re.match(r"g_link\[\d\]\.u_sender\.(port_data_q|bin_data)", name)
    if match:
        return "sender_port" if match.group(1) == "port_data_q" else "sender_spine"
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


def read_duty(mode, path):
    duty = {}
    for line in open(path):
        fields = line.split()
        if fields[:2] == ["DUTY", mode] and len(fields) == 5 and int(fields[4]) > 0:
            duty[fields[2]] = int(fields[3]) / int(fields[4])
    if not duty:
        sys.exit(f"FAIL: no {mode} window in {path}")
    return duty


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--work", required=True, help="the breakdown's work folder (power_modes)")
    parser.add_argument("runs", nargs="+", metavar="MODE=LOG", help="each mode with the gate duty bench's log of its run")
    args = parser.parse_args()
    runs = dict(run.split("=", 1) for run in args.runs)
    levels = (("partition", "dep_partition.v", partition_group, [f"u_part{p}/" for p in range(4)]),
              ("top", "chofu_dep.v", top_group, [""]))
    netlists = {level: parse_netlist(os.path.join(args.work, file)) for level, file, _, _ in levels}
    for mode, log in runs.items():
        duty = dict(read_duty(mode, log), free=1.0)
        registers = f"breakdown_{mode}_registers.txt"
        if not os.path.isfile(os.path.join(args.work, registers)):
            registers = "breakdown_deposition_registers.txt"
        figures = collections.defaultdict(float)
        by_group = collections.defaultdict(float)
        for level, _, group_of, prefixes in levels:
            cells, sinks, children = clock_tree(netlists[level], "clk")
            memo = {}

            def groups_below(net):
                if net not in memo:
                    memo[net] = frozenset()
                    found = set()
                    for kind, name in children.get(net, []):
                        if kind == "sink":
                            found.add(group_of(name))
                        elif cells[name][1]:
                            found |= groups_below(cells[name][1])
                    memo[net] = frozenset(found)
                return memo[net]

            for prefix in prefixes:
                instances = parse_power(os.path.join(args.work, f"instances_{mode}.txt"), prefix)
                clock_pins = parse_power(os.path.join(args.work, registers), prefix)
                for name, (pin, cell) in sinks.items():
                    group = group_of(name)
                    if group != "free":
                        power = clock_pins.get(name) if pin == "CLK" and "dfr" in cell else instances.get(name)
                        figures[f"{level} register clock pins"] += (power or 0.0) * (1 - duty[group])
                        by_group[group] += (power or 0.0) * (1 - duty[group])
                for name, (input_net, output_net) in cells.items():
                    groups = groups_below(output_net or input_net)
                    if len(groups) == 1:
                        group = next(iter(groups))
                    elif level == "partition" and "free" not in groups:
                        group = "core"
                    else:
                        group = "free"
                    figures[f"{level} clock tree cells"] += instances.get(name, 0.0) * (1 - duty[group])
                    by_group[group] += instances.get(name, 0.0) * (1 - duty[group])
        total = sum(figures.values())
        print(f"{mode}: " + ", ".join(f"{key} {value * 1e3:.3f} mW" for key, value in figures.items())
              + f", all {total * 1e3:.3f} mW")
        print(f"{mode} by gate: " + ", ".join(f"{group} {value * 1e3:.3f}" for group, value in sorted(by_group.items())))


if __name__ == "__main__":
    main()
