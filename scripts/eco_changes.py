import json
import sys

from layout_def import DefError, components, counted, fail

MAX_SHARE = 4.0
FIGURES = ("cells_added", "cells_resized", "cells_moved")

if len(sys.argv) != 3:
    fail("eco_changes", "usage: eco_changes.py BASE_DEF SIGNOFF_REPORT")
base_def, report_path = sys.argv[1:]

try:
    base = counted(components(base_def))
except DefError as error:
    fail("eco_changes", str(error))
if not base:
    fail("eco_changes", f"{base_def} has no counted instance")

try:
    with open(report_path) as file:
        report = json.load(file)
    frozen = report["checks"]["frozen"]
except (OSError, ValueError, KeyError, TypeError) as error:
    fail("eco_changes", f"no frozen check in {report_path}: {error}")
if frozen.get("status") not in ("pass", "fail"):
    fail("eco_changes", f"the frozen check in {report_path} did not run ({frozen.get('status')})")

changes = {}
for figure in FIGURES:
    entry = frozen.get("figures", {}).get(figure)
    value = entry.get("value") if isinstance(entry, dict) else None
    if not isinstance(value, (int, float)):
        fail("eco_changes", f"{report_path} gives no figure {figure}")
    changes[figure] = int(value)

total = sum(changes.values())
share = 100.0 * total / len(base)
listed = ", ".join(f"{value} {figure.split('_')[1]}" for figure, value in changes.items())
print(f"eco_changes: {listed}, {total} of {len(base)} base instances, {share:.2f}% (at most {MAX_SHARE:.0f}%)")
if share > MAX_SHARE:
    sys.exit(1)
