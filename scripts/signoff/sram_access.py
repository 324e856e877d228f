"""Each SRAM's access energy counted from the gate-level run, in place of OpenSTA's weighting of its enables."""

import os
import re

import netlists

PORTS = ("A", "A_BIST")
ENABLES = ("MEN", "WEN", "REN")
EDGE_TOLERANCE = 1.5    # a part cycle at each end of the window


def state(index):
    """(men, wen, ren) of a count's index, which the bench forms as {MEN, WEN, REN}."""
    return (index >> 2) & 1, (index >> 1) & 1, index & 1


# LIBERTY
def clock_energies(liberty):
    """Each clock pin's (when, pJ per cycle) pairs from an SRAM's Liberty, rise and fall together."""
    if not os.path.isfile(liberty):
        raise netlists.Missing(f"{liberty} not found")
    text = open(liberty).read()
    energies = {}
    for port in PORTS:
        pin = f"{port}_CLK"
        start = text.find(f"pin({pin})")
        if start < 0:
            raise netlists.Missing(f"{liberty} has no pin {pin}")
        end = text.find("bus(", start)
        block = text[start:end if end > 0 else len(text)]
        groups = re.findall(r'internal_power\(\)\s*\{\s*when\s*:\s*"([^"]*)"\s*;\s*rise_power\("scalar"\)\s*\{\s*'
                            r'values\s*\(([-0-9.]+)\);\s*\}\s*fall_power\("scalar"\)\s*\{\s*values\s*\(([-0-9.]+)\);',
                            block)
        if len(groups) != 8 or block.count("internal_power") != 8:
            raise netlists.Missing(f"{liberty}: {block.count('internal_power')} internal power groups on {pin}, "
                                   f"{len(groups)} of them scalar with a when condition; expected 8 of 8")
        energies[port] = [(when, float(rise) + float(fall)) for when, rise, fall in groups]
    return energies


def holds(when, values):
    """Whether a Liberty when expression, a product of MEN, WEN and REN terms, holds in a state (men, wen, ren)."""
    named = dict(zip(ENABLES, values))
    for term in when.split("&"):
        term = term.strip()
        name = term.lstrip("!").split("_")[-1]
        if name not in named:
            raise netlists.Missing(f"when condition {when!r}: {term!r} is no enable")
        if named[name] == term.startswith("!"):
            return False
    return True


def state_energies(groups):
    """pJ of each of the eight states, by the count's index; every state must match exactly one group."""
    energies = []
    for index in range(8):
        matched = [energy for when, energy in groups if holds(when, state(index))]
        if len(matched) != 1:
            raise netlists.Missing(f"state MEN, WEN, REN = {state(index)} matches {len(matched)} of the Liberty's "
                                   "clock-pin groups")
        energies.append(matched[0])
    return energies


def without_clock_energy(liberty, output):
    """A run-time copy of an SRAM's Liberty whose clock pins draw nothing, so that OpenSTA leaves the access energy
    to the counts and still gives every other pin's internal power and the leakage."""
    text = open(liberty).read()
    changed = 0
    for port in PORTS:
        start = text.index(f"pin({port}_CLK)")
        end = text.find("bus(", start)
        end = end if end > 0 else len(text)
        block, count = re.subn(r'((?:rise|fall)_power\("scalar"\)\s*\{\s*values\s*\()[-0-9.]+(\))', r"\g<1>0\2",
                               text[start:end])
        text = text[:start] + block + text[end:]
        changed += count
    if changed != 32:
        raise netlists.Missing(f"{liberty}: {changed} clock-pin energies set to zero, expected 32")
    netlists.write_changed(output, text)
    return output


# COUNTS
def counts(text, bench):
    """SRAM ACCESS lines of a run: cell name as OpenSTA gives it -> {"A": [8], "A_BIST": [8], "unsettled": n}."""
    found = {}
    prefix = f"{bench}.dut."
    for line in text.splitlines():
        if not line.startswith("SRAM ACCESS"):
            continue
        match = re.match(r"SRAM ACCESS (\S+)\.power_access A((?: -?\d+){8}) BIST((?: -?\d+){8}) UNSETTLED (-?\d+)$",
                         line.strip())
        if match is None or not match.group(1).startswith(prefix):
            raise netlists.Missing(f"unparsed count line: {line.strip()[:100]}")
        name = match.group(1)[len(prefix):]
        partition = re.match(r"(u_part\d+)\.(.*)$", name)
        if partition:
            name = f"{partition.group(1)}/{partition.group(2)}"
        if name in found:
            raise netlists.Missing(f"{name} counted twice")
        entry = {"A": [int(value) for value in match.group(2).split()],
                 "A_BIST": [int(value) for value in match.group(3).split()], "unsettled": int(match.group(4))}
        if min(entry["A"] + entry["A_BIST"] + [entry["unsettled"]]) < 0:
            raise netlists.Missing(f"{name}: a negative count")
        found[name] = entry
    if not found:
        raise netlists.Missing("the run printed no SRAM access count")
    return found


# ACTIVITY
def pin_activity(saif, pins, cells):
    """Duty and toggles of every pin of the given cells, from a mode's SAIF and its activity commands."""
    wanted = set(cells)
    activity = {cell: {} for cell in cells}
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
            if scope is not None and len(path) > scope and "(T1 " in line:
                cell = "/".join(name for name, _ in path[scope:])
                if cell in wanted:
                    found = re.match(r"\s*\((\S+) \(T0 (\d+)\) \(T1 (\d+)\).*\(TC (\d+)\)\)", line)
                    if found is None:
                        raise netlists.Missing(f"{saif}: unparsed line {line.strip()[:80]}")
                    activity[cell][found.group(1).replace("\\", "")] = (int(found.group(3)) / window,
                                                                        int(found.group(4)))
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
            if cell in wanted:
                activity[cell][found.group(2)] = (float(found.group(4)), round(float(found.group(3)) * window_ns))
    return window_ns, activity


def check(cell, count, pins, window_ns, period_ns):
    """Faults of one SRAM's counts against its pins' activity in the SAIF; empty when they agree."""
    faults = []
    if count["unsettled"]:
        faults.append(f"{count['unsettled']} edges whose enables changed between sampling and the rising edge")
    for port in PORTS:
        needed = [f"{port}_CLK"] + [f"{port}_{name}" for name in ENABLES]
        missing = [pin for pin in needed if pin not in pins]
        if missing:
            faults.append(f"no activity in the SAIF for {', '.join(missing)}")
            continue
        edges = sum(count[port])
        toggles = pins[f"{port}_CLK"][1]
        if abs(edges - toggles / 2.0) > EDGE_TOLERANCE:
            faults.append(f"{edges} {port}_CLK edges counted, {toggles} toggles in the SAIF")
        for position, name in enumerate(ENABLES):
            high = sum(value for index, value in enumerate(count[port]) if state(index)[position])
            expected = pins[f"{port}_{name}"][0] * window_ns / period_ns
            if abs(high - expected) > EDGE_TOLERANCE:
                faults.append(f"{high} edges with {port}_{name} high counted, {expected:.1f} from its duty in the SAIF")
        accesses = sum(value for index, value in enumerate(count[port])
                       if state(index)[0] and (state(index)[1] or state(index)[2]))
        enabled = pins[f"{port}_MEN"][0] * window_ns / period_ns
        if accesses > enabled + EDGE_TOLERANCE:
            faults.append(f"{accesses} {port} accesses counted, more than the {enabled:.1f} edges with {port}_MEN "
                          "high in the SAIF")
    return [f"{cell}: {fault}" for fault in faults]


def access_mw(count, energies, window_ns):
    """mW of one SRAM's clock pins: each port's counted edges times the energy of their state, over the window."""
    return sum(value * energies[port][index] for port in PORTS for index, value in enumerate(count[port])) / window_ns


# OpenSTA weighs each state of a port's enables by the product of the three pins' duties, as if they were
# independent, although a port reads, writes or idles in a cycle. This gives its figure for comparison.
def independent_mw(pins, energies, period_ns):
    """mW of one SRAM's clock pins with each state weighed by the product of its pins' duties, as OpenSTA does."""
    total = 0.0
    for port in PORTS:
        duties = [pins[f"{port}_{name}"][0] for name in ENABLES]
        for index in range(8):
            weight = 1.0
            for duty, value in zip(duties, state(index)):
                weight *= duty if value else 1.0 - duty
            total += weight * energies[port][index]
    return total / period_ns


def summary(count):
    """Reads, writes, both at once, enabled edges without either, and edges with WEN or REN but not MEN, over both
    ports, then the edges of the clock, which the ports share."""
    totals = [0] * 5
    for port in PORTS:
        for index, value in enumerate(count[port]):
            men, wen, ren = state(index)
            if men:
                slot = 2 if wen and ren else 1 if wen else 0 if ren else 3
            elif wen or ren:
                slot = 4
            else:
                continue
            totals[slot] += value
    return totals + [sum(count["A"])]
