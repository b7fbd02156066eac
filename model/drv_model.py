from dataclasses import dataclass

SEGMENTS = 512
DISPARITY_LIMIT = 16383
CONFIDENCE_LIMIT = 15
WEIGHT_LIMIT = 65535
GRADIENT_COUNT_LIMIT = 255

VALID = 0
OCCLUDED = 1
MISMATCHED = 2
BORDER = 3

SOURCE_OWN = 0
SOURCE_PROPAGATED = 1
SOURCE_PLANE = 2
SOURCE_NONE = 3

RESET_TABLE_WORDS = (0x4321, 0x8765, 0xCBA9, 0xFFED)

WIDTH_ADDRESS = 0x00
HEIGHT_ADDRESS = 0x01
LR_THRESHOLD_ADDRESS = 0x02
CONF_SHIFT_ADDRESS = 0x03
GRAD_THRESHOLD_ADDRESS = 0x04
EDGE_H_ADDRESS = 0x08
EDGE_V_ADDRESS = 0x0C

# address: (writable bits, reset value)
CONFIGURATION_REGISTERS = {
    WIDTH_ADDRESS: (0x3FF, 640),
    HEIGHT_ADDRESS: (0x1FF, 480),
    LR_THRESHOLD_ADDRESS: (0xFF, 1),
    CONF_SHIFT_ADDRESS: (0x7, 2),
    GRAD_THRESHOLD_ADDRESS: (0xF, 2),
}
for k in range(4):
    CONFIGURATION_REGISTERS[EDGE_H_ADDRESS + k] = (0xFFFF, RESET_TABLE_WORDS[k])
    CONFIGURATION_REGISTERS[EDGE_V_ADDRESS + k] = (0xFFFF, RESET_TABLE_WORDS[k])
SIZE_RANGES = {WIDTH_ADDRESS: (1, 640), HEIGHT_ADDRESS: (1, 480)}
COUNTER_ADDRESSES = (0x10, 0x11, 0x12)


def clamp(value):
    return min(DISPARITY_LIMIT, max(0, value))


def sat(value):
    return min(CONFIDENCE_LIMIT, max(0, value))


def divide(numerator, denominator):
    quotient = abs(numerator) // denominator
    return -quotient if numerator < 0 else quotient


def window_offsets(above_window):
    if not 1 <= above_window <= 5:
        raise ValueError(f"ABOVE_WINDOW {above_window} is outside 1 to 5")
    return tuple(range(-((above_window - 1) // 2), above_window // 2 + 1))


def table_entries(words):
    return tuple((words[n >> 2] >> (4 * (n & 3))) & 0xF for n in range(16))


@dataclass(frozen=True)
class Settings:
    width: int = 640
    height: int = 480
    lr_threshold: int = 1
    conf_shift: int = 2
    grad_threshold: int = 2
    edge_h: tuple = table_entries(RESET_TABLE_WORDS)
    edge_v: tuple = table_entries(RESET_TABLE_WORDS)


class Registers:
    def __init__(self):
        self.values = {address: reset for address, (_, reset) in CONFIGURATION_REGISTERS.items()}

    # returns False where the ring answers an error response, and counters are not modelled
    def write(self, address, value):
        if address in COUNTER_ADDRESSES:
            return True
        if address not in CONFIGURATION_REGISTERS:
            return False
        value &= CONFIGURATION_REGISTERS[address][0]
        if address in SIZE_RANGES:
            low, high = SIZE_RANGES[address]
            if not low <= value <= high:
                return False
        self.values[address] = value
        return True

    def settings(self):
        values = self.values
        return Settings(
            width=values[WIDTH_ADDRESS],
            height=values[HEIGHT_ADDRESS],
            lr_threshold=values[LR_THRESHOLD_ADDRESS],
            conf_shift=values[CONF_SHIFT_ADDRESS],
            grad_threshold=values[GRAD_THRESHOLD_ADDRESS],
            edge_h=table_entries([values[EDGE_H_ADDRESS + k] for k in range(4)]),
            edge_v=table_entries([values[EDGE_V_ADDRESS + k] for k in range(4)]),
        )


class SegmentSums:
    __slots__ = ("sw", "swd", "swx", "swy", "ngx", "sgx", "ngy", "sgy")

    def __init__(self):
        self.sw = 0
        self.swd = 0
        self.swx = 0
        self.swy = 0
        self.ngx = 0
        self.sgx = 0
        self.ngy = 0
        self.sgy = 0

    def add_weight(self, weight, disparity, x, y):
        if weight == 0 or self.sw + weight > WEIGHT_LIMIT:
            return
        self.sw += weight
        self.swd += weight * disparity
        self.swx += weight * x
        self.swy += weight * y

    def add_horizontal(self, gradient, threshold):
        if abs(gradient) <= threshold and self.ngx < GRADIENT_COUNT_LIMIT:
            self.ngx += 1
            self.sgx += gradient

    def add_vertical(self, gradient, threshold):
        if abs(gradient) <= threshold and self.ngy < GRADIENT_COUNT_LIMIT:
            self.ngy += 1
            self.sgy += gradient


@dataclass(frozen=True)
class Plane:
    mean: int
    cx: int
    cy: int
    ax: int
    ay: int

    def value(self, x, y):
        return clamp(self.mean + ((self.ax * (64 * x - self.cx) + self.ay * (64 * y - self.cy)) >> 6))


def unpack_input(word):
    return (
        word & 0xFF,
        (word >> 8) & 0xFF,
        (word >> 16) & 0xFF,
        (word >> 24) & 0xFFF,
        (word >> 36) & 0xFFF,
        (word >> 48) & 0x1FF,
    )


def pack_input(left, right, intensity, cost_best, cost_second, segment):
    return left | right << 8 | intensity << 16 | cost_best << 24 | cost_second << 36 | segment << 48


def unpack_validated(word):
    return (
        word & 0x1FF,
        (word >> 9) & 0x3,
        (word >> 11) & 0xFF,
        (word >> 19) & 0xF,
        (word >> 23) & 0xF,
        (word >> 27) & 0xF,
    )


def pack_validated(segment, pixel_class, own, confidence, edge_left, edge_up):
    return segment | pixel_class << 9 | own << 11 | confidence << 19 | edge_left << 23 | edge_up << 27


def unpack_result(word):
    return (word >> 31) & 0x3FFF, (word >> 45) & 0xF, (word >> 49) & 0x3


def pack_result(word, disparity, confidence, source):
    return (word & 0x7FFFFFFF) | disparity << 31 | confidence << 45 | source << 49


def classify(left, x, right_row, lr_threshold):
    if left > x:
        return BORDER, left
    right = right_row[x - left]
    if abs(left - right) <= lr_threshold:
        return VALID, left
    if right > left:
        return OCCLUDED, right
    return MISMATCHED, left


def validate(words, settings):
    width = settings.width
    sums = [SegmentSums() for _ in range(SEGMENTS)]
    outputs = []
    right_row = [0] * width
    above = []
    row = []

    for index, word in enumerate(words):
        x = index % width
        y = index // width
        if x == 0:
            above = row
            row = []
        left, right, intensity, cost_best, cost_second, segment = unpack_input(word)

        right_row[x] = right
        pixel_class, own = classify(left, x, right_row, settings.lr_threshold)

        margin = cost_second - cost_best if cost_second > cost_best else 0
        confidence = min(CONFIDENCE_LIMIT, margin >> settings.conf_shift)

        if x == 0:
            edge_left = 15
        else:
            edge_left = settings.edge_h[abs(intensity - row[x - 1][3]) >> 4]
        if y == 0:
            edge_up = 15
        else:
            edge_up = settings.edge_v[abs(intensity - above[x][3]) >> 4]

        if pixel_class == VALID:
            segment_sums = sums[segment]
            segment_sums.add_weight(confidence >> 2, left, x, y)
            if x > 0 and row[x - 1][0] == VALID and row[x - 1][1] == segment:
                segment_sums.add_horizontal(left - row[x - 1][2], settings.grad_threshold)
            if y > 0 and above[x][0] == VALID and above[x][1] == segment:
                segment_sums.add_vertical(left - above[x][2], settings.grad_threshold)

        row.append((pixel_class, segment, left, intensity))
        outputs.append(pack_validated(segment, pixel_class, own, confidence, edge_left, edge_up))

    return outputs, sums


def solve(sums):
    planes = []
    for segment_sums in sums:
        if segment_sums.sw == 0:
            planes.append(None)
            continue
        planes.append(Plane(
            mean=divide(segment_sums.swd * 64, segment_sums.sw),
            cx=divide(segment_sums.swx * 64, segment_sums.sw),
            cy=divide(segment_sums.swy * 64, segment_sums.sw),
            ax=divide(segment_sums.sgx * 64, segment_sums.ngx) if segment_sums.ngx else 0,
            ay=divide(segment_sums.sgy * 64, segment_sums.ngy) if segment_sums.ngy else 0,
        ))
    return planes


# planes is None while planes_valid is clear
def sweep(words, settings, planes, pass_number, above_window=3):
    if pass_number not in (2, 3):
        raise ValueError(f"pass {pass_number} is not a sweep pass")
    width = settings.width
    height = settings.height
    reverse = pass_number == 3
    sigma = -1 if reverse else 1
    offsets = window_offsets(above_window)
    outputs = []
    above = []
    row = []

    for index, word in enumerate(words):
        u = index % width
        v = index // width
        if u == 0:
            above = row
            row = []
        if reverse:
            x = width - 1 - u
            y = height - 1 - v
        else:
            x = u
            y = v
        segment, pixel_class, own, confidence, edge_left, edge_up = unpack_validated(word)

        plane = planes[segment] if planes is not None else None
        if plane is not None:
            step_x = sigma * plane.ax
            step_y = sigma * plane.ay
        else:
            step_x = 0
            step_y = 0
        occluded = pixel_class == OCCLUDED
        limit = 64 * own
        best = (0, 0, SOURCE_NONE)

        # own
        if pixel_class == VALID and confidence > 0:
            best = (limit, confidence, SOURCE_OWN)

        # forward
        if reverse:
            disparity, candidate_confidence, source = unpack_result(word)
            if source != SOURCE_NONE and candidate_confidence > best[1]:
                if not occluded or disparity < limit:
                    best = (disparity, candidate_confidence, source)

        # above
        if v > 0:
            # pass 3 takes each cost from the neighbour, whose eL or eU spans the step to this pixel
            edge_vertical = above[u][4] if reverse else edge_up
            for j in offsets:
                if not 0 <= u + j < width:
                    continue
                disparity, candidate_confidence, source, candidate_segment = above[u + j][:4]
                if source == SOURCE_NONE:
                    continue
                same_segment = candidate_segment == segment
                if same_segment:
                    disparity = clamp(disparity + step_y - j * step_x)
                candidate_confidence = sat(candidate_confidence - edge_vertical - abs(j))
                if candidate_confidence > best[1] and (disparity < limit if occluded else same_segment):
                    best = (disparity, candidate_confidence, SOURCE_PROPAGATED)

        # left
        if u > 0:
            disparity, candidate_confidence, source, candidate_segment = row[u - 1][:4]
            if source != SOURCE_NONE:
                edge_horizontal = row[u - 1][5] if reverse else edge_left
                same_segment = candidate_segment == segment
                if same_segment:
                    disparity = clamp(disparity + step_x)
                candidate_confidence = sat(candidate_confidence - edge_horizontal)
                if candidate_confidence > best[1] and (disparity < limit if occluded else same_segment):
                    best = (disparity, candidate_confidence, SOURCE_PROPAGATED)

        # plane fallback
        if best[2] == SOURCE_NONE and plane is not None:
            plane_value = plane.value(x, y)
            if not occluded or plane_value < limit:
                best = (plane_value, 0, SOURCE_PLANE)

        row.append((*best, segment, edge_up, edge_left))
        outputs.append(pack_result(word, *best))

    return outputs


class DrvModel:
    def __init__(self, above_window=3):
        self.above_window = above_window
        self.planes = None
        self.reset()

    # a core reset keeps the segment memories, but planes_valid hides them
    def reset(self):
        self.registers = Registers()
        self.planes_valid = False
        self.sequence = 0

    def write(self, address, value):
        return self.registers.write(address, value)

    # words holds the beats accepted before the frame ended, and aborted marks a long line on its last beat
    def run(self, pass_number, words, aborted=False):
        settings = self.registers.settings()
        size = settings.width * settings.height
        if len(words) > size:
            raise ValueError(f"{len(words)} beats exceed a frame of {size}")
        complete = len(words) == size and not aborted

        if pass_number == 1:
            self.planes_valid = False
            self.sequence = 0
            outputs, sums = validate(words, settings)
            if complete:
                self.planes = solve(sums)
                self.planes_valid = True
                self.sequence = 1
            return outputs, False

        if pass_number == 2:
            flagged = self.sequence != 1
        elif pass_number == 3:
            flagged = self.sequence != 2
        else:
            raise ValueError(f"pass {pass_number} does not exist")
        planes = self.planes if self.planes_valid else None
        outputs = sweep(words, settings, planes, pass_number, self.above_window)
        if pass_number == 2 and complete and not flagged:
            self.sequence = 2
        else:
            self.sequence = 0
        return outputs, flagged

    def run_frame(self, words):
        first, _ = self.run(1, words)
        second, _ = self.run(2, first)
        third, _ = self.run(3, second[::-1])
        return first, second, third


def workload_word(x, y):
    mask = 0xFFFFFFFF
    h0 = ((x * 73856093) ^ (y * 19349663)) & mask
    h = (h0 * 1103515245 + 12345) & mask
    n = (h >> 16) & 0xFFFF
    box = 200 <= x < 360 and 150 <= y < 330
    true_disparity = 48 if box else 20 + (y >> 4)
    if box:
        segment = 300 + ((y - 150) >> 5) * 5 + ((x - 200) >> 5)
    else:
        segment = (y >> 5) * 20 + (x >> 5)
    left = (n >> 4) & 0xFF if (n & 15) == 0 else true_disparity
    intensity = ((x * 3 + y * 5 + ((n >> 8) & 15)) & 0xFF) ^ (0x80 if box else 0)
    cost_best = n & 0x3F
    cost_second = cost_best + ((n >> 6) & 0xFF)
    return pack_input(left, true_disparity, intensity, cost_best, cost_second, segment)


def workload(width=640, height=480):
    return [workload_word(x, y) for y in range(height) for x in range(width)]
