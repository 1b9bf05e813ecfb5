#!/usr/bin/env python3
"""List the markers of a KLayout DRC run folder, rule by rule.

Reads every report database (*.lyrdb) that the kit's DRC runner left in the
folder and prints, for each rule with markers, its count and the places of its
first markers in um. Exit 0 only when at least one report was read and no
report holds a marker; a folder without a report, a report that does not
parse, or an item without a category fails.
"""
import re
import sys
import xml.etree.ElementTree as ET
from collections import defaultdict
from pathlib import Path

SHOWN = 4


def place(value):
    """The lower left corner of a marker's first shape, in um, or None."""
    numbers = re.findall(r"-?\d+(?:\.\d+)?", value or "")
    if len(numbers) < 2:
        return None
    return float(numbers[0]), float(numbers[1])


def read(report):
    markers = defaultdict(list)
    root = ET.parse(report).getroot()
    if root.tag != "report-database":
        raise ValueError(f"{report}: not a report database")
    for item in root.iter("item"):
        category = item.findtext("category")
        if not category:
            raise ValueError(f"{report}: an item without a category")
        cell = item.findtext("cell") or "?"
        value = item.find("values/value")
        markers[category.strip("'")].append((cell, place(value.text if value is not None else None)))
    return markers


def main(folder):
    reports = sorted(Path(folder).rglob("*.lyrdb"))
    if not reports:
        print(f"FAIL no report database in {folder}")
        return 1
    total = 0
    for report in reports:
        try:
            markers = read(report)
        except (ET.ParseError, ValueError) as error:
            print(f"FAIL {error}")
            return 1
        for rule in sorted(markers):
            found = markers[rule]
            total += len(found)
            places = ", ".join(f"({xy[0]:.2f}, {xy[1]:.2f}) in {cell}" if xy else f"(?) in {cell}"
                               for cell, xy in found[:SHOWN])
            more = f" and {len(found) - SHOWN} more" if len(found) > SHOWN else ""
            print(f"MARKER {rule}: {len(found)} at {places}{more} [{report.name}]")
    print(f"{'FAIL' if total else 'PASS'} {total} markers in {len(reports)} reports of {folder}")
    return 1 if total else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: drc_markers.py RUN_FOLDER")
    sys.exit(main(sys.argv[1]))
