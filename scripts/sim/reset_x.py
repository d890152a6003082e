#!/usr/bin/env python3

import argparse
import json
import os
import re
import shutil
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = Path(__file__).resolve().parent


def fail(message):
    print(f"FAIL reset_x: {message}")
    sys.exit(1)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--cycles", type=int, default=1000)
    parser.add_argument("--patch", help="unified diff applied to a copy of the RTL before the run")
    parser.add_argument("--build", default=str(ROOT / "build/own_sim/reset_x"))
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    started = time.time()
    build = Path(args.build)
    if build.exists():
        shutil.rmtree(build)
    build.mkdir(parents=True)
    design = json.loads((ROOT / "design.json").read_text())
    files = [ROOT / name for name in design["files"]]
    for name in files:
        if not name.is_file():
            fail(f"RTL file {name} is missing")

    # RTL COPY
    if args.patch:
        copy = build / "rtl_copy"
        for name in design["files"]:
            (copy / name).parent.mkdir(parents=True, exist_ok=True)
            shutil.copy(ROOT / name, copy / name)
        result = subprocess.run(["patch", "-p1", "-d", str(copy), "-i", str(Path(args.patch).resolve())],
                                capture_output=True, text=True)
        if result.returncode:
            fail(f"patch {args.patch} does not apply: {result.stdout.strip()} {result.stderr.strip()}")
        files = [copy / name for name in design["files"]]

    # COMPILE AND RUN
    # The clock gate cell comes from the PDK's functional model. The SRAM macros use the
    # models beside this script, because Icarus rejects the OpenRAM ones.
    cell_models = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_fd_sc_hd/verilog"
    models = [cell_models / "primitives.v", cell_models / "sky130_fd_sc_hd.v", HERE / "sram_models.v"]
    for model in models:
        if not model.is_file():
            fail(f"model {model} is missing")
    image = build / "reset_x.vvp"
    compile_command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=", "-o", str(image), "-s", "reset_x_tb",
                       f"-Preset_x_tb.CYCLES={args.cycles}", *map(str, models), *map(str, files),
                       str(HERE / "reset_x_tb.sv")]
    run_command = ["vvp", "-n", str(image)]
    (build / "reset_x.cmd").write_text(" ".join(compile_command) + "\n" + " ".join(run_command) + "\n")
    log = build / "reset_x.log"
    with open(log, "w") as out:
        try:
            result = subprocess.run(compile_command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
            if result.returncode:
                fail(f"iverilog exited with {result.returncode}, see {log}")
            result = subprocess.run(run_command, cwd=ROOT, stdout=out, stderr=subprocess.STDOUT,
                                    timeout=args.timeout)
        except FileNotFoundError as error:
            fail(f"simulator missing: {error}")
        except subprocess.TimeoutExpired:
            fail(f"simulation ran over {args.timeout} s, see {log}")
    if result.returncode:
        fail(f"vvp exited with {result.returncode}, see {log}")

    # VERDICT
    lines = log.read_text().splitlines()
    unknown = [line for line in lines if line.startswith("XCHECK FAIL ") and " unknown at " in line]
    verdicts = [line for line in lines if re.match(r"XCHECK (PASS|FAIL) (cycles|unknown samples) \d+", line)]
    elapsed = time.time() - started
    if len(verdicts) != 1:
        fail(f"{len(verdicts)} verdict lines in {log}")
    if unknown or not verdicts[0].startswith("XCHECK PASS"):
        for line in unknown:
            print(f"  {line[len('XCHECK FAIL '):]}")
        fail(f"{len(unknown)} control outputs unknown or wrong after reset ({verdicts[0][7:]}), {elapsed:.0f} s")
    figures = re.match(r"XCHECK PASS cycles (\d+) commands (\d+)", verdicts[0])
    if not figures:
        fail(f"unread verdict {verdicts[0]!r}")
    print(f"PASS reset_x: control outputs known for {figures.group(1)} cycles after reset, phy_cs_n high "
          f"in reset, {figures.group(2)} command cycles seen, {elapsed:.0f} s")


if __name__ == "__main__":
    main()
