#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
from netlist import cell_kind, plain, read_netlist  # noqa: E402

OUTPUT_PINS = {"QN", "Q", "Y", "GCLK", "H", "L"}
MODES = ("func", "shift", "bist")


def fail(message):
    sys.exit(f"handoff_scan: {message}")


def read_description(path):
    chains = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"{path}: cannot read line: {line}")
        chain, position, name, clock, edge = fields
        chains.setdefault(int(chain), []).append((int(position), plain(name), clock, edge))
    return {chain: sorted(items) for chain, items in chains.items()}


# each chain from its scan_in port through SI pins, lockup latches, buffers and inverters
def trace(instances, chain_count):
    loads = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append((name, pin))

    def step(net, scan_out):
        found = []
        stack = [(net, 0)]
        while stack:
            current, inverted = stack.pop()
            if current == scan_out:
                found.append((None, inverted))
            for name, pin in loads.get(current, []):
                kind = cell_kind(instances[name][0])
                if (kind in ("rise", "fall") and pin == "SI") or (kind == "latch" and pin == "D"):
                    found.append((name, inverted))
                elif kind in ("buffer", "inverter"):
                    stack.append((instances[name][1]["Y"], inverted ^ (kind == "inverter")))
        return found

    chains = {}
    for chain in range(chain_count):
        scan_out = f"scan_out[{chain}]"
        net = f"scan_in[{chain}]"
        elements = []
        inversions = 0
        while True:
            found = step(net, scan_out)
            if len(found) != 1:
                fail(f"chain {chain}: net {net} reaches {len(found)} chain elements after {len(elements)}")
            name, inverted = found[0]
            inversions += inverted
            if name is None:
                break
            if len(elements) > len(instances):
                fail(f"chain {chain} loops")
            cell, pins = instances[name]
            elements.append(name)
            if cell_kind(cell) in ("rise", "fall"):
                inversions += 1
                net = pins["QN"]
            else:
                net = pins["Q"]
        chains[chain] = (elements, inversions % 2)
    return chains


def mode_settings(constraints):
    settings = {}
    for mode in MODES:
        text = (constraints / f"{mode}.sdc").read_text()
        values = dict((port, value) for value, port in
                      re.findall(r"^set_case_analysis ([01]) \[get_ports (\w+)\]", text, re.M))
        if set(values) != {"test_mode", "scan_en"}:
            fail(f"{mode}.sdc does not hold both test_mode and scan_en")
        settings[mode] = values
    return settings


parser = argparse.ArgumentParser(description="scan chain description of the final netlist")
parser.add_argument("--netlist", required=True)
parser.add_argument("--chains", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

instances, ports = read_netlist(pathlib.Path(args.netlist))
description = read_description(pathlib.Path(args.chains))
if "scan_in" not in ports or "scan_out" not in ports:
    fail("the netlist has no scan_in or scan_out port")
chain_count = int(ports["scan_in"][1]) + 1
if sorted(description) != list(range(chain_count)):
    fail(f"the description has chains {sorted(description)}, the netlist {chain_count}")
traced = trace(instances, chain_count)

settings = mode_settings(ROOT / "constraints")
lines = ["# vsdb scan chains of the final netlist",
         "#",
         "# mode     test_mode  scan_en  clocks"]
clocks = {"func": "core_clk 1.0 ns, axi_clk 2.0 ns, jtag_tck 20 ns",
          "shift": "core_clk and jtag_tck at 10 ns in phase",
          "capture": "as bist, with BIST idle",
          "bist": "as func"}
for mode in ("func", "shift", "capture", "bist"):
    values = settings["bist" if mode == "capture" else mode]
    lines.append(f"# {mode:<8} {values['test_mode']:<10} {values['scan_en']:<8} {clocks[mode]}")
lines += ["#",
          "# Every chain element but the lockup latches is an SDFH or SDFL flop whose QN drives the next SI,",
          "# so the data inverts at each flop. A lockup latch (DLLx1) holds the bit of the flop before it",
          "# for half a cycle where the chain passes to another clock, and takes no shift cycle of its own.",
          "# A chain takes one shift cycle a flop. inverts is 1 where scan_out gives the complement of the",
          "# bit shifted in.",
          "#",
          "# chain  scan_in       scan_out       flops  lockups  inverts"]
for chain in range(chain_count):
    elements, inverts = traced[chain]
    expected = [name for _, name, _, _ in description[chain]]
    if elements != expected:
        first = next((index for index, (a, b) in enumerate(zip(elements, expected)) if a != b),
                     min(len(elements), len(expected)))
        fail(f"chain {chain} differs from the description at position {first}")
    flops = sum(1 for name in elements if cell_kind(instances[name][0]) in ("rise", "fall"))
    lockups = len(elements) - flops
    lines.append(f"  {chain:<6} scan_in[{chain}]{'':<{4 - len(str(chain))}} scan_out[{chain}]"
                 f"{'':<{4 - len(str(chain))}} {flops:<6} {lockups:<8} {inverts}")
lines += ["#", "# chain position element cell clock edge"]
for chain in range(chain_count):
    for position, name, clock, edge in description[chain]:
        lines.append(f"{chain} {position} {name} {instances[name][0]} {clock} {edge}")
pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
print(f"wrote {args.out}: {chain_count} chains, {sum(len(traced[c][0]) for c in traced)} elements")
