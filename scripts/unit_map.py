"""Draws the cells of a database coloured by unit, from the CSV that scripts/unit_map.tcl writes,
with the die outline, the SRAMs, the keep-out and any placement region, into a PNG picture.

usage: unit_map.py UNITS.csv PICTURE.png [WIDTH [TITLE]] [--fill-cells] [--outline-sram]

WIDTH is the picture's width in pixels (default 900). Coordinates are in um from the die centre;
the grid lines are 20 um apart, labelled every 40 um. Each pixel takes the colour of the unit with
the most cell area in it, pale where the cells cover less than a quarter of it. Fillers and decaps are not
drawn unless --fill-cells is given, and then only in pixels that no other cell touches. The SRAMs are
filled boxes, or outlines with --outline-sram. The standard library alone is used, so any python3 runs it.
"""
import argparse
import csv
import struct
import sys
import zlib

# colours of the placement pictures in runs 02 to 08, and one for each other group
COLOURS = {
    "u_front_end": (235, 160, 30),
    "u_front_gates": (240, 220, 0),
    "u_tap_generator": (170, 100, 30),
    "u_pass_sequencer": (20, 100, 45),
    "u_tile_tags": (60, 180, 60),
    "g_bank[*].u_bank": (60, 140, 235),
    "u_crossbar": (215, 35, 35),
    "u_compare_reduce": (140, 70, 185),
    "u_result_port": (225, 120, 225),
    "u_axi_config": (135, 135, 135),
    "u_core_reset": (0, 0, 0),
    "u_axi_reset": (0, 0, 0),
    "(clock tree)": (0, 200, 210),
    "(leaf delay buffers)": (190, 0, 110),
    "(hold buffers)": (250, 150, 160),
    "(repair buffers)": (70, 70, 70),
    "(port buffers)": (0, 115, 115),
    "(ties)": (185, 175, 110),
    "(taps)": (210, 210, 210),
    "(top-level logic)": (0, 0, 0),
}
SPARE = [(128, 0, 0), (0, 0, 160), (128, 128, 0), (0, 150, 90), (255, 100, 0), (100, 60, 0)]
HIDDEN = {"(fillers)", "(decaps)"}
FILL_COLOURS = {"(decaps)": (236, 229, 208), "(fillers)": (214, 222, 236)}
SRAM = (30, 40, 120)
KEEPOUT = (220, 0, 0)
WHITE = (255, 255, 255)

# 5 x 7 font: seven rows of five bits, two hex digits a row; g, p, q and y stand two rows lower
DESCENDERS = "gpqy"
FONT = {
    '%': "18190204081303", "'": "04040800000000", '(': "02040808080402", ')': "08040202020408",
    '*': "0004150e150400", '+': "0004041f040400", ',': "000000000c0408", '-': "0000001f000000",
    '.': "00000000000c0c", '/': "00010204081000", '0': "0e11131519110e", '1': "040c040404040e",
    '2': "0e11010204081f", '3': "1f02040201110e", '4': "02060a121f0202", '5': "1f101e0101110e",
    '6': "0608101e11110e", '7': "1f010204080808", '8': "0e11110e11110e", '9': "0e11110f01020c",
    ':': "000c0c000c0c00", '=': "00001f001f0000", 'A': "0e11111f111111", 'B': "1e11111e11111e",
    'C': "0e11101010110e", 'D': "1e11111111111e", 'E': "1f10101e10101f", 'F': "1f10101e101010",
    'G': "0e11101711110f", 'H': "1111111f111111", 'I': "0e04040404040e", 'J': "0702020202120c",
    'K': "11121418141211", 'L': "1010101010101f", 'M': "111b1515111111", 'N': "11111915131111",
    'O': "0e11111111110e", 'P': "1e11111e101010", 'Q': "0e11111115120d", 'R': "1e11111e141211",
    'S': "0f10100e01011e", 'T': "1f040404040404", 'U': "1111111111110e", 'V': "11111111110a04",
    'W': "1111111515150a", 'X': "11110a040a1111", 'Y': "11110a04040404", 'Z': "1f01020408101f",
    '[': "0e08080808080e", ']': "0e02020202020e", '_': "0000000000001f", 'a': "00000e010f110f",
    'b': "1010161911111e", 'c': "00000e1010110e", 'd': "01010d1311110f", 'e': "00000e111f100e",
    'f': "0609081c080808", 'g': "0f1111110f010e", 'h': "10101619111111", 'i': "04000c0404040e",
    'j': "0200060202120c", 'k': "10101214181412", 'l': "0c04040404040e", 'm': "00001a15151111",
    'n': "00001619111111", 'o': "00000e1111110e", 'p': "1e1111111e1010", 'q': "0f1111110f0101",
    'r': "00001619101010", 's': "00000e100e011e", 't': "08081c08080906", 'u': "0000111111130d",
    'v': "00001111110a04", 'w': "0000111115150a", 'x': "0000110a040a11", 'y': "111111110f010e",
    'z': "00001f0204081f"
}


def glyph_rows(char):
    code = FONT.get(char, FONT["*"]) if char != " " else "00" * 7
    return [int(code[2 * row:2 * row + 2], 16) for row in range(7)]


class Picture:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = [bytearray(bytes(WHITE) * width) for _ in range(height)]

    def put(self, x, y, rgb):
        if 0 <= x < self.width and 0 <= y < self.height:
            self.pixels[y][3 * x:3 * x + 3] = bytes(rgb)

    def get(self, x, y):
        return tuple(self.pixels[y][3 * x:3 * x + 3])

    def fill(self, x1, y1, x2, y2, rgb):
        for y in range(max(y1, 0), min(y2, self.height)):
            for x in range(max(x1, 0), min(x2, self.width)):
                self.put(x, y, rgb)

    def frame(self, x1, y1, x2, y2, rgb, thick=1, dash=0):
        for x in range(x1, x2 + 1):
            if dash and (x // dash) % 2:
                continue
            for t in range(thick):
                self.put(x, y1 + t, rgb)
                self.put(x, y2 - t, rgb)
        for y in range(y1, y2 + 1):
            if dash and (y // dash) % 2:
                continue
            for t in range(thick):
                self.put(x1 + t, y, rgb)
                self.put(x2 - t, y, rgb)

    def text(self, x, y, string, rgb=(0, 0, 0), scale=2):
        for char in string:
            drop = 2 if char in DESCENDERS else 0
            for row, bits in enumerate(glyph_rows(char), drop):
                for column in range(5):
                    if bits & (0x10 >> column):
                        self.fill(x + column * scale, y + row * scale,
                                  x + (column + 1) * scale, y + (row + 1) * scale, rgb)
            x += 6 * scale
        return x

    def save(self, path):
        """Writes an indexed PNG when the picture has at most 256 colours, else an RGB one."""

        def chunk(kind, data):
            body = kind + data
            return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

        palette = {}
        for row in self.pixels:
            for x in range(0, len(row), 3):
                palette.setdefault(bytes(row[x:x + 3]), len(palette))
                if len(palette) > 256:
                    break
        extra = b""
        if len(palette) <= 256:
            raw = b"".join(b"\x00" + bytes(palette[bytes(row[x:x + 3])] for x in range(0, len(row), 3))
                           for row in self.pixels)
            header = struct.pack(">IIBBBBB", self.width, self.height, 8, 3, 0, 0, 0)
            extra = chunk(b"PLTE", b"".join(palette))
        else:
            raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)
            header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + extra
                      + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def text_width(string, scale=2):
    return 6 * scale * len(string) - scale


def blend(base, rgb, amount):
    amount = min(max(amount, 0.0), 1.0)
    return tuple(round(b + (c - b) * amount) for b, c in zip(base, rgb))


def read_rows(path):
    rows = {"die": [], "blockage": [], "soft_blockage": [], "obstruction": [], "region": [], "macro": [],
            "cell": []}
    with open(path, newline="") as source:
        for row in csv.DictReader(source):
            box = tuple(float(row[key]) for key in ("x1", "y1", "x2", "y2"))
            rows.setdefault(row["kind"], []).append((row["unit"], box))
    if len(rows["die"]) != 1:
        sys.exit(f"unit_map: {path} has {len(rows['die'])} die rows, not one")
    if not rows["cell"]:
        sys.exit(f"unit_map: {path} has no cells")
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("units")
    parser.add_argument("picture")
    parser.add_argument("width", nargs="?", type=int, default=900)
    parser.add_argument("title", nargs="?")
    parser.add_argument("--fill-cells", action="store_true")
    parser.add_argument("--outline-sram", action="store_true")
    options = parser.parse_args()
    width = options.width
    rows = read_rows(options.units)
    title = options.title or options.units
    die = rows["die"][0][1]
    hidden = set() if options.fill_cells else HIDDEN

    # legend order and colours
    counts = {}
    for unit, _ in rows["cell"]:
        counts[unit] = counts.get(unit, 0) + 1
    order = sorted((u for u in counts if not u.startswith("(")), key=lambda u: u.replace("g_bank", "u_bank"))
    order += sorted(u for u in counts if u.startswith("(") and u not in HIDDEN)
    order += sorted(u for u in counts if u in HIDDEN - hidden)
    colours = dict(FILL_COLOURS)
    spare = iter(SPARE * 4)
    for unit in order:
        colours[unit] = colours.get(unit) or COLOURS.get(unit) or next(spare)

    # plot area and margins
    left, top, right = 46, 28, 10
    scale = (width - left - right) / (die[2] - die[0])
    plot_w = round((die[2] - die[0]) * scale)
    plot_h = round((die[3] - die[1]) * scale)
    legend = [(unit, colours[unit], f"{unit} {counts[unit]:,}") for unit in order]
    legend.append(("SRAM", SRAM, f"SRAM {len(rows['macro'])}"))
    legend.append(("keep-out", KEEPOUT, "keep-out"))
    for name in sorted({name for name, _ in rows["region"]}):
        legend.append(("region", (0, 0, 0), f"region {name}"))
    columns = max(1, min(3, width // 300))
    longest = max(len(label) for _, _, label in legend)
    while columns > 1 and 12 * longest + 22 > (width - 2 * 8) // columns:
        columns -= 1
    column_w = (width - 2 * 8) // columns
    legend_top = top + plot_h + 26
    height = legend_top + 20 * ((len(legend) + columns - 1) // columns) + 4
    picture = Picture(width, height)

    def px(x):
        return left + (x - die[0]) * scale

    def py(y):
        return top + (die[3] - y) * scale

    # grid every 20 um from the die centre, labels every 40 um
    step = 20
    for k in range(int(die[0] // step), int(die[2] // step) + 1):
        x = round(px(k * step))
        if left <= x < left + plot_w:
            shade = (200, 200, 200) if k == 0 else (232, 232, 232)
            picture.fill(x, top, x + 1, top + plot_h, shade)
            if k % 2 == 0:
                label = f"{k * step:+d}" if k else "0"
                picture.text(x - text_width(label) // 2, top + plot_h + 5, label)
    for k in range(int(die[1] // step), int(die[3] // step) + 1):
        y = round(py(k * step))
        if top <= y < top + plot_h:
            shade = (200, 200, 200) if k == 0 else (232, 232, 232)
            picture.fill(left, y, left + plot_w, y + 1, shade)
            if k % 2 == 0:
                label = f"{k * step:+d}" if k else "0"
                picture.text(left - 5 - text_width(label), y - 7, label)

    # cell area per unit and pixel
    area = {}
    fill_area = {}
    for unit, (x1, y1, x2, y2) in rows["cell"]:
        if unit in hidden:
            continue
        pixels = fill_area if unit in HIDDEN else area
        a1, a2 = px(x1), px(x2)
        b1, b2 = py(y2), py(y1)
        for y in range(int(b1), int(b2 - 1e-9) + 1):
            cover_y = min(b2, y + 1) - max(b1, y)
            for x in range(int(a1), int(a2 - 1e-9) + 1):
                share = (min(a2, x + 1) - max(a1, x)) * cover_y
                if share > 0:
                    cell = pixels.setdefault((x, y), {})
                    cell[unit] = cell.get(unit, 0.0) + share
    # two shades keep the picture to few colours: full where cells cover a quarter of the
    # pixel or more, pale below that
    for (x, y), shares in area.items():
        unit = max(shares, key=shares.get)
        amount = 1.0 if sum(shares.values()) >= 0.25 else 0.45
        picture.put(x, y, blend(WHITE, colours[unit], amount))
    for (x, y), shares in fill_area.items():
        if (x, y) not in area:
            picture.put(x, y, colours[max(shares, key=shares.get)])

    for _, (x1, y1, x2, y2) in rows["macro"]:
        if options.outline_sram:
            picture.frame(round(px(x1)), round(py(y2)), round(px(x2)), round(py(y1)), SRAM, 2)
        else:
            picture.fill(round(px(x1)), round(py(y2)), round(px(x2)), round(py(y1)), SRAM)
    for _, (x1, y1, x2, y2) in rows["region"]:
        picture.frame(round(px(x1)), round(py(y2)), round(px(x2)), round(py(y1)), (0, 0, 0), 1, 4)
    for _, (x1, y1, x2, y2) in rows["blockage"]:
        picture.frame(round(px(x1)), round(py(y2)), round(px(x2)), round(py(y1)), KEEPOUT, 1, 2)
    for _, (x1, y1, x2, y2) in rows["obstruction"][:1]:
        picture.frame(round(px(x1)), round(py(y2)), round(px(x2)), round(py(y1)), KEEPOUT, 2)
    picture.frame(left, top, left + plot_w, top + plot_h, (0, 0, 0))

    picture.text(left, 8, title[:(width - left) // 12])
    for index, (_, rgb, label) in enumerate(legend):
        x = 8 + (index % columns) * column_w
        y = legend_top + 20 * (index // columns)
        if label == "keep-out" or (label.startswith("SRAM") and options.outline_sram):
            picture.frame(x, y, x + 12, y + 12, rgb, 2)
        elif label.startswith("region"):
            picture.frame(x, y, x + 12, y + 12, rgb, 1, 2)
        else:
            picture.fill(x, y, x + 13, y + 13, rgb)
        picture.text(x + 18, y, label[:(column_w - 22) // 12])
    picture.save(options.picture)
    drawn = sum(counts[u] for u in order)
    print(f"unit_map: {options.picture}, {width} x {height} pixels, {drawn:,} cells in {len(order)} groups"
          f" at {scale:.2f} pixels a um")


if __name__ == "__main__":
    main()
