import re
import struct
import sys
import zlib

from pathlib import Path

report_path, odb_size, image_path = sys.argv[1], sys.argv[2], sys.argv[3]
die_width, die_height = (float(value) for value in odb_size.split("x"))
scale = 0.4

width = int(die_width * scale) + 1
height = int(die_height * scale) + 1
overflow = [[0] * width for _ in range(height)]

box = re.compile(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)")
amount = re.compile(r"overflow:(\d+)")
text = Path(report_path).read_text()
regions = 0
for entry in text.split("violation type:")[1:]:
    found_box = box.search(entry)
    found_amount = amount.search(entry)
    if not found_box or not found_amount:
        raise SystemExit(f"congestion_map: cannot read entry {entry[:80]!r}")
    left, bottom, right, top = (float(value) for value in found_box.groups())
    regions += 1
    for row in range(int(bottom * scale), min(height, int(top * scale) + 1)):
        for column in range(int(left * scale), min(width, int(right * scale) + 1)):
            overflow[height - 1 - row][column] += int(found_amount.group(1))

# black background, red for overflow, brighter for more
pixels = bytearray()
for row in overflow:
    pixels.append(0)
    for value in row:
        level = min(255, 80 + 35 * value) if value else 0
        pixels.extend((level, level // 5, 0))


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))


header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
Path(image_path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header)
                             + chunk(b"IDAT", zlib.compress(bytes(pixels), 9)) + chunk(b"IEND", b""))
print(f"congestion_map: {regions} regions")
