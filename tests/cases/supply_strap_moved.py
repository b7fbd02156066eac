import re
import sys

from pathlib import Path

# copies a DEF with its first met4 supply strap 0.46 um to the east
if len(sys.argv) != 3:
    sys.exit("usage: supply_strap_moved.py DEF OUT_DEF")
text = Path(sys.argv[1]).read_text()
start = text.index("\nSPECIALNETS ")
strap = re.compile(r"met4 (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\d+|\*) (\d+|\*) \)")
match = strap.search(text, start)
if not match:
    sys.exit(f"{sys.argv[1]}: no met4 strap with two points")
width, x1, y1, x2, y2 = match.groups()
moved = f"met4 {width} + SHAPE STRIPE ( {int(x1) + 460} {y1} ) ( {x2 if x2 == '*' else int(x2) + 460} {y2} )"
Path(sys.argv[2]).write_text(text[:match.start()] + moved + text[match.end():])
print(f"moved {match.group(0)} to {moved}")
