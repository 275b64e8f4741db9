# ===========================================================================
# eco_picture.py  Rerouted nets of an ECO, before and after, as a PNG
# ===========================================================================
"""Usage: eco_picture.py START_DEF FINAL_DEF ECO_REPORT OUTPUT_PNG [--lef LEF ...] [--scale PX_PER_UM]

Draws the wires of the nets that the ECO report names ("nets rerouted: ...")
as the start DEF and the final DEF hold them, side by side, over the outlines
of the cells in their window. Wires are coloured by layer (M1 grey, M2
blue, M3 green, M4 orange, M5 red, M6 purple, M7 cyan), the cells that the
nets join are drawn darker, and cells present in only one DEF are drawn in
red on top.
"""

import re
import struct
import sys
import zlib

LAYER_COLOURS = {
    "M1": (150, 150, 150), "M2": (40, 90, 220), "M3": (30, 160, 60), "M4": (220, 130, 20),
    "M5": (200, 40, 40), "M6": (150, 40, 180), "M7": (20, 170, 170),
}


def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def macro_sizes(lefs):
    sizes = {}
    for lef in lefs:
        name = None
        with open(lef) as handle:
            for line in handle:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    name = words[1]
                elif name and len(words) >= 4 and words[0] == "SIZE":
                    sizes[name] = (float(words[1]), float(words[3]))
                    name = None
    return sizes


def read_def(path, wanted):
    """Cells (name -> master, x, y, orient), pins of the wanted nets and their wires."""
    units = 1000.0
    cells = {}
    nets = {name: {"pins": [], "wires": []} for name in wanted}
    section = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                units = float(words[3])
            elif words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                section = None
                continue
            if section is None:
                continue
            statement.extend(words)
            if words[-1] != ";":
                continue
            if section == "COMPONENTS" and statement[0] == "-":
                match = re.search(r"\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", " ".join(statement))
                if match:
                    cells[statement[1]] = (statement[2], int(match.group(1)) / units, int(match.group(2)) / units, match.group(3))
            elif section == "NETS" and statement[0] == "-" and statement[1] in nets:
                net = nets[statement[1]]
                text = " ".join(statement)
                net["pins"] = re.findall(r"\( (\S+) \S+ \)", text.split("+")[0])
                for part in re.split(r"\+ ROUTED|\+ FIXED|NEW", text)[1:]:
                    tokens = part.split()
                    if not tokens:
                        continue
                    layer = tokens[0]
                    points = []
                    index = 1
                    while index < len(tokens):
                        if tokens[index] == "(":
                            x, y = tokens[index + 1], tokens[index + 2]
                            last = points[-1] if points else (0.0, 0.0)
                            points.append((last[0] if x == "*" else int(x) / units,
                                           last[1] if y == "*" else int(y) / units))
                            index += 4
                        elif tokens[index] in ("+", ";", "RECT"):
                            break
                        else:
                            index += 1
                    net["wires"].append((layer, points))
            statement = []
    return cells, nets


def main(argv):
    if len(argv) < 5:
        sys.exit(__doc__)
    start_def, final_def, report, target = argv[1:5]
    lefs = [argv[i + 1] for i, word in enumerate(argv) if word == "--lef"]
    scale = float(argv[argv.index("--scale") + 1]) if "--scale" in argv else 40.0

    wanted = []
    with open(report) as handle:
        for line in handle:
            if line.startswith("nets rerouted:"):
                wanted = line.split(":", 1)[1].split()
    if not wanted:
        sys.exit(f"Error: no rerouted nets in {report}")

    sizes = macro_sizes(lefs)
    start_cells, start_nets = read_def(start_def, wanted)
    final_cells, final_nets = read_def(final_def, wanted)
    for name in wanted:
        if not final_nets[name]["wires"]:
            sys.exit(f"Error: net {name} has no wires in {final_def}")

    # Window: every cell that a rerouted net joins, with a margin
    joined = {pin for name in wanted for pin in final_nets[name]["pins"] + start_nets[name]["pins"]}
    boxes = [final_cells.get(cell) or start_cells.get(cell) for cell in joined if cell != "PIN"]
    boxes = [box for box in boxes if box]
    left = min(box[1] for box in boxes) - 2.0
    low = min(box[2] for box in boxes) - 2.0
    right = max(box[1] + sizes.get(box[0], (0.0, 0.0))[0] for box in boxes) + 2.0
    high = max(box[2] + sizes.get(box[0], (0.0, 0.0))[1] for box in boxes) + 2.0
    gap = 20
    panel = int((right - left) * scale)
    width = 2 * panel + gap
    height = int((high - low) * scale)
    pixels = bytearray([255] * (width * height * 3))

    def plot(offset, x, y, rgb, size=1):
        px = offset + int((x - left) * scale)
        py = height - 1 - int((y - low) * scale)
        for dx in range(-(size // 2), size - size // 2):
            for dy in range(-(size // 2), size - size // 2):
                qx, qy = px + dx, py + dy
                if offset <= qx < offset + panel and 0 <= qy < height:
                    pixels[(qy * width + qx) * 3:(qy * width + qx) * 3 + 3] = bytes(rgb)

    def line(offset, a, b, rgb, size):
        steps = max(1, int(max(abs(b[0] - a[0]), abs(b[1] - a[1])) * scale))
        for step in range(steps + 1):
            t = step / steps
            plot(offset, a[0] + (b[0] - a[0]) * t, a[1] + (b[1] - a[1]) * t, rgb, size)

    def rectangle(offset, x0, y0, x1, y1, rgb):
        line(offset, (x0, y0), (x1, y0), rgb, 1)
        line(offset, (x1, y0), (x1, y1), rgb, 1)
        line(offset, (x1, y1), (x0, y1), rgb, 1)
        line(offset, (x0, y1), (x0, y0), rgb, 1)

    for offset, cells, nets, other in ((0, start_cells, start_nets, final_cells), (panel + gap, final_cells, final_nets, start_cells)):
        for name, (master, x, y, orient) in cells.items():
            size = sizes.get(master)
            if not size or x > right or y > high or x + size[0] < left or y + size[1] < low:
                continue
            if master.startswith(("FILLER", "TAPCELL")) and name in other:
                continue
            if name not in other:
                continue
            if name in joined:
                rgb = (60, 60, 60)
            else:
                rgb = (205, 205, 205)
            rectangle(offset, x + 0.02, y + 0.02, x + size[0] - 0.02, y + size[1] - 0.02, rgb)
        for name in wanted:
            for layer, points in nets[name]["wires"]:
                rgb = LAYER_COLOURS.get(layer, (0, 0, 0))
                if len(points) == 1:
                    plot(offset, points[0][0], points[0][1], rgb, 3)
                for a, b in zip(points, points[1:]):
                    line(offset, a, b, rgb, 2)
        # Cells in only one of the two layouts go on top, in red
        for name, (master, x, y, orient) in cells.items():
            size = sizes.get(master)
            if size and name not in other and left <= x <= right and low <= y <= high:
                for inset in (0.02, 0.05):
                    rectangle(offset, x + inset, y + inset, x + size[0] - inset, y + size[1] - inset, (230, 30, 30))
    for row in range(height):
        for column in range(panel, panel + gap):
            pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = b"\x00\x00\x00" if column == panel + gap // 2 else b"\xff\xff\xff"

    write_png(target, width, height, pixels)
    print(f"window {left:.2f} {low:.2f} {right:.2f} {high:.2f} um, {len(wanted)} nets, {width}x{height} px")


if __name__ == "__main__":
    main(sys.argv)
