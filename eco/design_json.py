#!/usr/bin/env python3
"""Write release 1.1's design descriptions from release 1.0's, with the patched copy's paths."""
import argparse
import json
from pathlib import Path

PATCHED = ("rtl/", "tb/", "model/")


def moved(path, prefix):
    return prefix + path if path.startswith(PATCHED) else path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="release 1.0's design description")
    parser.add_argument("output")
    parser.add_argument("--prefix", default="build/eco/src/")
    args = parser.parse_args()

    design = json.loads(Path(args.source).read_text())
    design["files"] = [moved(path, args.prefix) for path in design["files"]]
    design["inc"] = [args.prefix.rstrip("/")] + design.get("inc", [])
    design["model"] = moved(design["model"], args.prefix)

    # the copy's include folder comes first, so that tb/*.svh are the patched ones
    bench = design["bench"]
    bench["files"] = [moved(path, args.prefix) for path in bench["files"]]
    bench["inc"] = [args.prefix.rstrip("/")] + bench.get("inc", [])

    Path(args.output).parent.mkdir(parents=True, exist_ok=True)
    Path(args.output).write_text(json.dumps(design, indent=2) + "\n")


if __name__ == "__main__":
    main()
