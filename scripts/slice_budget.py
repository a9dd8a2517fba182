#!/usr/bin/env python3
"""Port budgets of hzc_slice from its four contexts in flat timing."""

import argparse
import csv
import fnmatch
import math
import os
import re
import sys
import tomllib

SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
GROUPS = ["cmd", "res", "rst_n", "scan_en", "test_mode", "scan_in", "scan_out"]
SINGLE = {"rst_n", "scan_en", "scan_in", "scan_out", "test_mode"}


class Failure(Exception):
    pass


def group_of(pin):
    port = re.sub(r"\[\d+\]$", "", pin)
    return port if port in SINGLE else port.split("_")[0]


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is no number")


def read_context(folder):
    path = os.path.join(folder, "context.tsv")
    if not os.path.isfile(path):
        raise Failure(f"{path}: no context table")
    with open(path) as handle:
        rows = list(csv.DictReader(handle, delimiter="\t"))
    columns = ["instance", "pin", "direction", "late_mean", "early_mean",
               "arrival_max", "arrival_min", "required_max", "required_min"]
    if not rows or any(column not in rows[0] for column in columns):
        raise Failure(f"{path}: not a context table")
    found = {row["instance"] for row in rows}
    missing = [instance for instance in SLICES if instance not in found]
    if missing:
        raise Failure(f"{path}: no pins of {', '.join(missing)}")
    return [row for row in rows if row["instance"] in SLICES]


def read_period(folder):
    path = os.path.join(folder, "report.txt")
    if not os.path.isfile(path):
        raise Failure(f"{path}: no session report")
    with open(path) as handle:
        for line in handle:
            match = re.fullmatch(r"period_ps (\S+)", line.strip())
            if match:
                return number(match.group(1), path)
    raise Failure(f"{path}: no period")


def read_boundary(folder):
    """Worst slack of each slice port group over the four instances."""
    path = os.path.join(folder, "report.txt")
    worst = {}
    pattern = (r"boundary (u_slice\d) (\S+) (input|output) \d+ "
               r"(?:none - -|(\S+) \S+ \S+) (?:none - -|(\S+) \S+ \S+)")
    with open(path) as handle:
        for line in handle:
            if not line.startswith("boundary u_slice"):
                continue
            match = re.fullmatch(pattern, line.strip())
            if not match:
                raise Failure(f"{path}: unparsed line '{line.strip()}'")
            instance, group, _, setup, hold = match.groups()
            for check, value in (("setup", setup), ("hold", hold)):
                if value is None:
                    continue
                value = number(value, path)
                key = (group, check)
                if key not in worst or value < worst[key][0]:
                    worst[key] = (value, instance)
    if not worst:
        raise Failure(f"{path}: no slice port groups")
    return worst


def uncertainty(sdc):
    values = {}
    with open(sdc) as handle:
        for line in handle:
            match = re.match(r"set_clock_uncertainty -(setup|hold) (\S+) \[get_clocks clk\]", line.strip())
            if match:
                values[match.group(1)] = number(match.group(2), sdc)
    if set(values) != {"setup", "hold"}:
        raise Failure(f"{sdc}: no setup and hold uncertainty of clk")
    return values


def contexts(sessions, margin_sdc):
    """The top's part of each group's worst path, late (SS func) and early (FF func and shift)."""
    unc = uncertainty(margin_sdc)
    late = {}
    early = {}
    period = read_period(os.path.join(sessions, "SS_func"))
    for row in read_context(os.path.join(sessions, "SS_func")):
        where = f"{row['instance']}/{row['pin']}"
        mean = number(row["late_mean"], where)
        if row["direction"] == "input" and row["arrival_max"] != "-":
            part = number(row["arrival_max"], where) - mean
        elif row["direction"] == "output" and row["required_max"] != "-":
            part = mean + period - unc["setup"] - number(row["required_max"], where)
        else:
            continue
        group = group_of(row["pin"])
        if group not in late or part > late[group][0]:
            late[group] = (part, where)
    for session in ("FF_func", "FF_shift"):
        for row in read_context(os.path.join(sessions, session)):
            where = f"{row['instance']}/{row['pin']}"
            mean = number(row["early_mean"], where)
            if row["direction"] == "input" and row["arrival_min"] != "-":
                part = number(row["arrival_min"], where) - mean
            elif row["direction"] == "output" and row["required_min"] != "-":
                part = mean + unc["hold"] - number(row["required_min"], where)
            else:
                continue
            group = group_of(row["pin"])
            if group not in early or part < early[group][0]:
                early[group] = (part, f"{where} ({session.replace('_', ' ')})")
    unknown = sorted((set(late) | set(early)) - set(GROUPS))
    if unknown:
        raise Failure(f"{sessions}: unknown slice port groups {', '.join(unknown)}")
    return late, early


def budgets(config):
    """Budget of each group in ps as (min, max), the tightest entry that names one of its ports."""
    with open(config, "rb") as handle:
        entries = tomllib.load(handle).get("timing", {}).get("port", [])
    if not entries:
        raise Failure(f"{config}: no [[timing.port]] entries")
    ports = {"cmd": "cmd_op[0]", "res": "res_valid", "scan_in": "scan_in[0]", "scan_out": "scan_out[0]"}
    result = {}
    for group in GROUPS:
        port = ports.get(group, group)
        direction = "output" if group in ("res", "scan_out") else "input"
        low, high = None, None
        for entry in entries:
            if not fnmatch.fnmatchcase(port, entry["name"]):
                continue
            window = entry.get(f"{direction}_ns")
            if window is None:
                continue
            low = window[0] * 1000 if low is None else min(low, window[0] * 1000)
            high = window[1] * 1000 if high is None else max(high, window[1] * 1000)
        if low is None:
            raise Failure(f"{config}: no {direction} budget matches {port}")
        result[group] = (low, high)
    return result


def cell(value, digits=1):
    return "none" if value is None else f"{value:.{digits}f}"


def table(header, rows):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(str(header[i]).ljust(widths[i]) for i in range(len(header))).rstrip(), rule]
    lines += ["  ".join(str(row[i]).ljust(widths[i]) for i in range(len(header))).rstrip() for row in rows]
    return lines + [rule]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--before", required=True, help="flat timing sessions before the rebudget")
    parser.add_argument("--before-config", required=True, help="slice sign-off settings before")
    parser.add_argument("--after", help="flat timing sessions after the rebudget")
    parser.add_argument("--after-config", help="slice sign-off settings after")
    parser.add_argument("--sdc", default="constraints/hzc_top_func.sdc", help="the top's uncertainty")
    parser.add_argument("--margin", type=float, default=45.0)
    parser.add_argument("--grid", type=float, default=5.0)
    parser.add_argument("--report", default="runs/slice_budget.rst")
    args = parser.parse_args()

    try:
        late, early = contexts(args.before, args.sdc)
        old = budgets(args.before_config)
        old_slack = read_boundary(os.path.join(args.before, "SS_func"))
        old_hold = read_boundary(os.path.join(args.before, "FF_func"))
        old_shift = read_boundary(os.path.join(args.before, "FF_shift"))
        if args.after:
            new = budgets(args.after_config)
            new_slack = read_boundary(os.path.join(args.after, "SS_func"))
            new_hold = read_boundary(os.path.join(args.after, "FF_func"))
            new_shift = read_boundary(os.path.join(args.after, "FF_shift"))
            late_after, early_after = contexts(args.after, args.sdc)
    except (Failure, OSError, tomllib.TOMLDecodeError) as error:
        print(f"BUDGET FAILED: {error}")
        return 1

    needed = {}
    rows = []
    for group in GROUPS:
        top_late = late.get(group)
        top_early = early.get(group)
        high = None if top_late is None else math.ceil((top_late[0] + args.margin) / args.grid) * args.grid
        low = None if top_early is None else math.floor((top_early[0] - args.margin) / args.grid) * args.grid
        needed[group] = (low, high)
        rows.append([group, cell(top_late and top_late[0]), top_late[1] if top_late else "none",
                     cell(top_early and top_early[0]), top_early[1] if top_early else "none",
                     cell(high, 0), cell(low, 0)])

    lines = [f".. Generated by scripts/slice_budget.py from {args.before}"
             + (f" and {args.after}" if args.after else "") + f", {args.before_config}"
             + (f" and {args.after_config}" if args.after else "") + ".", ""]
    lines += ["Slice budgets from flat timing", "==============================", "",
              "Context of each slice port group", "--------------------------------", "",
              f"The top's part in ps of the worst path across each group's pins, over u_slice0 to u_slice3, "
              f"counted from the mean clock arrival of the slice's registers (late at SS in func, early at FF "
              f"in func and shift), and the budget it needs with {args.margin:.0f} ps of margin on a "
              f"{args.grid:.0f} ps grid.", ""]
    lines += table(["group", "SS late", "set by", "FF early", "set by", "max needed", "min needed"], rows)

    def slack(table_of, group, check):
        entry = table_of.get((group, check))
        return "none" if entry is None else f"{entry[0]:.1f} ({entry[1]})"

    rows = []
    for group in GROUPS:
        row = [group, f"{old[group][1]:.0f}", f"{old[group][0]:.0f}"]
        if args.after:
            row += [f"{new[group][1]:.0f}", f"{new[group][0]:.0f}"]
        else:
            row += ["-", "-"]
        row += [slack(old_slack, group, "setup"), slack(new_slack, group, "setup") if args.after else "-",
                slack(old_hold, group, "hold"), slack(new_hold, group, "hold") if args.after else "-",
                slack(old_shift, group, "hold"), slack(new_shift, group, "hold") if args.after else "-"]
        rows.append(row)
    lines += ["", "Budgets and flat slack", "----------------------", "",
              "Budgets in ps (maximum, minimum) before and after, and the worst flat slack in ps of the paths "
              "through each group over the four instances, with the instance: setup at SS in func, hold at FF "
              "in func and in shift.", ""]
    lines += table(["group", "max before", "min before", "max after", "min after", "SS setup before",
                    "SS setup after", "FF hold before", "FF hold after", "FF shift hold before",
                    "FF shift hold after"], rows)

    if args.after:
        problems = []
        for group in GROUPS:
            low, high = new[group]
            if group in late_after and late_after[group][0] > high:
                problems.append(f"{group}: the top takes {late_after[group][0]:.1f} ps late, over the {high:.0f} ps budget")
            if group in early_after and early_after[group][0] < low:
                problems.append(f"{group}: the top gives {early_after[group][0]:.1f} ps early, under the {low:.0f} ps budget")
        lines += ["", "After the rebudget, the top's part of every group "
                  + ("stays inside its budget." if not problems else "breaks a budget:"), ""]
        lines += [f"- {problem}" for problem in problems]
    with open(args.report, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    for group in GROUPS:
        low, high = needed[group]
        print(f"{group}: max {cell(high, 0)} min {cell(low, 0)}")
    print(f"wrote {args.report}")
    if args.after and problems:
        for problem in problems:
            print(f"BUDGET FAILED: {problem}")
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
