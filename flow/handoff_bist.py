#!/usr/bin/env python3
import argparse
import math
import pathlib
import re
import sys

ROOT = pathlib.Path(__file__).resolve().parent.parent
TCK_PERIOD_NS = 20.0
CORE_PERIOD_NS = 1.0
# A run is followed by two jtag_tck synchronizer stages, and the request by two core_clk stages.
# The wait is four times the whole so that a slower core clock still finishes within it.
WAIT_FACTOR = 4


def fail(message):
    sys.exit(f"handoff_bist: {message}")


def tap_table(text):
    rows = {}
    for name, code, width in re.findall(r"^(\w+)\s+0b([01]{4})\s+(\d+)\s", text, re.M):
        rows[name] = (int(code, 2), int(width))
    for name in ("IDCODE", "MBIST_CTRL", "MBIST_STATUS", "BYPASS"):
        if name not in rows:
            fail(f"the interface's TAP table has no {name}")
    return rows


def rtl_codes(text):
    codes = {name: int(value, 2) for name, value in
             re.findall(r"localparam logic \[3:0\] INSTRUCTION_(\w+) = 4'b([01]{4});", text)}
    idcode = re.search(r"IDCODE_VALUE = 32'h([0-9A-Fa-f]+);", text)
    if not codes or not idcode:
        fail("the TAP's RTL has no instruction codes or IDCODE value")
    return codes, int(idcode.group(1), 16)


parser = argparse.ArgumentParser(description="BIST access through the TAP as SVF")
parser.add_argument("--out", required=True)
args = parser.parse_args()

interface = (ROOT / "doc/interface.rst").read_text()
table = tap_table(interface)
codes, idcode = rtl_codes((ROOT / "rtl/vsdb_tap.sv").read_text())
for name in ("IDCODE", "MBIST_CTRL", "MBIST_STATUS"):
    if codes.get(name) != table[name][0]:
        fail(f"{name} is {table[name][0]:04b} in the interface and {codes.get(name)} in the RTL")
capture = codes.get("CAPTURE")
documented = re.search(r"Capture-IR loads\s+0b([01]{4})", interface)
if capture is None or not documented or int(documented.group(1), 2) != capture:
    fail("Capture-IR value differs between the interface and the RTL")
documented = re.search(r"reads 0x([0-9A-Fa-f]{8})", interface)
if not documented or int(documented.group(1), 16) != idcode:
    fail("IDCODE differs between the interface and the RTL")
cycles = re.search(r"A run takes (\d+) core cycles", interface)
if not cycles:
    fail("the interface gives no BIST run length")
run_cycles = int(cycles.group(1))
wait_ns = WAIT_FACTOR * (run_cycles * CORE_PERIOD_NS + 2 * CORE_PERIOD_NS + 2 * TCK_PERIOD_NS)
wait_tck = int(math.ceil(wait_ns / TCK_PERIOD_NS))

status_bits = table["MBIST_STATUS"][1]
digits = (status_bits + 3) // 4
done = 1 << 1
running = 1 << 0
everything = (1 << status_bits) - 1

lines = [
    "! vsdb memory BIST through the TAP",
    "!",
    f"! instruction register 4 bits, Capture-IR loads {capture:04b}",
]
for name in ("IDCODE", "MBIST_CTRL", "MBIST_STATUS", "BYPASS"):
    code, width = table[name]
    lines.append(f"!   {name:<13} {code:04b}  data register {width} bit{'s' if width > 1 else ''}")
lines += [
    f"! MBIST_STATUS: [0] running, [1] done, [{status_bits - 2}:2] fail flag of macros 0 to "
    f"{status_bits - 4}, [{status_bits - 1}] 0",
    "!",
    "! The block needs test_mode at 1, core_rst_n high and core_clk running at 1.0 GHz, with no",
    "! store traffic, because the run writes every word of all 13 macros.",
    "",
    f"FREQUENCY {1e9 / TCK_PERIOD_NS:.1E} HZ;",
    "HIR 0;",
    "TIR 0;",
    "HDR 0;",
    "TDR 0;",
    "ENDIR IDLE;",
    "ENDDR IDLE;",
    "",
    "! tap reset: jtag_trst_n passes a two-stage synchronizer, so it is held for four edges",
    "TRST ON;",
    "RUNTEST 4 TCK;",
    "TRST OFF;",
    "STATE RESET;",
    "STATE IDLE;",
    "",
    "! identification",
    f"SIR 4 TDI ({table['IDCODE'][0]:X}) TDO ({capture:X}) MASK (F);",
    f"SDR 32 TDI (00000000) TDO ({idcode:08X}) MASK (FFFFFFFF);",
    "",
    "! request a run: Update-DR of MBIST_CTRL with the bit at 1",
    f"SIR 4 TDI ({table['MBIST_CTRL'][0]:X}) TDO ({capture:X}) MASK (F);",
    "SDR 1 TDI (1);",
    "",
    f"! wait: {run_cycles} core cycles and the synchronizers, {WAIT_FACTOR} times over",
    f"RUNTEST {wait_tck} TCK;",
    "",
    "! status: done and not running",
    f"SIR 4 TDI ({table['MBIST_STATUS'][0]:X}) TDO ({capture:X}) MASK (F);",
    f"SDR {status_bits} TDI ({0:0{digits}X}) TDO ({done:0{digits}X}) MASK ({done | running:0{digits}X});",
    "",
    "! result from a second capture, which holds every fail flag of the run: done and no fail",
    f"SDR {status_bits} TDI ({0:0{digits}X}) TDO ({done:0{digits}X}) MASK ({everything:0{digits}X});",
]
pathlib.Path(args.out).write_text("\n".join(lines) + "\n")
print(f"wrote {args.out}: wait {wait_tck} jtag_tck cycles")
