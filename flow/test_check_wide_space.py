#!/usr/bin/env python3
"""Cases for check_wide_space.py, drawn into a scratch GDS each: the check
must fail on the pairs that break TM2.bR, pass on those that keep it, and
fail when it has nothing to check. Exit 0 only when every case goes as
expected."""
import subprocess
import sys
import tempfile
from pathlib import Path

import klayout.db as db

CHECK = Path(__file__).with_name("check_wide_space.py")

# name, boxes on TopMetal2 in um (x1, y1, x2, y2), boxes on IND, expected markers
CASES = [
    ("two 10 um lines 3 um apart over 100 um", [(0, 0, 100, 10), (0, 13, 100, 23)], [], 1),
    ("two 10 um lines 5 um apart over 100 um", [(0, 0, 100, 10), (0, 15, 100, 25)], [], 0),
    ("two 10 um lines 4.99 um apart over 100 um", [(0, 0, 100, 10), (0, 14.99, 100, 24.99)], [], 1),
    ("a 10 um line and a 2 um line 3 um apart over 100 um", [(0, 0, 100, 10), (0, 13, 100, 15)], [], 1),
    ("two 2 um lines 3 um apart over 100 um", [(0, 0, 100, 2), (0, 5, 100, 7)], [], 0),
    ("two 5 um lines 3 um apart over 100 um", [(0, 0, 100, 5), (0, 8, 100, 13)], [], 0),
    ("two 10 um lines 3 um apart over 40 um", [(0, 0, 40, 10), (0, 13, 40, 23)], [], 0),
    ("two 10 um upright lines 3 um apart over 60 um", [(0, 0, 10, 60), (13, 0, 23, 60)], [], 1),
    ("a 2 um line between two 10 um lines, 3 um each side", [(0, 0, 100, 10), (0, 13, 100, 15), (0, 18, 100, 28)], [], 2),
    ("two 10 um lines 3 um apart inside an IND region", [(0, 0, 100, 10), (0, 13, 100, 23)], [(-5, -5, 105, 30)], 0),
    ("no TopMetal2 at all", [], [], None),
]


def draw(path, boxes, ind):
    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("case")
    for layer, shapes in (((134, 0), boxes), ((27, 0), ind)):
        index = layout.layer(*layer)
        for box in shapes:
            top.shapes(index).insert(db.DBox(*box))
    layout.write(str(path))


def main():
    failures = 0
    with tempfile.TemporaryDirectory() as folder:
        for number, (name, boxes, ind, expected) in enumerate(CASES):
            path = Path(folder) / f"case{number}.gds"
            draw(path, boxes, ind)
            run = subprocess.run([sys.executable, str(CHECK), str(path), "--top", "case"],
                                 capture_output=True, text=True)
            found = run.stdout.count("MARKER ")
            if expected is None:
                good = run.returncode == 1 and run.stdout.startswith("FAIL no shapes")
            else:
                good = found == expected and run.returncode == (1 if expected else 0)
            failures += not good
            print(f"{'ok' if good else 'WRONG'}: {name}: exit {run.returncode}, {found} markers"
                  f" (expected {'a failure' if expected is None else expected})")
    print(f"{len(CASES) - failures} of {len(CASES)} cases as expected")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
