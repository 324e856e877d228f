#!/usr/bin/env python3
"""March C- on all SRAMs at once through AXI4-Lite, once clean and once with a stuck cell in one SRAM."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlists  # noqa: E402

# BIST_FAIL bit of each SRAM, and the parts of its hierarchical name that pick its model
FAULTS = {
    "u_part2/g_bank[1]": 4 * 2 + 1,
    "u_part0/g_bank[3]": 4 * 0 + 3,
    "u_table_a": 16,
    "u_table_b": 17,
    "g_buffer[0]": 18,
    "g_buffer[1]": 19,
}


def march(tally, label, work, sources, models, fault, expected):
    plusargs = []
    if fault:
        plusargs = [f"+stuck_sram={fault}", "+stuck_address=341", "+stuck_bit=5", "+stuck_value=1"]
    try:
        output = netlists.compile_and_run(work, f"bist_{label}", [os.path.join(netlists.HERE, "bist_tb.sv")]
                                          + sources + models, "bist_tb", ["FUNCTIONAL"], plusargs, 7200)
    except netlists.Missing as error:
        tally.check(False, f"{label}: {error}")
        return
    for line in output.splitlines():
        if line.startswith(("ID", "BIST", "FAULT", "BENCH FAIL")):
            print("      " + line)
    if fault:
        copies = len(re.findall(r"^FAULT ", output, flags=re.M))
        tally.check(copies == 1, f"{label}: the stuck cell is in exactly one SRAM model copy ({copies} found)")
    found = re.search(r"^BIST_FAIL ([0-9a-fA-FxXzZ]+) STATUS_FAIL_ANY (\S)", output, flags=re.M)
    done = re.search(r"^BIST done", output, flags=re.M)
    tally.check(done is not None, f"{label}: STATUS.bist_done rose")
    if found is None:
        tally.check(False, f"{label}: BIST_FAIL was not read")
        return
    value = found.group(1)
    known = re.fullmatch(r"[0-9a-fA-F]+", value) is not None
    tally.check(known and int(value, 16) == expected,
                f"{label}: BIST_FAIL reads {value}, expected {expected:08x}")
    tally.check(found.group(2) == ("1" if expected else "0"),
                f"{label}: STATUS.bist_fail_any is {found.group(2)}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    netlists.level_arguments(parser)
    parser.add_argument("--fault", default="u_part2/g_bank[1]", choices=sorted(FAULTS),
                        help="SRAM that gets a stuck-at-1 cell (word 341, bit 5) in the second run")
    parser.add_argument("--expect-bit", type=int, help="BIST_FAIL bit expected in the faulted run "
                        "(default: that SRAM's bit from the register map)")
    parser.add_argument("--clean-only", action="store_true", help="skip the faulted run")
    arguments = parser.parse_args()
    tally = netlists.Tally("bist_netlist")
    label = "_".join(f"{level}-{os.path.basename(getattr(arguments, level)).split('.')[0]}"
                     for level in netlists.LEVELS)
    if arguments.chofu_dep == "rtl":
        label = "chofu_dep-rtl"
    work = netlists.work_folder(os.path.join("bist_netlist", label))

    try:
        sources = [netlists.netlist("chofu_dep", arguments.chofu_dep, work)]
        # RTL of the top already holds the partitions.
        if arguments.chofu_dep != "rtl":
            sources.append(netlists.netlist("dep_partition", arguments.dep_partition, work))
        else:
            print("not read: a separate partition netlist, because the top's RTL holds the partitions")
        models = netlists.kit_models(work, stuck_cells=True)
    except netlists.Missing as error:
        tally.check(False, str(error))
        tally.finish()

    march(tally, "clean", work, sources, models, None, 0)
    if not arguments.clean_only:
        bit = FAULTS[arguments.fault] if arguments.expect_bit is None else arguments.expect_bit
        march(tally, "stuck", work, sources, models, arguments.fault, 1 << bit)
    else:
        print("not run: the faulted march (--clean-only)")
    tally.finish()


if __name__ == "__main__":
    netlists.guarded(main)
