# detailed route of a few nets, with every other wire held
#
# Runs under `openroad -python`, in two steps, each a session of its own
# (HOLD_STEP). The routed design is read from a DEF with its guides. It
# routes the nets listed in HOLD_NETS (nets with no wire). A signal net that
# keeps its wire and has a shape within HOLD_NEAR um of a guide of those nets
# stays as it is, so that the router checks it in full and may rip it up and
# route it again near its markers; every other one is held with its wiring
# made FIXED, which the router checks by every rule but never rips up.
# Special wires, which held them before, are checked only for plain spacing:
# the route check then found 43 corner spacing and end-of-line markers
# between kept nets that the router had routed again and held ones. Time
# goes with the nets that stay: with all of them the first iteration took 46
# minutes at the top, with none 15.
#
# Step "access" reads the DEF, writes the nets that stay to HOLD_NEAR_OUT,
# a copy of the DEF with the held nets' wiring FIXED to HOLD_DEF_FIXED, and
# the design read from that copy to HOLD_DB_MID. Step "route"
# reads HOLD_DB_MID, computes the pin access points and checks that every
# cell pin of a net to route or kept has a preferred one and every port an
# access point (block pins get access points but no preferred one, and are
# not checked here: the router's own count of block pins without access
# points is in its log), so that a pin the router could not reach stops the
# stage before the route with every such pin named; it then routes with
# those access points (detailed_route -no_pin_access). Should the router
# stop on a pin of a kept net (DRT-1231, "does not have access point"), the
# route step takes that net's wire off, so that it is routed from its guide
# like the nets to route, writes HOLD_DB_MID again and exits with status 3,
# and the caller runs the step again, a bounded number of times. Any other
# error of the router, or that one on a pin of a net to route, stops the
# stage. The result goes back into the design's database by
# flow/splice_route.py.
#
# Environment: HOLD_STEP (access or route); TECH_LEF, CELL_LEFS, HOLD_LEFS
# (further LEFs), HOLD_DEF, HOLD_GUIDES, HOLD_NETS, HOLD_NEAR, HOLD_NEAR_OUT,
# HOLD_DEF_FIXED,
# HOLD_LAYERS (a Tcl file that sets the routing layers), HOLD_DB_MID,
# HOLD_DRC (marker report), HOLD_DB_OUT, DROUTE_END_ITER and HOLD_THREADS.
# The design made here does not take the thread count of openroad's -threads
# option (its router ran on one thread), so it is set again.
import os
import re
import sys
import time

import odb
from openroad import Design, Tech

env = os.environ


def fail(message):
    print(f"held route: ERROR {message}")
    sys.exit(1)


def tcl_error(design, command):
    """Runs a Tcl command in the design's session; returns its error or None."""
    design.evalTclString(f"set held_route_failed [catch {{{command}}} held_route_message]")
    if design.evalTclString("set held_route_failed") != "0":
        return design.evalTclString("set held_route_message")
    return None


def tcl(design, command):
    """Runs a Tcl command in the design's session; an error stops the step."""
    error = tcl_error(design, command)
    if error is not None:
        fail(f"'{command}' failed: {error}")


def check_access(block, names):
    """Every pin of the named nets, but those of blocks, has a preferred access point."""
    no_access = []
    pins = 0
    for name in names:
        net = block.findNet(name)
        if net is None:
            fail(f"net {name} is not in the design")
        for iterm in net.getITerms():
            # the router gives block pins access points but no preferred one
            if iterm.getInst().getMaster().isBlock():
                continue
            pins += 1
            if not iterm.getPrefAccessPoints():
                no_access.append(f"{iterm.getInst().getName()}/{iterm.getMTerm().getName()}")
        for bterm in net.getBTerms():
            pins += 1
            if sum(len(bpin.getAccessPoints()) for bpin in bterm.getBPins()) == 0:
                no_access.append(f"PIN/{bterm.getName()}")
    if no_access:
        fail(f"{len(no_access)} of {pins} cell pins and ports of the nets to route or kept have"
             f" no preferred access point: {no_access[:10]}")
    return pins


start = time.time()
step = env.get("HOLD_STEP", "")
if step not in ("access", "route"):
    fail(f"HOLD_STEP is '{step}', not access or route")

with open(env["HOLD_NETS"]) as file:
    to_route = set(file.read().split())
if not to_route:
    fail(f"{env['HOLD_NETS']} lists no net")

if step == "route":
    tech = Tech()
    design = Design(tech)
    design.readDb(env["HOLD_DB_MID"])
    block = design.getBlock()
    if block is None:
        fail(f"no block read from {env['HOLD_DB_MID']}")
    with open(env["HOLD_NEAR_OUT"]) as file:
        kept = file.read().split()
    tcl(design, f"set_thread_count {int(env['HOLD_THREADS'])}")
    tcl(design, f"read_guides {env['HOLD_GUIDES']}")
    tcl(design, f"source {env['HOLD_LAYERS']}")
    tcl(design, "pin_access")
    pins = check_access(block, sorted(to_route) + kept)
    print(f"held route: every one of {pins} cell pins and ports of the nets to route or kept has a"
          f" preferred access point ({time.time() - start:.0f} s)")
    # the router's messages are kept, so that its error names the pin
    route = (f"detailed_route -no_pin_access -output_drc {env['HOLD_DRC']} -verbose 1"
             f" -droute_end_iter {env['DROUTE_END_ITER']}")
    design.evalTclString("utl::teeStringBegin")
    error = tcl_error(design, route)
    log = design.evalTclString("utl::teeStringEnd")
    if error is not None:
        found = re.findall(r"\[ERROR DRT-1231\] Pin (\S+) does not have access point", log)
        if error != "DRT-1231" or not found:
            fail(f"the router stopped: {error}")
        pin = found[-1]
        owner, _, term = pin.rpartition("/")
        if owner == "PIN":
            port = block.findBTerm(term)
            net = port.getNet() if port is not None else None
        else:
            inst = block.findInst(owner)
            iterm = inst.findITerm(term) if inst is not None else None
            net = iterm.getNet() if iterm is not None else None
        if net is None:
            fail(f"the router stopped on pin {pin}, which is on no net of the design")
        if net.getName() not in kept or net.getWire() is None:
            fail(f"the router stopped on pin {pin} of net {net.getName()}, which is not a kept net"
                 f" with a wire")
        odb.dbWire_destroy(net.getWire())
        design.writeDb(env["HOLD_DB_MID"])
        print(f"held route: the router stopped on pin {pin} (DRT-1231); kept net {net.getName()}"
              f" loses its wire and is routed from its guide in the next try")
        sys.exit(3)
    unrouted = []
    for name in sorted(to_route) + kept:
        net = block.findNet(name)
        if net is None:
            fail(f"net {name} is not in {env['HOLD_DB_MID']}")
        if net.getWire() is None:
            unrouted.append(name)
    if unrouted:
        fail(f"{len(unrouted)} nets have no wire after the route: {unrouted[:10]}")
    design.writeDb(env["HOLD_DB_OUT"])
    print(f"held route: wrote {env['HOLD_DB_OUT']} ({time.time() - start:.0f} s)")
    sys.exit(0)

tech = Tech()
for lef in [env["TECH_LEF"], *env["CELL_LEFS"].split(), *env.get("HOLD_LEFS", "").split()]:
    tech.readLef(lef)
design = Design(tech)
design.readDef(env["HOLD_DEF"])
block = design.getBlock()
if block is None:
    fail(f"no block read from {env['HOLD_DEF']}")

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


# nets near the guides are kept, the rest held
kept = []
held_nets = []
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
    held_nets.append(name)
missing = to_route - seen
if missing:
    fail(f"{len(missing)} nets to be routed are not in the design: {sorted(missing)[:10]}")

with open(env["HOLD_NEAR_OUT"], "w") as file:
    file.write("".join(f"{name}\n" for name in kept))

# The held nets' wiring becomes FIXED in a copy of the DEF: the router then
# checks them by every rule but never rips them up.
held = set(held_nets)
fixed = 0
in_nets = False
name = None
with open(env["HOLD_DEF"]) as source, open(env["HOLD_DEF_FIXED"], "w") as copy:
    for line in source:
        if line.startswith("NETS "):
            in_nets = True
        elif line.startswith("END NETS"):
            in_nets = False
        elif in_nets:
            match = re.match(r"\s*- (\S+)", line)
            if match:
                name = match.group(1)
            elif name in held and re.match(r"\s*\+ ROUTED ", line):
                line = line.replace("+ ROUTED ", "+ FIXED ", 1)
                fixed += 1
        copy.write(line)
if fixed != len(held):
    fail(f"{fixed} wiring statements made FIXED for {len(held)} held nets")

odb.dbChip.destroy(block.getChip())
design.readDef(env["HOLD_DEF_FIXED"])
block = design.getBlock()
for net in block.getNets():
    if net.isSpecial() or net.getWire() is None:
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    decoder.next()
    is_fixed = decoder.getWireType() == "FIXED"
    if is_fixed != (net.getName() in held):
        fail(f"net {net.getName()} has wiring {decoder.getWireType()} after the FIXED copy was read")
print(f"held route: {len(held)} nets held with FIXED wiring, {len(kept)} nets within"
      f" {env['HOLD_NEAR']} um of a guide kept as they are, {len(to_route)} nets to route,"
      f" {len(to_route - guided)} of them without a guide ({time.time() - start:.0f} s)")
design.writeDb(env["HOLD_DB_MID"])
print(f"held route: wrote {env['HOLD_DB_MID']} ({time.time() - start:.0f} s)")
