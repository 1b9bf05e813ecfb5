#!/usr/bin/env python3
"""Hold a placed crx_core and its flow settings to the floorplan and scan targets."""

import argparse
import fnmatch
import re
import sys

ORIENT = {"N": "R0", "S": "R180", "W": "R90", "E": "R270",
          "FN": "MY", "FS": "MX", "FW": "MX90", "FE": "MY90"}

# each kind of macro: its master and the orientation of each instance, in name order
MACROS = {
    "win": ("RM_IHPSG13_1P_64x64_c2_bm_bist", ["MX", "MX"]),
    "state": ("RM_IHPSG13_2P_256x32_c2_bm_bist", ["MX", "MX"]),
    "ring": ("RM_IHPSG13_1P_256x64_c2_bm_bist", ["R0", "R0", "MX", "MX", "R0", "R0"]),
}

# rows from the north edge, as kind and the indexes of the west and east macro
ROWS = [("ring", 0, 1), ("ring", 2, 3), ("ring", 4, 5), ("state", 0, 1), ("win", 0, 1)]

PIN_SIDES = [
    ("north", ["core_clk", "core_rst_n", "scan_en", "test_mode", "scan_in*", "scan_out*"]),
    ("south", ["lane2_*", "reg_*"]),
    ("west", ["lane0_*", "lane1_*", "ctl_*"]),
    ("east", ["tx_*"]),
]

SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
NOT_COUNTED = re.compile(r"^sg13g2_(fill|decap|antennanp)")
PASS_THROUGH = re.compile(r"^sg13g2_(buf|dlygate|inv)")
SCAN_FLOP = re.compile(r"^sg13g2_sdf")
PAD = re.compile(r"^(sg13g2_IOPad|sg13g2_Filler|sg13g2_Corner|bondpad)")


def read_settings(path):
    settings = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*(?:export\s+)?([A-Z_0-9]+)\s*[:+?]?=\s*(.*?)\s*$", line)
            if match and "$(" not in match.group(2):
                settings[match.group(1)] = match.group(2)
    return settings


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
    return sizes


class Def:
    def __init__(self, path):
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.net_layers = {}
        self.rows = []
        self.die = None
        self.units = 1000.0
        section = None
        statement = []
        with open(path) as handle:
            for line in handle:
                text = line.strip()
                if not text:
                    continue
                if section is None:
                    words = text.split()
                    if words[0] == "UNITS":
                        self.units = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [float(value) for value in re.findall(r"-?\d+", text)]
                        self.die = [value / self.units for value in
                                    (min(numbers[0::2]), min(numbers[1::2]),
                                     max(numbers[0::2]), max(numbers[1::2]))]
                    elif words[0] == "ROW":
                        self.rows.append(words)
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS"):
                        section = words[0]
                    continue
                if text.startswith("END " + section):
                    section = None
                    continue
                statement.append(text)
                if text.endswith(";"):
                    self.statement(section, " ".join(statement))
                    statement = []

    def statement(self, section, text):
        words = text.split()
        if not words or words[0] != "-":
            return
        name = words[1].replace("\\", "")
        if section == "COMPONENTS":
            master = words[2]
            place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", text)
            halo = re.search(r"\+ HALO (?:SOFT )?(-?\d+) (-?\d+) (-?\d+) (-?\d+)", text)
            self.components[name] = {
                "master": master,
                "place": (place.group(1), int(place.group(2)) / self.units,
                          int(place.group(3)) / self.units, place.group(4)) if place else None,
                "halo": [int(value) / self.units for value in halo.groups()] if halo else None,
            }
        elif section == "PINS":
            place = re.search(r"\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \)", text)
            layers = re.findall(r"\+ LAYER (\S+)", text)
            self.pins[name] = {
                "net": re.search(r"\+ NET (\S+)", text).group(1).replace("\\", ""),
                "at": (int(place.group(2)) / self.units, int(place.group(3)) / self.units) if place else None,
                "layers": layers,
            }
        elif section == "NETS":
            connections = [(inst.replace("\\", ""), pin) for inst, pin in
                           re.findall(r"\( (\S+) (\S+) \)", text.split("+")[0])]
            self.nets[name] = connections
            self.net_layers[name] = set(re.findall(r"(?:ROUTED|NEW) (\S+)", text))


MACRO_GAP = 1.8


def macro_box(component, sizes):
    _, x, y, orient = component["place"]
    width, height = sizes[component["master"]]
    if ORIENT[orient] in ("R90", "R270", "MX90", "MY90"):
        width, height = height, width
    return [x, y, x + width, y + height]


def overlaps(a, b):
    return a[0] < b[2] - 1e-6 and b[0] < a[2] - 1e-6 and a[1] < b[3] - 1e-6 and b[1] < a[3] - 1e-6


def dictionary_key(name):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("def_file")
    parser.add_argument("--config", default="flow/crx_core/config.mk")
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--chip-def", help="the placed crx_chip, for utilization counted flat")
    parser.add_argument("--util-max", type=float, default=None,
                        help="percent; 65 for the partition alone, 53 flat")
    parser.add_argument("--util-tolerance", type=float, default=0.5,
                        help="percentage points either side of the flat target")
    parser.add_argument("--channel-min", type=float, default=90.0)
    parser.add_argument("--global", dest="global_only", action="store_true",
                        help="global placement: cells are not legal yet, so keep-outs hold only macros")
    args = parser.parse_args()

    faults = []
    settings = read_settings(args.config)
    sizes = read_lef_sizes(args.lef)
    design = Def(args.def_file)
    if not design.components:
        sys.exit("check_floorplan: no components in " + args.def_file)
    core_box = [float(value) for value in settings["CORE_AREA"].split()]
    halo_x, halo_y = [float(value) for value in settings["MACRO_PLACE_HALO"].split()]

    # every cell placed and known
    for name, component in design.components.items():
        if component["place"] is None:
            faults.append(f"unplaced: {name}")
        if component["master"] not in sizes:
            faults.append(f"no LEF size for {component['master']} ({name})")
    if faults:
        report(faults)

    # macros, their rows and orientations
    macros = {}
    for kind, (master, orients) in MACROS.items():
        found = sorted((name for name, component in design.components.items()
                        if component["master"] == master), key=dictionary_key)
        if len(found) != len(orients):
            faults.append(f"{len(found)} instances of {master}, {len(orients)} expected")
            continue
        for index, name in enumerate(found):
            component = design.components[name]
            orient = ORIENT[component["place"][3]]
            macros[(kind, index)] = (name, macro_box(component, sizes))
            if orient in ("R90", "R270", "MX90", "MY90"):
                faults.append(f"macro {name} is turned ({orient})")
            elif orient != orients[index]:
                faults.append(f"macro {name} is {orient}, its row needs {orients[index]}")
            if component["place"][0] not in ("FIXED", "FIRM"):
                faults.append(f"macro {name} is not fixed")
            halo = component["halo"]
            if halo is None or halo[0] < halo_x or halo[2] < halo_x or halo[1] < halo_y or halo[3] < halo_y:
                faults.append(f"macro {name} has halo {halo}, {halo_x} x {halo_y} needed")
    if len(macros) == 10:
        previous_bottom = None
        for kind, west, east in ROWS:
            west_name, west_box = macros[(kind, west)]
            east_name, east_box = macros[(kind, east)]
            if abs(west_box[0] - core_box[0]) > 0.01:
                faults.append(f"macro {west_name} is not on the west edge of the core")
            if abs(east_box[2] - core_box[2]) > 0.01:
                faults.append(f"macro {east_name} is not on the east edge of the core")
            if abs(west_box[1] - east_box[1]) > 0.01:
                faults.append(f"macros {west_name} and {east_name} do not share a row")
            channel = east_box[0] - west_box[2]
            if channel < args.channel_min:
                faults.append(f"channel between {west_name} and {east_name} is {channel:.1f} um")
            if previous_bottom is not None and west_box[3] > previous_bottom + 0.01:
                faults.append(f"macro {west_name} is out of the row order")
            previous_bottom = west_box[1]
        boxes = [box for _, box in macros.values()]
        for index, box in enumerate(boxes):
            if box[0] < core_box[0] - 0.01 or box[1] < core_box[1] - 0.01 or \
               box[2] > core_box[2] + 0.01 or box[3] > core_box[3] + 0.01:
                faults.append(f"macro at {box} leaves the core")
            for other in boxes[index + 1:]:
                if overlaps(box, other):
                    faults.append(f"macros at {box} and {other} overlap")
                # the memories' N-wells reach their edges, and the kit wants
                # 1.8 um of P-well between N-wells on different supplies
                elif overlaps([box[0] - MACRO_GAP, box[1] - MACRO_GAP, box[2] + MACRO_GAP, box[3] + MACRO_GAP], other):
                    faults.append(f"macros at {box} and {other} stand closer than {MACRO_GAP} um")

    # keep-outs: no cell inside a macro's halo
    keep_outs = [(name, [box[0] - halo_x, box[1] - halo_y, box[2] + halo_x, box[3] + halo_y])
                 for name, box in macros.values()]
    intruders = 0
    for name, component in ([] if args.global_only else design.components.items()):
        if sizes.get(component["master"]) is None or component["place"] is None:
            continue
        if any(component["master"] == master for master, _ in MACROS.values()):
            continue
        _, x, y, _ = component["place"]
        width, height = sizes[component["master"]]
        box = [x, y, x + width, y + height]
        for macro_name, keep_out in keep_outs:
            if overlaps(box, keep_out):
                intruders += 1
                if intruders <= 5:
                    faults.append(f"cell {name} lies in the keep-out of {macro_name}")
    if intruders > 5:
        faults.append(f"{intruders} cells in all lie in keep-outs")

    # utilization, flat: cells without fill, decap and antenna cells, plus macros
    def cell_area(components):
        return sum(sizes[c["master"]][0] * sizes[c["master"]][1] for c in components.values()
                   if c["master"] in sizes and not NOT_COUNTED.match(c["master"]))
    area = cell_area(design.components)
    core_area = (core_box[2] - core_box[0]) * (core_box[3] - core_box[1])
    label = "crx_core alone"
    limit = args.util_max if args.util_max is not None else 65.0
    if args.chip_def:
        chip = Def(args.chip_def)
        if not chip.rows:
            sys.exit("check_floorplan: no rows in " + args.chip_def)
        x0 = min(float(row[3]) for row in chip.rows) / chip.units
        y0 = min(float(row[4]) for row in chip.rows) / chip.units
        x1 = max(float(row[3]) + float(row[7]) * float(row[11]) for row in chip.rows) / chip.units
        y1 = max(float(row[4]) for row in chip.rows) / chip.units + sizes.get("sg13g2_inv_1", (0, 3.78))[1]
        partition = [name for name, c in chip.components.items() if c["master"] == "crx_core"]
        inside = {name: c for name, c in chip.components.items()
                  if c["master"] != "crx_core" and not PAD.match(c["master"]) and c["place"]
                  and x0 <= c["place"][1] < x1 and y0 <= c["place"][2] < y1}
        area += cell_area(inside)
        core_area = (x1 - x0) * (y1 - y0)
        label = f"flat over the core of crx_chip with {len(partition)} crx_core"
        limit = args.util_max if args.util_max is not None else 53.0
    utilization = 100.0 * area / core_area
    if args.chip_def:
        # the chip's core is sized to the flat target, so it may miss it either way
        print(f"utilization {utilization:.2f}% ({label}), target {limit:.1f}% "
              f"within {args.util_tolerance:.1f} points")
        if abs(utilization - limit) > args.util_tolerance:
            faults.append(f"utilization {utilization:.2f}% more than {args.util_tolerance:.1f} points "
                          f"from {limit:.1f}%")
    else:
        print(f"utilization {utilization:.1f}% ({label}), limit {limit:.1f}%")
        if utilization > limit:
            faults.append(f"utilization {utilization:.1f}% over {limit:.1f}%")

    # pins by interface
    die = design.die
    channels = {}
    if len(macros) == 10:
        channels["north"] = (macros[("ring", 0)][1][2], macros[("ring", 1)][1][0])
        channels["south"] = (macros[("win", 0)][1][2], macros[("win", 1)][1][0])
    for side, patterns in PIN_SIDES:
        for name, pin in design.pins.items():
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                continue
            if pin["at"] is None:
                faults.append(f"pin {name} is not placed")
                continue
            x, y = pin["at"]
            actual = {abs(y - die[3]) < 2.0: "north", abs(y - die[1]) < 2.0: "south",
                      abs(x - die[0]) < 2.0: "west", abs(x - die[2]) < 2.0: "east"}.get(True)
            if actual != side:
                faults.append(f"pin {name} is on the {actual} edge, its interface is {side}")
            elif side in channels and not channels[side][0] < x < channels[side][1]:
                faults.append(f"pin {name} at x {x:.2f} is not in the {side} channel")
            for layer in pin["layers"]:
                if layer not in SIGNAL_LAYERS:
                    faults.append(f"pin {name} is on {layer}")
    for name, pin in design.pins.items():
        if name in ("VDD", "VSS"):
            if set(pin["layers"]) != {"TopMetal1"}:
                faults.append(f"supply pin {name} is on {sorted(set(pin['layers']))}, the top joins it on TopMetal1")
        elif not any(fnmatch.fnmatchcase(name, pattern) for _, patterns in PIN_SIDES for pattern in patterns):
            faults.append(f"pin {name} belongs to no interface")
    for name in ("VDD", "VSS"):
        if name not in design.pins:
            faults.append(f"no supply pin {name}")

    # routing layers
    for key in ("MIN_ROUTING_LAYER", "MAX_ROUTING_LAYER"):
        if settings.get(key) not in SIGNAL_LAYERS:
            faults.append(f"{key} is {settings.get(key)}, signals stay on Metal1 to Metal5")
    wrong = sorted({layer for layers in design.net_layers.values() for layer in layers
                    if layer not in SIGNAL_LAYERS and re.match(r"(Metal|TopMetal)", layer)})
    if wrong:
        faults.append(f"signal wires on {', '.join(wrong)}")

    # scan chains
    faults.extend(check_chains(design, settings))

    report(faults)


def check_chains(design, settings):
    faults = []
    loads = {}
    driven_by = {}
    for net, connections in design.nets.items():
        for inst, pin in connections:
            if inst == "PIN":
                continue
            loads.setdefault(net, []).append((inst, pin))
            driven_by[(inst, pin)] = net
    port_net = {name: pin["net"] for name, pin in design.pins.items()}
    flops = {name for name, c in design.components.items() if SCAN_FLOP.match(c["master"])}
    count = int(settings.get("CRX_SCAN_CHAINS", "4"))
    avoid = settings.get("CRX_SCAN_END_AVOID", "").split()

    # scan_en reaches every flop through a buffer tree
    enable_loads = len(loads.get(port_net.get("scan_en"), []))
    if enable_loads > 8:
        faults.append(f"scan_en drives {enable_loads} pins unbuffered")

    def follow(net, seen):
        """Flops loading from a net, through buffers and inverters."""
        found = []
        for inst, pin in loads.get(net, []):
            master = design.components.get(inst, {}).get("master", "")
            if pin == "SCD" and inst in flops:
                found.append(inst)
            elif PASS_THROUGH.match(master) and pin == "A" and inst not in seen:
                seen.add(inst)
                output = driven_by.get((inst, "X")) or driven_by.get((inst, "Y"))
                if output:
                    found.extend(follow(output, seen))
        return found

    def reaches_port(net, port, seen):
        if net == port_net.get(port):
            return True
        for inst, pin in loads.get(net, []):
            master = design.components.get(inst, {}).get("master", "")
            if PASS_THROUGH.match(master) and pin == "A" and inst not in seen:
                seen.add(inst)
                output = driven_by.get((inst, "X")) or driven_by.get((inst, "Y"))
                if output and reaches_port(output, port, seen):
                    return True
        return False

    lengths = []
    chained = set()
    for chain in range(count):
        start = port_net.get(f"scan_in[{chain}]")
        port = f"scan_out[{chain}]"
        if start is None or port not in port_net:
            faults.append(f"chain {chain}: no scan_in or scan_out port")
            continue
        order = []
        net = start
        while True:
            following = follow(net, set())
            if len(following) != 1:
                if following:
                    faults.append(f"chain {chain}: forks after {len(order)} flops into {len(following)}")
                break
            flop = following[0]
            if flop in chained:
                faults.append(f"chain {chain}: {flop} is stitched twice")
                break
            chained.add(flop)
            order.append(flop)
            net = driven_by.get((flop, "Q"))
            if net is None:
                faults.append(f"chain {chain}: {flop} has no Q net")
                break
        if not order:
            faults.append(f"chain {chain}: scan_in[{chain}] reaches no flop")
            continue
        if not reaches_port(net, port, set()):
            faults.append(f"chain {chain}: ends at {order[-1]}, which does not reach {port}")
        if any(fnmatch.fnmatchcase(order[-1], pattern) for pattern in avoid):
            faults.append(f"chain {chain}: ends on the synchronizer stage {order[-1]}")
        # a last flop without a reset leaves scan_out unknown after reset
        reset_net = driven_by.get((order[-1], "RESET_B"))
        tied = reset_net is None or any(
            design.components.get(inst, {}).get("master", "").startswith("sg13g2_tie")
            for inst, _ in design.nets.get(reset_net, []))
        if tied:
            faults.append(f"chain {chain}: ends on {order[-1]}, which has no reset")
        lengths.append(len(order))
    missing = flops - chained
    if missing:
        faults.append(f"{len(missing)} flops in no chain, such as {sorted(missing)[0]}")
    if lengths and max(lengths) - min(lengths) > max(1, max(lengths) // 100):
        faults.append(f"chains unbalanced: {lengths}")
    print(f"scan: {len(flops)} flops, chains {lengths}")
    return faults


def report(faults):
    for fault in faults:
        print("FAIL " + fault)
    if faults:
        print(f"check_floorplan: {len(faults)} faults")
        sys.exit(1)
    print("check_floorplan: PASS")


if __name__ == "__main__":
    main()
