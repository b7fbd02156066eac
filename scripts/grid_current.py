import csv
import os
import re
import sys

from pathlib import Path

# The largest current density on each supply layer and through each via
# layer of the grid, from sign-off's drop analysis, against the kit's DC
# limits at 90 C. A wire segment carries its current over the width of the
# shape that it lies on, and a via segment spreads it over the cuts of the
# smallest array of its layer pair in the layout.


def fail(message):
    print(f"grid_current: {message}")
    sys.exit(1)


def kit_limits(tech_lef):
    try:
        text = Path(tech_lef).read_text()
    except OSError as error:
        fail(f"cannot read {tech_lef}: {error.strerror}")
    limits = {}
    for layer, body in re.findall(r"^LAYER (\S+)\n(.*?)^END \1", text, re.S | re.M):
        found = re.search(r"DCCURRENTDENSITY AVERAGE ([0-9.]+) ;", body)
        if found:
            limits[layer] = float(found.group(1))
    if not limits:
        fail(f"{tech_lef} gives no DC current density")
    return limits


# widths of the supply wires and cut counts of the supply vias, from the DEF
def grid_shapes(def_path):
    try:
        text = Path(def_path).read_text()
    except OSError as error:
        fail(f"cannot read {def_path}: {error.strerror}")
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.S | re.M)
    if not section:
        fail(f"{def_path} has no SPECIALNETS section")
    widths = {}
    for layer, width in re.findall(r"(?:ROUTED|NEW) (met\d) (\d+) \+ SHAPE (?:STRIPE|FOLLOWPIN)", section.group(1)):
        if int(width) > 0:
            widths.setdefault(layer, set()).add(int(width) / 1000)
    cuts = {}
    for lower, upper, rows, columns in re.findall(r"\bvia(\d)_(\d)_\d+_\d+_(\d+)_(\d+)_", section.group(1)):
        pair = (f"met{int(lower) - 1}", f"met{int(upper) - 1}")
        cuts[pair] = min(cuts.get(pair, 1 << 30), int(rows) * int(columns))
    if not widths or not cuts:
        fail(f"{def_path}: no supply stripes or vias read")
    return widths, cuts


CUT_LAYERS = {("met1", "met2"): "via", ("met2", "met3"): "via2", ("met3", "met4"): "via3", ("met4", "met5"): "via4"}


def main():
    if len(sys.argv) != 4:
        fail("usage: grid_current.py IR_FOLDER FINAL_DEF TECH_LEF")
    folder, def_path, tech_lef = sys.argv[1:]
    limits = kit_limits(tech_lef)
    widths, cuts = grid_shapes(def_path)
    worst = {}
    for net in ("VDD", "VSS"):
        path = os.path.join(folder, f"{net}.current.csv")
        try:
            rows = list(csv.DictReader(open(path)))
        except OSError as error:
            fail(f"cannot read {path}: {error.strerror}")
        if not rows:
            fail(f"{path} holds no segment")
        for row in rows:
            try:
                lower, upper = sorted((row["Node0 Layer"], row["Node1 Layer"]))
                amps = abs(float(row["Current"]))
            except (KeyError, ValueError):
                fail(f"{path}: unparsed row {row}")
            if lower == upper:
                if lower not in widths:
                    fail(f"{path}: current on {lower}, which has no supply stripe")
                key = lower
                # per micrometre of the narrowest stripe of the layer
                density = amps * 1e3 / min(widths[lower])
                unit = "mA/um"
            else:
                if (lower, upper) not in CUT_LAYERS or (lower, upper) not in cuts:
                    fail(f"{path}: a via from {lower} to {upper} that the grid does not have")
                key = CUT_LAYERS[(lower, upper)]
                density = amps * 1e3 / cuts[(lower, upper)]
                unit = "mA per cut"
            if key not in limits:
                fail(f"the kit gives no DC limit for {key}")
            if density > worst.get(key, (0.0,))[0]:
                worst[key] = (density, unit, net, row)
    misses = 0
    for key in sorted(worst):
        density, unit, net, row = worst[key]
        ratio = density / limits[key]
        print(f"grid_current: {key}: {density:.4f} {unit} on {net} at ({row['Node0 X location']}, {row['Node0 Y location']}), "
              f"{100 * ratio:.1f}% of the kit's {limits[key]}")
        misses += ratio > 1
    if misses:
        fail(f"{misses} layers over the kit's DC limit")
    print("grid_current: clean")


if __name__ == "__main__":
    main()
