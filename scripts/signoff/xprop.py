#!/usr/bin/env python3
"""Four-state simulation of the netlists from reset with idle inputs: no control output may be unknown."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlists  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    netlists.level_arguments(parser)
    parser.add_argument("--cycles", type=int, default=1500, help="clk cycles checked after reset")
    arguments = parser.parse_args()
    tally = netlists.Tally("xprop")
    work = netlists.work_folder("xprop")

    try:
        sources = [netlists.netlist(level, getattr(arguments, level), work) for level in netlists.LEVELS]
        models = netlists.kit_models(work)
        output = netlists.compile_and_run(work, "xprop", [os.path.join(netlists.HERE, "xprop_tb.sv")] + sources
                                          + models, "xprop_tb", ["FUNCTIONAL"], [f"+cycles={arguments.cycles}"],
                                          7200)
    except netlists.Missing as error:
        tally.check(False, str(error))
        tally.finish()

    outputs = 0
    for line in output.splitlines():
        found = re.match(r"OUTPUT (\S+) UNKNOWN (\d+) FIRST (\S+) HIGH (\d+) LAST (\S+)", line)
        if found:
            outputs += 1
            count = int(found.group(2))
            tally.check(count == 0, f"{found.group(1)} known in every sample after reset"
                        + (f" (unknown in {count} samples, first at {found.group(3)} ns)" if count else "")
                        + f"; high in {found.group(4)} samples, {found.group(5)} at the end")
        elif line.startswith(("RESET", "CHECKED")):
            print("      " + line)
    tally.check(outputs == 33 and "BENCH DONE" in output,
                f"the simulation ended and reported {outputs} of 33 control outputs")
    print(f"{2 * arguments.cycles} samples per output, two per clk cycle")
    print("not read: data outputs (img_tdata, axil_rdata, psum_data and the like) and SRAM contents, "
          "which may stay unknown; no input traffic was applied")
    tally.finish()


if __name__ == "__main__":
    netlists.guarded(main)
