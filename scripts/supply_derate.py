"""clk insertion and worst setup slack of a routed database at a lowered supply.

Runs scripts/supply_derate.tcl with the kit's ss_100C_1v60 and ss_100C_1v40
cell views on sign-off's slow extraction, and interpolates both figures
linearly to the supply given (1.552 V: 1.60 V less the specification's whole
3% of static drop). The SRAMs have typical-only views, so paths through
them do not follow the supply: every figure is an estimate.

usage: supply_derate.py DB SPEF_SLOW [SUPPLY_V]
"""
import os
import re
import subprocess
import sys

VIEWS = (("sky130_fd_sc_hd__ss_100C_1v60.lib", 1.60), ("sky130_fd_sc_hd__ss_100C_1v40.lib", 1.40))
LINE = re.compile(r"^supply_derate: (\S+) (insertion|setup) (-?[0-9.]+) ns (.*)$")


def fail(message):
    print(f"supply_derate: {message}")
    sys.exit(1)


def figures(db, spef, lib, threads):
    command = ["openroad", "-no_init", "-no_splash", "-exit", "-threads", str(threads), "scripts/supply_derate.tcl"]
    environment = dict(os.environ, CHECK_DB=db, SPEF_SLOW=spef, DERATE_LIB=lib, QT_QPA_PLATFORM="offscreen")
    result = subprocess.run(command, env=environment, capture_output=True, text=True)
    if result.returncode != 0:
        fail(f"{lib}: openroad ended with {result.returncode}: {result.stdout[-400:]} {result.stderr[-400:]}")
    found = {}
    for line in result.stdout.splitlines():
        match = LINE.match(line)
        if match and match.group(1) == lib:
            found[match.group(2)] = (float(match.group(3)), match.group(4))
    if set(found) != {"insertion", "setup"}:
        fail(f"{lib}: the run printed {sorted(found)} of insertion and setup")
    return found


def main():
    if len(sys.argv) not in (3, 4):
        fail("usage: supply_derate.py DB SPEF_SLOW [SUPPLY_V]")
    db, spef = sys.argv[1:3]
    supply = float(sys.argv[3]) if len(sys.argv) == 4 else 1.552
    for path in (db, spef):
        if not os.path.isfile(path):
            fail(f"no file {path}")
    (high_lib, high_v), (low_lib, low_v) = VIEWS
    if not low_v <= supply <= high_v:
        fail(f"{supply} V lies outside the views' {low_v} to {high_v} V")
    high = figures(db, spef, high_lib, 4)
    low = figures(db, spef, low_lib, 4)
    share = (high_v - supply) / (high_v - low_v)
    for name in ("insertion", "setup"):
        at_high, where_high = high[name]
        at_low, where_low = low[name]
        value = at_high + share * (at_low - at_high)
        print(f"supply_derate: {name} {at_high:.3f} ns at {high_v:.2f} V ({where_high}), "
              f"{at_low:.3f} ns at {low_v:.2f} V ({where_low})")
        print(f"supply_derate: {name} {value:.3f} ns at {supply:.3f} V, {value - at_high:+.3f} ns, estimate")


main()
