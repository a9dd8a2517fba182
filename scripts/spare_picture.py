#!/usr/bin/env python3
"""Picture of a level with its spare cell groups and the distance that each one covers."""

import argparse
import os
import struct
import sys
import zlib

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_report import (SPARE_NAME, Unreadable, centre, group_centre, place, read_def,  # noqa: E402
                          read_lefs, read_plan)

# Die outline black, macros grey, logic dark grey or magenta where no group is near enough, spare
# cells red, spares that an ECO uses green with a cross, and each group's centre and Manhattan reach
# blue. Fill, decap and taps are not drawn.
WHITE = (255, 255, 255)
BLACK = (0, 0, 0)
GREY = (185, 185, 185)
DARK = (70, 70, 70)
RED = (225, 0, 0)
MAGENTA = (230, 0, 230)
BLUE = (0, 90, 230)
GREEN = (0, 170, 60)


class Canvas:
    """An RGB image in memory; y grows downwards, as in the PNG."""

    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(bytes(WHITE) * (width * height))

    def dot(self, x, y, colour):
        if 0 <= x < self.width and 0 <= y < self.height:
            start = (y * self.width + x) * 3
            self.pixels[start:start + 3] = bytes(colour)

    def box(self, x0, y0, x1, y1, colour):
        """Filled box with corners (x0, y0) and (x1, y1), both included."""
        x0, x1 = max(0, min(x0, x1)), min(self.width - 1, max(x0, x1))
        y0, y1 = max(0, min(y0, y1)), min(self.height - 1, max(y0, y1))
        if x0 > x1 or y0 > y1:
            return
        run = bytes(colour) * (x1 - x0 + 1)
        for y in range(y0, y1 + 1):
            start = (y * self.width + x0) * 3
            self.pixels[start:start + len(run)] = run

    def diamond(self, x, y, radius, colour):
        """Outline of the points at Manhattan distance radius from (x, y)."""
        for step in range(-radius, radius + 1):
            rise = radius - abs(step)
            self.dot(x + step, y + rise, colour)
            self.dot(x + step, y - rise, colour)

    def write_png(self, path):
        rows = b"".join(b"\x00" + bytes(self.pixels[y * self.width * 3:(y + 1) * self.width * 3])
                        for y in range(self.height))

        def chunk(kind, data):
            return (struct.pack(">I", len(data)) + kind + data
                    + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF))

        header = struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)  # 8-bit RGB
        with open(path, "wb") as file:
            file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9))
                       + chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF of the level")
    parser.add_argument("--lef", nargs="+", required=True, help="technology, cell, macro and partition LEFs")
    parser.add_argument("--groups", required=True, help="group list that detailed placement writes (spare_groups.tsv)")
    parser.add_argument("--distance", type=float, required=True, help="distance each group covers, um")
    parser.add_argument("--out", required=True, help="PNG to write")
    parser.add_argument("--size", type=int, default=900, help="pixels along the die's longer side")
    parser.add_argument("--patch", help="an ECO's patch table, whose spares are drawn as used")
    args = parser.parse_args()

    try:
        masters = read_lefs(args.lef)
        plan = read_plan(args.groups)
        layout = read_def(args.def_path, nets=False)
        place(layout, masters, args.def_path)
        used = set()
        if args.patch:
            with open(args.patch) as table:
                for line in table:
                    fields = line.rstrip("\n").split("\t")
                    if line.startswith("#") or fields[0] == "instance":
                        continue
                    if len(fields) != 4:
                        raise Unreadable(f"{args.patch}: unparsed line {line.rstrip()!r}")
                    if fields[0].startswith("spare_"):
                        used.add(fields[0])
    except (Unreadable, OSError, UnicodeDecodeError, ValueError) as error:
        print(f"spare picture: input not read: {error}")
        return 1

    # Die in um, and the scale that puts its longer side on --size pixels
    dbu = layout["dbu"]
    corners = [(x / dbu, y / dbu) for x, y in layout["die"]]
    if len(corners) == 2:
        (x0, y0), (x1, y1) = corners
        corners = [(x0, y0), (x1, y0), (x1, y1), (x0, y1)]
    left, bottom = min(x for x, _ in corners), min(y for _, y in corners)
    width_um, height_um = max(x for x, _ in corners) - left, max(y for _, y in corners) - bottom
    scale = (args.size - 1) / max(width_um, height_um)
    canvas = Canvas(round(width_um * scale) + 1, round(height_um * scale) + 1)

    def pixel(x, y):
        return round((x - left) * scale), canvas.height - 1 - round((y - bottom) * scale)

    def draw(box, colour):
        canvas.box(*pixel(box[0], box[1]), *pixel(box[2], box[3]), colour)

    # Groups by the names of their cells, as the report takes them
    components = layout["components"].items()
    groups = {}
    for name, component in components:
        match = SPARE_NAME.match(name)
        if component["spare"] and match and "box" in component:
            groups.setdefault(match.group(1), []).append(component["box"])
    centres = {group: group_centre(boxes) for group, boxes in groups.items()}

    def covered(box):
        x, y = centre(box)
        return any(abs(x - gx) + abs(y - gy) <= args.distance for gx, gy in centres.values())

    for name, component in components:
        if "box" in component and component["kind"] == "macro":
            draw(component["box"], GREY)
    uncovered = 0
    for name, component in components:
        if "box" in component and component["kind"] == "logic" and not component["spare"]:
            if covered(component["box"]):
                draw(component["box"], DARK)
            else:
                draw(component["box"], MAGENTA)
                uncovered += 1
    radius = round(args.distance * scale)
    for x, y in centres.values():
        canvas.diamond(*pixel(x, y), radius, BLUE)
    for name, component in components:
        if component["spare"] and "box" in component:
            draw(component["box"], GREEN if name in used else RED)
    for name in sorted(used):
        if name not in layout["components"] or "box" not in layout["components"][name]:
            print(f"spare picture: input not read: used spare {name} is not placed in the DEF")
            return 1
        x, y = pixel(*centre(layout["components"][name]["box"]))
        canvas.box(x - 4, y, x + 4, y, GREEN)
        canvas.box(x, y - 4, x, y + 4, GREEN)
    for x, y in centres.values():
        x, y = pixel(x, y)
        canvas.box(x - 3, y, x + 3, y, BLUE)
        canvas.box(x, y - 3, x, y + 3, BLUE)

    for (xa, ya), (xb, yb) in zip(corners, corners[1:] + corners[:1]):
        canvas.box(*pixel(xa, ya), *pixel(xb, yb), BLACK)

    for group in sorted(set(plan) - set(groups)):
        print(f"spare picture: note: group {group} of the plan is not in the DEF")
    for group in sorted(set(groups) - set(plan)):
        print(f"spare picture: note: group {group} is in the DEF, not in the plan")
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    canvas.write_png(args.out)
    print(f"spare picture: wrote {args.out}, {canvas.width} x {canvas.height} pixels, {len(groups)} groups, "
          f"diamonds of {args.distance:g} um, {uncovered} logic cells outside every diamond"
          + (f", {len(used)} spares used" if args.patch else ""))
    return 0


if __name__ == "__main__":
    sys.exit(main())
