#!/usr/bin/env python3
"""The layer check passes a routed DEF and fails on damaged copies of it."""

import os
import re
import subprocess
import sys
import tempfile

CHECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "check_signal_layers.py")

CASES = [
    ("wire on TopMetal1", lambda text: re.sub(r"(NETS \d+ ;.*?\+ ROUTED )Metal3 ", r"\1TopMetal1 ", text, count=1, flags=re.S),
     "is routed on TopMetal1"),
    ("unknown via", lambda text: re.sub(r"(NETS \d+ ;.*?NEW Metal2 \( \d+ \d+ \) )Via2_YX", r"\1Via9_XX", text, count=1, flags=re.S),
     "unparsed routing"),
]


def run(path, top, lefs):
    command = [sys.executable, CHECK, path, "--top", top] + [arg for lef in lefs for arg in ("--lef", lef)]
    result = subprocess.run(command, capture_output=True, text=True)
    return result.returncode, result.stdout + result.stderr


def main():
    def_file, top, lefs = sys.argv[1], sys.argv[2], sys.argv[3:]
    code, output = run(def_file, top, lefs)
    if code != 0:
        print(output)
        sys.exit("test_check_signal_layers: the routed DEF itself fails")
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
            code, output = run(path, top, lefs)
            if code == 1 and expected in output:
                print(f"PASS {name}: rejected")
            else:
                print(f"FAIL {name}: exit {code}\n{output}")
                failed += 1
    if failed:
        sys.exit(1)
    print("test_check_signal_layers: PASS")


if __name__ == "__main__":
    main()
