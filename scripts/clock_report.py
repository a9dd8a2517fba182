#!/usr/bin/env python3
"""Clock insertion delay and skew of hzc_top with its partitions read flat, at SS, TT and FF."""

import argparse
import hashlib
import os
import re
import shutil
import subprocess
import sys
import time

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import flat_timing  # noqa: E402
from flat_timing import Failure, PARTITIONS, SLICES, corner_libraries, run_all, table  # noqa: E402

flat_spef = flat_timing.flat_spef
CORNERS = ["SS", "TT", "FF"]
CLOCKS = ["clk", "pclk"]
LEVELS = ["top"] + PARTITIONS
HERE = os.path.dirname(os.path.abspath(__file__))


# Sessions

def start(corner, environment, threads, folder):
    os.makedirs(folder, exist_ok=True)
    for name in ("report.txt", "registers.tsv"):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    log = open(os.path.join(folder, "session.log"), "w")
    command = ["sta", "-no_init", "-no_splash", "-threads", str(threads), "-exit",
               os.path.join(HERE, "clock_report.tcl")]
    process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT,
                               env={**os.environ, **environment})
    log.close()
    return {"session": corner, "process": process, "folder": folder, "start": time.time()}


# Reports

PATTERNS = [
    ("generator", r"generator scripts/clock_report\.tcl"),
    ("session", r"session (SS|TT|FF) func"),
    ("unannotated", r"unannotated (\d+)"),
    ("clock", r"clock (clk|pclk) period_ps (\S+)"),
    ("port_load", r"port_load (clk|pclk) (\d+) (\S+)"),
    ("falling", r"falling (clk|pclk) (\d+)"),
    ("untimed", r"untimed (clk|pclk) (\d+)"),
    ("macros", r"macros (clk|pclk) (\d+) (?:- -|(\S+) (\S+))"),
    ("level", r"level (clk|pclk) (\S+) (\d+) (\S+) (\S+) (\S+) (\S+) (\S+)"),
    ("end", r"end"),
]


def number(text, path):
    try:
        return float(text)
    except ValueError:
        raise Failure(f"{path}: '{text}' is not a number")


def parse(path):
    """Reads one session's report.txt; any line that matches no pattern fails."""
    if not os.path.isfile(path):
        raise Failure(f"{path}: no report")
    report = {"period": {}, "port_load": {}, "falling": {}, "untimed": {}, "macros": {}, "levels": {}}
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
        if kind == "session":
            report["session"] = values[0]
        elif kind == "unannotated":
            report["unannotated"] = int(values[0])
        elif kind == "clock":
            report["period"][values[0]] = number(values[1], path)
        elif kind == "port_load":
            report["port_load"][values[0]] = number(values[2], path)
        elif kind in ("falling", "untimed"):
            report[kind][values[0]] = int(values[1])
        elif kind == "macros":
            count = int(values[1])
            if (count == 0) != (values[2] is None):
                raise Failure(f"{path}: macro count and times disagree in '{line}'")
            report["macros"][values[0]] = None if count == 0 else (
                count, number(values[2], path), number(values[3], path))
        elif kind == "level":
            clock, level, count = values[0], values[1], int(values[2])
            if level not in LEVELS:
                raise Failure(f"{path}: unknown level '{level}' in '{line}'")
            low, mean, high, early, late = (number(value, path) for value in values[3:])
            if not low <= mean <= high:
                raise Failure(f"{path}: mean outside its range in '{line}'")
            report["levels"][(clock, level)] = {"count": count, "min": low, "mean": mean, "max": high,
                                                "early": early, "late": late}
        elif kind == "end":
            report["end"] = True
    missing = [key for key in ("session", "unannotated", "end") if key not in report]
    for clock in CLOCKS:
        missing += [f"{key} of {clock}" for key in ("period", "port_load", "falling", "untimed", "macros")
                    if clock not in report[key]]
    missing += [f"registers of {level} on clk" for level in LEVELS if ("clk", level) not in report["levels"]]
    if ("pclk", "top") not in report["levels"]:
        missing.append("registers of top on pclk")
    if missing:
        raise Failure(f"{path}: no {', '.join(missing)}")
    return report


def judge(report):
    """What makes a session's figures incomplete, as sentences."""
    problems = []
    for clock in CLOCKS:
        if report["untimed"][clock]:
            problems.append(f"{report['session']}: {report['untimed'][clock]} register clock pins of {clock} "
                            "have no arrival")
    return problems


def whole(report, clock):
    """Earliest, mean and latest over every level of one clock, with the count."""
    rows = [row for (name, _), row in report["levels"].items() if name == clock]
    count = sum(row["count"] for row in rows)
    mean = sum(row["mean"] * row["count"] for row in rows) / count
    return {"count": count, "min": min(row["min"] for row in rows), "mean": mean,
            "max": max(row["max"] for row in rows),
            "spread": max(row["mean"] for row in rows) - min(row["mean"] for row in rows),
            "levels": len(rows)}


# Record

def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def write_rst(path, args, inputs, runs, reports, failures):
    os.makedirs(os.path.dirname(os.path.abspath(path)), exist_ok=True)
    sources = (f"{args.slice}, {args.remap}, {args.top_netlist}, {args.top_spef}, {args.sdc} "
               "and the ASAP7 libraries of the flow")
    lines = [f".. Generated by scripts/clock_report.py from {sources}.", "",
             "Clock insertion and skew", "========================", ""]
    done = [corner for corner in runs if corner in reports]
    verdict = "failed" if failures else "passed"
    lines += [
        f"The top was read flat with its four slices and the remap, one timer session a corner in "
        f"functional mode (``{os.path.basename(args.sdc)}``), and the run {verdict}. Each partition keeps its "
        "own extracted SPEF, and the nets that cross a partition pin are joined, as for flat timing. "
        "Times are in ps from the clock edge at the top's clock port to the clock pins of the rising-edge "
        "registers, the SRAM macros, clock gates and latches left out. The port is driven by the "
        "constraints' ``BUFx2_ASAP7_75t_R``, whose delay is part of every figure. Each register counts at "
        "the midpoint of its early and late arrival (cells and nets derated by 5% each way), as the "
        "sign-off command measures its levels; the midpoint is close to the underated arrival.", "",
        "Skew is the latest less the earliest register. Level spread is the largest less the smallest "
        "mean of the levels that a clock reaches. ``pclk`` reaches the top's registers only.", ""]

    if done:
        lines += ["Summary", "-------", ""]
        rows = []
        for clock in CLOCKS:
            for corner in done:
                report = reports[corner]
                total = whole(report, clock)
                rows.append([clock, corner, str(total["count"]), f"{total['min']:.1f}", f"{total['mean']:.1f}",
                             f"{total['max']:.1f}", f"{total['max'] - total['min']:.1f}",
                             f"{total['spread']:.1f}" if total["levels"] > 1 else "-",
                             f"{report['port_load'][clock]:.1f}"])
        lines += table(["clock", "corner", "registers", "earliest", "mean", "latest", "skew", "level spread",
                        "port driver"], rows)
        lines += ["Port driver is the arrival at the loads of the port net, the part of each figure that the "
                  "constraints' port driver and the port wire take.", ""]

        lines += ["By level", "--------", ""]
        for clock in CLOCKS:
            levels = [level for level in LEVELS if (clock, level) in reports[done[0]]["levels"]]
            lines += [f"``{clock}``, insertion delay as mean (earliest to latest) and skew of each level:", ""]
            rows = []
            for level in levels:
                row = [level, str(reports[done[0]]["levels"][(clock, level)]["count"])]
                for corner in done:
                    entry = reports[corner]["levels"].get((clock, level))
                    if entry is None:
                        row += ["-", "-"]
                        continue
                    row += [f"{entry['mean']:.1f} ({entry['min']:.1f} to {entry['max']:.1f})",
                            f"{entry['max'] - entry['min']:.1f}"]
                rows.append(row)
            header = ["level", "registers"]
            for corner in done:
                header += [f"{corner} insertion", f"{corner} skew"]
            lines += table(header, rows)
            if len(levels) > 1:
                rows = []
                for level in levels:
                    row = [level]
                    for corner in done:
                        entry = reports[corner]["levels"][(clock, level)]
                        top = reports[corner]["levels"][(clock, "top")]["mean"]
                        row.append(f"{entry['mean'] - top:+.1f}")
                    rows.append(row)
                lines += [f"Mean of each level against the mean of the top's own registers, ``{clock}``:", ""]
                lines += table(["level"] + list(done), rows)

        lines += ["With the derates taken each way, the earliest early and the latest late arrival of each "
                  "level:", ""]
        rows = []
        for clock in CLOCKS:
            for level in LEVELS:
                if (clock, level) not in reports[done[0]]["levels"]:
                    continue
                row = [clock, level]
                for corner in done:
                    entry = reports[corner]["levels"][(clock, level)]
                    row.append(f"{entry['early']:.1f} to {entry['late']:.1f}")
                rows.append(row)
        lines += table(["clock", "level"] + list(done), rows)

    lines += ["Inputs", "------", "",
              "The first 12 hex digits of each file's SHA-256.", ""]
    lines += table(["file", "sha256"], [[f"``{name}``", value] for name, value in inputs])

    rows = []
    for corner, entry in runs.items():
        status = "ok"
        if entry.get("timed_out"):
            status = "timed out"
        elif entry["code"] != 0:
            status = f"exit {entry['code']}"
        elif corner not in reports:
            status = "unread"
        memory = "-" if entry.get("memory") is None else f"{entry['memory']:.1f}"
        rows.append([corner, f"{entry['seconds']:.0f}", memory, status])
    lines += ["Sessions", "--------", ""]
    lines += table(["corner", "time (s)", "memory (GB)", "result"], rows)
    lines += [f"Each session's log, report and per-register arrivals (``registers.tsv``) are in its folder "
              f"under {args.out}.", ""]

    notes = []
    for corner in done:
        report = reports[corner]
        for clock in CLOCKS:
            if report["falling"][clock]:
                notes.append(f"{corner}: {report['falling'][clock]} falling-edge registers of ``{clock}`` "
                             "are not counted")
    for clock in CLOCKS:
        found = [(corner, reports[corner]["macros"][clock]) for corner in done if reports[corner]["macros"][clock]]
        if found:
            ranges = ", ".join(f"{low:.1f} to {high:.1f} at {corner}" for corner, (_, low, high) in found)
            notes.append(f"The {found[0][1][0]} SRAM clock pins on ``{clock}``, which are left out, lie at {ranges} "
                         "(their taps are chosen by the flow's SRAM clock step, not by the tree builder; see the flow notes)")
    unannotated = sorted({reports[c]["unannotated"] for c in done})
    if any(unannotated):
        notes.append(f"{' or '.join(str(n) for n in unannotated)} drivers carry no parasitics; none of them "
                     "lies in a clock network, which the session checks")
    hashes = dict(inputs)
    spefs = {}
    for corner in done:
        for label, name in (("slice", f"{args.slice}/parasitics/{corner}.spef"),
                            ("remap", f"{args.remap}/parasitics/{corner}.spef"),
                            ("top", args.top_spef.format(corner=corner))):
            spefs.setdefault(label, set()).add(hashes.get(name))
    if len(done) > 1 and spefs and all(len(values) == 1 for values in spefs.values()):
        notes.append("Each level's SPEF is the same file at every corner (one extraction), so the corners "
                     "differ by their libraries alone")
    for corner in runs:
        found = flat_timing.warnings(os.path.join(runs[corner]["folder"], "session.log"))
        for text, count in sorted(found.items()):
            notes.append(f"{corner} warned {count} times: {text}")
    notes += failures
    lines += ["Notes", "-----", ""]
    lines += [f"- {note}." if not note.endswith(".") else f"- {note}" for note in notes]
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
    parser.add_argument("--sdc", default="constraints/hzc_top_func.sdc")
    parser.add_argument("--libs", default="", help="slow-corner libraries of the flow")
    parser.add_argument("--macro-libs", default="", help="typical views of the macros")
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--threads", type=int, default=1)
    parser.add_argument("--timeout", type=float, default=1800)
    parser.add_argument("--out", default="build/clock_report")
    parser.add_argument("--report", default="runs/clock_report.rst")
    parser.add_argument("--check-report", metavar="FILE", help="only read and judge one session report")
    args = parser.parse_args()

    if args.check_report:
        try:
            problems = judge(parse(args.check_report))
        except Failure as error:
            print(f"CLOCK FAILED: {error}")
            return 1
        for problem in problems:
            print(f"CLOCK FAILED: {problem}")
        return 1 if problems else 0

    inputs = []
    try:
        corners = args.corners.split(",")
        if any(corner not in CORNERS for corner in corners) or len(set(corners)) != len(corners):
            raise Failure(f"corners must be some of {', '.join(CORNERS)}, not {args.corners}")
        if not 1 <= args.jobs <= 3:
            raise Failure("--jobs must be 1 to 3")
        if shutil.which("sta") is None:
            raise Failure("sta is not on the PATH")
        for name in ("slice", "remap", "top_netlist", "top_spef", "libs"):
            if not getattr(args, name):
                raise Failure(f"--{name.replace('_', '-')} is required")
        files = [f"{args.slice}/layout/final.v", f"{args.remap}/layout/final.v", args.top_netlist]
        for corner in corners:
            files += [f"{args.slice}/parasitics/{corner}.spef", f"{args.remap}/parasitics/{corner}.spef",
                      args.top_spef.format(corner=corner)]
        files.append(args.sdc)
        missing = [path for path in files if not os.path.isfile(path)]
        if missing:
            raise Failure(f"missing input {', '.join(missing)}")
        inputs = [(path, digest(path)) for path in files]

        prepared = {}
        for corner in corners:
            folder = os.path.join(args.out, corner)
            libraries = corner_libraries(args.libs.split(), args.macro_libs.split(), corner,
                                         os.path.join(folder, "liberty"))
            boundary = os.path.join(folder, "boundary.spef")
            spefs = {instance: f"{args.slice}/parasitics/{corner}.spef" for instance in SLICES}
            spefs["u_remap"] = f"{args.remap}/parasitics/{corner}.spef"
            try:
                _, _, problems = flat_spef.join(args.top_spef.format(corner=corner), spefs, boundary)
            except flat_spef.SpefError as error:
                raise Failure(str(error))
            if problems:
                raise Failure(f"{corner}: cannot join the SPEFs: {'; '.join(problems[:5])}")
            prepared[corner] = (libraries, boundary)
    except Failure as error:
        # No session ran, so the record of an earlier run is left as it is.
        print(f"CLOCK FAILED: {error}")
        print(f"{args.report} not written")
        return 1

    def launcher(corner):
        libraries, boundary = prepared[corner]
        environment = {
            "HZC_CORNER": corner, "HZC_LIBS": " ".join(libraries),
            "HZC_TOP_NETLIST": args.top_netlist,
            "HZC_SLICE_NETLIST": f"{args.slice}/layout/final.v",
            "HZC_REMAP_NETLIST": f"{args.remap}/layout/final.v",
            "HZC_SLICE_SPEF": f"{args.slice}/parasitics/{corner}.spef",
            "HZC_REMAP_SPEF": f"{args.remap}/parasitics/{corner}.spef",
            "HZC_TOP_SPEF": args.top_spef.format(corner=corner), "HZC_BOUNDARY_SPEF": boundary,
            "HZC_SDC": args.sdc, "HZC_OUT": os.path.join(args.out, corner),
        }
        return lambda: start(corner, environment, args.threads, environment["HZC_OUT"])

    finished = run_all(args.jobs, [launcher(corner) for corner in corners], args.timeout)
    runs = {entry["session"]: entry for entry in finished}
    runs = {corner: runs[corner] for corner in corners}

    reports = {}
    failures = []
    for corner, entry in runs.items():
        log = os.path.join(entry["folder"], "session.log")
        if entry.get("timed_out"):
            failures.append(f"{corner}: timed out after {entry['seconds']:.0f} s")
            continue
        if entry["code"] != 0:
            reason = f"the session exited with {entry['code']}, see {log}"
            with open(log) as handle:
                for line in handle:
                    if line.startswith("CLOCK FAILED: "):
                        reason = line.strip()[len("CLOCK FAILED: "):]
                    elif line.startswith("Error"):
                        reason = f"the session stopped at '{line.strip()}'"
            failures.append(f"{corner}: {reason}")
            continue
        try:
            report = parse(os.path.join(entry["folder"], "report.txt"))
        except Failure as error:
            failures.append(f"{corner}: {error}")
            continue
        if report["session"] != corner:
            failures.append(f"{corner}: the report is of {report['session']}")
            continue
        problems = judge(report)
        if problems:
            failures += problems
            continue
        reports[corner] = report

    write_rst(args.report, args, inputs, runs, reports, failures)
    for corner, entry in runs.items():
        print(f"{corner}: {entry['seconds']:.0f} s, exit {entry['code']}")
    for corner in reports:
        for clock in CLOCKS:
            total = whole(reports[corner], clock)
            print(f"  {corner} {clock}: {total['min']:.1f} / {total['mean']:.1f} / {total['max']:.1f} ps, "
                  f"skew {total['max'] - total['min']:.1f} ps")
    for line in failures:
        print(f"CLOCK FAILED: {line}")
    print(f"wrote {args.report}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
