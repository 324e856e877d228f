#!/usr/bin/env python3
"""Static drop of both levels at the power of one mode, from a per-instance power table of the power script."""

import argparse
import concurrent.futures
import csv
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import feed_currents  # noqa: E402
import netlists  # noqa: E402

VOLTS = 1.08
MARGIN = 1.25
LIMIT_PCT = 2.0
# Shares of the limit at the measured power (2% / 1.25), as in the targets script
SHARE_PCT = {"dep_partition": 0.2, "chofu_dep": 0.8}
BLOCK_SHARE_PCT = 1.0
NETS = ("VDD", "VSS")
FLOW_HOME = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
TECH_LEF = os.path.join(FLOW_HOME, "platforms", "ihp-sg13g2", "lef", "sg13g2_tech.lef")


def read_table(path):
    """Leaf instance -> total power in W, from the power script's table."""
    if not os.path.isfile(path):
        raise netlists.Missing(f"power table {path} not found")
    watts = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if not header or header[0] != "instance" or "total_w" not in header:
            raise netlists.Missing(f"{path}: unexpected header {header}")
        column = header.index("total_w")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise netlists.Missing(f"{path}:{number}: {len(fields)} fields, expected {len(header)}")
            try:
                watts[fields[0].replace("\\", "")] = float(fields[column])
            except ValueError:
                raise netlists.Missing(f"{path}:{number}: {fields[column]} is not a number")
    if not watts:
        raise netlists.Missing(f"{path} holds no instance")
    return watts


def die_height(report):
    if not os.path.isfile(report):
        raise netlists.Missing(f"{report} not found")
    height = json.load(open(report)).get("figures", {}).get("die_height_um")
    if not isinstance(height, (int, float)):
        raise netlists.Missing(f"{report} gives no die_height_um")
    return float(height)


def split_levels(watts, partition):
    """The top's instances with each partition as one instance, and one partition's own instances."""
    top, inside = {}, {}
    for name, value in watts.items():
        head, _, rest = name.partition("/")
        if rest and re.fullmatch(r"u_part\d", head):
            top[head] = top.get(head, 0.0) + value
            if head == partition:
                inside[rest] = value
        else:
            top[name] = value
    return top, inside


def feed_sources(config, width, height):
    """Each supply source of the top as a box of the feed's width, from the die edge the feed's width inward."""
    table = tomllib.load(open(config, "rb")).get("power", {}).get("sources", {})
    boxes = {}
    for net, points in table.items():
        for layer, x, y in points:
            y0 = 0.0 if y < height / 2 else height - width
            boxes.setdefault(net, []).append(f"{{{layer} {x - width / 2:.3f} {y0:.3f} {x + width / 2:.3f} "
                                             f"{y0 + width:.3f}}}")
    return boxes


def analyse(work, level, net, odb, watts, sources):
    os.makedirs(os.path.join(work, level), exist_ok=True)
    stem = os.path.join(work, level, net)
    with open(stem + ".power", "w") as handle:
        for name, value in watts.items():
            handle.write(f"{name}\t{value:.9e}\n")
    environment = {"IR_ODB": odb, "IR_NET": net, "IR_VOLTS": str(VOLTS), "IR_TECH_LEF": TECH_LEF,
                   "IR_POWER": stem + ".power", "IR_SOURCES": " ".join(sources),
                   "IR_VOLTAGE_FILE": stem + ".voltage.csv", "IR_CURRENT_FILE": stem + ".current.csv"}
    command = ["env"] + [f"{name}={value}" for name, value in environment.items()]
    command += ["openroad", "-no_init", "-no_splash", "-threads", "2", "-exit",
                os.path.join(netlists.HERE, "ir_mode.tcl")]
    try:
        text = netlists.run(command, stem + ".log", 3600)
    except netlists.Missing as error:
        text = open(stem + ".log").read() if os.path.isfile(stem + ".log") else ""
        failed = re.search(r"^FAIL  .*$", text, flags=re.M)
        raise netlists.Missing(failed.group(0)[6:] if failed else str(error))
    if "DONE" not in text:
        raise netlists.Missing(f"{level} {net}: the analysis did not finish (log {stem}.log)")
    matched = re.search(r"^MATCHED (\d+) of (\d+) instances, (\S+) W", text, flags=re.M)
    unmatched = re.search(r"^UNMATCHED (\d+)(.*)$", text, flags=re.M)
    reported = re.search(r"Worstcase IR drop:\s*(\S+) V", text)
    if matched is None or unmatched is None or reported is None:
        raise netlists.Missing(f"{level} {net}: no MATCHED, UNMATCHED or Worstcase IR drop line in {stem}.log")
    worst = worst_node(stem + ".voltage.csv", net)
    return {"matched": int(matched.group(1)), "given": int(matched.group(2)), "watts": float(matched.group(3)),
            "unmatched": int(unmatched.group(1)), "unmatched_names": unmatched.group(2).strip(),
            "reported_v": float(reported.group(1)), "drop_v": worst[0], "at": worst[1:],
            "current_file": stem + ".current.csv"}


def worst_node(path, net):
    """Largest drop among the instance pins of a voltage file: (volts, instance, x, y)."""
    if not os.path.isfile(path):
        raise netlists.Missing(f"{path} not found")
    worst = None
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        header = next(rows, None)
        if header is None or header[-1].strip() != "Voltage":
            raise netlists.Missing(f"{path}: unexpected header {header}")
        for row in rows:
            volts = float(row[-1])
            drop = VOLTS - volts if net == "VDD" else volts
            if worst is None or drop > worst[0]:
                worst = (drop, row[0], float(row[3]), float(row[4]))
    if worst is None:
        raise netlists.Missing(f"{path} holds no node")
    return worst


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--power", required=True, help="per-instance power table of one mode (power script)")
    parser.add_argument("--mode", required=True, help="the mode's name, for the report")
    parser.add_argument("--chofu-dep", dest="top", default=os.path.join(netlists.results("chofu_dep"), "6_final.odb"))
    parser.add_argument("--dep-partition", dest="partition",
                        default=os.path.join(netlists.results("dep_partition"), "6_final.odb"))
    parser.add_argument("--partition-instance", help="the partition whose power the partition level takes "
                        "(default: the one that draws the most)")
    parser.add_argument("--config", default=os.path.join(netlists.ROOT, "signoff", "chofu_dep.toml"))
    parser.add_argument("--feed-width", type=float, default=30.0)
    parser.add_argument("--top-signoff", default=os.path.join(netlists.ROOT, "build", "signoff", "chofu_dep"),
                        help="the top's sign-off run, whose report gives the die height")
    arguments = parser.parse_args()
    tally = netlists.Tally("ir_mode")
    work = netlists.work_folder(os.path.join("ir_mode", arguments.mode))

    # INPUTS
    try:
        arguments.die_height = die_height(os.path.join(arguments.top_signoff, "report.json"))
        watts = read_table(arguments.power)
        for path in (arguments.top, arguments.partition, TECH_LEF, arguments.config):
            if not os.path.isfile(path):
                raise netlists.Missing(f"{path} not found")
    except netlists.Missing as error:
        tally.check(False, str(error))
        tally.finish()
    partitions = {}
    for name, value in watts.items():
        head = name.partition("/")[0]
        if re.fullmatch(r"u_part\d", head) and "/" in name:
            partitions[head] = partitions.get(head, 0.0) + value
    if not tally.check(len(partitions) == 4, f"{arguments.power}: {len(partitions)} partitions ("
                                             f"{', '.join(f'{name} {1e3 * value:.2f} mW' for name, value in sorted(partitions.items()))})"):
        tally.finish()
    partition = arguments.partition_instance or max(partitions, key=partitions.get)
    top_watts, partition_watts = split_levels(watts, partition)
    sources = feed_sources(arguments.config, arguments.feed_width, arguments.die_height)
    if not tally.check(all(len(sources.get(net, [])) > 0 for net in NETS),
                       f"{arguments.config}: sources for {', '.join(f'{net} {len(sources.get(net, []))}' for net in NETS)}"):
        tally.finish()
    print(f"read  {arguments.power}: {len(watts)} instances, {1e3 * sum(watts.values()):.2f} mW; the partition "
          f"level takes {partition} ({1e3 * partitions[partition]:.2f} mW)")

    # ANALYSES
    jobs = {}
    with concurrent.futures.ThreadPoolExecutor(4) as pool:
        for net in NETS:
            jobs[("chofu_dep", net)] = pool.submit(analyse, work, "chofu_dep", net, arguments.top, top_watts,
                                                   sources[net])
            jobs[("dep_partition", net)] = pool.submit(analyse, work, "dep_partition", net, arguments.partition,
                                                       partition_watts, [])
    results = {}
    for (level, net), job in jobs.items():
        try:
            result = job.result()
        except netlists.Missing as error:
            tally.check(False, f"{level} {net}: {error}")
            continue
        given = len(top_watts if level == "chofu_dep" else partition_watts)
        tally.check(result["matched"] == given, f"{level} {net}: {result['matched']} of {given} instances of the "
                                                f"table found in the database, {1e3 * result['watts']:.2f} mW")
        tally.check(result["unmatched"] == 0, f"{level} {net}: {result['unmatched']} cells with signal pins in the "
                                              f"database are not in the table {result['unmatched_names']}")
        results[(level, net)] = result

    # REPORT
    print()
    print(f"{'level':<14}{'net':<5}{'mW':>9}{'drop mV':>9}{'drop %':>8}{'x 1.25':>8}  worst node")
    for (level, net), result in sorted(results.items()):
        percent = 100.0 * result["drop_v"] / VOLTS
        result["percent"] = percent
        print(f"{level:<14}{net:<5}{1e3 * result['watts']:9.2f}{1e3 * result['drop_v']:9.3f}{percent:8.3f}"
              f"{MARGIN * percent:8.3f}  {result['at'][0]} at ({result['at'][1]:.2f}, {result['at'][2]:.2f})")
    print()
    for (level, net), result in sorted(results.items()):
        tally.check(abs(result["drop_v"] - result["reported_v"]) <= max(1e-5, 0.01 * result["reported_v"]),
                    f"{level} {net}: worst node {1e3 * result['drop_v']:.3f} mV agrees with the solver's "
                    f"{1e3 * result['reported_v']:.3f} mV")
        tally.check(result["percent"] <= SHARE_PCT[level], f"{arguments.mode}: {level} {net} drop "
                                                          f"{result['percent']:.3f}%, at most {SHARE_PCT[level]}% "
                                                          f"(its share)")
    for net in NETS:
        if ("chofu_dep", net) not in results or ("dep_partition", net) not in results:
            tally.check(False, f"{net}: a level has no figure")
            continue
        total = results[("chofu_dep", net)]["percent"] + results[("dep_partition", net)]["percent"]
        tally.check(total <= BLOCK_SHARE_PCT, f"{arguments.mode}: {net} drop of both levels {total:.3f}% at the "
                                              f"measured power, {MARGIN * total:.3f}% at {MARGIN} times it (block's "
                                              f"share {BLOCK_SHARE_PCT}% and {MARGIN * BLOCK_SHARE_PCT}%, limit "
                                              f"{LIMIT_PCT}% with the chip's grid)")

    # FEED CURRENTS
    rail_ma = 1e3 * sum(top_watts.values()) / VOLTS
    print(f"{'net':4} {'edge':6} {'x um':>8} {'mA':>7}")
    for net, layer, x, edge in feed_currents.feeds(arguments.config, arguments.die_height):
        if ("chofu_dep", net) not in results:
            continue
        cut_y = feed_currents.CUT_UM if edge == "south" else arguments.die_height - feed_currents.CUT_UM
        try:
            amps, count = feed_currents.crossings(results[("chofu_dep", net)]["current_file"], layer, x,
                                                  arguments.feed_width, cut_y)
        except ValueError as error:
            tally.check(False, str(error))
            continue
        if count == 0:
            tally.check(False, f"{net} feed at x {x} ({edge}): no segment crosses y = {cut_y:.1f}")
            continue
        results[("chofu_dep", net)].setdefault("feeds", []).append(1e3 * amps)
        print(f"{net:4} {edge:6} {x:8.1f} {1e3 * amps:7.2f}")
    for net in NETS:
        carried = sum(results.get(("chofu_dep", net), {}).get("feeds", []))
        tally.check(abs(carried - rail_ma) <= feed_currents.SHARE_TOLERANCE * rail_ma,
                    f"{arguments.mode}: the {net} feeds carry {carried:.1f} mA in all, against {rail_ma:.1f} mA "
                    f"from the power")
    tally.finish()


if __name__ == "__main__":
    netlists.guarded(main)
