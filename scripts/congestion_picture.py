#!/usr/bin/env python3
"""Congestion map of a global route: route guides per gcell over the tracks they may use."""

import argparse
import re
import struct
import zlib

import numpy as np

# Track pitch (um) and preferred direction of the signal layers
LAYERS = {
    "M2": (0.036, "H"),
    "M3": (0.036, "V"),
    "M4": (0.048, "H"),
    "M5": (0.048, "V"),
    "M6": (0.064, "H"),
    "M7": (0.064, "V"),
}


def read_def(path):
    """Die box, database units and macro placements."""
    units, die, components = 1000, None, []
    text = open(path).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    numbers = [int(n) for n in re.findall(r"-?\d+", re.search(r"DIEAREA([^;]*);", text).group(1))]
    die = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
    section = text[text.index("COMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"-\s+(\S+)\s+(\S+).*?(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)", section):
        components.append((match.group(2), int(match.group(3)), int(match.group(4)), match.group(5)))
    return units, die, components


def macro_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        for match in re.finditer(r"MACRO\s+(\S+).*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", open(path).read(), re.S):
            sizes[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return sizes


def read_guides(path):
    """Rectangles of every net by layer, in database units."""
    nets, rects = [], []
    for line in open(path):
        words = line.split()
        if len(words) == 5 and words[4] in LAYERS:
            rects.append((len(nets) - 1, *map(int, words[:4]), words[4]))
        elif len(words) == 1 and words[0] not in "()":
            nets.append(words[0])
    return rects


def colour(value):
    """Blue through green and yellow to red at full use, white above it."""
    stops = np.array([[0.0, 20, 20, 60], [0.4, 30, 90, 200], [0.7, 40, 200, 80],
                      [0.9, 240, 220, 40], [1.0, 230, 40, 30], [1.3, 255, 255, 255]])
    value = np.clip(value, 0.0, stops[-1, 0])
    return np.stack([np.interp(value, stops[:, 0], stops[:, channel]) for channel in (1, 2, 3)], axis=-1)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].astype(np.uint8).tobytes() for row in range(height))
    chunk = lambda kind, data: (struct.pack(">I", len(data)) + kind + data
                                + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 6)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("guide")
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the macros' sizes")
    parser.add_argument("--adjust", action="append", default=[], help="LAYER=SHARE of tracks held back")
    parser.add_argument("--pixels", type=int, default=4, help="pixels per gcell")
    args = parser.parse_args()

    units, die, components = read_def(args.def_file)
    rects = read_guides(args.guide)
    adjust = {item.split("=")[0]: float(item.split("=")[1]) for item in args.adjust}

    # The gcell is the smallest guide extent
    gcell = min(min(x1 - x0, y1 - y0) for _, x0, y0, x1, y1, _ in rects)
    columns = -(-(die[2] - die[0]) // gcell)
    rows = -(-(die[3] - die[1]) // gcell)
    usage = {layer: np.zeros((rows, columns)) for layer in LAYERS}
    # A guide takes a track only where it runs along its layer; single gcells are pin access
    for _, x0, y0, x1, y1, layer in rects:
        along = (x1 - x0) if LAYERS[layer][1] == "H" else (y1 - y0)
        if along > gcell:
            usage[layer][(y0 - die[1]) // gcell:-(-(y1 - die[1]) // gcell),
                         (x0 - die[0]) // gcell:-(-(x1 - die[0]) // gcell)] += 1

    ratio = np.zeros((rows, columns))
    for layer, (pitch, _) in LAYERS.items():
        capacity = gcell / units / pitch * (1.0 - adjust.get(layer, 0.0))
        ratio = np.maximum(ratio, usage[layer] / capacity)

    image = colour(ratio)[::-1].repeat(args.pixels, axis=0).repeat(args.pixels, axis=1)
    sizes = macro_sizes(args.lef)
    scale = args.pixels / gcell
    for master, x, y, orientation in components:
        if master not in sizes:
            continue
        width, height = (round(size * units) for size in sizes[master])
        if orientation in ("R90", "R270", "MXR90", "MYR90"):
            width, height = height, width
        left, right = int((x - die[0]) * scale), int((x + width - die[0]) * scale)
        top = image.shape[0] - int((y + height - die[1]) * scale)
        bottom = image.shape[0] - int((y - die[1]) * scale)
        image[top:bottom, left:right] = image[top:bottom, left:right] * 0.5 + 60
        image[top:bottom, [left, right - 1]] = 200
        image[[top, bottom - 1], left:right] = 200
    write_png(args.png, image)

    over = ratio > 1.0
    print(f"congestion: {columns} x {rows} gcells of {gcell / units:.3f} um, "
          f"{int(over.sum())} over capacity, highest {ratio.max():.2f}")


if __name__ == "__main__":
    main()
