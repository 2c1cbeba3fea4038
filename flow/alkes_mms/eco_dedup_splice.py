# Dedup window ECO wires of the routed nets

# Run by openroad -python. Copies the wires of the nets that the scratch routing session
# routed (eco_dedup_route.tcl), the nets it released from their held wires included, into
# the ECO's database, element by element, with layers and vias found by name, and writes
# the result.

import os
import sys

import odb

PREFIX = "eco dedup splice"
Decoder = odb.dbWireDecoder


def report(message):
    print(f"{PREFIX}: {message}", flush=True)


def read(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db


def copy_wire(source, target, tech, block):
    """Encode the source wire's paths, points, vias and patches into the target net."""
    decoder = Decoder()
    decoder.begin(source)
    encoder = odb.dbWireEncoder()
    encoder.begin(odb.dbWire_create(target))
    junctions = {}
    while True:
        opcode = decoder.next()
        if opcode == Decoder.END_DECODE:
            break
        if opcode == Decoder.PATH:
            encoder.newPath(tech.findLayer(decoder.getLayer().getName()), decoder.getWireType())
        elif opcode in (Decoder.JUNCTION, Decoder.SHORT, Decoder.VWIRE):
            start = junctions[decoder.getJunctionValue()]
            layer = tech.findLayer(decoder.getLayer().getName())
            if opcode == Decoder.JUNCTION:
                encoder.newPath(start, decoder.getWireType())
            elif opcode == Decoder.SHORT:
                encoder.newPathShort(start, layer, decoder.getWireType())
            else:
                encoder.newPathVirtualWire(start, layer, decoder.getWireType())
        elif opcode == Decoder.POINT:
            x, y = decoder.getPoint()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif opcode == Decoder.POINT_EXT:
            x, y, extension = decoder.getPoint_ext()
            junctions[decoder.getJunctionId()] = encoder.addPoint(x, y, extension)
        elif opcode == Decoder.TECH_VIA:
            via = tech.findVia(decoder.getTechVia().getName())
            if via is None:
                raise ValueError(f"no technology via {decoder.getTechVia().getName()}")
            junctions[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif opcode == Decoder.VIA:
            via = block.findVia(decoder.getVia().getName())
            if via is None:
                raise ValueError(f"no block via {decoder.getVia().getName()}")
            junctions[decoder.getJunctionId()] = encoder.addVia(via)
        elif opcode == Decoder.RECT:
            # The decoder's getRect takes its deltas by reference, which Python cannot
            # pass; they are the four data words from the rectangle's own.
            index = decoder.getJunctionId()
            encoder.addRect(*(source.getData(index + offset) for offset in range(4)))
        elif opcode in (Decoder.ITERM, Decoder.BTERM, Decoder.RULE):
            continue
        else:
            raise ValueError(f"wire element {opcode} is not handled")
    encoder.end()


def main():
    target_db = read(os.environ["DEDUP_SPLICE_DB"])
    routed_db = read(os.environ["DEDUP_ROUTE_DB"])
    block = target_db.getChip().getBlock()
    routed_block = routed_db.getChip().getBlock()
    tech = target_db.getTech()
    with open(os.environ["DEDUP_SPLICE_NETS"]) as handle:
        names = [line.strip() for line in handle if line.strip()]
    with open(os.environ["DEDUP_ROUTE_RELEASED"]) as handle:
        released = [line.strip() for line in handle if line.strip()]
    report(f"{len(names)} nets and {len(released)} released nets to take from {os.environ['DEDUP_ROUTE_DB']}")

    # The nets that the routing session released from their held wires lose the old ones
    for name in released:
        target = block.findNet(name)
        if target is None or target.getWire() is None:
            raise ValueError(f"released net {name} has no wire in the ECO's database")
        odb.dbWire_destroy(target.getWire())
    names += released

    copied = 0
    for name in names:
        target = block.findNet(name)
        source = routed_block.findNet(name)
        if target is None or source is None:
            raise ValueError(f"net {name} is missing from {'the routed' if target else 'the ECO'} database")
        if source.isSpecial():
            raise ValueError(f"net {name} was held, not routed")
        if target.getWire() is not None:
            raise ValueError(f"net {name} still has its old wire")
        pins = len(target.getITerms()) + len(target.getBTerms())
        if source.getWire() is None:
            if pins > 1:
                raise ValueError(f"net {name} of {pins} pins has no routed wire")
            continue
        copy_wire(source.getWire(), target, tech, block)
        if target.getWire().length() != source.getWire().length():
            raise ValueError(f"net {name}: {target.getWire().length()} wire elements copied of {source.getWire().length()}")
        copied += 1
    report(f"wires of {copied} nets copied")

    unrouted = [net.getName() for net in block.getNets()
                if not net.isSpecial() and net.getWire() is None and len(net.getITerms()) + len(net.getBTerms()) > 1]
    if unrouted:
        raise ValueError(f"{len(unrouted)} nets of several pins have no wire, first {unrouted[0]}")
    odb.write_db(target_db, os.environ["DEDUP_SPLICE_OUT"])
    report(f"every net of several pins is routed, written to {os.environ['DEDUP_SPLICE_OUT']}")
    return 0


if __name__ == "__main__":
    try:
        status = main()
    except (OSError, ValueError, KeyError) as error:
        report(f"FAIL, {error}")
        status = 1
    sys.exit(status)
