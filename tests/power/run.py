#!/usr/bin/env python3
"""Idle power ratio check."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
IDLE_LIMIT = 0.15
MIN_ANNOTATED = 0.95
TOP = "power_bench"
SCOPE = "power_bench/bench/dut"
FIGURE = re.compile(r"^FIGURE (\S+) (\S+)\s*$", re.MULTILINE)
WINDOW_END = "power_bench: window ends at"


def fail(message):
    print(f"power: FAIL, {message}", flush=True)
    sys.exit(1)


def note(message):
    print(f"power: {message}", flush=True)


def pick_netlist(given):
    if given is not None:
        if not given.is_file():
            fail(f"netlist {given} does not exist")
        return given.resolve()
    final = ROOT / "build" / "layout" / "sestri_bf.v"
    if final.is_file():
        return final.resolve()
    layout = sorted((ROOT / "build" / "layout").glob("[0-9]_*.v"), key=lambda path: path.stat().st_mtime)
    if layout:
        return layout[-1].resolve()
    synthesized = ROOT / "build" / "synth" / "sestri_bf.v"
    if synthesized.is_file():
        note("no layout netlist yet, taking the synthesized one, so the figures are estimates")
        return synthesized.resolve()
    fail("no layout or synthesized netlist exists (run synthesis or the layout first)")


def pick_parasitics(given, netlist):
    if given is not None:
        if not given.is_file():
            fail(f"parasitics {given} do not exist")
        return given.resolve()
    beside = netlist.with_suffix(".spef")
    return beside.resolve() if beside.is_file() else None


def bench_settings():
    design = json.loads((ROOT / "design.json").read_text())
    runs = [entry for entry in design["bench"]["plusargs"] if "+test=workload" in entry.split()]
    if not runs:
        fail("design.json names no bench run with +test=workload")
    period = design["clocks"][0]["period_ns"]
    return design["files"], shlex.split(runs[0]) + [f"+period_ns={period}"]


def write_file_list(netlist, rtl_files, out):
    # Take the bench's own list and put the netlist in place of the RTL
    lines = []
    placed = False
    rtl = {os.path.normpath(name) for name in rtl_files}
    for line in (ROOT / "tb" / "files.f").read_text().splitlines():
        entry = line.strip()
        if not entry or entry.startswith("//"):
            continue
        if os.path.normpath(entry) in rtl:
            if not placed:
                lines.append(str(netlist))
                placed = True
            continue
        expanded = os.path.expandvars(entry)
        if "$" in expanded:
            fail(f"tb/files.f line '{entry}' names an unset variable")
        lines.append(expanded)
    if not placed:
        fail("tb/files.f lists none of the RTL files of design.json")
    lines.append(str(ROOT / "tests" / "power" / "power_bench.sv"))
    file_list = out / "files.f"
    file_list.write_text("\n".join(lines) + "\n")
    return file_list


def simulate(args, file_list, log, plusargs):
    log.unlink(missing_ok=True)
    command = shlex.split(args.simulate) + [str(file_list), TOP, str(log)] + plusargs
    started = time.monotonic()
    status = subprocess.run(command, cwd=ROOT).returncode
    seconds = time.monotonic() - started
    text = log.read_text(errors="replace") if log.is_file() else ""
    if "BENCH FAIL" in text:
        fail(f"the bench failed in {log}")
    return status, text, seconds


def window_bounds(figures, name):
    bounds = []
    for edge in ("from", "to"):
        key = f"{name}_{edge}_ns"
        if key not in figures:
            fail(f"the bench printed no FIGURE {key}, so the {name} window is missing")
        bounds.append(figures[key])
    if bounds[1] <= bounds[0]:
        fail(f"the {name} window {bounds[0]} to {bounds[1]} ns is empty")
    return bounds


def analyze(args, name, netlist, parasitics, vcd, out):
    report_dir = out / "reports"
    for suffix in (".json", ".pins"):
        (report_dir / f"{name}{suffix}").unlink(missing_ok=True)
    environment = dict(os.environ, POWER_WINDOW=name, POWER_NETLIST=str(netlist), POWER_VCD=str(vcd),
                       POWER_SCOPE=SCOPE, POWER_REPORT_DIR=str(report_dir),
                       POWER_SPEF=str(parasitics) if parasitics else "")
    log = out / f"{name}_power.log"
    command = shlex.split(args.layout_tool) + [str(ROOT / "tests" / "power" / "power.tcl")]
    started = time.monotonic()
    with log.open("w") as handle:
        process = subprocess.Popen(command, cwd=ROOT, env=environment, stdout=subprocess.PIPE,
                                   stderr=subprocess.STDOUT, text=True, errors="replace")
        for line in process.stdout:
            handle.write(line)
            if line.startswith("power: "):
                print(line, end="", flush=True)
        status = process.wait()
    seconds = time.monotonic() - started
    if status != 0:
        fail(f"power analysis of the {name} window ended with exit {status} (see {log})")

    # Read the groups and the annotation count
    try:
        groups = json.loads((report_dir / f"{name}.json").read_text())
        pins = dict(line.split() for line in (report_dir / f"{name}.pins").read_text().splitlines())
        total = groups["Total"]["total"]
        macro = groups["Macro"]["total"]
        pad = groups["Pad"]["total"]
        annotated = int(pins["annotated"])
        unannotated = int(pins["unannotated"])
    except (OSError, ValueError, KeyError) as error:
        fail(f"the power reports of the {name} window cannot be read: {error}")
    if annotated + unannotated == 0:
        fail(f"the {name} window annotates no pins")
    return {
        "cells_mw": (total - macro - pad) * 1e3,
        "macro_mw": macro * 1e3,
        "annotated": annotated / (annotated + unannotated),
        "seconds": seconds,
    }


def main():
    parser = argparse.ArgumentParser(description="Standard-cell power between transmits against full load")
    parser.add_argument("--simulate", required=True, help="simulation command: FILE_LIST TOP LOG [+ARGS]")
    parser.add_argument("--layout-tool", required=True, help="command that runs an OpenROAD Tcl script")
    parser.add_argument("--out", type=Path, required=True, help="folder for logs, activity and reports")
    parser.add_argument("--netlist", type=Path, help="netlist to run (default: the newest layout netlist)")
    parser.add_argument("--spef", type=Path, help="parasitics (default: the .spef beside the netlist)")
    parser.add_argument("--load-window", default="workload", help="bench figures NAME_from_ns, NAME_to_ns")
    parser.add_argument("--idle-window", default="idle", help="bench figures NAME_from_ns, NAME_to_ns")
    parser.add_argument("--keep-vcd", action="store_true", help="keep the activity files after the analysis")
    args = parser.parse_args()
    args.out = args.out.resolve()
    args.out.mkdir(parents=True, exist_ok=True)
    started = time.monotonic()

    # Find the netlist and the parasitics
    netlist = pick_netlist(args.netlist)
    parasitics = pick_parasitics(args.spef, netlist)
    note(f"netlist {netlist}")
    note(f"parasitics {parasitics if parasitics else 'none'}")
    rtl_files, plusargs = bench_settings()
    file_list = write_file_list(netlist, rtl_files, args.out)

    # Run the workload once to learn the window bounds
    note(f"running the workload on the netlist ({' '.join(plusargs)})")
    status, text, seconds = simulate(args, file_list, args.out / "workload.log", plusargs)
    if status != 0 or "BENCH PASS" not in text:
        fail(f"the workload run did not pass (exit {status}, see {args.out / 'workload.log'})")
    note(f"workload run passed in {seconds:.0f} s")
    figures = {key: float(value) for key, value in FIGURE.findall(text)}
    windows = {
        "load": window_bounds(figures, args.load_window),
        "idle": window_bounds(figures, args.idle_window),
    }
    if windows["idle"][0] < windows["load"][1] and windows["load"][0] < windows["idle"][1]:
        fail(f"the idle window {windows['idle']} overlaps the load window {windows['load']}")

    # Dump each window in a run of its own and analyze it
    results = {}
    for role, name in (("load", args.load_window), ("idle", args.idle_window)):
        low, high = windows[role]
        vcd = args.out / f"{name}.vcd"
        vcd.unlink(missing_ok=True)
        note(f"dumping the {name} window, {low:.1f} to {high:.1f} ns")
        window_args = plusargs + [f"+power_vcd={vcd}", f"+power_from_ns={low}", f"+power_to_ns={high}"]
        status, text, seconds = simulate(args, file_list, args.out / f"{name}.log", window_args)
        if status != 0 or WINDOW_END not in text or not vcd.is_file() or vcd.stat().st_size == 0:
            fail(f"the {name} window was not dumped (exit {status}, see {args.out / (name + '.log')})")
        note(f"{name} window dumped in {seconds:.0f} s, {vcd.stat().st_size / 1e6:.0f} MB")
        note(f"analyzing the {name} window")
        results[role] = analyze(args, name, netlist, parasitics, vcd, args.out)
        note(f"{name} window analyzed in {results[role]['seconds']:.0f} s")
        if not args.keep_vcd:
            vcd.unlink()

    # Report both windows and the ratio
    ratio = results["idle"]["cells_mw"] / results["load"]["cells_mw"] if results["load"]["cells_mw"] > 0 else None
    lines = [
        f"netlist     {netlist}",
        f"parasitics  {parasitics if parasitics else 'none'}",
        "",
        f"{'window':<10} {'from_ns':>10} {'to_ns':>10} {'cells_mW':>10} {'macros_mW':>10} {'annotated':>10}",
    ]
    for role, name in (("load", args.load_window), ("idle", args.idle_window)):
        low, high = windows[role]
        result = results[role]
        lines.append(f"{name:<10} {low:>10.1f} {high:>10.1f} {result['cells_mw']:>10.3f} "
                     f"{result['macro_mw']:>10.3f} {100 * result['annotated']:>9.1f}%")
    lines.append("")
    lines.append(f"idle ratio  {100 * ratio:.2f}% (limit {100 * IDLE_LIMIT:.0f}%)" if ratio is not None
                 else "idle ratio  undefined, the load window draws no power")
    (args.out / "power.rpt").write_text("\n".join(lines) + "\n")
    for line in lines:
        print(f"power: {line}".rstrip(), flush=True)
    note(f"took {time.monotonic() - started:.0f} s in all")

    # Judge the ratio and the annotation
    failures = []
    if ratio is None or ratio > IDLE_LIMIT:
        failures.append("the idle ratio is above the limit" if ratio is not None else "the load window has no power")
    for role, name in (("load", args.load_window), ("idle", args.idle_window)):
        if results[role]["annotated"] < MIN_ANNOTATED:
            failures.append(f"the {name} activity annotates {100 * results[role]['annotated']:.1f}% of the pins, "
                            f"below {100 * MIN_ANNOTATED:.0f}%")
    if failures:
        fail("; ".join(failures))
    note("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
