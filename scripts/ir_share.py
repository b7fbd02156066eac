import json
import re
import sys

from pathlib import Path

# The specification's 3% of static drop is shared between the levels, and
# the block keeps this much of it on each rail (integration notes, power).
# Sign-off's own bar stays at the locked 3%, since it refuses a second value
# for a limit that the locked file sets.
SHARE_PCT = 0.5
RAILS = ("VDD", "VSS")


def fail(message):
    print(f"ir_share: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: ir_share.py REPORT_JSON")
    path = sys.argv[1]
    try:
        report = json.loads(Path(path).read_text())
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    check = report.get("checks", {}).get("ir")
    if not isinstance(check, dict) or not check.get("items"):
        fail(f"{path} has no ir check with items")
    drops = {}
    for item in check["items"]:
        name = item.get("name", "")
        found = re.match(r"([0-9.]+) % \(at most [0-9.]+\), ([0-9.]+) mV at (.+)$", item.get("text", ""))
        if not name.startswith("drop/") or not found:
            fail(f"unparsed ir item {name!r}: {item.get('text', '')!r}")
        drops[name[len("drop/"):]] = (float(found.group(1)), float(found.group(2)), found.group(3))
    misses = 0
    for rail in RAILS:
        if rail not in drops:
            fail(f"{path} gives no drop on {rail}")
        percent, millivolts, where = drops[rail]
        verdict = "pass" if percent <= SHARE_PCT else "miss"
        print(f"ir_share: {rail} {percent:.3f}% ({millivolts:.2f} mV at {where}) against the block's {SHARE_PCT}%: {verdict}")
        misses += verdict == "miss"
    if misses:
        fail(f"{misses} rails over the block's share")
    print("ir_share: clean")


if __name__ == "__main__":
    main()
