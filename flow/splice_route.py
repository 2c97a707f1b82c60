# wiring of a held route put back into the design's database
#
# Runs under `openroad -python`. SPLICE_DB_IN is the design's database as it
# was written for flow/held_route.py, whose result SPLICE_ROUTED holds the new
# wires of the nets in SPLICE_NETS (which have no wire in SPLICE_DB_IN) and
# of the nets in SPLICE_KEPT (which the router kept as they were and could
# route again). Each such net gets its wire copied op by op, in place of its
# old one; the copy is then decoded again and compared with its source op by
# op. Every other net is left as it is. Writes SPLICE_DB_OUT.
import os
import sys

import odb
from openroad import Design, Tech

env = os.environ
Dec = odb.dbWireDecoder


def fail(message):
    print(f"splice route: ERROR {message}")
    sys.exit(1)


def wire_ops(wire):
    """The wire's ops as tuples of names and numbers, junctions by their value."""
    ops = []
    decoder = Dec()
    decoder.begin(wire)
    while True:
        op = decoder.next()
        if op == Dec.END_DECODE:
            return ops
        entry = [op]
        if op in (Dec.PATH, Dec.SHORT, Dec.VWIRE):
            entry += [decoder.getLayer().getName(), str(decoder.getWireType())]
        if op in (Dec.JUNCTION, Dec.SHORT, Dec.VWIRE):
            entry.append(junction_of(wire, decoder.getJunctionValue()))
        if op == Dec.POINT:
            entry += list(decoder.getPoint())
        elif op == Dec.POINT_EXT:
            entry += list(decoder.getPoint_ext())
        elif op == Dec.VIA:
            entry.append(decoder.getVia().getName())
        elif op == Dec.TECH_VIA:
            entry.append(decoder.getTechVia().getName())
        elif op == Dec.RECT:
            entry += rect_of(wire, decoder.getJunctionId())
        elif op == Dec.ITERM:
            entry += [decoder.getITerm().getInst().getName(), decoder.getITerm().getMTerm().getName()]
        elif op == Dec.BTERM:
            entry.append(decoder.getBTerm().getName())
        elif op == Dec.RULE:
            rule = decoder.getRule()
            entry += [rule.getNonDefaultRule().getName(), rule.getLayer().getName()]
        ops.append(tuple(entry))


def rect_of(wire, index):
    """A patch's four offsets from the last point. The decoder's getRect has
    no Python binding; the encoder stores the offsets as the op's operand and
    the three entries after it."""
    return [wire.getData(index + k) for k in range(4)]


def junction_of(wire, index):
    """The point or via that a junction refers to, as coordinates."""
    return tuple(wire.getCoord(index))


tech = Tech()
design = Design(tech)
design.readDb(env["SPLICE_DB_IN"])
block = design.getBlock()
dst_tech = block.getTech()

source_db = odb.dbDatabase.create()
odb.read_db(source_db, env["SPLICE_ROUTED"])
source = source_db.getChip().getBlock()

with open(env["SPLICE_NETS"]) as file:
    names = file.read().split()
if not names:
    fail(f"{env['SPLICE_NETS']} lists no net")
with open(env["SPLICE_KEPT"]) as file:
    kept = file.read().split()

copied_vias = 0


def dst_layer(layer):
    found = dst_tech.findLayer(layer.getName())
    if found is None:
        fail(f"layer {layer.getName()} is not in the design's technology")
    return found


def dst_rule(rule, layer):
    ndr = rule.getNonDefaultRule()
    found = block.findNonDefaultRule(ndr.getName()) if ndr is not None else None
    layer_rule = found.getLayerRule(layer) if found is not None else None
    if layer_rule is None:
        fail(f"rule {ndr.getName() if ndr else '?'} on {layer.getName()} is not in the database")
    return layer_rule


def dst_via(via):
    global copied_vias
    found = block.findVia(via.getName())
    if found is None:
        found = odb.dbVia_copy(block, via)
        copied_vias += 1
    return found


for name in names + kept:
    src_net = source.findNet(name)
    net = block.findNet(name)
    if src_net is None or net is None:
        fail(f"net {name} is missing from {'the routed design' if src_net is None else 'the database'}")
    src_wire = src_net.getWire()
    if src_wire is None:
        fail(f"net {name} has no wire in the routed design")
    if net.getWire() is not None:
        if name in names:
            fail(f"net {name} already has a wire in the database")
        odb.dbWire_destroy(net.getWire())
    elif name not in names:
        fail(f"net {name}, kept by the router, has no wire in the database")
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    decoder = Dec()
    decoder.begin(src_wire)
    ids = {}
    while True:
        op = decoder.next()
        if op == Dec.END_DECODE:
            break
        if op in (Dec.PATH, Dec.JUNCTION, Dec.SHORT, Dec.VWIRE):
            layer = dst_layer(decoder.getLayer())
            kind = decoder.getWireType()
            junction = ids[decoder.getJunctionValue()] if op != Dec.PATH else None
            # a path under a non-default rule is followed by its RULE op
            rule = []
            if decoder.peek() == Dec.RULE:
                decoder.next()
                rule = [dst_rule(decoder.getRule(), layer)]
            if op == Dec.PATH:
                encoder.newPath(layer, kind, *rule)
            elif op == Dec.JUNCTION:
                encoder.newPath(junction, kind, *rule)
            elif op == Dec.SHORT:
                encoder.newPathShort(junction, layer, kind, *rule)
            else:
                encoder.newPathVirtualWire(junction, layer, kind, *rule)
        elif op == Dec.POINT:
            x, y = decoder.getPoint()
            ids[decoder.getJunctionId()] = encoder.addPoint(x, y)
        elif op == Dec.POINT_EXT:
            x, y, ext = decoder.getPoint_ext()
            ids[decoder.getJunctionId()] = encoder.addPoint(x, y, ext)
        elif op == Dec.VIA:
            ids[decoder.getJunctionId()] = encoder.addVia(dst_via(decoder.getVia()))
        elif op == Dec.TECH_VIA:
            via = dst_tech.findVia(decoder.getTechVia().getName())
            if via is None:
                fail(f"tech via {decoder.getTechVia().getName()} is not in the design's technology")
            ids[decoder.getJunctionId()] = encoder.addTechVia(via)
        elif op == Dec.RECT:
            encoder.addRect(*rect_of(src_wire, decoder.getJunctionId()))
        elif op == Dec.ITERM:
            iterm = decoder.getITerm()
            inst = block.findInst(iterm.getInst().getName())
            encoder.addITerm(inst.findITerm(iterm.getMTerm().getName()))
        elif op == Dec.BTERM:
            encoder.addBTerm(block.findBTerm(decoder.getBTerm().getName()))
        else:
            fail(f"net {name}: wire op {op} is not handled")
    encoder.end()
    if wire_ops(wire) != wire_ops(src_wire):
        fail(f"net {name}: the copied wire differs from its source")

# every signal net with two pins or more has a wire
bare = [net.getName() for net in block.getNets()
        if not net.isSpecial() and net.getWire() is None
        and len(net.getITerms()) + len(net.getBTerms()) >= 2]
if bare:
    fail(f"{len(bare)} nets have no wire: {bare[:10]}")
design.writeDb(env["SPLICE_DB_OUT"])
print(f"splice route: {len(names)} new wires and {len(kept)} kept ones copied, {copied_vias} vias copied,"
      f" wrote {env['SPLICE_DB_OUT']}")
