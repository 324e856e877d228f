#!/usr/bin/env python3
"""Compares the wiring of a proof harness around its instances with the design's wiring of the same instances."""

import argparse
import json
import sys

PASS_CELLS = ("$buf", "$pos")


class Netlist:
    def __init__(self, path, module):
        design = json.load(open(path))
        self.module = design["modules"][module]
        self.cells = self.module["cells"]
        self.drivers = {}
        for name, port in self.module["ports"].items():
            if port["direction"] == "input":
                for index, bit in enumerate(port["bits"]):
                    self.drivers[bit] = ("port", name, index)
        for name, cell in self.cells.items():
            for port, direction in cell.get("port_directions", {}).items():
                if direction == "output":
                    for index, bit in enumerate(cell["connections"][port]):
                        self.drivers[bit] = ("cell", name, port, index)
        # the shortest name of each net, in the module's own scope first
        self.names = {}
        for name, net in sorted(self.module["netnames"].items(), key=lambda item: (item[0].count("."), len(item[0]))):
            for bit in net["bits"]:
                self.names.setdefault(bit, name)

    def pin_bits(self, instance, pin):
        return self.cells[instance]["connections"][pin]

    def inputs_of(self, instance):
        cell = self.cells[instance]
        return [pin for pin, direction in cell["port_directions"].items() if direction == "input"]

    def and_leaves(self, bit):
        """Leaves of the AND tree that drives a bit, or None when another kind of cell drives it."""
        driver = self.drivers.get(bit)
        if driver is None or driver[0] != "cell":
            return None
        cell = self.cells[driver[1]]
        connections = cell["connections"]
        if cell["type"] in PASS_CELLS:
            terms = [connections["A"][driver[3]]]
            return [leaf for term in terms for leaf in self.expand(term)]
        if cell["type"] == "$and":
            terms = [connections["A"][driver[3]], connections["B"][driver[3]]]
        elif cell["type"] == "$logic_and" and len(connections["A"]) == 1 and len(connections["B"]) == 1:
            terms = connections["A"] + connections["B"]
        elif cell["type"] == "$reduce_and":
            terms = connections["A"]
        else:
            return None
        return [leaf for term in terms for leaf in self.expand(term)]

    def expand(self, bit):
        leaves = self.and_leaves(bit) if not isinstance(bit, str) else None
        return leaves if leaves is not None else [bit]


# An input pin of a harness instance driven by another instance must be driven by the same pin in the design,
# the harness clock by the design's clock port, and a harness input that reaches several pins (the reset) by
# one net. An AND of instance terms and free inputs must be an AND with the same instance terms. A constant is
# an assumption that the bench checks at the pin. An input that reaches one pin, or an $anyseq, is free.
def harness_class(harness, bit, mapped, clock_bits, users):
    if isinstance(bit, str):
        return ("constant", bit)
    if bit in clock_bits:
        return ("clock",)
    driver = harness.drivers.get(bit)
    if driver is None:
        return ("undriven",)
    if driver[0] == "port":
        return ("shared", bit) if len(users.get(bit, ())) > 1 else ("free",)
    if driver[1] in mapped:
        return ("instance", driver[1], driver[2], driver[3])
    if harness.cells[driver[1]]["type"] == "$anyseq":
        return ("free",)
    leaves = harness.and_leaves(bit)
    if leaves is not None:
        return ("and", [harness_class(harness, leaf, mapped, clock_bits, users) for leaf in leaves])
    return ("other", harness.cells[driver[1]]["type"])


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--harness", required=True, help="JSON:MODULE")
    parser.add_argument("--design", required=True, help="JSON:MODULE")
    parser.add_argument("--map", action="append", required=True, help="HARNESS_INSTANCE=DESIGN_INSTANCE")
    parser.add_argument("--clock", default="clk")
    args = parser.parse_args()

    harness = Netlist(*args.harness.split(":"))
    design = Netlist(*args.design.split(":"))
    mapped = dict(item.split("=") for item in args.map)
    clock_bits = set(harness.module["netnames"][args.clock]["bits"])
    design_clock = design.module["ports"][args.clock]["bits"][0]

    # harness inputs that reach more than one instance pin
    users = {}
    for instance in mapped:
        for pin in harness.inputs_of(instance):
            for index, bit in enumerate(harness.pin_bits(instance, pin)):
                users.setdefault(bit, set()).add((instance, pin, index))

    failures = 0
    compared = 0
    shared = {}
    for instance, design_instance in mapped.items():
        if design_instance not in design.cells:
            print("FAIL: %s has no instance %s" % (args.design, design_instance))
            failures += 1
            continue
        for pin in sorted(harness.inputs_of(instance)):
            kinds = set()
            problems = {}
            design_bits = design.pin_bits(design_instance, pin)
            harness_bits = harness.pin_bits(instance, pin)
            if len(design_bits) != len(harness_bits):
                problems["%d bits wide in the harness, %d in the design" % (len(harness_bits), len(design_bits))] = []
                harness_bits = harness_bits[:len(design_bits)]
            for index, bit in enumerate(harness_bits):
                kind = harness_class(harness, bit, mapped, clock_bits, users)
                kinds.add(kind[0])
                design_bit = design_bits[index]
                if kind[0] == "instance":
                    expected = design.pin_bits(mapped[kind[1]], kind[2])[kind[3]]
                    if design_bit != expected:
                        problems.setdefault("not from %s.%s" % (mapped[kind[1]], kind[2]), []).append(index)
                elif kind[0] == "clock":
                    if design_bit != design_clock:
                        problems.setdefault("not from the clock port", []).append(index)
                elif kind[0] == "shared":
                    shared.setdefault(kind[1], set()).add((design_bit, "%s.%s" % (design_instance, pin)))
                elif kind[0] == "and":
                    design_leaves = design.and_leaves(design_bit) or []
                    for leaf in kind[1]:
                        if leaf[0] == "instance":
                            expected = design.pin_bits(mapped[leaf[1]], leaf[2])[leaf[3]]
                            if expected not in design_leaves:
                                problems.setdefault("no AND term from %s.%s" % (mapped[leaf[1]], leaf[2]), []).append(index)
                        elif leaf[0] != "free":
                            problems.setdefault("an AND term of class %s" % leaf[0], []).append(index)
                elif kind[0] in ("undriven", "other"):
                    problems.setdefault("driven by %s in the harness" % (kind,), []).append(index)
            compared += 1
            label = "/".join(sorted(kinds))
            if kinds == {"constant"}:
                net = design.names.get(design_bits[0], str(design_bits[0]))
                label = "tied to %s in the harness; design net %s" % (
                    "".join(reversed(harness.pin_bits(instance, pin))), net)
            if problems:
                failures += 1
                text = "; ".join("%d bits %s" % (len(bits), reason) for reason, bits in problems.items())
                print("FAIL: %s.%s (%s): %s" % (design_instance, pin, label, text))
            else:
                print("pass: %s.%s (%s)" % (design_instance, pin, label))

    for bit, pins in shared.items():
        nets = {net for net, _ in pins}
        names = ", ".join(sorted(pin for _, pin in pins))
        compared += 1
        if len(nets) != 1:
            failures += 1
            print("FAIL: one harness net (%s) reaches %s on %d design nets" % (harness.names.get(bit), names, len(nets)))
        else:
            print("pass: one net (%s in the harness, %s in the design) reaches %s" % (
                harness.names.get(bit), design.names.get(nets.pop()), names))

    if compared == 0:
        print("FAIL: nothing compared")
        failures += 1
    print("%s: %d pins and shared nets compared, %d failed" % ("PASS" if failures == 0 else "FAIL", compared, failures))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
