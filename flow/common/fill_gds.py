# ACTIVE AND METAL FILL ON A FINAL GDS
# Adds Activ and Metal1 to Metal5 fill shapes (datatype 22) to a level's merged GDS, in a cell of their own that
# the top cell places once, and writes a new GDS. The flow's own fill (OpenROAD's density fill, metal only, in the
# cell TOP_DEF_FILL) stays, but it is sparse: 2 x 5 um shapes 1 um from other metal, which left the partition's
# Metal2 at 10 to 19% of each 100 um tile over its logic, where routed wires leave only narrow gaps. This fill keeps
# to the spacings of the kit's fill rules (the SG13G2 layout rules, sections on Activ:filler and Metal(n):filler):
#   Activ:filler  1.10 to GatPoly and Cont, 0.42 to Activ, 1.00 to TRANS and between fill shapes, at least 1.00
#                 outside and inside the edges of NWell and nBuLay, 1.50 from the edges of PWell:block; 1 to 5 um.
#   Metaln:filler 0.42 to Metal(n) and to other fill, 1.00 to TRANS; 1 to 5 um wide.
# Shapes keep 1 um inside the die, and none goes inside a cell placed in the top cell whose name matches
# keep_out_cells (the kit's SRAMs, and at the top the partitions, which carry their own fill). Each layer gets
# squares on a grid fixed to the die's origin where they fit (Activ 3.4 um at a 5 um pitch, metal 2 um at 3 um),
# then strips in what is left: every gap at least 1 um wide once the spacings are kept, cut by 0.6 um slots on a
# 5 um grid. The die is filled in 50 um tiles by worker processes; a tile's squares and strips stay inside it, on
# grids that line up across tiles, so that tiles cannot collide.
#
# Usage: klayout -b -r fill_gds.py -rd input=IN.gds -rd output=OUT.gds [-rd keep_out_cells=REGEX]
#        [-rd threads=N] [-rd report=FILL.txt]
# or:    python3 fill_gds.py --input IN.gds --output OUT.gds ... (with the klayout module)
import concurrent.futures
import math
import multiprocessing
import re
import sys
import time

import pya

# (name, fill layer, keep-outs [(layer, datatype, distance) or (layer, datatype, 'edge', distance)],
#  (square side, space between squares, space from the squares to the strips))
METAL_KEEP = lambda n: [(n, 0, 0.42), (n, 2, 0.42), (n, 22, 0.42), (n, 23, 0.0), (n, 24, 0.42), (26, 0, 1.0),
                        (160, 0, 0.0)]
LAYERS = [
    ("Activ", (1, 22),
     [(1, 0, 0.42), (1, 20, 0.42), (1, 22, 1.0), (1, 23, 0.0), (5, 0, 1.1), (5, 22, 1.1), (6, 0, 1.1),
      (26, 0, 1.0), (31, 0, "edge", 1.0), (32, 0, "edge", 1.0), (46, 21, "edge", 1.5)],
     (3.4, 1.6, 1.0)),
    ("Metal1", (8, 22), METAL_KEEP(8), (2.0, 1.0, 0.42)),
    ("Metal2", (10, 22), METAL_KEEP(10), (2.0, 1.0, 0.42)),
    ("Metal3", (30, 22), METAL_KEEP(30), (2.0, 1.0, 0.42)),
    ("Metal4", (50, 22), METAL_KEEP(50), (2.0, 1.0, 0.42)),
    ("Metal5", (67, 22), METAL_KEEP(67), (2.0, 1.0, 0.42)),
]
TILE = 50.0
HALO = 5.0
DIE_MARGIN = 1.0
FILL_CELL = "{top}_fill"

STATE = {}


def settings():
    """Options from klayout's -rd variables or from the command line."""
    names = ("input", "output", "keep_out_cells", "threads", "report", "layers")
    found = {name: globals().get(name) for name in names}
    argv = sys.argv[1:]
    for index, word in enumerate(argv):
        if word.startswith("--") and word[2:].replace("-", "_") in names and index + 1 < len(argv):
            found[word[2:].replace("-", "_")] = argv[index + 1]
    if not found["input"] or not found["output"]:
        raise SystemExit("fill_gds: give input and output")
    found["threads"] = int(found["threads"] or 4)
    found["keep_out_cells"] = found["keep_out_cells"] or r"^RM_IHPSG13_"
    found["layers"] = (found["layers"] or ",".join(name for name, *_ in LAYERS)).split(",")
    return found


def keep_out_boxes(layout, top, pattern):
    """The boxes of the top cell's instances of every cell whose name matches pattern."""
    boxes = pya.Region()
    expression = re.compile(pattern)
    for instance in top.each_inst():
        if expression.search(layout.cell(instance.cell_index).name):
            boxes.insert(instance.bbox())
    return boxes


def keep_region(shapes, keep_outs, margin, dbu):
    """Where no footprint (a fill shape grown by margin) may reach: each keep-out grown by its distance less margin."""
    keep = pya.Region()
    for entry in keep_outs:
        layer, datatype, distance = entry[0], entry[1], entry[-1]
        region = shapes(layer, datatype)
        if region.is_empty():
            continue
        grow = int(round(max(0.0, distance - margin) / dbu))
        if len(entry) == 4:
            # Both sides of the edges: outside by the distance, inside by the distance and the margin.
            keep += region.sized(grow, 2) - region.sized(-int(round((distance + margin) / dbu)), 2)
        else:
            keep += region.sized(grow, 2) if grow else region
    return keep


SLOT = 0.6
SLOT_PITCH = 5.0
FILL_WIDTH = 1.0
FILL_SPACE = 0.42


def slots(tile, die, dbu):
    """Lines SLOT wide, centred on every SLOT_PITCH from the die's origin, over the tile."""
    region = pya.Region()
    pitch, half = int(round(SLOT_PITCH / dbu)), int(round(SLOT / 2 / dbu))
    big = tile.enlarged(pitch, pitch)
    first = (big.left - die.left) // pitch
    for k in range(first, first + big.width() // pitch + 2):
        x = die.left + k * pitch
        region.insert(pya.Box(x - half, big.bottom, x + half, big.top))
    first = (big.bottom - die.bottom) // pitch
    for k in range(first, first + big.height() // pitch + 2):
        y = die.bottom + k * pitch
        region.insert(pya.Box(big.left, y - half, big.right, y + half))
    return region


def tile_fill(job):
    """Fill shapes for one tile: {layer name: [box as (left, bottom, right, top), or polygon as text]}, in
    database units (the worker processes return them to the main one, which places them)."""
    ix, iy = job
    layout, top, die, blocked, dbu = STATE["layout"], STATE["top"], STATE["die"], STATE["blocked"], STATE["dbu"]
    tile = pya.Box(die.left + int(ix * TILE / dbu), die.bottom + int(iy * TILE / dbu),
                   die.left + int((ix + 1) * TILE / dbu), die.bottom + int((iy + 1) * TILE / dbu)) & die
    search = tile.enlarged(int(HALO / dbu), int(HALO / dbu))
    inside = pya.Region(die.enlarged(-int(DIE_MARGIN / dbu), -int(DIE_MARGIN / dbu))) & pya.Region(tile)
    inside -= blocked & pya.Region(search)
    found = {}
    if inside.is_empty():
        return job, found
    cache = {}

    def shapes(layer, datatype):
        if (layer, datatype) not in cache:
            index = layout.find_layer(layer, datatype)
            region = pya.Region()
            if index is not None:
                region = pya.Region(top.begin_shapes_rec_overlapping(index, search)) & pya.Region(search)
                region.merge()
            cache[(layer, datatype)] = region
        return cache[(layer, datatype)]

    for name, (fill_layer, fill_datatype), keep_outs, patterns in STATE["layers"]:
        placed = pya.Region()
        positions = []
        side, space, strip_space = patterns
        # Squares on the die's grid where they fit.
        margin = space / 2.0
        allowed = inside - keep_region(shapes, keep_outs, margin, dbu)
        if not allowed.is_empty():
            pitch = int(round((side + space) / dbu))
            scratch = pya.Layout()
            scratch.dbu = dbu
            target = scratch.create_cell("t")
            pattern_cell = scratch.create_cell("f")
            allowed.fill(target, pattern_cell.cell_index(), pya.Box(0, 0, pitch, pitch), pya.Point(die.left, die.bottom))
            offset = int(round(margin / dbu))
            width = int(round(side / dbu))
            for instance in target.each_inst():
                array = instance.cell_inst
                regular = array.is_regular_array()
                na, nb = (array.na, array.nb) if regular else (1, 1)
                a, b = (array.a, array.b) if regular else (pya.Vector(), pya.Vector())
                origin = array.trans.disp
                for i in range(na):
                    for j in range(nb):
                        x = origin.x + i * a.x + j * b.x + offset
                        y = origin.y + i * a.y + j * b.y + offset
                        positions.append((x, y, x + width, y + width))
                        placed.insert(pya.Box(x, y, x + width, y + width))
        # Strips: what is left, at least 1 um wide, cut by slots on a 5 um grid into pieces of at most 4.4 um
        # across, so that no piece is wider than 5 um and none crosses a tile's edge (tiles are 50 um).
        allowed = inside - keep_region(shapes, keep_outs, 0.0, dbu)
        if not placed.is_empty():
            allowed -= placed.sized(int(round(strip_space / dbu)), 2)
        allowed -= slots(tile, die, dbu)
        half = int(round(0.5 / dbu))
        near = int(round(FILL_SPACE / dbu))
        opened = allowed.sized(-half, 2).sized(half, 2)
        if not opened.is_empty():
            # Opening cuts thin necks, which can leave two pieces closer than the fill space, and can leave steps
            # narrower than the fill width: a piece that the kit's width check of fill would flag is left out, and
            # of two pieces too close the first of the pair, until none is flagged.
            for _ in range(5):
                errors = opened.width_check(int(round(FILL_WIDTH / dbu))).polygons(1)
                close = opened.space_check(near)
                if errors.is_empty() and close.is_empty():
                    break
                if not errors.is_empty():
                    opened = opened.select_not_interacting(errors)
                if not close.is_empty():
                    opened = opened.select_not_interacting(close.first_edges())
            else:
                opened = pya.Region()
            for polygon in opened.each_merged():
                positions.append(polygon.to_s())
        found[name] = positions
    return job, found


def main():
    options = settings()
    start = time.time()
    layout = pya.Layout()
    layout.read(options["input"])
    top = layout.top_cell()
    dbu = layout.dbu
    die = top.bbox()
    chosen = [entry for entry in LAYERS if entry[0] in options["layers"]]
    STATE.update(layout=layout, top=top, die=die, dbu=dbu, layers=chosen,
                 blocked=keep_out_boxes(layout, top, options["keep_out_cells"]))
    nx = int(math.ceil(die.width() * dbu / TILE))
    ny = int(math.ceil(die.height() * dbu / TILE))
    jobs = [(ix, iy) for iy in range(ny) for ix in range(nx)]
    print(f"fill_gds: {options['input']}, top {top.name}, die {die.width() * dbu:.2f} x {die.height() * dbu:.2f} um, "
          f"{len(jobs)} tiles of {TILE} um, {options['threads']} processes, "
          f"{STATE['blocked'].count()} kept-out cell boxes", flush=True)
    fill_name = FILL_CELL.format(top=top.name)
    if layout.has_cell(fill_name):
        raise SystemExit(f"fill_gds: {options['input']} already has a cell {fill_name}")
    fill = layout.create_cell(fill_name)
    counts = {}
    # A worker that dies stops the run (BrokenProcessPool), where a multiprocessing pool would wait for ever.
    context = multiprocessing.get_context("fork")
    with concurrent.futures.ProcessPoolExecutor(options["threads"], mp_context=context) as pool:
        for done, (job, found) in enumerate(pool.map(tile_fill, jobs, chunksize=4), 1):
            for name, (fill_layer, fill_datatype), keep_outs, patterns in chosen:
                index = layout.layer(fill_layer, fill_datatype)
                shapes = fill.shapes(index)
                for shape in found.get(name, []):
                    shapes.insert(pya.Box(*shape) if isinstance(shape, tuple) else pya.Polygon.from_s(shape))
                    counts[name] = counts.get(name, 0) + 1
            if done % 500 == 0:
                print(f"fill_gds: {done} of {len(jobs)} tiles, {time.time() - start:.0f} s", flush=True)
    top.insert(pya.CellInstArray(fill.cell_index(), pya.Trans()))
    lines = [f"fill_gds: {name}: {counts.get(name, 0)} shapes" for name, *_ in chosen]
    area = die.width() * dbu * die.height() * dbu
    for name, (fill_layer, fill_datatype), *_ in chosen:
        region = pya.Region(fill.shapes(layout.layer(fill_layer, fill_datatype)))
        lines.append(f"fill_gds: {name}: fill area {region.area() * dbu * dbu:.0f} um2, "
                     f"{100 * region.area() * dbu * dbu / area:.2f}% of the die")
    layout.write(options["output"])
    lines.append(f"fill_gds: wrote {options['output']} in {time.time() - start:.0f} s")
    print("\n".join(lines), flush=True)
    if options["report"]:
        with open(options["report"], "w") as handle:
            handle.write("\n".join(lines) + "\n")


main()
