#!/usr/bin/env python3
"""Layout netlist against the RTL."""

import argparse
import json
import os
import re
import shutil
import string
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[1]
START = time.monotonic()
STAGE_DEF = re.compile(r"^(\d+)_.*\.def$")
DONT_CARE_KINDS = {"x", "undriven", "full_case", "parallel_case"}


def say(message):
    print(f"equiv: [{time.monotonic() - START:6.0f} s] {message}", flush=True)


def fail(message):
    print(f"equiv: FAIL, {message}", flush=True)
    sys.exit(1)


def run(command, log=None, **options):
    say("running " + " ".join(str(word) for word in command[:4]) + (" .." if len(command) > 4 else ""))
    if log is None:
        return subprocess.run(command, **options).returncode
    with open(log, "w") as log_file:
        process = subprocess.Popen(command, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True, **options)
        for line in process.stdout:
            sys.stdout.write(line)
            sys.stdout.flush()
            log_file.write(line)
        return process.wait()


def check_stage_order(layout):
    # Refuse a stage DEF that an earlier stage has overtaken, since it would
    # belong to an older netlist
    match = STAGE_DEF.match(layout.name)
    if not match:
        return
    stage = int(match.group(1))
    for other in layout.parent.glob("*.def"):
        found = STAGE_DEF.match(other.name)
        if found and int(found.group(1)) < stage and other.stat().st_mtime > layout.stat().st_mtime:
            fail(f"{layout} is older than the earlier stage {other.name} (rerun the layout flow)")


def remove_outputs(source, target, ports):
    # Turn each output into a plain wire, so that its drivers stay and nothing is compared there
    text = source.read_text()
    header = re.search(r"\bmodule\s+\S+\s*\((.*?)\);", text, re.DOTALL)
    if header is None:
        fail(f"{source} has no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            fail(f"{source} has no port {port}")
        names.remove(port)
        text, count = re.subn(rf"^(\s*)output(\s+\[\d+:\d+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};",
                              text, count=1, flags=re.MULTILINE)
        if count != 1:
            fail(f"{source} does not declare {port} as an output")
    start, end = header.span(1)
    text = text[:start] + ",\n    ".join(names) + text[end:]
    target.write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Prove the netlist of a layout DEF equal to the RTL")
    parser.add_argument("--def", dest="layout", type=Path, required=True, help="layout to check")
    parser.add_argument("--work", type=Path, required=True, help="working folder")
    parser.add_argument("--stages", type=Path, required=True, help="inner stages of synthesis, used as hints")
    parser.add_argument("--budget", type=int, required=True, help="wall budget of the search in seconds")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--remove-port", action="append", default=[], help="output that the check leaves out")
    parser.add_argument("--constant", action="append", default=[], help="input held during the check, as NAME=VALUE")
    parser.add_argument("--netlist-writer", required=True, help="command that runs an OpenROAD Tcl script")
    args = parser.parse_args()

    design = json.loads((ROOT / "design.json").read_text())
    top = design["top"]
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    libraries = [
        kit / "sg13g2_stdcell" / "lib" / "sg13g2_stdcell_slow_1p08V_125C.lib",
        kit / "sg13g2_sram" / "lib" / "RM_IHPSG13_2P_512x32_c2_bm_bist_slow_1p08V_125C.lib",
    ]
    libraries = [library.resolve() for library in libraries]
    if not args.layout.is_file():
        fail(f"the layout {args.layout} does not exist (run the layout flow first)")
    for library in libraries:
        if not library.is_file():
            fail(f"the library {library} does not exist")
    if not (args.stages / "hints.lec").is_file():
        fail(f"{args.stages} holds no synthesis stages (run synthesis first)")
    check_stage_order(args.layout)

    # Refuse a layout whose first stage is older than the RTL, since the flow
    # did not build it from this RTL
    first = args.layout
    match = STAGE_DEF.match(args.layout.name)
    for other in args.layout.parent.glob("*.def") if match else []:
        found = STAGE_DEF.match(other.name)
        if found and int(found.group(1)) < int(match.group(1)) and other.stat().st_mtime < first.stat().st_mtime:
            first = other
    for source in design["files"]:
        if (ROOT / source).stat().st_mtime > first.stat().st_mtime:
            fail(f"{first} is older than {source} (rerun synthesis and the layout flow)")

    # Work in the resolved folder, with the inputs one folder below it
    # eqcheck refuses paths through a symbolic link, and build/ may be one.
    work = args.work.resolve()
    inputs = work / "in"
    shutil.rmtree(inputs, ignore_errors=True)
    for stale in ("job.yaml", "eq_report.json", "eq.log"):
        (work / stale).unlink(missing_ok=True)
    inputs.mkdir(parents=True)
    say(f"checking {args.layout} in {work}")

    # Write the netlist of the layout
    layout_netlist = work / "layout.v"
    layout_netlist.unlink(missing_ok=True)
    environment = dict(os.environ, LAYOUT_DEF=str(args.layout.resolve()), NETLIST_FILE=str(layout_netlist))
    status = run(args.netlist_writer.split() + [str(ROOT / "flow" / "write_netlist.tcl")],
                 log=work / "write_netlist.log", cwd=ROOT, env=environment)
    if status != 0 or not layout_netlist.is_file():
        fail(f"the netlist could not be written from {args.layout} (exit {status})")

    # Copy it without the scan outputs
    remove_outputs(layout_netlist, inputs / "net.v", args.remove_port)
    say(f"wrote {inputs / 'net.v'} without {', '.join(args.remove_port) or 'no port'}")

    # Build the reference from the RTL
    command = ["gatesyn", "ref", "--top", top, "--threads", str(args.threads)]
    for library in libraries:
        command += ["--lib", str(library)]
    for port in args.remove_port:
        command += ["--remove-port", port]
    command += ["--findings", str(inputs / "findings.txt"), "-o", str(inputs / "ref.v")] + design["files"]
    status = run(command, log=work / "reference.log", cwd=ROOT)
    if status != 0 or not (inputs / "ref.v").is_file():
        fail(f"the reference could not be built (exit {status})")

    # Read the findings, which decide how an x of the RTL counts
    kinds = {}
    for line in (inputs / "findings.txt").read_text().splitlines():
        kind, _, place = line.partition(" ")
        kinds.setdefault(kind, []).append(place)
    if "stop" in kinds:
        fail("the reference was stopped: " + "; ".join(kinds["stop"]))
    loose = sorted(kind for kind in kinds if kind in DONT_CARE_KINDS)
    golden_x = "dont_care" if loose else "free"
    for kind in loose:
        say(f"finding {kind}: {'; '.join(kinds[kind])}")
    say(f"golden_x: {golden_x}")

    # Copy the synthesis stages as hints
    shutil.copytree(args.stages, inputs / "st")

    # Write the job
    constants = []
    for constant in args.constant:
        name, _, value = constant.partition("=")
        constants.append(f"{name}: {value}")
    template = string.Template((ROOT / "tools" / "equiv_job.yaml").read_text())
    job = template.substitute(
        top=top,
        libraries=", ".join(str(library) for library in libraries),
        golden_x=golden_x,
        clocks=", ".join(clock["port"] for clock in design["clocks"]),
        constants=", ".join(constants),
        budget=args.budget,
        threads=args.threads,
    )
    (work / "job.yaml").write_text(job)

    # Run the check
    status = run(["eqcheck", "--config", "job.yaml"], log=work / "eqcheck.out", cwd=work)
    report_file = work / "eq_report.json"
    report = json.loads(report_file.read_text()) if report_file.is_file() else {}
    verdict = report.get("verdict", "no report")
    wall = report.get("resources", {}).get("wall_s")
    say(f"verdict {verdict}, exit {status}" + (f", search {wall:.0f} s" if wall is not None else ""))
    if report.get("why"):
        say(f"why: {report['why']}")
    if status != 0 or verdict != "EQUIVALENT":
        fail(f"{args.layout.name} is not proved equal to the RTL (see {work / 'eq.log'})")
    say(f"claim: {report.get('claim', '')}")
    print(f"equiv: PASS, {args.layout.name} is equal to the RTL", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
