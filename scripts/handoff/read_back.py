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


def remove(path):
    if os.path.exists(path):
        os.remove(path)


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


def sta_tool():
    return shutil.which("sta") or shutil.which("openroad")


def tool_command(tool, script):
    command = [tool, "-no_init", "-no_splash", "-exit", os.path.join(HERE, script)]
    if os.path.basename(tool) == "openroad":
        command[1:1] = ["-threads", "1"]
    return command


def delivered_lefs(args):
    sram = os.path.join(args.platform, "sram")
    return ([os.path.join(args.platform, "lef", "sky130_fd_sc_hd.tlef"),
             os.path.join(args.platform, "lef", "sky130_fd_sc_hd_merged.lef")]
            + (sorted(os.path.join(sram, name) for name in os.listdir(sram) if name.endswith(".lef"))
               if os.path.isdir(sram) else []))


def constraints_session(args, logs, path):
    name = f"SDC {os.path.basename(path)}"
    tool = sta_tool()
    if not tool:
        return [(False, f"{name}: neither sta nor openroad found")]
    missing = need([path])
    if missing:
        return missing
    env = dict(os.environ)
    env.pop("FLOW_SCAN_FREE", None)
    env["HANDOFF_SDC"] = path
    log = os.path.join(logs, f"read_constraints_{os.path.basename(path)}.log")
    code, lines = run(tool_command(tool, "read_constraints.tcl"), log, env)
    return judge(lines, rf"^READ-BACK {re.escape(name)}: \d+ passed, \d+ failed$", code, log, name)


def reference_session(args, logs, corners, mode):
    """The repository's SDC read as sign-off reads it, on the hand-off netlist and SPEF."""
    name = f"reference {'+'.join(corners)} {mode}"
    openroad = shutil.which("openroad")
    if not openroad:
        return [(False, f"{name}: openroad not found")]
    env = dict(os.environ)
    env.pop("FLOW_SCAN_FREE", None)
    env["HANDOFF_MODE"] = mode
    env["HANDOFF_CORNERS"] = " ".join(corners)
    env["HANDOFF_NETLIST"] = os.path.join(args.handoff, f"{DESIGN}.v")
    env["HANDOFF_SDC"] = os.path.join(args.constraints, f"{mode}.sdc")
    env["HANDOFF_LEFS"] = " ".join(delivered_lefs(args))
    env["HANDOFF_SLACK"] = reference_table(logs, corners, mode)
    remove(env["HANDOFF_SLACK"])
    inputs = [env["HANDOFF_NETLIST"], env["HANDOFF_SDC"]] + env["HANDOFF_LEFS"].split()
    for corner in corners:
        env[f"HANDOFF_LIBERTY_{corner}"] = " ".join(cell_liberty(args, corner))
        env[f"HANDOFF_SPEF_{corner}"] = os.path.join(args.handoff, f"{DESIGN}_{corner}.spef")
        inputs += env[f"HANDOFF_LIBERTY_{corner}"].split() + [env[f"HANDOFF_SPEF_{corner}"]]
    missing = need(inputs)
    if missing:
        return missing
    log = os.path.join(logs, f"read_reference_{'_'.join(corners)}_{mode}.log")
    code, lines = run([openroad, "-no_init", "-no_splash", "-threads", "1", "-exit",
                       os.path.join(HERE, "read_reference.tcl")], log, env)
    return judge(lines, rf"^READ-BACK {re.escape(name)}: \d+ passed, \d+ failed$", code, log, name)


def reference_table(logs, corners, mode):
    return os.path.join(logs, f"slack_reference_{'_'.join(corners)}_{mode}.txt")


def handoff_table(logs, corner, mode):
    return os.path.join(logs, f"slack_{corner}_{mode}.txt")


def slack_table(path, corner):
    """{item: (setup, hold)} of one corner, in ns, None where no path is timed."""
    table = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words:
                continue
            if len(words) != 4:
                raise ValueError(f"{os.path.basename(path)} line {number} not understood: {line.strip()}")
            if words[0] != corner:
                continue
            table[words[1]] = tuple(None if word == "-" else float(word) for word in words[2:])
    return table


def compare(logs, corner, mode, reference):
    """[(difference in ps, side, item)] between a hand-off session's slack table and a reference
    session's at one corner, largest first, and both tables. An item timed in one table only
    differs infinitely."""
    ours = slack_table(handoff_table(logs, corner, mode), corner)
    theirs = slack_table(reference, corner)
    for table, path in ((ours, handoff_table(logs, corner, mode)), (theirs, reference)):
        if "worst" not in table or "total" not in table:
            raise ValueError(f"no worst and total slack at {corner} in {os.path.basename(path)}")
    differences = []
    for item in sorted(set(ours) | set(theirs)):
        for side, mine, other in zip(("setup", "hold"), ours.get(item, (None, None)), theirs.get(item, (None, None))):
            if item not in ours or item not in theirs or (mine is None) != (other is None):
                differences.append((float("inf"), side, item))
            elif mine is not None:
                differences.append((abs(mine - other) * 1000, side, item))
    return sorted(differences, key=lambda entry: -entry[0]), ours, theirs


def largest(differences, excluded=()):
    """The largest difference, outside the excluded items, as text."""
    for difference, side, item in differences:
        if item in excluded:
            continue
        if difference == float("inf"):
            return f"the {side} slack of {item} timed in one table only"
        if difference == 0:
            break
        return f"{difference:.3f} ps in the {side} slack of {item}"
    return "0.000 ps"


def timing_session(args, logs, corner, mode):
    name = f"timing {corner} {mode}"
    tool = sta_tool()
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
    env["HANDOFF_LEFS"] = " ".join(delivered_lefs(args))
    env["HANDOFF_SLACK"] = handoff_table(logs, corner, mode)
    remove(env["HANDOFF_SLACK"])
    missing = need(env["HANDOFF_LIBERTY"].split() + [env["HANDOFF_NETLIST"], env["HANDOFF_SPEF"], env["HANDOFF_SDC"]])
    if len(env["HANDOFF_LIBERTY"].split()) < 2:
        missing.append((False, f"{name}: no SRAM Liberty in {args.platform}/sram"))
    if missing:
        return missing
    log = os.path.join(logs, f"read_timing_{corner}_{mode}.log")
    code, lines = run(tool_command(tool, "read_timing.tcl"), log, env)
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


def timing_comparisons(args, logs):
    """The hand-off SDC's slack at each corner and mode against the repository SDC's, read with
    the corners loaded together as the hand-off SDC was written (judged), and with each corner
    alone as sign-off reads it (printed)."""
    results = []
    tolerance = 1.0
    for mode in MODES:
        for corner in args.corners:
            name = f"timing {corner} {mode}"
            try:
                differences, ours, _ = compare(logs, corner, mode, reference_table(logs, args.corners, mode))
            except (OSError, ValueError) as error:
                results.append((False, f"{name}: no comparison with the repository SDC ({error})"))
                continue
            results.append((not differences or differences[0][0] <= tolerance,
                            f"{name}: as the repository SDC's read with {'+'.join(args.corners)} loaded, within "
                            f"{tolerance:g} ps for the worst and total setup and hold slack and those of "
                            f"{len(ours) - 2} ports (largest difference {largest(differences)}); "
                            f"worst setup {ours['worst'][0]:.3f} ns, hold {ours['worst'][1]:.3f} ns"))
            if not args.one_corner_reference:
                continue
            try:
                differences, ours, theirs = compare(logs, corner, mode, reference_table(logs, [corner], mode))
            except (OSError, ValueError) as error:
                results.append((False, f"{name}: no comparison with the repository SDC read at {corner} alone ({error})"))
                continue
            print(f"INFO {name}: the repository SDC read at {corner} alone, as sign-off reads it, gives worst setup "
                  f"{theirs['worst'][0]:.3f} ns and hold {theirs['worst'][1]:.3f} ns against the hand-off SDC's "
                  f"{ours['worst'][0]:.3f} and {ours['worst'][1]:.3f} ns, and port slack differs by up to "
                  f"{largest(differences, ('worst', 'total'))}")
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--handoff", help="folder of the block's views")
    parser.add_argument("--platform", help="the flow's platform folder (sky130hd)")
    parser.add_argument("--kit-liberty", default=os.path.join(os.environ.get("PDK_ROOT", ""),
                                                              "sky130A", "libs.ref", "sky130_fd_sc_hd", "lib"))
    parser.add_argument("--constraints", default=os.path.join(HERE, "..", "..", "constraints"),
                        help="folder of the repository's SDC, for the timing comparison")
    parser.add_argument("--phy-lef")
    parser.add_argument("--phy-liberty")
    parser.add_argument("--phy-verilog")
    parser.add_argument("--phy-only", action="store_true", help="read the technology and the PHY views only")
    parser.add_argument("--sdc-only", nargs="+", metavar="SDC", help="check these SDC files' text only")
    parser.add_argument("--one-corner-reference", action="store_true",
                        help="also compare with the repository SDC read one corner at a time (printed, not judged)")
    parser.add_argument("--corners", nargs="+", default=CORNERS)
    parser.add_argument("--logs", required=True)
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--expect-fail", metavar="REGEX",
                        help="pass only if the read-back fails with a FAIL line that matches")
    args = parser.parse_args()
    if not args.phy_only and not args.sdc_only and not args.handoff:
        parser.error("--handoff is needed unless --phy-only or --sdc-only")
    if not args.sdc_only and not args.platform:
        parser.error("--platform is needed unless --sdc-only")
    phy_folder = args.handoff or os.path.join(HERE, "..", "..", "views", "phy")
    args.phy_lef = args.phy_lef or os.path.join(phy_folder, f"{PHY}.lef")
    args.phy_liberty = args.phy_liberty or os.path.join(phy_folder, f"{PHY}.lib")
    args.phy_verilog = args.phy_verilog or os.path.join(phy_folder, f"{PHY}.v")
    args.constraints = os.path.abspath(args.constraints)
    os.makedirs(args.logs, exist_ok=True)

    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        if args.sdc_only:
            sessions = [pool.submit(constraints_session, args, args.logs, path) for path in args.sdc_only]
        else:
            sessions = [pool.submit(views_session, args, args.logs)]
        if not args.phy_only and not args.sdc_only:
            sessions += [pool.submit(reference_session, args, args.logs, args.corners, mode) for mode in MODES]
            sessions.append(pool.submit(gds_session, args, args.logs))
            sessions += [pool.submit(constraints_session, args, args.logs, os.path.join(args.handoff, f"{mode}.sdc"))
                         for mode in MODES]
            sessions += [pool.submit(timing_session, args, args.logs, corner, mode)
                         for corner in args.corners for mode in MODES]
            if args.one_corner_reference:
                sessions += [pool.submit(reference_session, args, args.logs, [corner], mode)
                             for corner in args.corners for mode in MODES]
        results = []
        for session in sessions:
            try:
                results += session.result()
            except Exception as error:
                results.append((False, f"read-back session stopped: {error}"))
    if not args.phy_only and not args.sdc_only:
        results += timing_comparisons(args, args.logs)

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
