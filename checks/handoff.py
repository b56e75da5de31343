#!/usr/bin/env python3
import argparse
import os
import pathlib
import re
import subprocess
import sys

from netlist import cell_kind, read_netlist

ROOT = pathlib.Path(__file__).resolve().parent.parent
FLOW_HOME = pathlib.Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
PLATFORM = pathlib.Path(os.environ.get("PLATFORM_DIR", FLOW_HOME / "platforms/asap7"))
CORNERS = ("SS", "TT", "FF")
MODES = ("func", "shift", "bist")
MACROS = {"fakeregfile_64x64": 10, "fakeregfile_32x46": 3}
CLOCKS = ("core_clk", "jtag_tck")
# held by case analysis in func, so the model has no arcs for them
STATIC = ("test_mode", "scan_en")
UNCONSTRAINED = 1e20
# output load in fF of the second comparison
OTHER_LOAD = 25

# pin edges and layers of the integration notes, and the span of the return bus
EDGES = (
    (r"^(cmt_|vrf_|fl_|core_clk$|core_rst_n$)", "west", {"M4", "M6"}, None),
    (r"^drn_", "east", {"M4", "M6"}, None),
    (r"^axi_", "south", {"M5", "M7"}, None),
    (r"^lrb_in_", "south", {"M5", "M7"}, (61.6, 139.4)),
    (r"^lrb_out_", "north", {"M5", "M7"}, (61.6, 139.4)),
    (r"^(jtag_|scan_|test_mode$)", "north", {"M5", "M7"}, None),
)

# interfaces of the timing comparison: name, port pattern, direction
INTERFACES = (
    ("commit in", r"^cmt_", "input"),
    ("commit out", r"^cmt_", "output"),
    ("VRF request out", r"^vrf_req_", "output"),
    ("VRF data in", r"^vrf_rsp_", "input"),
    ("freelist out", r"^fl_", "output"),
    ("drain out", r"^drn_", "output"),
    ("drn_ready in", r"^drn_ready$", "input"),
    ("AXI in", r"^axi_(?!aclken)", "input"),
    ("AXI out", r"^axi_", "output"),
    ("axi_aclken in", r"^axi_aclken$", "input"),
    ("return bus in", r"^lrb_in_", "input"),
    ("return bus out", r"^lrb_out_", "output"),
    ("core_rst_n in", r"^core_rst_n$", "input"),
    ("JTAG in", r"^jtag_(?!tck)", "input"),
    ("JTAG out", r"^jtag_", "output"),
    ("scan in", r"^scan_in", "input"),
    ("scan out", r"^scan_out", "output"),
)

failures = []


def fail(view, message):
    failures.append(f"{view}: {message}")
    print(f"  FAIL {message}")


def session(tool, task, log, timeout, **env):
    environment = dict(os.environ, HANDOFF_VIEWS=str(VIEWS), HANDOFF_TASK=task, PLATFORM_DIR=str(PLATFORM),
                       HANDOFF_OTHER_LOAD=str(OTHER_LOAD))
    environment.update({f"HANDOFF_{key.upper()}": str(value) for key, value in env.items()})
    command = [tool, "-no_init", "-threads", "2", "-exit", str(ROOT / "checks/handoff.tcl")]
    try:
        result = subprocess.run(command, capture_output=True, text=True, timeout=timeout, env=environment,
                                cwd=ROOT)
    except (OSError, subprocess.TimeoutExpired) as error:
        log.write_text(str(error))
        return None, f"{tool} did not finish: {error}"
    text = result.stdout + result.stderr
    log.write_text(text)
    problems = [line for line in text.splitlines()
                if re.search(r"\b(Error|ERROR|Warning|WARNING)\b", line) and str(PLATFORM / "lib") not in line]
    if result.returncode != 0 or problems:
        return text, f"{tool} {task}: {(problems or ['exit ' + str(result.returncode)])[0].strip()} (log {log})"
    return text, None


def bump_map(die_width, die_height):
    text = (ROOT / "flow/bumps.tcl").read_text()
    values = {name: float(value) for name, value in re.findall(r"^set bump_(\w+) ([0-9.]+)", text, re.M)}
    if not {"pitch", "offset", "pad"} <= set(values):
        raise ValueError("flow/bumps.tcl has no bump pitch, offset or pad")
    bumps = []
    row = 0
    while values["offset"] + row * values["pitch"] < die_height:
        column = 0
        while values["offset"] + column * values["pitch"] < die_width:
            net = "VSS" if (row + column) % 2 else "VDD"
            bumps.append((net, values["offset"] + column * values["pitch"], values["offset"] + row * values["pitch"]))
            column += 1
        row += 1
    return bumps, values["pad"]


def check_files(corners):
    print("files")
    names = ["vsdb.gds", "vsdb.lef", "vsdb.v", "vsdb.spef", "vsdb_scan_chains.txt", "vsdb_bist.svf"]
    names += [f"vsdb_{corner}{side}.lib" for corner in corners for side in ("", "_min")]
    names += [f"vsdb_{mode}_{corner}.sdc" for mode in MODES for corner in corners]
    for name in names:
        path = VIEWS / name
        if not path.is_file() or path.stat().st_size == 0:
            fail("files", f"{name} is missing or empty")
    print(f"  {len(names)} files looked for")
    for mode in MODES:
        for corner in corners:
            path = VIEWS / f"vsdb_{mode}_{corner}.sdc"
            if path.is_file():
                found = re.search(r"^\s*source\b|/opt/|\$::env|at_mean_arrival|platforms/", path.read_text(), re.M)
                if found:
                    fail("files", f"{path.name} does not stand alone: {found.group(0)}")


def check_netlist():
    print("netlist")
    instances, ports = read_netlist(VIEWS / "vsdb.v")
    bits = {}
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            bits[name] = direction
        else:
            for index in range(min(int(msb), int(lsb)), max(int(msb), int(lsb)) + 1):
                bits[f"{name}[{index}]"] = direction
    flops = sum(1 for cell, _ in instances.values() if cell_kind(cell) in ("rise", "fall"))

    # unread inputs and tied outputs have no timing
    connected = {}
    for cell, pins in instances.values():
        for pin, net in pins.items():
            connected.setdefault(net, []).append(cell)
    idle = {name for name, direction in bits.items()
            if (direction == "input" and name not in connected)
            or (direction == "output" and all(cell.startswith("TIE") for cell in connected.get(name, ["TIE"])))}
    print(f"  {len(instances)} instances, {len(bits)} port bits ({len(idle)} unread or tied), {flops} scan flops")
    return bits, flops, idle


def check_lef(ports, gds_size):
    print("LEF")
    text, problem = session("openroad", "lef", WORK / "lef.log", 600)
    if problem:
        fail("LEF", problem)
        return
    size = [float(value) for value in re.search(r"^SIZE (\S+) (\S+)", text, re.M).groups()]
    print(f"  size {size[0]:.3f} x {size[1]:.3f} um")
    if gds_size and any(abs(a - b) > 0.001 for a, b in zip(size, gds_size)):
        fail("LEF", f"size {size} differs from the GDS outline {gds_size}")
    shapes = {}
    kinds = {}
    for name, kind, _, layer, *box in re.findall(r"^PIN (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+) (\S+)", text, re.M):
        shapes.setdefault(name, []).append((layer, *map(float, box)))
        kinds[name] = kind
    signal = {name for name, kind in kinds.items() if kind == "SIGNAL"}
    if signal != set(ports):
        fail("LEF", f"signal pins differ from the netlist ports: {sorted(signal ^ set(ports))[:5]}")
    width, height = size
    misplaced = []
    for name in sorted(signal):
        rule = next((rule for rule in EDGES if re.search(rule[0], name)), None)
        if rule is None:
            misplaced.append(f"{name} has no edge rule")
            continue
        _, edge, layers, span = rule
        for layer, x0, y0, x1, y1 in shapes[name]:
            on_edge = {"west": x0 <= 0.0, "east": x1 >= width, "south": y0 <= 0.0, "north": y1 >= height}[edge]
            inside = span is None or ((span[0] is None or x0 >= span[0]) and (span[1] is None or x1 <= span[1]))
            if layer not in layers or not on_edge or not inside:
                misplaced.append(f"{name} on {layer} at ({x0}, {y0})")
    print(f"  {len(signal)} signal pins, {len(misplaced)} off their edge, layer or span")
    for item in misplaced[:5]:
        fail("LEF", item)

    bumps, pad = bump_map(width, height)
    for supply, use in (("VDD", "POWER"), ("VSS", "GROUND")):
        if kinds.get(supply) != use:
            fail("LEF", f"{supply} is no {use} pin")
            continue
        boxes = shapes[supply]
        if any(layer != "M9" for layer, *_ in boxes):
            fail("LEF", f"{supply} has shapes off M9")
        own = [(x, y) for net, x, y in bumps if net == supply]
        for x, y in own:
            under = [box for box in boxes if box[1] >= x - pad / 2 and box[3] <= x + pad / 2
                     and box[2] >= y - pad / 2 and box[4] <= y + pad / 2]
            if not under:
                fail("LEF", f"no {supply} pin under its bump at ({x}, {y})")
        stray = [box for box in boxes if not any(box[1] >= x - pad / 2 and box[3] <= x + pad / 2
                                                 and box[2] >= y - pad / 2 and box[4] <= y + pad / 2
                                                 for x, y in own)]
        if stray:
            fail("LEF", f"{len(stray)} {supply} shapes lie under no {supply} bump")
        print(f"  {supply}: {len(boxes)} M9 shapes under {len(own)} bumps")

    obstructions = {}
    for layer, *box in re.findall(r"^OBS (\S+) (\S+) (\S+) (\S+) (\S+)", text, re.M):
        obstructions.setdefault(layer, []).append(tuple(map(float, box)))
    for index in range(1, 10):
        layer = f"M{index}"
        boxes = obstructions.get(layer, [])
        whole = any(box[0] <= 0 and box[1] <= 0 and box[2] >= width and box[3] >= height for box in boxes)
        if not boxes or (index <= 8 and not whole):
            fail("LEF", f"{layer} is not obstructed" + ("" if not boxes else " over the whole block"))
    print(f"  obstructions on {', '.join(sorted(obstructions))}")


def check_liberty(view, ports, idle):
    print(f"Liberty {view}")
    path = VIEWS / f"{view}.lib"
    text, problem = session("sta", "liberty", WORK / f"liberty_{view}.log", 600, liberty=path)
    if problem:
        fail(f"Liberty {view}", problem)
        return
    pins = {}
    for name, direction, power in re.findall(r"^PORT (\S+) (\S+) (\d)", text, re.M):
        pins[name] = direction
    if pins != ports:
        fail(f"Liberty {view}", f"ports differ from the netlist: {sorted(set(pins) ^ set(ports))[:5]}")
    # OpenSTA lists no supply pins, so they are read from the file
    supplies = dict(re.findall(r'pg_pin\("(\w+)"\) \{\s*voltage_name : \w+;\s*pg_type : (\w+);', path.read_text()))
    if supplies != {"VDD": "primary_power", "VSS": "primary_ground"}:
        fail(f"Liberty {view}", f"supply pins {supplies}")
    arcs = {}
    for source, target, role in re.findall(r"^ARC (\S+) (\S+) (\S+)", text, re.M):
        arcs.setdefault(target, set()).add((source, role))
    missing = []
    for name, direction in sorted(pins.items()):
        clock = "jtag_tck" if name.startswith("jtag_") else "core_clk"
        have = arcs.get(name, set())
        if name in CLOCKS or name in STATIC or name in idle or name in OBSERVED_ENDS:
            expected = set()
        elif direction == "input":
            expected = {(clock, "setup"), (clock, "hold")}
        else:
            expected = {(clock, "Reg_Clk_to_Q")}
        if not expected <= have:
            missing.append(f"{name} lacks {sorted(expected - have)}")
        other = {arc for arc in have if arc[1] not in ("setup", "hold", "Reg_Clk_to_Q")}
        if other and name not in CLOCKS:
            missing.append(f"{name} has {sorted(other)}")
    count = sum(len(value) for value in arcs.values())
    print(f"  {len(pins)} ports, {count} arcs, {len(missing)} ports without their arcs")
    for item in missing[:5]:
        fail(f"Liberty {view}", item)


def slacks(text, tag="SLACK"):
    found = {}
    for name, direction, setup, hold in re.findall(rf"^{tag} (\S+) (\S+) (\S+) (\S+)", text, re.M):
        found[name] = (direction, float(setup), float(hold))
    return found


def check_sdc_and_timing(corner, ports, idle, wrapper, tolerance, load_tolerance):
    flat = model = flat_loaded = model_loaded = None
    for mode in MODES:
        spef = int(mode == "func")
        text, problem = session("sta", "netlist", WORK / f"netlist_{mode}_{corner}.log", 1800,
                                corner=corner, mode=mode, spef=spef)
        if problem:
            fail(f"netlist {mode} {corner}", problem)
        else:
            netlist_ports = dict(re.findall(r"^PORT (\S+) (\S+)", text, re.M))
            if netlist_ports != ports:
                fail(f"netlist {corner}", "the ports read by OpenSTA differ from the netlist")
            if spef:
                annotation = re.search(r"Found (\d+) unannotated drivers", text)
                drivers = re.search(r"Found (\d+) partially unannotated drivers", text)
                if not annotation or not drivers:
                    fail(f"SPEF {corner}", "no annotation report")
                else:
                    print(f"  SPEF {corner}: {annotation.group(1)} unannotated and {drivers.group(1)} "
                          f"partially annotated drivers")
                    if int(drivers.group(1)) > 0:
                        fail(f"SPEF {corner}", f"{drivers.group(1)} drivers partially annotated")
                flat = slacks(text)
                flat_loaded = slacks(text, "LOADED")
        text, problem = session("sta", "view", WORK / f"view_{mode}_{corner}.log", 600,
                                corner=corner, mode=mode, wrapper=wrapper)
        if problem:
            fail(f"Liberty view {mode} {corner}", problem)
        elif mode == "func":
            model = slacks(text)
            model_loaded = slacks(text, "LOADED")
        print(f"  vsdb_{mode}_{corner}.sdc sourced with the netlist and with the Liberty view")
    if flat is None or model is None:
        return None, None

    rows, worst_difference = compare(corner, flat, model, idle, tolerance, INTERFACES)
    print(f"  timing {corner}, func: worst slack (ps) of the flat netlist with SPEF and of the Liberty view,")
    print(f"  and the largest difference at any port of the interface (tolerance {tolerance} ps)")
    table(rows)
    rows, loaded_difference = compare(f"{corner} at {OTHER_LOAD} fF", flat_loaded, model_loaded, idle,
                                      load_tolerance, [item for item in INTERFACES if item[2] == "output"])
    print(f"  outputs at {OTHER_LOAD} fF in place of 10 fF, which the model's tables must follow "
          f"(tolerance {load_tolerance} ps)")
    table(rows)
    return worst_difference, loaded_difference


def compare(corner, flat, model, idle, tolerance, interfaces):
    rows = []
    worst_difference = 0.0
    for label, pattern, direction in interfaces:
        names = [name for name, item in flat.items()
                 if item[0] == direction and re.search(pattern, name) and name not in idle]
        if not names:
            fail(f"timing {corner}", f"no port of {label}")
            continue
        row = {"label": label, "ports": len(names)}
        for index, check in ((1, "setup"), (2, "hold")):
            pairs = []
            for name in names:
                a = flat[name][index]
                b = model.get(name, (None, UNCONSTRAINED, UNCONSTRAINED))[index]
                if (abs(a) >= UNCONSTRAINED) != (abs(b) >= UNCONSTRAINED):
                    fail(f"timing {corner}", f"{name} {check} is constrained in one view only")
                    continue
                if abs(a) < UNCONSTRAINED:
                    pairs.append((name, a, b))
            if not pairs:
                row[check] = None
                continue
            worst = min(pairs, key=lambda pair: pair[1])
            spread = max(abs(a - b) for _, a, b in pairs)
            worst_difference = max(worst_difference, spread)
            row[check] = (worst[0], worst[1], worst[2], spread)
            if spread > tolerance:
                fail(f"timing {corner}", f"{label} {check} differs by {spread:.2f} ps")
        rows.append(row)
    return rows, worst_difference


def table(rows):
    print(f"  {'interface':<16} {'ports':>5}  {'setup flat':>10} {'model':>8} {'max diff':>8}  "
          f"{'hold flat':>9} {'model':>8} {'max diff':>8}  worst setup port")
    for row in rows:
        cells = []
        for check in ("setup", "hold"):
            item = row.get(check)
            cells.append("         -        -        -" if item is None else
                         f"{item[1]:10.2f} {item[2]:8.2f} {item[3]:8.2f}")
        port = row["setup"][0] if row.get("setup") else "-"
        print(f"  {row['label']:<16} {row['ports']:>5}  {cells[0]}  {cells[1]}  {port}")


def check_gds(lef_size):
    print("GDS")
    try:
        import klayout.db as kdb
    except ImportError:
        fail("GDS", "klayout's Python module is not available")
        return None
    layout = kdb.Layout()
    try:
        layout.read(str(VIEWS / "vsdb.gds"))
    except RuntimeError as error:
        fail("GDS", f"klayout cannot read it: {error}")
        return None
    tops = [cell.name for cell in layout.top_cells()]
    if tops != ["vsdb"]:
        fail("GDS", f"top cells {tops}")
        return None
    top = layout.cell("vsdb")
    box = top.dbbox()
    size = (round(box.width(), 3), round(box.height(), 3))
    counts = {}
    for instance in top.each_inst():
        counts[instance.cell.name] = counts.get(instance.cell.name, 0) + 1
    for name, expected in MACROS.items():
        cell = layout.cell(name)
        shapes = 0 if cell is None else sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        print(f"  {name}: {counts.get(name, 0)} instances, {shapes} shapes in its cell")
        if counts.get(name, 0) != expected:
            fail("GDS", f"{counts.get(name, 0)} instances of {name}, expected {expected}")
    print(f"  top vsdb, {size[0]} x {size[1]} um, {len(counts)} cells placed")
    return size


def check_chains(ports, flops):
    print("scan chains")
    text = (VIEWS / "vsdb_scan_chains.txt").read_text()
    rows = re.findall(r"^\s+(\d+)\s+scan_in\[(\d+)\]\s+scan_out\[(\d+)\]\s+(\d+)\s+(\d+)\s+([01])$", text, re.M)
    chains = sum(1 for name in ports if name.startswith("scan_in["))
    if len(rows) != chains or any(row[0] != row[1] or row[0] != row[2] for row in rows):
        fail("scan chains", f"{len(rows)} chain rows for {chains} scan_in ports")
    total = sum(int(row[3]) for row in rows)
    if total != flops:
        fail("scan chains", f"{total} flops on chains, {flops} scan flops in the netlist")
    modes = re.findall(r"^# (func|shift|capture|bist)\s+([01])\s+([01])", text, re.M)
    if len(modes) != 4:
        fail("scan chains", "the mode settings are missing")
    lengths = [int(row[3]) for row in rows] or [0]
    print(f"  {len(rows)} chains of {min(lengths)} to {max(lengths)} flops, {total} flops, "
          f"{sum(int(row[4]) for row in rows)} lockup latches")


def check_svf():
    print("BIST sequence")
    text = (VIEWS / "vsdb_bist.svf").read_text()
    statements = re.findall(r"^(SIR|SDR|RUNTEST|STATE|TRST)\b", text, re.M)
    if statements.count("SIR") < 3 or statements.count("SDR") < 4 or "RUNTEST" not in statements:
        fail("BIST sequence", "the SVF lacks its scans or its wait")
    print(f"  {len(statements)} SVF statements")


# a small top with the Liberty cell as its only instance, under the netlist's port names
def write_wrapper(path, ports):
    names = sorted({re.sub(r"\[\d+\]$", "", name) for name in ports})
    widths = {}
    for name in ports:
        match = re.match(r"^(\S+)\[(\d+)\]$", name)
        if match:
            widths[match.group(1)] = max(widths.get(match.group(1), 0), int(match.group(2)) + 1)
    declarations = []
    for name in names:
        direction = ports.get(name) or ports[f"{name}[0]"]
        vector = f" [{widths[name] - 1}:0]" if name in widths else ""
        declarations.append(f"  {direction}{vector} {name};")
    path.write_text(f"module vsdb_view ({', '.join(names)});\n" + "\n".join(declarations) + "\n"
                    f"  vsdb u_vsdb ({', '.join(f'.{name}({name})' for name in names)});\nendmodule\n")


def finish():
    for item in failures:
        print(f"FAIL {item}")
    print("HANDOFF FAIL" if failures else "HANDOFF PASS")
    sys.exit(1 if failures else 0)


parser = argparse.ArgumentParser(description="read-back of the hand-off views")
parser.add_argument("--views", default=str(ROOT / "build/handoff"))
parser.add_argument("--tolerance", type=float, default=0.5, help="ps between model and flat slack")
parser.add_argument("--load-tolerance", type=float, default=5.0, help="ps at outputs with the other load")
parser.add_argument("--corners", nargs="+", default=list(CORNERS))
args = parser.parse_args()

VIEWS = pathlib.Path(args.views).resolve()
WORK = VIEWS / "work/check"
WORK.mkdir(parents=True, exist_ok=True)

check_files(args.corners)
if failures:
    finish()


def observed_ends():
    """scan_out ports whose chain ends on a capture observation flop. Its clock gate is off
    while test_mode is 0, so in func, the mode of the models, the port holds its value and has
    no clock-to-output arc."""
    text = (VIEWS / "vsdb_scan_chains.txt").read_text()
    last = {}
    for chain, position, instance in re.findall(r"^(\d+) (\d+) (\S+) \S+ \S+ \S+$", text, re.M):
        if int(position) >= last.get(chain, (-1, ""))[0]:
            last[chain] = (int(position), instance)
    return {f"scan_out[{chain}]" for chain, (position, instance) in last.items()
            if re.search(r"\.observe\[\d+\]", instance)}


OBSERVED_ENDS = observed_ends()
print(f"chains ending on an observation flop: {sorted(OBSERVED_ENDS) or 'none'}")
ports, flops, idle = check_netlist()
gds_size = check_gds(None)
check_lef(ports, gds_size)
for corner in args.corners:
    for side in ("", "_min"):
        check_liberty(f"vsdb_{corner}{side}", ports, idle)

check_chains(ports, flops)
check_svf()

# the timing sessions need every view readable
if failures:
    finish()

wrapper = WORK / "vsdb_view.v"
write_wrapper(wrapper, ports)

largest = largest_loaded = 0.0
for corner in args.corners:
    print(f"constraints and timing {corner}")
    difference, loaded = check_sdc_and_timing(corner, ports, idle, wrapper, args.tolerance, args.load_tolerance)
    if difference is not None:
        largest = max(largest, difference)
        largest_loaded = max(largest_loaded, loaded)

print(f"largest difference between model and flat slack: {largest:.2f} ps (tolerance {args.tolerance} ps), "
      f"{largest_loaded:.2f} ps at outputs loaded with {OTHER_LOAD} fF (tolerance {args.load_tolerance} ps)")
finish()
