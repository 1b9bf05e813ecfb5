import argparse
import os
import re
import subprocess
import sys
import tempfile

CORNERS = {"slow": (1.08, 125.0, 1.12), "typ": (1.2, 25.0, 1.0), "fast": (1.32, -40.0, 0.88)}
MODES = ("func", "shift")
DRAWN = ["Activ", "GatPoly", "Cont", "Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5"]
TOP_METAL = ["TopVia1", "TopMetal1", "TopVia2", "TopMetal2"]
FILLED = ["Activ", "GatPoly", "Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class Damaged(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


# netlist

def read_netlist(path, top):
    text = open(path).read()
    match = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
    if not match:
        raise Damaged(f"{path}: no module {top}")
    body = match.group(2)
    ports, nets, instances = {}, set(), 0
    declaration = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+\s|[\w$]+)\s*;", re.M)
    for kind, high, low, name in declaration.findall(body):
        name = name.strip().lstrip("\\")
        bits = [name] if high == "" else [f"{name}[{bit}]" for bit in range(min(int(high), int(low)), max(int(high), int(low)) + 1)]
        for bit in bits:
            nets.add(plain(bit))
            if kind != "wire":
                ports[plain(bit)] = kind
    instances = len(re.findall(r"^\s*[\w$]+\s+(?:\\\S+|[\w$]+)\s*\(\.", body, re.M))
    if not ports or not instances:
        raise Damaged(f"{path}: {len(ports)} ports and {instances} instances read")
    return ports, nets, instances


def check_netlists(folder, top):
    ports, nets, instances = read_netlist(os.path.join(folder, f"{top}.v"), top)
    pg_ports, _, pg_instances = read_netlist(os.path.join(folder, f"{top}.pg.v"), top)
    supplies = {name for name in pg_ports.keys() - ports.keys()}
    if not ports.items() <= pg_ports.items() or not supplies:
        raise Damaged(f"{top}.pg.v: ports differ from {top}.v beyond supplies ({sorted(ports.keys() ^ pg_ports.keys())[:5]})")
    if pg_instances != instances:
        raise Damaged(f"{top}.pg.v holds {pg_instances} instances and {top}.v {instances}")
    print(f"PASS netlists: {len(ports)} signal ports, supplies {' '.join(sorted(supplies))}, {instances} instances")
    return ports, nets, supplies


# DEF

def read_def(path):
    text = open(path).read()
    scale = float(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    die = [int(value) for value in re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text, re.M).groups()]
    pins = {}
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.S | re.M).group(1)
    for entry in section.split("\n    - ")[1:]:
        name = plain(entry.split()[0])
        direction = re.search(r"\+ DIRECTION (\w+)", entry)
        use = re.search(r"\+ USE (\w+)", entry)
        shapes = []
        for block in re.split(r"\+ PORT", entry):
            placed = re.search(r"\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", block)
            for layer, x1, y1, x2, y2 in re.findall(r"\+ LAYER (\S+)(?: \+ MASK \d+)? \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", block):
                if placed:
                    shapes.append((layer, place(placed, [int(x1), int(y1), int(x2), int(y2)])))
        pins[name] = {"direction": direction.group(1) if direction else "", "use": use.group(1) if use else "SIGNAL", "shapes": shapes}
    routed = set()
    section = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M).group(1)
    for entry in section.split("\n    - ")[1:]:
        if re.search(r"\+ ROUTED|\bNEW\b", entry):
            routed.add(plain(entry.split()[0]))
    return {"scale": scale, "die": die, "pins": pins, "routed": routed}


def place(placed, rect):
    x, y, orient = int(placed.group(1)), int(placed.group(2)), placed.group(3)
    x1, y1, x2, y2 = rect
    turn = {"N": (x1, y1, x2, y2), "S": (-x2, -y2, -x1, -y1), "E": (-y2, x1, -y1, x2), "W": (y1, -x2, y2, -x1),
            "FN": (-x2, y1, -x1, y2), "FS": (x1, -y2, x2, -y1), "FE": (y1, x1, y2, x2), "FW": (-y2, -x2, -y1, -x1)}[orient]
    return (turn[0] + x, turn[1] + y, turn[2] + x, turn[3] + y)


# LEF against the DEF

def check_lef(path, top, routed):
    text = open(path).read()
    macro = re.search(rf"^MACRO {re.escape(top)}\s*$(.*?)^END {re.escape(top)}\s*$", text, re.S | re.M)
    if not macro:
        raise Damaged(f"{path}: no MACRO {top}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE (\S+) BY (\S+) ;", body, re.M)
    scale = routed["scale"]
    die = routed["die"]
    width, height = (die[2] - die[0]) / scale, (die[3] - die[1]) / scale
    if not size or abs(float(size.group(1)) - width) > 1e-3 or abs(float(size.group(2)) - height) > 1e-3:
        raise Damaged(f"{path}: SIZE {size.groups() if size else None} against the DEF's die {width} by {height}")
    pins = {}
    for name, pin in re.findall(r"^\s*PIN (\S+)\s*$(.*?)^\s*END \1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION (\w+)", pin)
        shapes, layer = [], None
        for line in pin.splitlines():
            found = re.match(r"\s*LAYER (\S+) ;", line)
            if found:
                layer = found.group(1)
            found = re.match(r"\s*RECT\s+(\S+) (\S+) (\S+) (\S+) ;", line)
            if found:
                shapes.append((layer, tuple(round(float(value) * scale) + die[index % 2] for index, value in enumerate(found.groups()))))
        pins[plain(name)] = {"direction": direction.group(1) if direction else "", "shapes": shapes}
    expected = routed["pins"]
    if pins.keys() != expected.keys():
        raise Damaged(f"{path}: pins differ from the DEF: {sorted(pins.keys() ^ expected.keys())[:6]}")
    for name, pin in pins.items():
        want = expected[name]
        if pin["direction"] != want["direction"]:
            raise Damaged(f"{path}: pin {name} is {pin['direction']}, {want['direction']} in the DEF")
        if not pin["shapes"]:
            raise Damaged(f"{path}: pin {name} has no shape")
        if want["use"] == "SIGNAL":
            for layer, rect in want["shapes"]:
                if not any(layer == other and covers(shape, rect) for other, shape in pin["shapes"]):
                    raise Damaged(f"{path}: pin {name} has no shape over the DEF's {layer} {rect}")
    signals = sum(1 for pin in expected.values() if pin["use"] == "SIGNAL")
    print(f"PASS lef: {width:g} x {height:g} um, {len(pins)} pins ({signals} signal) as in the DEF")
    return pins


def covers(outer, inner):
    return outer[0] <= inner[0] + 1 and outer[1] <= inner[1] + 1 and outer[2] >= inner[2] - 1 and outer[3] >= inner[3] - 1


# Liberty

class Group:
    def __init__(self, kind, names):
        self.kind, self.names, self.attributes, self.groups = kind, names, {}, []


def read_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = re.findall(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+', text)
    position = 0

    def group(kind, names):
        nonlocal position
        node = Group(kind, names)
        while position < len(tokens):
            token = tokens[position]
            if token == "}":
                position += 1
                return node
            if token == ";":
                position += 1
                continue
            name = token
            position += 1
            if tokens[position] == ":":
                end = tokens.index(";", position)
                node.attributes[name] = " ".join(tokens[position + 1:end]).strip('"')
                position = end + 1
            elif tokens[position] == "(":
                end = tokens.index(")", position)
                arguments = [word.strip('"') for word in tokens[position + 1:end] if word != ","]
                position = end + 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    node.groups.append(group(name, arguments))
                else:
                    node.attributes.setdefault(name, " ".join(arguments))
            else:
                raise Damaged(f"{path}: cannot read near '{' '.join(tokens[position - 3:position + 3])}'")
        raise Damaged(f"{path}: ends inside group {kind}")

    try:
        if tokens[:2] != ["library", "("]:
            raise Damaged(f"{path}: no library group")
        end = tokens.index(")")
        position = end + 2
        library = group("library", tokens[2:end])
    except (ValueError, IndexError):
        raise Damaged(f"{path}: ends early or is not Liberty")
    return library


def liberty_pins(library, top, path):
    cells = [group for group in library.groups if group.kind == "cell"]
    if [cell.names for cell in cells] != [[top]]:
        raise Damaged(f"{path}: cells {[cell.names for cell in cells]}, not one {top}")
    types = {group.names[0]: group for group in library.groups if group.kind == "type"}
    pins, arcs = {}, set()

    def add(pin, direction, clock):
        name = pin.names[0]
        pins[name] = (pin.attributes.get("direction", direction), clock or pin.attributes.get("clock") == "true")
        for timing in (group for group in pin.groups if group.kind == "timing"):
            arcs.add((name, timing.attributes.get("related_pin", ""), timing.attributes.get("timing_type", "combinational")))

    for group in cells[0].groups:
        if group.kind == "pin":
            add(group, "", False)
        elif group.kind == "bus":
            kind = types.get(group.attributes.get("bus_type", ""))
            if kind is None:
                raise Damaged(f"{path}: bus {group.names[0]} has no type")
            low, high = sorted((int(kind.attributes["bit_from"]), int(kind.attributes["bit_to"])))
            members = [pin for pin in group.groups if pin.kind == "pin"]
            bits = {f"{group.names[0]}[{bit}]" for bit in range(low, high + 1)}
            if {pin.names[0] for pin in members} != bits:
                raise Damaged(f"{path}: bus {group.names[0]} does not hold bits {low} to {high}")
            for pin in members:
                add(pin, group.attributes.get("direction", ""), False)
    return cells[0], pins, arcs


def check_liberty(folder, top, ports, constant):
    found = {}
    for corner, (volts, degrees, _) in CORNERS.items():
        path = os.path.join(folder, f"{top}_{corner}.lib")
        library = read_liberty(path)
        if library.names != [f"{top}_{corner}"]:
            raise Damaged(f"{path}: library {library.names}, not {top}_{corner}")
        voltage, temperature = float(library.attributes.get("nom_voltage", "nan")), float(library.attributes.get("nom_temperature", "nan"))
        if abs(voltage - volts) > 1e-6 or abs(temperature - degrees) > 1e-6:
            raise Damaged(f"{path}: {voltage} V and {temperature} C, not the {corner} corner")
        cell, pins, arcs = liberty_pins(library, top, path)
        if pins.keys() != ports.keys():
            raise Damaged(f"{path}: pins differ from the netlist's ports: {sorted(pins.keys() ^ ports.keys())[:6]}")
        for name, (direction, _) in pins.items():
            if direction != ports[name]:
                raise Damaged(f"{path}: pin {name} is {direction}, {ports[name]} in the netlist")
        for name, related, _ in arcs:
            for end in related.split():
                if end not in ports:
                    raise Damaged(f"{path}: arc of {name} from {end}, which is no port")
        clocks = {name for name, (_, clock) in pins.items() if clock}
        for name, direction in ports.items():
            own = [arc for arc in arcs if arc[0] == name]
            if direction == "output" and not any(kind in ("combinational", "rising_edge", "falling_edge") or kind.startswith("three_state") for _, _, kind in own):
                raise Damaged(f"{path}: output {name} has no delay arc")
            if direction == "input" and name not in clocks and name not in constant:
                drives = any(name in related.split() for _, related, _ in arcs)
                if not own and not drives:
                    raise Damaged(f"{path}: input {name} has no arc and is not held constant")
        found[corner] = {(name, related, kind) for name, related, kind in arcs}
    if not found["slow"] == found["typ"] == found["fast"]:
        odd = (found["slow"] ^ found["typ"]) | (found["slow"] ^ found["fast"])
        raise Damaged(f"{top}: the corners' arcs differ: {sorted(odd)[:4]}")
    print(f"PASS liberty: {len(ports)} pins and {len(found['slow'])} arcs at slow, typ and fast, each at its own voltage and temperature")


# SPEF against the netlist

def read_spef(path):
    names, ports, nets, unit = {}, set(), set(), None
    section = None
    with open(path) as reader:
        for line in reader:
            if line.startswith("*C_UNIT"):
                unit = line.split()[1:]
            elif line.startswith("*NAME_MAP"):
                section = "names"
            elif line.startswith("*PORTS"):
                section = "ports"
            elif line.startswith("*D_NET"):
                section = "nets"
                key = line.split()[1]
                nets.add(plain(names.get(key, key)))
            elif section == "names" and line.startswith("*"):
                key, name = line.split(None, 1)
                names[key] = name.strip()
            elif section == "ports" and line.strip():
                key = line.split()[0]
                ports.add(plain(names.get(key, key)))
    return unit, ports, nets


def check_spef(folder, top, ports, nets, routed):
    previous = None
    for corner, (_, _, factor) in CORNERS.items():
        path = os.path.join(folder, f"{top}_{corner}.spef")
        unit, spef_ports, spef_nets = read_spef(path)
        if unit is None or len(unit) != 2 or unit[1] != "PF" or abs(float(unit[0]) - factor) > 1e-9:
            raise Damaged(f"{path}: capacitance unit {unit}, the {corner} corner takes {factor} PF")
        if not spef_nets:
            raise Damaged(f"{path}: no net")
        if spef_ports != ports.keys():
            raise Damaged(f"{path}: ports differ from the netlist's: {sorted(spef_ports ^ ports.keys())[:6]}")
        if spef_nets - nets:
            raise Damaged(f"{path}: nets that the netlist lacks: {sorted(spef_nets - nets)[:6]}")
        missing = (routed & nets) - spef_nets
        if missing:
            raise Damaged(f"{path}: {len(missing)} routed nets of the netlist have no parasitics: {sorted(missing)[:6]}")
        if previous is not None and previous != spef_nets:
            raise Damaged(f"{path}: nets differ from the other corners")
        previous = spef_nets
    print(f"PASS spef: {len(previous)} nets at slow, typ and fast, every routed net of the netlist ({len(nets - previous)} netlist nets without wires)")


# GDS

def check_gds(path, top, die, scale, lyp, filled, sealed, blocks):
    import klayout.db as db
    known = {}
    for name, source in re.findall(r"<name>([^<]*)</name>\s*<source>(\d+/\d+)@?\d*</source>", open(lyp).read()):
        known[source] = name
    layout = db.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        raise Damaged(f"{path}: {str(error).splitlines()[0]}")
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [top]:
        raise Damaged(f"{path}: top cells {tops[:5]}, not {top}")
    cell = layout.top_cell()
    ghosts = [other.name for other in layout.each_cell() if other.is_ghost_cell()]
    if ghosts:
        raise Damaged(f"{path}: cells used but not drawn: {ghosts[:5]}")
    box = cell.dbbox()
    want = [value / scale for value in die]
    if max(abs(a - b) for a, b in zip((box.left, box.bottom, box.right, box.top), want)) > 1e-3:
        raise Damaged(f"{path}: extent {box} against the DEF's die {want}")
    layers = {}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if not cell.bbox_per_layer(index).empty():
            layers[f"{info.layer}/{info.datatype}"] = index
    unknown = sorted(layers.keys() - known.keys())
    if unknown:
        raise Damaged(f"{path}: layers the kit does not know: {unknown[:5]}")
    names = {known[source] for source in layers}
    wanted = [f"{name}.drawing" for name in DRAWN + (TOP_METAL if sealed else ["TopVia1", "TopMetal1"])]
    if filled:
        wanted += [f"{name}.filler" for name in FILLED]
    if sealed:
        wanted += ["EdgeSeal.drawing"]
    lacking = [name for name in wanted if name not in names]
    if lacking:
        raise Damaged(f"{path}: no shapes on {', '.join(lacking)}")
    children = {layout.cell(instance.cell_index).name for instance in cell.each_inst()}
    for block in blocks:
        if block not in children:
            raise Damaged(f"{path}: {top} places no {block}")
    print(f"PASS gds: top cell {top}, {box.width():g} x {box.height():g} um, {len(layers)} layers, {layout.cells()} cells"
          + (f", {' '.join(blocks)} placed" if blocks else ""))


# SDC, read by the timer

def check_sdc(folder, top, router, libs, script):
    constant = set()
    for mode in MODES:
        path = os.path.join(folder, f"{top}_{mode}.sdc")
        text = open(path).read()
        if not re.search(r"^create_clock ", text, re.M):
            raise Damaged(f"{path}: no clock")
        with tempfile.TemporaryDirectory() as work:
            log = os.path.join(work, "read.log")
            environment = dict(os.environ, VIEW_LIBS=" ".join(libs), VIEW_NETLIST=os.path.join(folder, f"{top}.v"),
                               VIEW_TOP=top, VIEW_SDC=path)
            with open(log, "w") as writer:
                result = subprocess.run(router.split() + [script], stdout=writer, stderr=subprocess.STDOUT, env=environment, timeout=600)
            lines = open(log).read().splitlines()
        if "VIEWS read_sdc begin" not in lines or "VIEWS read_sdc end" not in lines or result.returncode:
            raise Damaged(f"{path}: the timer did not read it (exit {result.returncode}): {' | '.join(lines[-3:])}")
        inside = lines[lines.index("VIEWS read_sdc begin") + 1:lines.index("VIEWS read_sdc end")]
        warnings = [line for line in inside if re.search(r"warning|error", line, re.I)]
        if warnings:
            raise Damaged(f"{path}: {len(warnings)} warnings as read: {warnings[0]}")
        if mode == "func":
            for ports in re.findall(r"^set_case_analysis \S+ \[get_ports \{?([^\]}]*)\}?\]", text, re.M):
                constant.update(ports.split())
        print(f"PASS sdc {mode}: read without a warning")
    return constant


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder")
    parser.add_argument("--top", required=True)
    parser.add_argument("--def", dest="routed", required=True)
    parser.add_argument("--lyp", required=True)
    parser.add_argument("--router", required=True)
    parser.add_argument("--libs", required=True, help="cell libraries that the SDC sessions read")
    parser.add_argument("--filled", action="store_true")
    parser.add_argument("--sealed", action="store_true")
    parser.add_argument("--block", action="append", default=[])
    arguments = parser.parse_args()
    folder, top = arguments.folder, arguments.top
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "read_sdc.tcl")
    try:
        expected = [f"{top}{suffix}" for suffix in [".gds", ".lef", ".v", ".pg.v"]
                    + [f"_{corner}.lib" for corner in CORNERS] + [f"_{corner}.spef" for corner in CORNERS] + [f"_{mode}.sdc" for mode in MODES]]
        for name in expected:
            if not os.path.isfile(os.path.join(folder, name)) or os.path.getsize(os.path.join(folder, name)) == 0:
                raise Damaged(f"{folder}: no {name}")
        routed = read_def(arguments.routed)
        ports, nets, supplies = check_netlists(folder, top)
        check_gds(os.path.join(folder, f"{top}.gds"), top, routed["die"], routed["scale"], arguments.lyp,
                  arguments.filled, arguments.sealed, arguments.block)
        lef_pins = check_lef(os.path.join(folder, f"{top}.lef"), top, routed)
        if lef_pins.keys() != ports.keys() | supplies:
            raise Damaged(f"{top}.lef: pins differ from the netlist's ports and supplies: {sorted(lef_pins.keys() ^ (ports.keys() | supplies))[:6]}")
        constant = check_sdc(folder, top, arguments.router, arguments.libs.split(), script)
        check_liberty(folder, top, ports, constant)
        check_spef(folder, top, ports, nets, routed["routed"])
    except Damaged as fault:
        print(f"FAIL {fault}")
        return 1
    except (OSError, ValueError, KeyError, IndexError, AttributeError, ImportError, subprocess.TimeoutExpired) as fault:
        print(f"FAIL {top}: the check could not run: {fault!r}")
        return 1
    print(f"PASS {top}: {len(expected)} views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
