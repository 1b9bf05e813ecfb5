import argparse
import hashlib
import os
import sys

# size and SHA-256 of each hand-off view, as a table for the release record
parser = argparse.ArgumentParser()
parser.add_argument("views")
parser.add_argument("--levels", nargs="+", default=["crx_core", "crx_chip"])
parser.add_argument("--commit", required=True)
parser.add_argument("-o", "--output", required=True)
args = parser.parse_args()

rows = []
for level in args.levels:
    folder = os.path.join(args.views, level)
    names = sorted(os.listdir(folder)) if os.path.isdir(folder) else []
    if not names:
        sys.exit(f"manifest: no views in {folder}")
    for name in names:
        path = os.path.join(folder, name)
        digest = hashlib.sha256()
        with open(path, "rb") as reader:
            for block in iter(lambda: reader.read(1 << 20), b""):
                digest.update(block)
        rows.append((level, name, os.path.getsize(path), digest.hexdigest()))

lines = [
    f".. table written by flow/views/manifest.py from build/views of commit {args.commit} (make views-manifest)",
    "",
    ".. list-table:: Hand-off views",
    "   :header-rows: 1",
    "   :widths: 12 22 12 54",
    "",
    "   * - level",
    "     - view",
    "     - bytes",
    "     - SHA-256",
]
for level, name, size, digest in rows:
    lines += [f"   * - {level}", f"     - {name}", f"     - {size}", f"     - ``{digest}``"]
with open(args.output, "w") as writer:
    writer.write("\n".join(lines) + "\n")
print(f"manifest: {len(rows)} views in {args.output}")
