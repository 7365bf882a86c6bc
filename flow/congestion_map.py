#!/usr/bin/env python3
# Congestion map of a global route
#
#   python3 flow/congestion_map.py GUIDES DEF OUT.png [X0 X1]
#
# A guide that spans more than one gcell takes one track in every gcell it covers, on its layer. A gcell's use is
# the larger of its horizontal demand over the met1 and met3 tracks and its vertical demand over the met2 and met4
# tracks, drawn from black through blue, green and yellow to red at full use, with the macros grey. X0 and X1 (um)
# bound a channel whose cuts are counted.
import re
import struct
import sys
import zlib

PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
HORIZONTAL = ("met1", "met3")
VERTICAL = ("met2", "met4")


def read_guides(path):
    """Yield (layer, x0, y0, x1, y1) in database units."""
    pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    with open(path) as handle:
        for line in handle:
            match = pattern.match(line.strip())
            if match:
                x0, y0, x1, y1 = (int(value) for value in match.groups()[:4])
                yield match.group(5), x0, y0, x1, y1


def read_def(path):
    """Die, units and the macros' boxes (placed SRAMs, by their size from the DEF's orientation)."""
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
    macros = []
    for x, y, orient in re.findall(r"sky130_sram_2kbyte_1rw1r_32x512_8 (?:\+ SOURCE \S+ )?\+ (?:FIXED|FIRM|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        width, height = 683100, 416540
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        macros.append((int(x), int(y), int(x) + width, int(y) + height))
    if not macros:
        sys.exit(f"congestion map: no SRAM in {path}")
    return units, die, macros


def colour(use):
    """Black through blue, green and yellow to red."""
    stops = [(0.0, (0, 0, 0)), (0.25, (0, 0, 200)), (0.5, (0, 180, 0)), (0.75, (230, 230, 0)), (1.0, (230, 0, 0))]
    use = max(0.0, min(1.0, use))
    for (u0, c0), (u1, c1) in zip(stops, stops[1:]):
        if use <= u1:
            t = (use - u0) / (u1 - u0)
            return tuple(int(a + (b - a) * t) for a, b in zip(c0, c1))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for pixel in pixels[row * width:(row + 1) * width] for v in pixel)
                   for row in range(height))
    chunk = lambda kind, data: struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
    with open(path, "wb") as handle:
        handle.write(b"\x89PNG\r\n\x1a\n")
        handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        handle.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        handle.write(chunk(b"IEND", b""))


def main():
    if len(sys.argv) not in (4, 6):
        sys.exit("usage: python3 flow/congestion_map.py GUIDES DEF OUT.png [X0 X1]")
    guides, def_path, out = sys.argv[1:4]
    units, die, macros = read_def(def_path)
    rects = list(read_guides(guides))
    if not rects:
        sys.exit(f"congestion map: no guide in {guides}")
    # The gcell is the smallest guide's side
    gcell = min(min(x1 - x0, y1 - y0) for _, x0, y0, x1, y1 in rects if x1 > x0 and y1 > y0)
    columns = (die[2] - die[0]) // gcell + 1
    rows = (die[3] - die[1]) // gcell + 1
    demand = {layer: [[0] * columns for _ in range(rows)] for layer in PITCH}
    for layer, x0, y0, x1, y1 in rects:
        if layer not in demand:
            continue
        c0, c1 = (x0 - die[0]) // gcell, (x1 - die[0] - 1) // gcell
        r0, r1 = (y0 - die[1]) // gcell, (y1 - die[1] - 1) // gcell
        if c0 == c1 and r0 == r1:
            continue
        for r in range(r0, r1 + 1):
            for c in range(c0, c1 + 1):
                demand[layer][r][c] += 1
    size = gcell / units
    capacity = {layer: size / pitch for layer, pitch in PITCH.items()}
    in_macro = [[False] * columns for _ in range(rows)]
    for x0, y0, x1, y1 in macros:
        for r in range(max(0, (y0 - die[1]) // gcell), min(rows, (y1 - die[1]) // gcell)):
            for c in range(max(0, (x0 - die[0]) // gcell), min(columns, (x1 - die[0]) // gcell)):
                in_macro[r][c] = True
    pixels = []
    worst = 0.0
    for r in reversed(range(rows)):
        for c in range(columns):
            if in_macro[r][c]:
                pixels.append((90, 90, 90))
                continue
            horizontal = sum(demand[layer][r][c] for layer in HORIZONTAL) / sum(capacity[layer] for layer in HORIZONTAL)
            vertical = sum(demand[layer][r][c] for layer in VERTICAL) / sum(capacity[layer] for layer in VERTICAL)
            use = max(horizontal, vertical)
            worst = max(worst, use)
            pixels.append(colour(use))
    # Each gcell is drawn as a square of SCALE pixels
    scale = 3
    scaled = []
    for r in range(rows):
        line = [pixel for pixel in pixels[r * columns:(r + 1) * columns] for _ in range(scale)]
        scaled.extend(line * scale)
    write_png(out, scaled, columns * scale, rows * scale)
    print(f"congestion map: {columns} x {rows} gcells of {size:.2f} um, worst gcell use {100 * worst:.0f}%, wrote {out}")
    if len(sys.argv) == 6:
        x_from, x_to = (float(value) * units for value in sys.argv[4:6])
        c0, c1 = int((x_from - die[0]) // gcell), int((x_to - die[0]) // gcell)
        tracks = sum((x_to - x_from) / units / PITCH[layer] for layer in VERTICAL)
        crossings = []
        for r in range(rows):
            crossings.append(sum(demand[layer][r][c] for layer in VERTICAL for c in range(c0, c1)))
        peak = max(crossings)
        row = crossings.index(peak)
        print(f"congestion map: channel {x_from / units:.1f} to {x_to / units:.1f} um has {tracks:.0f} met2 and met4 tracks; "
              f"the busiest cut, at y {row * size + die[1] / units:.0f} um, crosses {peak} routes ({100 * peak / tracks:.0f}%)")
        for r in range(0, rows, max(1, rows // 20)):
            print(f"congestion map: cut at y {r * size + die[1] / units:7.1f} um: {crossings[r]:4d} routes "
                  f"({100 * crossings[r] / tracks:3.0f}%)")


if __name__ == "__main__":
    main()
