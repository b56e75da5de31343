"""Pin spans and clock latencies for doc/integration.rst, read from the hand-off views.

Prints, for each die edge, the layers and pin count and the span of each interface along the
edge, from the abstract LEF, and the clock latencies that the hand-off constraints carry for
func at each corner. With --check-log, prints instead the table of the timing models from the
output of checks/handoff.py. The integration notes copy these figures and name the run.
"""
import argparse
import re
import sys
from pathlib import Path

# interfaces in the order of the notes' table: (label, port name pattern)
INTERFACES = [
    ("VRF read", r"vrf_"),
    ("core_clk and core_rst_n", r"core_(clk|rst_n)$"),
    ("commit", r"cmt_"),
    ("freelist", r"fl_"),
    ("drain", r"drn_"),
    ("AXI4-Lite and axi_aclken", r"axi_"),
    ("return bus in", r"lrb_in_"),
    ("return bus out", r"lrb_out_"),
    ("JTAG, scan_in, scan_out, scan_en and test_mode", r"(jtag_|scan_|test_mode$)"),
]


def read_lef(path):
    text = path.read_text()
    size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", text)
    if not size:
        raise ValueError(f"{path}: no SIZE")
    width, height = float(size.group(1)), float(size.group(2))
    pins = {}
    for match in re.finditer(r"\n\s*PIN (\S+)(.*?)\n\s*END \1", text, re.S):
        name, body = match.groups()
        if "USE SIGNAL" not in body and "USE CLOCK" not in body:
            continue
        layer = re.search(r"LAYER (\S+)", body)
        rect = re.search(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", body)
        if not layer or not rect:
            raise ValueError(f"{path}: pin {name} without a layer or a rectangle")
        pins[name] = (layer.group(1), tuple(float(v) for v in rect.groups()))
    if not pins:
        raise ValueError(f"{path}: no signal pins")
    return width, height, pins


def edge_of(rect, width, height):
    x0, y0, x1, y1 = rect
    if x0 <= 0.001:
        return "west"
    if x1 >= width - 0.001:
        return "east"
    if y0 <= 0.001:
        return "south"
    if y1 >= height - 0.001:
        return "north"
    return None


def model_table(log):
    tables = {}
    corner = None
    kind = None
    for line in log.read_text().splitlines():
        start = re.match(r"constraints and timing (\S+)$", line)
        if start:
            corner = start.group(1)
            continue
        if re.match(r"  timing \S+, func: worst slack", line):
            kind = "10"
            continue
        if re.match(r"  outputs at \d+ fF in place of 10 fF", line):
            kind = "25"
            continue
        if corner is None or kind is None or not line.startswith("  ") or line.startswith("  interface"):
            if not line.startswith("  "):
                kind = None
            continue
        fields = line[18:].split()
        if len(fields) != 8 or not fields[0].isdigit():
            continue
        label = line[2:18].strip()
        numbers = [None if value == "-" else float(value) for value in fields[1:7]]
        tables.setdefault((corner, kind), {})[label] = (int(fields[0]), numbers)

    for corner in ("SS", "TT", "FF"):
        if (corner, "10") not in tables or (corner, "25") not in tables:
            print(f"FAIL: {log} has no model table at {corner}")
            return 1

    print(f"{'interface':<16} {'ports':>5} {'setup, SS':>10} {'hold, FF':>10} {'10 fF':>7} {'25 fF':>7}")
    for label, (ports, _) in tables[("SS", "10")].items():
        setup = tables[("SS", "10")][label][1][0]
        hold = tables[("FF", "10")][label][1][3]
        near = max(value for corner in ("SS", "TT", "FF")
                   for index, value in enumerate(tables[(corner, "10")][label][1])
                   if index in (2, 5) and value is not None)
        loaded = [value for corner in ("SS", "TT", "FF")
                  for index, value in enumerate(tables[(corner, "25")].get(label, (0, []))[1])
                  if index in (2, 5) and value is not None]
        cells = ["-" if value is None else f"{value:.1f}" for value in (setup, hold)]
        far = f"{max(loaded):.2f}" if loaded else ""
        print(f"{label:<16} {ports:>5} {cells[0]:>10} {cells[1]:>10} {near:>7.2f} {far:>7}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="pin spans and latencies for the integration notes")
    parser.add_argument("--views", default="build/handoff", help="folder of make handoff")
    parser.add_argument("--check-log", help="output of checks/handoff.py, for the table of the timing models")
    args = parser.parse_args()
    if args.check_log:
        return model_table(Path(args.check_log))
    views = Path(args.views)

    width, height, pins = read_lef(views / "vsdb.lef")
    edges = {}
    for name, (layer, rect) in pins.items():
        edge = edge_of(rect, width, height)
        if edge is None:
            print(f"FAIL: pin {name} is not on the die edge")
            return 1
        edges.setdefault(edge, []).append((name, layer, rect))

    print(f"die {width:.3f} x {height:.3f} um, {len(pins)} signal pins")
    print(f"{'edge':<6} {'pins':>5}  {'layers':<8} interface spans (um, along the edge)")
    for edge in ("west", "east", "south", "north"):
        rows = edges.get(edge, [])
        layers = ", ".join(sorted({layer for _, layer, _ in rows}))
        spans = []
        for label, pattern in INTERFACES:
            along = [(r[1] + r[3]) / 2 if edge in ("west", "east") else (r[0] + r[2]) / 2
                     for name, _, r in rows if re.match(pattern, name)]
            if along:
                axis = "y" if edge in ("west", "east") else "x"
                spans.append(f"{label} ({axis} = {min(along):.1f} to {max(along):.1f}, {len(along)} pins)")
        print(f"{edge:<6} {len(rows):>5}  {layers:<8} " + "; ".join(spans))

    print("clock latency in the func constraints (ps, early to late)")
    for corner in ("SS", "TT", "FF"):
        sdc = views / f"vsdb_func_{corner}.sdc"
        text = sdc.read_text()
        found = re.findall(r"# (\S+) latency at (\S+), early and late\n[^\n]*\n"
                           r"set \w+_early (-?[\d.]+)\nset \w+_late (-?[\d.]+)\n", text)
        if not found:
            print(f"FAIL: {sdc} gives no clock latency")
            return 1
        for clock, pin, early, late in found:
            print(f"{corner} {clock:<9} {float(early):.1f} to {float(late):.1f}  at {pin}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
