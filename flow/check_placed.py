#!/usr/bin/env python3
import argparse
import os
import re
import sys

try:
    import odb
except ImportError:
    os.execvp("openroad", ["openroad", "-python", "-no_splash", "-exit", *sys.argv])

UTILIZATION = 53.0
# Taps, end caps, port buffers and the resizer's repair come on top of the floorplan's 53%.
UTILIZATION_TOLERANCE = (-1.0, 7.0)
ASPECT = 1.2
ASPECT_TOLERANCE = 0.01
CHANNEL_UM = 9.0
# Repair buffers may stand in a channel, as long as most of it stays free for wiring.
CHANNEL_FILL = 0.25
MAX_CHAINS = 16
CHAIN_BALANCE = 0.10
SIGNAL_LAYERS = ["M1", "M2", "M3", "M4", "M5", "M6", "M7"]
PIN_SIDES = [
    ("lrb_in_", "south"),
    ("lrb_out_", "north"),
    ("cmt_", "west"),
    ("vrf_", "west"),
    ("fl_", "west"),
    ("core_clk", "west"),
    ("core_rst_n", "west"),
    ("drn_", "east"),
    ("axi_", "south"),
    ("jtag_", "north"),
    ("scan_", "north"),
    ("test_mode", "north"),
]


def read_settings(path):
    settings = {}
    with open(path) as config:
        for line in config:
            match = re.match(r"\s*export\s+(\w+)\s*\??=\s*(.*?)\s*$", line)
            if match:
                settings[match.group(1)] = match.group(2)
    return settings


class Checker:
    def __init__(self):
        self.failures = 0

    def report(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'} {name}: {detail}")
        if not passed:
            self.failures += 1


def side_of(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def overlap_area(a, b):
    width = min(a[2], b[2]) - max(a[0], b[0])
    height = min(a[3], b[3]) - max(a[1], b[1])
    return width * height if width > 0 and height > 0 else 0


def corners(box):
    return (box.xMin(), box.yMin(), box.xMax(), box.yMax())


def check_outline(check, block, settings, um):
    die = block.getDieArea()
    core = block.getCoreArea()
    die_aspect = die.dx() / die.dy()
    core_aspect = core.dx() / core.dy()
    x0, y0, x1, y1 = (float(value) for value in settings.get("VSDB_DIE_AREA", "nan nan nan nan").split())
    frozen = (round(x0 * um), round(y0 * um), round(x1 * um), round(y1 * um))
    passed = corners(die) == frozen and all(abs(value - ASPECT) <= ASPECT_TOLERANCE
                                            for value in (die_aspect, core_aspect))
    check.report("outline", passed,
                 f"die {die.dx() / um:.3f} x {die.dy() / um:.3f} um ({die_aspect:.3f}:1), "
                 f"frozen {x1 - x0:.3f} x {y1 - y0:.3f} um, core {core_aspect:.3f}:1, "
                 f"target {ASPECT}:1 within {ASPECT_TOLERANCE}")

    area = sum(inst.getMaster().getWidth() * inst.getMaster().getHeight() for inst in block.getInsts())
    utilization = 100.0 * area / (core.dx() * core.dy())
    setting = float(settings.get("VSDB_UTILIZATION", "nan"))
    low, high = UTILIZATION + UTILIZATION_TOLERANCE[0], UTILIZATION + UTILIZATION_TOLERANCE[1]
    passed = setting == UTILIZATION and low <= utilization <= high
    check.report("utilization", passed,
                 f"{utilization:.1f}% placed (allowed {low:.0f} to {high:.0f}%), setting {setting:g}%")


def check_macros(check, block, settings, um):
    core = block.getCoreArea()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    cells = [(inst.getName(), corners(inst.getBBox())) for inst in block.getInsts()
             if not inst.getMaster().isBlock() and inst.isPlaced()]
    halo_x = round(float(settings.get("MACRO_ROWS_HALO_X", "0")) * um)
    halo_y = round(float(settings.get("MACRO_ROWS_HALO_Y", "0")) * um)
    channel = round(CHANNEL_UM * um)
    check.report("macro count", len(macros) == 13, f"{len(macros)} macros, 13 planned")

    for macro in macros:
        name = macro.getName()
        box = macro.getBBox()
        pins = [iterm.getBBox() for iterm in macro.getITerms()
                if iterm.getSigType() not in ("POWER", "GROUND") and iterm.getMTerm().getMPins()]
        facing_west = bool(pins) and all(pin.xMin() == box.xMin() for pin in pins)
        fixed = macro.getPlacementStatus() in ("FIRM", "LOCKED", "COVER")
        check.report(f"orientation {name}", facing_west and fixed,
                     f"{macro.getOrient()}, {len(pins)} signal pins "
                     f"{'on the west edge' if facing_west else 'not all on the west edge'}, "
                     f"{macro.getPlacementStatus()}")

        keepout = (box.xMin() - halo_x, box.yMin() - halo_y, box.xMax() + halo_x, box.yMax() + halo_y)
        intruders = [cell for cell, cell_box in cells if overlap_area(cell_box, keepout) > 0]
        check.report(f"keep-out {name}", not intruders,
                     f"{len(intruders)} cells within {halo_x / um:g} x {halo_y / um:g} um"
                     + (f", first {intruders[0]}" if intruders else ""))

        front = (box.xMin() - channel, box.yMin(), box.xMin(), box.yMax())
        inside = front[0] >= core.xMin()
        blocked = [other.getName() for other in macros
                   if other is not macro and overlap_area(corners(other.getBBox()), front) > 0]
        filled = sum(overlap_area(cell_box, front) for _, cell_box in cells)
        fill = filled / ((front[2] - front[0]) * (front[3] - front[1]))
        check.report(f"channel {name}", inside and not blocked and fill <= CHANNEL_FILL,
                     f"{CHANNEL_UM:g} um west of the pin face {'inside' if inside else 'outside'} the core, "
                     f"{len(blocked)} macros in it, cells fill {100 * fill:.0f}% (at most {100 * CHANNEL_FILL:.0f}%)")


def check_legal(check, block, um):
    core = block.getCoreArea()
    grid = block.getTech().getManufacturingGrid()
    macros = [inst for inst in block.getInsts() if inst.getMaster().isBlock()]
    outside = [macro.getName() for macro in macros
               if not (core.xMin() <= macro.getBBox().xMin() and macro.getBBox().xMax() <= core.xMax()
                       and core.yMin() <= macro.getBBox().yMin() and macro.getBBox().yMax() <= core.yMax())]
    off_grid = [macro.getName() for macro in macros
                if macro.getBBox().xMin() % grid or macro.getBBox().yMin() % grid]
    overlapping = [(a.getName(), b.getName()) for i, a in enumerate(macros) for b in macros[i + 1:]
                   if overlap_area(corners(a.getBBox()), corners(b.getBBox())) > 0]
    check.report("macro legality", not outside and not off_grid and not overlapping,
                 f"{len(outside)} outside the core, {len(off_grid)} off the {grid / um:g} um grid, "
                 f"{len(overlapping)} overlapping pairs")

    # every supply pin on a supply net
    unplaced = [inst.getName() for inst in block.getInsts() if not inst.isPlaced()]
    open_supply = [f"{inst.getName()}/{iterm.getMTerm().getName()}" for inst in block.getInsts()
                   for iterm in inst.getITerms()
                   if iterm.getSigType() in ("POWER", "GROUND")
                   and (iterm.getNet() is None or iterm.getNet().getSigType() != iterm.getSigType())]
    check.report("placed cells", not unplaced, f"{len(unplaced)} instances not placed"
                 + (f", first {unplaced[0]}" if unplaced else ""))
    check.report("supply pins", not open_supply, f"{len(open_supply)} supply pins off a supply net"
                 + (f", first {open_supply[0]}" if open_supply else ""))


def check_pins(check, block, um):
    die = block.getDieArea()
    rows = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().getName() == "fakeregfile_64x64"]
    span = (min(box.xMin() for box in rows), max(box.xMax() for box in rows)) if rows else (0, 0)
    wrong = []
    outside_span = []
    layers = set()
    count = 0
    return_bus = 0
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        expected = next((side for prefix, side in PIN_SIDES if name.startswith(prefix)), None)
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                count += 1
                layers.add(box.getTechLayer().getName())
                rect = box
                if expected is None or side_of(rect, die) != expected:
                    wrong.append(f"{name} on {side_of(rect, die)}")
                if name.startswith("lrb_"):
                    return_bus += 1
                    if not span[0] <= rect.xMin() <= rect.xMax() <= span[1]:
                        outside_span.append(name)
        if not bterm.getBPins():
            wrong.append(f"{name} unplaced")
    check.report("pin sides", count > 0 and not wrong,
                 f"{count} pin shapes, {len(wrong)} on the wrong side" + (f", first {wrong[0]}" if wrong else ""))
    check.report("return bus span", return_bus > 0 and not outside_span,
                 f"{return_bus} lrb pins, {len(outside_span)} outside x {span[0] / um:.1f} to {span[1] / um:.1f} um")
    check.report("pin layers", bool(layers) and layers <= set(SIGNAL_LAYERS),
                 f"pins on {', '.join(sorted(layers)) or 'no layer'}")


def check_layers(check, block, settings):
    low = settings.get("MIN_ROUTING_LAYER")
    high = settings.get("MAX_ROUTING_LAYER")
    wired = set()
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while decoder.next() != odb.dbWireDecoder.END_DECODE:
            wired.add(decoder.getLayer().getName())
    passed = low in SIGNAL_LAYERS and high == SIGNAL_LAYERS[-1] and wired <= set(SIGNAL_LAYERS)
    check.report("routing layers", passed,
                 f"signals on {low} to {high}, wires on {', '.join(sorted(wired)) or 'none yet'}")


# next SI pin or lockup latch, through buffers and inverters
def scan_load(net):
    pending = [net]
    visited = set()
    while pending:
        net = pending.pop()
        if net is None or net.getName() in visited:
            continue
        visited.add(net.getName())
        for iterm in net.getITerms():
            if not iterm.isInputSignal():
                continue
            master = iterm.getInst().getMaster().getName()
            pin = iterm.getMTerm().getName()
            if (pin == "SI" and master.startswith("SDF")) or (pin == "D" and master.startswith("DLL")):
                return iterm.getInst(), visited
            if re.match(r"(BUF|INV|HB)", master):
                pending.extend(out.getNet() for out in iterm.getInst().getITerms() if out.isOutputSignal())
    return None, visited


def reaches_port(nets, block, prefix):
    return any(bterm.getName().startswith(prefix)
               for name in nets for bterm in block.findNet(name).getBTerms())


def check_chains(check, block):
    ports_in = {bterm.getName(): bterm for bterm in block.getBTerms() if bterm.getName().startswith("scan_in[")}
    flops = {inst.getName() for inst in block.getInsts() if re.match(r"SDF[HL]", inst.getMaster().getName())}
    lengths = {}
    seen = set()
    broken = []
    for name, bterm in sorted(ports_in.items()):
        net = bterm.getNet()
        length = 0
        while True:
            inst, visited = scan_load(net)
            if inst is None:
                if not length or not reaches_port(visited, block, "scan_out["):
                    broken.append(name)
                break
            if inst.getMaster().getName().startswith("SDF"):
                if inst.getName() in seen:
                    broken.append(name)
                    break
                length += 1
                seen.add(inst.getName())
                net = inst.findITerm("QN").getNet()
            else:
                net = inst.findITerm("Q").getNet()
        if length:
            lengths[name] = length
    count = len(lengths)
    check.report("chain count", 0 < count <= MAX_CHAINS and not broken,
                 f"{count} chains (at most {MAX_CHAINS}), {len(broken)} broken or not ending on a scan_out port")
    if lengths:
        shortest, longest = min(lengths.values()), max(lengths.values())
        balance = (longest - shortest) / longest
        check.report("chain balance", balance <= CHAIN_BALANCE,
                     f"{shortest} to {longest} flops, spread {100 * balance:.1f}% (at most {100 * CHAIN_BALANCE:.0f}%)")
    plain = sum(1 for inst in block.getInsts() if re.match(r"DFF", inst.getMaster().getName()))
    check.report("full scan", bool(flops) and seen == flops and plain == 0,
                 f"{len(seen)} of {len(flops)} scan flops on a chain, {plain} flops without scan")


def main():
    parser = argparse.ArgumentParser(description="floorplan and scan targets on a placed database")
    parser.add_argument("--odb", required=True)
    parser.add_argument("--config", required=True)
    args = parser.parse_args()

    for path in (args.odb, args.config):
        if not os.path.isfile(path):
            sys.exit(f"FAILED: {path} does not exist")

    check = Checker()
    settings = read_settings(args.config)
    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    um = block.getDbUnitsPerMicron()

    for step in (lambda: check_outline(check, block, settings, um),
                 lambda: check_macros(check, block, settings, um),
                 lambda: check_legal(check, block, um),
                 lambda: check_pins(check, block, um),
                 lambda: check_layers(check, block, settings),
                 lambda: check_chains(check, block)):
        try:
            step()
        except Exception as error:
            check.report("check could not run", False, repr(error))

    print(f"{'FAILED' if check.failures else 'PASSED'}: {check.failures} failures")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
