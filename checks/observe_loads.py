"""Loads of the capture observation flops, the proof behind bist.sdc's multicycle path to them.

bist.sdc times the D inputs of the wrappers' observation flops over ten core periods. That holds
only if no flop or output reads them while BIST runs, at the functional period, with scan_en at 0.
This check reads a netlist and follows the output of every observation flop through buffers,
inverters and lockup latches. Each load must be a scan data input (SI) of a scan flop, which
scan_en 0 deselects, or a scan_out port, which only a shift reads. Anything else fails, as does a
netlist without observation flops or with a statement it cannot read.
"""
import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from netlist import cell_kind, read_netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
OBSERVE = re.compile(r"\.observe\[\d+\]")
OUTPUTS = ("Q", "QN")


def main():
    parser = argparse.ArgumentParser(description="loads of the capture observation flops")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist")
    parser.add_argument("--add-load", metavar="INSTANCE/PIN",
                        help="connect this pin to the first observation flop's output in the copy "
                             "read here, to see the check fail")
    args = parser.parse_args()

    instances, ports = read_netlist(Path(args.netlist))
    flops = sorted(name for name, (cell, _) in instances.items()
                   if OBSERVE.search(name) and cell_kind(cell) == "rise")
    if not flops:
        print("OBSERVE-LOADS FAIL: no observation flop in the netlist")
        return 1

    if args.add_load:
        instance, pin = args.add_load.rsplit("/", 1)
        if instance not in instances or pin not in instances[instance][1]:
            print(f"OBSERVE-LOADS FAIL: no pin {args.add_load} in the netlist")
            return 1
        cell, pins = instances[flops[0]]
        net = next(pins[out] for out in OUTPUTS if out in pins)
        instances[instance][1][pin] = net
        print(f"added load: {args.add_load} on {net}, the output of {flops[0]}")

    # readers of each net: (instance, pin)
    readers = {}
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin in OUTPUTS or pin in ("Y", "GCLK", "CON", "SN"):
                continue
            readers.setdefault(net, []).append((name, pin))
    out_ports = {name for name, (direction, _, _) in ports.items() if direction == "output"}

    def port_of(net):
        base = re.sub(r"\[\d+\]$", "", net)
        return base if base in out_ports else None

    problems = []
    counts = {"SI": 0, "latch": 0, "scan_out": 0, "buffer": 0}
    for flop in flops:
        cell, pins = instances[flop]
        nets = [pins[out] for out in OUTPUTS if out in pins and pins[out]]
        if not nets:
            problems.append(f"{flop} ({cell}) has no connected output")
            continue
        seen = set()
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            port = port_of(net)
            if port is not None:
                if port.startswith("scan_out"):
                    counts["scan_out"] += 1
                else:
                    problems.append(f"{flop} reaches output port {net}")
            for name, pin in readers.get(net, []):
                load_cell, load_pins = instances[name]
                kind = cell_kind(load_cell)
                if kind in ("buffer", "inverter") and pin == "A":
                    counts["buffer"] += 1
                    nets.append(load_pins["Y"])
                elif kind == "latch" and pin == "D":
                    counts["latch"] += 1
                    nets.extend(load_pins[out] for out in OUTPUTS if out in load_pins)
                elif kind in ("rise", "fall") and pin == "SI" and load_cell.startswith("SDF"):
                    counts["SI"] += 1
                else:
                    problems.append(f"{flop} reaches {name}/{pin} ({load_cell})")

    print(f"observation flops: {len(flops)}; loads: {counts['SI']} scan inputs, {counts['latch']} "
          f"lockup latches, {counts['scan_out']} scan_out ports, through {counts['buffer']} buffers")
    for problem in problems[:20]:
        print(f"FAIL: {problem}")
    if problems:
        print(f"OBSERVE-LOADS FAIL: {len(problems)} loads other than scan inputs and scan_out ports")
        return 1
    print("OBSERVE-LOADS PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
