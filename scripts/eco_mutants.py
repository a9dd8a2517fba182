#!/usr/bin/env python3
"""Hand-made mutants of the cull bypass change, each run through every bench run of the ECO."""

import argparse
import concurrent.futures
import os
import shlex
import shutil
import subprocess
import sys

CORE = "rtl/top/hzc_core_regs.sv"
COMBINER = "rtl/top/hzc_combiner.sv"
APB = "rtl/top/hzc_apb_regs.sv"
TOP = "rtl/top/hzc_top.sv"

# Name, what it does, and its edits: file, text, replacement; each text must occur once
MUTANTS = [
    ("m01_reset_one", "bypass reset to 1", [(CORE, "      cull_bypass <= 1'b0;", "      cull_bypass <= 1'b1;")]),
    ("m02_index_status", "CTRL index compare changed to STATUS",
     [(CORE, "(act && core_write && (core_index == REG_CTRL))", "(act && core_write && (core_index == REG_STATUS))")]),
    ("m03_act_dropped", "act dropped from the bypass enable",
     [(CORE, "(act && core_write && (core_index == REG_CTRL))", "(core_write && (core_index == REG_CTRL))")]),
    ("m04_wdata0", "bypass loaded from core_wdata, not core_wdata1",
     [(CORE, "cull_bypass <= core_wdata1;", "cull_bypass <= core_wdata;")]),
    ("m05_status_bit5", "STATUS bypass moved to bit 5",
     [(CORE, "{27'd0, cull_bypass, inc_flag,", "{26'd0, cull_bypass, 1'b0, inc_flag,")]),
    ("m06_status_zero", "STATUS bit 4 constant 0",
     [(CORE, "{27'd0, cull_bypass, inc_flag,", "{27'd0, 1'b0, inc_flag,")]),
    ("m07_cull_kept", "bypass dropped on cull",
     [(COMBINER, "assign cull   = cull_test && !bypass;", "assign cull   = cull_test;")]),
    ("m08_accept_kept", "bypass dropped on accept",
     [(COMBINER, "assign accept = accept_test && !bypass;", "assign accept = accept_test;")]),
    ("m09_flags_old_cull", "hazard flags updated on the cull before the bypass",
     [(COMBINER, "end else if (verdict && !cull) begin", "end else if (verdict && !cull_test) begin")]),
    ("m10_id_old", "ID bit 0 back to release 1.2's", [(APB, "32'h485A_0101", "32'h485A_0100")]),
    ("m11_pwdata0", "core_wdata1 taken from apb_pwdata[0]",
     [(APB, "core_wdata1 <= apb_pwdata[1];", "core_wdata1 <= apb_pwdata[0];")]),
    ("m12_write_dropped", "core_write dropped, so CTRL reads load the bypass",
     [(CORE, "(act && core_write && (core_index == REG_CTRL))", "(act && (core_index == REG_CTRL))")]),
    ("m13_untested_drawn", "untested turned to draw under the bypass",
     [(COMBINER, "assign result = east_untested ? 2'd3 : {accept, cull};",
       "assign result = (east_untested && !bypass) ? 2'd3 : {accept, cull};")]),
    ("m14_sweep_only", "bypass loaded by sweep-start writes only",
     [(CORE, "(act && core_write && (core_index == REG_CTRL))", "(act && start_sweep)")]),
    ("m15_status_wdata1", "STATUS bit 4 reads core_wdata1",
     [(CORE, "{27'd0, cull_bypass, inc_flag,", "{27'd0, core_wdata1, inc_flag,")]),
    ("m16_unconnected", "combiner's bypass input tied low in the top",
     [(TOP, "    .cull_bypass   (cull_bypass),", "    .cull_bypass   (1'b0),")]),
    ("m17_apb_reset", "core registers also reset by the APB reset",
     [(TOP, "  hzc_core_regs u_core_regs (\n    .clk       (clk),\n    .rst_n     (core_rst_n),",
       "  hzc_core_regs u_core_regs (\n    .clk       (clk),\n    .rst_n     (core_rst_n && apb_rst_n),")]),
    ("m18_late_128", "combiner sees the bypass 128 cycles late",
     [(COMBINER, "  logic       bypass;\n", "  logic       bypass;\n  logic [126:0] bypass_line;\n"),
      (COMBINER, "    bypass <= cull_bypass;",
       "    bypass_line <= {bypass_line[125:0], cull_bypass};\n    bypass <= bypass_line[126];")]),
    ("m19_pending", "pending instead of act, so a sweep-start write sets the bypass before its sweep starts",
     [(CORE, "(act && core_write && (core_index == REG_CTRL))", "(pending && core_write && (core_index == REG_CTRL))")]),
]


def build(source, root, edits):
    if os.path.exists(root):
        shutil.rmtree(root)
    shutil.copytree(os.path.join(source, "rtl"), os.path.join(root, "rtl"))
    for path, old, new in edits:
        full = os.path.join(root, path)
        with open(full) as file:
            text = file.read()
        if text.count(old) != 1:
            raise ValueError(f"{path}: the text to mutate occurs {text.count(old)} times: {old!r}")
        with open(full, "w") as file:
            file.write(text.replace(old, new))


def run_bench(args, rtl_root, run, log):
    """One bench run on one RTL tree; passes only with BENCH PASS as its last line."""
    words = run.split()
    rtl = [os.path.join(rtl_root, path) for path in args.rtl]
    command = shlex.split(args.sim_cmd) + ["--timescale", "1ns/1ps", "--top", "hzc_tb", "--seed", "1"] + \
        args.models + rtl + args.bench + words + [f"+period_ns={args.period_ns}"]
    with open(log, "w") as file:
        try:
            result = subprocess.run(command, stdout=file, stderr=subprocess.STDOUT, timeout=args.timeout)
            code = result.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    with open(log) as file:
        lines = [line.rstrip("\n") for line in file if line.strip()]
    passed = code == 0 and bool(lines) and lines[-1] == "BENCH PASS"
    failure = next((line for line in lines if "BENCH FAIL" in line or "ERROR" in line.upper()), "")
    return passed, failure or (lines[-1] if lines else f"no output (exit {code})")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--source", required=True, help="the ECO's patched copy, holding rtl/ and tb/")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files below the copy, in compile order")
    parser.add_argument("--bench", nargs="+", required=True, help="model and bench files")
    parser.add_argument("--models", nargs="*", default=[], help="cell and memory models")
    parser.add_argument("--runs", nargs="+", required=True, help="bench runs, plusargs separated by spaces")
    parser.add_argument("--sim-cmd", required=True, help="the simulator's command")
    parser.add_argument("--period-ns", default="0.892")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=float, default=600)
    parser.add_argument("--out", required=True, help="scratch folder of the mutant trees and logs")
    parser.add_argument("--report", required=True, help="reStructuredText table to write")
    args = parser.parse_args()

    missing = [path for path in [os.path.join(args.source, path) for path in args.rtl] + args.bench + args.models
               if not os.path.isfile(path)]
    if missing:
        print(f"MUTANTS FAILED: missing input {', '.join(missing)}")
        return 1

    # Every run must pass on the unmutated copy first, or no mutant result means anything
    os.makedirs(args.out, exist_ok=True)
    jobs = []
    trees = {}
    try:
        for name, what, edits in [("m00_none", "no mutation", [])] + MUTANTS:
            root = os.path.join(args.out, name)
            build(args.source, root, edits)
            trees[name] = what
            os.makedirs(os.path.join(root, "logs"), exist_ok=True)
            for run in args.runs:
                log = os.path.join(root, "logs", run.replace("+test=", "").replace("+", "").replace(" ", "_")
                                   .replace("=", "") + ".log")
                jobs.append((name, run, root, log))
    except (OSError, ValueError) as error:
        print(f"MUTANTS FAILED: {error}")
        return 1

    results = {}
    with concurrent.futures.ThreadPoolExecutor(args.jobs) as pool:
        futures = {pool.submit(run_bench, args, root, run, log): (name, run) for name, run, root, log in jobs}
        for future in concurrent.futures.as_completed(futures):
            results[futures[future]] = future.result()

    clean_failures = [run for run in args.runs if not results[("m00_none", run)][0]]
    lines = [f".. generated by scripts/eco_mutants.py from {args.source}", "",
             f"Mutants of the cull bypass change, each run through the {len(args.runs)} bench runs of the ECO.", ""]
    rows = []
    survivors = []
    for name, what, edits in MUTANTS:
        failing = [run for run in args.runs if not results[(name, run)][0]]
        if not failing:
            survivors.append(name)
        first = results[(name, failing[0])][1] if failing else ""
        rows.append((name, what, str(len(failing)), " ".join(run.replace("+test=", "") for run in failing)[:60],
                     first[:70]))
    header = ("mutant", "edit", "runs failed", "failed runs", "first failure")
    widths = [max(len(header[index]), *(len(row[index]) for row in rows)) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    lines += [rule, "  ".join(header[index].ljust(widths[index]) for index in range(len(header))).rstrip(), rule]
    lines += ["  ".join(row[index].ljust(widths[index]) for index in range(len(row))).rstrip() for row in rows]
    lines += [rule, ""]
    caught = len(MUTANTS) - len(survivors)
    if clean_failures:
        verdict = f"MUTANTS FAILED: the unmutated copy fails {', '.join(clean_failures)}"
    elif survivors:
        verdict = f"MUTANTS FAILED: {caught} of {len(MUTANTS)} caught; survived: {', '.join(survivors)}"
    else:
        verdict = f"MUTANTS PASSED: {caught} of {len(MUTANTS)} caught"
    lines += [verdict, ""]
    with open(args.report, "w") as file:
        file.write("\n".join(lines))
    print("\n".join(lines))
    return 0 if verdict.startswith("MUTANTS PASSED") else 1


if __name__ == "__main__":
    sys.exit(main())
