#!/usr/bin/env python3

import argparse
import json
import os
import re
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent
TESTS = ("rowhit_read", "rowhit_write")
FIGURE = re.compile(r"^FIGURE rowhit_bus_busy_pct (\S+)\s*$")
DEPTH = re.compile(r"(parameter\s+int\s+HEAD_DEPTH\s*=\s*)\d+")


def fail(message):
    print(f"FAIL rowhit_depths: {message}")
    sys.exit(1)


# BUILD
# The bench instantiates tomelloso_mc without parameters, so each build compiles a copy
# of the top whose HEAD_DEPTH default is the depth under test.
def build(depth, design, folder, timeout):
    folder.mkdir(parents=True, exist_ok=True)
    top_file = ROOT / "rtl/tomelloso_mc.sv"
    text, count = DEPTH.subn(rf"\g<1>{depth}", top_file.read_text(), count=0)
    if count != 1:
        return f"depth {depth}: {count} HEAD_DEPTH defaults in {top_file}, expected 1"
    top_copy = folder / "tomelloso_mc.sv"
    top_copy.write_text(text)

    sram_models = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros/verilog"
    models = [sram_models / f"{name}.v" for name in design["macros"]] + [HERE / "sdlclkp_model.sv"]
    for model in models:
        if not model.is_file():
            return f"depth {depth}: model {model} is missing"
    rtl = [top_copy if name == "rtl/tomelloso_mc.sv" else ROOT / name for name in design["files"]]
    bench = [ROOT / name for name in design["bench"]["files"]]
    command = ["verilator", "--binary", "--timing", "--timescale", design["bench"].get("timescale", "1ns/1ps"),
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "-DFUNCTIONAL", "-DUNIT_DELAY=", "--x-initial", "unique", "--x-assign", "unique",
               "-j", "1", "-O1", "-CFLAGS", "-O1", "--Mdir", str(folder / "obj"), "--top-module",
               design["bench"]["top"], "-o", "bench", f"-I{ROOT / 'tb'}", f"-I{ROOT / 'rtl'}",
               *map(str, models), *map(str, rtl), *map(str, bench)]
    (folder / "build.cmd").write_text(" ".join(command) + "\n")
    with open(folder / "build.log", "w") as log:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=log, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            return f"depth {depth}: verilator is missing"
        except subprocess.TimeoutExpired:
            return f"depth {depth}: build ran over {timeout} s"
    if result.returncode:
        return f"depth {depth}: verilator exited with {result.returncode}, see {folder / 'build.log'}"
    return None


# RUNS
def run(depth, test, folder, period, timeout):
    command = [str(folder / "obj/bench"), "+verilator+seed+1", f"+test={test}", f"+period_ns={period}"]
    log = folder / f"{test}.log"
    with open(log, "w") as out:
        try:
            result = subprocess.run(command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            return None, f"depth {depth} {test}: bench binary is missing"
        except subprocess.TimeoutExpired:
            return None, f"depth {depth} {test}: run ran over {timeout} s"
    return judge(depth, test, log, result.returncode)


def judge(depth, test, log, returncode):
    if not log.is_file():
        return None, f"depth {depth} {test}: log {log} is missing"
    lines = log.read_text().splitlines()
    if returncode:
        return None, f"depth {depth} {test}: bench exited with {returncode}, see {log}"
    figures = [FIGURE.match(line) for line in lines]
    figures = [match.group(1) for match in figures if match]
    if len(figures) != 1:
        return None, f"depth {depth} {test}: {len(figures)} rowhit_bus_busy_pct lines in {log}"
    try:
        value = float(figures[0])
    except ValueError:
        return None, f"depth {depth} {test}: unread figure {figures[0]!r} in {log}"
    verdicts = [line.strip() for line in lines if line.startswith("BENCH ")]
    if "BENCH FAIL" in verdicts or verdicts[-1:] != ["BENCH PASS"]:
        return value, f"depth {depth} {test}: bench did not pass, see {log}"
    if any("%Error" in line or "Assertion failed" in line for line in lines):
        return value, f"depth {depth} {test}: error in {log}"
    return value, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--depths", default="2,3,4,5,6")
    parser.add_argument("--limit", type=float, default=90.0)
    parser.add_argument("--threads", type=int, default=3)
    parser.add_argument("--build", default=str(ROOT / "build/own_sim/rowhit"))
    parser.add_argument("--logs", help="judge the logs in LOGS/depth_N/ instead of building and running")
    parser.add_argument("--timeout", type=int, default=1500)
    args = parser.parse_args()

    started = time.time()
    depths = [int(depth) for depth in args.depths.split(",")]
    design = json.loads((ROOT / "design.json").read_text())
    period = design["clocks"][0]["period_ns"]
    problems = []
    values = {}

    if args.logs:
        for depth in depths:
            for test in TESTS:
                value, problem = judge(depth, test, Path(args.logs) / f"depth_{depth}" / f"{test}.log", 0)
                values[depth, test] = value
                if problem:
                    problems.append(problem)
    else:
        folders = {depth: Path(args.build) / f"depth_{depth}" for depth in depths}
        with ThreadPoolExecutor(max_workers=args.threads) as pool:
            built = dict(zip(depths, pool.map(lambda depth: build(depth, design, folders[depth], args.timeout), depths)))
        problems += [problem for problem in built.values() if problem]
        jobs = [(depth, test) for depth in depths if not built[depth] for test in TESTS]
        with ThreadPoolExecutor(max_workers=args.threads) as pool:
            outcomes = list(pool.map(lambda job: run(*job, folders[job[0]], period, 300), jobs))
        for job, (value, problem) in zip(jobs, outcomes):
            values[job] = value
            if problem:
                problems.append(problem)

    # TABLE
    print(f"{'HEAD_DEPTH':>10} {'rowhit_read':>12} {'rowhit_write':>13}")
    for depth in depths:
        cells = [values.get((depth, test)) for test in TESTS]
        text = ["-" if value is None else f"{value:.1f}" for value in cells]
        print(f"{depth:>10} {text[0]:>12} {text[1]:>13}")

    for (depth, test), value in sorted(values.items()):
        if value is not None and value < args.limit:
            problems.append(f"depth {depth} {test}: {value:.1f} % is below {args.limit:.0f} %")
    for depth in depths:
        for test in TESTS:
            if values.get((depth, test)) is None and not any(f"depth {depth}" in problem for problem in problems):
                problems.append(f"depth {depth} {test}: no figure")
    elapsed = time.time() - started
    if problems:
        for problem in problems:
            print(f"  {problem}")
        fail(f"{len(problems)} problems at head depths {args.depths}, {elapsed:.0f} s")
    lowest = min(values.values())
    print(f"PASS rowhit_depths: lowest rowhit_bus_busy_pct {lowest:.1f} % at or above {args.limit:.0f} % "
          f"over head depths {args.depths}, {elapsed:.0f} s")


if __name__ == "__main__":
    main()
