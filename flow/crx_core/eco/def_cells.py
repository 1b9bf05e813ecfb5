#!/usr/bin/env python3
"""Write a DEF that keeps only the macros and the components whose names match a pattern, for a picture."""
import argparse
import fnmatch
import re


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_in")
    parser.add_argument("def_out")
    parser.add_argument("--keep", default="eco_mask_*")
    args = parser.parse_args()

    text = open(args.def_in).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("END COMPONENTS", start)
    components = re.findall(r"^\s*- .*?;\s*$", text[start:end], flags=re.M | re.S)
    kept = [c for c in components
            if fnmatch.fnmatch(c.split()[1], args.keep) or c.split()[2].startswith("RM_IHPSG13")]
    if not any(fnmatch.fnmatch(c.split()[1], args.keep) for c in kept):
        raise SystemExit(f"no component matches {args.keep}")

    # header, the kept components, and no wiring
    head = text[:start]
    head = re.sub(r"\nSPECIALNETS .*?END SPECIALNETS", "", head, flags=re.S)
    with open(args.def_out, "w") as out:
        out.write(head)
        out.write(f"\nCOMPONENTS {len(kept)} ;\n")
        out.write("\n".join(c.strip("\n") for c in kept) + "\n")
        out.write("END COMPONENTS\nEND DESIGN\n")
    print(f"{len(kept)} components kept")


if __name__ == "__main__":
    main()
