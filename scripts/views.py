#!/usr/bin/env python3
"""Hand-off views of one level: checks of the inputs, their copies and the MANIFEST."""

import argparse
import datetime
import hashlib
import json
import os
import shutil
import struct
import subprocess
import sys

CORNERS = ("slow", "typical", "fast")
EXTRACTIONS = ("SS", "TT", "FF")
MODES = ("func", "shift")
MANIFEST = "MANIFEST.rst"


class Failures(Exception):
    pass


def sha256(path):
    digest = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    return digest.hexdigest()


def keyed(values, keys, option):
    """KEY=PATH arguments as a dict, each of the keys exactly once."""
    found = {}
    for value in values or []:
        key, sep, path = value.partition("=")
        if not sep or key not in keys or key in found:
            sys.exit(f"VIEWS FAILED: bad or repeated {option} {value} (keys {', '.join(keys)})")
        found[key] = path
    missing = [key for key in keys if key not in found]
    if missing:
        sys.exit(f"VIEWS FAILED: no {option} for {', '.join(missing)}")
    return found


def head(path, size=4096):
    with open(path, "rb") as handle:
        return handle.read(size).decode("latin-1")


def gds_structures(path):
    """Names of the structures (cells) of a GDS stream."""
    names = []
    with open(path, "rb") as handle:
        data = handle.read()
    offset = 0
    while offset + 4 <= len(data):
        length, kind = struct.unpack(">HH", data[offset:offset + 4])
        if length < 4:
            break
        if kind == 0x0606:
            names.append(data[offset + 4:offset + length].rstrip(b"\0").decode("latin-1"))
        offset += length
    return names


class Level:
    def __init__(self, args):
        self.args = args
        self.level = args.level
        self.module = args.module or args.level
        self.failures = []
        self.notes = []
        self.libs = keyed(args.lib, CORNERS, "--lib")
        self.spefs = keyed(args.spef, EXTRACTIONS, "--spef")
        self.sdcs = keyed(args.sdc, MODES, "--sdc")
        self.report = None
        self.hashes = {}

    def fail(self, message):
        self.failures.append(f"VIEWS FAILED: {self.level}: {message}")

    def hash(self, path):
        if path not in self.hashes:
            self.hashes[path] = sha256(path)
        return self.hashes[path]

    def present(self, path, made_by):
        if not os.path.isfile(path):
            self.fail(f"missing input {path} ({made_by})")
            return False
        if os.path.getsize(path) == 0:
            self.fail(f"empty input {path} ({made_by})")
            return False
        return True

    def views_ready(self):
        """The LEF and Liberty exist before the check only when they come from make abstract."""
        return self.args.made == "abstract"

    def recorded(self, suffix, path, what):
        """The sign-off run recorded an input ending in suffix, with the content of path."""
        if self.report is None:
            return
        inputs = self.report.get("inputs", {})
        keys = [key for key in inputs if key == suffix or key.endswith("/" + suffix)]

        # A run that also read another level's file of that name, such as an ECO's start, is
        # looked up by the path given
        if os.path.normpath(path) in inputs:
            keys = [os.path.normpath(path)]
        if len(keys) != 1:
            self.fail(f"the sign-off run in {self.args.signoff} recorded no input {suffix}")
        elif inputs[keys[0]] != self.hash(path):
            self.fail(f"{path} is not the {what} that the sign-off run in {self.args.signoff} read "
                      f"({keys[0]}); run make signoff again")

    def check(self, final):
        args = self.args
        flow = "make gds-" + self.level
        signoff = "the whole sign-off run of make signoff"
        views = "make abstract-" + self.level if args.made == "abstract" else "the view sessions of make views"
        inputs = [(args.gds, flow), (args.netlist, flow), (args.final_def, flow),
                  (os.path.join(args.signoff, "report.json"), signoff)]
        inputs += [(path, signoff) for path in self.spefs.values()]
        inputs += [(path, "the level's constraints") for path in self.sdcs.values()]
        inputs += [(path, "make gds-" + self.level) for path in args.input or []]
        if final or self.views_ready():
            inputs += [(args.lef, views), (args.view_sdc, views)]
            inputs += [(path, views) for path in self.libs.values()]
        for part in args.part or []:
            inputs.append((os.path.join(part, MANIFEST), "make views-" + os.path.basename(part)))
        present = {path for path, made_by in inputs if self.present(path, made_by)}
        if self.failures:
            return

        with open(os.path.join(args.signoff, "report.json")) as handle:
            self.report = json.load(handle)
        if self.report.get("top") != self.module:
            self.fail(f"the sign-off run in {args.signoff} is of {self.report.get('top')}")
            return
        verdict = self.report.get("verdict")
        if verdict != "PASS":
            print(f"views: {self.level}: note: the sign-off run in {args.signoff} says {verdict}")
        if self.report.get("not_run"):
            self.fail(f"the sign-off run in {args.signoff} is not whole: "
                      f"{', '.join(map(str, self.report['not_run']))} did not run; run make signoff")

        # The SPEF is the sign-off run's extraction of this layout only if it read this DEF
        self.recorded(f"{self.level}/final.def", args.final_def, "final DEF")
        self.recorded(f"{self.level}/final.gds", args.gds, "final GDS")
        for mode, path in self.sdcs.items():
            self.recorded(f"{self.module}_{mode}.sdc", path, f"{mode} SDC")

        # The final DEF and netlist are the finish stage's own, where those are still beside it
        for copy, original in ((args.final_def, args.flow_def), (args.netlist, args.flow_netlist)):
            if original and os.path.isfile(original):
                if self.hash(copy) != self.hash(original):
                    self.fail(f"{copy} differs from {original}, which the finish stage wrote")
            elif original:
                self.notes.append(f"``{original}`` was not there to compare with ``{copy}``.")

        # The Liberty sessions read the functional SDC without its driving cells
        if args.view_sdc in present:
            with open(self.sdcs["func"]) as handle:
                expected = "".join(line for line in handle if "set_driving_cell" not in line)
            with open(args.view_sdc) as handle:
                if handle.read() != expected:
                    self.fail(f"{args.view_sdc}, which the Liberty sessions read, is not "
                              f"{self.sdcs['func']} without set_driving_cell; run "
                              + ("make abstract-" + self.level if args.made == "abstract" else "make views"))

        for extraction, path in self.spefs.items():
            if f'*DESIGN "{self.module}"' not in head(path, 1024):
                self.fail(f"{path} is not a SPEF of {self.module}")
        with open(args.netlist, encoding="latin-1") as handle:
            netlist = handle.read()
        if f"module {self.module}" not in netlist:
            self.fail(f"{args.netlist} has no module {self.module}")
        structures = gds_structures(args.gds)
        if self.module not in structures:
            self.fail(f"{args.gds} has no structure {self.module}")

        # The top: merged GDS, and the partitions' views those that its sign-off run read
        for part in args.part or []:
            name = os.path.basename(os.path.normpath(part))
            if name not in structures:
                self.fail(f"{args.gds} has no structure {name}: not the GDS merged with the partitions")
            self.recorded(f"{name}/final.gds", os.path.join(part, f"{name}.gds"), f"GDS of {name}")
            self.recorded(f"{name}/views/{name}.lef", os.path.join(part, f"{name}.lef"), f"LEF of {name}")
            for corner in CORNERS:
                self.recorded(f"{name}/views/{name}_{corner}.lib", os.path.join(part, f"{name}_{corner}.lib"),
                              f"{corner} Liberty of {name}")

        if final or self.views_ready():
            with open(args.lef, encoding="latin-1") as handle:
                lef = handle.read()
            if f"MACRO {self.module}" not in lef:
                self.fail(f"{args.lef} has no MACRO {self.module}")
            for corner, path in self.libs.items():
                if f"library ({self.level}_{corner})" not in head(path):
                    self.fail(f"{path} is not the {corner} Liberty of {self.level}")

    def raise_failures(self):
        if self.failures:
            raise Failures("\n".join(self.failures))


def clear(out, level):
    """Old views go first, so a failed run leaves no MANIFEST behind."""
    if not os.path.lexists(out):
        return
    if os.path.basename(os.path.normpath(out)) != level or not os.path.isdir(out) or os.path.islink(out):
        sys.exit(f"VIEWS FAILED: {level}: {out} is not a views folder of {level}; not removed")
    for entry in os.scandir(out):
        if not entry.is_file(follow_symlinks=False):
            sys.exit(f"VIEWS FAILED: {level}: {out} holds {entry.name}, which make views never writes; not removed")
    # Two partitions may clear the top's folder at once
    shutil.rmtree(out, ignore_errors=True)
    if os.path.lexists(out):
        sys.exit(f"VIEWS FAILED: {level}: could not remove the old views in {out}")


def commit():
    try:
        revision = subprocess.run(["git", "rev-parse", "HEAD"], check=True, capture_output=True,
                                  text=True).stdout.strip()
        status = subprocess.run(["git", "status", "--porcelain"], check=True, capture_output=True,
                                text=True).stdout.splitlines()
    except (OSError, subprocess.CalledProcessError) as error:
        sys.exit(f"VIEWS FAILED: no commit to name: {error}")
    return revision, status


def table(rows):
    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(rows[0], widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in rows[1:]]
    lines.append(rule)
    return lines


def write(level, args):
    name = level.level
    revision, status = commit()
    parts = [os.path.basename(os.path.normpath(part)) for part in args.part or []]
    if args.made == "abstract":
        view_stage = f"abstract, {{}} session on 6_final.odb (make abstract-{name})"
    else:
        view_stage = "views, {} session on 6_final.odb (make views)"
    files = [(f"{name}.gds", args.gds, "GDS",
              "finish, 6_final.gds" + (", merged with " + " and ".join(parts) if parts else ""), "-")]
    files.append((f"{name}.lef", args.lef, "LEF abstract", view_stage.format("slow"), "-"))
    for corner in CORNERS:
        files.append((f"{name}_{corner}.lib", level.libs[corner], "Liberty timing model",
                      view_stage.format(corner), corner))
    files.append((f"{name}.v", args.netlist, "Verilog netlist", "finish, 6_final.v", "-"))
    for extraction in EXTRACTIONS:
        files.append((f"{name}_{extraction}.spef", level.spefs[extraction], "SPEF",
                      f"sign-off run, parasitics/{extraction}.spef", extraction))
    for mode in MODES:
        files.append((f"{name}_{mode}.sdc", level.sdcs[mode], "SDC", "constraints, as sign-off read them",
                      f"mode {mode}"))

    os.makedirs(args.out)
    rows = [("file", "view", "stage", "corner", "bytes", "from")]
    sums = []
    for target, source, view, stage, corner in files:
        destination = os.path.join(args.out, target)
        shutil.copyfile(source, destination)
        digest = sha256(destination)
        if digest != level.hash(source):
            sys.exit(f"VIEWS FAILED: {name}: {source} changed while it was copied")
        rows.append((target, view, stage, corner, str(os.path.getsize(destination)), source))
        sums.append(f"   {digest}  {target}")

    spef_sums = {level.hash(level.spefs[extraction]) for extraction in EXTRACTIONS}
    same = ("The three SPEF files are one extraction: sign-off has one set of extraction rules "
            "for ASAP7 and writes it under each corner's name, so their content is the same."
            if len(spef_sums) == 1 else "The three SPEF files differ, one extraction a corner.")
    verdict = level.report.get("verdict")
    when = datetime.datetime.now(datetime.timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    title = f"Hand-off views of {name}"
    lines = [title, "=" * len(title), "",
             f"Written by ``make views`` at {when}.", "",
             f"- commit: ``{revision}``, working tree "
             + (f"dirty ({len(status)} paths differ from the commit, listed at the end)" if status else "clean"),
             f"- sign-off run: ``{args.signoff}``, verdict {verdict}. It read the final DEF and GDS and "
             "both modes' SDC given here, so its SPEF is the extraction of this layout.",
             f"- final database: ``{args.final_def}``, with the GDS and netlist beside it, copies of "
             "the finish stage's 6_final files.",
             ""]
    if level.module != name:
        lines += [f"{name} is a layout of the module ``{level.module}``, so the GDS structure, the LEF macro, "
                  "the Liberty cell, the netlist module and the SPEF design all carry that name. The files "
                  "are named after the layout.", ""]
    lines += table(rows)
    lines += ["",
              "Each Liberty model comes from a session of its own on the final database, with that "
              "corner's cell libraries (SS, TT, FF), "
              + ("the partitions' views of the same corner" if parts else "the SRAMs' typical views")
              + ", the router's extraction 6_final.spef and the functional SDC without "
              "``set_driving_cell``.",
              ""]
    if parts:
        lines += ["The partitions' views are the files in "
                  + " and ".join(f"``../{part}``" for part in parts)
                  + ", checked equal to those that the top's sign-off run read. The sessions' logs "
                  f"and reports are in ``{args.sessions}``.", ""]
    else:
        lines += [f"The LEF and Liberty files are those that make abstract-{name} wrote "
                  f"(``{os.path.dirname(args.lef)}``), from which the top is built; make views "
                  "checks them against the top's sign-off run.", ""]
    lines += ["The SPEF files are the sign-off run's, which its timing read and flat timing reads; "
              "the router's 6_final.spef, which the Liberty models were made with, is not handed off. "
              + same, ""]
    for note in level.notes:
        lines += [note, ""]
    lines += ["SHA-256 of each file::", ""] + sums + [""]
    if status:
        lines += ["Paths that differ from the commit (``git status --porcelain``)::", ""]
        lines += [f"   {line}" for line in status] + [""]

    temporary = os.path.join(args.out, MANIFEST + ".partial")
    with open(temporary, "w") as handle:
        handle.write("\n".join(lines))
    os.replace(temporary, os.path.join(args.out, MANIFEST))
    print(f"views: {name}: {len(files)} files and {MANIFEST} in {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("step", choices=("check", "write"))
    parser.add_argument("--level", required=True)
    parser.add_argument("--module", help="the level's module, when it is laid out under another name")
    parser.add_argument("--out", required=True, help="the level's views folder")
    parser.add_argument("--made", choices=("abstract", "views"), required=True,
                        help="LEF and Liberty from make abstract-LEVEL, or from make views' own sessions")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--lef", required=True)
    parser.add_argument("--lib", action="append", help="CORNER=PATH")
    parser.add_argument("--view-sdc", required=True, help="SDC copy that the Liberty sessions read")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--flow-def", help="6_final.def of the finish stage, compared when present")
    parser.add_argument("--flow-netlist", help="6_final.v of the finish stage, compared when present")
    parser.add_argument("--spef", action="append", help="SS|TT|FF=PATH")
    parser.add_argument("--sdc", action="append", help="MODE=PATH")
    parser.add_argument("--signoff", required=True, help="the level's whole sign-off run")
    parser.add_argument("--input", action="append", help="other input that must be there")
    parser.add_argument("--part", action="append", help="views folder of a partition of this level")
    parser.add_argument("--sessions", default="", help="folder of the Liberty sessions' logs")
    parser.add_argument("--stale", action="append", default=[],
                        help="views folder of a level built on this one's views, removed first")
    args = parser.parse_args()

    level = Level(args)
    for stale in args.stale:
        clear(stale, os.path.basename(os.path.normpath(stale)))
    clear(args.out, args.level)
    try:
        level.check(final=args.step == "write")
        level.raise_failures()
    except Failures as failures:
        print(failures, file=sys.stderr)
        print(f"views: {args.level}: no views written", file=sys.stderr)
        sys.exit(1)
    if args.step == "write":
        write(level, args)
    else:
        print(f"views: {args.level}: inputs checked")


if __name__ == "__main__":
    main()
