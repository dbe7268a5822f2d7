#!/usr/bin/env python3
"""Four-state reset check."""

import argparse
import json
import os
import re
import shlex
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
CASES = ["all", "rst_n", "adc_rst_n", "presetn"]
RESULT = re.compile(r"reset_x: RESULT case=(\S+) errors=(\d+) unknown=(\S+)")


def kit_models():
    pdk = os.environ.get("PDK_ROOT")
    if not pdk:
        sys.exit("reset_x: FAIL, PDK_ROOT is not set")
    libs = Path(pdk) / "ihp-sg13g2" / "libs.ref"
    models = [
        libs / "sg13g2_stdcell" / "verilog" / "sg13g2_udp.v",
        libs / "sg13g2_stdcell" / "verilog" / "sg13g2_stdcell.v",
        libs / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v",
        libs / "sg13g2_sram" / "verilog" / "RM_IHPSG13_2P_512x32_c2_bm_bist.v",
    ]
    for model in models:
        if not model.is_file():
            sys.exit(f"reset_x: FAIL, kit model {model} is missing")
    return models


def design_sources(view, rtl_dir, netlist):
    if view == "netlist":
        if not netlist.is_file():
            sys.exit(f"reset_x: FAIL, netlist {netlist} does not exist (run synthesis first)")
        return [netlist]
    design = json.loads((ROOT / "design.json").read_text())
    sources = []
    for name in design["files"]:
        path = Path(name)
        if rtl_dir is not None and path.parts[0] == "rtl":
            path = rtl_dir / Path(*path.parts[1:])
        elif not path.is_absolute():
            path = ROOT / path
        if not path.is_file():
            sys.exit(f"reset_x: FAIL, source {path} is missing")
        sources.append(path)
    return sources


def main():
    parser = argparse.ArgumentParser(description="Four-state reset check on the RTL or the synthesized netlist")
    parser.add_argument("view", choices=["rtl", "netlist"])
    parser.add_argument("--simulate", required=True, help="simulation command: FILE_LIST TOP LOG [+ARGS]")
    parser.add_argument("--out", type=Path, required=True, help="folder for the file list and logs")
    parser.add_argument("--netlist", type=Path, default=ROOT / "build" / "synth" / "sestri_bf.v")
    parser.add_argument("--rtl-dir", type=Path, help="take the rtl/ files from this folder instead")
    parser.add_argument("--cases", nargs="+", choices=CASES, default=CASES)
    args = parser.parse_args()

    # Write the file list, kit models as libraries
    args.out.mkdir(parents=True, exist_ok=True)
    file_list = args.out / "files.f"
    lines = [f"-v {model}" for model in kit_models()]
    lines += [str(path) for path in design_sources(args.view, args.rtl_dir, args.netlist.resolve())]
    lines.append(str(ROOT / "tests" / "reset_x" / "reset_x_tb.sv"))
    file_list.write_text("\n".join(lines) + "\n")
    print(f"reset_x: {args.view}, {len(lines)} files in {file_list}", flush=True)

    # Run each case from an unknown start
    failures = []
    summary = []
    for case in args.cases:
        log = args.out / f"{case}.log"
        print(f"reset_x: running case {case}", flush=True)
        command = shlex.split(args.simulate) + [str(file_list), "reset_x_tb", str(log), f"+reset={case}"]
        status = subprocess.run(command, cwd=ROOT).returncode
        found = RESULT.findall(log.read_text(errors="replace")) if log.is_file() else []
        if not found:
            failures.append(f"{case}: no result line (exit {status})")
            summary.append((case, "no result", "-"))
            continue
        _, errors, unknown = found[-1]
        if status != 0 or int(errors) != 0:
            failures.append(f"{case}: {errors} errors, exit {status}")
        summary.append((case, f"{errors} errors", unknown))

    # Report which outputs each reset leaves unknown
    print("reset_x: case        result      unknown control outputs after release")
    for case, result, unknown in summary:
        print(f"reset_x: {case:<11} {result:<11} {unknown}")
    if failures:
        print(f"reset_x: FAIL on {args.view}: " + "; ".join(failures))
        return 1
    print(f"reset_x: PASS on {args.view}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
