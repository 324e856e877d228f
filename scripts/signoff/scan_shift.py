#!/usr/bin/env python3
"""Shift a pseudo-random pattern through every scan chain of the netlists and check each chain's length."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlists  # noqa: E402

CHAINS = {"dep_partition": 4, "chofu_dep": 20}
BUFFER = re.compile(r"sg13g2_(buf|dlygate4sd\d)_\d+$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")


# NETLIST READING
class Module:
    """One flat module of a structural netlist: its ports, instances and net aliases."""

    def __init__(self, path, name):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        match = re.search(r"\bmodule\s+" + re.escape(name) + r"\s*\((.*?)\bendmodule", text, flags=re.S)
        if match is None:
            raise netlists.Missing(f"module {name} not found in {path}")
        self.ranges = {}
        self.inputs = set()
        self.outputs = set()
        self.cells = {}
        self.pins = {}
        self.parent = {}
        # The first statement is the port list.
        for statement in match.group(1).split(";")[1:]:
            statement = statement.strip()
            kind = statement.split(None, 1)[0] if statement else ""
            if kind in ("input", "output", "inout", "wire"):
                self.declare(kind, statement)
            elif kind == "assign":
                left, right = statement[len("assign"):].split("=", 1)
                for one, other in zip(self.bits(left), self.bits(right)):
                    self.join(one, other)
            elif statement:
                self.instance(statement)

    def declare(self, kind, statement):
        found = re.match(r"\w+\s*(?:\[(\d+):(\d+)\])?\s*(.*)$", statement, flags=re.S)
        for name in found.group(3).split(","):
            name = self.clean(name)
            if found.group(1) is not None:
                self.ranges[name] = (int(found.group(1)), int(found.group(2)))
            if kind in ("input", "output"):
                for bit in self.bits(name):
                    (self.inputs if kind == "input" else self.outputs).add(bit)

    @staticmethod
    def clean(name):
        name = name.strip()
        return name[1:].strip() if name.startswith("\\") else name

    def bits(self, expression):
        """The bit-level net names of an expression, most significant first."""
        expression = expression.strip()
        if expression.startswith("{"):
            parts, depth, current = [], 0, ""
            for char in expression[1:-1]:
                if char == "," and depth == 0:
                    parts.append(current)
                    current = ""
                    continue
                depth += char == "{"
                depth -= char == "}"
                current += char
            parts.append(current)
            return [bit for part in parts for bit in self.bits(part)]
        if re.match(r"\d+'[bhd]", expression):
            return [f"const:{expression}"]
        if expression.startswith("\\"):
            return [self.clean(expression)]
        found = re.match(r"([\w$]+)\s*\[(\d+):(\d+)\]$", expression)
        if found:
            high, low = int(found.group(2)), int(found.group(3))
            step = -1 if high >= low else 1
            return [f"{found.group(1)}[{index}]" for index in range(high, low + step, step)]
        found = re.match(r"([\w$]+)\s*\[(\d+)\]$", expression)
        if found:
            return [f"{found.group(1)}[{found.group(2)}]"]
        if expression in self.ranges:
            high, low = self.ranges[expression]
            step = -1 if high >= low else 1
            return [f"{expression}[{index}]" for index in range(high, low + step, step)]
        return [expression]

    def instance(self, statement):
        found = re.match(r"(\\\S+|[\w$]+)\s+(\\\S+|[\w$]+)\s*(?:#\s*\(.*?\)\s*)?\((.*)\)$", statement, flags=re.S)
        if found is None:
            raise netlists.Missing(f"unparsed statement: {statement[:80]}")
        cell, name = self.clean(found.group(1)), self.clean(found.group(2))
        self.cells[name] = cell
        pins = {}
        body = found.group(3)
        for pin in re.finditer(r"\.(\w+)\s*\(", body):
            depth, index = 1, pin.end()
            while depth:
                depth += {"(": 1, ")": -1}.get(body[index], 0)
                index += 1
            expression = body[pin.end():index - 1]
            if not expression.strip():
                continue
            nets = self.bits(expression)
            if len(nets) == 1:
                pins[pin.group(1)] = nets[0]
            for offset, net in enumerate(reversed(nets)):
                pins[f"{pin.group(1)}[{offset}]"] = net
        self.pins[name] = pins

    def find(self, net):
        while self.parent.get(net, net) != net:
            net = self.parent[net]
        return net

    def join(self, one, other):
        one, other = self.find(one), self.find(other)
        if one != other:
            self.parent[one] = other

    def index_loads(self):
        self.loads = {}
        for name, pins in self.pins.items():
            for pin, net in pins.items():
                self.loads.setdefault(self.find(net), []).append((name, pin))
        self.port_of = {}
        for bit in self.outputs:
            self.port_of.setdefault(self.find(bit), []).append(bit)


# CHAIN TRACING
def next_stages(module, net):
    """Chain stages reached from a net through buffers and inverters: (kind, instance or port, pin, inversion)."""
    found, queue, seen = [], [(module.find(net), 0)], set()
    while queue:
        net, inverted = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        for port in module.port_of.get(net, []):
            if port.startswith("scan_out["):
                found.append(("port", port, None, inverted))
        for name, pin in module.loads.get(net, []):
            cell = module.cells[name]
            if pin == "SCD" and SCAN_FLOP.match(cell):
                found.append(("flop", name, pin, inverted))
            elif cell == "dep_partition" and pin.startswith("scan_in["):
                found.append(("partition", name, pin, inverted))
            elif pin == "A" and (BUFFER.match(cell) or INVERTER.match(cell)):
                output = module.pins[name].get("X" if BUFFER.match(cell) else "Y")
                if output is not None:
                    queue.append((module.find(output), inverted ^ bool(INVERTER.match(cell))))
    return found


def trace(module, chain, partition_chains, visited):
    """Length and inversion of chain scan_in[chain] to scan_out[chain], or an error message.

    The module's own flops on the chain are added to visited.
    """
    net, length, inverted = f"scan_in[{chain}]", 0, 0
    while True:
        stages = next_stages(module, net)
        if len(stages) != 1:
            return None, None, (f"after {length} flops the chain reaches {len(stages)} stages "
                                f"({', '.join(stage[1] for stage in stages[:4])})")
        kind, name, pin, flip = stages[0]
        inverted ^= flip
        if kind == "port":
            if name != f"scan_out[{chain}]":
                return None, None, f"ends on {name}"
            return length, inverted, None
        if name in visited and kind == "flop":
            return None, None, f"loops back to {name}"
        if kind == "flop":
            visited.add(name)
            length += 1
            net = module.pins[name].get("Q")
        else:
            bit = int(pin[len("scan_in["):-1])
            if partition_chains is None or partition_chains.get(bit) is None:
                return None, None, f"reaches {name}.{pin}, whose chain is unknown"
            inner_length, inner_inverted = partition_chains[bit]
            length += inner_length
            inverted ^= inner_inverted
            net = module.pins[name].get(f"scan_out[{bit}]")
        if net is None:
            return None, None, f"{name} has no output net"


def chains_of(tally, level, module, partition_chains, outputs):
    module.index_loads()
    unknown = sorted({cell for cell in module.cells.values() if cell not in outputs})
    tally.check(not unknown, f"{level}: every cell has a model" + (f"; not: {', '.join(unknown[:6])}" if unknown else ""))
    shorted = driven_twice(module, outputs)
    examples = [f"{net} by {' and '.join(found[:3])}" for net, found in list(shorted.items())[:3]]
    tally.check(not shorted, f"{level}: no net has two drivers" + (f"; {len(shorted)} have: " + "; ".join(examples)
                                                                   if shorted else ""))
    found, visited = {}, set()
    for chain in range(CHAINS[level]):
        length, inverted, error = trace(module, chain, partition_chains, visited)
        tally.check(error is None, f"{level} chain {chain}: traced from scan_in[{chain}] to scan_out[{chain}], "
                                   + (f"{length} flops{' (inverted)' if inverted else ''}" if error is None
                                      else error))
        found[chain] = None if error else (length, inverted)
    flops = [name for name, cell in module.cells.items() if SCAN_FLOP.match(cell)]
    tally.check(len(visited) == len(flops), f"{level}: {len(visited)} of its own {len(flops)} scan flops are on the chains")
    return found


# DRIVERS
def output_pins(paths):
    """Output pin names of every module in the given model files."""
    outputs = {}
    for path in paths:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", open(path).read(), flags=re.S)
        for found in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule", text, flags=re.S):
            names = set()
            for declaration in re.finditer(r"\boutput\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([^;]*);", found.group(2)):
                names.update(name.strip() for name in declaration.group(1).split(","))
            outputs[found.group(1)] = names
    return outputs


def driven_twice(module, outputs):
    """Nets with more than one driver, with their drivers; an assign joins its two names into one net."""
    drivers = {}
    for bit in module.inputs:
        drivers.setdefault(module.find(bit), []).append(f"input {bit}")
    for name, pins in module.pins.items():
        cell_outputs = outputs.get(module.cells[name], set())
        for pin, net in pins.items():
            if "[" in pin and pin.split("[")[0] in cell_outputs and not net.startswith("const:"):
                drivers.setdefault(module.find(net), []).append(f"{name}/{pin}")
    return {net: found for net, found in drivers.items() if len(found) > 1}


# SIMULATION
def shift(tally, level, sources, lengths, work, bits):
    plusargs = [f"+bits={bits}"]
    for chain, (length, inverted) in lengths.items():
        plusargs += [f"+length{chain}={length}", f"+invert{chain}={int(inverted)}"]
    defines = ["FUNCTIONAL"] + (["PARTITION"] if level == "dep_partition" else [])
    output = netlists.compile_and_run(work, f"shift_{level}", [os.path.join(netlists.HERE, "scan_shift_tb.sv")]
                                      + sources, "scan_shift_tb", defines, plusargs, 7200)
    seen = set()
    for line in output.splitlines():
        found = re.match(r"CHAIN (\d+) LENGTH (\d+) BITS (\d+) MISMATCHES (\d+) UNKNOWN (\d+)", line)
        if found:
            chain, length, count, wrong, unknown = (int(value) for value in found.groups())
            seen.add(chain)
            tally.check(wrong == 0, f"{level} chain {chain}: {count - wrong} of {count} pseudo-random bits out "
                                    f"after exactly {length} shifts ({unknown} unknown)")
        elif line.startswith(("chain ", "BENCH FAIL")):
            print("      " + line)
    tally.check("BENCH DONE" in output and seen == set(lengths),
                f"{level}: the simulation ended and reported {len(seen)} of {len(lengths)} chains")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    netlists.level_arguments(parser)
    parser.add_argument("--levels", nargs="+", default=["dep_partition", "chofu_dep"], choices=netlists.LEVELS)
    parser.add_argument("--bits", type=int, default=256, help="pattern bits compared at each chain's output")
    parser.add_argument("--length", action="append", default=[], metavar="LEVEL:CHAIN:LENGTH",
                        help="use this length in place of the traced one (to see the check fail)")
    arguments = parser.parse_args()
    tally = netlists.Tally("scan_shift")
    work = netlists.work_folder("scan_shift")
    print("Chain lengths are traced in the netlists from scan_in through SCD and Q of the scan flops, across "
          "buffers and inverters; the flow's own chain report is not read.")

    try:
        sources = {level: netlists.netlist(level, getattr(arguments, level), work) for level in netlists.LEVELS
                   if level in arguments.levels or level == "dep_partition"}
        models = netlists.kit_models(work)
    except netlists.Missing as error:
        tally.check(False, str(error))
        tally.finish()

    try:
        modules = {level: Module(path, level) for level, path in sources.items()}
    except netlists.Missing as error:
        tally.check(False, str(error))
        tally.finish()

    outputs = output_pins(models)
    if outputs.get("sg13g2_sdfrbpq_1") != {"Q"}:
        tally.check(False, "the output pins of the kit's cells were not read from their models")
        tally.finish()
    outputs["dep_partition"] = {bit.split("[")[0] for bit in modules["dep_partition"].outputs}
    partition = chains_of(tally, "dep_partition", modules["dep_partition"], None, outputs)
    for level in arguments.levels:
        lengths = partition
        if level == "chofu_dep":
            lengths = chains_of(tally, level, modules[level], partition, outputs)
        lengths = dict(lengths)
        for override in arguments.length:
            name, chain, length = override.split(":")
            if name == level and lengths.get(int(chain)):
                print(f"note  {level} chain {chain}: length {length} given in place of {lengths[int(chain)][0]}")
                lengths[int(chain)] = (int(length), lengths[int(chain)][1])
        if not all(lengths.values()):
            tally.check(False, f"{level}: not simulated, because a chain could not be traced")
            continue
        files = [sources[level]] + ([sources["dep_partition"]] if level == "chofu_dep" else [])
        try:
            shift(tally, level, files + models, lengths, work, arguments.bits)
        except netlists.Missing as error:
            tally.check(False, f"{level}: {error}")
    print("not read: the flow's scan chain report; functional (capture) cycles are not simulated")
    tally.finish()


if __name__ == "__main__":
    netlists.guarded(main)
