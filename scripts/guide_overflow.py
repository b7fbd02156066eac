import sys

from pathlib import Path

import numpy

# Overflow of a set of route guides against the routing tracks that the
# macros and the supply wiring leave, by layer. A guide that runs over
# several gcells in its layer's direction uses one track on every gcell edge
# that it crosses. A track adds to a gcell's capacity by the share of its
# length there that no blockage covers, and an edge has the smaller capacity
# of its two gcells, less the flow's layer adjustment. This is the project's own count,
# used to find the overflow that lifting the clock nets adds; it
# leaves out pin blockages, so it is not the global router's figure.


class TrialError(Exception):
    pass


def read_capacity(path):
    grid_x = grid_y = None
    layers = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words:
            continue
        if words[0] == "gridx":
            grid_x = numpy.array([int(word) for word in words[1:]])
        elif words[0] == "gridy":
            grid_y = numpy.array([int(word) for word in words[1:]])
        elif words[0] == "layer":
            name, direction, keep, adjustment = words[1], words[2], int(words[3]), float(words[4])
            tracks = numpy.array(sorted({int(word) for word in words[5:]}))
            layers[name] = {"direction": direction, "keep": keep, "adjustment": adjustment,
                            "tracks": tracks, "blockages": []}
        elif words[0] == "block":
            if words[1] not in layers:
                raise TrialError(f"{path}:{number}: blockage on unknown layer {words[1]}")
            layers[words[1]]["blockages"].append([int(word) for word in words[2:6]])
        else:
            raise TrialError(f"{path}:{number}: unparsed line {line[:60]!r}")
    if grid_x is None or grid_y is None or not layers:
        raise TrialError(f"{path}: no gcell grid or no layers")
    return grid_x, grid_y, layers


def read_guides(path):
    guides = []
    net = None
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        words = line.split()
        if not words or words == ["("]:
            continue
        if words == [")"]:
            net = None
        elif len(words) == 1:
            net = words[0]
        elif len(words) == 5 and net is not None:
            guides.append((words[4], *(int(word) for word in words[:4])))
        else:
            raise TrialError(f"{path}:{number}: unparsed line {line[:60]!r}")
    if not guides:
        raise TrialError(f"{path}: no guides")
    return guides


# gcell index of each coordinate: the grid lists each gcell's lower edge
def cell_index(grid, value):
    return numpy.clip(numpy.searchsorted(grid, value, side="right") - 1, 0, len(grid) - 1)


# blockages are drawn on each track at this step, so that overlapping
# shapes, such as a strap and the via pads on it, count once
STEP = 200


def capacities(grid_x, grid_y, layer):
    horizontal = layer["direction"] == "HORIZONTAL"
    along, across = (grid_x, grid_y) if horizontal else (grid_y, grid_x)
    length = along[-1] + (along[-1] - along[-2])
    tracks = layer["tracks"]
    blocked = numpy.zeros((len(tracks), length // STEP + 1), dtype=bool)
    keep = layer["keep"]
    for x0, y0, x1, y1 in layer["blockages"]:
        low, high = (y0, y1) if horizontal else (x0, x1)
        start, end = (x0, x1) if horizontal else (y0, y1)
        first = numpy.searchsorted(tracks, low - keep, side="right")
        last = numpy.searchsorted(tracks, high + keep, side="left")
        if first < last:
            blocked[first:last, start // STEP:max(end // STEP, start // STEP + 1)] = True
    # a track counts in a gcell by the share of its length there that is free
    starts = along // STEP
    counts = numpy.diff(numpy.append(starts, blocked.shape[1]))
    free = 1.0 - numpy.add.reduceat(blocked, starts, axis=1) / counts
    band = cell_index(across, tracks)
    cell_capacity = numpy.zeros((len(across), len(along)))
    numpy.add.at(cell_capacity, band, free)
    # an edge joins gcells k and k + 1 along the layer's direction
    edge_capacity = numpy.minimum(cell_capacity[:, :-1], cell_capacity[:, 1:])
    return numpy.floor(edge_capacity * (1.0 - layer["adjustment"]))


def usage(grid_x, grid_y, layer_name, layer, guides):
    horizontal = layer["direction"] == "HORIZONTAL"
    along, across = (grid_x, grid_y) if horizontal else (grid_y, grid_x)
    change = numpy.zeros((len(across), len(along)))
    for name, x0, y0, x1, y1 in guides:
        if name != layer_name:
            continue
        start, end, low = (x0, x1, y0) if horizontal else (y0, y1, x0)
        first = cell_index(along, start)
        last = cell_index(along, end - 1)
        if last > first:
            row = cell_index(across, low)
            change[row, first] += 1
            change[row, last] -= 1
    return numpy.cumsum(change, axis=1)[:, :-1]


def main():
    if len(sys.argv) != 4:
        raise TrialError("usage: guide_overflow.py CAPACITY BEFORE_GUIDES AFTER_GUIDES")
    grid_x, grid_y, layers = read_capacity(sys.argv[1])
    before = read_guides(sys.argv[2])
    after = read_guides(sys.argv[3])
    added_total = 0
    for name, layer in layers.items():
        capacity = capacities(grid_x, grid_y, layer)
        used_before = usage(grid_x, grid_y, name, layer, before)
        used_after = usage(grid_x, grid_y, name, layer, after)
        # where the model gives less room than the router used, the router's
        # usage stands as the capacity, so that only what the lift adds is counted
        room = numpy.maximum(capacity, used_before)
        added = numpy.maximum(used_after - room, 0)
        added_total += int(added.sum())
        model_before = numpy.maximum(used_before - capacity, 0).sum()
        print(f"guide_overflow: {name}: model overflow {int(model_before)} before the lift, "
              f"added by the lift {int(added.sum())} on {int((added > 0).sum())} edges")
    print(f"guide_overflow: added by the lift {added_total}")


if __name__ == "__main__":
    try:
        main()
    except (TrialError, OSError) as error:
        sys.exit(f"guide_overflow: {error}")
