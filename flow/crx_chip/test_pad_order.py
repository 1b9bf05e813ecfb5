import os
import subprocess
import sys
import tempfile

here = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, here)
import pad_order  # noqa: E402


def rewrite(rows, change):
    rows = [list(row) for row in rows]
    change(rows)
    for side in pad_order.SIDES:
        for number, row in enumerate((row for row in rows if row[0] == side), 1):
            row[1] = str(number)
    return pad_order.write_rst(rows, "a damaged copy")


def swap(rows, side, first, second):
    one, other = [next(row for row in rows if row[0] == side and row[1] == str(number)) for number in (first, second)]
    one[3:7], other[3:7] = other[3:7], one[3:7]


def drop(rows, side, number):
    rows.remove(next(row for row in rows if row[0] == side and row[1] == str(number)))


def recell(rows, pin, cell):
    next(row for row in rows if row[4] == pin)[3] = cell


def main():
    document, interface, routed = sys.argv[1:4]
    text = open(document).read()
    rows = pad_order.read_rst(document)
    routed_text = open(routed).read()
    layout_swap = routed_text.replace("( PIN host_d[0] )", "( PIN host_d[x] )").replace("( PIN host_d[1] )", "( PIN host_d[0] )") \
        .replace("( PIN host_d[x] )", "( PIN host_d[1] )")
    cases = [
        ("clean document", text, None, "PASS"),
        ("two pads swapped in the document", rewrite(rows, lambda rows: swap(rows, "west", 2, 3)), None, "west: pad 2 is adc_d0[1]"),
        ("a pad missing", rewrite(rows, lambda rows: drop(rows, "south", 5)), None, "south: pad 5 is adc_clk2, the interface places adc_d2[3]"),
        ("an output on an input cell", rewrite(rows, lambda rows: recell(rows, "spi_miso", "sg13g2_IOPadIn")), None,
         "spi_miso is south, out, sg13g2_IOPadIn"),
        ("two pads swapped in the layout", None, layout_swap, "east: pad 4 is host_d[1]"),
    ]
    failures = 0
    with tempfile.TemporaryDirectory() as work:
        for name, damaged, layout, expected in cases:
            path = os.path.join(work, "pad_order.rst")
            if layout is not None:
                source = os.path.join(work, "routed.def")
                open(source, "w").write(layout)
                subprocess.run([sys.executable, os.path.join(here, "pad_order.py"), source, "-o", path], check=True, capture_output=True)
            else:
                if damaged == text and expected != "PASS":
                    sys.exit(f"test_pad_order: the damage '{name}' left the document unchanged")
                open(path, "w").write(damaged)
            result = subprocess.run([sys.executable, os.path.join(here, "check_pad_order.py"), path, "--interface", interface],
                                    capture_output=True, text=True)
            last = (result.stdout.strip().splitlines() or [""])[-1]
            if expected == "PASS":
                good = result.returncode == 0
            else:
                good = result.returncode != 0 and last.startswith("FAIL") and expected in last
            print(f"{'ok' if good else 'WRONG'} {name}: exit {result.returncode}, {last}")
            failures += not good
    if failures:
        print(f"FAIL {failures} of {len(cases)} cases")
        return 1
    print(f"PASS the pad order check passes the clean document and fails on each of {len(cases) - 1} faults")
    return 0


if __name__ == "__main__":
    sys.exit(main())
