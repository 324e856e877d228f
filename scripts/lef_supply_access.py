#!/usr/bin/env python3
"""Checks that a chip can feed each supply pin of a LEF abstract from outside the outline.

A pin on the feed layer is reached by a straight feed from the nearest die edge, as wide as the pin along that
edge, that covers the pin. The feed, widened on both sides by the layer's minimum spacing, must overlap no
obstruction on the layer and no pin of another net there. Every other point of the outline on that layer must be
obstructed or a pin, except the channel over each supply pin that the abstract leaves open (the pin, widened by
the margin on both sides). Prints one line for each supply pin rectangle and exits 1 if any fails, if any point is
left open outside the channels, and also if the LEF has no outline or no supply pin on the layer.
"""
import argparse
import pathlib
import re
import sys

EPSILON = 1e-6


def parse(text):
    """Outline, pins and obstructions of the first MACRO in a LEF text."""
    size = re.search(r"^\s*SIZE\s+([-0-9.]+)\s+BY\s+([-0-9.]+)\s*;", text, re.M)
    if not size:
        raise ValueError("no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-0-9.]+)\s+([-0-9.]+)\s*;", text, re.M)
    if origin and (float(origin.group(1)) != 0.0 or float(origin.group(2)) != 0.0):
        raise ValueError("ORIGIN is not 0 0")
    outline = (0.0, 0.0, float(size.group(1)), float(size.group(2)))

    pins = []
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        name, body = match.group(1), match.group(2)
        use = re.search(r"^\s*USE\s+(\S+)\s*;", body, re.M)
        for layer, box in rectangles(body):
            pins.append((name, use.group(1) if use else "SIGNAL", layer, box))

    obstructions = []
    block = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    if block:
        obstructions = rectangles(block.group(1))
    return outline, pins, obstructions


def rectangles(body):
    """(layer, box) for each RECT of a PORT or OBS body, in order."""
    found = []
    layer = None
    for line in body.splitlines():
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT":
            numbers = [float(word) for word in words[1:] if word != ";"]
            if len(numbers) != 4 or layer is None:
                raise ValueError(f"unparsed line: {line.strip()}")
            found.append((layer, tuple(numbers)))
        elif words[0] not in ("PORT", "END", "CLASS", "DIRECTION", "USE", "SHAPE"):
            raise ValueError(f"unparsed line: {line.strip()}")
    return found


def overlap(first, second):
    return (first[0] < second[2] - EPSILON and second[0] < first[2] - EPSILON
            and first[1] < second[3] - EPSILON and second[1] < first[3] - EPSILON)


def feed(box, outline):
    """The nearest edge and the feed from it that covers the pin."""
    left, bottom, right, top = outline
    distances = {"south": box[1] - bottom, "north": top - box[3], "west": box[0] - left, "east": right - box[2]}
    edge = min(distances, key=distances.get)
    if edge == "south":
        return edge, (box[0], bottom, box[2], box[3])
    if edge == "north":
        return edge, (box[0], box[1], box[2], top)
    if edge == "west":
        return edge, (left, box[1], box[2], box[3])
    return edge, (box[0], box[1], right, box[3])


def widen(box, edge, spacing):
    if edge in ("south", "north"):
        return (box[0] - spacing, box[1], box[2] + spacing, box[3])
    return (box[0], box[1] - spacing, box[2], box[3] + spacing)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("lef", type=pathlib.Path)
    parser.add_argument("--layer", default="TopMetal2")
    parser.add_argument("--spacing", type=float, default=2.0, help="minimum spacing on the layer, um (TM2.b)")
    parser.add_argument("--margin", type=float, default=4.0, help="open width beside each supply pin, um")
    args = parser.parse_args()

    try:
        outline, pins, obstructions = parse(args.lef.read_text())
    except (OSError, ValueError) as error:
        print(f"FAIL  {args.lef}: {error}")
        return 1

    blocked = [box for layer, box in obstructions if layer == args.layer]
    supplies = [(name, box) for name, use, layer, box in pins if use in ("POWER", "GROUND") and layer == args.layer]
    if not supplies:
        print(f"FAIL  {args.lef}: no supply pin on {args.layer}")
        return 1

    failed = 0
    for name, box in supplies:
        edge, path = feed(box, outline)
        region = widen(path, edge, args.spacing)
        problems = []
        if not any(abs(a - b) < EPSILON for a, b in zip(box, outline)):
            problems.append("does not touch the outline")
        hits = [other for other in blocked if overlap(region, other)]
        if hits:
            problems.append(f"{len(hits)} obstruction(s), first {hits[0]}")
        others = [(other, obox) for other, use, layer, obox in pins
                  if other != name and layer == args.layer and overlap(region, obox)]
        if others:
            problems.append(f"pin {others[0][0]} at {others[0][1]}")
        where = f"{name} {box} from the {edge} edge"
        if problems:
            print(f"FAIL  {where}: {'; '.join(problems)}")
            failed += 1
        else:
            print(f"PASS  {where}")
    print(f"{len(supplies) - failed} of {len(supplies)} supply pins on {args.layer} can be fed from outside")

    channels = [widen(feed(box, outline)[1], feed(box, outline)[0], args.margin) for name, box in supplies]
    covered = blocked + [box for name, use, layer, box in pins if layer == args.layer]
    opening = uncovered(outline, covered, channels)
    if opening:
        print(f"FAIL  {args.layer} at {opening} is neither obstructed, a pin nor a supply pin's channel")
        failed += 1
    return 1 if failed else 0


def uncovered(outline, covered, channels):
    """A point of the outline in no covered box and no channel, or None, on the grid of all their edges."""
    xs = sorted({outline[0], outline[2]} | {box[i] for box in covered + channels for i in (0, 2)})
    ys = sorted({outline[1], outline[3]} | {box[i] for box in covered + channels for i in (1, 3)})
    xs = [x for x in xs if outline[0] <= x <= outline[2]]
    ys = [y for y in ys if outline[1] <= y <= outline[3]]
    for left, right in zip(xs, xs[1:]):
        for bottom, top in zip(ys, ys[1:]):
            cell = (left, bottom, right, top)
            if right - left < EPSILON or top - bottom < EPSILON:
                continue
            if not any(inside(cell, box) for box in covered + channels):
                return ((left + right) / 2, (bottom + top) / 2)
    return None


def inside(cell, box):
    return (box[0] <= cell[0] + EPSILON and cell[2] <= box[2] + EPSILON
            and box[1] <= cell[1] + EPSILON and cell[3] <= box[3] + EPSILON)


if __name__ == "__main__":
    sys.exit(main())
