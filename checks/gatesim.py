import gzip
import hashlib
import os
import pathlib
import re
import shutil
import subprocess
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
RESULTS = ROOT / "build/flow/results/asap7/vsdb/base"
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = FLOW_HOME / "platforms/asap7"
CELL_GROUPS = ("AO", "INVBUF", "OA", "SEQ", "SIMPLE")
VT_TAGS = ("LVT", "SLVT")
MACROS = ("fakeregfile_64x64", "fakeregfile_32x46")
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
TOP = "gatesim_top"
DUT_SCOPE = (TOP, "bench", "dut")
THREADS = 4


class GateSimError(Exception):
    pass


def run(command, log, timeout, cwd=None):
    start = time.monotonic()
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, cwd=cwd)
    except (OSError, subprocess.TimeoutExpired) as error:
        raise GateSimError(f"{pathlib.Path(command[0]).name} did not finish: {error}")
    log.write_text(" ".join(str(part) for part in command) + "\n" + result.stdout + result.stderr)
    if result.returncode != 0:
        raise GateSimError(f"{pathlib.Path(command[0]).name} failed (status {result.returncode}), log {log}")
    return result.stdout, time.monotonic() - start


# liberty at the typical corner
def typical_liberty():
    cells = []
    for vt in VT_TAGS:
        for group in CELL_GROUPS:
            found = sorted((PLATFORM / "lib/NLDM").glob(f"asap7sc7p5t_{group}_{vt}_TT_nldm_*.lib*"))
            if len(found) != 1:
                raise GateSimError(f"expected one TT liberty file for {group} {vt}, found {len(found)}")
            cells.append(found[0])
    macros = [PLATFORM / f"lib/NLDM/{name}.lib" for name in MACROS]
    for path in macros:
        if not path.is_file():
            raise GateSimError(f"no macro liberty {path}")
    return cells, macros


def read_liberty(paths):
    cells = {}
    header = re.compile(r"(\w+)\s*\(\s*([^)]*?)\s*\)\s*\{")
    attribute = re.compile(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;")
    for path in paths:
        opener = gzip.open if path.suffix == ".gz" else open
        stack = []
        cell = None
        with opener(path, "rt") as handle:
            for line in handle:
                line = re.sub(r"/\*.*?\*/", "", line).strip()
                if not line:
                    continue
                opened = line.count("{")
                closed = line.count("}")
                match = header.match(line)
                if match:
                    kind, argument = match.groups()
                    stack.append((kind, argument))
                    opened -= 1
                    if kind == "cell" and len(stack) == 2:
                        cell = {"pins": {}, "ff": None, "latch": None, "gate": None, "other": []}
                        cells[argument.strip('"')] = cell
                    elif cell is not None and len(stack) == 3:
                        if kind == "pin":
                            cell["pins"][argument] = {}
                        elif kind in ("ff", "latch"):
                            cell[kind] = {"names": [name.strip() for name in argument.split(",")]}
                        elif kind in ("bus", "bundle", "statetable", "ff_bank", "latch_bank"):
                            cell["other"].append(kind)
                else:
                    match = attribute.match(line)
                    if match and cell is not None:
                        key, value = match.groups()
                        if len(stack) == 2 and key == "clock_gating_integrated_cell":
                            cell["gate"] = value
                        elif len(stack) == 3:
                            kind, argument = stack[2]
                            if kind == "pin" and key in ("direction", "function"):
                                cell["pins"][argument][key] = value
                            elif kind in ("ff", "latch") and key in ("clocked_on", "next_state", "enable", "data_in",
                                                                      "clear", "preset"):
                                cell[kind][key] = value
                stack += [("", "")] * opened
                for _ in range(closed):
                    if stack:
                        stack.pop()
                if len(stack) < 2:
                    cell = None
    return cells


def expression(function, names):
    text = function.strip()
    if not re.fullmatch(r"[A-Za-z0-9_ !*+^()&|]+", text) or re.search(r"[\w)]\s+[\w(!]", text):
        raise GateSimError(f"cannot translate liberty function {function!r}")
    for word in re.findall(r"[A-Za-z_]\w*", text):
        if word not in names:
            raise GateSimError(f"liberty function {function!r} names {word}")
    return text.replace("!", "~").replace("*", "&").replace("+", "|")


def edge(clock, pins):
    clock = clock.strip()
    if clock in pins:
        return "posedge", clock
    if clock.startswith("!") and clock[1:] in pins:
        return "negedge", clock[1:]
    raise GateSimError(f"cannot model clock {clock!r}")


# Verilog models written from the liberty functions, with zero delay
def cell_model(name, cell):
    pins = cell["pins"]
    inputs = sorted(pin for pin, data in pins.items() if data.get("direction") == "input")
    outputs = sorted(pin for pin, data in pins.items() if data.get("direction") == "output")
    ports = ", ".join([f"input {pin}" for pin in inputs] + [f"output {pin}" for pin in outputs])
    body = []
    state = []
    if cell["gate"]:
        if cell["gate"] != "latch_posedge_precontrol" or inputs != ["CLK", "ENA", "SE"] or outputs != ["GCLK"]:
            raise GateSimError(f"cannot model clock gate {name}")
        body = ["  reg open;", "  always_latch if (!CLK) open = ENA | SE;", "  assign GCLK = CLK & open;"]
        return f"module {name} ({ports});\n" + "\n".join(body) + "\nendmodule\n"
    if cell["other"] or any(data.get("direction") not in ("input", "output") for data in pins.values()):
        raise GateSimError(f"cannot model {name}")
    for kind in ("ff", "latch"):
        group = cell[kind]
        if group is None:
            continue
        if "clear" in group or "preset" in group or len(group["names"]) != 2:
            raise GateSimError(f"cannot model {name}")
        true_name, false_name = group["names"]
        state = [true_name, false_name]
        body.append(f"  reg {true_name};")
        if kind == "ff":
            polarity, clock = edge(group["clocked_on"], inputs)
            body.append(f"  always @({polarity} {clock}) {true_name} <= {expression(group['next_state'], inputs)};")
        else:
            polarity, clock = edge(group["enable"], inputs)
            level = clock if polarity == "posedge" else f"!{clock}"
            body.append(f"  always_latch if ({level}) {true_name} = {expression(group['data_in'], inputs)};")
    for pin in outputs:
        function = pins[pin].get("function")
        if function is None:
            raise GateSimError(f"{name}/{pin} has no function")
        text = expression(function, inputs + state)
        if state:
            text = re.sub(rf"\b{state[1]}\b", f"(~{state[0]})", text)
        body.append(f"  assign {pin} = {text};")
    return f"module {name} ({ports});\n" + "\n".join(body) + "\nendmodule\n"


def netlist_cells(netlist):
    text = netlist.read_text()
    return set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)) - {"module", "input", "output", "wire", "assign"}


def write_models(netlist, path):
    used = netlist_cells(netlist)
    own = {"ICGx1_ASAP7_75t_L", "ICGx5_ASAP7_75t_L"} | set(MACROS)
    needed = sorted(cell for cell in used if re.search(r"_ASAP7_75t_\w+$", cell) and cell not in own)
    unknown = sorted(cell for cell in used - own if cell not in needed and cell != "vsdb")
    if unknown:
        raise GateSimError(f"netlist instantiates unknown cells: {', '.join(unknown[:5])}")
    liberty = read_liberty(typical_liberty()[0])
    # cell pins are read from the nets of the netlist, so only the netlist level is traced
    models = ["`timescale 1ns/1ps\n/*verilator tracing_off*/\n"]
    for cell in needed:
        if cell.startswith(PHYSICAL) and not liberty.get(cell, {}).get("pins"):
            models.append(f"module {cell};\nendmodule\n")
        elif cell in liberty:
            models.append(cell_model(cell, liberty[cell]))
        else:
            raise GateSimError(f"no liberty for {cell}")
    path.write_text("".join(models))
    return needed


# flat structural Verilog: {instance: (cell, {pin: net})} and {port: (direction, msb, lsb)}
def read_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/|\(\*.*?\*\)", "", path.read_text(), flags=re.S)
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = {}
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output", "inout"):
            match = re.match(r"(\w+)\s+(\[(\d+):(\d+)\]\s*)?(\S+)", statement)
            ports[match.group(5)] = (match.group(1), match.group(3), match.group(4))
            continue
        if keyword in ("wire", "assign", "supply0", "supply1"):
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if not match:
            raise GateSimError(f"cannot read netlist statement: {statement[:80]}")
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
            pins[pin] = net.replace("\\", "").strip()
        instances[name.replace("\\", "")] = (cell, pins)
    return instances, ports


def netlist_of(odb, work, timeout):
    netlist = work / (odb.stem + ".v")
    script = work / "write_netlist.tcl"
    script.write_text(f"read_db {{{odb}}}\nwrite_verilog {{{netlist}}}\n")
    run(["openroad", "-no_init", "-threads", "1", "-exit", str(script)], work / "write_netlist.log", timeout)
    if not netlist.is_file():
        raise GateSimError(f"openroad wrote no netlist from {odb}")
    return netlist


# The top mirrors every input of the design. Verilator 5.046 records no change of a bench variable
# that a timed process writes after its second delay (core_clk falling), so the design's input nets
# are taken from these copies.
def top_text(ports):
    lines = ["`timescale 1ns/1ps", f"module {TOP};", "  vsdb_tb bench ();", "  string dump;"]
    for name, (direction, msb, lsb) in sorted(ports.items()):
        if direction != "input":
            continue
        width = f"[{msb}:{lsb}] " if msb is not None else ""
        lines += [f"  logic {width}{name};", f"  always @(bench.dut.{name}) {name} <= bench.dut.{name};"]
    lines += ["  initial begin", "    if ($value$plusargs(\"dump=%s\", dump)) begin", "      $dumpfile(dump);",
              f"      $dumpvars(1, {TOP});", f"      $dumpvars(1000, {TOP}.bench.dut);", "    end", "  end",
              "endmodule"]
    return "\n".join(lines) + "\n"


# verilator binary of the bench around a netlist, rebuilt only when the netlist or a model changes
def build(netlist, ports, work, timeout):
    work.mkdir(parents=True, exist_ok=True)
    models = work / "cells.v"
    write_models(netlist, models)
    top = work / f"{TOP}.sv"
    top.write_text(top_text(ports))
    sources = [models, ROOT / "rtl/models/ICGx1_ASAP7_75t_L.v", ROOT / "rtl/models/ICGx5_ASAP7_75t_L.v"]
    sources += [ROOT / f"rtl/models/{name}.v" for name in MACROS]
    sources += [netlist, ROOT / "tb/vsdb_tb.sv", top]
    command = ["verilator", "--binary", "--timing", "--timescale", "1ns/1ps", "--top-module", TOP,
               "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
               "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique", "--trace-vcd", "--trace-underscore",
               "--Mdir", str(work / "obj"), "-o", "gatesim", "-j", str(THREADS), "--build-jobs", str(THREADS),
               "-MAKEFLAGS", "OPT_SLOW=-O0 OPT_FAST=-O1 OPT_GLOBAL=-O1", "--output-split", "20000",
               "--output-split-cfuncs", "2000", "--output-split-ctrace", "2000"]
    command += [str(source) for source in sources]
    digest = hashlib.sha256(" ".join(command).encode())
    for source in sources:
        digest.update(source.read_bytes())
    digest = digest.hexdigest()
    binary = work / "obj" / "gatesim"
    stamp = work / "obj" / "stamp"
    if binary.is_file() and stamp.is_file() and stamp.read_text() == digest:
        return binary, 0.0
    shutil.rmtree(work / "obj", ignore_errors=True)
    _, seconds = run(command, work / "build.log", timeout, cwd=ROOT)
    if not binary.is_file():
        raise GateSimError(f"verilator built no binary, log {work / 'build.log'}")
    stamp.write_text(digest)
    return binary, seconds


def simulate(binary, test, dump, log, timeout):
    command = [str(binary), "+verilator+seed+1", f"+test={test}", "+period_ns=1"]
    if dump is not None:
        command.append(f"+dump={dump}")
    output, seconds = run(command, log, timeout, cwd=ROOT)
    if "BENCH PASS" not in output.splitlines():
        raise GateSimError(f"run {test} did not pass the bench on the netlist, log {log}")
    summary = next((line for line in output.splitlines() if line.startswith("run ")), "")
    return summary, seconds


class Vcd:
    def __init__(self, path):
        self.path = path
        self.vars = {}
        self.unit = None
        scope = []
        with open(path) as handle:
            for line in handle:
                tokens = line.split()
                if not tokens:
                    continue
                if tokens[0] == "$enddefinitions":
                    break
                if tokens[0] == "$scope":
                    scope.append(tokens[2])
                elif tokens[0] == "$upscope":
                    scope.pop()
                elif tokens[0] == "$var":
                    width = int(tokens[2])
                    msb = lsb = None
                    if tokens[5].startswith("["):
                        bounds = tokens[5].strip("[]").split(":")
                        msb, lsb = int(bounds[0]), int(bounds[-1])
                    self.vars[(tuple(scope), tokens[4])] = (tokens[3], width, msb, lsb)
                elif tokens[0] == "$timescale":
                    self.unit = " ".join(tokens[1:]).replace("$end", "").strip() or next(handle).strip()
        if self.unit != "1ps":
            raise GateSimError(f"{path}: timescale {self.unit}, expected 1ps")

    def body(self):
        with open(self.path) as handle:
            for line in handle:
                if line.startswith("$enddefinitions"):
                    break
            yield from handle

    # bit of every net of the design: {net name: (code, position in the value string)}
    def nets(self):
        nets = self.scope_nets(DUT_SCOPE)
        nets.update(self.scope_nets((TOP,)))
        return nets

    def scope_nets(self, scope):
        nets = {}
        for (path, name), (code, width, msb, lsb) in self.vars.items():
            if path != scope:
                continue
            if msb is None:
                nets[name] = (code, 0)
                continue
            step = 1 if msb >= lsb else -1
            for position, bit in enumerate(range(msb, lsb - step, -step)):
                nets[f"{name}[{bit}]"] = (code, position)
        return nets

    # values of the monitored codes just before each rising edge of the clock, the monitored codes
    # that rose at that edge, the last change of each monitored code and the rises at other times
    def cycles(self, clock, monitors):
        slots = {}
        for index, code in enumerate(monitors):
            slots.setdefault(code, []).append(index)
        values = ["x"] * len(monitors)
        last_change = [None] * len(monitors)
        rows = []
        stray = []
        time = 0
        clock_value = "x"
        rose = False
        changed = {}

        def close():
            rising = {index for index, old in changed.items() if old == "0" and values[index] == "1"}
            if rose:
                before = list(values)
                for index, old in changed.items():
                    before[index] = old
                rows.append((time, before, rising))
            else:
                stray.extend((time, index) for index in rising)

        for line in self.body():
            head = line[0]
            if head == "#":
                close()
                time = int(line[1:])
                changed = {}
                rose = False
                continue
            if head == "b":
                value, code = line[1:].split()
            elif head in "01xz":
                value, code = head, line[1:].rstrip("\n")
            else:
                continue
            if code == clock:
                rose = rose or (clock_value == "0" and value == "1")
                clock_value = value
            for index in slots.get(code, ()):
                if index not in changed:
                    changed[index] = values[index]
                values[index] = value
                last_change[index] = time
        close()
        return rows, last_change, stray

    # toggle count and time at one of every bit of every code from start to end
    def activity(self, start, end):
        value = {}
        since = {}
        toggles = {}
        high = {}
        time = 0
        for line in self.body():
            head = line[0]
            if head == "#":
                time = int(line[1:])
                if time >= end:
                    break
                continue
            if head == "b":
                bits, code = line[1:].split()
                old = value.get(code)
                value[code] = bits
                if old is None or time < start:
                    since[code] = time
                    continue
                if len(old) != len(bits):
                    width = max(len(old), len(bits))
                    old, bits = old.zfill(width), bits.zfill(width)
                    value[code] = bits
                held = time - max(since[code], start)
                since[code] = time
                counts = toggles.get(code)
                if counts is None:
                    counts = toggles[code] = [0] * len(bits)
                    high[code] = [0] * len(bits)
                highs = high[code]
                for position, (before, after) in enumerate(zip(old, bits)):
                    if before == "1":
                        highs[position] += held
                    if before != after:
                        counts[position] += 1
            elif head in "01xz":
                code = line[1:].rstrip("\n")
                old = value.get(code)
                value[code] = head
                if old is None or time < start:
                    since[code] = time
                    continue
                if old == "1":
                    high[code] = high.get(code, 0) + time - max(since[code], start)
                if old != head:
                    toggles[code] = toggles.get(code, 0) + 1
                since[code] = time
        result = {}
        for code, current in value.items():
            held = end - max(since[code], start)
            if len(current) > 1 or code in toggles and isinstance(toggles[code], list):
                counts = toggles.get(code, [0] * len(current))
                highs = list(high.get(code, [0] * len(current)))
                for position, bit in enumerate(current):
                    if bit == "1":
                        highs[position] += held
                result[code] = (counts, highs, current)
            else:
                level = high.get(code, 0) + (held if current == "1" else 0)
                result[code] = ([toggles.get(code, 0)], [level], current)
        return result
