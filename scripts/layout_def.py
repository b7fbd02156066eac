import re
import sys

from pathlib import Path

PHYSICAL_PREFIXES = ("sky130_fd_sc_hd__fill_", "sky130_fd_sc_hd__tap", "sky130_fd_sc_hd__decap_")


class DefError(Exception):
    pass


def section(path, name):
    try:
        text = Path(path).read_text()
    except OSError as error:
        raise DefError(f"cannot read {path}: {error.strerror}")
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}$", text, re.S | re.M)
    if not match:
        raise DefError(f"{path} has no {name} section")
    return int(match.group(1)), match.group(2)


# name -> (master, status, x, y, orientation)
def components(path):
    count, body = section(path, "COMPONENTS")
    cells = {}
    for statement in body.split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise DefError(f"{path}: unparsed component {' '.join(words[:6])}")
        name, master = words[1], words[2]
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER") and words[index + 1] == "(" and words[index + 4] == ")":
                place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
        if place is None:
            raise DefError(f"{path}: component {name} is not placed")
        if name in cells:
            raise DefError(f"{path}: component {name} is listed twice")
        cells[name] = (master, *place)
    if len(cells) != count:
        raise DefError(f"{path}: {len(cells)} components read, {count} declared")
    return cells


# instance -> {pin: net}, for the instances asked for
def net_connections(path, instances):
    count, body = section(path, "NETS")
    pins = {}
    for statement in body.split(";"):
        head = statement.split("+", 1)[0]
        words = head.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise DefError(f"{path}: unparsed net {' '.join(words[:6])}")
        for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if instance in instances:
                pins.setdefault(instance, {})[pin] = words[1]
    return pins


# the instance count of the specification: fill, taps and decap left out
def counted(cells):
    return {name: cell for name, cell in cells.items() if not cell[0].startswith(PHYSICAL_PREFIXES)}


def fail(check, message):
    print(f"{check}: {message}")
    sys.exit(1)
