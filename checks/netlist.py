import re

KINDS = (("SDFH", "rise"), ("SDFL", "fall"), ("DLL", "latch"), ("DHL", "latch_high"),
         ("BUF", "buffer"), ("HB", "buffer"), ("INV", "inverter"), ("DFF", "plain_flop"),
         ("ICG", "gate"))


def plain(name):
    return name.replace("\\", "").strip()


def cell_kind(cell):
    for prefix, kind in KINDS:
        if cell.startswith(prefix):
            return kind
    return "other"


# flat structural Verilog as OpenROAD writes it: {instance: (cell, {pin: net})}, {port: (direction, msb, lsb)}
def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", path.read_text())
    body = text[text.index(";", text.index("module")) + 1:text.rindex("endmodule")]
    instances = {}
    ports = {}
    for statement in body.split(";"):
        statement = statement.strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]
        if keyword in ("input", "output"):
            match = re.match(r"(input|output)\s+(\[(\d+):(\d+)\]\s*)?(\S+)", statement)
            ports[match.group(5)] = (match.group(1), match.group(3), match.group(4))
            continue
        if keyword == "wire":
            continue
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
        if keyword == "assign" or not match:
            raise ValueError(f"cannot read netlist statement: {statement[:80]}")
        cell, name, connections = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s)|[^()]*?)\s*\)", connections):
            pins[pin] = plain(net)
        instances[plain(name)] = (cell, pins)
    return instances, ports
