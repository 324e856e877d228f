#!/usr/bin/env python3
"""Current in each supply feed of the top, from the segment currents of sign-off's IR analysis."""

import argparse
import csv
import json
import os
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from netlists import ROOT, Tally, guarded  # noqa: E402

# A feed's current is read where the feed is still a plain wire: across a cut this far inside the die edge,
# past the source box that sign-off places at the edge end and short of the first strap (51 um in).
CUT_UM = 40.0
SHARE_TOLERANCE = 0.01


def feeds(config, die_height):
    """(net, x, edge) of each source in the configuration's [power] table; edge is south or north."""
    table = tomllib.load(open(config, "rb")).get("power", {}).get("sources", {})
    found = []
    for net, points in table.items():
        for layer, x, y in points:
            found.append((net, layer, float(x), "south" if float(y) < die_height / 2 else "north"))
    return found


def crossings(path, layer, x, width, cut_y):
    """Sum of the currents of the segments on a layer that cross y = cut_y within the feed's width."""
    total = 0.0
    count = 0
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or len(header) != 7 or not header[6].strip().startswith("Current"):
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, start=2):
            if len(row) != 7:
                raise ValueError(f"{path}:{number}: {len(row)} fields")
            if row[0] != layer or row[3] != layer:
                continue
            x0, y0, x1, y1 = float(row[1]), float(row[2]), float(row[4]), float(row[5])
            if (y0 < cut_y) == (y1 < cut_y):
                continue
            crossing_x = x0 + (x1 - x0) * (cut_y - y0) / (y1 - y0)
            if abs(crossing_x - x) <= width / 2:
                total += abs(float(row[6]))
                count += 1
    return total, count


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", default=os.path.join(ROOT, "build", "signoff", "chofu_dep"),
                        help="the top's sign-off folder (report.json and ir/NET.current.csv)")
    parser.add_argument("--config", default=os.path.join(ROOT, "signoff", "chofu_dep.toml"))
    parser.add_argument("--width", type=float, default=30.0, help="feed width in um (SUPPLY_FEED_WIDTH)")
    parser.add_argument("--volts", type=float, default=1.08, help="supply at the power corner")
    parser.add_argument("--ir", help="folder of NET.current.csv from another analysis (default: the sign-off run's ir)")
    parser.add_argument("--power-mw", type=float, help="the power of that analysis (default: the sign-off run's)")
    arguments = parser.parse_args()
    tally = Tally("feed_currents")

    report_path = os.path.join(arguments.signoff, "report.json")
    if not os.path.isfile(report_path):
        tally.check(False, f"{report_path} not found")
        tally.finish()
    figures = json.load(open(report_path)).get("figures", {})
    if "die_height_um" not in figures or "power_mw" not in figures:
        tally.check(False, f"{report_path} gives no die_height_um or power_mw")
        tally.finish()
    height = figures["die_height_um"]
    power = arguments.power_mw if arguments.power_mw is not None else figures["power_mw"]
    rail_ma = power / arguments.volts
    ir_folder = arguments.ir or os.path.join(arguments.signoff, "ir")
    print(f"read  {report_path}: die height {height} um; power {power:.2f} mW, {rail_ma:.1f} mA a rail at "
          f"{arguments.volts} V; segment currents from {ir_folder}")

    found = feeds(arguments.config, height)
    tally.check(len(found) > 0, f"{arguments.config} gives {len(found)} supply sources")
    sums = {}
    print(f"{'net':4} {'edge':6} {'x um':>8} {'mA':>7} {'share':>6}")
    rows = []
    for net, layer, x, edge in found:
        path = os.path.join(ir_folder, f"{net}.current.csv")
        if not os.path.isfile(path):
            tally.check(False, f"{path} not found")
            continue
        cut_y = CUT_UM if edge == "south" else height - CUT_UM
        try:
            amps, count = crossings(path, layer, x, arguments.width, cut_y)
        except ValueError as error:
            tally.check(False, str(error))
            continue
        if not tally.check(count > 0, f"{net} feed at x {x} ({edge}): {count} segments cross y = {cut_y:.1f}"):
            continue
        rows.append((net, edge, x, amps * 1e3))
        sums[net] = sums.get(net, 0.0) + amps * 1e3
    for net, edge, x, milliamps in rows:
        print(f"{net:4} {edge:6} {x:8.1f} {milliamps:7.2f} {milliamps / sums[net]:6.1%}")
    for net, total in sorted(sums.items()):
        tally.check(abs(total - rail_ma) <= SHARE_TOLERANCE * rail_ma,
                    f"{net}: the feeds carry {total:.1f} mA in all, against {rail_ma:.1f} mA from the power")
    tally.finish()


if __name__ == "__main__":
    guarded(main)
