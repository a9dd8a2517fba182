#!/usr/bin/env python3
"""Port budgets of the partitions against their contexts in flat timing of the top."""

import argparse
import math
import os
import re
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import port_budgets  # noqa: E402

GROUPS = {
    "hzc_slice": [("cmd", "input"), ("res", "output"), ("rst_n", "input"), ("scan_en", "input"),
                  ("test_mode", "input"), ("scan_in", "input"), ("scan_out", "output")],
    "hzc_remap": [("prim", "input"), ("prim", "output"), ("req", "input"), ("req", "output"),
                  ("cfg", "input"), ("cfg", "output"), ("scan_en", "input"), ("scan_in", "input"),
                  ("scan_out", "output"), ("rst_n", "input"), ("test_mode", "input")],
}
SINGLE = {"rst_n", "scan_en", "scan_in", "scan_out", "test_mode"}
LATE = "SS_func"
EARLY = ["FF_func", "FF_shift"]
COLUMNS = ["instance", "pin", "direction", "late_mean", "early_mean", "arrival_max", "arrival_min",
           "required_max", "required_min", "clk_arrival_max", "clk_arrival_min", "clk_required_max",
           "clk_required_min", "partition_ends_max", "partition_ends_min"]


class Failure(Exception):
    pass


def group_of(pin):
    port = re.sub(r"\[\d+\]$", "", pin)
    return port if port in SINGLE else port.split("_")[0]


def number(text, where):
    if text == "-":
        return None
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is no number")


# Flat timing

def session_file(flat, session, name):
    folder = os.path.join(flat, session)
    if not os.path.isdir(folder):
        raise Failure(f"{folder}: no flat timing session {session.replace('_', ' ')}")
    path = os.path.join(folder, name)
    if not os.path.isfile(path):
        raise Failure(f"{path}: missing")
    return path


def read_context(flat, session, instances):
    path = session_file(flat, session, "context.tsv")
    with open(path, newline="") as handle:
        lines = handle.read().splitlines()
    if not lines or lines[0].split("\t") != COLUMNS:
        raise Failure(f"{path}: the header is not that of a context table with clk columns")
    rows = {}
    for index, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        where = f"{path}: line {index}"
        if len(fields) != len(COLUMNS) or fields[2] not in ("input", "output") or not fields[1]:
            raise Failure(f"{where}: unparsed line '{line}'")
        row = dict(zip(COLUMNS, fields))
        for column in COLUMNS[3:13]:
            row[column] = number(row[column], f"{where}, {column}")
        for column in COLUMNS[13:]:
            if not re.fullmatch(r"\d+|-", row[column]):
                raise Failure(f"{where}: unparsed line '{line}'")
        if row["late_mean"] is None or row["early_mean"] is None:
            raise Failure(f"{where}: no mean clock arrival")
        rows[(row["instance"], row["pin"])] = row
    missing = [instance for instance in instances if not any(key[0] == instance for key in rows)]
    if missing:
        raise Failure(f"{path}: no pins of {', '.join(missing)}")
    return rows


def read_report(flat, session):
    """Period and the worst setup and hold slack of each boundary line, by instance, group and direction."""
    path = session_file(flat, session, "report.txt")
    period = None
    boundary = {}
    pattern = (r"boundary (\S+) (\S+) (input|output) \d+ "
               r"(?:none - -|(\S+) \S+ \S+) (?:none - -|(\S+) \S+ \S+)")
    with open(path) as handle:
        for line in handle:
            line = line.strip()
            if line.startswith("period_ps "):
                match = re.fullmatch(r"period_ps (\S+)", line)
                if not match:
                    raise Failure(f"{path}: unparsed line '{line}'")
                period = number(match.group(1), path)
            elif line.startswith("boundary "):
                match = re.fullmatch(pattern, line)
                if not match:
                    raise Failure(f"{path}: unparsed line '{line}'")
                instance, group, direction, setup, hold = match.groups()
                boundary[(instance, group, direction)] = (number(setup or "-", path), number(hold or "-", path))
    if period is None:
        raise Failure(f"{path}: no period")
    return period, boundary


def uncertainty(sdc):
    if not os.path.isfile(sdc):
        raise Failure(f"{sdc}: missing")
    values = {}
    with open(sdc) as handle:
        for line in handle:
            match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) \[get_clocks clk\]", line.strip())
            if match:
                values[match.group(1)] = number(match.group(2), sdc)
    if set(values) != {"setup", "hold"}:
        raise Failure(f"{sdc}: no setup and hold uncertainty of clk")
    return values


# Parts

def parts(level, instances, config, flat, sdc):
    """Rows of one level, one for each group and budget window, with the pins that have no part."""
    try:
        entries = port_budgets.entries(config)
    except port_budgets.BudgetError as error:
        raise Failure(str(error))
    margins = uncertainty(sdc)
    period, _ = read_report(flat, LATE)
    late_rows = read_context(flat, LATE, instances)
    early_rows = {session: read_context(flat, session, instances) for session in EARLY}

    rows = {}
    absent = {}
    for (instance, pin), row in sorted(late_rows.items()):
        if instance not in instances:
            continue
        direction = row["direction"]
        key = (group_of(pin), direction)
        if key not in GROUPS[level]:
            raise Failure(f"{level}: {instance}/{pin} ({direction}) is in no known port group")
        window = port_budgets.window(entries, pin, direction)
        if window is None:
            raise Failure(f"{config}: no {direction} budget for {pin}")
        entry = rows.setdefault(key + (window,), {"late": None, "early": None})
        name = f"{instance}/{pin}"

        if direction == "input":
            arrival = row["clk_arrival_max"]
            late = None if arrival is None else arrival - row["late_mean"]
        else:
            required = row["clk_required_max"]
            late = None if required is None else row["late_mean"] + period - margins["setup"] - required
        if late is None:
            reason = "no clk path"
            if direction == "output" and row["partition_ends_max"] not in ("0", "-"):
                reason = "judged at the receiving input"
            absent.setdefault((key, "late", reason), []).append(name)
        elif entry["late"] is None or window[1] - late < entry["late"][1]:
            entry["late"] = (late, window[1] - late, name)

        found = False
        for session in EARLY:
            other = early_rows[session].get((instance, pin))
            if other is None or other["direction"] != direction:
                raise Failure(f"{flat}/{session}/context.tsv: no {direction} {name}")
            if direction == "input":
                arrival = other["clk_arrival_min"]
                early = None if arrival is None else arrival - other["early_mean"]
            else:
                required = other["clk_required_min"]
                early = None if required is None else other["early_mean"] + margins["hold"] - required
            if early is None:
                continue
            found = True
            if entry["early"] is None or early - window[0] < entry["early"][1]:
                entry["early"] = (early, early - window[0], f"{name} ({session.replace('_', ' ')})")
        if not found:
            reason = "no clk path"
            if direction == "output" and any(early_rows[s][(instance, pin)]["partition_ends_min"] not in ("0", "-")
                                             for s in EARLY):
                reason = "judged at the receiving input"
            absent.setdefault((key, "early", reason), []).append(name)

    missing = [f"{group} {direction}" for group, direction in GROUPS[level]
               if not any(key[:2] == (group, direction) for key in rows)]
    if missing:
        raise Failure(f"{level}: no pins in the groups {', '.join(missing)}")
    return rows, absent


def slack_by_group(level, instances, flat):
    """Worst setup at SS func and hold at FF func and FF shift of each group, with the instance."""
    worst = {}
    for session, check in ((LATE, 0), ("FF_func", 1), ("FF_shift", 1)):
        _, boundary = read_report(flat, session)
        for instance in instances:
            if not any(key[0] == instance for key in boundary):
                raise Failure(f"{flat}/{session}/report.txt: no boundary lines of {instance}")
        for (instance, group, direction), values in boundary.items():
            if instance not in instances:
                continue
            slack = values[check]
            key = (group, direction, session)
            if slack is not None and (key not in worst or slack < worst[key][0]):
                worst[key] = (slack, instance)
    return worst


# Report

def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def pin_list(names):
    """u_slice0/scan_out[0], u_slice0/scan_out[1] as u_slice0/scan_out[0:1]."""
    buses = {}
    for name in names:
        match = re.fullmatch(r"(.*)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        buses.setdefault(base, []).append(index)
    text = []
    for base, indices in buses.items():
        if None in indices:
            text.append(base)
            continue
        indices.sort()
        spans = []
        for index in indices:
            if spans and index == spans[-1][1] + 1:
                spans[-1][1] = index
            else:
                spans.append([index, index])
        text += [f"{base}[{low}]" if low == high else f"{base}[{low}:{high}]" for low, high in spans]
    return ", ".join(f"``{name}``" for name in text)


def verdict(late, early, window, margin_late, margin_early):
    """Plain verdict of one row, and each broken side with a short text for the closing sentence."""
    words = []
    problems = []
    for side, margin, part, bound in (("late", margin_late, late, window[1]), ("early", margin_early, early, window[0])):
        if part is None or part[1] >= margin:
            continue
        beyond = "over" if side == "late" else "under"
        if part[1] < 0:
            words.append(f"{side} {-part[1]:.1f} ps {beyond} the budget")
            problems.append((side, f"{part[0]:.1f} ps {beyond} {bound:.0f} ps"))
        else:
            words.append(f"{side} {part[1]:.1f} ps left, under the {margin:g} ps margin")
            problems.append((side, f"{part[0]:.1f} ps against {bound:.0f} ps, {part[1]:.1f} ps left"))
    if words:
        return " and ".join(words), problems
    return ("no part" if late is None and early is None else "kept"), problems


def cell(value):
    return "none" if value is None else f"{value:.1f}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--flat", required=True, help="flat timing folder with SS_func, FF_func and FF_shift")
    parser.add_argument("--level", nargs=3, action="append", required=True,
                        metavar=("LEVEL", "CONFIG", "INSTANCES"),
                        help="a partition, its sign-off configuration and its instances, comma separated")
    parser.add_argument("--sdc", default="constraints/hzc_top_func.sdc", help="the top's clock uncertainty")
    parser.add_argument("--margin-late", type=float, default=0.0, help="ps that every late budget must keep")
    parser.add_argument("--margin-early", type=float, default=0.0, help="ps that every early budget must keep")
    parser.add_argument("--report", default="build/partition_budget.rst")
    parser.add_argument("--rebudget", type=float, metavar="WINDOW",
                        help="also give each group the budget that its context sets, with this many ps of window")
    args = parser.parse_args()

    levels = []
    try:
        for level, config, instances in args.level:
            if level not in GROUPS:
                raise Failure(f"{level}: not a partition of the top")
            instances = instances.split(",")
            rows, absent = parts(level, instances, config, args.flat, args.sdc)
            levels.append((level, config, instances, rows, absent, slack_by_group(level, instances, args.flat)))
    except (Failure, OSError) as error:
        print(f"BUDGET FAILED: {error}")
        return 1

    sources = [args.flat] + [config for _, config, _, _, _, _ in levels]
    names = " and ".join(level for level, _, _, _, _, _ in levels)
    lines = [f".. Generated by scripts/partition_budget.py from {', '.join(sources)} and {args.sdc}.", "",
             "Partition budgets in flat timing", "================================", "",
             "Each port group of a partition is held to the budget in its sign-off configuration, and the top's "
             "part of the worst path through the group's pins comes from flat timing of the whole design. Parts "
             "are in ps from the mean clock arrival at the partition's registers, as the budgets count. The late "
             "part is taken at SS in func: an input's latest arrival, and for an output the period less the clk "
             "setup uncertainty and the output's setup requirement. The early part is taken at FF in func and "
             "shift: an input's earliest arrival, and for an output the clk hold uncertainty less its hold "
             "requirement. Only paths launched by clk count at an input, and only paths captured by clk outside "
             "every partition at an output, because a path into another partition is judged at that partition's "
             "input.", "",
             f"A group breaks its budget when less than the stated margin is left, {args.margin_late:g} ps late "
             f"and {args.margin_early:g} ps early.", ""]

    broken = []
    for level, config, instances, rows, absent, slack in levels:
        title = f"{level} ({', '.join(instances)})"
        lines += [title, "-" * len(title), ""]
        split = sorted({key[0] for key in rows if sum(1 for other in rows if other[:2] == key[:2]) > 1})
        if split:
            lines += [f"The pins of {', '.join(split)} have different windows, so each window has a row of "
                      "its own.", ""]
        table_rows = []
        slack_rows = []
        rebudget_rows = []
        for group, direction in GROUPS[level]:
            for key in [key for key in rows if key[:2] == (group, direction)]:
                window = key[2]
                late, early = rows[key]["late"], rows[key]["early"]
                text, problems = verdict(late, early, window, args.margin_late, args.margin_early)
                if problems:
                    broken.append((level, group, direction, problems))
                table_rows.append([
                    group, direction,
                    cell(late and late[0]), late[2] if late else "none", f"{window[1]:.0f}",
                    cell(late and late[1]),
                    cell(early and early[0]), early[2] if early else "none", f"{window[0]:.0f}",
                    cell(early and early[1]), text])

                def worst(session):
                    entry = slack.get((group, direction, session))
                    return "none" if entry is None else f"{entry[0]:.1f} ({entry[1]})"

                slack_rows.append([group, direction, f"{window[1]:.0f}", f"{window[0]:.0f}",
                                   worst(LATE), worst("FF_func"), worst("FF_shift")])
                if args.rebudget is not None:
                    rebudget_rows.append([
                        group, direction, f"{window[1]:.0f}",
                        "none" if late is None else f"{5 * math.ceil((late[0] + args.rebudget) / 5):.0f}",
                        f"{window[0]:.0f}",
                        "none" if early is None else f"{5 * math.floor((early[0] - args.rebudget) / 5):.0f}"])
        lines += table(["group", "dir", "late part", "set by", "budget max", "late left",
                        "early part", "set by", "budget min", "early left", "verdict"], table_rows)
        if absent:
            lines += ["These pins have no part on one side and are left out of that side of the table.", ""]
            absent_rows = [[f"{group} {direction}", side, reason, pin_list(pins)]
                           for ((group, direction), side, reason), pins in absent.items()]
            lines += table(["group", "side", "reason", "pins"], absent_rows)
        lines += ["Budgets and flat slack", "~~~~~~~~~~~~~~~~~~~~~~", "",
                  f"Budgets in ps and the worst flat slack in ps of the paths through each group over "
                  f"{', '.join(instances)}, with the instance. These slacks count every path through the pins.", ""]
        lines += table(["group", "dir", "budget max", "budget min", "SS func setup", "FF func hold",
                        "FF shift hold"], slack_rows)
        if rebudget_rows:
            lines += ["Budgets from these contexts", "~~~~~~~~~~~~~~~~~~~~~~~~~~~", "",
                      f"Each group's late part plus {args.rebudget:g} ps and early part less {args.rebudget:g} ps, "
                      "rounded outward to 5 ps. A side without a part keeps no figure here.", ""]
            lines += table(["group", "dir", "max now", "max from context", "min now", "min from context"],
                           rebudget_rows)

    if broken:
        items = []
        for level, group, direction, problems in broken:
            both = sum(1 for name, _ in GROUPS[level] if name == group) > 1
            label = f"{level} {group}" + (f" {direction}" if both else "")
            items += [f"{label} ({side}, {text})" for side, text in problems]
        listed = items[0] if len(items) == 1 else ", ".join(items[:-1]) + " and " + items[-1]
        lines.append(f"The top breaks these budgets: {listed}.")
    else:
        lines.append(f"The top keeps every budget of {names} with the stated margins of "
                     f"{args.margin_late:g} ps late and {args.margin_early:g} ps early.")
    os.makedirs(os.path.dirname(os.path.abspath(args.report)), exist_ok=True)
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    print(f"wrote {args.report}")
    for level, group, direction, problems in broken:
        for side, text in problems:
            print(f"BUDGET FAILED: {level} {group}: {direction} {side} part {text}")
    return 1 if broken else 0


if __name__ == "__main__":
    sys.exit(main())
