# DENSITY MAP OF A GDS
# Each layer's density (drawn and fill shapes merged) in square tiles, with KLayout's tiling processor: a CSV of
# every tile and a map in tenths (north up) on standard output. It checks nothing; the kit's density rules are
# judged by the sign-off run. It ends with each layer's global density and its 800 um windows (tiles of 100 um).
# Usage: python3 density_map.py GDS TILE_UM OUT.csv [LAYER,LAYER,...] [THREADS]   (with the klayout module)
import pya, sys, math
gds, T, out = sys.argv[1], float(sys.argv[2]), sys.argv[3]
layers = {"Activ": [(1,0),(1,22)], "GatPoly": [(5,0),(5,22)], "Metal1": [(8,0),(8,22)], "Metal2": [(10,0),(10,22)],
          "Metal3": [(30,0),(30,22)], "Metal4": [(50,0),(50,22)], "Metal5": [(67,0),(67,22)]}
sel = sys.argv[4].split(",") if len(sys.argv) > 4 else list(layers)
ly = pya.Layout(); ly.read(gds); top = ly.top_cell()
box = top.dbbox()
nx, ny = int(math.ceil(box.width()/T)), int(math.ceil(box.height()/T))
class Rcv(pya.TileOutputReceiver):
    def __init__(s): s.d = {}
    def put(s, ix, iy, tile, obj, dbu, clip):
        s.d[(ix, iy)] = obj
res = {}
for name in sel:
    tp = pya.TilingProcessor()
    tp.dbu = ly.dbu
    tp.tile_size(T, T)
    tp.tile_origin(box.left, box.bottom)
    tp.threads = int(sys.argv[5]) if len(sys.argv) > 5 else 4
    srcs = []
    for i, (l, d) in enumerate(layers[name]):
        li = ly.find_layer(l, d)
        if li is None: continue
        tp.input("i%d" % i, ly, top.cell_index(), li)
        srcs.append("i%d" % i)
    r = Rcv(); tp.output("o", r)
    if srcs:
        expr = " + ".join(srcs)
        tp.queue("var r = (%s) & _tile; _output(o, to_f(r.merged.area) / to_f(_tile.bbox.area));" % expr)
        tp.execute("density " + name)
    res[name] = r.d
    tot = sum(r.d.values())/max(1,len(r.d))
    print(name, "mean tile density %.3f" % tot, flush=True)
with open(out, "w") as f:
    f.write("layer,ix,iy,x,y,density\n")
    for name, d in res.items():
        for (ix, iy), v in sorted(d.items()):
            f.write("%s,%d,%d,%.1f,%.1f,%.4f\n" % (name, ix, iy, box.left+ix*T, box.bottom+iy*T, v))
        print("map", name, "(rows top to bottom, density x10)")
        for iy in range(ny-1, -1, -1):
            print("".join(("%d" % min(9, int(d.get((ix,iy),0)*10))) for ix in range(nx)))
# Global density (tiles weighted by their area inside the die) and the lowest and highest mean over every
# window of 800 um square tiles (8 x 8 tiles of 100 um), stepped by one tile.
span = int(round(800.0 / T))
for name, d in res.items():
    total = sum(v * min(T, box.width() - ix * T) * min(T, box.height() - iy * T) for (ix, iy), v in d.items())
    windows = [sum(d.get((i + a, j + b), 0) for a in range(span) for b in range(span)) / span ** 2
               for i in range(nx - span + 1) for j in range(ny - span + 1)]
    text = "%s global %.3f" % (name, total / (box.width() * box.height()))
    if windows:
        text += ", 800 um windows lowest %.3f highest %.3f" % (min(windows), max(windows))
    print(text)
