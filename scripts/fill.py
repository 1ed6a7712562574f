import sys
import time

import pya

started = time.time()
thread_count = int(globals().get("threads", "4"))
for name in ("input", "output"):
    if not isinstance(globals().get(name), str):
        sys.exit(f"fill: give -rd {name}=FILE")

layout = pya.Layout()
layout.read(input)
tops = layout.top_cells()
if len(tops) != 1:
    sys.exit(f"fill: expected one top cell in {input}, found {len(tops)}")
top = tops[0]
dbu = layout.dbu


def um(value):
    return int(round(value / dbu))


def log(text):
    print(f"fill: {time.time() - started:6.1f} s  {text}", flush=True)


def drawn(number, datatype, recursive=True):
    index = layout.find_layer(number, datatype)
    if index is None:
        return pya.Region()
    if recursive:
        return top.begin_shapes_rec(index)
    return pya.Region(top.shapes(index))


METALS = {
    "Metal1": 8,
    "Metal2": 10,
    "Metal3": 30,
    "Metal4": 50,
    "Metal5": 67,
    "TopMetal1": 126,
    "TopMetal2": 134,
}
CUTS = [19, 29, 49, 66, 125, 133]
FEOL = [(1, 0), (5, 0), (6, 0), (7, 0), (7, 21), (14, 0), (28, 0), (31, 0), (32, 0), (46, 21)]
FILL_DATATYPE = 22
NOFILL_DATATYPE = 23
SLIT_DATATYPE = 24

# fill frame
seal = pya.Region(drawn(39, 0))
if seal.is_empty():
    sys.exit("fill: no EdgeSeal (39/0) in the layout, so the fill frame is unknown")
frame = seal.merged().holes().merged().sized(-um(6.0))
log(f"frame {frame.area() * dbu * dbu:.0f} um2 inside the seal ring")

# instance outlines
# Cells that hold nothing but metal and cuts are vias. Every other instance
# keeps Activ and GatPoly fill off its outline, and a macro or pad also keeps
# metal fill off each layer that it draws itself. A bond pad has no Metal1,
# so its passivation opening keeps every metal fill out from under it. Row
# cells are at most 17 um wide, so anything over 20 um is a macro or pad.
wiring_layers = set(METALS.values()) | set(CUTS)
kind_of = {}


def kind(cell):
    if cell.cell_index() in kind_of:
        return kind_of[cell.cell_index()]
    used = [layout.get_info(index) for index in layout.layer_indexes() if not cell.bbox(index).empty()]
    box = cell.dbbox()
    if any(info.layer == 39 for info in used):
        result = "seal"
    elif all(info.layer in wiring_layers for info in used):
        result = "wiring"
    elif max(box.width(), box.height()) > 20.0:
        result = "macro"
    else:
        result = "cell"
    kind_of[cell.cell_index()] = result
    return result


opening = layout.find_layer(9, 0)
outlines = pya.Region()
macro_layers = {}
for instance in top.each_inst():
    found = kind(instance.cell)
    if found in ("seal", "wiring"):
        continue
    outlines.insert(instance.bbox())
    if found == "macro":
        for name, number in METALS.items():
            index = layout.find_layer(number, 0)
            drawn_here = index is not None and not instance.cell.bbox(index).empty()
            if drawn_here or opening is not None and not instance.cell.bbox(opening).empty():
                macro_layers.setdefault(name, pya.Region()).insert(instance.bbox())
outlines.merge()
log(f"{outlines.count()} outline polygons, macros on {', '.join(sorted(macro_layers))}")


def free_area(sources):
    # Drawn shapes are sized on tiles in threads. The tile border must exceed
    # the largest sizing, or shapes beside a tile edge are missed.
    processor = pya.TilingProcessor()
    processor.dbu = dbu
    processor.threads = thread_count
    processor.tile_size(250.0, 250.0)
    processor.tile_border(10.0, 10.0)
    processor.input("frame", frame)
    terms = []
    for at, (source, sizing) in enumerate(sources):
        processor.input(f"blocked{at}", source)
        terms.append(f"blocked{at}.sized({um(sizing)})" if sizing else f"blocked{at}")
    result = pya.Region()
    processor.output("result", result)
    processor.queue(f"_output(result, (frame & _tile) - ({' + '.join(terms)}))")
    processor.execute("fill area")
    result.merge()
    return result


def fill_cell(name, shapes):
    cell = layout.create_cell(name)
    for number, box in shapes:
        cell.shapes(layout.layer(number, FILL_DATATYPE)).insert(pya.DBox(*box))
    return cell.cell_index()


def chopped(region, size):
    # A remainder is a net of thin polygons with thousands of holes, on which
    # fill_region crawls. Tiles one grid step apart cut it into pieces that
    # stay apart and keep every vertex on the 5 nm grid.
    box = region.bbox()
    step = um(size)
    gap = um(0.005)
    tiles = pya.Region()
    for x in range(box.left - box.left % step, box.right, step):
        for y in range(box.bottom - box.bottom % step, box.top, step):
            tiles.insert(pya.Box(x, y, x + step - gap, y + step - gap))
    return region & tiles


def fill(region, passes):
    # Each pattern box carries half the fill spacing round its shapes, so
    # pattern boxes that only touch still keep the spacing between shapes.
    # Every pass fits its own grid to each polygon and hands the rest on.
    for at, (cell_index, pitch_x, pitch_y) in enumerate(passes):
        remaining = pya.Region()
        box = pya.Box(0, 0, um(pitch_x), um(pitch_y))
        if at:
            region = chopped(region, 50.0)
        top.fill_region(region, cell_index, box, None, remaining, pya.Vector(0, 0), None)
        region = remaining


# activ and gatpoly fill
# GatPoly fill covers each Activ fill square with 0.3 um to spare (GFil.j).
# Outlines are sized by 1 um, so every shape of a cell lies at least 1.5 um
# from the fill, which covers AFil.c to AFil.i and GFil.d to GFil.f.
feol_sources = [(outlines, 1.0), (drawn(26, 0), 1.1)]
feol_sources += [(drawn(number, datatype, recursive=False), 1.6) for number, datatype in FEOL]
feol_sources += [(drawn(number, NOFILL_DATATYPE), 0.0) for number in (1, 5)]
feol_sources += [(drawn(number, FILL_DATATYPE), 0.8) for number in (1, 5)]
feol_area = free_area(feol_sources)
large = fill_cell("fill_activ_gatpoly_5000", [(1, (0.8, 0.8, 4.2, 4.2)), (5, (0.5, 0.5, 4.5, 4.5))])
small = fill_cell("fill_activ_gatpoly_2600", [(1, (0.8, 0.8, 1.8, 1.8)), (5, (0.5, 0.5, 2.1, 2.1))])
fill(feol_area, [(large, 5.0, 5.0), (small, 2.6, 2.6)])
log("Activ and GatPoly filled")

# metal fill
# Squares keep 0.3 um inside their pattern box and the drawn metal is sized
# by 0.3 um, so fill stays 0.6 um from other fill and from drawn metal,
# above the 0.42 um of MnFil.b and MnFil.c.
# Metal4 and Metal5 get smaller coarse squares. With 4.4 um squares the
# trial reached 57% and 62%, against the 60% of Mn.k.
coarse_squares = {"Metal1": 4.4, "Metal2": 4.4, "Metal3": 4.4, "Metal4": 4.0, "Metal5": 3.6}
for name, square in coarse_squares.items():
    number = METALS[name]
    inset = (5.0 - square) / 2
    sources = [(drawn(number, 0), 0.3), (drawn(number, 2), 0.3), (drawn(number, FILL_DATATYPE), 0.3),
               (drawn(number, NOFILL_DATATYPE), 0.0), (drawn(number, SLIT_DATATYPE), 0.0),
               (drawn(160, 0), 0.0), (drawn(26, 0), 0.7), (macro_layers.get(name, pya.Region()), 1.0)]
    area = free_area(sources)
    cells = [
        (fill_cell(f"fill_{name.lower()}_5000", [(number, (inset, inset, inset + square, inset + square))]), 5.0, 5.0),
        (fill_cell(f"fill_{name.lower()}_2600", [(number, (0.3, 0.3, 2.3, 2.3))]), 2.6, 2.6),
        (fill_cell(f"fill_{name.lower()}_1600", [(number, (0.3, 0.3, 1.3, 1.3))]), 1.6, 1.6),
    ]
    fill(area, cells)
    log(f"{name} filled")

# top metal fill
# Rectangles of 5 x 10 um at 3.05 um spacing, as the kit's own pattern. The
# drawn metal is sized by 1.6 um, so fill stays 3.125 um from it (TMnFil.c).
for name in ("TopMetal1", "TopMetal2"):
    number = METALS[name]
    sources = [(drawn(number, 0), 1.6), (drawn(number, 2), 1.6), (drawn(number, FILL_DATATYPE), 1.6),
               (drawn(number, NOFILL_DATATYPE), 0.0), (drawn(number, SLIT_DATATYPE), 0.0),
               (drawn(160, 0), 0.0), (drawn(26, 0), 3.4), (macro_layers.get(name, pya.Region()), 1.6)]
    area = free_area(sources)
    cells = [
        (fill_cell(f"fill_{name.lower()}_10000", [(number, (1.525, 1.525, 6.525, 11.525))]), 8.05, 13.05),
        (fill_cell(f"fill_{name.lower()}_5000", [(number, (1.525, 1.525, 6.525, 6.525))]), 8.05, 8.05),
    ]
    fill(area, cells)
    log(f"{name} filled")

# GDS records carry the time of writing unless told not to, which would give
# every stream of one database another checksum.
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(output, options)
log(f"wrote {output}")
