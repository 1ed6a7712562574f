"""The kit's recommended rule TM2.bR on a GDS, by the rule's text: TopMetal2
lines stand at least 5.0 um apart where one of them is wider than 5.0 um and
their parallel run is more than 50.0 um (not checked within IND regions).

The kit's deck as installed computes this rule as a separation between
TopMetal2 and its own wide part, which gives no pair in KLayout on
tests/cases/tm2_spacing_fault.py (two lines 10 um wide, 3 um apart over
100 um): the deck reports no TM2.bR marker there, so signoff's drc,
which runs that deck with the recommended rules on, does not see the rule
broken. This check stands in for it:

1. TopMetal2 outside IND, merged; its wide part is what survives shrinking by
   2.5 um and growing back by 2.5 um (as the kit's deck derives it);
2. space and notch pairs under 5.0 um whose projection on each other is more
   than 50.0 um;
3. a pair is a marker when one of its edges runs along the wide part's
   boundary for more than 50.0 um.

usage: $PYTHON_EXE scripts/tm2_wide_spacing.py GDS [TOPCELL]
Exits non-zero on any marker, a missing top cell, a layout without
TopMetal2, or anything it cannot read.
"""
import sys

import klayout.db as db

SPACE_UM = 5.0
WIDTH_UM = 5.0
RUN_UM = 50.0


def main():
    if len(sys.argv) < 2:
        print("FAIL usage: tm2_wide_spacing.py GDS [TOPCELL]")
        return 1
    path = sys.argv[1]
    top_name = sys.argv[2] if len(sys.argv) > 2 else "pamir_chip"
    layout = db.Layout()
    options = db.LoadLayoutOptions()
    options.layer_map.map(db.LayerInfo(134, 0), 0)
    options.layer_map.map(db.LayerInfo(27, 0), 1)
    options.create_other_layers = False
    try:
        layout.read(path, options)
    except Exception as error:  # klayout raises RuntimeError on a bad stream
        print("FAIL cannot read %s: %s" % (path, error))
        return 1
    top = layout.cell(top_name)
    if top is None:
        print("FAIL %s has no cell %s" % (path, top_name))
        return 1
    dbu = layout.dbu
    topmetal2 = layout.find_layer(db.LayerInfo(134, 0))
    ind = layout.find_layer(db.LayerInfo(27, 0))
    if topmetal2 is None:
        print("FAIL %s has no TopMetal2 (134/0)" % path)
        return 1
    tm2 = db.Region(top.begin_shapes_rec(topmetal2))
    tm2.merge()
    if tm2.is_empty():
        print("FAIL %s has no TopMetal2 shape below %s" % (path, top_name))
        return 1
    if ind is not None:
        tm2 = tm2 - db.Region(top.begin_shapes_rec(ind))
    half = int(round(WIDTH_UM / 2 / dbu))
    wide = tm2.sized(-half).sized(half)
    wide_edges = wide.edges()
    space = int(round(SPACE_UM / dbu))
    run = int(round(RUN_UM / dbu))
    pairs = tm2.space_check(space, False, db.Metrics.Projection, None, run + 1, None)
    markers = []
    for pair in pairs.each():
        runs = []
        for edge in (pair.first, pair.second):
            along = db.Edges([edge]) & wide_edges
            runs.append(sum(e.length() for e in along.each()))
        if max(runs) > run:
            box = pair.bbox()
            markers.append((box.center().x * dbu, box.center().y * dbu, pair.distance() * dbu, max(runs) * dbu))
    print("TopMetal2: %d polygons, %d with a part wider than %.1f um; %d pairs under %.1f um over more than %.1f um"
          % (tm2.count(), wide.count(), WIDTH_UM, pairs.count(), SPACE_UM, RUN_UM))
    if markers:
        print("FAIL TM2.bR: %d markers" % len(markers))
        for x, y, distance, length in markers[:20]:
            print("  TM2.bR at (%.2f, %.2f): %.2f um apart beside %.1f um of wide line" % (x, y, distance, length))
        return 1
    print("PASS TM2.bR: no marker")
    return 0


if __name__ == "__main__":
    sys.exit(main())
