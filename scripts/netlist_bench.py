#!/usr/bin/env python3
import argparse
import glob
import json
import os
import re
import shutil
import signal
import subprocess
import sys
import time

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import scan_shift

BENCH = "tb/pmon_tb.sv"
MACRO_MODELS = sorted(glob.glob("tb/macros/*.sv"))
VIEWS = {
    "synth": ("build/pmon/synth/pmon.v", "build/pmon_accum/synth/pmon_accum.v"),
    "final": ("build/pmon/final/pmon.v", "build/pmon_accum/final/pmon_accum.v"),
}


def item(name, ok, figure):
    print(f"{'PASS' if ok else 'FAIL'} {name}: {figure}", flush=True)
    return ok


# the runs of design.json whose test is named, with their own plusargs
def bench_runs(tests):
    plusargs = json.load(open("design.json"))["bench"]["plusargs"]
    runs = []
    for test in tests:
        found = [entry for entry in plusargs if re.search(r"\+test=%s(\s|$)" % re.escape(test), entry)]
        runs.append((test, found[0].split() if found else None))
    return runs


def run_command(command, timeout, log):
    # a session of its own, so that a time-out also ends the compiler's children
    started = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            status = None
    return status, time.time() - started


def build(args, view, top, partition):
    directory = os.path.join(args.build, view)
    shutil.rmtree(os.path.join(directory, "obj"), ignore_errors=True)
    os.makedirs(directory, exist_ok=True)
    models = scan_shift.cell_models(os.path.join(directory, "cells"))
    copies = [scan_shift.simulation_copy(path, os.path.join(directory, "netlists", str(index)))
              for index, path in enumerate((top, partition))]

    # the package only gives the bench its lane count and chain count
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "-j", str(args.jobs),
               "--top-module", "pmon_tb", "--x-assign", "unique", "--x-initial", "unique",
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-PINCONNECTEMPTY", "-Wno-PINMISSING"]

    # the dataflow optimizer takes most of the conversion time of the whole top
    command += ["-fno-dfg", "-MAKEFLAGS", f"OPT_FAST={args.opt} OPT_SLOW=-O0 OPT_GLOBAL={args.opt}"]
    command += ["-Mdir", os.path.join(directory, "obj"), "-o", "bench", "rtl/pmon_pkg.sv", models] + copies
    command += MACRO_MODELS + [BENCH]
    status, seconds = run_command(command, args.build_timeout, os.path.join(directory, "build.log"))
    binary = os.path.join(directory, "obj", "bench")
    ok = status == 0 and os.path.isfile(binary)
    item(f"{view} build", ok, f"{seconds:.0f} s, log {os.path.join(directory, 'build.log')}")
    return binary if ok else None


def judge(log):
    lines = open(log, errors="replace").read().splitlines()
    bench_lines = [line for line in lines if line.startswith("BENCH")]
    failures = [line for line in lines if line.startswith("BENCH FAIL") or "%Error" in line or "Assertion failed" in line]
    passed = bool(bench_lines) and bench_lines[-1] == "BENCH PASS" and not failures
    return passed, (failures[0] if failures else (bench_lines[-1] if bench_lines else "no BENCH line"))


def main():
    parser = argparse.ArgumentParser(description="named runs of the top-level bench on the gate-level netlists of both levels")
    parser.add_argument("--view", choices=sorted(VIEWS), required=True)
    parser.add_argument("--top-netlist", help="default: the view's netlist under build/pmon")
    parser.add_argument("--partition-netlist", help="default: the view's netlist under build/pmon_accum")
    parser.add_argument("--tests", nargs="+", default=["reset_main", "reset_reg", "reset_both"])
    parser.add_argument("--seeds", nargs="+", type=int, default=[1], help="verilator seeds; each run starts from random registers")
    parser.add_argument("--build", default="build/targets/netlist_bench")
    parser.add_argument("--jobs", type=int, default=2, help="verilator build jobs")
    parser.add_argument("--opt", default="-O1", help="C++ optimization of the model")
    parser.add_argument("--build-timeout", type=int, default=7200, help="seconds for the build")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each run")
    parser.add_argument("--reuse", action="store_true", help="run the model already built in the build folder")
    args = parser.parse_args()

    top = args.top_netlist or VIEWS[args.view][0]
    partition = args.partition_netlist or VIEWS[args.view][1]
    missing = [path for path in (top, partition, BENCH, "design.json") if not os.path.isfile(path)]
    if missing:
        item(f"{args.view} sources", False, f"missing {', '.join(missing)}")
        return 1

    runs = bench_runs(args.tests)
    unknown = [test for test, plusargs in runs if plusargs is None]
    if unknown:
        item(f"{args.view} runs", False, f"not among the bench runs of design.json: {', '.join(unknown)}")
        return 1

    os.makedirs(args.build, exist_ok=True)
    binary = os.path.join(args.build, args.view, "obj", "bench")
    if not (args.reuse and os.path.isfile(binary)):
        binary = build(args, args.view, top, partition)
        if not binary:
            return 1

    passed = True
    for test, plusargs in runs:
        for seed in args.seeds:
            # every run starts from random registers, as sign-off's gate-level runs do
            command = [binary, f"+verilator+seed+{seed}", "+verilator+rand+reset+2"] + plusargs + ["+period_ns=1"]
            log = os.path.join(args.build, args.view, f"{test}.seed{seed}.log")
            status, seconds = run_command(command, args.timeout, log)
            ok, line = judge(log)
            if status is None:
                ok, line = False, f"did not finish in {args.timeout} s"
            elif status != 0:
                ok, line = False, f"ended with status {status}; {line}"
            cycles = re.findall(r"^%s: (\d+) cycles" % re.escape(test), open(log, errors="replace").read(), re.M)
            figure = f"{line}; {cycles[-1] if cycles else '?'} clk cycles in {seconds:.0f} s, log {log}"
            passed = item(f"{args.view} test={test} seed {seed}", ok, figure) and passed
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
