#!/usr/bin/env python3
import argparse
import os
import pathlib
import random
import re
import subprocess
import sys

from netlist import cell_kind, plain, read_netlist

ROOT = pathlib.Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/vsdb/base"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS = ["asap7sc7p5t_AO_RVT_TT_201020.v", "asap7sc7p5t_OA_RVT_TT_201020.v",
              "asap7sc7p5t_SIMPLE_RVT_TT_201020.v", "asap7sc7p5t_INVBUF_RVT_TT_201020.v"]
MAX_CHAINS = 16
MAX_IMBALANCE = 0.10
PERIOD = 10.0
FIRST_RISE = 5.0
DRIVE_OFFSET = 2.0
SAMPLE_OFFSETS = (3.0, 8.0)


def fail(message):
    print(message)
    print("SCAN-SHIFT FAIL")
    sys.exit(1)


def run(command, timeout, log):
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout)
    except (OSError, subprocess.TimeoutExpired) as error:
        fail(f"{command[0]} did not finish: {error}")
    log.write_text(result.stdout + result.stderr)
    if result.returncode != 0:
        fail(f"{command[0]} failed, log {log}")
    return result.stdout


OUTPUT_PINS = {"QN", "Q", "Y", "GCLK", "H", "L"}


def trace_chains(instances, chain_count):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))

    # next chain element after a net, through buffers and inverters
    def follow(net, scan_out):
        found = []
        inversions = []
        stack = [(net, 0)]
        while stack:
            current, inverted = stack.pop()
            if current == scan_out:
                found.append(("port", scan_out))
                inversions.append(inverted)
            for name, pin in loads.get(current, []):
                cell, pins = instances[name]
                kind = cell_kind(cell)
                if kind in ("rise", "fall") and pin == "SI":
                    found.append(("cell", name))
                    inversions.append(inverted)
                elif kind == "latch" and pin == "D" and name.startswith("scan_lockup"):
                    found.append(("cell", name))
                    inversions.append(inverted)
                elif kind in ("buffer", "inverter"):
                    stack.append((pins["Y"], inverted ^ (kind == "inverter")))
        return found, inversions

    chains = []
    for chain in range(chain_count):
        scan_out = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        elements = []
        inversions = 0
        seen = set()
        while True:
            found, inverted = follow(net, scan_out)
            if len(found) != 1:
                fail(f"chain {chain}: after {len(elements)} elements net {net} reaches "
                     f"{len(found)} chain elements ({', '.join(item[1] for item in found[:4])})")
            inversions += inverted[0]
            kind, name = found[0]
            if kind == "port":
                break
            if name in seen:
                fail(f"chain {chain} loops at {name}")
            seen.add(name)
            cell, pins = instances[name]
            elements.append((name, cell_kind(cell), pins["CLK"]))
            if cell_kind(cell) in ("rise", "fall"):
                inversions += 1
                net = pins["QN"]
            else:
                net = pins["Q"]
        chains.append((elements, inversions % 2))
    return chains


def read_description(path):
    chains = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        chain, position, name, clock, edge = line.split()
        chains.setdefault(int(chain), []).append((int(position), plain(name), edge))
    return {chain: [name for _, name, _ in sorted(items)] for chain, items in chains.items()}


# Time at which a bit driven at scan_in at time zero appears at each stage. Every clock rises at
# FIRST_RISE + k * PERIOD and falls half a period later, and every cell output changes just after
# the edge that moves it, so a stage never takes a value that arrives at its own edge.
def arrival(elements, start):
    time = start
    for _, kind, _ in elements:
        phase = (time - FIRST_RISE) % PERIOD
        if kind == "rise":
            time += PERIOD - phase
        elif kind == "fall":
            time += (PERIOD / 2 - phase) if phase < PERIOD / 2 else (1.5 * PERIOD - phase)
        elif kind == "latch":
            if phase < PERIOD / 2:
                time += PERIOD / 2 - phase
    return time


def cell_models(netlist_cells):
    models = ["`timescale 1ns/1ps\n"]
    kit = {}
    for file_name in KIT_MODELS:
        try:
            text = (FLOW_HOME / "platforms/asap7/verilog/stdcell" / file_name).read_text()
        except OSError as error:
            fail(f"no kit cell models: {error}")
        for match in re.finditer(r"^module\s+(\w+)_ASAP7_75t_R\b.*?^endmodule", text, re.S | re.M):
            kit[match.group(1)] = match.group(0)
    for cell in sorted(netlist_cells):
        match = re.match(r"(\w+)_ASAP7_75t_(\w+)$", cell)
        if not match:
            continue
        base, flavour = match.groups()
        kind = cell_kind(cell)
        if kind in ("rise", "fall"):
            edge = "posedge" if kind == "rise" else "negedge"
            models.append(f"module {cell} (output reg QN, input D, input SE, input SI, input CLK);\n"
                          f"  always @({edge} CLK) QN <= #0.01 ~(SE ? SI : D);\nendmodule\n")
        elif kind == "latch":
            models.append(f"module {cell} (output reg Q, input D, input CLK);\n"
                          f"  always @* if (!CLK) Q <= #0.01 D;\nendmodule\n")
        elif kind == "gate":
            models.append(f"module {cell} (output GCLK, input ENA, input SE, input CLK);\n"
                          f"  reg open;\n  always @* if (!CLK) open = ENA | SE;\n"
                          f"  assign GCLK = CLK & open;\nendmodule\n")
        elif base.startswith(("TAPCELL", "FILLER", "DECAP")):
            models.append(f"module {cell};\nendmodule\n")
        elif base in kit:
            models.append(kit[base].replace(f"{base}_ASAP7_75t_R", cell) + "\n")
        else:
            fail(f"no model for {cell}")
    return "".join(models)


def testbench(ports, cycles, pattern_file, chain_count):
    lines = ["`timescale 1ns/1ps", "module scan_shift_tb;"]
    connections = []
    for name, (direction, high, low) in sorted(ports.items()):
        width = f"[{high}:{low}] " if high is not None else ""
        if direction == "input" and name not in ("core_clk", "jtag_tck", "scan_in", "test_mode", "scan_en"):
            value = "1'b1" if name.endswith("rst_n") else "'0"
            lines.append(f"  reg {width}{name} = {value};")
        elif direction == "output":
            lines.append(f"  wire {width}{name};")
        connections.append(f".{name}({name})")
    lines += [
        "  reg core_clk = 1'b0;",
        "  reg jtag_tck = 1'b0;",
        "  reg test_mode = 1'b1;",
        "  reg scan_en = 1'b1;",
        f"  reg [{chain_count - 1}:0] scan_in = '0;",
        f"  reg [{chain_count - 1}:0] pattern [0:{cycles - 1}];",
        "  integer cycle;",
        "  integer out;",
        f"  vsdb dut ({', '.join(connections)});",
        f"  always #{PERIOD / 2} core_clk = ~core_clk;",
        f"  always #{PERIOD / 2} jtag_tck = ~jtag_tck;",
        "  initial begin",
        f"    $readmemb(\"{pattern_file}\", pattern);",
        "    out = $fopen(\"scan_out.txt\", \"w\");",
        f"    for (cycle = 0; cycle < {cycles}; cycle = cycle + 1) begin",
        f"      #{DRIVE_OFFSET} scan_in = pattern[cycle];",
        f"      #{SAMPLE_OFFSETS[0] - DRIVE_OFFSET} $fdisplay(out, \"%0d 0 %b\", cycle, scan_out);",
        f"      #{SAMPLE_OFFSETS[1] - SAMPLE_OFFSETS[0]} $fdisplay(out, \"%0d 1 %b\", cycle, scan_out);",
        f"      #{PERIOD - SAMPLE_OFFSETS[1]};",
        "    end",
        "    $fclose(out);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


parser = argparse.ArgumentParser(description="scan shift simulation through every chain of the placed netlist")
parser.add_argument("--odb", default=str(RESULTS / "3_place.odb"))
parser.add_argument("--netlist", help="Verilog netlist to use instead of writing one from the database")
parser.add_argument("--chains", default=str(RESULTS / "scan_chains.txt"))
parser.add_argument("--work", default=str(ROOT / "build/checks/scan_shift"))
parser.add_argument("--extra", type=int, default=64, help="pattern bits beyond the longest chain")
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

work = pathlib.Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)

# netlist of the placed database
if args.netlist:
    netlist = pathlib.Path(args.netlist).resolve()
else:
    netlist = work / "vsdb_placed.v"
    if not pathlib.Path(args.odb).is_file():
        fail(f"no database {args.odb}")
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {{{pathlib.Path(args.odb).resolve()}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], args.timeout, work / "write_netlist.log")
if not netlist.is_file():
    fail(f"no netlist {netlist}")
try:
    instances, ports = read_netlist(netlist)
except (OSError, ValueError) as error:
    fail(str(error))

# chains from the netlist
scan_ports = ports.get("scan_in")
if scan_ports is None or ports.get("scan_out") is None:
    fail("the netlist has no scan_in or scan_out port")
chain_count = int(scan_ports[1]) - int(scan_ports[2]) + 1
chains = trace_chains(instances, chain_count)
flop_counts = [sum(kind in ("rise", "fall") for _, kind, _ in elements) for elements, _ in chains]
latch_counts = [sum(kind == "latch" for _, kind, _ in elements) for elements, _ in chains]
all_flops = sum(cell_kind(cell) in ("rise", "fall", "plain_flop") for cell, _ in instances.values())
print(f"netlist: {chain_count} chains, {min(flop_counts)} to {max(flop_counts)} flops, "
      f"{sum(latch_counts)} lockup latches, {sum(flop_counts)} of {all_flops} flops on chains")

problems = []
if chain_count > MAX_CHAINS:
    problems.append(f"{chain_count} chains, at most {MAX_CHAINS} allowed")
imbalance = (max(flop_counts) - min(flop_counts)) / min(flop_counts)
if imbalance > MAX_IMBALANCE:
    problems.append(f"longest chain {100 * imbalance:.1f}% above the shortest, at most {100 * MAX_IMBALANCE:.0f}%")
if sum(flop_counts) != all_flops:
    problems.append(f"{all_flops - sum(flop_counts)} flops are on no chain")

# chain description
description_path = pathlib.Path(args.chains)
if not description_path.is_file():
    fail(f"no chain description {description_path}")
description = read_description(description_path)
if sorted(description) != list(range(chain_count)):
    problems.append(f"the description lists chains {sorted(description)}")
for chain, (elements, _) in enumerate(chains):
    names = [name for name, _, _ in elements]
    listed = description.get(chain, [])
    if names != listed:
        position = next((i for i, (a, b) in enumerate(zip(names, listed)) if a != b), min(len(names), len(listed)))
        problems.append(f"chain {chain}: netlist and description differ at position {position} "
                        f"({names[position] if position < len(names) else 'end'} against "
                        f"{listed[position] if position < len(listed) else 'end'})")

# pattern: alternating bits, then random bits
longest = max(len(elements) for elements, _ in chains)
length = longest + args.extra
generator = random.Random(args.seed)
patterns = []
for chain in range(chain_count):
    bits = [(i + chain) % 2 for i in range(32)] + [generator.randrange(2) for _ in range(length - 32)]
    patterns.append(bits)
arrivals = [arrival(elements, DRIVE_OFFSET) for elements, _ in chains]
cycles = length + int(max(arrivals) // PERIOD) + 2
with open(work / "pattern.txt", "w") as handle:
    for cycle in range(cycles):
        word = "".join(str(patterns[chain][cycle]) if cycle < length else "0" for chain in reversed(range(chain_count)))
        handle.write(word + "\n")

# simulation
(work / "cells.v").write_text(cell_models({cell for cell, _ in instances.values()} - {"fakeregfile_64x64", "fakeregfile_32x46"}))
(work / "scan_shift_tb.v").write_text(testbench(ports, cycles, work / "pattern.txt", chain_count))
sources = [str(work / "scan_shift_tb.v"), str(work / "cells.v"), str(netlist),
           str(ROOT / "rtl/models/fakeregfile_64x64.v"), str(ROOT / "rtl/models/fakeregfile_32x46.v")]
run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", str(work / "scan_shift.vvp")] + sources,
    args.timeout, work / "iverilog.log")
os.chdir(work)
run(["vvp", "-n", str(work / "scan_shift.vvp")], args.timeout, work / "vvp.log")

# comparison
samples = {}
for line in (work / "scan_out.txt").read_text().splitlines():
    cycle, phase, bits = line.split()
    samples[(int(cycle), int(phase))] = bits[::-1]
for chain, (elements, inversion) in enumerate(chains):
    first = arrivals[chain]
    sample_times = sorted((cycle * PERIOD + offset, cycle, phase)
                          for cycle in range(cycles) for phase, offset in enumerate(SAMPLE_OFFSETS))
    start = next(index for index, (time, _, _) in enumerate(sample_times) if time > first)
    errors = 0
    first_error = None
    for bit in range(length):
        _, cycle, phase = sample_times[start + 2 * bit]
        seen = samples[(cycle, phase)][chain]
        expected = str(patterns[chain][bit] ^ inversion)
        if seen != expected:
            errors += 1
            if first_error is None:
                first_error = (bit, seen, expected)
    shift_cycles = int(-(-(first - DRIVE_OFFSET) // PERIOD))
    status = "ok" if errors == 0 else f"{errors} wrong bits, first bit {first_error[0]} read {first_error[1]} for {first_error[2]}"
    print(f"chain {chain:2d}: {flop_counts[chain]} flops, {latch_counts[chain]} lockup latches, "
          f"{'inverting' if inversion else 'not inverting'}, out after {shift_cycles} shift cycles, "
          f"{length} bits {status}")
    if errors:
        problems.append(f"chain {chain}: {status}")
    if shift_cycles != flop_counts[chain]:
        problems.append(f"chain {chain}: {shift_cycles} shift cycles for {flop_counts[chain]} flops")

for problem in problems:
    print(problem)
if problems:
    fail(f"{len(problems)} problems")
print("SCAN-SHIFT PASS")
