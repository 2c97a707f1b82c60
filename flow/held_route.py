# detailed route of a few nets, with every other wire held
#
# Runs under `openroad -python`. The routed design is read from a DEF with its
# guides, in a session of its own. It routes the nets listed in HOLD_NETS
# (nets with no wire). A signal net that keeps its wire and has a shape
# within HOLD_NEAR um of a guide of those nets stays as it is, so that the
# router checks it in full and may rip it up and route it again near its
# markers; every other one is made special, with its shapes as special
# wires, so that the router takes it as a fixed shape. The router checks
# special wires only for plain spacing: with every held net special, sign-off
# found 150 corner spacing and end-of-line markers between routed and held
# nets (sign-off run 14 of the top), where the router had reported 2. Time
# goes with the nets that stay: with all of them the first iteration took
# 46 minutes at the top, with none 15. The nets that stay are written to
# HOLD_NEAR_OUT, and the result goes back into the design's database by
# flow/splice_route.py.
#
# Environment: TECH_LEF, CELL_LEFS, HOLD_LEFS (further LEFs), HOLD_DEF,
# HOLD_GUIDES, HOLD_NETS, HOLD_NEAR, HOLD_NEAR_OUT, HOLD_LAYERS (a Tcl file
# that sets the routing layers), HOLD_DRC (marker report), HOLD_DB_OUT,
# DROUTE_END_ITER and HOLD_THREADS. The design made here does not take the
# thread count of openroad's -threads option (its router ran on one thread),
# so it is set again.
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

# the guides of the nets to route, widened by HOLD_NEAR, in buckets
near_dbu = round(float(env["HOLD_NEAR"]) * block.getDbUnitsPerMicron())
bucket = 10 * block.getDbUnitsPerMicron()
boxes = {}
guided = set()
with open(env["HOLD_GUIDES"]) as file:
    lines = iter(file.read().split("\n"))
for line in lines:
    name = line.strip()
    if not name:
        continue
    if next(lines).strip() != "(":
        fail(f"{env['HOLD_GUIDES']}: no '(' after net {name}")
    for entry in lines:
        if entry.strip() == ")":
            break
        words = entry.split()
        if len(words) != 5:
            fail(f"{env['HOLD_GUIDES']}: guide line '{entry}' of net {name} is not understood")
        if name not in to_route:
            continue
        guided.add(name)
        x0, y0, x1, y1 = (int(w) for w in words[:4])
        box = (x0 - near_dbu, y0 - near_dbu, x1 + near_dbu, y1 + near_dbu)
        for bx in range(box[0] // bucket, box[2] // bucket + 1):
            for by in range(box[1] // bucket, box[3] // bucket + 1):
                boxes.setdefault((bx, by), []).append(box)
if not guided:
    fail(f"{env['HOLD_GUIDES']} has no guide of a net to route")


def near(x0, y0, x1, y1):
    for bx in range(x0 // bucket, x1 // bucket + 1):
        for by in range(y0 // bucket, y1 // bucket + 1):
            for box in boxes.get((bx, by), ()):
                if x1 >= box[0] and x0 <= box[2] and y1 >= box[1] and y0 <= box[3]:
                    return True
    return False


# held nets far from the guides become special, their wires special wires of
# the same shapes; the others stay
held = 0
shapes = 0
kept = []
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
    paths = odb.dbWirePathItr()
    paths.begin(wire)
    path = odb.dbWirePath()
    item = odb.dbWirePathShape()
    found = []
    while paths.getNextPath(path):
        while paths.getNextShape(item):
            # the iterator reuses its shape and point, so their values are kept
            shape = item.shape
            box = (shape.xMin(), shape.yMin(), shape.xMax(), shape.yMax())
            if shape.isVia():
                via = shape.getTechVia()
                if via is None:
                    via = shape.getVia()
                found.append((box, via, (item.point.x(), item.point.y())))
            else:
                found.append((box, shape.getTechLayer(), None))
    if not found:
        fail(f"net {name} has a wire with no shape")
    if any(near(*box) for box, _, _ in found):
        kept.append(name)
        continue
    swire = odb.dbSWire_create(net, "ROUTED")
    for box, what, point in found:
        if point is not None:
            odb.dbSBox_create(swire, what, point[0], point[1], "NONE")
        else:
            odb.dbSBox_create(swire, what, *box, "NONE")
    odb.dbWire_destroy(wire)
    net.setSpecial()
    held += 1
    shapes += len(found)
missing = to_route - seen
if missing:
    fail(f"{len(missing)} nets to be routed are not in the design: {sorted(missing)[:10]}")
with open(env["HOLD_NEAR_OUT"], "w") as file:
    file.write("".join(f"{name}\n" for name in kept))
print(f"held route: {held} nets held as {shapes} special shapes, {len(kept)} nets within"
      f" {env['HOLD_NEAR']} um of a guide kept as they are, {len(to_route)} nets to route,"
      f" {len(to_route - guided)} of them without a guide ({time.time() - start:.0f} s)")

design.evalTclString(f"set_thread_count {int(env['HOLD_THREADS'])}")
design.evalTclString(f"read_guides {env['HOLD_GUIDES']}")
design.evalTclString(f"source {env['HOLD_LAYERS']}")
design.evalTclString(
    f"detailed_route -output_drc {env['HOLD_DRC']} -verbose 1 -droute_end_iter {env['DROUTE_END_ITER']}")

unrouted = [name for name in sorted(to_route) + kept if block.findNet(name).getWire() is None]
if unrouted:
    fail(f"{len(unrouted)} nets have no wire after the route: {unrouted[:10]}")
design.writeDb(env["HOLD_DB_OUT"])
print(f"held route: wrote {env['HOLD_DB_OUT']} ({time.time() - start:.0f} s)")
