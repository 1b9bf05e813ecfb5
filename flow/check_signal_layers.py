#!/usr/bin/env python3
"""Fails when a routed signal or clock net of a DEF uses a layer above the given one.

Ports are listed apart: a chip's ports stand on its bond pads, whose pins reach the top metal.
"""

import argparse
import re
import sys

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


def via_layers(lef_paths, def_text):
    """Highest metal of each via, from the technology LEF and the DEF's own vias."""
    vias = {}
    for path in lef_paths:
        with open(path) as handle:
            text = handle.read()
        for name, body in re.findall(r"^VIA\s+(\S+)(.*?)^\s*END \1", text, flags=re.M | re.S | re.I):
            metals = [layer for layer in re.findall(r"LAYER (\S+)", body) if layer in LAYERS]
            if metals:
                vias[name] = max(metals, key=LAYERS.index)
    section = re.search(r"^VIAS \d+ ;(.*?)^END VIAS", def_text, flags=re.M | re.S)
    if section:
        for name, body in re.findall(r"^\s*- (\S+)(.*?);", section.group(1), flags=re.M | re.S):
            metals = [layer for layer in re.findall(r"\b(\w+)\b", body) if layer in LAYERS]
            if metals:
                vias[name] = max(metals, key=LAYERS.index)
    return vias


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("--top", required=True, choices=LAYERS)
    parser.add_argument("--lef", action="append", default=[])
    args = parser.parse_args()
    with open(args.def_file) as handle:
        text = handle.read()
    vias = via_layers(args.lef, text)
    limit = LAYERS.index(args.top)

    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, flags=re.M | re.S)
    if nets is None:
        sys.exit("check_signal_layers: no NETS section")
    faults = []
    routed = 0
    for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", nets.group(1), flags=re.M | re.S):
        highest = None
        for statement in re.split(r"\+ ROUTED|\bNEW\b|\+ FIXED|\+ COVER", body)[1:]:
            tokens = statement.split()
            if not tokens:
                continue
            used = [tokens[0]] + [vias[token] for token in tokens[1:] if token in vias]
            unknown = [token for token in tokens[1:] if re.match(r"^[A-Za-z]\w*$", token)
                       and token not in vias and token not in ("RECT", "MASK", "VIRTUAL", "TAPER", "TAPERRULE", "STYLE")]
            if tokens[0] not in LAYERS or unknown:
                faults.append(f"{name}: unparsed routing {' '.join(tokens[:6])}")
                continue
            top = max(used, key=LAYERS.index)
            if highest is None or LAYERS.index(top) > LAYERS.index(highest):
                highest = top
        if highest is None:
            continue
        routed += 1
        if LAYERS.index(highest) > limit:
            faults.append(f"{name} is routed on {highest}")

    pins = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, flags=re.M | re.S)
    pin_layers = {}
    if pins:
        for layer in re.findall(r"\+ LAYER (\S+)", pins.group(1)):
            pin_layers[layer] = pin_layers.get(layer, 0) + 1
    print(f"{routed} routed nets; port pins by layer: {pin_layers}")
    for fault in faults[:20]:
        print("FAIL " + fault)
    if faults:
        print(f"check_signal_layers: {len(faults)} faults")
        sys.exit(1)
    print(f"check_signal_layers: PASS, no routed net above {args.top}")


if __name__ == "__main__":
    main()
