#!/usr/bin/env python3
"""Check the kit's rule TM2.bR on a GDS: TopMetal2 lines stand at least
5.0 um apart where at least one of them is wider than 5.0 um and they run
side by side for more than 50.0 um; shapes inside IND regions are left out,
as the rule says.

The space is measured on the merged drawing layer, with the usual shielding
by shapes in between; a pair counts when either of its edges lies on a part
of the layer that is wider than the width limit. Each marker is printed at
the centre of its edge pair. Exit 0 only when the layer holds shapes and no
pair breaks the rule; a missing cell or an empty layer fails.
"""
import argparse
import sys

import klayout.db as db

RULE = "TM2.bR"
LAYER = (134, 0)      # TopMetal2 drawing
EXCLUDED = (27, 0)    # IND drawing
WIDTH = 5.0           # a line wider than this ...
SPACE = 5.0           # ... needs this space ...
RUN = 50.0            # ... over a parallel run of more than this


def region(layout, cell, layer):
    index = layout.find_layer(*layer)
    if index is None:
        return db.Region()
    found = db.Region(cell.begin_shapes_rec(index))
    found.merge()
    return found


def markers(layout, cell):
    dbu = layout.dbu
    lines = region(layout, cell, LAYER)
    if lines.is_empty():
        raise ValueError(f"no shapes on layer {LAYER[0]}/{LAYER[1]} in {cell.name}")
    lines = lines - region(layout, cell, EXCLUDED)
    half = round(WIDTH / 2 / dbu)
    wide_edges = lines.sized(-half).sized(half).edges()
    pairs = lines.space_check(round(SPACE / dbu), False, db.Metrics.Euclidian, None,
                              round(RUN / dbu) + 1, None, True)
    found = []
    for pair in pairs.each():
        on_wide = any(not (db.Edges([edge]) & wide_edges).is_empty() for edge in (pair.first, pair.second))
        if not on_wide:
            continue
        box = pair.bbox()
        found.append(((box.left + box.right) / 2 * dbu, (box.bottom + box.top) / 2 * dbu,
                      pair.distance() * dbu))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("gds")
    parser.add_argument("--top", required=True, help="the cell to check")
    args = parser.parse_args()
    layout = db.Layout()
    layout.read(args.gds)
    cell = layout.cell(args.top)
    if cell is None:
        print(f"FAIL no cell {args.top} in {args.gds}")
        return 1
    try:
        found = markers(layout, cell)
    except ValueError as error:
        print(f"FAIL {error}")
        return 1
    for x, y, space in found:
        print(f"MARKER {RULE}: space {space:.2f} um at ({x:.2f}, {y:.2f}) in {args.top}")
    verdict = "FAIL" if found else "PASS"
    print(f"{verdict} {RULE}: {len(found)} markers (space {SPACE} um beside a line wider than {WIDTH} um "
          f"over a run of more than {RUN} um) in {args.top} of {args.gds}")
    return 1 if found else 0


if __name__ == "__main__":
    sys.exit(main())
