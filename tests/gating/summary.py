"""Gate checker counts per clock gate instance over the bench runs; fails on a miss, a gate that no run compared,
a power gate without a checker, a missing count or a failed run."""
import re
import sys

CHECK = re.compile(r"^GATECHECK (\S+) gate (\S+) closed (\d+) compared (\d+) missed (\d+)$")
GATE = re.compile(r"^GATE (\S+)\.gate_name$")

# Gates of release 1.2, before the power gates. The bench alone tests the registers behind them.
EARLIER = [
    r"u_part\d\.g_bank\[\d\]\.u_bank\.u_dout_gate",
    r"u_part\d\.u_bin_fifo\.u_store_gate",
    r"u_part\d\.u_view_regs\.u_regs_gate",
    r"u_part\d\.u_conv\.u_engine_gate",
    r"u_bist_ctrl\.u_gate_march",
    r"u_clk_reset\.u_cfg_gate",
    r"u_evt_arith\.g_rot\[\d+\]\.u_gate",
    r"u_evt_fifo\.g_entry\[\d+\]\.u_gate",
    r"u_evt_lookup\.u_gate_capture",
    r"u_evt_lookup\.u_gate_rdata",
    r"u_img_buffer\.g_buffer\[\d\]\.u_gate_capture",
]


def design_path(path):
    """The path below the bench's design instance."""
    parts = path.split(".")
    return ".".join(parts[parts.index("dut") + 1:]) if "dut" in parts else path


def gate_of(checker, gate):
    """The gate instance that a checker reads, from the scope that its bind statement put it in."""
    parts = checker.split(".")
    scope = next(i for i, part in enumerate(parts) if part.startswith("gate_check"))
    return ".".join(parts[:scope] + [gate])


def main(folder, runs):
    failed = False
    gates = None
    checkers = {}
    per_run = {}
    for run in runs:
        path = f"{folder}/{run}.log"
        try:
            text = open(path).read()
        except OSError:
            print(f"FAIL: {run}: no log at {path}")
            failed = True
            continue
        lines = text.splitlines()
        fails = [line for line in lines if line.startswith("GATECHECK FAIL")]
        if fails:
            print(f"FAIL: {run}: {fails[0]}")
            failed = True
        if not any(line.startswith("BENCH PASS") for line in lines):
            print(f"FAIL: {run}: no bench pass, see {path}")
            failed = True
        found = [CHECK.match(line) for line in lines if line.startswith("GATECHECK ") and not line.startswith("GATECHECK FAIL")]
        names = [GATE.match(line) for line in lines if line.startswith("GATE ")]
        if any(match is None for match in found + names):
            print(f"FAIL: {run}: an unparsed GATECHECK or GATE line")
            failed = True
            continue
        if not found or not names:
            print(f"FAIL: {run}: no gate checker or no gate reported")
            failed = True
            continue
        run_gates = {design_path(match.group(1)) for match in names}
        if gates is not None and run_gates != gates:
            print(f"FAIL: {run}: another set of gates than the first run")
            failed = True
        gates = run_gates if gates is None else gates
        compared_here = {}
        for match in found:
            checker = design_path(match.group(1))
            gate = gate_of(checker, match.group(2))
            closed, compared, missed = (int(match.group(i)) for i in (3, 4, 5))
            total = checkers.setdefault(checker, {"gate": gate, "runs": 0, "closed": 0, "compared": 0, "missed": 0})
            total["runs"] += 1
            total["closed"] += closed
            total["compared"] += compared
            total["missed"] += missed
            compared_here[gate] = compared_here.get(gate, 0) + compared
        per_run[run] = compared_here
        print(f"pass: {run}: {len(found)} checkers, {len(run_gates)} gates" if not fails
              else f"      {run}: {len(found)} checkers")
    if gates is None:
        print("FAIL: no run reported its gates")
        sys.exit(1)

    for checker, total in sorted(checkers.items()):
        if total["runs"] != len(per_run):
            print(f"FAIL: {checker} reported in {total['runs']} of {len(per_run)} runs")
            failed = True
        if total["gate"] not in gates:
            print(f"FAIL: {checker} reads {total['gate']}, which is no gate of the design")
            failed = True
        if total["compared"] == 0:
            print(f"FAIL: {checker} compared nothing in any run")
            failed = True

    print(f"{'gate':44} {'checkers':>8} {'runs':>5} {'closed':>12} {'compared':>12} {'missed':>7}")
    checked = 0
    earlier = 0
    for gate in sorted(gates):
        mine = [total for total in checkers.values() if total["gate"] == gate]
        if not mine:
            if any(re.fullmatch(pattern, gate) for pattern in EARLIER):
                earlier += 1
                continue
            print(f"FAIL: {gate} has no checker and is not a gate of release 1.2")
            failed = True
            continue
        checked += 1
        closed = sum(total["closed"] for total in mine)
        compared = sum(total["compared"] for total in mine)
        missed = sum(total["missed"] for total in mine)
        runs_compared = sum(1 for counts in per_run.values() if counts.get(gate, 0) > 0)
        print(f"{gate:44} {len(mine):8} {runs_compared:2}/{len(per_run):<2} {closed:12} {compared:12} {missed:7}")
        if missed:
            failed = True
        if closed == 0 or compared == 0:
            print(f"FAIL: {gate} was never closed or never compared in any run")
            failed = True
    idle = {run: sorted(gate for gate in gates if gate in {t["gate"] for t in checkers.values()}
                        and counts.get(gate, 0) == 0) for run, counts in per_run.items()}
    for run, names in idle.items():
        if names:
            print(f"note: {run}: {len(names)} gates compared nothing: {' '.join(names)}")
    if failed:
        sys.exit(1)
    print(f"PASS: {checked} gates with {len(checkers)} checkers in {len(per_run)} runs, each gate compared in at "
          f"least one run, no miss; {earlier} gates of release 1.2 have no checker")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2:])
