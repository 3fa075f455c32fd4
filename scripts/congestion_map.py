# Ruff-BTB congestion map

import os
import re
import struct
import sys
import zlib

platform_dir, def_path, segments_path, png_path = sys.argv[1:5]
routing_layers = ["M2", "M3", "M4", "M5", "M6", "M7"]
adjustment = 0.25
scale = 2

# Read the layer directions, pitches and macro sizes from the kit's LEF files
directions = {}
pitches = {}
layer = None
with open(os.path.join(platform_dir, "lef", "asap7_tech_1x_201209.lef")) as lef:
    for line in lef:
        words = line.split()
        if words[:1] == ["LAYER"] and len(words) == 2:
            layer = words[1]
        elif words[:1] == ["DIRECTION"] and layer:
            directions[layer] = words[1]
        elif words[:1] == ["PITCH"] and layer:
            pitches[layer] = float(words[1])
macro_sizes = {}
for name in os.listdir(os.path.join(platform_dir, "lef")):
    if name.startswith("fakeram"):
        with open(os.path.join(platform_dir, "lef", name)) as lef:
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef.read())
            macro_sizes[name[:-len(".lef")]] = (float(size.group(1)), float(size.group(2)))

# Read the die, the gcell grid, the tracks, the macros and the supply wires from the DEF
print("Reading %s" % def_path)
units = 1000
tracks = {}
grid = {}
macros = []
straps = []
section = None
with open(def_path) as design:
    for line in design:
        words = line.split()
        if not words:
            continue
        if words[0] == "UNITS":
            units = int(words[3])
        elif words[0] == "DIEAREA":
            die = [int(word) for word in words if word.lstrip("-").isdigit()]
        elif words[0] == "GCELLGRID":
            grid.setdefault(words[1], []).append((int(words[2]), int(words[4]), int(words[6])))
        elif words[0] == "TRACKS":
            tracks.setdefault((words[8], words[1]), []).append((int(words[2]), int(words[4]), int(words[6])))
        elif words[0] in ("COMPONENTS", "SPECIALNETS"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif section == "COMPONENTS" and words[0] == "-" and words[2] in macro_sizes:
            at = words.index("(")
            x, y = int(words[at + 1]), int(words[at + 2])
            width, height = (int(value * units) for value in macro_sizes[words[2]])
            macros.append((x, y, x + width, y + height))
        elif section == "SPECIALNETS":
            wire = re.search(r"(?:ROUTED|NEW)\s+(\w+)\s+(\d+)\s.*?\(\s*(-?\d+)\s+(-?\d+)[^)]*\)\s*\(\s*(\S+)\s+(\S+)", line)
            if wire and int(wire.group(2)) > 0:
                name, width = wire.group(1), int(wire.group(2))
                x1, y1 = int(wire.group(3)), int(wire.group(4))
                x2 = x1 if wire.group(5) == "*" else int(wire.group(5))
                y2 = y1 if wire.group(6) == "*" else int(wire.group(6))
                half = width // 2
                straps.append((name, min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half))

# Gcell edges along each axis; the last gcell reaches on to the die edge
def edges(axis, limit):
    origin, count, step = grid[axis][0]
    cuts = [origin + index * step for index in range(count)]
    cuts[-1] = limit
    return cuts

x_edges = edges("X", die[2])
y_edges = edges("Y", die[3])
columns, rows = len(x_edges) - 1, len(y_edges) - 1

def cell_range(low, high, cuts):
    first = max(0, next(index for index, cut in enumerate(cuts) if cut > low) - 1)
    last = first
    while last + 1 < len(cuts) - 1 and cuts[last + 1] < high:
        last += 1
    return first, last

# Count the free tracks of each layer in each gcell: macros take M1 to M4, supply wires their own layer
print("Counting free tracks of %s in %d x %d gcells" % (" ".join(routing_layers), columns, rows))
capacity = {"HORIZONTAL": [[0.0] * columns for _ in range(rows)], "VERTICAL": [[0.0] * columns for _ in range(rows)]}
for name in routing_layers:
    horizontal = directions[name] == "HORIZONTAL"
    along_cuts, across_cuts = (y_edges, x_edges) if horizontal else (x_edges, y_edges)
    positions = sorted({start + index * step for start, count, step in tracks[(name, "Y" if horizontal else "X")] for index in range(count)})
    keepout = int(pitches[name] * units / 2)
    blocks = [box for box in macros if name in ("M2", "M3", "M4")]
    blocks += [box[1:] for box in straps if box[0] == name]
    blocks = [((y1, y2), (x1, x2)) if horizontal else ((x1, x2), (y1, y2)) for x1, y1, x2, y2 in blocks]
    table = capacity[directions[name]]
    for position in positions:
        if position < along_cuts[0] or position >= along_cuts[-1]:
            continue
        free = [True] * (len(across_cuts) - 1)
        for (low, high), (start, end) in blocks:
            if low - keepout <= position <= high + keepout:
                first, last = cell_range(start, end, across_cuts)
                for index in range(first, last + 1):
                    free[index] = False
        band = cell_range(position, position, along_cuts)[0]
        for index, open_track in enumerate(free):
            if open_track:
                if horizontal:
                    table[band][index] += 1.0 - adjustment
                else:
                    table[index][band] += 1.0 - adjustment

# Count the wires of the global route that cross each gcell's east and north edges
print("Reading %s" % segments_path)
use = {"HORIZONTAL": [[0] * columns for _ in range(rows)], "VERTICAL": [[0] * columns for _ in range(rows)]}
with open(segments_path) as segments:
    for line in segments:
        words = line.split()
        if len(words) != 6 or words[2] != words[5] or words[2] not in routing_layers:
            continue
        x1, y1, x2, y2 = (int(words[index]) for index in (0, 1, 3, 4))
        first_column, last_column = sorted(cell_range(x, x, x_edges)[0] for x in (x1, x2))
        first_row, last_row = sorted(cell_range(y, y, y_edges)[0] for y in (y1, y2))
        if directions[words[2]] == "HORIZONTAL":
            for column in range(first_column, last_column):
                use["HORIZONTAL"][first_row][column] += 1
        else:
            for row in range(first_row, last_row):
                use["VERTICAL"][row][first_column] += 1

# Colour each gcell by the fuller direction: blue when empty, through green and yellow, red at the
# adjusted capacity and above
def colour(ratio):
    stops = [(0.0, (20, 20, 90)), (0.5, (30, 150, 60)), (0.8, (230, 210, 40)), (1.0, (220, 30, 30))]
    ratio = min(max(ratio, 0.0), 1.0)
    for (low, low_colour), (high, high_colour) in zip(stops, stops[1:]):
        if ratio <= high:
            part = (ratio - low) / (high - low)
            return tuple(int(a + (b - a) * part) for a, b in zip(low_colour, high_colour))
    return stops[-1][1]

pixels = [[(0, 0, 0)] * (columns * scale) for _ in range(rows * scale)]
full = 0
for row in range(rows):
    for column in range(columns):
        ratios = [use[kind][row][column] / capacity[kind][row][column] if capacity[kind][row][column] else (1.0 if use[kind][row][column] else 0.0) for kind in use]
        full += max(ratios) >= 1.0
        shade = colour(max(ratios))
        for dy in range(scale):
            for dx in range(scale):
                pixels[(rows - 1 - row) * scale + dy][column * scale + dx] = shade

# Outline the macros in white
def pixel_of(x, cuts, count):
    return min(count * scale - 1, int((x - cuts[0]) * scale / (cuts[1] - cuts[0])))

for x1, y1, x2, y2 in macros:
    left, right = pixel_of(x1, x_edges, columns), pixel_of(x2, x_edges, columns)
    bottom, top = rows * scale - 1 - pixel_of(y1, y_edges, rows), rows * scale - 1 - pixel_of(y2, y_edges, rows)
    for x in range(left, right + 1):
        pixels[bottom][x] = pixels[top][x] = (255, 255, 255)
    for y in range(top, bottom + 1):
        pixels[y][left] = pixels[y][right] = (255, 255, 255)

# Write the PNG
def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

raw = b"".join(b"\x00" + bytes(value for pixel in line for value in pixel) for line in pixels)
with open(png_path, "wb") as picture:
    picture.write(b"\x89PNG\r\n\x1a\n")
    picture.write(chunk(b"IHDR", struct.pack(">IIBBBBB", columns * scale, rows * scale, 8, 2, 0, 0, 0)))
    picture.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    picture.write(chunk(b"IEND", b""))
print("Congestion map: %d x %d gcells, %d at or over the adjusted capacity, written to %s" % (columns, rows, full, png_path))
