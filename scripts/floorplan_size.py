#!/usr/bin/env python3
"""Derives the partition and top die sizes from the synthesized cell areas.

Each partition's core holds its cells and macros at its starting utilization. All partitions
share one height, and the top around them is a 3:1 rectangle with channels of 12 um to the south,
6 um to the north, 8 um to the west, 4 um to the east and 6 um between partitions.
"""
import argparse
import math
import re

MARGIN = 1.08          # core to die edge of a partition, four rows
ROW_PAIR = 0.54        # heights step by two rows
SITE_STEP = 0.432      # widths step by eight sites, a whole number of M5 tracks
SOUTH, NORTH, WEST, EAST, GAP = 12.0, 6.0, 8.0, 4.0, 6.0
SLICES = 4
TRACK_X, TRACK_Y = 0.432, 2.16   # partition origins on sites, rows and the M4 and M5 tracks


def cell_areas(report, lef_dir):
    """Standard-cell and macro area of a synthesis report, the macros by their LEF outline."""
    cells = macros = 0.0
    for line in open(report):
        fields = line.split()
        if len(fields) != 3 or not fields[0].isdigit() or fields[2] == "cells":
            continue
        try:
            count, area = int(fields[0]), float(fields[1])
        except ValueError:
            continue
        name = fields[2]
        if "_ASAP7_75t_" in name:
            cells += area
        else:
            lef = open(f"{lef_dir}/{name}.lef").read()
            width, height = map(float, re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", lef).groups())
            macros += count * width * height
    return cells, macros


def snap(value, step):
    return math.ceil(value / step - 1e-9) * step


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("--slice", required=True, help="cell usage report of the slice")
parser.add_argument("--remap", required=True, help="cell usage report of the remap")
parser.add_argument("--lef-dir", required=True, help="folder of the macro LEFs")
parser.add_argument("--slice-utilization", type=float, default=53.0)
parser.add_argument("--remap-utilization", type=float, default=55.0)
args = parser.parse_args()

slice_cells, slice_macros = cell_areas(args.slice, args.lef_dir)
remap_cells, remap_macros = cell_areas(args.remap, args.lef_dir)
slice_core = (slice_cells + slice_macros) / (args.slice_utilization / 100)
remap_core = (remap_cells + remap_macros) / (args.remap_utilization / 100)

# With each die w = a / h + 2 m and the top's width three times its height, the core height h
# solves 3 h^2 + b h - (sum of the core areas) = 0
linear = 3 * (2 * MARGIN + SOUTH + NORTH) - WEST - EAST - SLICES * GAP - (1 + SLICES) * 2 * MARGIN
total = remap_core + SLICES * slice_core
core_height = (-linear + math.sqrt(linear ** 2 + 12 * total)) / 6

die_height = snap(core_height + 2 * MARGIN, ROW_PAIR)
core_height = die_height - 2 * MARGIN
slice_width = snap(slice_core / core_height + 2 * MARGIN, SITE_STEP)
remap_width = snap(remap_core / core_height + 2 * MARGIN, SITE_STEP)
# Partition origins snap outward onto the track grid, which widens the channels a little
remap_x = snap(WEST, TRACK_X)
slice_x = snap(remap_x + remap_width + GAP, TRACK_X)
pitch = snap(slice_width + GAP, TRACK_X)
bottom = snap(SOUTH, TRACK_Y)
top_width = snap(slice_x + (SLICES - 1) * pitch + slice_width + EAST, 0.054)
top_height = snap(bottom + die_height + NORTH, ROW_PAIR)

print(f"slice cells {slice_cells:.1f} um2, macros {slice_macros:.1f} um2, core {slice_core:.1f} um2")
print(f"remap cells {remap_cells:.1f} um2, macros {remap_macros:.1f} um2, core {remap_core:.1f} um2")
for name, width, cells, macros in (("hzc_slice", slice_width, slice_cells, slice_macros),
                                   ("hzc_remap", remap_width, remap_cells, remap_macros)):
    core = (width - 2 * MARGIN) * core_height
    print(f"{name}: DIE_AREA = 0 0 {width:.3f} {die_height:.3f}  "
          f"CORE_AREA = {MARGIN} {MARGIN} {width - MARGIN:.3f} {die_height - MARGIN:.3f}  "
          f"utilization {100 * (cells + macros) / core:.1f}%")
print(f"hzc_top: DIE_AREA = 0 0 {top_width:.3f} {top_height:.3f}  aspect {top_width / top_height:.3f}  "
      f"remap at {remap_x:.3f} {bottom:.3f}, slices from {slice_x:.3f} at a pitch of {pitch:.3f}")
