"""Sums the gate checkers' counts over the bench runs and fails on a miss, a missing count or a failed run."""
import re
import sys

LINE = re.compile(r"^GATECHECK (\S+) closed (\d+) compared (\d+) missed (\d+)$")


def main(folder, runs):
    failed = False
    totals = {}
    counts = set()
    for run in runs:
        path = f"{folder}/{run}.log"
        try:
            text = open(path).read()
        except OSError:
            print(f"FAIL: {run}: no log at {path}")
            failed = True
            continue
        lines = text.splitlines()
        found = [LINE.match(line) for line in lines if line.startswith("GATECHECK ") and "FAIL" not in line]
        if any(match is None for match in found):
            print(f"FAIL: {run}: an unparsed GATECHECK line")
            failed = True
        found = [match for match in found if match]
        fails = [line for line in lines if "GATECHECK FAIL" in line]
        if fails:
            print(f"FAIL: {run}: {fails[0]}")
            failed = True
        if not any(line.startswith("BENCH PASS") for line in lines):
            print(f"FAIL: {run}: no bench pass, see {path}")
            failed = True
        if not found:
            print(f"FAIL: {run}: no gate checker reported")
            failed = True
            continue
        counts.add(len(found))
        for match in found:
            name = re.sub(r"u_part\d", "u_part*", re.sub(r"\[\d\]", "[*]", match.group(1).split(".", 2)[-1]))
            total = totals.setdefault(name, [0, 0, 0, 0])
            total[0] += 1
            for i in range(3):
                total[i + 1] += int(match.group(i + 2))
        print(f"pass: {run}: {len(found)} checkers" if not fails else f"      {run}: {len(found)} checkers")
    if len(counts) > 1:
        print(f"FAIL: the runs report different numbers of checkers: {sorted(counts)}")
        failed = True
    print(f"{'checker':64} {'instances':>9} {'closed':>12} {'compared':>12} {'missed':>7}")
    for name, (instances, closed, compared, missed) in sorted(totals.items()):
        print(f"{name:64} {instances:9} {closed:12} {compared:12} {missed:7}")
        if missed:
            failed = True
        if closed == 0 or compared == 0:
            print(f"FAIL: {name} never had its gate closed or never compared")
            failed = True
    if failed:
        sys.exit(1)
    closed = sum(total[1] for total in totals.values())
    compared = sum(total[2] for total in totals.values())
    print(f"PASS: {len(totals)} checkers in {len(runs)} runs, {closed} closed-gate edges, {compared} comparisons, no miss")


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2:])
