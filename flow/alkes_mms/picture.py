# Picture of the placed or routed top
#
# Reads PICTURE_DB (by default 3_place.odb under RESULTS_DIR). With PICTURE_WIRES = 1 the
# signal wires are drawn too, lower layers (M2 to M4) lighter than upper ones (M5 to M7).

import os
import struct
import zlib

import odb
from openroad import Design, Tech

SCALE = 1.5  # pixels per um
COLOURS = {
    "background": (255, 255, 255),
    "die": (0, 0, 0),
    "slice": (190, 210, 235),
    "slice_edge": (60, 90, 140),
    "cell": (90, 90, 90),
    "clock": (220, 0, 0),
    "VDD": (230, 120, 120),
    "VSS": (120, 150, 230),
    "pin": (0, 140, 0),
    "wire_low": (215, 215, 215),
    "wire_high": (170, 200, 170),
}


class Canvas:
    def __init__(self, width_um, height_um):
        self.width = int(width_um * SCALE) + 1
        self.height = int(height_um * SCALE) + 1
        self.pixels = [bytearray(COLOURS["background"] * self.width) for _ in range(self.height)]

    def box(self, x0, y0, x1, y1, colour, fill=True):
        left, right = int(x0 * SCALE), int(x1 * SCALE)
        bottom, top = int(y0 * SCALE), int(y1 * SCALE)
        for y in range(max(bottom, 0), min(top, self.height - 1) + 1):
            row = self.pixels[self.height - 1 - y]
            for x in range(max(left, 0), min(right, self.width - 1) + 1):
                if fill or y in (bottom, top) or x in (left, right):
                    row[3 * x:3 * x + 3] = bytes(COLOURS[colour])

    def save(self, path):
        raw = b"".join(b"\x00" + bytes(row) for row in self.pixels)
        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))
        with open(path, "wb") as out:
            out.write(b"\x89PNG\r\n\x1a\n")
            out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
            out.write(chunk(b"IEND", b""))


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def main():
    tech = Tech()
    design = Design(tech)
    design.readDb(os.environ.get("PICTURE_DB") or os.path.join(os.environ["RESULTS_DIR"], "3_place.odb"))
    block = design.getBlock()
    die = block.getDieArea()
    canvas = Canvas(microns(block, die.xMax()), microns(block, die.yMax()))
    um = lambda value: microns(block, value)

    # Draw the M9 straps under the bumps
    for net_name in ("VDD", "VSS"):
        for swire in block.findNet(net_name).getSWires():
            for shape in swire.getWires():
                if not shape.isVia() and shape.getTechLayer().getName() == "M9":
                    canvas.box(um(shape.xMin()), um(shape.yMin()), um(shape.xMax()), um(shape.yMax()), net_name)

    # Draw the signal wires
    if os.environ.get("PICTURE_WIRES") == "1":
        path = odb.dbWirePath()
        path_shape = odb.dbWirePathShape()
        for net in block.getNets():
            wire = net.getWire()
            if net.isSpecial() or wire is None:
                continue
            paths = odb.dbWirePathItr()
            paths.begin(wire)
            while paths.getNextPath(path):
                while paths.getNextShape(path_shape):
                    shape = path_shape.shape
                    if shape.isVia():
                        continue
                    layer = shape.getTechLayer().getName()
                    colour = "wire_low" if layer in ("M1", "M2", "M3", "M4") else "wire_high"
                    canvas.box(um(shape.xMin()), um(shape.yMin()), um(shape.xMax()), um(shape.yMax()), colour)

    # Draw the slices, then the spine cells and clock roots
    for inst in block.getInsts():
        box = inst.getBBox()
        corners = (um(box.xMin()), um(box.yMin()), um(box.xMax()), um(box.yMax()))
        master = inst.getMaster()
        if master.getName() == "alkes_slice":
            canvas.box(*corners, "slice", fill=False)
            canvas.box(corners[0] + 1, corners[1] + 1, corners[2] - 1, corners[3] - 1, "slice_edge", fill=False)
        elif master.getName().startswith("AO22x2") or inst.getName().startswith("trunk_"):
            canvas.box(corners[0] - 1.5, corners[1] - 1.5, corners[2] + 1.5, corners[3] + 1.5, "clock")
        elif master.getType() not in ("CORE_WELLTAP", "CORE_SPACER"):
            canvas.box(*corners, "cell")

    # Draw the pins and the die outline
    for bterm in block.getBTerms():
        for bpin in bterm.getBPins():
            box = bpin.getBBox()
            canvas.box(um(box.xMin()) - 0.7, um(box.yMin()) - 0.7, um(box.xMax()) + 0.7, um(box.yMax()) + 0.7, "pin")
    canvas.box(0, 0, um(die.xMax()), um(die.yMax()), "die", fill=False)

    canvas.save(os.environ["PICTURE"])
    print(f"Picture written to {os.environ['PICTURE']}")


main()
