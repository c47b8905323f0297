#!/usr/bin/env python3
# Layout picture to a small palette PNG

import struct
import sys
import zlib

import numpy


def read_png(path):
    data = open(path, "rb").read()
    if data[:8] != b"\x89PNG\r\n\x1a\n":
        sys.exit(f"shrink_png: {path} is no PNG")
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
    width, height, depth, color, _, _, interlace = header
    if depth != 8 or color not in (2, 6) or interlace:
        sys.exit(f"shrink_png: {path} is not 8-bit RGB or RGBA without interlace")
    channels = 4 if color == 6 else 3
    raw = zlib.decompress(b"".join(chunks))
    stride = width * channels
    pixels = numpy.zeros((height, stride), dtype=numpy.uint8)
    previous = numpy.zeros(stride, dtype=numpy.int32)
    for row in range(height):
        start = row * (stride + 1)
        kind = raw[start]
        line = numpy.frombuffer(raw, dtype=numpy.uint8, count=stride, offset=start + 1).astype(numpy.int32)
        if kind == 0:
            current = line
        elif kind == 2:
            current = (line + previous) & 255
        else:
            current = numpy.zeros(stride, dtype=numpy.int32)
            for index in range(stride):
                left = current[index - channels] if index >= channels else 0
                up = previous[index]
                if kind == 1:
                    guess = left
                elif kind == 3:
                    guess = (left + up) // 2
                else:
                    corner = previous[index - channels] if index >= channels else 0
                    estimate = left + up - corner
                    distances = (abs(estimate - left), abs(estimate - up), abs(estimate - corner))
                    guess = (left, up, corner)[distances.index(min(distances))]
                current[index] = (line[index] + guess) & 255
        pixels[row] = current
        previous = current
    return pixels.reshape(height, width, channels)[:, :, :3]


def chunk(kind, body):
    return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: shrink_png.py IN.png OUT.png")
    rgb = read_png(sys.argv[1])
    height, width, _ = rgb.shape

    # Keep three bits of red and green and two of blue, 256 colours at most
    codes = (rgb[:, :, 0] >> 5).astype(numpy.uint16) << 5 | (rgb[:, :, 1] >> 5) << 2 | (rgb[:, :, 2] >> 6)
    used, index = numpy.unique(codes, return_inverse=True)
    palette = bytearray()
    for code in used:
        red = (int(code) >> 5 & 7) * 255 // 7
        green = (int(code) >> 2 & 7) * 255 // 7
        blue = (int(code) & 3) * 255 // 3
        palette += bytes((red, green, blue))
    index = index.reshape(height, width).astype(numpy.uint8)
    rows = b"".join(b"\x00" + index[row].tobytes() for row in range(height))

    with open(sys.argv[2], "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        out.write(chunk(b"PLTE", bytes(palette)))
        out.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        out.write(chunk(b"IEND", b""))
    print(f"shrink_png: wrote {sys.argv[2]}, {width} x {height} in {len(used)} colours")


if __name__ == "__main__":
    main()
