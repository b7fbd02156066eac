import math
import os
import sys
import tomllib

from pathlib import Path

SRAMS = {
    "u_ram_rdisp/u_sram": "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "u_ram_above_int/u_sram": "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "u_ram_above_disp/u_sram": "sky130_sram_1kbyte_1rw1r_8x1024_8",
    "u_ram_seg0/u_sram": "sky130_sram_2kbyte_1rw1r_32x512_8",
    "u_ram_seg1/u_sram": "sky130_sram_2kbyte_1rw1r_32x512_8",
    "u_ram_seg2/u_sram": "sky130_sram_2kbyte_1rw1r_32x512_8",
    "u_ram_seg3/u_sram": "sky130_sram_2kbyte_1rw1r_32x512_8",
    "u_ram_seg4/u_sram": "sky130_sram_2kbyte_1rw1r_32x512_8",
    "u_ram_sweep0/u_sram": "sky130_sram_2kbyte_1rw1r_32x512_8",
    "u_ram_sweep1/u_sram": "sky130_sram_2kbyte_1rw1r_32x512_8",
}
HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
MINIMUM_MW = 3.0


def fail(message):
    print(f"sram_power: {message}")
    sys.exit(1)


def read_instances(path):
    try:
        lines = Path(path).read_text().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != HEADER:
        fail(f"{path}: the first line is not the header {' '.join(HEADER)}")
    instances = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != len(HEADER):
            fail(f"{path} line {number}: {len(fields)} fields, not {len(HEADER)}")
        try:
            watts = float(fields[5])
        except ValueError:
            watts = math.nan
        if not math.isfinite(watts):
            fail(f"{path} line {number}: total {fields[5]!r} is not a number")
        if fields[0] in instances:
            fail(f"{path} line {number}: {fields[0]} is listed twice")
        instances[fields[0]] = (fields[1], watts * 1e3)
    return instances


# included files add up, and a master given two values is an error, as sign-off reads them.
# An included path may name an entry of the configuration's [vars], which
# the flow's setting of the same name overrides (FLOW_OUTLINE for outline),
# as the Makefile passes it to sign-off with -D.
def read_macro_power(path, added, variables=None):
    try:
        config = tomllib.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    if variables is None:
        variables = {name: os.environ.get(f"FLOW_{name.upper()}", str(value))
                     for name, value in config.get("vars", {}).items()}
    included = config.get("include", [])
    for other in [included] if isinstance(included, str) else included:
        for name, value in variables.items():
            other = other.replace(f"${name}", value)
        read_macro_power(other, added, variables)
    for master, milliwatts in config.get("power", {}).get("macro_mw", {}).items():
        if isinstance(milliwatts, bool) or not isinstance(milliwatts, (int, float)) or not math.isfinite(milliwatts):
            fail(f"{path}: power.macro_mw.{master} is not a number")
        if added.get(master, milliwatts) != milliwatts:
            fail(f"{path}: power.macro_mw.{master} is already set to another value")
        added[master] = float(milliwatts)
    return added


if len(sys.argv) not in (2, 3):
    fail("usage: sram_power.py SIGNOFF_OUTPUT|INSTANCES_TSV [CONFIGURATION]")
source = Path(sys.argv[1])
if source.is_dir():
    source = source / "power" / "instances.tsv"
instances = read_instances(source)
configuration = sys.argv[2] if len(sys.argv) == 3 else "signoff/drv.toml"
added = read_macro_power(configuration, {})

missing = [name for name in SRAMS if name not in instances]
misses = [f"{name} is not in the list" for name in missing]
lowest = None
print(f"{'instance':<26} {'cell':<36} {'list mW':>9} {'added mW':>9} {'total mW':>9}")
for name, master in SRAMS.items():
    if name in missing:
        continue
    cell, listed = instances[name]
    if cell != master:
        misses.append(f"{name} is a {cell}, not a {master}")
        continue
    total = listed + added.get(master, 0.0)
    print(f"{name:<26} {cell:<36} {listed:>9.3f} {added.get(master, 0.0):>9.3f} {total:>9.3f}")
    if total < MINIMUM_MW:
        misses.append(f"{name} totals {total:.3f} mW, under {MINIMUM_MW:g} mW")
    if lowest is None or total < lowest[0]:
        lowest = (total, name)

others = [name for name, (cell, _) in instances.items() if cell in SRAMS.values() and name not in SRAMS]
for name in others:
    misses.append(f"{name} is an SRAM that the specification does not list")

for miss in misses:
    print(f"miss: {miss}")
summary = f"{len(SRAMS) - len(missing)} of {len(SRAMS)} SRAMs in the list"
if lowest is not None:
    summary += f", lowest total {lowest[0]:.3f} mW at {lowest[1]}"
if misses:
    fail(f"{summary}, {len(misses)} {'miss' if len(misses) == 1 else 'misses'}")
print(f"sram_power: {summary}, every total at least {MINIMUM_MW:g} mW")
