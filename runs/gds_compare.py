"""Compare two GDS files by content (cells, instances and shapes), not bytes.

$PYTHON_EXE runs/gds_compare.py A.gds B.gds

Prints 'identical' or 'differ' and exits 1 when they differ. The byte
content of two streams of one layout differs in the header's dates. Used to
show that release 1.3's run R24 made R22's layout (runs/r19_release.rst).
"""
import sys

import klayout.db as db

layouts = []
for path in sys.argv[1:3]:
    layout = db.Layout()
    layout.read(path)
    if layout.top_cell() is None:
        sys.exit(f"gds_compare: no top cell in {path}")
    layouts.append(layout)
same = db.LayoutDiff().compare(layouts[0], layouts[1], db.LayoutDiff.Silent)
print("identical" if same else "differ")
sys.exit(0 if same else 1)
