#!/usr/bin/env python3
"""Scan shift check."""

import argparse
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CHAINS = 8
CHAIN_LINE = re.compile(r"^Chain (\d+): (\d+) flops", re.MULTILINE)
RESULT = re.compile(r"scan_shift: RESULT chains=(\d+) failed=(\d+)")


def fail(message):
    print(f"scan_shift: FAIL, {message}", flush=True)
    sys.exit(1)


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        fail("PDK_ROOT is not set")
    libs = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    models = [
        libs / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        libs / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        libs / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        libs / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    ]
    for model in models:
        if not model.is_file():
            fail(f"kit model {model} is missing")
    return models


def reported_lengths(report):
    if not report.is_file():
        fail(f"the stitching report {report} does not exist, so the chains have not been stitched")
    found = {int(chain): int(length) for chain, length in CHAIN_LINE.findall(report.read_text(errors="replace"))}
    if sorted(found) != list(range(CHAINS)):
        fail(f"{report} reports chains {sorted(found)}, not 0 to {CHAINS - 1}")
    return [found[chain] for chain in range(CHAINS)]


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of the layout netlist")
    parser.add_argument("--simulate", required=True, help="simulation command: FILE_LIST TOP LOG [+ARGS]")
    parser.add_argument("--layout-tool", help="command that runs an OpenROAD Tcl script, to write the netlist")
    parser.add_argument("--def", dest="layout", type=Path, default=ROOT / "build" / "layout" / "3_place.def",
                        help="stitched layout")
    parser.add_argument("--report", type=Path, default=ROOT / "build" / "layout" / "2_place_global.log",
                        help="log of the stage that stitched the chains")
    parser.add_argument("--netlist", type=Path, help="take this Verilog netlist instead of writing one from --def")
    parser.add_argument("--out", type=Path, required=True, help="folder for the netlist, file list and log")
    args = parser.parse_args()
    args.out.mkdir(parents=True, exist_ok=True)

    # Find the stitched layout, which must be newer than the stitching report
    netlist = args.netlist
    if netlist is None and not args.layout.is_file():
        fail(f"the stitched layout {args.layout} does not exist (run placement first)")
    if netlist is None and args.report.is_file() and args.report.stat().st_mtime > args.layout.stat().st_mtime:
        fail(f"{args.layout} is older than the stitching report {args.report} (rerun placement)")

    # Read the chain lengths that the stitching reported
    lengths = reported_lengths(args.report)
    print(f"scan_shift: {args.report} reports chains of {'/'.join(map(str, lengths))} flops", flush=True)

    # Write the netlist from the stitched layout
    if netlist is None:
        if not args.layout_tool:
            fail("no layout tool given to write the netlist")
        netlist = args.out / "sestri_bf_scan.v"
        netlist.unlink(missing_ok=True)
        print(f"scan_shift: writing {netlist} from {args.layout}", flush=True)
        environment = dict(os.environ, SCAN_DEF=str(args.layout.resolve()), SCAN_NETLIST=str(netlist.resolve()))
        command = shlex.split(args.layout_tool) + [str(ROOT / "tests" / "scan_shift" / "write_netlist.tcl")]
        status = subprocess.run(command, cwd=ROOT, env=environment).returncode
        if status != 0 or not netlist.is_file():
            fail(f"the netlist could not be written (exit {status})")
    elif not netlist.is_file():
        fail(f"netlist {netlist} does not exist")

    # The stitching must have connected every scan_out port
    text = netlist.read_text(errors="replace")
    if re.search(r"output\s*\[7:0\]\s*scan_out", text) is None:
        fail(f"{netlist} has no 8-bit scan_out port")

    # Shift the patterns
    file_list = args.out / "files.f"
    lines = [f"-v {model}" for model in kit_models()]
    lines += [str(netlist.resolve()), str(ROOT / "tests" / "scan_shift" / "scan_shift_tb.sv")]
    file_list.write_text("\n".join(lines) + "\n")
    log = args.out / "scan_shift.log"
    plusargs = [f"+length{chain}={length}" for chain, length in enumerate(lengths)]
    print(f"scan_shift: simulating {netlist}", flush=True)
    command = shlex.split(args.simulate) + [str(file_list), "scan_shift_tb", str(log)] + plusargs
    status = subprocess.run(command, cwd=ROOT).returncode

    # Judge by the bench's result line and the exit code
    found = RESULT.findall(log.read_text(errors="replace")) if log.is_file() else []
    if not found:
        fail(f"the simulation gave no result line (exit {status})")
    chains, failed = map(int, found[-1])
    if status != 0 or failed != 0 or chains != CHAINS:
        fail(f"{failed} of {chains} chains do not shift as reported (exit {status})")
    print(f"scan_shift: PASS, {CHAINS} chains shift exactly their reported lengths")
    return 0


if __name__ == "__main__":
    sys.exit(main())
