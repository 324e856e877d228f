#!/usr/bin/env python3
"""Writes a Yosys witness that drives the inputs of partition_link_top for one BIST run or one frame pass."""

import argparse
import json

# Input ports of partition_link_top in the order of the witness, with their widths
PORTS = [
    ("rst_n", 1), ("marker_take", 1), ("sending", 1), ("credits_full", 1), ("other_idle", 3),
    ("other_conv_done", 3), ("readout_busy", 1), ("pipe_empty", 1), ("bist_start", 1), ("reg_valid", 1),
    ("reg_write", 1), ("reg_addr", 6), ("reg_wdata", 32), ("bin_valid", 1), ("bin_data", 14),
]

# One clk cycle is two steps. The marker comes well after the bank clear (1,024 cycles) has ended.
MARKER_CYCLE = 1100


def inputs(stimulus, step):
    values = {name: 0 for name, _ in PORTS}
    values.update(rst_n=int(step > 0), credits_full=1, other_idle=7, other_conv_done=7, pipe_empty=1)
    if stimulus == "bist":
        values["bist_start"] = 1
    elif step // 2 == MARKER_CYCLE:
        values["marker_take"] = 1
    return values


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stimulus", choices=["bist", "pass"])
    parser.add_argument("steps", type=int)
    parser.add_argument("out")
    args = parser.parse_args()

    signals = []
    offset = 0
    for name, width in PORTS:
        signals.append({"path": ["\\" + name], "width": width, "offset": 0, "init_only": False})
        offset += width

    # A step's bit string holds the last signal's top bit first and the first signal's bit 0 last.
    steps = []
    for step in range(args.steps):
        values = inputs(args.stimulus, step)
        bits = "".join(format(values[name], "0%db" % width) for name, width in reversed(PORTS))
        steps.append({"bits": bits})

    with open(args.out, "w") as out:
        json.dump({"format": "Yosys Witness Trace", "generator": "cover_witness.py", "clocks": [],
                   "signals": signals, "steps": steps}, out)


if __name__ == "__main__":
    main()
