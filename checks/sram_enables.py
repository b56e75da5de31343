#!/usr/bin/env python3
import argparse
import json
import pathlib
import sys
import time

from gatesim import DUT_SCOPE, MACROS, RESULTS, ROOT, TOP, GateSimError, Vcd, build, netlist_of, read_netlist, simulate

LINE_MACROS = [f"u_line_store.u_data{lane}.u_macro" for lane in range(8)] + ["u_line_store.u_be.u_macro",
                                                                             "u_line_store.u_par.u_macro"]
BYTE_ENABLES = "u_line_store.u_be.u_macro"
PINS = ("rclk", "wclk", "ren_in", "wen_in", "wmask_in", "wdata_in")
PORTS = ("core_clk", "core_rst_n", "test_mode", "drn_ready", "drn_valid")
READ_TO_DRAIN = 2
SHOWN = 5


def fail(message):
    print(message)
    print("SRAM-ENABLES FAIL")
    sys.exit(1)


def short(macro):
    return macro.removeprefix("u_line_store.u_").removeprefix("u_commit_queue.").removesuffix(".u_macro")


def lane_bytes(macro):
    name = short(macro)
    return range(8 * int(name[4]), 8 * int(name[4]) + 8) if name.startswith("data") else range(64)


# one bench run: every enabled cycle of a line macro must be a written or read cycle
def check_run(test, vcd, macros):
    codes = []
    for port in PORTS:
        entry = vcd.vars.get(((TOP,), port)) or vcd.vars.get((DUT_SCOPE, port))
        if entry is None:
            raise GateSimError(f"{test}: no {port} in the dump")
        codes.append(entry[0])
    slots = {}
    for macro in macros:
        for pin in PINS:
            entry = vcd.vars.get((DUT_SCOPE + (macro,), pin))
            if entry is None:
                raise GateSimError(f"{test}: no pin {pin} of {macro} in the dump")
            slots[(macro, pin)] = len(codes)
            codes.append(entry[0])
    rows, _, stray = vcd.cycles(codes[0], codes)
    port = {name: index for index, name in enumerate(PORTS)}

    problems = []
    enabled = {macro: 0 for macro in macros}
    writes = reads = bist_accesses = drained = checked = 0
    pending = {macro: [] for macro in LINE_MACROS}
    checking = False

    def access(macro, clock, enable):
        return slots[(macro, clock)] in rising and values[slots[(macro, enable)]] == "1"

    def word(macro, pin):
        return int(values[slots[(macro, pin)]], 2)

    for cycle, (_, values, rising) in enumerate(rows, start=1):
        checking = checking or values[port["core_rst_n"]] == "1"
        if not checking:
            continue
        checked += 1
        bist = values[port["test_mode"]] == "1"

        # line write and its byte enables, from the byte-enable macro
        line_bytes = 0
        if access(BYTE_ENABLES, "wclk", "wen_in"):
            line_bytes = word(BYTE_ENABLES, "wdata_in") & word(BYTE_ENABLES, "wmask_in")
            writes += 1 if line_bytes and not bist else 0

        for macro in macros:
            clocked = slots[(macro, "rclk")] in rising or slots[(macro, "wclk")] in rising
            if not (clocked or values[slots[(macro, "ren_in")]] == "1" or values[slots[(macro, "wen_in")]] == "1"):
                continue
            enabled[macro] += 1
            if test == "idle":
                problems.append(f"cycle {cycle}: {short(macro)} enabled in idle")
                continue
            if macro not in LINE_MACROS:
                continue
            written = access(macro, "wclk", "wen_in") and word(macro, "wmask_in") != 0
            if written and not bist:
                written = any(line_bytes >> byte & 1 for byte in lane_bytes(macro))
            read = access(macro, "rclk", "ren_in")
            if read and not bist:
                pending[macro].append(cycle)
            bist_accesses += bist and (written or read)
            if not (written or read):
                problems.append(f"cycle {cycle}: {short(macro)} enabled, neither written nor read")

        # drained lines take the oldest reads, and a core reset drops the rest
        if values[port["drn_valid"]] == "1" and values[port["drn_ready"]] == "1":
            drained += 1
            for macro in LINE_MACROS:
                if pending[macro] and pending[macro][0] <= cycle - READ_TO_DRAIN:
                    pending[macro].pop(0)
                    reads += macro == BYTE_ENABLES
                else:
                    problems.append(f"cycle {cycle}: line drained with no read of {short(macro)} before it")
        if values[port["core_rst_n"]] == "0":
            for macro in LINE_MACROS:
                pending[macro].clear()
    if not checking:
        problems.append("core_rst_n never released")
    for macro in LINE_MACROS:
        if pending[macro]:
            problems.append(f"{short(macro)} read in cycle {pending[macro][0]} and {len(pending[macro]) - 1} more "
                            f"with no drained line")
    clocks = {slots[(macro, pin)]: f"{short(macro)} {pin}" for macro in macros for pin in ("rclk", "wclk")}
    for when, index in stray:
        if index in clocks:
            problems.append(f"{clocks[index]} rises at {when} ps, not at a core_clk edge")
    counts = " ".join(f"{short(macro)} {enabled[macro]}" for macro in macros)
    summary = (f"{test}: {checked} cycles checked, {writes} line writes, {drained} lines drained, {reads} line reads, "
               f"{bist_accesses} line macro accesses in BIST; enabled cycles: {counts}")
    return summary, problems


parser = argparse.ArgumentParser(description="macro enables in gate-level simulation of every bench run")
parser.add_argument("--odb", default=str(ROOT / "build/flow/results/asap7/vsdb/base/3_place.odb"))
parser.add_argument("--netlist", help="Verilog netlist to simulate instead of the database's")
parser.add_argument("--work", default=str(ROOT / "build/checks/sram_enables"))
parser.add_argument("--runs", help="comma-separated bench runs, by default every run of design.json")
parser.add_argument("--timeout", type=int, default=1200)
args = parser.parse_args()

begin = time.monotonic()
work = pathlib.Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
plusargs = json.loads((ROOT / "design.json").read_text())["bench"]["plusargs"]
runs = [item.split()[0].split("=", 1)[1] for item in plusargs if item.startswith("+test=")]
if args.runs:
    runs = args.runs.split(",")
if "idle" not in runs:
    print("note: the idle run is not among the runs")

try:
    if args.netlist:
        netlist = pathlib.Path(args.netlist).resolve()
    else:
        odb = pathlib.Path(args.odb).resolve()
        if not odb.is_file():
            fail(f"no database {odb}")
        netlist = netlist_of(odb, work, args.timeout)
    if not netlist.is_file():
        fail(f"no netlist {netlist}")
    instances, ports = read_netlist(netlist)
    macros = sorted(name for name, (cell, _) in instances.items() if cell in MACROS)
    missing = [macro for macro in LINE_MACROS if macro not in macros]
    if missing or len(macros) != 13:
        fail(f"{len(macros)} macros in {netlist}, line macros missing: {', '.join(missing) or 'none'}")
    binary, seconds = build(netlist, ports, work / "sim", args.timeout)
    print(f"netlist: {netlist}, {len(macros)} macros, simulation build {seconds:.0f} s")

    problems = []
    for test in runs:
        dump = work / f"{test}.vcd"
        _, sim_seconds = simulate(binary, test, dump, work / f"{test}.sim.log", args.timeout)
        start = time.monotonic()
        summary, trouble = check_run(test, Vcd(dump), macros)
        dump.unlink()
        print(f"{summary}; {len(trouble)} violations; simulation {sim_seconds:.0f} s, check "
              f"{time.monotonic() - start:.0f} s")
        problems += [f"{test}: {problem}" for problem in trouble[:SHOWN]]
        if len(trouble) > SHOWN:
            problems.append(f"{test}: {len(trouble) - SHOWN} more violations")
except GateSimError as error:
    fail(str(error))
except ValueError as error:
    fail(f"unknown value on a macro pin: {error}")

print(f"run time {time.monotonic() - begin:.0f} s")
for problem in problems:
    print(problem)
if problems:
    fail(f"{len(problems)} problems")
print("SRAM-ENABLES PASS")
