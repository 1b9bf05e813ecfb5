import sys

import klayout.db as db

# The via cells that the stream writes for crx_core carry the same names as
# those of any layout that holds it, so a merge at the top can take one for
# the other. They get the block's name in front.
path = sys.argv[1]
layout = db.Layout()
layout.read(path)
renamed = 0
for cell in layout.each_cell():
    if cell.name.startswith("VIA_"):
        cell.name = "crx_core_" + cell.name
        renamed += 1
if renamed == 0:
    sys.exit(f"gds_names: no via cell in {path}")
layout.write(path)
print(f"gds_names: {renamed} via cells renamed in {path}")
