#!/usr/bin/env python3

import argparse
import concurrent.futures
import os
import re
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
DESIGN = "tomelloso_mc"
PHY = "tomelloso_phy"
CORNERS = ["ss_100C_1v60", "tt_025C_1v80", "ff_n40C_1v95"]
MODES = ["func", "shift"]

# Messages that a view is known to raise, by file name and message id.
# The abstract's outline is on the OVERLAP layer, which the kit's technology LEF does not
# define, so OpenROAD drops the outline with ODB-0176 and keeps the obstructions before it.
# The PHY's setup, hold and clock-to-output timing refers to its own output clk, which
# OpenSTA reports as STA-1212 and STA-1214 and keeps (the read-back counts the arcs).
KNOWN = {
    (f"{DESIGN}.lef", "ODB-0176"): "undefined layer (OVERLAP)",
    (f"{PHY}.lib", "STA-1212"): "timing group from output port",
    (f"{PHY}.lib", "STA-1214"): "timing group from output port",
}

MESSAGE = re.compile(r"^\s*(?:\[(WARNING|ERROR) (\w+-\d+)\]|(Warning|Error)(?: (\d+))?:)\s*(.*)")
RESULT = re.compile(r"^(PASS|FAIL) (.*)$")


def run(command, log, env=None):
    with open(log, "w") as handle:
        process = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, env=env)
    with open(log) as handle:
        return process.returncode, handle.read().splitlines()


def judge(lines, summary, code, log, name):
    """PASS and FAIL lines of a session's log, with its messages outside the checks."""
    results = []
    current = name
    known = {}
    closed = False
    for line in lines:
        if line.startswith("READING "):
            current = os.path.basename(line.split(" ", 1)[1])
            continue
        if re.match(summary, line):
            closed = True
            continue
        if line.startswith("INFO "):
            print(line)
            continue
        match = RESULT.match(line)
        if match:
            results.append((match.group(1) == "PASS", match.group(2)))
            continue
        match = MESSAGE.match(line)
        if not match:
            continue
        ident = match.group(2) or (f"STA-{match.group(4)}" if match.group(4) else match.group(3))
        text = match.group(5)
        expected = KNOWN.get((current, ident))
        if expected and expected in text:
            known[(current, ident)] = known.get((current, ident), 0) + 1
            continue
        results.append((False, f"{current}: {line.strip()}"))
    for (view, ident), count in sorted(known.items()):
        print(f"NOTE {view}: {count} x {ident} ({KNOWN[(view, ident)]}), known")
    if not closed:
        results.append((False, f"{name}: the session ended without its summary (exit {code}, log {log})"))
    elif code != 0 and all(ok for ok, _ in results):
        results.append((False, f"{name}: exit {code} (log {log})"))
    return results


def need(paths):
    return [(False, f"{os.path.basename(path)}: missing") for path in paths if not os.path.isfile(path)]


def views_session(args, logs):
    openroad = shutil.which("openroad")
    if not openroad:
        return [(False, "views: openroad not found")]
    platform = args.platform
    env = dict(os.environ)
    env["HANDOFF_TECH_LEF"] = os.path.join(platform, "lef", "sky130_fd_sc_hd.tlef")
    env["HANDOFF_PHY_LEF"] = args.phy_lef
    env["HANDOFF_PHY_LIBERTY"] = args.phy_liberty
    env["HANDOFF_PHY_VERILOG"] = args.phy_verilog
    inputs = [env["HANDOFF_TECH_LEF"], args.phy_lef, args.phy_liberty, args.phy_verilog]
    if not args.phy_only:
        sram = os.path.join(platform, "sram")
        env["HANDOFF_CELL_LEF"] = os.path.join(platform, "lef", "sky130_fd_sc_hd_merged.lef")
        env["HANDOFF_MACRO_LEFS"] = " ".join(sorted(os.path.join(sram, name) for name in os.listdir(sram)
                                                    if name.endswith(".lef"))) if os.path.isdir(sram) else ""
        env["HANDOFF_CELL_LIBERTY"] = " ".join(cell_liberty(args, "tt_025C_1v80"))
        env["HANDOFF_BLOCK_LEF"] = os.path.join(args.handoff, f"{DESIGN}.lef")
        env["HANDOFF_BLOCK_LIBERTY"] = " ".join(os.path.join(args.handoff, f"{DESIGN}_{corner}.lib")
                                                for corner in args.corners)
        env["HANDOFF_NETLIST"] = os.path.join(args.handoff, f"{DESIGN}.v")
        env["HANDOFF_SUPPLY_NETLIST"] = os.path.join(args.handoff, f"{DESIGN}.supply.v")
        inputs += [env["HANDOFF_CELL_LEF"], env["HANDOFF_BLOCK_LEF"], env["HANDOFF_NETLIST"],
                   env["HANDOFF_SUPPLY_NETLIST"]] + env["HANDOFF_BLOCK_LIBERTY"].split()
        inputs += env["HANDOFF_CELL_LIBERTY"].split()
        if not env["HANDOFF_MACRO_LEFS"]:
            inputs.append(os.path.join(sram, "*.lef"))
    missing = need(inputs)
    if missing:
        return missing
    log = os.path.join(logs, "read_views.log")
    code, lines = run([openroad, "-no_init", "-no_splash", "-threads", "1", "-exit",
                       os.path.join(HERE, "read_views.tcl")], log, env)
    return judge(lines, r"^READ-BACK views: \d+ passed, \d+ failed$", code, log, "views")


def cell_liberty(args, corner):
    sram = os.path.join(args.platform, "sram")
    libraries = [os.path.join(args.kit_liberty, f"sky130_fd_sc_hd__{corner}.lib")]
    if os.path.isdir(sram):
        libraries += sorted(os.path.join(sram, name) for name in os.listdir(sram) if name.endswith(".lib"))
    return libraries


def timing_session(args, logs, corner, mode):
    name = f"timing {corner} {mode}"
    tool = shutil.which("sta") or shutil.which("openroad")
    if not tool:
        return [(False, f"{name}: neither sta nor openroad found")]
    env = dict(os.environ)
    env.pop("FLOW_SCAN_FREE", None)
    env["HANDOFF_CORNER"] = corner
    env["HANDOFF_MODE"] = mode
    env["HANDOFF_LIBERTY"] = " ".join(cell_liberty(args, corner))
    env["HANDOFF_NETLIST"] = os.path.join(args.handoff, f"{DESIGN}.v")
    env["HANDOFF_SPEF"] = os.path.join(args.handoff, f"{DESIGN}_{corner}.spef")
    env["HANDOFF_SDC"] = os.path.join(args.handoff, f"{mode}.sdc")
    env["HANDOFF_LEFS"] = " ".join([os.path.join(args.platform, "lef", "sky130_fd_sc_hd.tlef"),
                                    os.path.join(args.platform, "lef", "sky130_fd_sc_hd_merged.lef")]
                                   + sorted(os.path.join(args.platform, "sram", name)
                                            for name in os.listdir(os.path.join(args.platform, "sram"))
                                            if name.endswith(".lef")))
    missing = need(env["HANDOFF_LIBERTY"].split() + [env["HANDOFF_NETLIST"], env["HANDOFF_SPEF"], env["HANDOFF_SDC"]])
    if len(env["HANDOFF_LIBERTY"].split()) < 2:
        missing.append((False, f"{name}: no SRAM Liberty in {args.platform}/sram"))
    if missing:
        return missing
    log = os.path.join(logs, f"read_timing_{corner}_{mode}.log")
    command = [tool, "-no_init", "-no_splash", "-exit", os.path.join(HERE, "read_timing.tcl")]
    if os.path.basename(tool) == "openroad":
        command[1:1] = ["-threads", "1"]
    code, lines = run(command, log, env)
    return judge(lines, rf"^READ-BACK timing {corner} {mode}: \d+ passed, \d+ failed$", code, log, name)


def gds_session(args, logs):
    klayout = shutil.which("klayout")
    if not klayout:
        return [(False, "GDS: klayout not found")]
    gds = os.path.join(args.handoff, f"{DESIGN}.gds")
    lef = os.path.join(args.handoff, f"{DESIGN}.lef")
    missing = need([gds, lef])
    if missing:
        return missing
    log = os.path.join(logs, "read_gds.log")
    code, lines = run([klayout, "-b", "-rd", f"gds={gds}", "-rd", f"lef={lef}", "-rd", f"top={DESIGN}",
                       "-r", os.path.join(HERE, "read_gds.py")], log)
    return judge(lines, r"^READ-BACK GDS: \d+ passed, \d+ failed$", code, log, "GDS")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", help="folder of the block's views")
    parser.add_argument("--platform", required=True, help="the flow's platform folder (sky130hd)")
    parser.add_argument("--kit-liberty", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                              "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib"))
    parser.add_argument("--phy-lef")
    parser.add_argument("--phy-liberty")
    parser.add_argument("--phy-verilog")
    parser.add_argument("--phy-only", action="store_true", help="read the technology and the PHY views only")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--expect-fail", metavar="REGEX",
                        help="pass only if the read-back fails with a FAIL line that matches")
    args = parser.parse_args()
    if not args.phy_only and not args.handoff:
        parser.error("--handoff is needed unless --phy-only")
    phy_folder = args.handoff or os.path.join(HERE, "..", "..", "views", "phy")
    args.phy_lef = args.phy_lef or os.path.join(phy_folder, f"{PHY}.lef")
    args.phy_liberty = args.phy_liberty or os.path.join(phy_folder, f"{PHY}.lib")
    args.phy_verilog = args.phy_verilog or os.path.join(phy_folder, f"{PHY}.v")
    os.makedirs(args.logs, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        sessions = [pool.submit(views_session, args, args.logs)]
        if not args.phy_only:
            sessions.append(pool.submit(gds_session, args, args.logs))
            sessions += [pool.submit(timing_session, args, args.logs, corner, mode)
                         for corner in args.corners for mode in MODES]
        results = []
        for session in sessions:
            try:
                results += session.result()
            except Exception as error:
                results.append((False, f"read-back session stopped: {error}"))

    for ok, text in results:
        print(f"{'PASS' if ok else 'FAIL'} {text}")
    failed = sum(1 for ok, _ in results if not ok)
    passed = len(results) - failed
    if args.expect_fail:
        matched = [text for ok, text in results if not ok and re.search(args.expect_fail, text)]
        if failed and matched:
            print(f"bad case: {failed} of {len(results)} checks failed as expected ({matched[0]})")
            return 0
        print(f"bad case: {failed} of {len(results)} checks failed, none matching '{args.expect_fail}'")
        return 1
    print(f"read-back: {passed} passed, {failed} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
