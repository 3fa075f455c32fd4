#!/usr/bin/env python3
"""Shrink a layout picture to a given width for the documents."""

import struct
import sys
import zlib

import numpy


def read_png(path):
    with open(path, "rb") as handle:
        data = handle.read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"{path}: not a PNG file")
    position = 8
    chunks = []
    header = None
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IHDR":
            header = struct.unpack(">IIBBBBB", body)
        elif kind == b"IDAT":
            chunks.append(body)
        position += 12 + length
    width, height, depth, colour, _, _, interlace = header
    channels = {2: 3, 6: 4}.get(colour)
    if depth != 8 or channels is None or interlace:
        sys.exit(f"{path}: only 8-bit RGB or RGBA without interlace is read")
    raw = zlib.decompress(b"".join(chunks))
    stride = width * channels
    rows = numpy.zeros((height, stride), dtype=numpy.int32)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for y in range(height):
        start = y * (stride + 1)
        kind = raw[start]
        line = numpy.frombuffer(raw[start + 1:start + 1 + stride], dtype=numpy.uint8).astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 255
        else:
            # Sub, Average and Paeth depend on the bytes to the left, so go byte by byte
            current = numpy.zeros(stride, dtype=numpy.int32)
            for x in range(stride):
                left = current[x - channels] if x >= channels else 0
                above = previous[x]
                corner = previous[x - channels] if x >= channels else 0
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + above) // 2
                else:
                    estimate = left + above - corner
                    distances = (abs(estimate - left), abs(estimate - above), abs(estimate - corner))
                    guess = (left, above, corner)[distances.index(min(distances))]
                current[x] = (line[x] + guess) & 255
        rows[y] = current
        previous = current
    return rows.reshape(height, width, channels)[:, :, :3].astype(numpy.uint8)


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def write_png(path, pixels):
    height, width, _ = pixels.shape
    packed = (pixels[:, :, 0].astype(numpy.uint32) << 16) | (pixels[:, :, 1].astype(numpy.uint32) << 8) | pixels[:, :, 2]
    colours, index = numpy.unique(packed, return_inverse=True)
    index = index.reshape(height, width)
    if len(colours) <= 256:
        palette = b"".join(struct.pack(">BBB", (c >> 16) & 255, (c >> 8) & 255, c & 255) for c in colours)
        lines = b"".join(b"\x00" + index[y].astype(numpy.uint8).tobytes() for y in range(height))
        header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
        body = chunk(b"IHDR", header) + chunk(b"PLTE", palette)
    else:
        lines = b"".join(b"\x00" + pixels[y].tobytes() for y in range(height))
        header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
        body = chunk(b"IHDR", header)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + body + chunk(b"IDAT", zlib.compress(lines, 9)) + chunk(b"IEND", b""))
    return len(colours)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: shrink_png.py INPUT OUTPUT WIDTH")
    source, target, width = sys.argv[1], sys.argv[2], int(sys.argv[3])
    pixels = read_png(source)
    height = round(pixels.shape[0] * width / pixels.shape[1])

    # Take the nearest source pixel, which keeps the picture's own colours
    rows = (numpy.arange(height) * pixels.shape[0] / height).astype(int)
    columns = (numpy.arange(width) * pixels.shape[1] / width).astype(int)
    shrunk = pixels[rows][:, columns]
    colours = write_png(target, shrunk)
    print(f"Wrote {target}: {width} x {height} pixels, {colours} colours")


if __name__ == "__main__":
    main()
