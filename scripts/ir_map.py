"""Draws the static drop of one supply net as a PNG picture, from the voltage file that the
sign-off's IR check writes (ir/NET.voltage.csv: one line for each instance supply pin).

usage: ir_map.py NET.voltage.csv SUPPLY_V PICTURE.png [BIN_UM]

Each square of BIN_UM (default 2 um) shows the worst drop of the pins in it, from white (no
drop) through yellow and red to black at 5% of the supply; squares with no pin stay grey.
"""
import csv
import struct
import sys
import zlib


def colour(fraction):
    stops = [(0.0, (255, 255, 255)), (0.2, (255, 240, 120)), (0.6, (230, 40, 20)), (1.0, (0, 0, 0))]
    fraction = min(max(fraction, 0.0), 1.0)
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if fraction <= high:
            t = (fraction - low) / (high - low)
            return tuple(round(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(raw, 9))
                  + chunk(b"IEND", b""))


def main():
    if len(sys.argv) < 4:
        sys.exit(__doc__)
    supply = float(sys.argv[2])
    bin_um = float(sys.argv[4]) if len(sys.argv) > 4 else 2.0
    scale = 4

    points = []
    with open(sys.argv[1]) as source:
        for row in csv.DictReader(source):
            voltage = float(row["Voltage"])
            # a ground net's drop is its rise above 0 V
            drop = supply - voltage if supply > 0 else voltage
            points.append((float(row["X location"]), float(row["Y location"]), drop))
    if not points:
        sys.exit(f"ir_map: no pins in {sys.argv[1]}")
    full = max(supply, 0.7) * 0.05

    columns = int(max(x for x, _, _ in points) / bin_um) + 1
    lines = int(max(y for _, y, _ in points) / bin_um) + 1
    worst = {}
    for x, y, drop in points:
        key = (int(x / bin_um), int(y / bin_um))
        worst[key] = max(worst.get(key, 0.0), drop)

    rows = []
    for line in reversed(range(lines)):
        pixels = []
        for column in range(columns):
            rgb = colour(worst[(column, line)] / full) if (column, line) in worst else (200, 200, 200)
            pixels.extend(rgb * scale)
        rows.extend([pixels] * scale)
    write_png(sys.argv[3], columns * scale, lines * scale, rows)
    peak = max(drop for _, _, drop in points)
    print(f"ir_map: {sys.argv[3]}, {len(points)} pins, worst drop {peak * 1000:.1f} mV "
          f"({100 * peak / max(supply, 0.7):.2f}%), black at {full * 1000:.1f} mV")


if __name__ == "__main__":
    main()
