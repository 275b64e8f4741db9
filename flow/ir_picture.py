# ===========================================================================
# ir_picture.py  Static IR drop map of a supply net as a PNG
# ===========================================================================
"""Usage: ir_picture.py VOLTAGE_CSV OUTPUT_PNG SUPPLY_VOLTS [--ground] [--step UM] [--width PX]

Reads the cell supply pins' voltages that sign-off's ir check writes
(ir/NET.voltage.csv) and draws the worst drop in each square of STEP um,
from blue (no drop) to red (the worst drop of the map). A ground net
(--ground) is read as its rise above 0 V. Prints the worst drop and its place.
"""

import csv
import struct
import sys
import zlib


def colour(share):
    # Blue through green and yellow to red
    stops = [(0.0, (20, 40, 160)), (0.35, (30, 170, 80)), (0.7, (240, 210, 40)), (1.0, (210, 30, 30))]
    for (low, low_rgb), (high, high_rgb) in zip(stops, stops[1:]):
        if share <= high:
            t = (share - low) / (high - low)
            return tuple(int(a + (b - a) * t) for a, b in zip(low_rgb, high_rgb))
    return stops[-1][1]


def write_png(path, width, height, rows):
    raw = b"".join(b"\x00" + bytes(row) for row in rows)
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main(argv):
    if len(argv) < 4:
        sys.exit(__doc__)
    source, target, supply = argv[1], argv[2], float(argv[3])
    ground = "--ground" in argv
    step = float(argv[argv.index("--step") + 1]) if "--step" in argv else 1.0
    width = int(argv[argv.index("--width") + 1]) if "--width" in argv else 0

    drops = {}
    worst = (0.0, 0.0, 0.0)
    count = 0
    with open(source, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = volts if ground else supply - volts
            x = float(row["X location"])
            y = float(row["Y location"])
            key = (int(x // step), int(y // step))
            if drop > drops.get(key, -1.0):
                drops[key] = drop
            if drop > worst[0]:
                worst = (drop, x, y)
            count += 1
    if count == 0:
        sys.exit(f"Error: {source} holds no pin voltages")

    columns = max(key[0] for key in drops) + 1
    lines = max(key[1] for key in drops) + 1
    scale = max(1, width // columns) if width else 1
    top = worst[0] if worst[0] > 0 else 1.0
    rows = []
    for line in reversed(range(lines)):
        row = []
        for column in range(columns):
            if (column, line) in drops:
                row.extend(colour(drops[(column, line)] / top) * scale)
            else:
                row.extend((0, 0, 0) * scale)
        for _ in range(scale):
            rows.append(row)
    write_png(target, columns * scale, lines * scale, rows)
    print(f"ir map: {target}, {count} pins, worst drop {worst[0] * 1000:.2f} mV "
          f"({100 * worst[0] / supply:.2f}% of {supply} V) at ({worst[1]:.1f}, {worst[2]:.1f}) um, "
          f"{columns} x {lines} squares of {step} um")


if __name__ == "__main__":
    main(sys.argv)
