#!/usr/bin/env python3
import argparse
import pathlib
import subprocess
import sys

from netlist import cell_kind, read_netlist

ROOT = pathlib.Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/vsdb/base"
MACROS = ("fakeregfile_",)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    print(message)
    print("NETLIST-COUNTS FAIL")
    sys.exit(1)


parser = argparse.ArgumentParser(description="clock-gated flop share and SLVT cell share of a netlist or database")
parser.add_argument("design", nargs="?", default=str(RESULTS / "3_place.odb"), help=".odb database or Verilog netlist")
parser.add_argument("--min-gated", type=float, default=0.92)
parser.add_argument("--max-slvt", type=float, default=0.35)
parser.add_argument("--work", default=str(ROOT / "build/checks/netlist_counts"))
parser.add_argument("--timeout", type=int, default=600)
args = parser.parse_args()

design = pathlib.Path(args.design).resolve()
if not design.is_file():
    fail(f"no design {design}")

# netlist of a database
if design.suffix == ".odb":
    work = pathlib.Path(args.work).resolve()
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / (design.stem + ".v")
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {{{design}}}\nwrite_verilog {{{netlist}}}\n")
    try:
        result = subprocess.run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)],
                                capture_output=True, text=True, timeout=args.timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"openroad did not finish: {error}")
    if result.returncode != 0 or not netlist.is_file():
        fail(f"openroad could not write the netlist:\n{result.stdout[-2000:]}{result.stderr[-2000:]}")
else:
    netlist = design
try:
    instances, _ = read_netlist(netlist)
except (OSError, ValueError) as error:
    fail(str(error))

# clock nets behind a gate, through buffers and inverters
loads = {}
for name, (cell, pins) in instances.items():
    for pin, net in pins.items():
        loads.setdefault(net, []).append((name, pin))
gated_nets = set()
stack = [pins["GCLK"] for cell, pins in instances.values() if cell_kind(cell) == "gate" and "GCLK" in pins]
while stack:
    net = stack.pop()
    if net in gated_nets:
        continue
    gated_nets.add(net)
    for name, pin in loads.get(net, []):
        cell, pins = instances[name]
        # the clock tree's dummy loads leave Y open
        if cell_kind(cell) in ("buffer", "inverter") and pin == "A" and "Y" in pins:
            stack.append(pins["Y"])

flops = [pins for cell, pins in instances.values() if cell_kind(cell) in ("rise", "fall", "plain_flop")]
gated = sum(pins.get("CLK") in gated_nets for pins in flops)
cells = [cell for cell, _ in instances.values() if not cell.startswith(MACROS + PHYSICAL)]
slvt = sum(cell.endswith("_SL") for cell in cells)
if not flops or not cells:
    fail(f"{netlist} holds no flops or no cells")

gated_share = gated / len(flops)
slvt_share = slvt / len(cells)
print(f"design: {design}")
print(f"flops behind a clock gate: {gated} of {len(flops)}, {100 * gated_share:.2f}% "
      f"(at least {100 * args.min_gated:.2f}%)")
print(f"SLVT cells: {slvt} of {len(cells)}, {100 * slvt_share:.2f}% (at most {100 * args.max_slvt:.2f}%)")

problems = []
if gated_share < args.min_gated:
    problems.append("too few flops behind a clock gate")
if slvt_share > args.max_slvt:
    problems.append("too many SLVT cells")
if problems:
    fail(", ".join(problems))
print("NETLIST-COUNTS PASS")
