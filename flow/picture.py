import struct
import sys
import zlib

import odb

database = odb.dbDatabase.create()
odb.read_db(database, sys.argv[1])
block = database.getChip().getBlock()
scale = block.getDbUnitsPerMicron()

# pixel grid
pixel_um = 0.25
die = block.getDieArea()
width = int(die.dx() / scale / pixel_um) + 1
height = int(die.dy() / scale / pixel_um) + 1
image = [bytearray(b"\xff\xff\xff" * width) for _ in range(height)]

# unit colours
colours = {
    "u_commit_queue": (0x86, 0x8e, 0x96),
    "u_sequencer": (0xd9, 0x48, 0x0f),
    "u_ecc": (0xe6, 0x49, 0x80),
    "u_align": (0x7f, 0x3f, 0xbf),
    "u_window": (0x2f, 0x9e, 0x44),
    "u_line_store": (0x00, 0x99, 0xa8),
    "u_drain": (0x1c, 0x7e, 0xd6),
    "u_return_bus": (0xfc, 0xe0, 0x3c),
    "u_regs": (0xc9, 0x2a, 0x2a),
    "u_mbist": (0x5c, 0x94, 0x0d),
    "u_tap": (0x66, 0x28, 0x7a),
}
other = (0xce, 0xd4, 0xda)
macro = (0x34, 0x3a, 0x40)


def paint(box, colour):
    x0 = int((box.xMin() - die.xMin()) / scale / pixel_um)
    x1 = int((box.xMax() - die.xMin()) / scale / pixel_um)
    y0 = int((box.yMin() - die.yMin()) / scale / pixel_um)
    y1 = int((box.yMax() - die.yMin()) / scale / pixel_um)
    for y in range(max(y0, 0), min(y1 + 1, height)):
        row = image[height - 1 - y]
        for x in range(max(x0, 0), min(x1 + 1, width)):
            row[3 * x:3 * x + 3] = bytes(colour)


for instance in block.getInsts():
    master = instance.getMaster()
    if master.getType() in ("CORE_WELLTAP", "ENDCAP_PRE", "ENDCAP_POST") or master.isEndCap():
        continue
    name = instance.getName()
    if master.isBlock():
        colour = macro
    else:
        colour = next((value for key, value in colours.items() if name.startswith(key + ".")), other)
    paint(instance.getBBox(), colour)

# png
raw = b"".join(b"\x00" + bytes(row) for row in image)
chunks = [(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)), (b"IDAT", zlib.compress(raw, 9)), (b"IEND", b"")]
with open(sys.argv[2], "wb") as output:
    output.write(b"\x89PNG\r\n\x1a\n")
    for kind, data in chunks:
        output.write(struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff))
