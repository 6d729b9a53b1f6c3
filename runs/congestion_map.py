#!/usr/bin/env python3
"""Figures and a picture of the open router's congestion map, for the run records: the gcells at 90% and
100% of their capacity, over the whole core and in named boxes, and a PNG with the macros outlined.

    QT_QPA_PLATFORM=offscreen CONGESTION_DEF=3_cts.def CONGESTION_CSV=map.csv FLOW_GRADE=wide \\
        openroad -gui flow/congestion.tcl
    python3 runs/congestion_map.py --csv map.csv --def 3_cts.def --lef ... --png map.png [--box NAME=X0,Y0,X1,Y1]
"""
import argparse
import struct
import sys
import zlib
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "checks"))
import design_files  # noqa: E402

SCALE = 3                       # pixels a gcell


def colour(value):
    if value >= 100:
        return (255, 0, 255)
    share = min(value, 100) / 100
    if share < 0.5:
        return (int(102 * share), int(510 * share), int(255 * (1 - 2 * share)))
    return (255, int(255 * (2 - 2 * share)), 0)


def write_png(path, image):
    height, width, _ = image.shape
    raw = b"".join(b"\x00" + image[row].tobytes() for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    Path(path).write_bytes(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                           + chunk(b"IDAT", zlib.compress(raw, 9)) + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__.strip().splitlines()[0])
    parser.add_argument("--csv", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--png")
    parser.add_argument("--box", action="append", default=[], metavar="NAME=X0,Y0,X1,Y1")
    args = parser.parse_args()

    rows = [line.split(",") for line in Path(args.csv).read_text().splitlines()[1:]]
    if not rows:
        sys.exit(f"{args.csv} holds no gcell")
    cells = numpy.array([[float(value) for value in row] for row in rows])
    size = cells[0, 2] - cells[0, 0]
    columns, lines = round(cells[:, 2].max() / size), round(cells[:, 3].max() / size)
    grid = numpy.zeros((lines, columns))
    for x0, y0, _, _, value in cells:
        grid[round(y0 / size), round(x0 / size)] = value

    print(f"gcells of {size:g} um: {(grid >= 100).sum()} at 100%, {(grid >= 90).sum()} at 90% or more, "
          f"highest {grid.max():.1f}%")
    for text in args.box:
        name, box = text.split("=")
        x0, y0, x1, y1 = (float(value) for value in box.split(","))
        part = grid[int(y0 / size):int(y1 / size), int(x0 / size):int(x1 / size)]
        print(f"{name}: {(part >= 90).sum()} gcells at 90% or more, mean {part.mean():.1f}%, "
              f"highest {part.max():.1f}%")

    if args.png:
        library = design_files.read_lefs(args.lef)
        design = design_files.read_def(args.def_file)
        image = numpy.zeros((lines * SCALE, columns * SCALE, 3), dtype=numpy.uint8)
        for line in range(lines):
            for column in range(columns):
                image[(lines - 1 - line) * SCALE:(lines - line) * SCALE,
                      column * SCALE:(column + 1) * SCALE] = colour(grid[line, column])
        # Macro outlines in white.
        for component in design.components.values():
            macro = library.macro(component.master)
            if not macro.is_block:
                continue
            x0, y0, x1, y1 = (round(value / design.units / size * SCALE)
                              for value in design_files.placed_box(component, macro, design.units))
            top, bottom = lines * SCALE - 1 - y1, lines * SCALE - 1 - y0
            image[max(top, 0):bottom + 1, [x0, min(x1, columns * SCALE - 1)]] = 255
            image[[max(top, 0), bottom], x0:x1 + 1] = 255
        write_png(args.png, image)


if __name__ == "__main__":
    main()
