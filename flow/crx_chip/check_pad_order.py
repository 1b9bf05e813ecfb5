import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import pad_order  # noqa: E402


class Wrong(Exception):
    pass


def list_tables(text):
    tables = {}
    for title, body in re.findall(r"^\.\. list-table:: (.*(?:\n   [^:\s].*)*)\n(?:   :.*\n)+\n((?:   .*\n|\n)+)", text, re.M):
        title = " ".join(title.split())
        rows = []
        for row in re.split(r"^   \* ", body, flags=re.M)[1:]:
            cells = [" ".join(cell.split()) for cell in re.split(r"^\s*- ", "\n" + row, flags=re.M)[1:]]
            rows.append(cells)
        tables[title] = rows
    return tables


def expand(name):
    found = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", name)
    if not found:
        return [name]
    base, high, low = found.group(1), int(found.group(2)), int(found.group(3))
    return [f"{base}[{bit}]" for bit in range(low, high + 1)]


def expand_order(text):
    pads = []
    for item in (part.strip() for part in text.split(",")):
        found = re.fullmatch(r"(\w+)\[(\d+)\] to \1\[(\d+)\]", item)
        if found:
            pads += [f"{found.group(1)}[{bit}]" for bit in range(int(found.group(2)), int(found.group(3)) + 1)]
        elif item:
            pads.append(item)
    return pads


def read_interface(path):
    text = open(path).read()
    tables = list_tables(text)
    signals, supplies, order = {}, {}, {}
    for title, rows in tables.items():
        if title == "Signal pins":
            for pin, side, direction, cell, *_ in rows[1:]:
                for name in expand(pin):
                    signals[name] = (side, direction, cell)
        elif title == "Supply pads":
            for pad, cell, *_ in rows[1:]:
                supplies[pad] = cell
        elif title.startswith("Pad order"):
            for side, pads in rows[1:]:
                order[side] = expand_order(pads)
    if not signals or not supplies or sorted(order) != sorted(pad_order.SIDES):
        raise Wrong(f"{path}: no signal pin table, supply pad table or pad order of every side")
    return signals, supplies, order


def check(rows, signals, supplies, order):
    columns = pad_order.COLUMNS
    seen = set()
    for side in pad_order.SIDES:
        pads = [dict(zip(columns, row)) for row in rows if row[0] == side]
        numbers = [int(pad["number"]) for pad in pads]
        positions = [float(pad["position (um)"]) for pad in pads]
        if numbers != list(range(1, len(pads) + 1)) or positions != sorted(positions):
            raise Wrong(f"{side}: pads are not numbered in the order of their positions")
        found = [pad["pin"] for pad in pads]
        if found != order[side]:
            where = next((index for index, (one, other) in enumerate(zip(found, order[side])) if one != other), min(len(found), len(order[side])))
            raise Wrong(f"{side}: pad {where + 1} is {found[where] if where < len(found) else 'missing'}, "
                        f"the interface places {order[side][where] if where < len(order[side]) else 'none'} there "
                        f"({len(found)} pads against {len(order[side])})")
        for pad in pads:
            pin = pad["pin"]
            if pin in supplies:
                if pad["pad cell"] != supplies[pin] or pad["direction"] != "supply":
                    raise Wrong(f"{side} pad {pad['number']}: {pin} on {pad['pad cell']}, the interface gives {supplies[pin]}")
                continue
            if pin not in signals:
                raise Wrong(f"{side} pad {pad['number']}: {pin} is no pin of the interface")
            want = signals[pin]
            if (side, pad["direction"], pad["pad cell"]) != want:
                raise Wrong(f"{side} pad {pad['number']}: {pin} is {side}, {pad['direction']}, {pad['pad cell']}; the interface gives {', '.join(want)}")
            seen.add(pin)
    unplaced = sorted(set(signals) - seen)
    if unplaced:
        raise Wrong(f"signal pins without a pad: {', '.join(unplaced[:6])}")
    extra = [row for row in rows if row[0] not in pad_order.SIDES]
    if extra:
        raise Wrong(f"pads on no side: {extra[:2]}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("document", help="the generated pad order")
    parser.add_argument("--interface", required=True)
    parser.add_argument("--def", dest="routed", help="the routed DEF that the document must equal")
    arguments = parser.parse_args()
    try:
        rows = pad_order.read_rst(arguments.document)
        signals, supplies, order = read_interface(arguments.interface)
        check(rows, signals, supplies, order)
        if arguments.routed and pad_order.pad_order(arguments.routed) != rows:
            raise Wrong(f"{arguments.document} differs from the pad order of {arguments.routed} (make pad-order)")
    except Wrong as fault:
        print(f"FAIL {fault}")
        return 1
    except (OSError, ValueError, KeyError, SystemExit) as fault:
        print(f"FAIL the check could not run: {fault!r}")
        return 1
    counts = ", ".join(f"{sum(1 for row in rows if row[0] == side)} {side}" for side in pad_order.SIDES)
    print(f"PASS pad order: {len(rows)} pads ({counts}) in the interface's order, with its pad cells and directions"
          + (", and as routed" if arguments.routed else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
