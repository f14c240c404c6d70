# ----------------------------------------------------------------------------
# shrink_png.py : halve a layout picture into a small PNG
# ----------------------------------------------------------------------------
# Usage: python3 scripts/shrink_png.py [--colour] IN.png OUT.png
import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    position = 8
    chunks = {}
    idat = b""
    while position < len(data):
        length, kind = struct.unpack(">I4s", data[position:position + 8])
        body = data[position + 8:position + 8 + length]
        if kind == b"IDAT":
            idat += body
        else:
            chunks[kind] = body
        position += 12 + length
    width, height, depth, colour = struct.unpack(">IIBB", chunks[b"IHDR"][:10])
    if depth != 8 or colour not in (2, 6):
        sys.exit("shrink_png: only 8-bit RGB and RGBA pictures are read")
    channels = 3 if colour == 2 else 4
    raw = zlib.decompress(idat)
    stride = width * channels
    rows = []
    previous = bytearray(stride)
    offset = 0
    for _ in range(height):
        kind = raw[offset]
        line = bytearray(raw[offset + 1:offset + 1 + stride])
        offset += 1 + stride
        for index in range(stride):
            left = line[index - channels] if index >= channels else 0
            up = previous[index]
            corner = previous[index - channels] if index >= channels else 0
            if kind == 1:
                line[index] = (line[index] + left) & 0xFF
            elif kind == 2:
                line[index] = (line[index] + up) & 0xFF
            elif kind == 3:
                line[index] = (line[index] + (left + up) // 2) & 0xFF
            elif kind == 4:
                guess = left + up - corner
                best = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))
                line[index] = (line[index] + best[2]) & 0xFF
        rows.append(line)
        previous = line
    return width, height, channels, rows


def grey(rows, channels, x, y):
    line = rows[y]
    red, green, blue = line[x * channels:x * channels + 3]
    return (red * 299 + green * 587 + blue * 114) // 1000


def write_png(path, width, height, pixels, colour=False):
    raw = b"".join(b"\x00" + bytes(row) for row in pixels)

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2 if colour else 0, 0, 0, 0)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                     + chunk(b"IEND", b""))


def average(rows, channels, x, y, channel):
    top, bottom = rows[2 * y], rows[2 * y + 1]
    left, right = 2 * x * channels + channel, (2 * x + 1) * channels + channel
    return (top[left] + top[right] + bottom[left] + bottom[right]) // 4


def main():
    arguments = sys.argv[1:]
    colour = "--colour" in arguments
    if colour:
        arguments.remove("--colour")
    if len(arguments) != 2:
        sys.exit("usage: shrink_png.py [--colour] IN.png OUT.png")
    width, height, channels, rows = read_png(arguments[0])
    half_width, half_height = width // 2, height // 2
    pixels = []
    for y in range(half_height):
        if colour:
            row = [average(rows, channels, x, y, channel) for x in range(half_width) for channel in range(3)]
        else:
            row = [
                (grey(rows, channels, 2 * x, 2 * y) + grey(rows, channels, 2 * x + 1, 2 * y)
                 + grey(rows, channels, 2 * x, 2 * y + 1) + grey(rows, channels, 2 * x + 1, 2 * y + 1)) // 4
                for x in range(half_width)]
        pixels.append(row)
    write_png(arguments[1], half_width, half_height, pixels, colour)


main()
