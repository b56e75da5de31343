#!/usr/bin/env python3
import argparse
import hashlib
import pathlib
import re
import shutil
import sys
import time

from gatesim import MACROS, RESULTS, ROOT, THREADS, GateSimError, read_netlist, run, write_models

# macro m drives fail flag m, bit m + 2 of MBIST_STATUS
FLAG_ORDER = ([f"u_commit_queue.g_macro[{k}].u_sram.u_macro" for k in range(3)]
              + [f"u_line_store.u_data{lane}.u_macro" for lane in range(8)]
              + ["u_line_store.u_be.u_macro", "u_line_store.u_par.u_macro"])
FAULT_MACRO = "u_line_store.u_data3.u_macro"
RUNNING = 1 << 0
DONE = 1 << 1
ELEMENTS_READ = 5
ELEMENTS_WRITTEN = 5
WORDS = {"fakeregfile_64x64": 64, "fakeregfile_32x46": 32}
TOP = "bist_tb"


def fail(message):
    print(message)
    print("BIST FAIL")
    sys.exit(1)


def flags(status):
    return [FLAG_ORDER[m] for m in range(len(FLAG_ORDER)) if status >> (m + 2) & 1]


def build(netlist, work, timeout):
    work.mkdir(parents=True, exist_ok=True)
    models = work / "cells.v"
    write_models(netlist, models)
    sources = [models, ROOT / "rtl/models/ICGx1_ASAP7_75t_L.v", ROOT / "rtl/models/ICGx5_ASAP7_75t_L.v"]
    sources += [ROOT / f"rtl/models/{name}.v" for name in MACROS]
    sources += [netlist, ROOT / "checks/bist_tb.sv"]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", TOP,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "--Mdir", str(work / "obj"),
               "-o", "bist", "-j", str(THREADS), "--build-jobs", str(THREADS),
               "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1", "--output-split", "20000",
               "--output-split-cfuncs", "2000"]
    command += [str(source) for source in sources]
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(source.read_bytes())
    digest = digest.hexdigest()
    binary = work / "obj" / "bist"
    stamp = work / "obj" / "stamp"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest:
        return binary, 0.0
    shutil.rmtree(work / "obj", ignore_errors=True)
    _, seconds = run(command, work / "build.log", timeout, cwd=ROOT)
    if not binary.is_file():
        raise GateSimError(f"verilator built no binary, log {work / 'build.log'}")
    stamp.write_text(digest)
    return binary, seconds


# one run through the TAP: the status words and the reads and writes of every macro
def simulate(binary, name, fault, work, timeout):
    command = [str(binary), "+verilator+seed+1"] + (["+fault"] if fault else [])
    output, _ = run(command, work / f"{name}.log", timeout, cwd=ROOT)
    errors = [line for line in output.splitlines() if re.search(r"error", line, re.I)]
    before = re.search(r"^status before start ([0-9a-fx]{4})$", output, re.M)
    polls = re.findall(r"^status poll \d+ ([0-9a-fx]{4})$", output, re.M)
    final = re.search(r"^status final ([0-9a-fx]{4})$", output, re.M)
    accesses = re.findall(r"^macro (\d+): (\d+) reads, (\d+) writes$", output, re.M)
    span = re.search(r"^macros accessed from cycle (\d+) to (\d+), start at Update-DR in cycle (\d+)$", output, re.M)
    if errors or not (before and polls and final and span) or len(accesses) != len(FLAG_ORDER):
        raise GateSimError(f"{name} run: {errors[0] if errors else 'no result'}, log {work / f'{name}.log'}")
    words = [before.group(1)] + polls + [final.group(1)]
    if any("x" in word for word in words):
        raise GateSimError(f"{name} run: unknown bits in MBIST_STATUS ({', '.join(words)}), log {work / f'{name}.log'}")
    first, last, start = (int(group) for group in span.groups())
    return {"before": int(before.group(1), 16), "polls": [int(word, 16) for word in polls],
            "final": int(final.group(1), 16), "reads": [int(row[1]) for row in accesses],
            "writes": [int(row[2]) for row in accesses], "first": first, "last": last, "start": start}


parser = argparse.ArgumentParser(description="March C- through the TAP on a netlist, without and with a stuck read bit")
parser.add_argument("--netlist", default=str(RESULTS / "6_final.v"))
parser.add_argument("--work", default=str(ROOT / "build/checks/bist"))
parser.add_argument("--timeout", type=int, default=1800)
args = parser.parse_args()

begin = time.monotonic()
work = pathlib.Path(args.work).resolve()
netlist = pathlib.Path(args.netlist).resolve()
if not netlist.is_file():
    fail(f"no netlist {netlist}")

problems = []
try:
    instances, _ = read_netlist(netlist)
    macros = sorted(name for name, (cell, _) in instances.items() if cell in MACROS)
    if macros != sorted(FLAG_ORDER):
        fail(f"{len(macros)} macros in {netlist}, expected the 13 of the fail flags: "
             f"{', '.join(sorted(set(FLAG_ORDER) ^ set(macros))[:4])} differ")
    binary, seconds = build(netlist, work / "sim", args.timeout)
    print(f"netlist: {netlist}, 13 macros, simulation build {seconds:.0f} s")

    good = simulate(binary, "good", False, work, args.timeout)
    faulty = simulate(binary, "faulty", True, work, args.timeout)
except GateSimError as error:
    fail(str(error))

expected_fault = DONE | 1 << (FLAG_ORDER.index(FAULT_MACRO) + 2)
for name, result, expected in (("good", good, DONE), ("faulty", faulty, expected_fault)):
    failing = flags(result["final"])
    print(f"{name}: MBIST_STATUS {result['before']:04x} before the start, "
          f"{' '.join(f'{word:04x}' for word in result['polls'])} in {len(result['polls'])} polls, "
          f"{result['final']:04x} at the last read; done {result['final'] >> 1 & 1}, "
          f"{'FAIL ' + ', '.join(failing) if failing else 'no fail flag'}")
    print(f"{name}: macros accessed from {result['first'] - result['start']} to {result['last'] - result['start']} "
          f"cycles after Update-DR, {result['last'] - result['first'] + 1} cycles; reads "
          f"{' '.join(map(str, result['reads']))}, writes {' '.join(map(str, result['writes']))} (macros 0 to 12)")
    if result["before"] != 0:
        problems.append(f"{name}: MBIST_STATUS {result['before']:04x} before the start, expected 0000")
    if not any(word & DONE for word in result["polls"]):
        problems.append(f"{name}: done never read through the TAP")
    if result["final"] != expected:
        problems.append(f"{name}: MBIST_STATUS {result['final']:04x} at the last read, expected {expected:04x}")
    for m, macro in enumerate(FLAG_ORDER):
        words = WORDS[instances[macro][0]]
        if result["reads"][m] != ELEMENTS_READ * words or result["writes"][m] != ELEMENTS_WRITTEN * words:
            problems.append(f"{name}: macro {m} ({macro}) read {result['reads'][m]} and written {result['writes'][m]} "
                            f"times, expected {ELEMENTS_READ * words} and {ELEMENTS_WRITTEN * words}")

print(f"run time {time.monotonic() - begin:.0f} s")
for problem in problems:
    print(problem)
if problems:
    fail(f"{len(problems)} problems")
print("BIST PASS")
