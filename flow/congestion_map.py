#!/usr/bin/env python3
# Congestion map of a global route
#
#   python3 flow/congestion_map.py GUIDES DEF OUT.png [X0 X1]
#
# Use is counted as the global router counts it: a guide runs along its layer's direction and takes tracks on each
# gcell edge that it crosses that way, none where it stays inside one gcell or crosses the other way (a via or a
# turn). A net under a non-default rule takes its rule's width and spacing over the layer's pitch, rounded up, on
# each edge (two tracks for the clock trees' rules), and any other net one. A gcell's use is the larger of its
# east edge's demand over the met1 and met3 tracks and its north edge's demand over the met2 and met4 tracks, with
# no track taken off for the power straps or the router's layer adjustments; it is drawn from black through blue,
# green and yellow to red at full use, with the macros grey. X0 and X1 (um) bound a channel whose horizontal cuts
# are counted: the routes that cross each gcell row's north edge between them.
import math
import re
import struct
import sys
import zlib

PITCH = {"met1": 0.34, "met2": 0.46, "met3": 0.68, "met4": 0.92}
HORIZONTAL = ("met1", "met3")
VERTICAL = ("met2", "met4")


def read_guides(path):
    """Yield (net, layer, x0, y0, x1, y1) in database units."""
    pattern = re.compile(r"^(-?\d+) (-?\d+) (-?\d+) (-?\d+) (\S+)$")
    net = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            text = line.strip()
            if not text or text in ("(", ")"):
                continue
            match = pattern.match(text)
            if match:
                if net is None:
                    sys.exit(f"congestion map: {path}:{number}: a guide before any net")
                x0, y0, x1, y1 = (int(value) for value in match.groups()[:4])
                yield net, match.group(5), x0, y0, x1, y1
            elif " " in text:
                sys.exit(f"congestion map: {path}:{number}: an unparsed line: {text}")
            else:
                net = text


def read_rules(text, units):
    """Tracks that each net under a non-default rule takes on each routing layer."""
    tracks = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", text, re.S | re.M)
    rules = {}
    if section:
        for name, body in re.findall(r"^\s*- (\S+)(.*?);\s*$", section.group(1), re.S | re.M):
            layers = {}
            for layer, width, spacing in re.findall(r"\+ LAYER (\S+) WIDTH (\d+) SPACING (\d+)", body):
                if layer in PITCH:
                    layers[layer] = max(1, math.ceil((int(width) + int(spacing)) / units / PITCH[layer] - 1e-6))
            rules[name] = layers
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if nets is None:
        sys.exit("congestion map: the DEF has no NETS section")
    for statement in re.split(r"^\s*- ", nets.group(1), flags=re.M):
        match = re.search(r"\+ NONDEFAULTRULE (\S+)", statement)
        if match:
            if match.group(1) not in rules:
                sys.exit(f"congestion map: rule {match.group(1)} is not in the DEF's NONDEFAULTRULES")
            tracks[statement.split(None, 1)[0].replace("\\", "")] = rules[match.group(1)]
    return tracks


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
    return units, die, macros, read_rules(text, units)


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
    units, die, macros, rule_tracks = read_def(def_path)
    rects = list(read_guides(guides))
    if not rects:
        sys.exit(f"congestion map: no guide in {guides}")
    # The gcell is the smallest guide's side
    gcell = min(min(x1 - x0, y1 - y0) for _, _, x0, y0, x1, y1 in rects if x1 > x0 and y1 > y0)
    columns = (die[2] - die[0]) // gcell + 1
    rows = (die[3] - die[1]) // gcell + 1
    # demand[layer][r][c] is the use of gcell (r, c)'s east edge on a horizontal layer, its north edge on a vertical one
    demand = {layer: [[0] * columns for _ in range(rows)] for layer in PITCH}
    wide = 0
    for net, layer, x0, y0, x1, y1 in rects:
        if layer not in demand:
            continue
        tracks = rule_tracks.get(net, {}).get(layer, 1)
        wide += tracks > 1
        c0, c1 = (x0 - die[0]) // gcell, (x1 - die[0] - 1) // gcell
        r0, r1 = (y0 - die[1]) // gcell, (y1 - die[1] - 1) // gcell
        if layer in HORIZONTAL:
            for r in range(r0, r1 + 1):
                for c in range(c0, c1):
                    demand[layer][r][c] += tracks
        else:
            for c in range(c0, c1 + 1):
                for r in range(r0, r1):
                    demand[layer][r][c] += tracks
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
    print(f"congestion map: {columns} x {rows} gcells of {size:.2f} um, {wide} guides of {len(rule_tracks)} nets under "
          f"non-default rules, worst gcell edge use {100 * worst:.0f}%, wrote {out}")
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
