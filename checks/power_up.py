#!/usr/bin/env python3
import argparse
import json
import os
import pathlib
import re
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
PORTS = ["cmt_ready", "cmt_empty", "vrf_req_valid", "fl_valid", "drn_valid", "lrb_out_valid"]
CASES = ["none"] + PORTS
RESET_EDGES = 4
FIELDS = ["core_rst_n", "core_reset_n", "pipe_enable", "drain_enable"] + PORTS
CYCLE_LINE = re.compile(r"cycle (\d+) " + " ".join(rf"{field} ([01])" for field in FIELDS))


def fail(message):
    print(message)
    print("POWER-UP FAIL")
    sys.exit(1)


def ports_text(values):
    return " ".join(f"{port} {values[port]}" for port in PORTS)


parser = argparse.ArgumentParser(description="core reset at the first edge after power-up, one port flop high per case")
parser.add_argument("--work", default=str(ROOT / "build/checks/power_up"))
parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                    help="simulate COPY in place of the design file FILE")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

design = json.loads((ROOT / "design.json").read_text())
files = [str(ROOT / name) for name in design["files"]]
for pair in args.replace:
    if "=" not in pair:
        fail(f"--replace {pair} is not FILE=COPY")
    original, copy = pair.split("=", 1)
    target = str(ROOT / original)
    if target not in files:
        fail(f"{original} is not a design file")
    files[files.index(target)] = str(pathlib.Path(copy).resolve())
files += sorted(str(path) for path in (ROOT / "rtl/models").glob("*.v"))
files.append(str(ROOT / "checks/power_up_tb.sv"))

# build
# The simulator starts every variable at 0 (--x-initial unique with +verilator+rand+reset+0), and
# the driver deposits the rest. Icarus starts at X, which the clock-gate model turns into an edge.
work = pathlib.Path(args.work)
shutil.rmtree(work / "obj", ignore_errors=True)
work.mkdir(parents=True, exist_ok=True)
jobs = str(min(8, os.cpu_count() or 1))
command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", "power_up_tb",
           "-Wno-fatal", "--x-initial", "unique", "--x-assign", "unique",
           "--Mdir", str(work / "obj"), "-o", "power_up", "-j", jobs, "--build-jobs", jobs,
           "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1"] + files
try:
    build = subprocess.run(command, capture_output=True, text=True, timeout=args.timeout)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"verilator did not run: {error}")
(work / "build.log").write_text(build.stdout + build.stderr)
binary = work / "obj/power_up"
if build.returncode != 0 or not binary.is_file():
    errors = [line for line in (build.stdout + build.stderr).splitlines() if "%Error" in line]
    print("\n".join(errors[:20]))
    fail(f"verilator built no binary, log {work / 'build.log'}")

# one run per case
failed = False
for case in CASES:
    log = work / f"{case}.log"
    try:
        run = subprocess.run([str(binary), "+verilator+rand+reset+0", f"+case={case}"],
                             capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"case {case} did not run: {error}")
    log.write_text(run.stdout + run.stderr)
    lines = run.stdout.splitlines()
    if run.returncode != 0 or f"power-up: case {case} done" not in lines:
        fail(f"case {case} did not run to its end, log {log}")

    cycles = {}
    for line in lines:
        if line.startswith("cycle "):
            match = CYCLE_LINE.fullmatch(line)
            if match is None:
                fail(f"case {case}: unreadable line '{line}', log {log}")
            cycles[int(match.group(1))] = dict(zip(FIELDS, match.groups()[1:]))
    if sorted(cycles) != list(range(RESET_EDGES + 1)):
        fail(f"case {case}: cycles {sorted(cycles)} in the log, {log}")

    # start state before the first edge
    misses = []
    start = cycles[0]
    expected = {port: "1" if port == case else "0" for port in PORTS}
    if start["core_reset_n"] != "1" or any(start[port] != expected[port] for port in PORTS):
        misses.append(f"start not as deposited: core_reset_n {start['core_reset_n']} {ports_text(start)}")

    # with no port flop high, a term left at 1 would open the gates and hide a missing one
    if case == "none" and (start["pipe_enable"] != "0" or start["drain_enable"] != "0"):
        misses.append(f"gates open at the start: pipe_enable {start['pipe_enable']} "
                      f"drain_enable {start['drain_enable']}")

    # ports low from the first edge to the first cycle with core_rst_n high
    for cycle in range(1, RESET_EDGES + 1):
        values = cycles[cycle]
        if values["core_rst_n"] != ("1" if cycle == RESET_EDGES else "0"):
            misses.append(f"cycle {cycle}: core_rst_n {values['core_rst_n']}")
        if any(values[port] != "0" for port in PORTS):
            misses.append(f"cycle {cycle}: core_rst_n {values['core_rst_n']} {ports_text(values)}")

    print(f"power-up: case {case}, start pipe_enable {start['pipe_enable']} drain_enable {start['drain_enable']}, "
          f"{RESET_EDGES} cycles checked, {len(misses)} {'miss' if len(misses) == 1 else 'misses'}")
    for miss in misses:
        print(f"MISS case {case} {miss}")
    failed = failed or bool(misses)

if failed:
    fail(f"simulation logs: {work}")
print("POWER-UP PASS")
