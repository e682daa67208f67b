# Floorplan picture of a placed database

import struct
import sys
import zlib

cells_file, png_file = sys.argv[1:3]
width = 800

# Colour each unit, lane 1 a darker shade of lane 0
colours = {
    "framer": (230, 159, 0), "encoder": (86, 180, 233), "interleaver": (0, 158, 115),
    "mapper": (240, 228, 66), "precoder": (213, 94, 0), "control": (204, 121, 167),
    "gate": (0, 0, 0), "sram": (120, 120, 120), "tap_receiver": (0, 114, 178),
    "registers": (150, 70, 200),
}


def colour_of(unit):
    for key, value in colours.items():
        if key in unit:
            if unit.startswith("lane1"):
                return tuple(channel * 3 // 4 for channel in value)
            return value
    return (190, 190, 190)


# Read the outlines
boxes = []
with open(cells_file) as handle:
    _, die_width, die_height = handle.readline().split()
    for line in handle:
        unit, *corners = line.split()
        boxes.append((unit, [float(value) for value in corners]))
scale = width / float(die_width)
height = round(float(die_height) * scale)
image = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]

# Draw macros first, then cells over them
boxes.sort(key=lambda item: item[0] != "sram")
for unit, (x0, y0, x1, y1) in boxes:
    red, green, blue = colour_of(unit)
    left = max(0, int(x0 * scale))
    right = min(width, max(left + 1, int(x1 * scale)))
    top = max(0, height - int(y1 * scale))
    bottom = min(height, max(top + 1, height - int(y0 * scale)))
    for row in range(top, bottom):
        image[row][3 * left:3 * right] = bytes((red, green, blue)) * (right - left)

# Write the PNG
raw = b"".join(b"\x00" + bytes(row) for row in image)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)


with open(png_file, "wb") as handle:
    handle.write(b"\x89PNG\r\n\x1a\n")
    handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    handle.write(chunk(b"IEND", b""))
print(f"picture: wrote {png_file}, {width} x {height} px, {len(boxes)} outlines")
