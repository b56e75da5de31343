#!/usr/bin/env python3
import argparse
import json
import pathlib
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent


def fail(message):
    print(message)
    print("FOUR-STATE FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser(description="four-state simulation of the RTL in Icarus from reset to a BIST run")
parser.add_argument("--work", default=str(ROOT / "build/checks/four_state"))
parser.add_argument("--replace", action="append", default=[], metavar="FILE=COPY",
                    help="simulate COPY in place of the design file FILE")
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

design = json.loads((ROOT / "design.json").read_text())
files = [str(ROOT / name) for name in design["files"]]
for pair in args.replace:
    original, copy = pair.split("=", 1)
    target = str(ROOT / original)
    if target not in files:
        fail(f"{original} is not a design file")
    files[files.index(target)] = str(pathlib.Path(copy).resolve())
files += sorted(str(path) for path in (ROOT / "rtl/models").glob("*.v"))
files.append(str(ROOT / "checks/four_state_tb.sv"))

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
image = work / "four_state.vvp"

try:
    build = subprocess.run(["iverilog", "-g2012", "-s", "four_state_tb", "-o", str(image)] + files,
                           capture_output=True, text=True, timeout=args.timeout)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"iverilog did not run: {error}")
if build.returncode != 0:
    fail(build.stderr.strip())

try:
    run = subprocess.run(["vvp", "-n", str(image)], capture_output=True, text=True, timeout=args.timeout)
except (OSError, subprocess.TimeoutExpired) as error:
    fail(f"vvp did not run: {error}")
(work / "four_state.log").write_text(run.stdout + run.stderr)

lines = run.stdout.splitlines()
for line in lines:
    if line.startswith(("UNKNOWN", "four-state:")) or "ERROR" in line:
        print(line)
errors = [line for line in lines if "ERROR" in line]
if run.returncode != 0 or errors or "FOUR-STATE RESULT PASS" not in lines:
    fail(f"simulation log: {work / 'four_state.log'}")
print("FOUR-STATE PASS")
