#!/usr/bin/env python3
"""Gives the partition's final abstract the obstructions that the top was routed against.

make signoff routes the top on the partition's abstract from before the partition's ECO (the early views), and
the top's database keeps that abstract's obstructions. The final abstract, written after the ECO, draws each
layer's obstruction around the shapes that the ECO left, so its edge can move inward where the ECO took away an
outermost wire. The top's routing keeps out of the larger obstruction, so it also keeps out of the smaller one,
and the final abstract then takes the early obstructions so that both describe the partition alike.

Usage: abstract_envelope.py FINAL_LEF ROUTED_LEF

FINAL_LEF is rewritten in place when every rectangle of its OBS section lies inside a rectangle of ROUTED_LEF's
on the same layer; its OBS section then becomes ROUTED_LEF's. Everything outside the OBS sections must be the
same in both files. The script fails, and changes nothing, when the files differ outside OBS, when an OBS section
is missing or unreadable, or when a final obstruction reaches outside the routed ones, since the top's routing
was then not made against it.
"""
import re
import sys


def split(text, path):
    """Returns the text before the OBS section, the section's lines and the text after it."""
    match = re.search(r"^( *)OBS *\n(.*?)^\1END *\n", text, re.M | re.S)
    if not match:
        raise ValueError(f"{path}: no OBS section")
    if re.search(r"^ *OBS *$", text[match.end():], re.M):
        raise ValueError(f"{path}: more than one OBS section")
    return text[:match.start()], match.group(0), text[match.end():]


def rectangles(section, path):
    """Returns a list of (layer, x1, y1, x2, y2) from an OBS section; any other line fails."""
    shapes = []
    layer = None
    for line in section.splitlines()[1:-1]:
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and len(words) == 3 and words[2] == ";":
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and layer:
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            shapes.append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
        else:
            raise ValueError(f"{path}: unread line in OBS: {line.strip()}")
    if not shapes:
        raise ValueError(f"{path}: OBS section without a rectangle")
    return shapes


def inside(shape, others):
    layer, x1, y1, x2, y2 = shape
    return any(other[0] == layer and other[1] <= x1 and other[2] <= y1 and x2 <= other[3] and y2 <= other[4]
               for other in others)


def main(argv):
    if len(argv) != 3:
        print(__doc__.splitlines()[0])
        print("usage: abstract_envelope.py FINAL_LEF ROUTED_LEF")
        return 2
    final_path, routed_path = argv[1], argv[2]
    try:
        final_text = open(final_path).read()
        routed_text = open(routed_path).read()
        final_head, final_obs, final_tail = split(final_text, final_path)
        routed_head, routed_obs, routed_tail = split(routed_text, routed_path)
        final_shapes = rectangles(final_obs, final_path)
        routed_shapes = rectangles(routed_obs, routed_path)
    except (OSError, ValueError) as error:
        print(f"FAIL: {error}")
        return 1
    if (final_head, final_tail) != (routed_head, routed_tail):
        print("FAIL: the abstracts differ outside their OBS sections (size, pins or supply), so the top must be "
              "routed again on the final abstract")
        return 1
    outside = [shape for shape in final_shapes if not inside(shape, routed_shapes)]
    if outside:
        for layer, x1, y1, x2, y2 in outside:
            print(f"outside: {layer} {x1:g} {y1:g} {x2:g} {y2:g}")
        print(f"FAIL: {len(outside)} final obstructions reach outside those the top was routed against, so the top "
              "must be routed again on the final abstract")
        return 1
    if final_obs == routed_obs:
        print(f"PASS: the final abstract's {len(final_shapes)} obstructions equal those the top was routed against")
        return 0
    with open(final_path, "w") as stream:
        stream.write(final_head + routed_obs + final_tail)
    print(f"PASS: the final abstract's {len(final_shapes)} obstructions lie inside the {len(routed_shapes)} that the "
          f"top was routed against, which {final_path} now carries")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv))
