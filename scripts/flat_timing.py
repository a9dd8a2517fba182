#!/usr/bin/env python3
"""Flat timing of hzc_top with its partitions, at SS and FF in func and shift.

Each corner and mode is one session of scripts/flat_timing.tcl, after the
SPEFs are joined at the partition pins (scripts/flat_spef.py). We collect each
session's report.txt into a short table, and the run fails when a session
fails, a figure cannot be read, or a setup or hold check misses.
"""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_spef  # noqa: E402

SESSIONS = [("SS", "func"), ("SS", "shift"), ("FF", "func"), ("FF", "shift")]
SLICES = ["u_slice0", "u_slice1", "u_slice2", "u_slice3"]
PARTITIONS = SLICES + ["u_remap"]
MACROS = 3
HERE = os.path.dirname(os.path.abspath(__file__))


class Failure(Exception):
    pass


# Libraries

def gate_fixed(source, target):
    """Copies a Liberty file without the `when` of the clock gates' CLK to GCLK arc.

    OpenSTA passes no clock edge through an ICG whose ENA or SE is held at 1
    while that arc is conditional, which leaves every gated register untimed
    in shift mode. Returns the number of lines taken out.
    """
    depth = 0
    cell = pin = timing = None
    dropped = 0
    with open(source) as handle, open(target + ".tmp", "w") as out:
        out.write(f"/* {source} without the clock gates' enabled condition, by scripts/flat_timing.py */\n")
        for line in handle:
            text = line.strip()
            group = re.match(r'(cell|pin|timing)\s*\(\s*"?([^")]*)"?\s*\)\s*\{', text)
            if group:
                kind, name = group.groups()
                if kind == "cell":
                    cell = (depth, name)
                elif kind == "pin":
                    pin = (depth, name)
                else:
                    timing = depth
            if (timing is not None and cell and cell[1].startswith("ICG") and pin and pin[1] == "GCLK"
                    and text.replace(" ", "") == 'when:"(ENA)+(!ENA*SE)";'):
                dropped += 1
                continue
            out.write(line)
            depth += text.count("{") - text.count("}")
            if timing is not None and depth <= timing:
                timing = None
            if pin and depth <= pin[0]:
                pin = None
            if cell and depth <= cell[0]:
                cell = None
    os.replace(target + ".tmp", target)
    return dropped


def corner_libraries(slow_libs, macro_libs, corner, folder):
    libraries = []
    os.makedirs(folder, exist_ok=True)
    for library in slow_libs:
        library = library.replace("_SS_", f"_{corner}_")
        if not os.path.isfile(library):
            raise Failure(f"missing library {library}")
        if "_SEQ_" in os.path.basename(library) and not library.endswith(".gz"):
            copy = os.path.join(folder, os.path.basename(library))
            if gate_fixed(library, copy) == 0:
                raise Failure(f"{library} has no clock gate with a conditional CLK to GCLK arc")
            library = copy
        libraries.append(library)
    for library in macro_libs:
        if not os.path.isfile(library):
            raise Failure(f"missing library {library}")
        libraries.append(library)
    return libraries


# Sessions

def start(session, environment, threads, folder):
    os.makedirs(folder, exist_ok=True)
    for name in ("report.txt", "setup.rpt", "hold.rpt"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    log = open(os.path.join(folder, "session.log"), "w")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               os.path.join(HERE, "flat_timing.tcl")]
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                               env={**os.environ, **environment})
    log.close()
    return {"session": session, "process": process, "folder": folder, "start": time.time()}


def run_all(jobs, pending, timeout):
    """Runs the sessions, at most jobs at a time, and records time and peak memory."""
    running = []
    finished = []
    while pending or running:
        while pending and len(running) < jobs:
            running.append(pending.pop(0)())
        time.sleep(1)
        for entry in list(running):
            pid, status, usage = os.wait4(entry["process"].pid, os.WNOHANG)
            elapsed = time.time() - entry["start"]
            if pid == 0:
                if elapsed > timeout:
                    entry["process"].kill()
                    entry["process"].wait()
                    entry.update(code=None, seconds=elapsed, memory=None, timed_out=True)
                    running.remove(entry)
                    finished.append(entry)
                continue
            entry["process"].returncode = os.waitstatus_to_exitcode(status)
            entry.update(code=entry["process"].returncode, seconds=elapsed,
                         memory=usage.ru_maxrss / 1024 / 1024, timed_out=False)
            running.remove(entry)
            finished.append(entry)
    return finished


# Reports

PATTERNS = [
    ("generator", r"generator scripts/flat_timing\.tcl"),
    ("session", r"session (SS|FF) (func|shift)"),
    ("period", r"period_ps (\S+)"),
    ("reference", r"reference (clk|pclk) (\S+)"),
    ("unloaded", r"annotation unloaded (\d+)"),
    ("open_outputs", r"open_outputs (\d+) ?(.*)"),
    ("derated", r"derated_macros (\d+) instances (\d+)"),
    ("slack", r"(setup|hold) (\S+) misses (\d+)"),
    ("untimed", r"(unclocked|unconstrained) (\S+) (\d+)"),
    ("spare", r"spare_unclocked (\S+) (\d+)"),
    ("boundary", r"boundary (\S+) (\S+) (input|output) (\d+) "
                 r"(?:none - -|(\S+) (\S+) (\S+)) (?:none - -|(\S+) (\S+) (\S+))"),
    ("arrival", r"arrival (clk|pclk) (\S+) (\d+) (\S+) (\S+) (\S+)"),
    ("window", r"window_ps (\S+)"),
    ("port_registers", r"port_registers (\S+) (\d+) (\S+) (\S+) (\S+) (\S+)"),
    ("end", r"end"),
]


def number(text, path):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{path}: '{text}' is not a number")


def parse(path):
    if not os.path.isfile(path):
        raise Failure(f"{path}: no report")
    report = {"reference": {}, "unclocked": {}, "unconstrained": {}, "spare_unclocked": {}, "boundary": [],
              "arrival": {}, "port_registers": {}}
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
        if kind == "generator":
            continue
        if kind == "session":
            report["session"] = values
        elif kind == "period":
            report["period"] = number(values[0], path)
        elif kind == "reference":
            report["reference"][values[0]] = values[1]
        elif kind == "unloaded":
            report["unloaded"] = int(values[0])
        elif kind == "open_outputs":
            report["open_outputs"] = values[1].split()
        elif kind == "derated":
            report["derated"] = int(values[0])
            report["macros"] = int(values[1])
        elif kind == "slack":
            report[values[0]] = (number(values[1], path), int(values[2]))
        elif kind == "untimed":
            report[values[0]][values[1]] = int(values[2])
        elif kind == "spare":
            report["spare_unclocked"][values[0]] = int(values[1])
        elif kind == "boundary":
            setup = None if values[4] is None else number(values[4], path)
            hold = None if values[7] is None else number(values[7], path)
            report["boundary"].append({"instance": values[0], "group": values[1], "direction": values[2],
                                       "pins": int(values[3]), "setup": setup, "hold": hold})
        elif kind == "arrival":
            times = [number(value, path) for value in values[3:]]
            report["arrival"][(values[0], values[1])] = (int(values[2]), *times)
        elif kind == "window":
            report["window"] = number(values[0], path)
        elif kind == "port_registers":
            report["port_registers"][values[0]] = {
                "count": int(values[1]), "min": number(values[2], path), "max": number(values[3], path),
                "distance": number(values[4], path), "register": values[5]}
        elif kind == "end":
            report["end"] = True
    missing = [key for key in ("session", "period", "unloaded", "derated", "setup", "hold", "window", "end")
               if key not in report]
    missing += [f"{key} count of {level}" for key in ("unclocked", "unconstrained", "spare_unclocked")
                for level in ["top"] + PARTITIONS if level not in report[key]]
    missing += [f"reference {clock}" for clock in ("clk", "pclk") if clock not in report["reference"]]
    missing += [f"arrival of {level}" for level in ["top"] + PARTITIONS if ("clk", level) not in report["arrival"]]
    missing += [f"port registers of {level}" for level in PARTITIONS if level not in report["port_registers"]]
    missing += [f"ports of {level}" for level in PARTITIONS
                if not any(row["instance"] == level for row in report["boundary"])]
    if missing:
        raise Failure(f"{path}: no {', '.join(missing)}")
    return report


def judge(report):
    """The misses of one session, as sentences."""
    problems = []
    corner, mode = report["session"]
    for check in ("setup", "hold"):
        slack, misses = report[check]
        if slack < 0 or misses:
            problems.append(f"{corner} {mode}: {check} misses by {-slack:.1f} ps on {misses} paths")
    if report["derated"] != MACROS:
        problems.append(f"{corner} {mode}: the SDC derates {report['derated']} of the {MACROS} "
                        "typical-only macros")
    for level, count in report["unclocked"].items():
        if count:
            problems.append(f"{corner} {mode}: {count} register clock pins without a clock in {level}")
    for level, count in report["unconstrained"].items():
        if count:
            problems.append(f"{corner} {mode}: {count} unconstrained endpoints in {level}")
    return problems


def warnings(log):
    found = {}
    if os.path.isfile(log):
        with open(log) as handle:
            for line in handle:
                if line.startswith("Warning"):
                    text = line.strip()
                    found[text] = found.get(text, 0) + 1
    return found


# Table

def table(header, rows):
    """A simple reST table; the first column may not be empty."""
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    rule = "  ".join("=" * width for width in widths)

    def line(row):
        return "  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip()

    return [rule, line(header), rule] + [line(row) for row in rows] + [rule, ""]


def slack_text(value):
    return "none" if value is None else f"{value:.1f}"


def worst_path(folder, check):
    """Start, end and slack of the first path in a session's setup.rpt or hold.rpt."""
    path = os.path.join(folder, f"{check}.rpt")
    if not os.path.isfile(path):
        raise Failure(f"{path}: no report")
    start = end = slack = None
    with open(path) as handle:
        for line in handle:
            if start is None and line.startswith("Startpoint: "):
                start = line.split(maxsplit=1)[1].strip()
            elif end is None and line.startswith("Endpoint: "):
                end = line.split(maxsplit=1)[1].strip()
            elif slack is None and re.search(r"slack \((MET|VIOLATED)\)", line):
                slack = number(line.split()[0], path)
                break
    if None in (start, end, slack):
        raise Failure(f"{path}: no worst path")
    return start, end, slack


def write_rst(path, args, runs, reports, joined, unread, problems, failures, worst=None):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    sources = (f"{args.slice}, {args.remap}, {args.top_netlist}, {args.top_spef}, "
               f"{args.sdc} and the ASAP7 libraries of the flow")
    if args.development:
        first = (f".. DEVELOPMENT RUN, not for sign-off: the top is a placed netlist with parasitics "
                 f"estimated from placement and no clock tree. Generated by scripts/flat_timing.py from {sources}.")
    else:
        first = f".. Generated by scripts/flat_timing.py from {sources}."
    done = [session for session in runs if session in reports]
    lines = [first, "", "Flat timing", "===========", ""]
    if not runs:
        lines += [f"The run stopped before any timer session: {failures[0]}.", ""]
        with open(path, "w") as out:
            out.write("\n".join(lines))
        return
    verdict = "failed" if problems or failures else "passed"
    text = (f"The top was timed flat with its four slices and the remap, one timer session for each corner "
            f"and mode, and the run {verdict}. Each partition keeps its own extracted SPEF, and the {joined} "
            f"nets that cross a partition pin were joined into single networks. The fakeram views are typical "
            f"only and take the SDC's 10% derate.")
    if done and all(not any(reports[s]["unclocked"].values()) and not any(reports[s]["unconstrained"].values())
                    for s in done):
        text += " Every register has a clock and every endpoint is constrained."
    if done:
        spares = max(sum(reports[s]["spare_unclocked"].values()) for s in done)
        text += (f" The {spares} clock pins of the spare flops, which are tied low, are counted apart in every "
                 f"session and are no miss.")
    lines += [text, ""]

    rows = []
    for session in runs:
        entry = runs[session]
        report = reports.get(session)
        status = "ok"
        if entry.get("timed_out"):
            status = "timed out"
        elif entry["code"] != 0:
            status = f"exit {entry['code']}"
        elif report is None:
            status = "unread"
        elif judge(report):
            status = "misses"
        memory = "-" if entry.get("memory") is None else f"{entry['memory']:.1f}"
        setup = hold = ("-", "-")
        if report:
            setup = (f"{report['setup'][0]:.1f}", str(report["setup"][1]))
            hold = (f"{report['hold'][0]:.1f}", str(report["hold"][1]))
        rows.append([" ".join(session), f"{entry['seconds']:.0f}", memory, *setup, *hold, status])
    lines += ["Sessions", "--------", ""]
    lines += table(["session", "time (s)", "memory (GB)", "setup (ps)", "misses", "hold (ps)", "misses",
                    "result"], rows)
    if worst:
        lines += ["Worst paths", "-----------", "",
                  "The worst path of each check in each session, slack in ps. The worst ten are in setup.rpt "
                  f"and hold.rpt of the session's folder under {args.out}.", ""]
        lines += table(["session", "check", "slack (ps)", "startpoint", "endpoint"],
                       [[" ".join(session), check, f"{slack:.1f}", f"``{start}``", f"``{end}``"]
                        for (session, check), (start, end, slack) in worst.items()])
        lines += [""]
    else:
        lines += ["The worst ten paths of each check are in setup.rpt and hold.rpt of the session's folder "
                  f"under {args.out}.", ""]

    if done:
        lines += ["Clock arrival", "-------------", "",
                  "Arrival of ``clk`` in ps at the rising-edge registers of each level, as the mean and the "
                  "earliest and latest register. Each register counts at the midpoint of its early and late "
                  "arrival.", ""]
        rows = []
        for level in ["top"] + PARTITIONS:
            row = [level]
            for session in done:
                count, mean, low, high = reports[session]["arrival"][("clk", level)]
                row.append(f"{mean:.1f} ({low:.1f} to {high:.1f})")
            rows.append(row)
        lines += table(["level"] + [" ".join(s) for s in done], rows)

        lines += ["Port window", "-----------", "",
                  "The largest distance in ps of a partition's port registers from the mean arrival of the "
                  "top's own registers, against a window of 5% of the period or 30 ps, whichever is larger. "
                  "The ports that reach nearly every register (``rst_n``, ``scan_en``, ``test_mode``) are "
                  "left out.", ""]
        rows = []
        for level in PARTITIONS:
            row = [level, str(reports[done[0]]["port_registers"][level]["count"])]
            for session in done:
                report = reports[session]
                distance = report["port_registers"][level]["distance"]
                mark = "" if distance <= report["window"] else " outside"
                row.append(f"{distance:.1f}{mark}")
            rows.append(row)
        rows.append(["window", ""] + [f"{reports[s]['window']:.1f}" for s in done])
        lines += table(["partition", "registers"] + [" ".join(s) for s in done], rows)

        lines += ["Partition ports", "---------------", "",
                  "Worst slack in ps of the paths through each group of partition pins, setup and hold in "
                  "func and hold in shift, where setup has the whole shift period. A group without paths "
                  "shows none.", ""]
        columns = [(s, "setup") for s in done if s[1] == "func"] + [(s, "hold") for s in done]
        keys = []
        for session in done:
            for row in reports[session]["boundary"]:
                key = (row["instance"], row["group"], row["direction"], row["pins"])
                if key not in keys:
                    keys.append(key)
        rows = []
        for key in keys:
            row = [key[0], key[1], key[2], str(key[3])]
            for session, check in columns:
                match = [r for r in reports[session]["boundary"]
                         if (r["instance"], r["group"], r["direction"]) == key[:3]]
                row.append(slack_text(match[0][check]) if match else "-")
            rows.append(row)
        header = ["instance", "ports", "dir", "pins"] + [f"{' '.join(s)} {check}" for s, check in columns]
        lines += table(header, rows)

    notes = []
    for corner in sorted({s[0] for s in done}, reverse=True):
        report = reports[[s for s in done if s[0] == corner][0]]
        notes.append(f"At {corner} the SDC placed the port delays at ``{report['reference']['clk']}`` for "
                     f"``clk`` and at ``{report['reference']['pclk']}`` for ``pclk``.")
    unloaded = sorted({reports[s]["unloaded"] for s in done})
    if unloaded:
        notes.append(f"{' or '.join(str(n) for n in unloaded)} drivers without loads carry no parasitics, "
                     "which the annotation check allows.")
    open_outputs = sorted({name for s in done for name in reports[s]["open_outputs"]})
    if open_outputs:
        notes.append(f"These partition outputs are open in the top: {', '.join(f'``{n}``' for n in open_outputs)}.")
    if unread:
        notes.append("These partition pins are connected in the top but read by nothing inside, so their "
                     f"nets end at the pin: {', '.join(f'``{n}``' for n in sorted(unread))}.")
    for session in runs:
        found = warnings(os.path.join(runs[session]["folder"], "session.log"))
        for text, count in sorted(found.items()):
            notes.append(f"{' '.join(session)} warned {count} times: {text}")
    notes += [f"{line}." for line in problems + failures]
    if notes:
        lines += ["Notes", "-----", ""]
        lines += [f"- {note}" for note in notes]
        lines.append("")
    with open(path, "w") as out:
        out.write("\n".join(lines))


# Main

def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--slice", help="sign-off folder of hzc_slice")
    parser.add_argument("--remap", help="sign-off folder of hzc_remap")
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-spef", help="the top's SPEF, with {corner} for the corner")
    parser.add_argument("--sdc", default="constraints/hzc_top_{mode}.sdc")
    parser.add_argument("--libs", default="", help="slow-corner libraries of the flow")
    parser.add_argument("--macro-libs", default="", help="typical views of the macros")
    parser.add_argument("--development", action="store_true",
                        help="the top is a placed netlist with estimated parasitics")
    parser.add_argument("--sessions", default=",".join(f"{c}:{m}" for c, m in SESSIONS))
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--out", default="build/flat_timing")
    parser.add_argument("--report", default="runs/flat_timing.rst")
    parser.add_argument("--check-report", metavar="FILE", help="only read and judge one session report")
    args = parser.parse_args()

    if args.check_report:
        try:
            problems = judge(parse(args.check_report))
        except Failure as error:
            print(f"FLAT FAILED: {error}")
            return 1
        for problem in problems:
            print(f"FLAT FAILED: {problem}")
        return 1 if problems else 0

    try:
        sessions = [tuple(item.split(":")) for item in args.sessions.split(",")]
        if any(session not in SESSIONS for session in sessions):
            raise Failure(f"unknown session in {args.sessions}")
        if shutil.which("sta") is None:
            raise Failure("sta is not on the PATH")
        for name in ("slice", "remap", "top_netlist", "top_spef", "libs"):
            if not getattr(args, name):
                raise Failure(f"--{name.replace('_', '-')} is required")
        corners = sorted({corner for corner, _ in sessions})
        inputs = [f"{args.slice}/layout/final.v", f"{args.remap}/layout/final.v", args.top_netlist]
        for corner in corners:
            inputs += [f"{args.slice}/parasitics/{corner}.spef", f"{args.remap}/parasitics/{corner}.spef",
                       args.top_spef.format(corner=corner)]
        inputs += [args.sdc.format(mode=mode) for mode in sorted({mode for _, mode in sessions})]
        missing = [path for path in inputs if not os.path.isfile(path)]
        if missing:
            hint = "" if args.development else " (a top that is not yet routed can be timed in development mode)"
            raise Failure(f"missing input {', '.join(missing)}{hint}")

        # Libraries and joined boundary nets for each corner
        prepared = {}
        unread = set()
        joined = 0
        for corner in corners:
            folder = os.path.join(args.out, corner)
            libraries = corner_libraries(args.libs.split(), args.macro_libs.split(), corner,
                                         os.path.join(folder, "liberty"))
            boundary = os.path.join(folder, "boundary.spef")
            spefs = {instance: f"{args.slice}/parasitics/{corner}.spef" for instance in SLICES}
            spefs["u_remap"] = f"{args.remap}/parasitics/{corner}.spef"
            try:
                joined, open_pins, problems = flat_spef.join(args.top_spef.format(corner=corner), spefs, boundary)
            except flat_spef.SpefError as error:
                raise Failure(str(error))
            if problems:
                raise Failure(f"{corner}: cannot join the SPEFs: {'; '.join(problems[:5])}")
            unread.update(open_pins)
            prepared[corner] = (libraries, boundary)
    except Failure as error:
        print(f"FLAT FAILED: {error}")
        write_rst(args.report, args, {}, {}, 0, set(), [], [str(error)])
        return 1

    def launcher(corner, mode):
        libraries, boundary = prepared[corner]
        environment = {
            "HZC_CORNER": corner, "HZC_MODE": mode, "HZC_LIBS": " ".join(libraries),
            "HZC_TOP_NETLIST": args.top_netlist,
            "HZC_SLICE_NETLIST": f"{args.slice}/layout/final.v",
            "HZC_REMAP_NETLIST": f"{args.remap}/layout/final.v",
            "HZC_SLICE_SPEF": f"{args.slice}/parasitics/{corner}.spef",
            "HZC_REMAP_SPEF": f"{args.remap}/parasitics/{corner}.spef",
            "HZC_TOP_SPEF": args.top_spef.format(corner=corner), "HZC_BOUNDARY_SPEF": boundary,
            "HZC_SDC": args.sdc.format(mode=mode),
            "HZC_OUT": os.path.join(args.out, f"{corner}_{mode}"),
        }
        return lambda: start((corner, mode), environment, args.threads, environment["HZC_OUT"])

    finished = run_all(args.jobs, [launcher(*session) for session in sessions], args.timeout)
    runs = {entry["session"]: entry for entry in finished}
    runs = {session: runs[session] for session in sessions}

    reports = {}
    failures = []
    problems = []
    for session, entry in runs.items():
        name = " ".join(session)
        log = os.path.join(entry["folder"], "session.log")
        if entry.get("timed_out"):
            failures.append(f"{name}: timed out after {entry['seconds']:.0f} s")
            continue
        if entry["code"] != 0:
            reason = f"the session exited with {entry['code']}, see {log}"
            with open(log) as handle:
                for line in handle:
                    if line.startswith("FLAT FAILED: "):
                        reason = line.strip()[len("FLAT FAILED: "):]
                    elif line.startswith("Error"):
                        reason = f"the session stopped at '{line.strip()}'"
            failures.append(f"{name}: {reason}")
            continue
        try:
            report = parse(os.path.join(entry["folder"], "report.txt"))
        except Failure as error:
            failures.append(f"{name}: {error}")
            continue
        if report["session"] != session:
            failures.append(f"{name}: the report is of {' '.join(report['session'])}")
            continue
        reports[session] = report
        problems += judge(reports[session])

    worst = {}
    for session in reports:
        for check in ("setup", "hold"):
            try:
                worst[(session, check)] = worst_path(runs[session]["folder"], check)
            except Failure as error:
                failures.append(f"{' '.join(session)}: {error}")

    write_rst(args.report, args, runs, reports, joined, unread, problems, failures, worst)

    for session, entry in runs.items():
        print(f"{' '.join(session)}: {entry['seconds']:.0f} s, exit {entry['code']}")
    if args.development:
        print("development run: the top is placed, with estimated parasitics and no clock tree")
    for line in failures + problems:
        print(f"FLAT FAILED: {line}")
    for session in reports:
        for check in ("setup", "hold"):
            if reports[session][check][1]:
                print(f"  worst {check} paths: {os.path.join(runs[session]['folder'], check + '.rpt')}")
    print(f"wrote {args.report}")
    return 1 if failures or problems else 0


if __name__ == "__main__":
    sys.exit(main())
