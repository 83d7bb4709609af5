"""Draws a stretch of the middle channel before and after the reset ECO, side by side: the M7
supply straps, the other nets' M7 wires and the core reset's wires. Written as a palette PNG."""
import argparse
import re
import struct
import zlib

from def_wires import Layout

COLOURS = [(255, 255, 255), (60, 60, 60), (150, 150, 150), (220, 30, 30), (200, 220, 240)]
BACKGROUND, STRAP, WIRE, RESET, ENGINE = range(5)
WIDTHS = {"M5": 24, "M6": 32, "M7": 32}


def straps(path, layer):
    boxes = []
    section = False
    for line in open(path):
        if line.startswith("SPECIALNETS"):
            section = True
        elif line.startswith("END SPECIALNETS"):
            break
        elif section:
            match = re.search(rf"{layer} (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\S+) (\S+) \)", line)
            if match:
                width, x1, y1, x2, y2 = match.groups()
                width, x1, y1 = int(width), int(x1), int(y1)
                x2 = x1 if x2 == "*" else int(x2)
                y2 = y1 if y2 == "*" else int(y2)
                half = width // 2
                if x1 == x2:
                    boxes.append((x1 - half, min(y1, y2), x1 + half, max(y1, y2)))
                else:
                    boxes.append((min(x1, x2), y1 - half, max(x1, x2), y1 + half))
    return boxes


def wire_box(layer, x1, y1, x2, y2):
    half = WIDTHS.get(layer, 32) // 2
    return (min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)


def draw(path, net, area, scale):
    layout = Layout(path)
    x0, y0, x1, y1 = area
    width, height = int((x1 - x0) / scale), int((y1 - y0) / scale)
    pixels = [bytearray([BACKGROUND]) * width for _ in range(height)]

    def fill(box, colour):
        left = max(0, int((box[0] - x0) / scale))
        right = min(width, int((box[2] - x0) / scale) + 1)
        top = max(0, int((y1 - box[3]) / scale))
        bottom = min(height, int((y1 - box[1]) / scale) + 1)
        if right <= left or bottom <= top:
            return
        for row in range(top, bottom):
            pixels[row][left:right] = bytes([colour]) * (right - left)

    for name, (master, x, y) in layout.cells.items():
        if master == "ksap_engine":
            fill((x, y, x + 259200, y + 239760), ENGINE)
    for box in straps(path, "M7"):
        fill(box, STRAP)
    for other, segments in layout.wires.items():
        if other == net:
            continue
        for segment in segments:
            if segment[0] == "M7":
                fill(wire_box(*segment), WIRE)
    for segment in layout.wires[net]:
        if segment[0] in ("M5", "M6", "M7"):
            fill(wire_box(*segment), RESET)
    return pixels


def write_png(path, rows):
    height, width = len(rows), len(rows[0])
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    palette = b"".join(bytes(colour) for colour in COLOURS)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)))
        handle.write(chunk(b"PLTE", palette))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--net", default="net960")
    parser.add_argument("--area", nargs=4, type=float, required=True, help="x1 y1 x2 y2 in um")
    parser.add_argument("--um-per-pixel", type=float, default=0.02)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    area = [int(round(value * 1000)) for value in args.area]
    scale = args.um_per_pixel * 1000
    left = draw(args.before, args.net, area, scale)
    right = draw(args.after, args.net, area, scale)
    gap = bytearray([STRAP]) * 6
    write_png(args.out, [a + gap + b for a, b in zip(left, right)])
    print(f"climb_picture: {args.out}, {len(left[0]) * 2 + 6} x {len(left)} pixels")


if __name__ == "__main__":
    main()
