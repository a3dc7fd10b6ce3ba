# Inlet-RA IR drop picture

import csv
import os
import struct
import sys
import zlib

ir_dir = sys.argv[1] if len(sys.argv) > 1 else "build/signoff/inlet_ra/ir"
picture = sys.argv[2] if len(sys.argv) > 2 else "build/flow/reports/ir_drop.png"
supply = 1.8
pitch = 8.0

# Read the node voltages of both rails
# The drop of VDD and the rise of VSS are drawn in one scale, each rail in
# its own half of the picture.
rails = {}
for net in ("VDD", "VSS"):
    path = os.path.join(ir_dir, net + ".voltage.csv")
    if not os.path.exists(path):
        sys.exit(f"picture: missing {path}")
    points = []
    with open(path) as table:
        for row in csv.DictReader(table):
            voltage = float(row["Voltage"])
            drop = supply - voltage if net == "VDD" else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"picture: no nodes in {path}")
    rails[net] = points

# Bin the worst drop of each square
width = int(max(x for points in rails.values() for x, _, _ in points) / pitch) + 2
height = int(max(y for points in rails.values() for _, y, _ in points) / pitch) + 2
worst = max(drop for points in rails.values() for _, _, drop in points)
scale = worst if worst > 0 else 1.0
gap = 6
image = [[(255, 255, 255)] * width for _ in range(2 * height + gap)]
for half, net in enumerate(("VDD", "VSS")):
    grid = {}
    for x, y, drop in rails[net]:
        key = (int(x / pitch), int(y / pitch))
        grid[key] = max(grid.get(key, 0.0), drop)
    for (column, row), drop in grid.items():
        level = min(1.0, max(0.0, drop / scale))
        colour = (int(255 * level), int(80 * (1 - abs(2 * level - 1))), int(255 * (1 - level)))
        image[half * (height + gap) + height - 1 - row][column] = colour

# Write the PNG, two pixels to a square
image = [[pixel for pixel in line for _ in range(2)] for line in image for _ in range(2)]
rows = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in image)


def chunk(kind, data):
    return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)


os.makedirs(os.path.dirname(os.path.abspath(picture)), exist_ok=True)
with open(picture, "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    output.write(chunk(b"IHDR", struct.pack(">IIBBBBB", 2 * width, len(image), 8, 2, 0, 0, 0)))
    output.write(chunk(b"IDAT", zlib.compress(rows, 9)))
    output.write(chunk(b"IEND", b""))
print(f"picture: wrote {picture}, VDD above and VSS below, blue 0 to red {1000 * worst:.1f} mV, "
      f"{pitch:.0f} um squares")
