#!/usr/bin/env python3
"""Hold cells of each level's routed netlist: where they are, why, and how many are margin."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from flat_timing import Failure, corner_libraries, run_all, table  # noqa: E402

LEVELS = ["hzc_slice", "hzc_remap", "hzc_top"]
PARTITIONS = ["hzc_slice", "hzc_remap"]
MODES = ["func", "shift"]
PARASITICS = ["signoff", "flow"]
CORNER = "FF"
# Endpoint kinds, in the order that settles a tie or a cell without a timed endpoint
KINDS = ["sram", "partition", "register_d", "scan", "output", "other"]
KIND_TEXT = {"sram": "SRAM input", "partition": "partition input", "register_d": "register D",
             "scan": "register SI or SE", "output": "output port", "other": "other", "none": "no endpoint"}
NAMES = ["hold", "hold_eco", "other_name"]
NAME_TEXT = {"hold": "hold*", "hold_eco": "hold_eco*", "other_name": "HB, other name"}
HERE = os.path.dirname(os.path.abspath(__file__))


# Sessions

def start(session, environment, threads, folder):
    os.makedirs(folder, exist_ok=True)
    for name in ("report.txt", "slacks.tsv"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    log = open(os.path.join(folder, "session.log"), "w")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               os.path.join(HERE, "hold_census.tcl")]
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                               env={**os.environ, **environment})
    log.close()
    return {"session": session, "process": process, "folder": folder, "start": time.time()}


def macro_cells(libraries):
    """The cell names that the macros' Liberty files define."""
    names = []
    for library in libraries:
        with open(library) as handle:
            names += re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', handle.read(), re.M)
    return names


# Reports

NAME = r"(\S+)"
NUMBER = r"(-?\d+(?:\.\d+)?)"
PATTERNS = [
    ("generator", r"generator scripts/hold_census\.tcl"),
    ("session", rf"session {NAME} (func|shift) (signoff|flow)"),
    ("reference", rf"reference (\S+) {NAME}"),
    ("unloaded", r"annotation unloaded (\d+)"),
    ("excluded", rf"excluded {NAME} {NAME}"),
    ("cell", rf"cell {NAME} {NAME} (hold|hold_eco|other_name)"),
    ("reach", rf"reach {NAME} (?:- none direct|{NAME} ({'|'.join(KINDS)}) (direct|logic) {NAME})"),
    ("worst", rf"worst hold {NUMBER} setup {NUMBER} endpoints (\d+)"),
    ("untimed", rf"path {NAME} untimed"),
    ("path", rf"path {NAME} {NUMBER} (\S+)((?: \S+ {NUMBER})*)"),
    ("end", r"end"),
]


def number(text, path):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{path}: '{text}' is not a number")


def parse(path):
    """Reads one session's report.txt; a line that matches no pattern fails."""
    if not os.path.isfile(path):
        raise Failure(f"{path}: no report")
    report = {"reference": {}, "excluded": {}, "cells": {}, "reach": {}, "paths": {}, "other": set()}
    with open(path) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        for kind, pattern in PATTERNS:
            match = re.fullmatch(pattern, line)
            if match:
                break
        else:
            raise Failure(f"{path}: unparsed line '{line}'")
        values = match.groups()
        if "end" in report:
            raise Failure(f"{path}: line after the end: '{line}'")
        if kind == "session":
            report["session"] = values
        elif kind == "reference":
            report["reference"][values[0]] = values[1]
        elif kind == "unloaded":
            report["unloaded"] = int(values[0])
        elif kind == "excluded":
            report["excluded"][values[0]] = values[1]
        elif kind == "cell":
            report["cells"][values[0]] = (values[1], values[2])
            report["reach"][values[0]] = {}
        elif kind == "reach":
            if values[0] not in report["cells"]:
                raise Failure(f"{path}: reach of {values[0]}, which is not listed as a hold cell")
            if values[1] is not None:
                report["reach"][values[0]][values[1]] = (values[2], values[3])
                if values[2] == "other":
                    pin = values[1].rsplit("/", 1)[-1]
                    report["other"].add(f"{re.sub(r'_ASAP7_75t_[A-Z]+$', '', values[4])}/{pin}")
        elif kind == "worst":
            report["worst"] = (number(values[0], path), number(values[1], path), int(values[2]))
        elif kind == "untimed":
            report["paths"][values[0]] = None
        elif kind == "path":
            words = values[3].split()
            cells = [(words[i], number(words[i + 1], path)) for i in range(0, len(words), 2)]
            for cell, _ in cells:
                if cell not in report["cells"]:
                    raise Failure(f"{path}: the path to {values[0]} names {cell}, which is not a hold cell")
            report["paths"][values[0]] = (number(values[1], path), values[2], cells)
        elif kind == "end":
            report["end"] = True
    missing = [key for key in ("session", "unloaded", "worst", "end") if key not in report]
    if missing:
        raise Failure(f"{path}: no {', '.join(missing)}")
    return report


def parse_slacks(path):
    """Reads one session's slacks.tsv: endpoint, worst hold slack in ps, check."""
    if not os.path.isfile(path):
        raise Failure(f"{path}: no slack table")
    slacks = {}
    with open(path) as handle:
        lines = handle.read().splitlines()
    if not lines or not lines[0].startswith("# generator scripts/hold_census.tcl"):
        raise Failure(f"{path}: no generator line")
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 3 or not re.fullmatch(NUMBER, fields[1]) or not re.fullmatch(r"\S+", fields[2]):
            raise Failure(f"{path}: unparsed line '{line}'")
        slacks[fields[0]] = float(fields[1])
    if not slacks:
        raise Failure(f"{path}: no endpoint")
    return slacks


def warnings(log):
    found = {}
    if os.path.isfile(log):
        with open(log) as handle:
            for line in handle:
                if line.startswith("Warning"):
                    text = line.strip()
                    found[text] = found.get(text, 0) + 1
    return found


# Figures

def percentile(values, share):
    """Linear interpolation between the closest ranks, as numpy's default."""
    ordered = sorted(values)
    place = (len(ordered) - 1) * share
    low = int(place)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (place - low)


def census(level, reports):
    """Counts and margin of one level from its two sign-off census sessions."""
    func, shift = reports["func"], reports["shift"]
    if func["cells"] != shift["cells"]:
        raise Failure(f"{level}: the func and shift sessions list different hold cells")
    cells = func["cells"]
    reach = {name: {**func["reach"][name], **shift["reach"][name]} for name in cells}
    endpoints = {pin for name in cells for pin in reach[name]}

    # Each endpoint: worst slack over the modes, and slack less the hold cells'
    # delay on the worst path of each mode
    slack = {}
    spare = {}
    judged = {}
    for mode in MODES:
        for pin, path in reports[mode]["paths"].items():
            if path is None:
                continue
            value, _, on_path = path
            slack[pin] = min(slack.get(pin, value), value)
            if on_path:
                left = value - sum(delay for _, delay in on_path)
                spare[pin] = min(spare.get(pin, left), left)
                for cell, _ in on_path:
                    judged.setdefault(cell, []).append(left)
    missing = sorted(pin for pin in endpoints if pin not in reports["func"]["paths"]
                     and pin not in reports["shift"]["paths"])
    if missing:
        raise Failure(f"{level}: no path reported for {len(missing)} endpoints behind hold cells, "
                      f"first {missing[0]}")

    rows = {}
    for name, (master, naming) in cells.items():
        kinds = {}
        logic = {}
        for pin, (kind, how) in reach[name].items():
            value = slack.get(pin)
            if kind not in kinds or (value is not None and (kinds[kind] is None or value < kinds[kind])):
                kinds[kind] = value
            logic[kind] = logic.get(kind, True) and how == "logic"
        if not kinds:
            kind = "none"
        else:
            timed = [(value, KINDS.index(kind), kind) for kind, value in kinds.items() if value is not None]
            kind = min(timed)[2] if timed else min(kinds, key=KINDS.index)
        if name not in judged:
            status = "off"
        elif min(judged[name]) >= 0:
            status = "margin"
        else:
            status = "needed"
        rows[name] = {"master": master, "naming": naming, "kind": kind, "status": status,
                      "logic": kind != "none" and logic[kind], "several": len(kinds) > 1}
    timed_ends = [pin for pin in endpoints if pin in slack]
    return {"cells": rows, "endpoints": len(endpoints), "timed": len(timed_ends),
            "through": len(spare), "spare_ok": sum(1 for value in spare.values() if value >= 0),
            "worst_behind": min((slack[pin] for pin in timed_ends), default=None),
            "excluded": {**func["excluded"], **shift["excluded"]}, "other": func["other"] | shift["other"]}


def compare(level, slacks):
    """Per endpoint hold slack, the worse of func and shift, flow minus sign-off."""
    worst = {}
    for parasitics in PARASITICS:
        merged = {}
        for mode in MODES:
            for pin, value in slacks[(parasitics, mode)].items():
                merged[pin] = min(merged.get(pin, value), value)
        worst[parasitics] = merged
    common = sorted(set(worst["flow"]) & set(worst["signoff"]))
    if not common:
        raise Failure(f"{level}: the flow's and the sign-off's sessions share no endpoint")
    differences = [(worst["flow"][pin] - worst["signoff"][pin], pin) for pin in common]
    values = [value for value, _ in differences]
    largest = max(differences)
    smallest = min(differences)
    return {"flow": min(worst["flow"].values()), "signoff": min(worst["signoff"].values()),
            "flow_at": min(worst["flow"], key=worst["flow"].get),
            "signoff_at": min(worst["signoff"], key=worst["signoff"].get),
            "common": len(common), "flow_only": len(set(worst["flow"]) - set(common)),
            "signoff_only": len(set(worst["signoff"]) - set(common)),
            "mean": sum(values) / len(values), "p99": percentile(values, 0.99),
            "largest": largest, "smallest": smallest}


# Record

def shown(level, args):
    """A level as the record names it: the top by its run, such as a derivative laid out from hzc_top."""
    return args.top_run if level == "hzc_top" else level


def session_name(session, args):
    return " ".join((shown(session[0], args),) + tuple(session[1:]))


def ps(value):
    return "-" if value is None else f"{value:.1f}"


def write_rst(path, args, inputs, levels, figures, comparisons, runs, reports, notes):
    os.makedirs(os.path.dirname(os.path.abspath(path)) or ".", exist_ok=True)
    first = f".. Generated by scripts/hold_census.py from {inputs}."
    if args.label:
        first = f".. Generated by scripts/hold_census.py: {args.label}. Inputs: {inputs}."
    lines = [first, "", "Hold cell census", "================", "",
             "Where the hold-fixing cells of each level's final routed netlist are, and why. A hold cell is an "
             "instance named ``hold*`` (the flow's repair after the clock tree and after global routing) or "
             "``hold_eco*`` (the top's repair after detailed routing) whose master is a buffer, or any instance "
             "of ``HB1xp67`` to ``HB4xp67`` (``HB, other name``: input buffers and the like that the repair "
             "resized into delay cells). Each level is timed at FF with the sign-off netlist and the sign-off "
             "parasitics, in func and in shift mode, as the sign-off timing session reads them, and with the "
             "flow's own parasitics of the same netlist for the comparison. The top reads its partitions by "
             "their FF views. Hold slack is that of every minimum-delay check (hold, removal and clock "
             "gating), as the sign-off session counts them, in ps.", "",
             "Each hold cell is followed through buffers, inverters and other hold cells to the pins it drives. "
             "A pin of a register, an SRAM, a partition or an output port is an endpoint; past a logic gate the "
             "timing graph gives the endpoints behind it (column ``via logic``). A cell that reaches endpoints "
             "of several kinds counts once, under the kind of its endpoint with the worst hold slack over both "
             "modes, and in the order " + ", ".join(KIND_TEXT[k] for k in KINDS) + " on a tie or when no "
             "endpoint of it is timed.", "",
             "The margin column is an estimate. For each endpoint behind hold cells and each mode, the hold "
             "cells on its worst hold path add their delays (input pin to output pin on the path, derated as "
             "the path is). Where the slack less that delay is still at least 0, those cells are not needed for "
             "a zero-margin hold check. A cell counts as margin when this holds for every endpoint and mode "
             "whose worst path passes through it, and as needed otherwise; a cell on no endpoint's worst hold "
             "path is not judged (``not judged``). Taking a cell out also changes the load on its driver and "
             "the wire, which the estimate ignores, and cells judged margin one by one may not all be taken "
             "out together.", ""]

    rows = []
    for level in levels:
        cells = figures[level]["cells"]
        comparison = comparisons[level]
        rows.append([shown(level, args), str(len(cells)),
                     str(sum(1 for c in cells.values() if c["status"] == "margin")),
                     str(sum(1 for c in cells.values() if c["status"] == "needed")),
                     str(sum(1 for c in cells.values() if c["status"] == "off")),
                     ps(comparison["signoff"]), ps(comparison["flow"]), f"{comparison['mean']:+.1f}",
                     f"{comparison['p99']:+.1f}", f"{comparison['largest'][0]:+.1f}"])
    lines += ["Summary", "-------", ""]
    lines += table(["level", "hold cells", "margin", "needed", "not judged", "worst hold sign-off (ps)",
                    "worst hold flow (ps)", "flow - sign-off mean", "p99", "largest"], rows)

    for level in levels:
        figure = figures[level]
        cells = figure["cells"]
        comparison = comparisons[level]
        lines += [shown(level, args), "-" * len(shown(level, args)), ""]
        kinds = [kind for kind in KINDS + ["none"] if any(c["kind"] == kind for c in cells.values())]
        rows = []
        for kind in kinds + ["total"]:
            chosen = [c for c in cells.values() if kind == "total" or c["kind"] == kind]
            rows.append([KIND_TEXT.get(kind, kind)] +
                        [str(sum(1 for c in chosen if c["naming"] == naming)) for naming in NAMES] +
                        [str(len(chosen)), str(sum(1 for c in chosen if c["logic"]))] +
                        [str(sum(1 for c in chosen if c["status"] == status))
                         for status in ("margin", "needed", "off")])
        lines += [f"Hold cells of ``{shown(level, args)}`` by the kind of endpoint that they protect, by name and by the "
                  "margin estimate.", ""]
        lines += table(["endpoint", NAME_TEXT["hold"], NAME_TEXT["hold_eco"], NAME_TEXT["other_name"], "total",
                        "via logic", "margin", "needed", "not judged"], rows)

        masters = sorted({c["master"] for c in cells.values()})
        rows = []
        for master in masters:
            chosen = [c for c in cells.values() if c["master"] == master]
            rows.append([master] + [str(sum(1 for c in chosen if c["naming"] == naming)) for naming in NAMES] +
                        [str(len(chosen))])
        lines += ["By master:", ""]
        lines += table(["master", NAME_TEXT["hold"], NAME_TEXT["hold_eco"], NAME_TEXT["other_name"], "total"],
                       rows)

        several = sum(1 for c in cells.values() if c["several"])
        text = (f"{figure['endpoints']} endpoints lie behind hold cells, {figure['timed']} of them timed in "
                f"at least one mode, with a worst hold slack of {ps(figure['worst_behind'])} ps. "
                f"{figure['through']} have hold cells on their worst hold path in at least one mode, and for "
                f"{figure['spare_ok']} of these the slack less those cells' delay stays at least 0 in each mode "
                f"whose worst path has them. {several} cells reach endpoints of more than one kind.")
        if figure["other"]:
            text += (" Endpoints of the kind other are the pins "
                     + ", ".join(f"``{pin}``" for pin in sorted(figure["other"])) + ".")
        if figure["excluded"]:
            text += (" Named ``hold*`` but no buffer, and so not counted: "
                     + ", ".join(f"``{name}`` ({master})" for name, master in sorted(figure["excluded"].items()))
                     + ".")
        lines += [text, ""]

        largest, largest_at = comparison["largest"]
        smallest, smallest_at = comparison["smallest"]
        lines += [f"Hold slack of ``{shown(level, args)}`` at FF with the flow's parasitics against the sign-off's, the same "
                  "netlist and constraints, each endpoint at the worse of func and shift. The difference is "
                  "flow minus sign-off in ps over the endpoints that both time.", ""]
        lines += table(["figure", "value", "endpoint"], [
            ["worst, sign-off", ps(comparison["signoff"]), comparison["signoff_at"]],
            ["worst, flow", ps(comparison["flow"]), comparison["flow_at"]],
            ["endpoints compared", str(comparison["common"]),
             f"{comparison['flow_only']} flow only, {comparison['signoff_only']} sign-off only"],
            ["difference, mean", f"{comparison['mean']:+.2f}", ""],
            ["difference, 99th percentile", f"{comparison['p99']:+.2f}", ""],
            ["difference, largest", f"{largest:+.2f}", largest_at],
            ["difference, smallest", f"{smallest:+.2f}", smallest_at],
        ])

    rows = []
    for session, entry in runs.items():
        report = reports.get(session)
        memory = "-" if entry.get("memory") is None else f"{entry['memory']:.2f}"
        worst = "-" if report is None else f"{report['worst'][0]:.1f}"
        rows.append([session_name(session, args), f"{entry['seconds']:.0f}", memory, worst])
    lines += ["Sessions", "--------", "",
              "One sta session for each level, mode and set of parasitics, at FF; the worst hold slack over "
              f"all endpoints in ps. Their folders are under {args.out}.", ""]
    lines += table(["session", "time (s)", "memory (GB)", "worst hold"], rows)

    if notes:
        lines += ["Notes", "-----", ""]
        lines += [f"- {note}" for note in notes]
        lines.append("")
    with open(path + ".tmp", "w") as out:
        out.write("\n".join(lines))
    os.replace(path + ".tmp", path)


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--levels", default=",".join(LEVELS))
    parser.add_argument("--netlist", default="build/signoff/{run}/layout/final.v",
                        help="final netlist of the sign-off run, with {level} or {run}")
    parser.add_argument("--signoff-spef", default="build/signoff/{run}/parasitics/FF.spef",
                        help="the sign-off parasitics at FF, with {level} or {run}")
    parser.add_argument("--flow-spef", default="build/{level}/results/asap7/{level}/{variant}/6_final.spef",
                        help="the flow's own parasitics, with {level}, {run} or {variant}")
    parser.add_argument("--top-run", default="hzc_top",
                        help="the top's {run}: its sign-off folder and build folder, e.g. that of an ECO")
    parser.add_argument("--top-variant", default="base", help="the top's {variant}: its layout variant")
    parser.add_argument("--views", default="build/{level}/views/{level}_fast.lib",
                        help="FF timing views of the partitions, with {level}, for the top")
    parser.add_argument("--sdc", default="constraints/{level}_{mode}.sdc", help="with {level} and {mode}")
    parser.add_argument("--libs", default="", help="slow-corner libraries of the flow")
    parser.add_argument("--macro-libs", default="", help="typical views of the macros")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--out", default="build/hold_census")
    parser.add_argument("--report", default="runs/hold_census.rst")
    parser.add_argument("--label", default="", help="said on the record's first line, e.g. which build")
    parser.add_argument("--check-report", metavar="FILE", help="only read one session report")
    args = parser.parse_args()

    if args.check_report:
        try:
            parse(args.check_report)
        except Failure as error:
            print(f"HOLD FAILED: {error}")
            return 1
        print(f"{args.check_report}: read")
        return 0

    def expand(pattern, level):
        top = level == "hzc_top"
        return pattern.format(level=level, run=args.top_run if top else level,
                              variant=args.top_variant if top else "base")

    try:
        levels = args.levels.split(",")
        if any(level not in LEVELS for level in levels):
            raise Failure(f"unknown level in {args.levels}")
        if shutil.which("sta") is None:
            raise Failure("sta is not on the PATH")
        if not args.libs:
            raise Failure("--libs is required")
        inputs = []
        for level in levels:
            inputs += [expand(args.netlist, level), expand(args.signoff_spef, level),
                       expand(args.flow_spef, level)]
            inputs += [args.sdc.format(level=level, mode=mode) for mode in MODES]
            if level == "hzc_top":
                inputs += [args.views.format(level=partition) for partition in PARTITIONS]
        inputs += args.macro_libs.split()
        missing = [path for path in inputs if not os.path.isfile(path)]
        if missing:
            raise Failure(f"missing input {', '.join(missing)}")
        libraries = corner_libraries(args.libs.split(), args.macro_libs.split(), CORNER,
                                     os.path.join(args.out, "liberty"))
        macros = macro_cells(args.macro_libs.split()) + PARTITIONS
    except Failure as error:
        print(f"HOLD FAILED: {error}")
        return 1

    def launcher(level, mode, parasitics):
        spef = args.signoff_spef if parasitics == "signoff" else args.flow_spef
        views = [args.views.format(level=partition) for partition in PARTITIONS] if level == "hzc_top" else []
        environment = {
            "HZC_LEVEL": level, "HZC_MODE": mode, "HZC_PARASITICS": parasitics,
            "HZC_LIBS": " ".join(libraries + views), "HZC_NETLIST": expand(args.netlist, level),
            "HZC_SPEF": expand(spef, level), "HZC_SDC": args.sdc.format(level=level, mode=mode),
            "HZC_MACROS": " ".join(macros), "HZC_PARTITIONS": " ".join(PARTITIONS),
            "HZC_CENSUS": "1" if parasitics == "signoff" else "0",
            "HZC_OUT": os.path.join(args.out, f"{level}_{mode}_{parasitics}"),
        }
        return lambda: start((level, mode, parasitics), environment, args.threads, environment["HZC_OUT"])

    # The top first, since it takes longest
    sessions = [(level, mode, parasitics) for level in reversed(levels) for parasitics in PARASITICS
                for mode in MODES]
    finished = run_all(args.jobs, [launcher(*session) for session in sessions], args.timeout)
    runs = {entry["session"]: entry for entry in finished}
    runs = {session: runs[session] for session in sessions}

    failures = []
    reports = {}
    slacks = {}
    for session, entry in runs.items():
        name = session_name(session, args)
        log = os.path.join(entry["folder"], "session.log")
        if entry.get("timed_out"):
            failures.append(f"{name}: timed out after {entry['seconds']:.0f} s")
            continue
        if entry["code"] != 0:
            reason = f"the session exited with {entry['code']}, see {log}"
            with open(log) as handle:
                for line in handle:
                    if line.startswith("HOLD FAILED: "):
                        reason = line.strip()[len("HOLD FAILED: "):] + f" (exit {entry['code']})"
                    elif line.startswith("Error"):
                        reason = f"the session stopped at '{line.strip()}' (exit {entry['code']})"
            failures.append(f"{name}: {reason}")
            continue
        try:
            report = parse(os.path.join(entry["folder"], "report.txt"))
            if report["session"] != session:
                raise Failure(f"the report is of {' '.join(report['session'])}")
            reports[session] = report
            slacks[session] = parse_slacks(os.path.join(entry["folder"], "slacks.tsv"))
        except Failure as error:
            failures.append(f"{name}: {error}")

    figures = {}
    comparisons = {}
    if not failures:
        try:
            for level in levels:
                figures[level] = census(level, {mode: reports[(level, mode, "signoff")] for mode in MODES})
                comparisons[level] = compare(level, {(parasitics, mode): slacks[(level, mode, parasitics)]
                                                     for parasitics in PARASITICS for mode in MODES})
        except Failure as error:
            failures.append(str(error))

    for session, entry in runs.items():
        print(f"{session_name(session, args)}: {entry['seconds']:.0f} s, exit {entry['code']}")
    if failures:
        for line in failures:
            print(f"HOLD FAILED: {line}")
        print(f"{args.report} not written")
        return 1

    notes = []
    for level in levels:
        for mode in MODES:
            report = reports[(level, mode, "signoff")]
            references = ", ".join(f"``{clock}`` at ``{pin}``" for clock, pin in sorted(report["reference"].items()))
            if references:
                notes.append(f"{shown(level, args)} {mode}: the constraints placed the port delays of {references}.")
    for session, entry in runs.items():
        for text, count in sorted(warnings(os.path.join(entry["folder"], "session.log")).items()):
            notes.append(f"{session_name(session, args)} warned {count} times: {text}")
    sources = (f"{args.netlist}, {args.signoff_spef}, {args.flow_spef}, {args.views} (top), {args.sdc}, "
               "the ASAP7 libraries of the flow at FF and the macros' typical views")
    write_rst(args.report, args, sources, levels, figures, comparisons, runs, reports, notes)

    for level in levels:
        cells = figures[level]["cells"]
        comparison = comparisons[level]
        print(f"{shown(level, args)}: {len(cells)} hold cells, "
              f"{sum(1 for c in cells.values() if c['status'] == 'margin')} margin, "
              f"{sum(1 for c in cells.values() if c['status'] == 'needed')} needed, "
              f"{sum(1 for c in cells.values() if c['status'] == 'off')} not judged; "
              f"worst hold sign-off {comparison['signoff']:.1f} ps, flow {comparison['flow']:.1f} ps, "
              f"flow - sign-off mean {comparison['mean']:+.1f}, p99 {comparison['p99']:+.1f}, "
              f"largest {comparison['largest'][0]:+.1f} ps at {comparison['largest'][1]}")
    print(f"wrote {args.report}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
