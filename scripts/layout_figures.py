#!/usr/bin/env python3
"""Utilization, top channels and Vt share of each level's final layout."""
import argparse
import collections
import os
import re
import sys

STARTING_UTILIZATION = {"hzc_slice": 53.0, "hzc_remap": 55.0}
PLANNED_CHANNELS = {"west": 8.0, "east": 4.0, "south": 12.0, "north": 6.0, "between": 6.0}
PLANNED_TWO_ROWS = {"west": 8.0, "between": 6.0, "east": 4.0, "north": 6.0, "spine": 10.0, "south": 6.0}
WIDTH_STEP = 0.432
VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|R|SL)$")
SWAPPED = {"E", "W", "FE", "FW"}
DEF_SECTIONS = {"PROPERTYDEFINITIONS", "VIAS", "NONDEFAULTRULES", "REGIONS", "COMPONENTS", "PINS",
                "PINPROPERTIES", "BLOCKAGES", "SLOTS", "FILLS", "SPECIALNETS", "NETS", "SCANCHAINS",
                "GROUPS", "STYLES"}
DEF_IGNORED = {"VERSION", "DIVIDERCHAR", "BUSBITCHARS", "TECHNOLOGY", "HISTORY", "TRACKS",
               "GCELLGRID", "COMPONENTMASKSHIFT"}
COMPONENT_OPTIONS = {"SOURCE", "WEIGHT", "REGION", "HALO", "ROUTEHALO", "EEQMASTER", "PROPERTY",
                     "MASKSHIFT", "GENERATE", "FOREIGN"}


class Unreadable(Exception):
    pass


def shown(path):
    relative = os.path.relpath(path)
    return path if relative.startswith("..") else relative


def read_lefs(paths):
    masters = {}
    sites = {}
    for path in paths:
        if not os.path.isfile(path):
            raise Unreadable(f"missing LEF {path}")
        text = open(path).read()
        lines = [line.strip() for line in text.splitlines() if line.strip()]
        if not lines or lines[-1] != "END LIBRARY":
            raise Unreadable(f"{path} does not end with END LIBRARY")
        found = 0
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            name, body = match.groups()
            head = re.split(r"^\s*(?:PIN|OBS)\b", body, maxsplit=1, flags=re.M)[0]
            kind = re.search(r"^\s*CLASS\s+([^;]+);", head, re.M)
            size = re.search(r"^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", head, re.M)
            if not kind or not size:
                raise Unreadable(f"{path}: macro {name} lacks CLASS or SIZE")
            entry = (" ".join(kind.group(1).split()), float(size.group(1)), float(size.group(2)))
            if masters.get(name, entry) != entry:
                raise Unreadable(f"{path}: macro {name} differs from an earlier definition")
            masters[name] = entry
            found += 1
        for match in re.finditer(r"^\s*SITE\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            if not size:
                raise Unreadable(f"{path}: site {match.group(1)} lacks SIZE")
            sites[match.group(1)] = (float(size.group(1)), float(size.group(2)))
            found += 1
        if not found and not re.search(r"^\s*LAYER\s+\S+\s*$", text, re.M):
            raise Unreadable(f"{path} defines no macro, site or layer")
    return masters, sites


def parse_component(text, path):
    groups = [group.split() for group in " ".join(text.split()).rstrip(" ;").split(" + ")]
    head = groups[0]
    if len(head) != 3 or head[0] != "-":
        raise Unreadable(f"{path}: unparsed component '{text.strip()[:80]}'")
    component = {"name": head[1], "master": head[2], "status": None}
    for group in groups[1:]:
        keyword = group[0]
        if keyword in ("PLACED", "FIXED", "COVER"):
            if len(group) != 6 or group[1] != "(" or group[4] != ")":
                raise Unreadable(f"{path}: unparsed placement of {head[1]}")
            component.update(status=keyword, x=int(group[2]), y=int(group[3]), orient=group[5])
        elif keyword == "UNPLACED":
            component["status"] = keyword
        elif keyword not in COMPONENT_OPTIONS:
            raise Unreadable(f"{path}: unknown option + {keyword} of {head[1]}")
    return component


def read_def(path):
    if not os.path.isfile(path):
        raise Unreadable(f"missing DEF {path}")
    layout = {"design": None, "dbu": None, "die": None, "rows": [], "components": []}
    declared = None
    section = None
    statement = ""
    ended = False
    with open(path) as file:
        for line in file:
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if section:
                if words[0] == "END" and words[1:] == [section]:
                    section = None
                elif section == "COMPONENTS":
                    statement += " " + line
                    if line.rstrip().endswith(";"):
                        layout["components"].append(parse_component(statement, path))
                        statement = ""
                continue
            if ended:
                raise Unreadable(f"{path}: text after END DESIGN")
            if not statement and words[0] in DEF_SECTIONS:
                section = words[0]
                if section == "COMPONENTS":
                    declared = int(words[1])
                continue
            if not statement and words == ["END", "DESIGN"]:
                ended = True
                continue
            statement += " " + line
            if not line.rstrip().endswith(";"):
                continue
            words = statement.replace(";", " ").split()
            statement = ""
            keyword = words[0]
            if keyword == "DESIGN":
                layout["design"] = words[1]
            elif keyword == "UNITS" and words[1:3] == ["DISTANCE", "MICRONS"]:
                layout["dbu"] = int(words[3])
            elif keyword == "DIEAREA":
                points = [int(word) for word in words[1:] if word not in "()"]
                xs, ys = points[0::2], points[1::2]
                layout["die"] = (min(xs), min(ys), max(xs), max(ys))
            elif keyword == "ROW":
                row = {"site": words[2], "x": int(words[3]), "y": int(words[4]), "orient": words[5],
                       "along": 1, "across": 1, "step": None}
                if "DO" in words:
                    index = words.index("DO")
                    row["along"], row["across"] = int(words[index + 1]), int(words[index + 3])
                if "STEP" in words:
                    index = words.index("STEP")
                    row["step"] = (int(words[index + 1]), int(words[index + 2]))
                layout["rows"].append(row)
            elif keyword not in DEF_IGNORED:
                raise Unreadable(f"{path}: unknown statement {keyword}")
    if not ended:
        raise Unreadable(f"{path} ends before END DESIGN")
    for key in ("design", "dbu", "die"):
        if layout[key] is None:
            raise Unreadable(f"{path} has no {key.upper()}")
    if declared is None or declared != len(layout["components"]):
        raise Unreadable(f"{path}: COMPONENTS declares {declared}, {len(layout['components'])} read")
    if not layout["rows"]:
        raise Unreadable(f"{path} has no rows")
    return layout


def read_cells(path, level):
    """Standard-cell area and macro counts of the synthesis cell list."""
    if not os.path.isfile(path):
        raise Unreadable(f"missing cell list {path}")
    heading = total = chip = None
    count = 0
    area = 0.0
    cell_area = 0.0
    macros = collections.Counter()
    for number, line in enumerate(open(path), 1):
        text = line.strip()
        if not text or re.fullmatch(r"\d+\s+- port(s| bits)", text):
            continue
        if match := re.fullmatch(r"=== (\S+) ===", text):
            heading = match.group(1)
        elif match := re.fullmatch(r"(\d+)\s+([\d.]+)\s+cells", text):
            total = (int(match.group(1)), float(match.group(2)))
        elif match := re.fullmatch(r"(\d+)\s+([\d.]+)\s+(\S+)", text):
            count += int(match.group(1))
            area += float(match.group(2))
            if VT_SUFFIX.search(match.group(3)):
                cell_area += float(match.group(2))
            else:
                macros[match.group(3)] += int(match.group(1))
        elif match := re.fullmatch(r"Chip area for module '\\?(\S+)': ([\d.]+)", text):
            chip = float(match.group(2))
        elif not text.startswith("of which used for sequential elements:"):
            raise Unreadable(f"{path}:{number}: unparsed line '{text}'")
    if heading != level or total is None or chip is None:
        raise Unreadable(f"{path} lacks the heading of {level}, its cell total or its chip area")
    if count != total[0] or abs(area - total[1]) > 0.01 + 0.0005 * count:
        raise Unreadable(f"{path}: cell lines sum to {count} cells and {area:.3f} um2, not {total[0]} "
                         f"and {total[1]:.3f}")
    return cell_area, macros


def core_of(layout, sites, path):
    """Bounding box of the rows, as the floorplan sets the core."""
    dbu = layout["dbu"]
    boxes = []
    for row in layout["rows"]:
        if row["site"] not in sites:
            raise Unreadable(f"{path}: site {row['site']} is in no LEF")
        width, height = (round(size * dbu) for size in sites[row["site"]])
        if row["orient"] in SWAPPED:
            width, height = height, width
        step_x, step_y = row["step"] or (width, height)
        boxes.append((row["x"], row["y"], row["x"] + (row["along"] - 1) * step_x + width,
                      row["y"] + (row["across"] - 1) * step_y + height))
    return (min(box[0] for box in boxes), min(box[1] for box in boxes),
            max(box[2] for box in boxes), max(box[3] for box in boxes))


def measure(layout, masters, path):
    """Areas by kind, Vt counts and the placed boxes of the blocks, in um."""
    dbu = layout["dbu"]
    areas = collections.Counter()
    vt = collections.Counter()
    blocks = []
    for component in layout["components"]:
        master = component["master"]
        if master not in masters:
            raise Unreadable(f"{path}: master {master} of {component['name']} is in no LEF")
        if component["status"] not in ("PLACED", "FIXED", "COVER"):
            raise Unreadable(f"{path}: {component['name']} is not placed")
        kind, width, height = masters[master]
        area = width * height
        if kind == "BLOCK":
            areas["macro"] += area
            if component["orient"] in SWAPPED:
                width, height = height, width
            x, y = component["x"] / dbu, component["y"] / dbu
            blocks.append({"name": component["name"], "master": master,
                           "box": (x, y, x + width, y + height)})
            continue
        match = VT_SUFFIX.search(master)
        if not match:
            raise Unreadable(f"{path}: {master} is neither a block nor a cell of one of the three Vt")
        if component["name"].startswith("spare_g"):
            areas["spare"] += area
            vt["spare"] += 1
        elif kind == "CORE WELLTAP" or kind.startswith("ENDCAP"):
            areas["tap"] += area
        elif kind == "CORE SPACER":
            areas["decap" if master.startswith("DECAP") else "fill"] += area
        elif kind in ("CORE", "CORE TIEHIGH", "CORE TIELOW"):
            areas["cell"] += area
            vt[match.group(1)] += 1
        else:
            raise Unreadable(f"{path}: {master} has the unexpected class {kind}")
    return areas, vt, blocks


def channels(layout, partitions):
    """Free width on each side of every partition, to its neighbour or to the die edge."""
    die = tuple(value / layout["dbu"] for value in layout["die"])
    found = {}
    for block in partitions:
        x0, y0, x1, y1 = block["box"]
        sides = {"west": (x0 - die[0], None), "east": (die[2] - x1, None),
                 "south": (y0 - die[1], None), "north": (die[3] - y1, None)}
        for other in partitions:
            if other is block:
                continue
            a0, b0, a1, b1 = other["box"]
            if a0 < x1 and a1 > x0 and b0 < y1 and b1 > y0:
                raise Unreadable(f"{block['name']} overlaps {other['name']}")
            if b0 < y1 and b1 > y0:
                if a1 <= x0 and x0 - a1 < sides["west"][0]:
                    sides["west"] = (x0 - a1, other)
                if a0 >= x1 and a0 - x1 < sides["east"][0]:
                    sides["east"] = (a0 - x1, other)
            if a0 < x1 and a1 > x0:
                if b1 <= y0 and y0 - b1 < sides["south"][0]:
                    sides["south"] = (y0 - b1, other)
                if b0 >= y1 and b0 - y1 < sides["north"][0]:
                    sides["north"] = (b0 - y1, other)
        for side, (width, other) in sides.items():
            if other is None:
                order = ("west", "between", "east", "south", "north").index(side)
                found[(order, x0)] = (f"{side} of {block['name']}", width, PLANNED_CHANNELS[side])
            else:
                west, east = sorted((block, other), key=lambda entry: entry["box"][0])
                label = f"between {west['name']} and {east['name']}"
                found[(1, west["box"][0], east["box"][0])] = (label, width, PLANNED_CHANNELS["between"])
    return [found[key] for key in sorted(found)]


def rows_of(partitions):
    """Partitions grouped into rows of overlapping height, south row first."""
    rows = []
    for block in sorted(partitions, key=lambda entry: entry["box"][1]):
        if rows and block["box"][1] < max(other["box"][3] for other in rows[-1]):
            rows[-1].append(block)
        else:
            rows.append([block])
    return rows


def two_row_channels(layout, partitions):
    """Channels of a top whose partitions stand in two rows, named as the floorplan check names them,
    and the top's own logic region in the corner under the north row and west of the south row."""
    die = tuple(value / layout["dbu"] for value in layout["die"])
    south_row, north_row = rows_of(partitions)
    region = (die[0], die[1], min(block["box"][0] for block in south_row),
              min(block["box"][1] for block in north_row))

    def in_region(box):
        return (region[0] <= box[0] < box[2] <= region[2]) and (region[1] <= box[1] < box[3] <= region[3])

    found = {}
    for block in partitions:
        x0, y0, x1, y1 = block["box"]
        sides = {"west": (x0 - die[0], None, (die[0], y0, x0, y1)),
                 "east": (die[2] - x1, None, (x1, y0, die[2], y1)),
                 "south": (y0 - die[1], None, (x0, die[1], x1, y0)),
                 "north": (die[3] - y1, None, (x0, y1, x1, die[3]))}
        for other in partitions:
            if other is block:
                continue
            a0, b0, a1, b1 = other["box"]
            if a0 < x1 and a1 > x0 and b0 < y1 and b1 > y0:
                raise Unreadable(f"{block['name']} overlaps {other['name']}")
            if b0 < y1 and b1 > y0:
                if a1 <= x0 and x0 - a1 < sides["west"][0]:
                    sides["west"] = (x0 - a1, other, None)
                if a0 >= x1 and a0 - x1 < sides["east"][0]:
                    sides["east"] = (a0 - x1, other, None)
            if a0 < x1 and a1 > x0:
                if b1 <= y0 and y0 - b1 < sides["south"][0]:
                    sides["south"] = (y0 - b1, other, None)
                if b0 >= y1 and b0 - y1 < sides["north"][0]:
                    sides["north"] = (b0 - y1, other, None)

        # Keys sort the north row first and then from west to east, as the floorplan check lists them
        for side, (width, other, strip) in sides.items():
            if other is not None and side in ("west", "east"):
                west, east = sorted((block, other), key=lambda entry: entry["box"][0])
                found[(1, -west["box"][1], west["box"][0])] = (
                    f"between {west['name']} and {east['name']}", width, PLANNED_TWO_ROWS["between"])
            elif other is not None:
                south, north = sorted((block, other), key=lambda entry: entry["box"][1])
                found[(4, 0, north["box"][0])] = (
                    f"spine between the rows ({north['name']}, {south['name']})", width, PLANNED_TWO_ROWS["spine"])
            elif in_region(strip):
                continue
            elif side == "north" and block in north_row:
                found[(3, 0, x0)] = (f"north of the north row ({block['name']})", width, PLANNED_TWO_ROWS["north"])
            elif side == "south" and block in south_row:
                found[(5, 0, x0)] = (f"south of the south row ({block['name']})", width, PLANNED_TWO_ROWS["south"])
            else:
                order = {"west": 0, "east": 2, "north": 3, "south": 5}[side]
                planned = PLANNED_TWO_ROWS[side] if side in ("west", "east") else None
                found[(order, -y0, x0)] = (f"{side} of {block['name']}", width, planned)
    return [found[key] for key in sorted(found)], region


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", nargs="+", required=True, help="LEFs of cells, macros and partitions")
    parser.add_argument("--level", nargs=3, action="append", required=True, metavar=("NAME", "DEF", "CELLS"),
                        help="level, its final DEF and its synthesis cell list")
    parser.add_argument("--module", action="append", default=[], metavar="NAME=MODULE",
                        help="a level laid out from another level's module, e.g. a derivative top")
    parser.add_argument("--out", required=True, help="summary to write")
    parser.add_argument("--tolerance", type=float, default=1.0, help="points around the starting utilization")
    parser.add_argument("--max-channel", type=float, default=12.0, help="widest top channel in um")
    parser.add_argument("--max-slvt", type=float, default=35.0, help="largest SLVT share of a level, in %%")
    args = parser.parse_args()

    lines = []
    failures = []

    def fail(text):
        failures.append(text)
        lines.append(f"FAILED: {text}")

    read = [shown(path) for path in args.lef]
    modules = dict(item.split("=", 1) for item in args.module)
    for name, def_path, cells_path in args.level:
        read += [shown(def_path), shown(cells_path)]
    try:
        masters, sites = read_lefs(args.lef)
        levels = {}
        for name, def_path, cells_path in args.level:
            module = modules.get(name, name)
            layout = read_def(def_path)
            if layout["design"] != module:
                raise Unreadable(f"{def_path} holds {layout['design']}, not {module}")
            synthesized, synthesized_macros = read_cells(cells_path, module)
            areas, vt, blocks = measure(layout, masters, def_path)
            core = tuple(value / layout["dbu"] for value in core_of(layout, sites, def_path))
            placed_macros = collections.Counter(block["master"] for block in blocks)
            if placed_macros != synthesized_macros:
                raise Unreadable(f"{def_path} holds the blocks {dict(placed_macros)}, synthesis "
                                 f"{dict(synthesized_macros)}")
            levels[name] = {"layout": layout, "synthesized": synthesized, "areas": areas, "vt": vt,
                            "blocks": blocks, "core": core, "path": def_path}
    except (Unreadable, OSError, ValueError, IndexError, KeyError) as error:
        fail(f"input not read: {error}")
        levels = None

    if levels:
        named = max(10, *(len(name) for name in levels))

        # Utilization
        lines.append("Utilization: standard cells and macros over the core, in um2 and percent. The starting "
                     "figure takes the synthesized cells, the final one the placed cells, spare cells and "
                     "taps.")
        lines.append(f"The starting figure must lie within {args.tolerance:.1f} point of the target, about one "
                     f"{WIDTH_STEP} um step of the core width in the narrowest partition (step column).")
        lines.append("")
        lines.append(f"{'level':{named}} {'core':>9} {'synth':>8} {'macros':>9} {'start':>6} {'target':>6} "
                     f"{'step':>5} {'cells':>8} {'spare':>6} {'taps':>6} {'decap':>7} {'fill':>6} {'final':>6}")
        for name, level in levels.items():
            x0, y0, x1, y1 = level["core"]
            core = (x1 - x0) * (y1 - y0)
            areas = level["areas"]
            start = 100 * (level["synthesized"] + areas["macro"]) / core
            final = 100 * (areas["cell"] + areas["spare"] + areas["tap"] + areas["macro"]) / core
            target = STARTING_UTILIZATION.get(name)
            step = start * WIDTH_STEP / (x1 - x0)
            lines.append(f"{name:{named}} {core:9.1f} {level['synthesized']:8.1f} {areas['macro']:9.1f} "
                         f"{start:6.1f} {target if target else '-':>6} {step:5.2f} {areas['cell']:8.1f} {areas['spare']:6.1f} "
                         f"{areas['tap']:6.1f} {areas['decap']:7.1f} {areas['fill']:6.1f} {final:6.1f}")
            if target is not None and abs(start - target) > args.tolerance:
                fail(f"{name}: starting utilization {start:.1f}% lies over {args.tolerance:.1f} point "
                     f"from {target:.0f}%")
            if not areas["fill"] and not areas["decap"]:
                lines.append(f"  note: {shown(level['path'])} holds no fill or decap cells, so it is not "
                             f"a finished layout")
        lines.append("")

        # Channels of each level that holds partitions
        for name, level in levels.items():
            if not any(block["master"] in levels for block in level["blocks"]):
                continue
            partitions = level["blocks"]
            x0, y0, x1, y1 = level["core"]
            die = tuple(value / level["layout"]["dbu"] for value in level["layout"]["die"])
            rows = rows_of(partitions)
            region = None
            if len(rows) == 1:
                lines.append(f"Channels of {name}, from each partition to its neighbour or to the die edge, in um. "
                             f"The core lies {x0 - die[0]:.2f} um inside the die.")
            else:
                lines.append(f"Channels of {name}, from each partition to its neighbour or to the die edge, in um. "
                             f"The die is {die[2] - die[0]:.3f} x {die[3] - die[1]:.3f} um with the partitions "
                             f"in two rows, and the core lies {x0 - die[0]:.2f} um inside it.")
            lines.append("")
            try:
                if len(rows) == 1:
                    measured = channels(level["layout"], partitions)
                elif len(rows) == 2:
                    measured, region = two_row_channels(level["layout"], partitions)
                else:
                    raise Unreadable(f"the partitions stand in {len(rows)} rows, not one or two")
            except Unreadable as error:
                fail(f"{name}: {error}")
                measured = []
            labelled = max([36] + [len(label) for label, _, _ in measured])
            lines.append(f"{'channel':{labelled}} {'width':>7} {'planned':>7}")
            for label, width, planned in measured:
                lines.append(f"{label:{labelled}} {width:7.3f} {'-' if planned is None else f'{planned:.1f}':>7}")
                if width > args.max_channel:
                    fail(f"{name}: channel {label} is {width:.3f} um, over {args.max_channel:.0f} um")
            if region:
                lines.append("")
                lines.append(f"The top's own logic region in the south-west corner, under the north row and west of "
                             f"the south row, is {region[2] - region[0]:.3f} x {region[3] - region[1]:.3f} um. It is "
                             f"no channel, so its size is not held to {args.max_channel:.0f} um.")
            lines.append("")

        # Vt share, the hierarchy counting each partition once an instance
        def hierarchy(name):
            counts = collections.Counter(levels[name]["vt"])
            for block in levels[name]["blocks"]:
                if block["master"] in levels:
                    counts += hierarchy(block["master"])
            return counts

        lines.append("Vt share of the standard cells, without fill, decap, tap and end cap cells (LEF classes "
                     "CORE SPACER, CORE WELLTAP and ENDCAP) and without the spare cells, which are counted apart.")
        lines.append("")
        lines.append(f"{'level':22} {'cells':>7} {'LVT':>7} {'RVT':>7} {'SLVT':>7} {'SLVT %':>7} {'spares':>7}")
        tops = [name for name in levels if not any(block["master"] == name for other in levels.values()
                                                   for block in other["blocks"])]
        rows = [(name, levels[name]["vt"], True) for name in levels]
        for name in tops:
            if any(block["master"] in levels for block in levels[name]["blocks"]):
                rows.append((f"{name} hierarchy", hierarchy(name), False))
        for label, counts, judged in rows:
            total = counts["L"] + counts["R"] + counts["SL"]
            share = 100 * counts["SL"] / total if total else 0.0
            lines.append(f"{label:22} {total:7} {counts['L']:7} {counts['R']:7} {counts['SL']:7} {share:7.1f} "
                         f"{counts['spare']:7}")
            if not total:
                fail(f"{label}: no standard cells")
            elif judged and share > args.max_slvt:
                fail(f"{label}: SLVT holds {share:.1f}% of {total} cells, over {args.max_slvt:.0f}%")
        macros = collections.Counter((block["master"], name) for name, level in levels.items()
                                     for block in level["blocks"] if block["master"] not in levels)
        if macros:
            listed = [f"{count} {master} in {name}" for (master, name), count in sorted(macros.items())]
            lines.append("Macros, which hold no counted cells: " + ", ".join(listed))
        lines.append("")

    if failures:
        lines.append(f"{len(failures)} check{'s' if len(failures) > 1 else ''} FAILED")
    else:
        lines.append("all checks passed")
    text = "\n".join([f"# generated by scripts/layout_figures.py from {' '.join(read)}"] + lines) + "\n"
    with open(args.out, "w") as file:
        file.write(text)
    sys.stdout.write(text)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
