#!/usr/bin/env python3
import argparse
import struct
import zlib

from drop_tables import NOMINAL, SUPPLY, TableError, fail, read_layout, read_lef_sizes, read_voltages, region

# 5 x 7 glyphs, one row a byte, the leftmost pixel in bit 4
FONT = {
    " ": "00000000000000", ".": "00000000000c0c", ",": "000000000c0408",
    "-": "0000001f000000", "_": "0000000000001f", "(": "02040808080402", ")": "08040202020408",
    "[": "0e08080808080e", "]": "0e02020202020e", "%": "18190204081303", ":": "000c0c000c0c00",
    "/": "00010204081000", "=": "00001f001f0000", "+": "0004041f040400", ">": "08040201020408",
    "<": "02040810080402", "?": "0e110102040004",
    "0": "0e11131519110e", "1": "040c040404040e", "2": "0e11010204081f", "3": "1f02040201110e",
    "4": "02060a121f0202", "5": "1f101e0101110e", "6": "0608101e11110e", "7": "1f010204080808",
    "8": "0e11110e11110e", "9": "0e11110f01020c",
    "A": "0e1111111f1111", "B": "1e11111e11111e", "C": "0e11101010110e", "D": "1c12111111121c",
    "E": "1f10101e10101f", "F": "1f10101e101010", "G": "0e11101711110f", "H": "1111111f111111",
    "I": "0e04040404040e", "J": "0702020202120c", "K": "11121418141211", "L": "1010101010101f",
    "M": "111b1515111111", "N": "11111915131111", "O": "0e11111111110e", "P": "1e11111e101010",
    "Q": "0e11111115120d", "R": "1e11111e141211", "S": "0f10100e01011e", "T": "1f040404040404",
    "U": "1111111111110e", "V": "11111111110a04", "W": "1111111515150a", "X": "11110a040a1111",
    "Y": "1111110a040404", "Z": "1f01020408101f",
    "a": "00000e010f110f", "b": "1010161911111e", "c": "00000e1010110e",
    "d": "01010d1311110f", "e": "00000e111f100e", "f": "0609081c080808", "g": "000f11110f010e",
    "h": "10101619111111", "i": "04000c0404040e", "j": "0200060202120c",
    "k": "10101214181412", "l": "0c04040404040e", "m": "00001a15151111", "n": "00001619111111",
    "o": "00000e1111110e", "p": "00001e111e1010", "q": "00000d130f0101", "r": "00001619101010",
    "s": "00000e100e011e", "t": "08081c08080906", "u": "0000111111130d", "v": "00001111110a04",
    "w": "0000111115150a", "x": "0000110a040a11", "y": "000011110f010e",
    "z": "00001f0204081f",
}

# viridis at five stops; drops over the scale are drawn red
STOPS = [(0.0, (68, 1, 84)), (0.25, (59, 82, 139)), (0.5, (33, 145, 140)), (0.75, (94, 201, 98)),
         (1.0, (253, 231, 37))]
OVER = (215, 25, 28)
EMPTY = (232, 232, 232)
INK = (0, 0, 0)
PAPER = (255, 255, 255)
OUTLINE = (90, 90, 90)


def colour(fraction):
    if fraction > 1.0:
        return OVER
    fraction = max(fraction, 0.0)
    for (low, low_rgb), (high, high_rgb) in zip(STOPS, STOPS[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + t * (b - a)) for a, b in zip(low_rgb, high_rgb))
    return STOPS[-1][1]


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(PAPER * (width * height))

    def dot(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            offset = 3 * (y * self.width + x)
            self.pixels[offset:offset + 3] = bytes(rgb)

    def box(self, x0, y0, x1, y1, rgb):
        for y in range(max(y0, 0), min(y1, self.height)):
            for x in range(max(x0, 0), min(x1, self.width)):
                self.dot(x, y, rgb)

    def frame(self, x0, y0, x1, y1, rgb):
        for x in range(x0, x1 + 1):
            self.dot(x, y0, rgb)
            self.dot(x, y1, rgb)
        for y in range(y0, y1 + 1):
            self.dot(x0, y, rgb)
            self.dot(x1, y, rgb)

    def ring(self, cx, cy, radius, rgb):
        for y in range(cy - radius - 1, cy + radius + 2):
            for x in range(cx - radius - 1, cx + radius + 2):
                if abs(((x - cx) ** 2 + (y - cy) ** 2) ** 0.5 - radius) < 0.8:
                    self.dot(x, y, rgb)

    def text(self, x, y, words, scale=2, rgb=INK):
        for character in words:
            rows = FONT.get(character, FONT["?"])
            for row in range(7):
                bits = int(rows[2 * row:2 * row + 2], 16)
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.box(x + column * scale, y + row * scale,
                                 x + (column + 1) * scale, y + (row + 1) * scale, rgb)
            x += 6 * scale
        return x

    def png(self, path, notes):
        raw = b"".join(b"\0" + bytes(self.pixels[3 * y * self.width:3 * (y + 1) * self.width])
                       for y in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            for key, value in notes.items():
                handle.write(chunk(b"tEXt", key.encode("latin-1") + b"\0" + value.encode("latin-1")))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            handle.write(chunk(b"IEND", b""))


def draw(arguments):
    nodes = read_voltages(arguments.table, arguments.net)
    sizes = read_lef_sizes(arguments.lef)
    if arguments.def_file:
        (die_width, die_height), blocks = read_layout(arguments.def_file, sizes)
    else:
        die_width = max(node[2] for node in nodes)
        die_height = max(node[3] for node in nodes)
        blocks = []
    worst = max(nodes, key=lambda node: node[4])
    scale_mv = arguments.scale_mv

    # map of the die, each pixel the worst node on it and its neighbours
    pixels_per_um = arguments.height / die_height
    map_width = round(die_width * pixels_per_um)
    map_height = arguments.height
    drops = [None] * (map_width * map_height)
    outlined = {block[0] for block in blocks}
    for instance, _, x, y, drop in nodes:
        column = min(int(x * pixels_per_um), map_width - 1)
        row = min(int((die_height - y) * pixels_per_um), map_height - 1)
        spread = 3 if instance in outlined else 1
        for r in range(max(row - spread, 0), min(row + spread + 1, map_height)):
            for c in range(max(column - spread, 0), min(column + spread + 1, map_width)):
                index = r * map_width + c
                if drops[index] is None or drop > drops[index]:
                    drops[index] = drop

    worst_x = round(worst[2] * pixels_per_um)
    worst_y = round((die_height - worst[3]) * pixels_per_um)
    where = region(worst[2], worst[3], blocks) if blocks else None
    worst_text = (f"worst {1e3 * worst[4]:.2f} mV ({100 * worst[4] / SUPPLY:.3f}%) at {worst[0]}"
                  f" ({worst[2]:.3f}, {worst[3]:.3f})" + (f", {where}" if where and where != worst[0] else ""))

    margin = 20
    top = 44
    width = max(map_width, 12 * len(worst_text), 840) + 2 * margin
    height = top + map_height + 166
    canvas = Canvas(width, height)
    nominal = NOMINAL[arguments.net]
    canvas.text(margin, 12, f"{arguments.level} {arguments.net} static drop from the nominal {nominal:.1f} V, in mV")

    for row in range(map_height):
        for column in range(map_width):
            drop = drops[row * map_width + column]
            rgb = EMPTY if drop is None else colour(1e3 * drop / scale_mv)
            canvas.dot(margin + column, top + row, rgb)
    for name, master, x0, y0, x1, y1 in blocks:
        canvas.frame(margin + round(x0 * pixels_per_um), top + round((die_height - y1) * pixels_per_um),
                     margin + round(x1 * pixels_per_um), top + round((die_height - y0) * pixels_per_um), OUTLINE)
    canvas.frame(margin - 1, top - 1, margin + map_width, top + map_height, INK)

    # worst node
    canvas.ring(margin + worst_x, top + worst_y, 9, INK)
    canvas.ring(margin + worst_x, top + worst_y, 11, PAPER)
    canvas.ring(margin + worst_x, top + worst_y, 13, INK)
    line = top + map_height + 12
    canvas.text(margin, line, worst_text)

    # legend bar with the scale's end at the limit and the maximum marked
    bar_x = margin + 130
    bar_y = line + 56
    bar_width = 480
    canvas.text(margin, bar_y + 1, "drop, mV")
    for offset in range(bar_width):
        canvas.box(bar_x + offset, bar_y, bar_x + offset + 1, bar_y + 16, colour(offset / (bar_width - 1)))
    canvas.box(bar_x + bar_width + 8, bar_y, bar_x + bar_width + 28, bar_y + 16, OVER)
    canvas.text(bar_x + bar_width + 34, bar_y + 1, "over the scale")
    canvas.frame(bar_x - 1, bar_y - 1, bar_x + bar_width, bar_y + 16, INK)
    for step in range(5):
        x = bar_x + round(step * (bar_width - 1) / 4)
        canvas.box(x, bar_y + 16, x + 1, bar_y + 21, INK)
        label = f"{step * scale_mv / 4:.2f}"
        canvas.text(x - 6 * len(label), bar_y + 24, label)
    maximum = 1e3 * worst[4]
    mark = bar_x + min(round(maximum / scale_mv * (bar_width - 1)), bar_width - 1)
    if maximum > scale_mv:
        mark = bar_x + bar_width + 18
    for step in range(8):
        canvas.box(mark - 7 + step, bar_y - 10 + step, mark + 8 - step, bar_y - 9 + step, INK)
    canvas.text(mark - 40, bar_y - 28, f"max {maximum:.2f}")
    canvas.text(margin, bar_y + 50, f"from {arguments.table}", scale=1, rgb=OUTLINE)
    canvas.png(arguments.output, {"Software": "generated by flow/drop_picture.py", "Source": arguments.table})
    print(f"{arguments.output}: {arguments.level} {arguments.net}, {len(nodes)} nodes, worst {maximum:.2f} mV"
          f" at {worst[0]}, scale 0 to {scale_mv:.2f} mV")


def main():
    parser = argparse.ArgumentParser(description="static-drop map of one voltage table as a PNG")
    parser.add_argument("table", help="voltage table (Instance,Terminal,Layer,X location,Y location,Voltage)")
    parser.add_argument("output")
    parser.add_argument("--level", required=True)
    parser.add_argument("--net", required=True, choices=sorted(NOMINAL))
    parser.add_argument("--scale-mv", type=float, required=True, help="drop at the colour scale's end")
    parser.add_argument("--def", dest="def_file", help="layout for the die and macro outlines")
    parser.add_argument("--lef", nargs="*", default=[], help="LEF files whose macros are outlined")
    parser.add_argument("--height", type=int, default=300, help="map height in pixels")
    arguments = parser.parse_args()
    try:
        draw(arguments)
    except TableError as error:
        fail(error)


if __name__ == "__main__":
    main()
