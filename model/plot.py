"""Small line-chart renderer that writes PNG with NumPy and zlib alone."""

import struct
import zlib

import numpy as np

# 5 x 7 glyphs, one string of five columns' bits per row
GLYPHS = {
    "0": "01110 10001 10011 10101 11001 10001 01110",
    "1": "00100 01100 00100 00100 00100 00100 01110",
    "2": "01110 10001 00001 00010 00100 01000 11111",
    "3": "11110 00001 00001 01110 00001 00001 11110",
    "4": "00010 00110 01010 10010 11111 00010 00010",
    "5": "11111 10000 11110 00001 00001 10001 01110",
    "6": "00110 01000 10000 11110 10001 10001 01110",
    "7": "11111 00001 00010 00100 01000 01000 01000",
    "8": "01110 10001 10001 01110 10001 10001 01110",
    "9": "01110 10001 10001 01111 00001 00010 01100",
    "A": "01110 10001 10001 11111 10001 10001 10001",
    "B": "11110 10001 10001 11110 10001 10001 11110",
    "C": "01110 10001 10000 10000 10000 10001 01110",
    "D": "11100 10010 10001 10001 10001 10010 11100",
    "E": "11111 10000 10000 11110 10000 10000 11111",
    "F": "11111 10000 10000 11110 10000 10000 10000",
    "G": "01110 10001 10000 10111 10001 10001 01111",
    "H": "10001 10001 10001 11111 10001 10001 10001",
    "I": "01110 00100 00100 00100 00100 00100 01110",
    "J": "00111 00010 00010 00010 00010 10010 01100",
    "K": "10001 10010 10100 11000 10100 10010 10001",
    "L": "10000 10000 10000 10000 10000 10000 11111",
    "M": "10001 11011 10101 10101 10001 10001 10001",
    "N": "10001 10001 11001 10101 10011 10001 10001",
    "O": "01110 10001 10001 10001 10001 10001 01110",
    "P": "11110 10001 10001 11110 10000 10000 10000",
    "Q": "01110 10001 10001 10001 10101 10010 01101",
    "R": "11110 10001 10001 11110 10100 10010 10001",
    "S": "01111 10000 10000 01110 00001 00001 11110",
    "T": "11111 00100 00100 00100 00100 00100 00100",
    "U": "10001 10001 10001 10001 10001 10001 01110",
    "V": "10001 10001 10001 10001 10001 01010 00100",
    "W": "10001 10001 10001 10101 10101 10101 01010",
    "X": "10001 10001 01010 00100 01010 10001 10001",
    "Y": "10001 10001 01010 00100 00100 00100 00100",
    "Z": "11111 00001 00010 00100 01000 10000 11111",
    " ": "00000 00000 00000 00000 00000 00000 00000",
    ".": "00000 00000 00000 00000 00000 01100 01100",
    ",": "00000 00000 00000 00000 01100 00100 01000",
    "-": "00000 00000 00000 11111 00000 00000 00000",
    "+": "00000 00100 00100 11111 00100 00100 00000",
    "=": "00000 00000 11111 00000 11111 00000 00000",
    "(": "00010 00100 01000 01000 01000 00100 00010",
    ")": "01000 00100 00010 00010 00010 00100 01000",
    "/": "00001 00010 00010 00100 01000 01000 10000",
    ":": "00000 01100 01100 00000 01100 01100 00000",
    "_": "00000 00000 00000 00000 00000 00000 11111",
}

COLOURS = [(31, 119, 180), (214, 39, 40), (44, 160, 44), (148, 103, 189),
           (255, 127, 14), (23, 190, 207), (140, 86, 75), (127, 127, 127)]


class Canvas:
    def __init__(self, width, height):
        self.pixels = np.full((height, width, 3), 255, dtype=np.uint8)

    def text(self, x, y, string, colour=(0, 0, 0), scale=1):
        for index, char in enumerate(string.upper()):
            rows = GLYPHS.get(char, GLYPHS[" "]).split()
            for row, bits in enumerate(rows):
                for column, bit in enumerate(bits):
                    if bit == "1":
                        left = x + (6 * index + column) * scale
                        top = y + row * scale
                        self.pixels[top:top + scale, left:left + scale] = colour

    def line(self, x0, y0, x1, y1, colour, width=1, dash=0):
        steps = int(max(abs(x1 - x0), abs(y1 - y0))) + 1
        xs = np.linspace(x0, x1, steps)
        ys = np.linspace(y0, y1, steps)
        if dash:
            keep = (np.arange(steps) // dash) % 2 == 0
            xs, ys = xs[keep], ys[keep]
        height, breadth = self.pixels.shape[:2]
        for dx in range(width):
            for dy in range(width):
                cx = np.clip(np.round(xs).astype(int) + dx, 0, breadth - 1)
                cy = np.clip(np.round(ys).astype(int) + dy, 0, height - 1)
                self.pixels[cy, cx] = colour

    def write(self, path, note):
        height, width = self.pixels.shape[:2]
        raw = b"".join(b"\x00" + self.pixels[row].tobytes() for row in range(height))

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
        text = b"Comment\x00" + note.encode("ascii")
        png = (b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"tEXt", text)
               + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))
        with open(path, "wb") as handle:
            handle.write(png)


def nice_ticks(low, high, count=5):
    span = max(high - low, 1e-9)
    step = 10 ** np.floor(np.log10(span / count))
    for factor in (1, 2, 5, 10):
        if span / (step * factor) <= count:
            step *= factor
            break
    first = np.ceil(low / step) * step
    ticks = np.arange(first, high + step / 2, step)
    return ticks[ticks <= high + 1e-9]


class Panel:
    """One chart on a canvas, with axes, ticks, a title and a legend."""

    def __init__(self, canvas, left, top, width, height, xrange, yrange, title, xlabel, ylabel):
        self.canvas = canvas
        self.box = (left, top, width, height)
        self.xrange = xrange
        self.yrange = yrange
        self.legend_rows = 0
        black = (0, 0, 0)
        grey = (220, 220, 220)
        for tick in nice_ticks(*yrange):
            y = self.to_y(tick)
            canvas.line(left, y, left + width, y, grey)
            canvas.text(left - 6 * len(f"{tick:g}") - 4, int(y) - 3, f"{tick:g}")
        for tick in nice_ticks(*xrange):
            x = self.to_x(tick)
            canvas.line(x, top, x, top + height, grey)
            canvas.text(int(x) - 3 * len(f"{tick:g}"), top + height + 5, f"{tick:g}")
        canvas.line(left, top, left, top + height, black)
        canvas.line(left, top + height, left + width, top + height, black)
        canvas.line(left, top, left + width, top, black)
        canvas.line(left + width, top, left + width, top + height, black)
        canvas.text(left, top - 24, title, scale=2)
        canvas.text(left + width // 2 - 3 * len(xlabel), top + height + 18, xlabel)
        canvas.text(left - 6 * len(ylabel) - 30, top + height // 2 - 3, ylabel)

    def to_x(self, value):
        left, _, width, _ = self.box
        low, high = self.xrange
        return left + (value - low) / (high - low) * width

    def to_y(self, value):
        _, top, _, height = self.box
        low, high = self.yrange
        return top + height - (np.clip(value, low, high) - low) / (high - low) * height

    def series(self, xs, ys, colour, label=None, dash=0, width=1, marker=False):
        points = [(self.to_x(x), self.to_y(y)) for x, y in zip(xs, ys)]
        for (x0, y0), (x1, y1) in zip(points, points[1:]):
            self.canvas.line(x0, y0, x1, y1, colour, width=width, dash=dash)
        if marker:
            for x, y in points:
                self.canvas.pixels[int(y) - 2:int(y) + 3, int(x) - 2:int(x) + 3] = colour
        if label:
            left, top, width_box, _ = self.box
            row = top + 6 + 11 * self.legend_rows
            x = left + width_box - 6 * len(label) - 30
            self.canvas.line(x, row + 3, x + 20, row + 3, colour, width=2, dash=dash)
            self.canvas.text(x + 24, row, label)
            self.legend_rows += 1
