# detailed route of a few nets, with every other wire held
#
# Runs under `openroad -python`. The routed design is read from a DEF with its
# guides, in a session of its own. Every signal net that keeps its wire is
# made special, with its shapes as special wires, so that the detailed router
# takes it as a fixed shape and routes only the nets listed in HOLD_NETS
# (nets with no wire). A detailed route on the routed database itself rips
# and reroutes nets near its markers from its fourth iteration on, and once
# stopped on its connectivity check (DRT-0206) on such a net. The result goes
# back into the design's database by flow/splice_route.py.
#
# Environment: TECH_LEF, CELL_LEFS, HOLD_LEFS (further LEFs), HOLD_DEF,
# HOLD_GUIDES, HOLD_NETS, HOLD_LAYERS (a Tcl file that sets the routing
# layers), HOLD_DRC (marker report), HOLD_DB_OUT, DROUTE_END_ITER and
# HOLD_THREADS. The design made here does not take the thread count of
# openroad's -threads option (its router ran on one thread), so it is set
# again.
import os
import sys
import time

import odb
from openroad import Design, Tech

env = os.environ


def fail(message):
    print(f"held route: ERROR {message}")
    sys.exit(1)


start = time.time()
tech = Tech()
for lef in [env["TECH_LEF"], *env["CELL_LEFS"].split(), *env.get("HOLD_LEFS", "").split()]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(env["HOLD_DEF"])
block = design.getBlock()
if block is None:
    fail(f"no block read from {env['HOLD_DEF']}")

with open(env["HOLD_NETS"]) as file:
    to_route = set(file.read().split())
if not to_route:
    fail(f"{env['HOLD_NETS']} lists no net")

# held nets become special, their wires special wires of the same shapes
held = 0
shapes = 0
seen = set()
for net in block.getNets():
    name = net.getName()
    if name in to_route:
        seen.add(name)
        if net.isSpecial():
            fail(f"net {name} to be routed is special")
        if net.getWire() is not None:
            fail(f"net {name} to be routed has a wire")
        continue
    if net.isSpecial():
        continue
    wire = net.getWire()
    if wire is None:
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    count = 0
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            shape = item.shape
            if shape.isVia():
                point = item.point
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                odb.dbSBox_create(swire, via, point.x(), point.y(), "NONE")
            else:
                odb.dbSBox_create(swire, shape.getTechLayer(), shape.xMin(), shape.yMin(),
                                  shape.xMax(), shape.yMax(), "NONE")
            count += 1
    if count == 0:
        fail(f"net {name} has a wire with no shape")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
    shapes += count
missing = to_route - seen
if missing:
    fail(f"{len(missing)} nets to be routed are not in the design: {sorted(missing)[:10]}")
print(f"held route: {held} nets held as {shapes} special shapes, {len(to_route)} nets to route"
      f" ({time.time() - start:.0f} s)")

design.evalTclString(f"set_thread_count {int(env['HOLD_THREADS'])}")
design.evalTclString(f"read_guides {env['HOLD_GUIDES']}")
design.evalTclString(f"source {env['HOLD_LAYERS']}")
design.evalTclString(
    f"detailed_route -output_drc {env['HOLD_DRC']} -verbose 1 -droute_end_iter {env['DROUTE_END_ITER']}")

unrouted = [name for name in sorted(to_route) if block.findNet(name).getWire() is None]
if unrouted:
    fail(f"{len(unrouted)} nets have no wire after the route: {unrouted[:10]}")
design.writeDb(env["HOLD_DB_OUT"])
print(f"held route: wrote {env['HOLD_DB_OUT']} ({time.time() - start:.0f} s)")
