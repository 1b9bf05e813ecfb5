import argparse
import os
import re
import shutil
import subprocess
import sys


def cut_group(text, head):
    start = text.index(head)
    depth, position = 0, text.index("{", start)
    while True:
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[:start] + text[position + 1:]
        position += 1


def edit(path, change):
    text = open(path).read()
    changed = change(text)
    if changed == text:
        sys.exit(f"test_check_views: the damage left {path} unchanged")
    os.remove(path)
    with open(path, "w") as writer:
        writer.write(changed)


def drop_seal(path):
    import klayout.db as db
    layout = db.Layout()
    layout.read(path)
    layout.delete_layer(layout.find_layer(39, 0))
    os.remove(path)
    layout.write(path)


def truncate(path):
    size = os.path.getsize(path)
    data = open(path, "rb").read(size // 2)
    os.remove(path)
    open(path, "wb").write(data)


def drop_net(text):
    start = text.index("*D_NET")
    return text[:start] + text[text.index("*END", start) + len("*END"):]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--work", required=True)
    parser.add_argument("command", nargs="+", help="the check, its last word the folder of views")
    arguments = parser.parse_args()
    source, top = arguments.command[-1], os.path.basename(arguments.command[-1].rstrip("/"))

    cases = [
        ("clean copy", None, None, "PASS"),
        ("truncated GDS", f"{top}.gds", truncate, "FAIL"),
        ("GDS without its seal ring layer", f"{top}.gds", drop_seal, "no shapes on EdgeSeal.drawing"),
        ("LEF of another size", f"{top}.lef", lambda path: edit(path, lambda text: re.sub(r"SIZE (\S+) BY", r"SIZE 2400 BY", text, 1)), "SIZE"),
        ("LEF with a pin moved", f"{top}.lef", lambda path: edit(path, lambda text: re.sub(r"(END adc_clk1.*?RECT\s+)(\S+)", r"\g<1>1000", text, 1, re.S)),
         "has no shape over the DEF"),
        ("Liberty without spi_miso", f"{top}_fast.lib", lambda path: edit(path, lambda text: cut_group(text, 'pin("spi_miso")')),
         "pins differ from the netlist"),
        ("Liberty of another corner", f"{top}_typ.lib", lambda path: edit(path, lambda text: text.replace("nom_temperature : 25.0", "nom_temperature : 125.0", 1)),
         "not the typ corner"),
        ("SPEF without a net", f"{top}_typ.spef", lambda path: edit(path, drop_net), "routed nets of the netlist have no parasitics"),
        ("SPEF of another corner", f"{top}_fast.spef", lambda path: edit(path, lambda text: text.replace("*C_UNIT 0.88 PF", "*C_UNIT 1 PF", 1)),
         "capacitance unit"),
        ("SDC naming a missing port", f"{top}_func.sdc", lambda path: edit(path, lambda text: text.replace("[get_ports {spi_mosi}]", "[get_ports {spi_mosi_n}]")),
         "warnings as read"),
    ]
    failures = 0
    for name, view, damage, expected in cases:
        folder = os.path.join(arguments.work, re.sub(r"\W+", "_", name))
        shutil.rmtree(folder, ignore_errors=True)
        os.makedirs(folder)
        for entry in os.listdir(source):
            if os.path.isfile(os.path.join(source, entry)):
                os.symlink(os.path.abspath(os.path.join(source, entry)), os.path.join(folder, entry))
        if view:
            target = os.path.join(folder, view)
            os.remove(target)
            shutil.copyfile(os.path.join(source, view), target)
            damage(target)
        result = subprocess.run(arguments.command[:-1] + [folder], capture_output=True, text=True)
        last = (result.stdout.strip().splitlines() or [""])[-1]
        if expected == "PASS":
            good = result.returncode == 0
        else:
            good = result.returncode != 0 and last.startswith("FAIL") and expected in last
        print(f"{'ok' if good else 'WRONG'} {name}: exit {result.returncode}, {last}")
        failures += not good
        if good:
            shutil.rmtree(folder)
    if failures:
        print(f"FAIL {failures} of {len(cases)} cases")
        return 1
    print(f"PASS the check passes the clean copy and fails on each of {len(cases) - 1} damaged views")
    return 0


if __name__ == "__main__":
    sys.exit(main())
