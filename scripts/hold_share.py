import re
import sys

from pathlib import Path

from layout_def import DefError, components, counted, fail

MAX_SHARE = 8.0
# the resizer's name for a hold buffer, in the base flow and in the ECO
HOLD_NAME = re.compile(r"(^|/)hold\d+$")

if len(sys.argv) != 3:
    fail("hold_share", "usage: hold_share.py DEF CELL_LEF")
def_path, lef_path = sys.argv[1:]

try:
    lef = Path(lef_path).read_text()
except OSError as error:
    fail("hold_share", f"cannot read {lef_path}: {error.strerror}")
areas = {}
master = None
for line in lef.splitlines():
    words = line.split()
    if len(words) == 2 and words[0] == "MACRO":
        master = words[1]
    elif master and len(words) == 5 and words[0] == "SIZE" and words[2] == "BY":
        areas[master] = float(words[1]) * float(words[3])
        master = None
if not areas:
    fail("hold_share", f"{lef_path} gives no cell size")

try:
    cells = counted(components(def_path))
except DefError as error:
    fail("hold_share", str(error))

cell_area = 0.0
hold_area = 0.0
hold_cells = 0
for name, (master, *place) in cells.items():
    if not master.startswith("sky130_fd_sc_hd__"):
        continue
    if master not in areas:
        fail("hold_share", f"{master} of {name} has no size in {lef_path}")
    cell_area += areas[master]
    if HOLD_NAME.search(name):
        hold_area += areas[master]
        hold_cells += 1
if cell_area == 0.0:
    fail("hold_share", f"{def_path} has no standard cell")

share = 100.0 * hold_area / cell_area
print(f"hold_share: {hold_cells} hold-fix cells, {hold_area:.1f} of {cell_area:.1f} um2 of standard cells, "
      f"{share:.2f}% (must be under {MAX_SHARE:.0f}%)")
if share >= MAX_SHARE:
    sys.exit(1)
