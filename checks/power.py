#!/usr/bin/env python3
import argparse
import concurrent.futures
import json
import pathlib
import re
import sys
import time

from gatesim import (DUT_SCOPE, MACROS, PHYSICAL, PLATFORM, RESULTS, ROOT, GateSimError, Vcd, build, netlist_of,
                     read_netlist, run, simulate, typical_liberty)

MAX_IDLE = 0.15
MAX_PARTIAL = 0.40
MIN_ANNOTATED = 0.999
MIN_CYCLES = 500
IDLE_SETTLE = 20
RETURN_SHARE = (0.20, 0.30)
PERIOD_PS = 1000
LOADS = (("idle", "idle"), ("partial", "partial"), ("full", "workload"))
STATED_MACRO_MW = {"fakeregfile_64x64": 2.5, "fakeregfile_32x46": 1.5}
GROUPS = (("clock tree", "Clock"), ("registers", "Sequential"), ("logic", "Combinational"))
PORTS = ("core_clk", "core_rst_n", "jtag_tck", "cmt_valid", "cmt_ready", "cmt_addr", "cmt_eew", "cmt_vl", "cmt_masked",
         "cmt_lmul", "cmt_fence", "cmt_next_page", "drn_valid", "drn_ready", "lrb_in_valid")


def fail(message):
    print(message)
    print("POWER FAIL")
    sys.exit(1)


# port values at every core_clk edge
def port_cycles(vcd):
    codes = []
    for port in PORTS:
        entry = vcd.vars.get((DUT_SCOPE[:1], port)) or vcd.vars.get((DUT_SCOPE, port))
        if entry is None:
            raise GateSimError(f"{vcd.path} has no port {port}")
        codes.append(entry[0])
    rows, last_change, _ = vcd.cycles(codes[0], codes)
    cycles = []
    for time_ps, values, _ in rows:
        cycles.append({port: int(value, 2) if set(value) <= {"0", "1"} else None
                       for port, value in zip(PORTS, values)} | {"time": time_ps})
    return cycles, dict(zip(PORTS, last_change))


def share(cycles, test):
    return sum(1 for cycle in cycles if test(cycle)) / len(cycles)


# window of each load and the workload seen in it, against the specification's definitions
def window(load, cycles, last_change):
    problems = []
    commits = [cycle for cycle in cycles if cycle["cmt_valid"] == 1 and cycle["cmt_ready"] == 1
               and not cycle["cmt_fence"] and not cycle["cmt_next_page"]]
    drains = [cycle for cycle in cycles if cycle["drn_valid"] == 1 and cycle["drn_ready"] == 1]
    if load == "idle":
        quiet = max(last_change["jtag_tck"] or 0, last_change["core_rst_n"] or 0)
        start = next((cycle["time"] for cycle in cycles if cycle["time"] >= quiet + IDLE_SETTLE * PERIOD_PS), None)
        end = cycles[-1]["time"]
    else:
        start = drains[0]["time"] if drains else None
        end = commits[-1]["time"] if commits else None
    if start is None or end is None or end - start < MIN_CYCLES * PERIOD_PS:
        return None, [f"{load}: no window of {MIN_CYCLES} cycles"], ""
    inside = [cycle for cycle in cycles if start <= cycle["time"] < end]
    stores = [cycle for cycle in commits if start <= cycle["time"] < end]
    returns = share(inside, lambda cycle: cycle["lrb_in_valid"] == 1)
    if any(cycle["core_rst_n"] != 1 for cycle in inside):
        problems.append(f"{load}: core reset inside the window")
    if load == "idle":
        offered = share(inside, lambda cycle: cycle["cmt_valid"] == 1)
        drained = share(inside, lambda cycle: cycle["drn_valid"] == 1)
        tck = last_change["jtag_tck"] is not None and last_change["jtag_tck"] >= start
        summary = (f"{len(inside)} cycles, commits offered {100 * offered:.1f}%, drain valid {100 * drained:.1f}%, "
                   f"return bus valid {100 * returns:.1f}%, jtag_tck {'running' if tck else 'stopped'}")
        if offered or drained or tck:
            problems.append("idle: stores, drained lines or jtag_tck in the window")
    elif load == "partial":
        gaps = sorted({later["time"] - earlier["time"] for earlier, later in zip(stores, stores[1:])})
        shapes = sum(1 for cycle in stores if cycle["cmt_lmul"] != 0 or cycle["cmt_addr"] % 64 != 0)
        summary = (f"{len(inside)} cycles, {len(stores)} stores {'/'.join(str(gap // PERIOD_PS) for gap in gaps)} cycles "
                   f"apart, {shapes} not aligned LMUL-1, return bus valid {100 * returns:.1f}%")
        if gaps != [4 * PERIOD_PS] or shapes:
            problems.append("partial: not an aligned LMUL-1 store every fourth cycle")
    else:
        offered = share(inside, lambda cycle: cycle["cmt_valid"] == 1)
        ready = share(inside, lambda cycle: cycle["drn_ready"] == 1)
        shapes = sum(1 for cycle in stores if cycle["cmt_lmul"] != 3 or not cycle["cmt_masked"]
                     or cycle["cmt_addr"] % 64 == 0 or cycle["cmt_vl"] != 512 >> cycle["cmt_eew"])
        summary = (f"{len(inside)} cycles, {len(stores)} stores, commits offered {100 * offered:.1f}%, "
                   f"{shapes} not unaligned masked LMUL-8 at full vl, drn_ready {100 * ready:.1f}%, "
                   f"return bus valid {100 * returns:.1f}%")
        if offered < 1 or ready < 1 or returns < 1 or shapes or not stores:
            problems.append("full: not back-to-back unaligned masked LMUL-8 stores with drn_ready and the return bus "
                            "valid in every cycle")
    if load != "full" and not RETURN_SHARE[0] <= returns <= RETURN_SHARE[1]:
        problems.append(f"{load}: return bus valid in {100 * returns:.1f}% of cycles, not about 25%")
    return (start, end), problems, summary


def escape(name):
    return re.sub(r"([\[\]])", r"\\\1", name)


# saif of every standard cell pin from the activity of its net
def write_saif(path, instances, nets, activity, duration):
    lines = ["(SAIFILE", '(SAIFVERSION "2.0")', '(DIRECTION "backward")', '(DESIGN "vsdb")',
             '(PROGRAM_NAME "checks/power.py")', "(DIVIDER / )", "(TIMESCALE 1 ps)", f"(DURATION {duration})",
             "(INSTANCE vsdb"]
    pins = missing = 0
    for name, (cell, connections) in sorted(instances.items()):
        if cell in MACROS or cell.startswith(PHYSICAL):
            continue
        entries = []
        for pin, net in sorted(connections.items()):
            if not net:
                continue
            pins += 1
            constant = re.fullmatch(r"1'[bh]([01])", net)
            if constant:
                toggles, high = 0, duration * int(constant.group(1))
            elif net in nets:
                code, position = nets[net]
                counts, highs, _ = activity[code]
                toggles, high = counts[position], highs[position]
            else:
                missing += 1
                continue
            entries.append(f"   ({escape(pin)} (T0 {duration - high}) (T1 {high}) (TX 0) (TC {toggles}))")
        if entries:
            lines += [f" (INSTANCE {escape(name)}", "  (NET"] + entries + ["  )", " )"]
    lines += [")", ")"]
    path.write_text("\n".join(lines) + "\n")
    return pins, missing


STA_SCRIPT = """\
foreach file {{{cells}}} {{ read_liberty $file }}
foreach file {{{macros}}} {{ read_liberty $file }}
{design}
read_sdc {sdc}
{parasitics}
puts "parasitic annotation"
report_parasitic_annotation -report_unannotated
read_saif -scope vsdb {saif}
report_activity_annotation -report_unannotated
puts "power groups"
report_power -digits 6 -format json
set macros [get_cells -filter "ref_name =~ fakeregfile*" *]
puts "macro instances [llength $macros]"
report_power -digits 6 -instances $macros
"""

SPLIT_SCRIPT = """\
set return_flops [get_cells -filter "ref_name =~ *DF*" u_return_bus.*]
puts "return-bus flops [llength $return_flops]"
report_power -digits 6 -instances $return_flops
"""

ROW = re.compile(r"^\s*([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+([-\d.e+]+)\s+(\S+)\s*$", re.M)


def sta(load, saif, args, work):
    cells, macros = typical_liberty()
    if args.odb:
        design = f"read_db {args.odb}"
    else:
        lefs = [PLATFORM / "lef" / name for name in ("asap7_tech_1x_201209.lef", "asap7sc7p5t_28_L_1x_220121a.lef",
                                                     "asap7sc7p5t_28_SL_1x_220121a.lef")]
        lefs += [PLATFORM / "lef" / f"{name}.lef" for name in MACROS]
        design = "\n".join(f"read_lef {lef}" for lef in lefs) + f"\nread_verilog {args.netlist}\nlink_design vsdb"
    if args.no_spef and args.odb:
        parasitics = f"source {PLATFORM / 'setRC.tcl'}\nestimate_parasitics -placement"
    elif args.no_spef:
        parasitics = ""
    else:
        parasitics = f"read_spef {args.spef}"
    script = work / f"{load}.tcl"
    script.write_text(STA_SCRIPT.format(cells=" ".join(map(str, cells)), macros=" ".join(map(str, macros)),
                                        design=design, sdc=ROOT / "constraints/func.sdc", parasitics=parasitics,
                                        saif=saif) + (SPLIT_SCRIPT if args.split else ""))
    output, seconds = run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], work / f"{load}.sta.log",
                          args.timeout)
    for line in output.splitlines():
        if re.search(r"\[ERROR|^Error", line):
            raise GateSimError(f"openroad: {line}")

    # annotation, groups and macros
    try:
        annotated = int(re.search(r"^saif\s+(\d+)", output, re.M).group(1))
        unannotated = int(re.search(r"^unannotated\s+(\d+)", output, re.M).group(1))
        drivers = output.split("parasitic annotation", 1)[1].split("Annotated", 1)[0]
        # Tie cells (outputs H and L) hold a constant, and the clock tree's dummy loads (clkload*)
        # drive no pin, so neither output net has wires or parasitics. They are counted apart.
        unannotated_outputs = [line.strip() for line in drivers.splitlines() if "/" in line]
        ties = [pin for pin in unannotated_outputs
                if pin.rsplit("/", 1)[1] in ("H", "L") or pin.startswith("clkload")]
        bare = [pin for pin in unannotated_outputs if pin not in ties]
        listed, rest = output.split("Unannotated pins:", 1)[1].split("power groups", 1)
        groups_text, macro_text = rest.split("macro instances", 1)
        macro_text, _, return_text = macro_text.partition("return-bus flops")
        groups = json.loads(groups_text)
        macro_count = int(macro_text.split()[0])
        macro_rows = ROW.findall(macro_text)
        total = groups["Total"]["total"]
        return_count = int(return_text.split()[0]) if args.split else 0
        return_rows = ROW.findall(return_text)
    except (AttributeError, IndexError, KeyError, ValueError) as error:
        raise GateSimError(f"{load}: cannot read the power report ({error}), log {work / f'{load}.sta.log'}")
    if len(macro_rows) != macro_count or macro_count != 13:
        raise GateSimError(f"{load}: {len(macro_rows)} macro rows for {macro_count} macros, log {work / f'{load}.sta.log'}")
    if args.split and len(return_rows) != return_count:
        raise GateSimError(f"{load}: {len(return_rows)} return-bus flop rows for {return_count} flops, "
                           f"log {work / f'{load}.sta.log'}")
    macro_power = sum(float(row[3]) for row in macro_rows)
    return {"total": total, "macros": macro_power, "cells": total - macro_power, "groups": groups,
            "macro_rows": {row[4].replace("\\", ""): float(row[3]) for row in macro_rows},
            "return_flops": return_count, "return_power": sum(float(row[3]) for row in return_rows),
            "annotated": annotated, "unannotated": unannotated, "seconds": seconds, "bare": bare,
            "ties": len(ties),
            "listed": [line.strip().replace("\\", "").rsplit("/", 1) for line in listed.splitlines() if "/" in line]}


# clock tree, registers, logic, return-bus flops and macros of every load
def split_tables(results, instances, return_expected, source, work):
    problems = []
    loads = [load for load, _ in LOADS]
    heads = ("load", "clock tree", "registers", "logic", "cells", "clock tree", "return-bus", "return-bus",
             "macros,", "macros,")
    units = ("", "(mW)", "(mW)", "(mW)", "(mW)", "share", "flops (mW)", "flops share", "Liberty (mW)", "stated (mW)")
    table = ["".join(f"{text:>13s}" if column else f"{text:8s}" for column, text in enumerate(row))
             for row in (heads, units)]
    macros = sorted(results["full"]["macro_rows"])
    stated = sum(STATED_MACRO_MW[instances[name][0]] for name in macros)
    for load in loads:
        result = results[load]
        parts = [result["groups"][group]["total"] for _, group in GROUPS]
        cells = result["cells"]
        if abs(sum(parts) + result["groups"]["Pad"]["total"] - cells) > 1e-6:
            problems.append(f"{load}: the groups come to {1e3 * sum(parts):.3f} mW, the cells to {1e3 * cells:.3f} mW")
        if result["return_flops"] != return_expected:
            problems.append(f"{load}: {result['return_flops']} return-bus flops reported, expected {return_expected}")
        if sorted(result["macro_rows"]) != macros:
            problems.append(f"{load}: other macro instances than at full load")
        values = [1e3 * part for part in parts] + [1e3 * cells]
        table.append(f"{load:8s}" + "".join(f"{value:13.3f}" for value in values)
                     + f"{100 * parts[0] / cells:12.1f}%{1e3 * result['return_power']:13.3f}"
                     + f"{100 * result['return_power'] / cells:12.1f}%{1e3 * result['macros']:13.3f}{stated:13.3f}")
    table += ["", f"{'macro':42s}{'cell':20s}{'stated (mW)':>12s}"
              + "".join(f"{load + ', Liberty (mW)':>22s}" for load in loads)]
    for name in macros:
        cell = instances[name][0]
        table.append(f"{name:42s}{cell:20s}{STATED_MACRO_MW[cell]:12.3f}"
                     + "".join(f"{1e3 * results[load]['macro_rows'].get(name, 0.0):22.3f}" for load in loads))
    table.append(f"{'all 13':62s}{stated:12.3f}"
                 + "".join(f"{1e3 * results[load]['macros']:22.3f}" for load in loads))
    table.append(f"TT, {source}")
    (work / "power_split.txt").write_text("\n".join(table) + "\n")
    print()
    print("\n".join(table))
    return problems


parser = argparse.ArgumentParser(description="standard-cell power at idle, partial and full load from gate-level activity")
parser.add_argument("--netlist", default=str(RESULTS / "6_final.v"))
parser.add_argument("--spef", default=str(RESULTS / "6_final.spef"))
parser.add_argument("--odb", help="development: a database instead of the netlist, parasitics estimated from placement")
parser.add_argument("--no-spef", action="store_true", help="development: no parasitics file, figures not valid")
parser.add_argument("--work", default=str(ROOT / "build/checks/power"))
parser.add_argument("--swap", metavar="A=B", help="seen-to-fail runs: take the activity of load B for load A")
parser.add_argument("--keep", action="store_true", help="keep the value change dumps")
parser.add_argument("--timeout", type=int, default=1200)
parser.add_argument("--split", action="store_true",
                    help="also the clock tree, registers, logic, return-bus flops and each macro, in power_split.txt")
args = parser.parse_args()

begin = time.monotonic()
if args.no_spef:
    print("development run without SPEF: the figures are not valid")
work = pathlib.Path(args.work).resolve()
work.mkdir(parents=True, exist_ok=True)
if args.odb and not args.no_spef:
    fail("--odb is for development and needs --no-spef")
if args.odb:
    args.odb = pathlib.Path(args.odb).resolve()
    if not args.odb.is_file():
        fail(f"no database {args.odb}")
else:
    args.netlist = pathlib.Path(args.netlist).resolve()
    if not args.netlist.is_file():
        fail(f"no netlist {args.netlist}")
if not args.no_spef:
    args.spef = pathlib.Path(args.spef).resolve()
    if not args.spef.is_file():
        fail(f"no parasitics {args.spef}")
sources = dict(LOADS)
if args.swap:
    first, _, second = args.swap.partition("=")
    if first not in sources or second not in sources:
        fail(f"--swap takes two of {', '.join(sources)}")
    sources[first] = dict(LOADS)[second]

try:
    netlist = netlist_of(args.odb, work, args.timeout) if args.odb else args.netlist
    instances, ports = read_netlist(netlist)

    # two stages of lrb_in_data and its valid
    return_expected = None
    if args.split:
        if "lrb_in_data" not in ports or ports["lrb_in_data"][1] is None:
            fail(f"{netlist} has no bus lrb_in_data")
        return_expected = 2 * (abs(int(ports["lrb_in_data"][1]) - int(ports["lrb_in_data"][2])) + 2)
        found = sum(1 for name, (cell, _) in instances.items()
                    if name.startswith("u_return_bus.") and "DF" in cell)
        if found != return_expected:
            fail(f"{found} return-bus flops in {netlist}, expected {return_expected}")
    binary, build_seconds = build(netlist, ports, work / "sim", args.timeout)
    print(f"netlist: {netlist}, {len(instances)} instances")
    print(f"parasitics: {'placement estimate' if args.odb else 'none'}" if args.no_spef else f"parasitics: {args.spef}")
    print(f"simulation build: {build_seconds:.0f} s")

    # activity of each load
    problems = []
    saifs = {}
    for load, test in LOADS:
        source = sources[load]
        dump = work / f"{source}.vcd"
        summary, seconds = simulate(binary, source, dump, work / f"{source}.sim.log", args.timeout)
        start_time = time.monotonic()
        vcd = Vcd(dump)
        cycles, last_change = port_cycles(vcd)
        span, trouble, seen = window(load, cycles, last_change)
        problems += trouble
        if span is None:
            continue
        activity = vcd.activity(*span)
        clock_code, clock_position = vcd.nets()["core_clk"]
        clock_toggles = activity[clock_code][0][clock_position]
        if clock_toggles != 2 * (span[1] - span[0]) // PERIOD_PS:
            problems.append(f"{load}: core_clk toggles {clock_toggles} times in the window, the dump misses edges")
        saif = work / f"{load}.saif"
        pins, missing = write_saif(saif, instances, vcd.nets(), activity, span[1] - span[0])
        saifs[load] = (saif, pins, missing)
        print(f"{load}: run {source}, {summary.removeprefix('run ')}")
        print(f"{load}: window {span[0] / PERIOD_PS:.0f} to {span[1] / PERIOD_PS:.0f} ns, {seen}")
        print(f"{load}: simulation {seconds:.0f} s, activity {time.monotonic() - start_time:.0f} s, "
              f"{pins - missing} of {pins} cell pins from the simulation")
        if missing > (1 - MIN_ANNOTATED) * pins:
            problems.append(f"{load}: {missing} cell pins have no simulated net")
        if not args.keep:
            dump.unlink()

    # power of each load
    results = {}
    if len(saifs) == len(LOADS):
        with concurrent.futures.ThreadPoolExecutor(max_workers=3) as pool:
            futures = {load: pool.submit(sta, load, saifs[load][0], args, work) for load, _ in LOADS}
            results = {load: future.result() for load, future in futures.items()}
except GateSimError as error:
    fail(str(error))

if results:
    full = results["full"]["cells"]
    table = ["load      cells (mW)  share of full load  limit      macros (mW, estimate)  total (mW, estimate)"]
    for load, _ in LOADS:
        result = results[load]
        limit = {"idle": f"{100 * MAX_IDLE:.0f}%", "partial": f"{100 * MAX_PARTIAL:.0f}%", "full": "reference"}[load]
        table.append(f"{load:8s}  {1e3 * result['cells']:10.3f}  {100 * result['cells'] / full:17.1f}%  {limit:9s}  "
                     f"{1e3 * result['macros']:21.3f}  {1e3 * result['total']:20.3f}")
    source = f"{netlist}, {args.spef}" if not args.no_spef else f"{args.odb or netlist}, no SPEF (not valid)"
    table.append(f"TT, {source}")
    (work / "power.txt").write_text("\n".join(table) + "\n")
    print()
    print("\n".join(table))
    for load, _ in LOADS:
        result = results[load]
        groups = ", ".join(f"{group.lower()} {1e3 * result['groups'][group]['total']:.3f}"
                           for group in ("Sequential", "Combinational", "Clock", "Macro"))
        print(f"{load}: groups (mW) {groups}; {result['annotated']} pins annotated from the activity file, "
              f"{result['unannotated']} not (ports, macro pins, open outputs); {len(result['bare'])} cell outputs "
              f"without parasitics besides {result['ties']} tie cell and dummy load outputs; report {result['seconds']:.0f} s")
        if result["annotated"] < MIN_ANNOTATED * saifs[load][1]:
            problems.append(f"{load}: only {result['annotated']} of {saifs[load][1]} cell pins annotated")
        if result["bare"] and not args.no_spef:
            problems.append(f"{load}: {len(result['bare'])} cell outputs drive nets without parasitics, "
                            f"{', '.join(result['bare'][:3])}")
        lost = [f"{name}/{pin}" for name, pin in result["listed"]
                if name not in instances or instances[name][0] not in MACROS and instances[name][1].get(pin)]
        if lost:
            problems.append(f"{load}: {len(lost)} connected cell pins without activity, {', '.join(lost[:3])}")
    idle = results["idle"]["cells"] / full
    partial = results["partial"]["cells"] / full
    if idle > MAX_IDLE:
        problems.append(f"idle at {100 * idle:.1f}% of full load, at most {100 * MAX_IDLE:.0f}%")
    if partial > MAX_PARTIAL:
        problems.append(f"partial load at {100 * partial:.1f}% of full load, at most {100 * MAX_PARTIAL:.0f}%")
    if not results["idle"]["cells"] < results["partial"]["cells"] < full:
        problems.append("standard-cell power does not rise from idle through partial to full load")
    if args.split:
        problems += split_tables(results, instances, return_expected, source, work)
print(f"run time {time.monotonic() - begin:.0f} s")
if args.no_spef:
    problems.append("no SPEF: development figures, not valid")
for problem in problems:
    print(problem)
if problems:
    fail(f"{len(problems)} problems")
print("POWER PASS")
