#!/usr/bin/env python3
import argparse
import pathlib
import random
import re
import sys
import time

from gatesim import MACROS, GateSimError, netlist_cells, netlist_of, read_netlist, run, write_models
from netlist import cell_kind

ROOT = pathlib.Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/vsdb/base"
THREADS = 3
FLOP_KINDS = ("rise", "fall")
CLOCKS = ("core_clk", "jtag_tck")
TEST_PORTS = ("test_mode", "scan_en", "scan_in")
RESETS = ("core_rst_n", "axi_rst_n", "jtag_trst_n")
MACRO_SHAPES = {"fakeregfile_64x64": (6, 64), "fakeregfile_32x46": (5, 46)}
MACRO_CLOCKS = ("rclk", "wclk")
OUTPUT_PINS = ("Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN", "rdata_out")
FILLS = 3
SHOWN = 20

# loaded with these values in every pattern
HELD = {"u_commit_queue.output_valid": 0}

# fields of the drain's line register, most significant first, sized by the drn_ ports
LINE_FIELDS = ("addr", "data", "be", "par")
LINE_REGISTERS = ("u_drain.out_line", "u_drain.skid")


def fail(message):
    print(message)
    print("CAPTURE FAIL")
    sys.exit(1)


def bits(connection):
    if connection.startswith("{"):
        return [bit.strip() for bit in connection.strip("{}").split(",")]
    return [connection]


def register_of(flop):
    return re.sub(r"\$_\w+$", "", flop)


# The net into the pin is cut from its driver and tied low, so every load of the net sees 0.
def stuck_copy(netlist, instances, target, path):
    match = re.fullmatch(r"(\S+)/(\w+)(?:\[(\d+)\])?", target)
    if not match or match.group(1) not in instances or match.group(2) not in instances[match.group(1)][1]:
        fail(f"no instance pin {target}")
    name, pin, bit = match.group(1), match.group(2), int(match.group(3) or 0)
    nets = bits(instances[name][1][pin])
    if bit >= len(nets):
        fail(f"{name}/{pin} has {len(nets)} bits")
    net = nets[len(nets) - 1 - bit]
    drivers = [(driver, driver_pin) for driver, (_, pins) in instances.items() for driver_pin, connected in pins.items()
               if connected == net and driver_pin in OUTPUT_PINS]
    if len(drivers) != 1:
        fail(f"net {net} at {target} has {len(drivers)} cell drivers")
    driver, driver_pin = drivers[0]
    text = netlist.read_text()
    statement = re.search(rf"^\s*\w+\s+\\?{re.escape(driver)}\s*\(.*?\)\s*;", text, re.M | re.S)
    connection = re.search(rf"\.{driver_pin}\s*\((\\\S+\s|[^)]*)\)", statement.group(0))
    cut = (statement.group(0)[:connection.start()] + f".{driver_pin}(capture_stuck_open)" +
           statement.group(0)[connection.end():])
    end = text.rindex("endmodule")
    tie = f" wire capture_stuck_open;\n TIELOx1_ASAP7_75t_L capture_stuck_tie (.L({connection.group(1)}));\n"
    path.write_text(text[:statement.start()] + cut + text[statement.end():end] + tie + text[end:])
    print(f"stuck: net {net} at {target}, driven by {driver}/{driver_pin}, tied low in {path}")
    return path


def read_description(path):
    chains = {}
    for line in path.read_text().splitlines():
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            fail(f"cannot read chain description line: {line}")
        chains.setdefault(int(fields[0]), []).append((int(fields[1]), fields[2].replace("\\", "")))
    return {chain: [name for _, name in sorted(items)] for chain, items in chains.items()}


# each chain as (flop, inversions from scan_in to its QN), with the inversions to scan_out
def chain_map(instances, ports, description):
    readers = {}
    for name, (cell, pins) in instances.items():
        kind = cell_kind(cell)
        if kind in ("buffer", "inverter"):
            readers.setdefault(pins["A"], []).append((name, kind))
        elif kind in FLOP_KINDS:
            readers.setdefault(pins["SI"], []).append((name, "element"))
        elif kind == "latch" and name.startswith("scan_lockup"):
            readers.setdefault(pins["D"], []).append((name, "element"))

    def next_element(net, scan_out):
        found = []
        stack = [(net, 0)]
        while stack:
            current, inverted = stack.pop()
            if current == scan_out:
                found.append(("scan_out", inverted))
            for name, kind in readers.get(current, []):
                if kind == "element":
                    found.append((name, inverted))
                else:
                    stack.append((instances[name][1]["Y"], inverted ^ (kind == "inverter")))
        return found

    count = int(ports["scan_in"][1]) - int(ports["scan_in"][2]) + 1
    if sorted(description) != list(range(count)):
        fail(f"the chain description lists chains {sorted(description)} for {count} scan_in bits")
    chains = []
    for chain in range(count):
        net = f"scan_in[{chain}]"
        parity = 0
        flops = []
        for name in description[chain] + ["scan_out"]:
            found = next_element(net, f"scan_out[{chain}]")
            if [element for element, _ in found] != [name]:
                fail(f"chain {chain}: {net} reaches {[element for element, _ in found][:3]} in the netlist "
                     f"and {name} in the description")
            parity ^= found[0][1]
            if name == "scan_out":
                break
            cell, pins = instances[name]
            if cell_kind(cell) in FLOP_KINDS:
                parity ^= 1
                flops.append((name, parity))
                net = pins["QN"]
            else:
                net = pins["Q"]
        chains.append((flops, parity))
    return chains


# registers of the table in the specification's section Capture, with their fields
def not_compared_table(spec):
    text = spec.read_text()
    section = re.search(r"^Capture\n-+\n(.*?)(?=^[^\n]+\n-+\n)", text, re.M | re.S)
    if not section:
        fail(f"no section Capture in {spec}")
    tables = re.findall(r"^(=+(?:  +=+)+)\n(.*?)\n\1\n(.*?)\n\1\n", section.group(1), re.M | re.S)
    table = next(((ruler, body) for ruler, head, body in tables if head.split()[:2] == ["register", "fields"]), None)
    if table is None:
        fail(f"no table of registers and fields in section Capture of {spec}")
    ruler, body = table
    columns = [match.span() for match in re.finditer(r"=+", ruler)]
    rows = []
    for line in body.splitlines():
        cells = [line[start:end + 1].strip() if index < len(columns) - 1 else line[start:].strip()
                 for index, (start, end) in enumerate(columns)]
        if cells[0]:
            rows.append(cells)
        elif rows:
            rows[-1] = [old + (" " + new if new else "") for old, new in zip(rows[-1], cells)]
    return [(register.strip(), row[1]) for row in rows for register in row[0].split(",")]


def line_field_bits(ports):
    widths = {}
    for field in LINE_FIELDS:
        direction, high, low = ports[f"drn_{field}"]
        widths[field] = int(high) - int(low) + 1
    ranges = {}
    top = sum(widths.values())
    for field in LINE_FIELDS:
        ranges[field] = range(top - widths[field], top)
        top -= widths[field]
    return ranges


# The output line register keeps the names of the drn_ ports it drives, and the skid entries are
# packed lines.
def not_compared_flops(table, flops, ports):
    field_bits = line_field_bits(ports)
    registers = {}
    for flop in flops:
        match = re.fullmatch(r"(.*?)((?:\[\d+\])*)", register_of(flop))
        registers.setdefault(match.group(1), []).append((flop, [int(i) for i in re.findall(r"\d+", match.group(2))]))
    excluded = {}
    for register, fields in table:
        match = re.fullmatch(r"all (\d+) bits", fields)
        if match:
            found = [flop for flop, _ in registers.get(register, [])]
            if len(found) != int(match.group(1)):
                fail(f"{register}: {len(found)} flops for {fields}")
        elif all(field in LINE_FIELDS for field in fields.split(", ")) and register.startswith(LINE_REGISTERS):
            found = []
            for field in fields.split(", "):
                if register == "u_drain.out_line":
                    chosen = [flop for flop, _ in registers.get(f"u_drain.drn_{field}", [])]
                else:
                    entry = re.fullmatch(r"(\S+)\[(\d+)\]", register)
                    if not entry:
                        fail(f"cannot resolve {register} ({fields}) to flops")
                    chosen = [flop for flop, index in registers.get(entry.group(1), [])
                              if index[:1] == [int(entry.group(2))] and index[1] in field_bits[field]]
                if len(chosen) != len(field_bits[field]):
                    fail(f"{register}.{field}: {len(chosen)} flops for {len(field_bits[field])} bits")
                found += chosen
        else:
            fail(f"cannot resolve {register} ({fields}) to flops")
        excluded[f"{register} {fields}"] = found
    return excluded


# Macro input pins by whether their net also reaches an observation flop. A pin whose branch a
# buffer has split from the observation's is not observed, and a pin on a tie cell never changes.
def observed_pins(instances):
    loads = {}
    ties = set()
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads.setdefault(net, []).append(name)
            elif cell.startswith("TIE"):
                ties.add(net)
    groups = {"observed": [], "tied": [], "not observed": []}
    for name, (cell, pins) in sorted(instances.items()):
        if cell not in MACROS:
            continue
        for pin, connection in sorted(pins.items()):
            if pin in MACRO_CLOCKS or pin == "rdata_out":
                continue
            nets = bits(connection)
            for index, net in enumerate(nets):
                label = f"{name}/{pin}[{len(nets) - 1 - index}]" if len(nets) > 1 else f"{name}/{pin}"
                if net in ties:
                    groups["tied"].append(label)
                elif reaches_observation(net, instances, loads):
                    groups["observed"].append(label)
                else:
                    groups["not observed"].append(label)
    return groups


def reaches_observation(net, instances, loads):
    seen = {net}
    stack = [net]
    while stack:
        for name in loads.get(stack.pop(), []):
            cell, pins = instances[name]
            if cell_kind(cell) in FLOP_KINDS + ("plain_flop",):
                if ".observe" in name:
                    return True
                continue
            for pin, output in pins.items():
                if pin in OUTPUT_PINS and output not in seen:
                    seen.add(output)
                    stack.append(output)
    return False


# The lockup latches are modelled as falling-edge flops. Their input changes only at rising edges of
# their own clock, and a zero-delay latch would race the falling-edge flop that samples it as it opens.
def lockup_flops(models):
    return re.sub(r"always_latch if \(!CLK\) (IQ\w*) = ", r"always @(negedge CLK) \1 <= ", models)


# reference flops take VALUE at a LOAD pulse and show their state at STATE
def loadable(models):
    def rewrite(match):
        module, ports, edge, clock, state, function = match.groups()
        return (f"module {module} ({ports}, input LOAD, input VALUE, output STATE);\n"
                f"  reg {state};\n"
                f"  always @({edge} {clock} or posedge LOAD) {state} <= LOAD ? VALUE : {function};\n"
                f"  assign STATE = {state};")
    return re.sub(r"module (\w+) \(([^)]*)\);\n  reg \w+;\n  always @\((posedge|negedge) (\w+)\) (\w+) <= ([^;]+);",
                  rewrite, models)


# reference macros read the fill of the run: 0 all zeros, 1 all ones, 2 a random word a macro
def fill_macros():
    text = []
    for name, (address, width) in MACRO_SHAPES.items():
        text.append(f"""module {name} (input rclk, input ren_in, input [{address - 1}:0] raddr_in,
  output [{width - 1}:0] rdata_out, input wclk, input wen_in, input [{address - 1}:0] waddr_in,
  input [{width - 1}:0] wdata_in, input [{width - 1}:0] wmask_in);
  int fill;
  logic [{width - 1}:0] word;
  initial begin
    if (!$value$plusargs("fill=%d", fill))
      fill = 0;
    word = {{{(width + 31) // 32}{{$urandom}}}};
  end
  assign rdata_out = fill == 0 ? '0 : fill == 1 ? '1 : word;
endmodule
""")
    return "".join(text)


def reference_copy(netlist, flops, path):
    text = netlist.read_text()
    index = {name: position for position, name in enumerate(flops)}
    seen = set()

    def connect(match):
        name = match.group(2).replace("\\", "").strip()
        if name not in index:
            return match.group(0)
        seen.add(name)
        return (f"{match.group(0)}.LOAD(capture_load), .VALUE(capture_value[{index[name]}]), "
                f".STATE(capture_state[{index[name]}]), ")
    text = re.sub(r"^(\s*\w+\s+)(\\\S+\s|\S+)\s*\(", connect, text, flags=re.M)
    if seen != set(flops):
        fail(f"{len(set(flops) - seen)} flops not found in the reference netlist")
    header = re.search(r"module\s+vsdb\s*\(", text)
    close = text.index(");", header.end())
    ports = (f"  input capture_load;\n  input [{len(flops) - 1}:0] capture_value;\n"
             f"  output [{len(flops) - 1}:0] capture_state;\n")
    path.write_text(text[:close] + ", capture_load, capture_value, capture_state);\n" + ports + text[close + 2:])


def input_fields(ports):
    return [(name, 1 if high is None else int(high) - int(low) + 1)
            for name, (direction, high, low) in sorted(ports.items())
            if direction == "input" and name not in CLOCKS + TEST_PORTS]


def bench_head(module, ports, fields, patterns):
    width = sum(size for _, size in fields)
    lines = ["`timescale 1ns/1ps", f"module {module};", "  logic core_clk = 1'b0;", "  logic jtag_tck = 1'b0;",
             "  logic test_mode = 1'b1;", "  logic scan_en = 1'b0;",
             f"  logic [{width - 1}:0] inputs = '0;", f"  logic [{width - 1}:0] stimulus [0:{patterns - 1}];"]
    for name, (direction, high, low) in sorted(ports.items()):
        bus = f"[{high}:{low}] " if high is not None else ""
        if name == "scan_in":
            lines.append(f"  logic {bus}scan_in = '0;")
        elif name not in CLOCKS + TEST_PORTS:
            lines.append(f"  wire {bus}{name};")
    lines.append(f"  assign {{{', '.join(name for name, _ in fields)}}} = inputs;")
    return lines


def connections(ports):
    return ", ".join(f".{name}({name})" for name in sorted(ports))


def scan_bench(ports, fields, cycles, block, patterns):
    chain_count = int(ports["scan_in"][1]) - int(ports["scan_in"][2]) + 1
    lines = bench_head("capture_scan", ports, fields, patterns) + [
        f"  logic [{chain_count}:0] control [0:{cycles - 1}];",
        "  integer out;",
        f"  vsdb dut ({connections(ports)});",
        "  always #5 core_clk = ~core_clk;",
        "  always #5 jtag_tck = ~jtag_tck;",
        "  initial begin",
        "    $readmemb(\"control.txt\", control);",
        "    $readmemb(\"inputs.txt\", stimulus);",
        "    out = $fopen(\"scan_out.txt\", \"w\");",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "      #2 {scan_en, scan_in} = control[cycle];",
        f"      if (cycle % {block} == 0 && cycle / {block} < {patterns})",
        f"        inputs = stimulus[cycle / {block}];",
        "      #1 $fdisplay(out, \"%b\", scan_out);",
        "      #7;",
        "    end",
        "    $fclose(out);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def reference_bench(ports, fields, flop_count, patterns):
    lines = bench_head("capture_reference", ports, fields, patterns) + [
        "  logic load = 1'b0;",
        f"  logic [{flop_count - 1}:0] value;",
        f"  wire [{flop_count - 1}:0] state;",
        f"  logic [{flop_count - 1}:0] loads [0:{patterns - 1}];",
        f"  logic [{flop_count - 1}:0] states [0:{2 * patterns - 1}];",
        f"  vsdb dut ({connections(ports)}, .capture_load(load), .capture_value(value), .capture_state(state));",
        "  initial begin",
        "    $readmemb(\"inputs.txt\", stimulus);",
        "    $readmemb(\"loads.txt\", loads);",
        f"    for (int pattern = 0; pattern < {patterns}; pattern++) begin",
        "      #2 inputs = stimulus[pattern];",
        "      value = loads[pattern];",
        "      load = 1'b1;",
        "      #1 load = 1'b0;",
        "      #1 states[2 * pattern] = state;",
        "      #1 core_clk = 1'b1;",
        "      jtag_tck = 1'b1;",
        "      #5 core_clk = 1'b0;",
        "      jtag_tck = 1'b0;",
        "      #1 states[2 * pattern + 1] = state;",
        "      #1;",
        "    end",
        "    $writememb(\"reference.txt\", states);",
        "    $finish;",
        "  end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# cell models from the liberty, and the rest from rtl/models
def models(netlist, path):
    modelled = write_models(netlist, path)
    own = sorted(netlist_cells(netlist) - set(modelled) - {"vsdb"} - set(MACROS))
    missing = [cell for cell in own if not (ROOT / f"rtl/models/{cell}.v").is_file()]
    if missing:
        fail(f"no model for {', '.join(missing)}")
    return [ROOT / f"rtl/models/{cell}.v" for cell in own]


def verilate(sources, top, work, timeout):
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", top,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-MULTIDRIVEN", "--x-initial", "unique", "--x-assign", "unique",
               "--Mdir", str(work / "obj"), "-o", top, "-j", str(THREADS), "--build-jobs", str(THREADS),
               "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1", "--output-split", "20000",
               "--output-split-cfuncs", "2000"]
    _, seconds = run(command + [str(source) for source in sources], work / "build.log", timeout, cwd=work)
    binary = work / "obj" / top
    if not binary.is_file():
        raise GateSimError(f"verilator built no binary, log {work / 'build.log'}")
    return binary, seconds


# random initial values, so that the macros of the scan netlist hold unknown words
def simulate(binary, work, timeout, extra=()):
    _, seconds = run([str(binary), "+verilator+seed+1", "+verilator+rand+reset+2", "+verilator+error+limit+1000000",
                      *extra],
                     work / "simulate.log", timeout, cwd=work)
    return seconds


def words(path, count, width):
    try:
        lines = re.sub(r"//[^\n]*", "", path.read_text()).split()
    except OSError as error:
        fail(f"no simulation output: {error}")
    if len(lines) != count or any(len(line) != width or set(line) - {"0", "1"} for line in lines):
        fail(f"{path} does not hold {count} words of {width} known bits")
    return lines


parser = argparse.ArgumentParser(description="scan capture of random loads, against the synthesized netlist")
parser.add_argument("--odb", help="database whose netlist is tested")
parser.add_argument("--netlist", help="Verilog netlist to test instead of a database")
parser.add_argument("--reference", default=str(RESULTS / "1_2_yosys.v"), help="synthesized netlist before scan")
parser.add_argument("--chains", default=str(RESULTS / "scan_chains.txt"))
parser.add_argument("--spec", default=str(ROOT / "doc/spec.rst"))
parser.add_argument("--patterns", type=int, default=16)
parser.add_argument("--seed", type=int, default=1)
parser.add_argument("--stuck-input", metavar="INSTANCE/PIN[BIT]",
                    help="tie low the net into one input pin in a copy of the netlist")
parser.add_argument("--work", default=str(ROOT / "build/checks/capture"))
parser.add_argument("--timeout", type=int, default=3600)
args = parser.parse_args()

started = time.monotonic()
work = pathlib.Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)

# netlists
try:
    if args.netlist:
        netlist = pathlib.Path(args.netlist).resolve()
    elif args.odb and pathlib.Path(args.odb).is_file():
        netlist = netlist_of(pathlib.Path(args.odb).resolve(), work, args.timeout)
    else:
        fail(f"no database {args.odb}" if args.odb else "no --odb or --netlist")
    reference = pathlib.Path(args.reference).resolve()
    for path in (netlist, reference, pathlib.Path(args.chains), pathlib.Path(args.spec)):
        if not path.is_file():
            fail(f"no file {path}")
    instances, ports = read_netlist(netlist)
    if args.stuck_input:
        netlist = stuck_copy(netlist, instances, args.stuck_input, work / "stuck.v")
        instances, ports = read_netlist(netlist)
    reference_instances, reference_ports = read_netlist(reference)
except GateSimError as error:
    fail(str(error))

flops = sorted(name for name, (cell, _) in instances.items() if cell_kind(cell) in FLOP_KINDS)
reference_flops = sorted(name for name, (cell, _) in reference_instances.items() if cell_kind(cell) == "plain_flop")
if flops != reference_flops:
    fail(f"{len(flops)} scan flops against {len(reference_flops)} reference flops, "
         f"missing {sorted(set(reference_flops) - set(flops))[:3]}, "
         f"not in the reference {sorted(set(flops) - set(reference_flops))[:3]}")
if ports != reference_ports:
    fail("the netlist and the reference have different ports")
for register in HELD:
    if not any(register_of(flop) == register for flop in flops):
        fail(f"no flop {register}")
print(f"netlist {netlist}: {len(flops)} scan flops")
print(f"reference {reference}: {len(reference_flops)} flops")

# chains
chains = chain_map(instances, ports, read_description(pathlib.Path(args.chains)))
on_chains = sorted(name for flop_list, _ in chains for name, _ in flop_list)
if on_chains != flops:
    fail(f"{len(flops) - len(set(on_chains))} flops on no chain")
longest = max(len(flop_list) for flop_list, _ in chains)
print(f"chains: {len(chains)}, {min(len(flop_list) for flop_list, _ in chains)} to {longest} flops")

# flops not compared
excluded = set()
for label, found in not_compared_flops(not_compared_table(pathlib.Path(args.spec)), flops, ports).items():
    print(f"not compared: {label}, {len(found)} flops")
    excluded |= set(found)
compared = [name for name in flops if name not in excluded]

# patterns, as the QN value of every flop
generator = random.Random(args.seed)
fields = input_fields(ports)
loads = []
inputs = []
for pattern in range(args.patterns):
    load = {name: generator.randrange(2) for name in flops}
    load.update({name: 1 - HELD[register_of(name)] for name in flops if register_of(name) in HELD})
    loads.append(load)
    values = {name: "".join(str(generator.randrange(2)) for _ in range(size)) for name, size in fields}
    for name in RESETS:
        values[name] = "0" if pattern == args.patterns - 1 else "1"
    inputs.append("".join(values[name] for name, _ in fields))

# scan_in and scan_en of every shift and capture cycle
block = longest + 1
cycles = (args.patterns + 1) * block - 1
control = []
for cycle in range(cycles):
    pattern, step = divmod(cycle, block)
    if step == longest:
        control.append("0" * (len(chains) + 1))
        continue
    word = []
    for flop_list, _ in chains:
        position = longest - 1 - step
        if pattern < args.patterns and position < len(flop_list):
            name, parity = flop_list[position]
            word.append(str(loads[pattern][name] ^ parity))
        else:
            word.append("0")
    control.append("1" + "".join(reversed(word)))

# simulations
scan_work = work / "scan"
reference_work = work / "reference"
try:
    scan_work.mkdir(parents=True, exist_ok=True)
    own = models(netlist, scan_work / "cells.v")
    (scan_work / "cells.v").write_text(lockup_flops((scan_work / "cells.v").read_text()))
    (scan_work / "capture_scan.sv").write_text(scan_bench(ports, fields, cycles, block, args.patterns))
    (scan_work / "control.txt").write_text("\n".join(control) + "\n")
    (scan_work / "inputs.txt").write_text("\n".join(inputs) + "\n")
    sources = [scan_work / "cells.v"] + own + [ROOT / f"rtl/models/{name}.v" for name in MACROS]
    binary, scan_build = verilate(sources + [netlist, scan_work / "capture_scan.sv"], "capture_scan", scan_work,
                                  args.timeout)
    scan_run = simulate(binary, scan_work, args.timeout)

    reference_work.mkdir(parents=True, exist_ok=True)
    own = models(reference, reference_work / "cells.v")
    (reference_work / "cells.v").write_text(loadable((reference_work / "cells.v").read_text()))
    (reference_work / "macros.v").write_text(fill_macros())
    reference_copy(reference, flops, reference_work / "reference.v")
    (reference_work / "capture_reference.sv").write_text(
        reference_bench(reference_ports, fields, len(flops), args.patterns))
    (reference_work / "inputs.txt").write_text("\n".join(inputs) + "\n")
    (reference_work / "loads.txt").write_text("".join("".join(str(load[name]) for name in reversed(flops)) + "\n"
                                                      for load in loads))
    sources = [reference_work / "cells.v"] + own + [reference_work / name
                                                    for name in ("macros.v", "reference.v", "capture_reference.sv")]
    binary, reference_build = verilate(sources, "capture_reference", reference_work, args.timeout)
    reference_run = 0
    for fill in range(FILLS):
        reference_run += simulate(binary, reference_work, args.timeout, [f"+fill={fill}"])
        (reference_work / "reference.txt").replace(reference_work / f"reference_{fill}.txt")
except GateSimError as error:
    fail(str(error))
print(f"verilator: scan netlist built in {scan_build:.0f} s and run in {scan_run:.0f} s, "
      f"reference built in {reference_build:.0f} s and run {FILLS} times in {reference_run:.0f} s")

# comparison
scan_lines = words(scan_work / "scan_out.txt", cycles, len(chains))
fills = [words(reference_work / f"reference_{fill}.txt", 2 * args.patterns, len(flops)) for fill in range(FILLS)]
problems = []
differences = []
dependent = set()
changed = 0
for pattern in range(args.patterns):
    loaded = fills[0][2 * pattern][::-1]
    if any(int(loaded[index]) != loads[pattern][name] for index, name in enumerate(flops)):
        problems.append(f"pattern {pattern}: the reference did not take its load")
    captured = [lines[2 * pattern + 1][::-1] for lines in fills]
    expected = {}
    for index, name in enumerate(flops):
        if len({run[index] for run in captured}) > 1:
            dependent.add(name)
        expected[name] = int(captured[0][index])
    for chain, (flop_list, out_parity) in enumerate(chains):
        for position, (name, parity) in enumerate(flop_list):
            if name in excluded:
                continue
            changed += expected[name] != loads[pattern][name]
            sample = scan_lines[(pattern + 1) * block + len(flop_list) - 1 - position][::-1][chain]
            seen = int(sample) ^ out_parity ^ parity
            if seen != expected[name]:
                differences.append((pattern, name, chain, position, expected[name], seen))

comparisons = len(compared) * args.patterns
print(f"compared: {len(compared)} of {len(flops)} flops in {args.patterns} patterns, {comparisons} values, "
      f"{changed} ({100 * changed / comparisons:.1f}%) changed by the capture")
print(f"flops that took macro read data in the reference: {len(dependent)}, {len(dependent - excluded)} of them "
      f"compared")
for pattern, name, chain, position, expected, seen in differences[:SHOWN]:
    print(f"pattern {pattern}: {name} (chain {chain} position {position}) unloaded Q {1 - seen}, "
          f"expected {1 - expected}")
if differences:
    flops_differing = sorted({name for _, name, *_ in differences})
    problems.append(f"{len(differences)} unloaded values differ from the reference, at {len(flops_differing)} "
                    f"flops: {', '.join(flops_differing[:SHOWN])}")
if dependent - excluded:
    problems.append(f"{len(dependent - excluded)} compared flops took macro read data, "
                    f"for example {', '.join(sorted(dependent - excluded)[:3])}")
if changed == 0:
    problems.append("no compared flop changed in the capture")

# macro inputs
groups = observed_pins(instances)
print(f"macro input pins: {sum(len(pins) for pins in groups.values())}, "
      f"{', '.join(f'{len(pins)} {group}' for group, pins in groups.items())}")
unobserved = groups["not observed"]
pin_groups = {}
for label in unobserved:
    pin_groups.setdefault(re.sub(r"\[\d+\]$", "", label), []).append(label)
for group, labels in pin_groups.items():
    print(f"not observed: {group}, {len(labels)} bits")
(work / "not_observed.txt").write_text("".join(f"{label}\n" for label in unobserved))
if unobserved:
    problems.append(f"{len(unobserved)} macro input pins are on a net that no observation flop sees, "
                    f"for example {', '.join(unobserved[:3])}")

print(f"time: {time.monotonic() - started:.0f} s")
for problem in problems:
    print(problem)
if problems:
    fail(f"{len(problems)} problems")
print("CAPTURE PASS")
