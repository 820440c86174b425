# Picture of an ECO layout

import argparse
import re
import struct
import zlib

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--start-def", required=True, help="DEF of the layout that the ECO started from")
parser.add_argument("--lef", nargs="+", required=True)
parser.add_argument("--output", required=True)
parser.add_argument("--width", type=int, default=800)
arguments = parser.parse_args()

# Cell sizes from the LEFs
sizes = {}
for path in arguments.lef:
    with open(path) as source:
        text = source.read()
    for name, body in re.findall(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
        size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
        if size:
            sizes[name] = (float(size.group(1)), float(size.group(2)))


def components(path):
    with open(path) as source:
        text = source.read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    found = {}
    for name, master, rest in re.findall(r"^\s*-\s+(\S+)\s+(\S+)(.*?);", section, re.M | re.S):
        place = re.search(r"\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", rest)
        if place:
            x, y = int(place.group(1)) / units, int(place.group(2)) / units
            width, height = sizes.get(master, (0, 0))
            if place.group(3) in ("E", "W", "FE", "FW"):
                width, height = height, width
            found[name] = (master, x, y, width, height)
    return die, found


die, cells = components(arguments.def_file)
_, start_cells = components(arguments.start_def)
scale = arguments.width / (die[2] - die[0])
height = int(round((die[3] - die[1]) * scale))
image = numpy.zeros((height, arguments.width, 3), dtype=numpy.uint8)
image[:, :] = (24, 24, 32)


def fill(x, y, width, height_um, colour):
    left = int((x - die[0]) * scale)
    right = max(left + 1, int((x + width - die[0]) * scale))
    bottom = int((y - die[1]) * scale)
    top = max(bottom + 1, int((y + height_um - die[1]) * scale))
    image[height - top:height - bottom, left:right] = colour


# Draw start cells grey, fill darker, macros blue, and new cells on top
new = []
for name, (master, x, y, width, height_um) in cells.items():
    if master.startswith(("FILLER", "DECAP", "TAPCELL")):
        fill(x, y, width, height_um, (48, 48, 56))
    elif master.startswith("fakeram"):
        fill(x, y, width, height_um, (40, 60, 120))
    elif name in start_cells:
        fill(x, y, width, height_um, (110, 110, 110))
    else:
        new.append((x, y, width, height_um))
for x, y, width, height_um in new:
    fill(x - 0.3, y - 0.3, width + 0.6, height_um + 0.6, (230, 40, 40))
print(f"eco picture: {len(new)} new cells of {len(cells)}")

# Write the PNG
rows = b"".join(b"\x00" + image[row].tobytes() for row in range(height))
chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
with open(arguments.output, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", arguments.width, height, 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    output.write(chunk(b"IEND", b""))
print(f"eco picture: wrote {arguments.output}")
