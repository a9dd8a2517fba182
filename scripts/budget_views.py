#!/usr/bin/env python3
"""Budget view of a partition: its timing view with the port arcs of one side set to the port budgets."""

import argparse
import fnmatch
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import port_budgets  # noqa: E402


# Tables over the slew of the partition's clock pin
CHECK_TEMPLATE = "budget_clock_check"
DELAY_TEMPLATE = "budget_clock_delay"


class Failure(Exception):
    pass


def number(text, where):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{where}: '{text}' is no number")


def read_clock(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) != 2:
                raise Failure(f"{path}: unparsed line '{line.strip()}'")
            values[fields[0]] = number(fields[1], path)
    for key in ("late_mean", "early_mean"):
        if key not in values:
            raise Failure(f"{path}: no {key}")
    return values


def read_sdc(path, clock):
    found = {}
    patterns = {
        "period": rf"create_clock -name {clock} -period (\S+) ",
        "setup": rf"set_clock_uncertainty -setup (\S+) \[get_clocks {clock}\]",
        "hold": rf"set_clock_uncertainty -hold (\S+) \[get_clocks {clock}\]",
        "late": r"set_timing_derate -late (\S+) -cell_delay$",
        "early": r"set_timing_derate -early (\S+) -cell_delay$",
    }
    with open(path) as handle:
        for line in handle:
            for key, pattern in patterns.items():
                match = re.match(pattern, line.strip())
                if match:
                    found[key] = number(match.group(1), path)
    missing = [key for key in patterns if key not in found]
    if missing:
        raise Failure(f"{path}: no {', '.join(missing)} for {clock}")
    return found


def block_end(lines, start):
    depth = 0
    for index in range(start, len(lines)):
        depth += lines[index].count("{") - lines[index].count("}")
        if depth == 0:
            return index
    raise Failure(f"unbalanced block from line {start + 1}")


def split_pin(lines):
    """Attribute lines and timing groups of a pin's body."""
    attributes, groups = [], []
    index = 0
    while index < len(lines):
        if re.match(r"\s*timing\(\)\s*\{", lines[index]):
            end = block_end(lines, index)
            groups.append(lines[index:end + 1])
            index = end + 1
        else:
            attributes.append(lines[index])
            index += 1
    return attributes, groups


def attribute(lines, name):
    for line in lines:
        match = re.match(rf"\s*{name}\s*:\s*\"?([^\";]+)\"?\s*;", line)
        if match:
            return match.group(1)
    return None


def scalar(indent, name, value):
    return [f"{indent}{name}(scalar) {{", f'{indent}  values("{value:.2f}");', f"{indent}}}"]


def table(indent, name, template, values):
    text = ",".join(f"{value:.2f}" for value in values)
    return [f"{indent}{name}({template}) {{", f'{indent}  values("{text}");', f"{indent}}}"]


def numbers(text, where):
    return [number(value.strip(), where) for value in text.split(",")]


def clock_shift(lines, kind):
    """Slew index of the clock pin and how far its registers move past their ideal-edge arrival at each slew.

    The rising clock's clock tree path arc of the view, less its value at zero slew.
    """
    index = 0
    while index < len(lines):
        match = re.match(r"\s*pin\(\"([^\"]+)\"\)\s*\{\s*$", lines[index])
        if not match:
            index += 1
            continue
        end = block_end(lines, index)
        attributes, groups = split_pin(lines[index + 1:end])
        if attribute(attributes, "clock") == "true":
            for group in groups:
                if attribute(group, "timing_type") != kind:
                    continue
                found = re.search(r"cell_rise\((\w+)\)\s*\{\s*values\(\"([^\"]+)\"\)", "\n".join(group))
                if not found:
                    raise Failure(f"{match.group(1)}: {kind} without a cell_rise table")
                template, values = found.group(1), numbers(found.group(2), kind)
                axis = re.search(rf"lu_table_template\({template}\)\s*\{{[^}}]*?index_1\(\"([^\"]+)\"\)",
                                 "\n".join(lines))
                if not axis:
                    raise Failure(f"no index of template {template}")
                slews = numbers(axis.group(1), template)
                if len(slews) != len(values) or slews[0] != 0.0:
                    raise Failure(f"{match.group(1)}: {kind} table does not start at zero slew")
                return slews, [value - values[0] for value in values]
            raise Failure(f"{match.group(1)}: no {kind} arc")
        index = end + 1
    raise Failure("no clock pin")


def arc(indent, name, template, values):
    if len(set(values)) == 1:
        return scalar(indent, name, values[0])
    return table(indent, name, template, values)


def check_group(indent, related, kind, values):
    lines = [f"{indent}timing() {{", f'{indent}  related_pin : "{related}";', f"{indent}  timing_type : {kind};"]
    lines += arc(indent + "  ", "rise_constraint", CHECK_TEMPLATE, values)
    lines += arc(indent + "  ", "fall_constraint", CHECK_TEMPLATE, values)
    return lines + [f"{indent}}}"]


def output_group(group, values):
    """The clock-to-output group with its delays set by the clock's slew alone and its transition tables kept."""
    result = []
    index = 0
    while index < len(group):
        match = re.match(r"(\s*)(cell_rise|cell_fall)\(", group[index])
        if match and index > 0:
            end = block_end(group, index)
            result += arc(match.group(1), match.group(2), DELAY_TEMPLATE, values)
            index = end + 1
        else:
            result.append(group[index])
            index += 1
    return result


def templates(indent, slews):
    text = ",".join(f"{slew:g}" for slew in slews)
    lines = []
    for name, variable in ((CHECK_TEMPLATE, "related_pin_transition"), (DELAY_TEMPLATE, "input_net_transition")):
        lines += [f"{indent}lu_table_template({name}) {{", f"{indent}  variable_1 : {variable};",
                  f'{indent}  index_1("{text}");', f"{indent}}}"]
    return lines


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--lib", required=True, help="the partition's timing view at one corner")
    parser.add_argument("--clock", required=True, help="mean register clock arrival of that view session")
    parser.add_argument("--config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--sdc", required=True, help="the top's constraints")
    parser.add_argument("--out", required=True)
    parser.add_argument("--table", required=True, help="budget of every pin, for the flow's reports")
    parser.add_argument("--side", required=True, choices=["late", "early"],
                        help="the budgets that this corner's view carries")
    parser.add_argument("--real", default="", help="output ports that keep the view's own arcs")
    parser.add_argument("--margin-late", type=float, default=0.0, help="ps kept inside each output's maximum")
    parser.add_argument("--margin-early", type=float, default=0.0, help="ps kept inside each output's minimum")
    parser.add_argument("--port-fed", default=os.environ.get("BUDGET_VIEW_PORT_FED", ""),
                        help="inputs that the top drives from its own input ports (BUDGET_VIEW_PORT_FED)")
    parser.add_argument("--feed", type=float, default=os.environ.get("BUDGET_VIEW_FEED", "0"),
                        help="ps between the late and early clock at the partition's clock pin (BUDGET_VIEW_FEED)")
    parser.add_argument("--ideal-edge", action="store_true",
                        help="both sides count from the mean arrival behind an ideal clock edge, as up to release 2.0")
    args = parser.parse_args()

    try:
        entries = port_budgets.entries(args.config)
        clock = read_clock(args.clock)
        sdc = read_sdc(args.sdc, "clk")
        with open(args.lib) as handle:
            lines = handle.read().split("\n")
        slews, shift = clock_shift(lines, "max_clock_tree_path")
    except (Failure, port_budgets.BudgetError, OSError) as error:
        print(f"BUDGET VIEW FAILED: {error}")
        return 1

    # The view session takes the mean register arrival behind an ideal clock edge, and at the top's
    # clock pin the registers come later with the pin's slew. The late view follows that slew. The
    # early view keeps the ideal edge, because a later reference would raise the outputs' early
    # parts, and the flow reads some of those above flat timing already.
    if args.side == "early" or args.ideal_edge:
        shift = [0.0] * len(shift)
    late = [clock["late_mean"] + value for value in shift]
    early = [clock["early_mean"]] * len(shift)
    period = sdc["period"]
    fed = args.port_fed.split()
    output, rows = [], []
    tighter = {"setup": [], "hold": [], "late": [], "early": []}
    placed = False
    fed_count = 0
    index = 0
    try:
        while index < len(lines):
            line = lines[index]
            match = re.match(r"(\s*)pin\(\"([^\"]+)\"\)\s*\{\s*$", line)
            if re.match(r"\s*library\s*\(", line):
                output.append(re.sub(r"library\s*\((\w+)\)", r"library (\1_budget)", line))
                index += 1
                continue
            if re.match(r"\s*cell\s*\(", line) and args.side == "late" and not placed:
                output += templates(re.match(r"\s*", line).group(0), slews)
                placed = True
            if not match:
                output.append(line)
                index += 1
                continue
            end = block_end(lines, index)
            indent, name = match.group(1), match.group(2)
            attributes, groups = split_pin(lines[index + 1:end])
            if attribute(attributes, "clock") == "true":
                output += lines[index:end + 1]
                index = end + 1
                continue
            direction = attribute(attributes, "direction")
            budget = port_budgets.window(entries, name, direction)
            if budget is None:
                raise Failure(f"{name}: no {direction} budget in {args.config}")
            low, high = budget
            if direction == "output":
                low, high = low + args.margin_early, high - args.margin_late
            kinds = [(attribute(group, "timing_type"), attribute(group, "related_pin"),
                      attribute(group, "sdf_cond") is not None) for group in groups]
            if any(related != "clk" for _, related, _ in kinds):
                raise Failure(f"{name}: an arc that is not related to clk")
            inner = indent + "  "
            new = []
            if direction == "input":
                if any(kind not in ("setup_rising", "hold_rising") for kind, _, _ in kinds):
                    raise Failure(f"{name}: input arcs {[kind for kind, _, _ in kinds]}")
                # The top's setup check takes the clock feed's early side, where the budget counts
                # from its late side. A path from a register of the top gets the shared part of the
                # tree back, but a path from an input port gets nothing back.
                port = args.side == "late" and any(fnmatch.fnmatchcase(name, pattern) for pattern in fed)
                fed_count += port
                setup = [period - value - high - sdc["setup"] - (args.feed if port else 0.0) for value in late]
                hold = [value + low - sdc["hold"] for value in early]
                # A pin that the partition does not read has no arcs of its own, so both come
                # from the budget, which keeps the arcs alike in both corners' views
                unread = not groups
                if args.side == "late" or unread:
                    new += check_group(inner, "clk", "setup_rising", setup)
                    tighter["setup"] += setup
                else:
                    new += [line for group, (kind, _, _) in zip(groups, kinds) if kind == "setup_rising" for line in group]
                if args.side == "early" or unread:
                    new += check_group(inner, "clk", "hold_rising", hold)
                    tighter["hold"] += hold
                else:
                    new += [line for group, (kind, _, _) in zip(groups, kinds) if kind == "hold_rising" for line in group]
            elif direction == "output":
                if sorted(kinds) != [("rising_edge", "clk", False), ("rising_edge", "clk", True)]:
                    raise Failure(f"{name}: output arcs {kinds}")
                real = any(fnmatch.fnmatchcase(name, pattern) for pattern in args.real.split())
                for group, (_, _, is_early) in zip(groups, kinds):
                    if is_early != (args.side == "early") or real:
                        new += group
                        continue
                    if is_early:
                        values = [(value + sdc["hold"] - low) / sdc["early"] for value in early]
                    else:
                        values = [(value + period - sdc["setup"] - high) / sdc["late"] for value in late]
                    tighter["early" if is_early else "late"] += values
                    new += output_group(group, values)
            else:
                raise Failure(f"{name}: direction '{direction}'")
            margins = (args.margin_early, args.margin_late) if direction == "output" else (0.0, 0.0)
            if direction == "output" and real:
                rows.append(f"{name}\t{direction}\t-\t-\t-\t-")
            else:
                rows.append(f"{name}\t{direction}\t{budget[0]:.1f}\t{budget[1]:.1f}\t{margins[0]:.1f}\t{margins[1]:.1f}")
            output += [line] + attributes + new + [lines[end]]
            index = end + 1
    except (Failure, port_budgets.BudgetError) as error:
        print(f"BUDGET VIEW FAILED: {args.lib}: {error}")
        return 1
    if not rows:
        print(f"BUDGET VIEW FAILED: {args.lib}: no port pins")
        return 1

    with open(args.out, "w") as handle:
        handle.write("/* Generated by scripts/budget_views.py from the view and the port budgets of "
                     f"{os.path.basename(args.config)}. */\n")
        handle.write("\n".join(output))
    with open(args.table, "w") as handle:
        handle.write("pin\tdirection\tmin_ps\tmax_ps\tmargin_early_ps\tmargin_late_ps\n")
        handle.write("\n".join(rows) + "\n")
    print(f"{os.path.basename(args.out)}: {len(rows)} pins, mean clock arrival late {late[0]:.1f} to {late[-1]:.1f}, "
          f"early {early[0]:.1f} ps; {fed_count} port-fed inputs allow {args.feed:.1f} ps for the clock feed; "
          + ", ".join(f"{key} {min(values):.1f} to {max(values):.1f}" for key, values in tighter.items() if values))
    return 0


if __name__ == "__main__":
    sys.exit(main())
