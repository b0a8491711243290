#!/usr/bin/env python3
"""Flat timing of both levels: one OpenSTA session per scope, mode and corner, then the summary."""

import argparse
import concurrent.futures
import os
import re
import subprocess
import sys
import time
import tomllib
from pathlib import Path

HERE = Path(__file__).resolve().parent
SRAMS = ["RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_2P_512x32_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
STDCELL = {"slow": "sg13g2_stdcell_slow_1p08V_125C.lib", "fast": "sg13g2_stdcell_fast_1p32V_m40C.lib"}
SRAM_CORNER = {"slow": "slow_1p08V_125C", "fast": "fast_1p32V_m55C"}
# The extraction rules are nominal; sign-off reads each corner's SPEF with this capacitance unit
CAP_SCALE = {"slow": 1.12, "fast": 0.88}
PARTITION = "u_idwt"
REQUIRED = ["scope", "mode", "corner", "parasitics", "open_partition_inputs", "clocks", "margins", "bare_nets",
            "partial_nets", "unconstrained", "setup_worst", "setup_tns", "setup_failing", "setup_path",
            "hold_worst", "hold_tns", "hold_failing", "hold_path", "failures", "end"]
NUMBERS = ["open_partition_inputs", "bare_nets", "partial_nets", "unconstrained", "setup_worst", "setup_tns",
           "setup_failing", "hold_worst", "hold_tns", "hold_failing", "failures"]


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--root", type=Path, required=True)
    parser.add_argument("--work", type=Path, required=True)
    parser.add_argument("--top-netlist", type=Path, required=True)
    parser.add_argument("--idwt-netlist", type=Path, required=True)
    parser.add_argument("--top-spef", type=Path, required=True)
    parser.add_argument("--idwt-spef", type=Path, required=True)
    parser.add_argument("--idwt-views", type=Path, required=True,
                        help="folder of vdec_idwt_CORNER.lib, for the top timed alone")
    parser.add_argument("--config", type=Path, default=Path("signoff/vdec_top.toml"),
                        help="sign-off configuration of the top, whose modes and clock entries are timed "
                             "(signoff/vdec_top_b.toml for the B stepping)")
    parser.add_argument("--idwt-config", type=Path, default=Path("signoff/vdec_idwt.toml"),
                        help="the same for the partition timed alone")
    parser.add_argument("--scopes", default="flat",
                        help="flat, top, idwt, or auto: flat when the partition's ports match the top's instance")
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="slow fast")
    parser.add_argument("--parasitics", default="extracted")
    parser.add_argument("--extra-sdc", type=Path, action="append", default=[])
    parser.add_argument("--derate", type=float, default=0.05)
    parser.add_argument("--add-hold-uncertainty", type=float, default=0.0, metavar="NS",
                        help="raise every clock's hold uncertainty by NS over the configuration's, for the failure run")
    parser.add_argument("--dry-run", action="store_true",
                        help="list each session's SDCs and margins and run nothing")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("--timeout", type=int, default=1200, help="seconds for one session")
    args = parser.parse_args()
    if args.add_hold_uncertainty < 0:
        parser.error("--add-hold-uncertainty may only raise the hold uncertainty")
    return args


# Ports of the partition against the top's instance of it
def partition_ports(netlist):
    text = netlist.read_text()
    header = re.search(r"^module\s+vdec_idwt\s*\((.*?)\);", text, re.S | re.M)
    if not header:
        raise SystemExit(f"FAIL no module vdec_idwt in {netlist}")
    body = text[header.end():text.find("endmodule", header.end())]
    directions = {}
    for direction, name in re.findall(r"^\s*(input|output|inout)\s*(?:\[[^\]]*\])?\s*(\S+?)\s*;", body, re.M):
        directions[name.lstrip("\\")] = direction
    return directions


def instance_connections(netlist):
    text = netlist.read_text()
    start = re.search(rf"^\s*vdec_idwt\s+{PARTITION}\s*\(", text, re.M)
    if not start:
        raise SystemExit(f"FAIL no instance {PARTITION} of vdec_idwt in {netlist}")
    block = text[start.end():text.find(");", start.end())]
    return {name.lstrip("\\") for name in re.findall(r"\.(\\\S+|\w+)\s*\(", block)}


def compare_ports(top_netlist, idwt_netlist):
    ports = partition_ports(idwt_netlist)
    connected = instance_connections(top_netlist)
    open_inputs = sorted(name for name, direction in ports.items() if direction != "output" and name not in connected)
    unknown = sorted(connected - ports.keys())
    return open_inputs, unknown


# Clock entries and mode SDCs of a sign-off configuration. The clock entries
# keep the order of the configuration and then of the files it includes,
# since the first entry that matches a clock binds it.
def sign_off_config(root, name):
    config = tomllib.loads((root / name).read_text())
    clocks = list(config.get("timing", {}).get("clock", []))
    modes = {mode["name"]: mode.get("sdc", []) for mode in config.get("mode", [])}
    # A configuration includes one file or a list of them
    included = config.get("include", [])
    for include in [included] if isinstance(included, str) else included:
        more_clocks, more_modes = sign_off_config(root, include)
        clocks += more_clocks
        modes = more_modes | modes
    return clocks, modes


def clock_limits(clocks, mode, added_hold):
    entries = []
    for clock in clocks:
        if "modes" in clock and mode not in clock["modes"]:
            continue
        hold, setup = clock["uncertainty_ns"]
        entries += [clock["name"], str(clock["period_ns"]), f"{hold + added_hold:.4g}", str(setup)]
    return entries


def tcl_list(items):
    return " ".join("{" + str(item) + "}" for item in items)


def session_settings(args, scope, mode, corner):
    platform = Path(os.environ["FLOW_HOME"]) / "platforms/ihp-sg13g2/lib"
    sram = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.ref/sg13g2_sram/lib"
    libs = [platform / STDCELL[corner]] + [sram / f"{name}_{SRAM_CORNER[corner]}.lib" for name in SRAMS]
    level = "vdec_idwt" if scope == "idwt" else "vdec_top"
    if scope == "flat":
        netlists = [args.top_netlist, args.idwt_netlist]
        spefs = ["", args.top_spef, PARTITION, args.idwt_spef]
    elif scope == "top":
        libs.append(args.idwt_views / f"vdec_idwt_{corner}.lib")
        netlists = [args.top_netlist]
        spefs = ["", args.top_spef]
    else:
        netlists = [args.idwt_netlist]
        spefs = ["", args.idwt_spef]
    config = args.idwt_config if scope == "idwt" else args.config
    clocks, modes = sign_off_config(args.root, config)
    sdcs = [args.root / sdc for sdc in modes.get(mode, [])] + [path.resolve() for path in args.extra_sdc]
    missing = [str(path) for path in libs + netlists + sdcs if not Path(path).is_file()]
    if mode not in modes:
        missing.append(f"mode {mode} in {config}")
    limits = clock_limits(clocks, mode, args.add_hold_uncertainty)
    if not limits:
        missing.append(f"clock entries for mode {mode} in {config}")
    return missing, {
        "TIMING_SCOPE": scope,
        "TIMING_MODE": mode,
        "TIMING_CORNER": corner,
        "TIMING_PARASITICS": args.parasitics,
        "TIMING_DESIGN": level,
        "TIMING_LIBS": tcl_list(libs),
        "TIMING_NETLISTS": tcl_list(netlists),
        "TIMING_SPEFS": tcl_list(spefs),
        "TIMING_CAP_SCALE": str(CAP_SCALE[corner]),
        "TIMING_CONFIG": str(config),
        "TIMING_SDCS": tcl_list(sdcs),
        "TIMING_ROOT": str(args.root),
        "TIMING_CLOCK_LIMITS": tcl_list(limits),
        "TIMING_DERATE": str(args.derate),
        "TIMING_PARTITION": PARTITION if scope == "flat" else "",
        "TIMING_UNCONSTRAINED_LIMIT": "0" if mode == "func" else "",
        "TIMING_OUT": str(args.work / f"{scope}_{mode}_{corner}"),
    }


def run_session(args, scope, mode, corner):
    name = f"{scope} {mode} {corner}"
    missing, settings = session_settings(args, scope, mode, corner)
    if missing:
        return name, None, [f"cannot run, missing: {', '.join(missing)}"]
    out = Path(settings["TIMING_OUT"])
    out.mkdir(parents=True, exist_ok=True)
    (out / "results.txt").unlink(missing_ok=True)
    log = out / "session.log"
    start = time.time()
    try:
        with log.open("w") as stream:
            done = subprocess.run(["sta", "-no_init", "-no_splash", "-exit", "-threads", "1", str(HERE / "flat_timing.tcl")],
                                  env=os.environ | settings, stdout=stream, stderr=subprocess.STDOUT,
                                  timeout=args.timeout)
        code = done.returncode
    except subprocess.TimeoutExpired:
        return name, None, [f"timed out after {args.timeout} s ({log})"]
    except OSError as error:
        return name, None, [f"cannot start sta: {error}"]
    return name, parse_session(out, log, code, time.time() - start), []


def parse_session(out, log, code, seconds):
    figures = {"seconds": seconds, "code": code, "fail": [], "spef_read": []}
    path = out / "results.txt"
    if path.is_file():
        for line in path.read_text().splitlines():
            key, _, value = line.partition(" ")
            if key in ("fail", "spef_read"):
                figures[key].append(value)
            else:
                figures[key] = value
    problems = list(figures["fail"])
    absent = [key for key in REQUIRED if key not in figures]
    if absent:
        problems.append(f"results incomplete, no {', '.join(absent)} ({path}, exit {code}, log {log})")
    for key in NUMBERS:
        if key in figures:
            try:
                figures[key] = float(figures[key])
            except ValueError:
                problems.append(f"{key} is not a number: {figures[key]!r}")
    if code != 0 and not problems:
        problems.append(f"sta exited with {code} without naming a failure ({log})")
    warnings = [line for line in log.read_text(errors="replace").splitlines()
                if re.search(r"\.spef line \d+|black box", line) or re.match(r"(Error|\[ERROR)", line)]
    if warnings:
        problems.append(f"{len(warnings)} warnings on SPEF lines or black boxes or errors, first: {warnings[0]}")
    figures["problems"] = problems
    return figures


def margin_table(args, scopes, modes):
    lines = []
    configs = sorted({args.idwt_config if scope == "idwt" else args.config for scope in scopes}, key=str)
    for config in configs:
        clocks, sdcs = sign_off_config(args.root, config)
        lines.append(f"margins of {config}" + (f", hold raised by {args.add_hold_uncertainty:.3f} ns"
                                               if args.add_hold_uncertainty else ""))
        lines.append(f"  {'mode':<6} {'clock':<9} {'period ns':>9} {'hold ns':>9} {'setup ns':>9}  SDCs")
        for mode in modes:
            limits = clock_limits(clocks, mode, args.add_hold_uncertainty)
            files = " ".join(sdcs.get(mode, ["none"]) + [str(path) for path in args.extra_sdc])
            for name, period, hold, setup in zip(*[iter(limits)] * 4):
                lines.append(f"  {mode:<6} {name:<9} {float(period):9.3f} {float(hold):9.3f} {float(setup):9.3f}  {files}")
    return lines


def number(figures, key, form):
    value = figures.get(key)
    return form.format(value) if isinstance(value, float) else "?"


def main():
    args = arguments()
    args.root = args.root.resolve()
    args.work.mkdir(parents=True, exist_ok=True)
    lines = []

    def say(text=""):
        print(text, flush=True)
        lines.append(text)

    failures = []
    scopes = args.scopes.split()
    if args.dry_run:
        requested = ["flat", "idwt"] if args.scopes == "auto" else scopes
        for line in margin_table(args, requested, args.modes.split()):
            print(line)
        return 0
    if args.scopes in ("auto", "flat"):
        missing = [str(path) for path in (args.top_netlist, args.idwt_netlist) if not path.is_file()]
        if missing:
            failures.append(f"FAIL netlist missing: {', '.join(missing)}")
            scopes = []
        else:
            open_inputs, unknown = compare_ports(args.top_netlist, args.idwt_netlist)
            if open_inputs or unknown:
                say(f"ports differ: partition inputs not connected by the top: {' '.join(open_inputs) or 'none'}; "
                    f"pins of {PARTITION} that the partition lacks: {' '.join(unknown) or 'none'}")
                if args.scopes == "auto":
                    say("each level is timed alone, the top against the partition's Liberty view")
                    scopes = ["top", "idwt"]
                else:
                    failures.append("FAIL the partition netlist does not fit the top's instance of it")
            else:
                say(f"ports match: the partition netlist fits the top's instance {PARTITION}")
                scopes = ["flat"]

    for line in margin_table(args, scopes, args.modes.split()):
        say(line)

    parasitics = args.parasitics
    if parasitics != "extracted":
        say(f"parasitics: {parasitics}, not extracted; the figures are estimates for development only")
    sessions = [(scope, mode, corner) for scope in scopes for mode in args.modes.split() for corner in args.corners.split()]
    start = time.time()
    with concurrent.futures.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        results = list(pool.map(lambda session: run_session(args, *session), sessions))

    # Summary table
    say()
    say(f"{'scope mode corner':<20} {'setup ns':>8} {'TNS':>9} {'fail':>5}  {'hold ns':>8} {'TNS':>9} {'fail':>5}  "
        f"{'bare':>5} {'uncon':>5} {'min':>5}  result")
    for name, figures, errors in results:
        problems = errors + (figures["problems"] if figures else [])
        if figures:
            say(f"{name:<20} {number(figures, 'setup_worst', '{:8.3f}')} {number(figures, 'setup_tns', '{:9.3f}')} "
                f"{number(figures, 'setup_failing', '{:5.0f}')}  {number(figures, 'hold_worst', '{:8.3f}')} "
                f"{number(figures, 'hold_tns', '{:9.3f}')} {number(figures, 'hold_failing', '{:5.0f}')}  "
                f"{number(figures, 'bare_nets', '{:5.0f}')} {number(figures, 'unconstrained', '{:5.0f}')} "
                f"{figures['seconds'] / 60:5.1f}  {'FAIL' if problems else 'pass'}")
        else:
            say(f"{name:<20} {'-':>8} {'-':>9} {'-':>5}  {'-':>8} {'-':>9} {'-':>5}  {'-':>5} {'-':>5} {'-':>5}  FAIL")
        failures += [f"FAIL {name}: {problem}" for problem in problems]
    say(f"\n{len(sessions)} sessions, {args.jobs} at a time of 1 thread each, {(time.time() - start) / 60:.1f} min; "
        f"bare: loaded nets without parasitics; uncon: unconstrained endpoints (held to 0 in func)")

    # Worst paths
    say()
    for name, figures, _ in results:
        if figures:
            say(f"{name}: clocks {figures.get('clocks', '?')}")
            say(f"  margins {figures.get('margins', '?')}")
            say(f"  setup {figures.get('setup_path', '?')}")
            say(f"  hold  {figures.get('hold_path', '?')}")
            for spef in figures["spef_read"]:
                say(f"  SPEF  {spef}")
    if not sessions and not failures:
        failures.append("FAIL no session was run")

    say()
    for failure in failures:
        say(failure)
    say(f"flat timing: {'FAIL' if failures else 'pass'}")
    (args.work / "summary.txt").write_text("\n".join(lines) + "\n")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
