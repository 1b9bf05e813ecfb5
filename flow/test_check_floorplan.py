#!/usr/bin/env python3
"""The floorplan check passes the placed DEF and fails on damaged copies of it."""

import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_floorplan.py")


def turn_macro(text):
    # the first ring macro turned by 90 degrees
    return re.sub(r"(- \S*u_ring0\S* RM_IHPSG13_1P_256x64_c2_bm_bist .*?\) )N ", r"\1W ", text, count=1, flags=re.S)


def flip_macro(text):
    # a macro of the top row mirrored, so its pins face the die edge
    return re.sub(r"(- \S*u_ring1\S* RM_IHPSG13_1P_256x64_c2_bm_bist .*?\) )N ", r"\1FS ", text, count=1, flags=re.S)


def move_pin(text):
    # tx_valid moved from the east edge to the west edge
    def west(match):
        return match.group(1) + "( 0 " + match.group(3) + " )"
    return re.sub(r"(- tx_valid .*?\+ PLACED )\( (\d+) (\d+) \)", west, text, count=1, flags=re.S)


def break_chain(text):
    # one flop's scan input taken off its chain
    return re.sub(r"\( (\S+) SCD \)", "", text, count=1)


def abut_macros(text):
    # the second ring row moved down onto the third, edge to edge
    ring4 = re.search(r"- \S*u_ring4\S* RM_IHPSG13_1P_256x64_c2_bm_bist .*?\( (\d+) (\d+) \)", text, flags=re.S)
    height = 118780  # the ring memory's height in DEF units
    top = int(ring4.group(2)) + height
    return re.sub(r"(- \S*u_ring2\S* RM_IHPSG13_1P_256x64_c2_bm_bist .*?\( \d+ )\d+( \))",
                  lambda m: m.group(1) + str(top) + m.group(2), text, count=1, flags=re.S)


def reset_free_end(text):
    # the last flop of chain 0 loses its reset: its RESET_B joins a tie-high net
    nets = re.findall(r"^ *- (\S+) ((?:\( \S+ \S+ \) ?)+)", text, flags=re.M)
    pins = {name: re.findall(r"\( (\S+) (\S+) \)", body) for name, body in nets}
    net = "scan_out[0]"
    flop = None
    while flop is None:
        drivers = [(inst, pin) for inst, pin in pins[net] if pin in ("X", "Y", "Q")]
        inst, pin = drivers[0]
        if pin == "Q":
            flop = inst
        else:
            net = next(name for name, connections in pins.items() if (inst, "A") in connections)
    text = text.replace(f"( {flop} RESET_B )", "", 1)
    tie = re.search(r"^ *- (\S+) sg13g2_tiehi ", text, flags=re.M).group(1)
    return text.replace(f"( {tie} L_HI )", f"( {tie} L_HI ) ( {flop} RESET_B )", 1)


CASES = [
    ("turned macro", turn_macro, "is turned"),
    ("mirrored macro", flip_macro, "its row needs R0"),
    ("pin on the wrong edge", move_pin, "its interface is east"),
    ("broken chain", break_chain, "chain"),
    ("abutted macros", abut_macros, "stand closer than"),
    ("chain ending without a reset", reset_free_end, "which has no reset"),
]


def run(def_file, lefs, config):
    command = [sys.executable, CHECK, def_file, "--config", config]
    for lef in lefs:
        command += ["--lef", lef]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    def_file, config, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    code, output = run(def_file, lefs, config)
    if code != 0:
        print(output)
        sys.exit("test_check_floorplan: the placed DEF itself fails")
    with open(def_file) as handle:
        text = handle.read()
    failed = 0
    with tempfile.TemporaryDirectory() as folder:
        for name, damage, expected in CASES:
            damaged = damage(text)
            if damaged == text:
                print(f"FAIL {name}: the damage found nothing to change")
                failed += 1
                continue
            path = os.path.join(folder, "bad.def")
            with open(path, "w") as handle:
                handle.write(damaged)
            code, output = run(path, lefs, config)
            if code == 1 and expected in output:
                print(f"PASS {name}: rejected")
            else:
                print(f"FAIL {name}: exit {code}\n{output}")
                failed += 1
    if failed:
        sys.exit(1)
    print("test_check_floorplan: PASS")


if __name__ == "__main__":
    main()
