#!/usr/bin/env python3

import math
import os
import re
import sys


def read_package():
    path = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "crx_pkg.sv")
    with open(path) as handle:
        text = handle.read()
    values = {}
    for name in ("NUM_TAPS", "NUM_SLICES", "TAP_FLUSH_EDGES", "PHASE_FLUSH_EDGES", "NUM_REGS"):
        found = re.search(r"localparam\s+int\s+%s\s*=\s*(\d+|\d*'h[0-9a-fA-F]+)\s*;" % name, text)
        if not found:
            raise RuntimeError("crx_pkg.sv gives no value for %s" % name)
        literal = found.group(1)
        values[name] = int(literal.split("'h")[1], 16) if "'h" in literal else int(literal)
    return values


PACKAGE = read_package()
NUM_TAPS = PACKAGE["NUM_TAPS"]
NUM_SLICES = PACKAGE["NUM_SLICES"]
TAP_FLUSH_EDGES = PACKAGE["TAP_FLUSH_EDGES"]
PHASE_FLUSH_EDGES = PACKAGE["PHASE_FLUSH_EDGES"]
NUM_REGS = PACKAGE["NUM_REGS"]
NUM_COEFS = 8 * NUM_TAPS
SYMBOLS = 16

# cos and sin of 2*pi*a/256, scaled by 127
COS_TABLE = (
     127,  127,  127,  127,  126,  126,  126,  125,  125,  124,  123,  122,  122,  121,  120,  118,
     117,  116,  115,  113,  112,  111,  109,  107,  106,  104,  102,  100,   98,   96,   94,   92,
      90,   88,   85,   83,   81,   78,   76,   73,   71,   68,   65,   63,   60,   57,   54,   51,
      49,   46,   43,   40,   37,   34,   31,   28,   25,   22,   19,   16,   12,    9,    6,    3,
       0,   -3,   -6,   -9,  -12,  -16,  -19,  -22,  -25,  -28,  -31,  -34,  -37,  -40,  -43,  -46,
     -49,  -51,  -54,  -57,  -60,  -63,  -65,  -68,  -71,  -73,  -76,  -78,  -81,  -83,  -85,  -88,
     -90,  -92,  -94,  -96,  -98, -100, -102, -104, -106, -107, -109, -111, -112, -113, -115, -116,
    -117, -118, -120, -121, -122, -122, -123, -124, -125, -125, -126, -126, -126, -127, -127, -127,
    -127, -127, -127, -127, -126, -126, -126, -125, -125, -124, -123, -122, -122, -121, -120, -118,
    -117, -116, -115, -113, -112, -111, -109, -107, -106, -104, -102, -100,  -98,  -96,  -94,  -92,
     -90,  -88,  -85,  -83,  -81,  -78,  -76,  -73,  -71,  -68,  -65,  -63,  -60,  -57,  -54,  -51,
     -49,  -46,  -43,  -40,  -37,  -34,  -31,  -28,  -25,  -22,  -19,  -16,  -12,   -9,   -6,   -3,
       0,    3,    6,    9,   12,   16,   19,   22,   25,   28,   31,   34,   37,   40,   43,   46,
      49,   51,   54,   57,   60,   63,   65,   68,   71,   73,   76,   78,   81,   83,   85,   88,
      90,   92,   94,   96,   98,  100,  102,  104,  106,  107,  109,  111,  112,  113,  115,  116,
     117,  118,  120,  121,  122,  122,  123,  124,  125,  125,  126,  126,  126,  127,  127,  127,
)

SIN_TABLE = (
       0,    3,    6,    9,   12,   16,   19,   22,   25,   28,   31,   34,   37,   40,   43,   46,
      49,   51,   54,   57,   60,   63,   65,   68,   71,   73,   76,   78,   81,   83,   85,   88,
      90,   92,   94,   96,   98,  100,  102,  104,  106,  107,  109,  111,  112,  113,  115,  116,
     117,  118,  120,  121,  122,  122,  123,  124,  125,  125,  126,  126,  126,  127,  127,  127,
     127,  127,  127,  127,  126,  126,  126,  125,  125,  124,  123,  122,  122,  121,  120,  118,
     117,  116,  115,  113,  112,  111,  109,  107,  106,  104,  102,  100,   98,   96,   94,   92,
      90,   88,   85,   83,   81,   78,   76,   73,   71,   68,   65,   63,   60,   57,   54,   51,
      49,   46,   43,   40,   37,   34,   31,   28,   25,   22,   19,   16,   12,    9,    6,    3,
       0,   -3,   -6,   -9,  -12,  -16,  -19,  -22,  -25,  -28,  -31,  -34,  -37,  -40,  -43,  -46,
     -49,  -51,  -54,  -57,  -60,  -63,  -65,  -68,  -71,  -73,  -76,  -78,  -81,  -83,  -85,  -88,
     -90,  -92,  -94,  -96,  -98, -100, -102, -104, -106, -107, -109, -111, -112, -113, -115, -116,
    -117, -118, -120, -121, -122, -122, -123, -124, -125, -125, -126, -126, -126, -127, -127, -127,
    -127, -127, -127, -127, -126, -126, -126, -125, -125, -124, -123, -122, -122, -121, -120, -118,
    -117, -116, -115, -113, -112, -111, -109, -107, -106, -104, -102, -100,  -98,  -96,  -94,  -92,
     -90,  -88,  -85,  -83,  -81,  -78,  -76,  -73,  -71,  -68,  -65,  -63,  -60,  -57,  -54,  -51,
     -49,  -46,  -43,  -40,  -37,  -34,  -31,  -28,  -25,  -22,  -19,  -16,  -12,   -9,   -6,   -3,
)


def round_away(value):
    magnitude = int(math.floor(abs(value) + 0.5))
    return magnitude if value >= 0 else -magnitude


assert len(COS_TABLE) == 256 and len(SIN_TABLE) == 256
assert all(COS_TABLE[a] == round_away(127 * math.cos(2 * math.pi * a / 256)) for a in range(256))
assert all(SIN_TABLE[a] == round_away(127 * math.sin(2 * math.pi * a / 256)) for a in range(256))

# register map
CONTROL = 0x00
STEP = 0x01
REF_AMP = 0x02
ERR_THRESH = 0x03
LOOP_GAIN = 0x04
LOCK_THRESH = 0x05
LOCK_WINDOW = 0x06
SNAP_INTERVAL = 0x07
TAP_LOAD = 0x08
STATUS = 0x09
PHASE = 0x0A
TAP_BASE = 0x10
LAST_REG = NUM_REGS - 1

REGISTER_NAMES = {
    "CONTROL": CONTROL, "STEP": STEP, "REF_AMP": REF_AMP, "ERR_THRESH": ERR_THRESH,
    "LOOP_GAIN": LOOP_GAIN, "LOCK_THRESH": LOCK_THRESH, "LOCK_WINDOW": LOCK_WINDOW,
    "SNAP_INTERVAL": SNAP_INTERVAL, "TAP_LOAD": TAP_LOAD, "STATUS": STATUS, "PHASE": PHASE,
}
REGISTER_NAMES.update({"TAP%d" % i: TAP_BASE + i for i in range(NUM_REGS - TAP_BASE)})

WRITE_MASKS = {
    CONTROL: 0x37, STEP: 0xF, REF_AMP: 0x1FF, ERR_THRESH: 0x1FF, LOOP_GAIN: 0xF0F,
    LOCK_THRESH: 0xFFFF, LOCK_WINDOW: 0xFFFF, SNAP_INTERVAL: 0xF,
}
WRITE_MASKS.update({address: 0x3FFFF for address in range(TAP_BASE, NUM_REGS)})

# opcodes and status codes
OP_WRITE = 1
OP_READ = 2
OP_SNAP_READ = 3
OP_SNAP_RESTORE = 4
OP_RESUME = 5

ST_OK = 0
ST_UNKNOWN = 1
ST_RANGE = 2
ST_MALFORMED = 3


def sat(value, bits):
    high = (1 << (bits - 1)) - 1
    low = -(1 << (bits - 1))
    return high if value > high else low if value < low else value


def rnd(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def coef_index(filter_number, tap, part):
    return 2 * NUM_TAPS * filter_number + 2 * tap + part


def identity_coefs():
    coefs = [0] * NUM_COEFS
    coefs[coef_index(0, 0, 0)] = 65536
    coefs[coef_index(3, 0, 0)] = 65536
    return coefs


def reset_registers():
    regs = [0] * NUM_REGS
    regs[STEP] = 8
    regs[REF_AMP] = 64
    regs[ERR_THRESH] = 32
    regs[LOOP_GAIN] = 0x0A04
    regs[LOCK_THRESH] = 64
    regs[LOCK_WINDOW] = 256
    regs[SNAP_INTERVAL] = 8
    for index, value in enumerate(identity_coefs()):
        regs[TAP_BASE + index] = value & 0x3FFFF
    return regs


def decode_word(data):
    symbols = []
    for s in range(SYMBOLS):
        field = data >> (24 * s)
        symbols.append(tuple(signed(field >> (6 * c), 6) for c in range(4)))
    return symbols


def encode_word(symbols):
    data = 0
    for s, samples in enumerate(symbols):
        for c, value in enumerate(samples):
            if not -32 <= value <= 31:
                raise ValueError("sample %d is outside the 6-bit range" % value)
            data |= (value & 0x3F) << (24 * s + 6 * c)
    return data


ZERO_SYMBOL = (0, 0, 0, 0)
ZERO_WORD = [ZERO_SYMBOL] * SYMBOLS
ZERO_PAIRS = [(0, 0)] * NUM_TAPS
UNIT_PHASOR = (COS_TABLE[0], SIN_TABLE[0])


class Slice:

    def __init__(self, regs):
        local = [ZERO_SYMBOL] * (NUM_TAPS + 1)
        outputs = [[(0, 0)] * 2] * 2

        # clk_core pipeline, one tuple a register stage
        self.slice_input = (0, 0, local)
        self.products = (0, 0, local, [[[(0, 0)] * (2 * NUM_TAPS)] * 2] * 2)
        self.adder_tree = (0, 0, local, outputs)
        self.z = (0, 0, local, outputs)
        self.derotation = (0, 0, local, [[(0, 0, 0, 0)] * 2] * 2) + UNIT_PHASOR
        self.y = (0, 0, local, outputs) + UNIT_PHASOR
        self.decision = (0, 0, local, 0, outputs, 0, 0) + UNIT_PHASOR
        self.stat_word = (0, 0, 0)
        self.stat_previous = (0, 0, 0)
        self.selected = (0, 0, (0, 0), (0, 0)) + UNIT_PHASOR + (ZERO_PAIRS, ZERO_PAIRS)
        self.rotation = (0, 0, (0, 0, 0, 0), (0, 0, 0, 0), ZERO_PAIRS, ZERO_PAIRS)
        self.error_reg = (0, 0, (0, 0), (0, 0), ZERO_PAIRS, ZERO_PAIRS)
        self.gradient_products = (0, [0] * NUM_COEFS)

        # clk_div2 registers
        self.config = self.config_inputs(regs)
        self.accumulator = [0] * NUM_COEFS
        self.grad = [0] * NUM_COEFS
        self.grad_valid = 0
        self.primed = 0
        self.stat_out = (0, 0, 0)
        self.tap_shadow = [c >> 8 for c in identity_coefs()]
        self.phasor_shadow = UNIT_PHASOR

        # taps and phasor in use
        self.taps = list(self.tap_shadow)
        self.phasor = UNIT_PHASOR

    @staticmethod
    def config_inputs(regs):
        control = regs[CONTROL]
        return (control & 1, (control >> 2) & 1, (control >> 4) & 3, regs[REF_AMP], regs[ERR_THRESH])

    def gradient_valid_out(self):
        return self.grad_valid & self.config[0]

    def next_state(self, local_inputs, input_valid, input_tag, engine_taps, phasor_reg, regs, div2):
        adapt, interval_two, rule, ref_amp, threshold = self.config
        taps_per_filter = NUM_TAPS
        new = {"slice_input": (input_valid, input_tag, local_inputs)}

        # products
        valid, tag, local = self.slice_input
        taps = self.taps
        products = []
        for j in range(2):
            n = j + taps_per_filter - 1
            per_output = []
            for o in range(2):
                terms = []
                for pol in range(2):
                    base = 2 * taps_per_filter * (2 * o + pol)
                    for t in range(taps_per_filter):
                        cr = taps[base + 2 * t]
                        ci = taps[base + 2 * t + 1]
                        vr = local[n - t][2 * pol]
                        vi = local[n - t][2 * pol + 1]
                        terms.append((cr * vr - ci * vi, cr * vi + ci * vr))
                per_output.append(terms)
            products.append(per_output)
        new["products"] = (valid, tag, local, products)

        # adder tree
        valid, tag, local, products = self.products
        sums = [[(sum(p[0] for p in terms), sum(p[1] for p in terms)) for terms in per_output]
                for per_output in products]
        new["adder_tree"] = (valid, tag, local, sums)

        # rounded output
        valid, tag, local, sums = self.adder_tree
        zs = [[(sat(rnd(re, 6), 10), sat(rnd(im, 6), 10)) for re, im in per_output] for per_output in sums]
        new["z"] = (valid, tag, local, zs)

        # derotation
        valid, tag, local, zs = self.z
        cos, sin = self.phasor
        parts = [[(zi * cos, zq * sin, zq * cos, zi * sin) for zi, zq in per_output] for per_output in zs]
        new["derotation"] = (valid, tag, local, parts, cos, sin)

        valid, tag, local, parts, cos, sin = self.derotation
        ys = [[(sat(rnd(p[0] + p[1], 7), 10), sat(rnd(p[2] - p[3], 7), 10)) for p in per_output]
              for per_output in parts]
        new["y"] = (valid, tag, local, ys, cos, sin)

        # decision, raw error and pd
        valid, tag, local, ys, cos, sin = self.y
        bits = 0
        errors = []
        pd_sum = 0
        flagged = 0
        for j in range(2):
            per_output = []
            flag = 0
            for o in range(2):
                yi, yq = ys[j][o]
                di = -1 if yi < 0 else 1
                dq = -1 if yq < 0 else 1
                bits |= ((yi < 0) | (yq < 0) << 1) << (4 * j + 2 * o)
                ei = ref_amp * di - yi
                eq = ref_amp * dq - yq
                per_output.append((ei, eq))
                pd_sum += di * yq - dq * yi
                if abs(ei) > threshold or abs(eq) > threshold:
                    flag = 1
            errors.append(per_output)
            flagged += flag
        new["decision"] = (valid, tag, local, bits, errors, pd_sum, flagged, cos, sin)

        # per-word statistics
        valid, tag, local, bits, errors, pd_sum, flagged, cos, sin = self.decision
        new["stat_word"] = (pd_sum, flagged, 1) if valid else (0, 0, 0)
        new["stat_previous"] = self.stat_word

        # selected symbol, held through the word of the other parity
        if (tag & 1) == (rule >> 1):
            j = rule & 1
            n = j + taps_per_filter - 1
            xs = [(local[n - t][0], local[n - t][1]) for t in range(taps_per_filter)]
            ys_in = [(local[n - t][2], local[n - t][3]) for t in range(taps_per_filter)]
            new["selected"] = (valid, tag, errors[j][0], errors[j][1], cos, sin, xs, ys_in)

        # error rotation
        valid, tag, ex, ey, cos, sin, xs, ys_in = self.selected
        new["rotation"] = (valid, tag,
                           (ex[0] * cos, ex[1] * sin, ex[1] * cos, ex[0] * sin),
                           (ey[0] * cos, ey[1] * sin, ey[1] * cos, ey[0] * sin),
                           xs, ys_in)

        valid, tag, rx, ry, xs, ys_in = self.rotation
        new["error_reg"] = (valid, tag,
                            (sat(rnd(rx[0] - rx[1], 7), 10), sat(rnd(rx[2] + rx[3], 7), 10)),
                            (sat(rnd(ry[0] - ry[1], 7), 10), sat(rnd(ry[2] + ry[3], 7), 10)),
                            xs, ys_in)

        # gradient products
        valid, tag, ex, ey, xs, ys_in = self.error_reg
        components = [0] * NUM_COEFS
        if valid:
            for filter_number in range(4):
                ai, aq = ex if filter_number < 2 else ey
                samples = xs if filter_number % 2 == 0 else ys_in
                for t in range(taps_per_filter):
                    vi, vq = samples[t]
                    index = coef_index(filter_number, t, 0)
                    components[index] = ai * vi + aq * vq
                    components[index + 1] = aq * vi - ai * vq
        new["gradient_products"] = (tag, components)

        new["taps"] = self.tap_shadow
        new["phasor"] = self.phasor_shadow
        if not div2:
            return new

        new["config"] = self.config_inputs(regs)
        new["tap_shadow"] = engine_taps
        new["phasor_shadow"] = phasor_reg

        # accumulator behind its clock gate
        tag, components = self.gradient_products
        if not adapt:
            new["primed"] = 0
            new["grad_valid"] = 0
        elif not self.primed:
            new["accumulator"] = [0] * NUM_COEFS
            new["grad_valid"] = 0
            new["primed"] = 1
        elif not interval_two or tag & 2:
            new["grad"] = [sat(rnd(a + p, 5), 12) for a, p in zip(self.accumulator, components)]
            new["grad_valid"] = 1
            new["accumulator"] = [0] * NUM_COEFS
        else:
            new["accumulator"] = [a + p for a, p in zip(self.accumulator, components)]
            new["grad_valid"] = 0

        # statistics output
        word, previous = self.stat_word, self.stat_previous
        new["stat_out"] = tuple(a + b for a, b in zip(word, previous))
        return new

    def commit(self, new):
        for name, value in new.items():
            setattr(self, name, value)


class CrxModel:
    """thurso_crx at clk_core edges, after reset and the register writes in `registers`.

    `registers` maps names or addresses to values, or is a list of such pairs, written in
    order. The model then runs `idle_edges` edges with adc_valid at 0 and numbers the next
    edge 0. Even edges are clk_div2 edges and edges divisible by four are clk_div4 edges.
    The phase of the free-running snapshot counter at edge 0 is not fixed by the ports, so it
    is a parameter. `trace` lists the engine events and coefficients, theta and lock at every
    clk_div4 edge, the snapshots written, and the taps in use of slice 0 at each change.
    """

    def __init__(self, registers=None, idle_edges=64, snapshot_counter=0):
        self.regs = reset_registers()
        self.edge = -((idle_edges + 3) // 4) * 4
        self.slices = [Slice(self.regs) for _ in range(NUM_SLICES)]

        # input distribution
        self.input_reg = (0, 0, ZERO_WORD)
        self.tail = [ZERO_SYMBOL] * (NUM_TAPS - 1)
        self.distribution = (0, 0, ZERO_WORD, self.tail)

        # decision output
        self.decision_collect = (0, 0)
        self.decision_out = (0, 0)

        # gather and engine
        self.gather = [([0] * NUM_COEFS, 0, (0, 0, 0)) for _ in range(NUM_SLICES)]
        self.slice_sum = (0, 0, 0)
        self.slice_sum_previous = (0, 0, 0)
        self.coefs = identity_coefs()
        self.suppress = 0

        # phase loop
        self.detector = (0, 0, 0)
        self.theta = 0
        self.integrator = 0
        self.hold = 0
        self.phasor_reg = UNIT_PHASOR

        # lock detector and history
        self.locked = 0
        self.window_words = 0
        self.window_errors = 0
        self.ring = [0] * 256
        self.pointer = 0
        self.frozen = 0
        self.div4_count = snapshot_counter

        self.loads = {}
        self.stream_start = None
        self.trace = {"taps": [], "engine": [], "theta": [], "lock": [], "snapshots": [], "taps_in_use": []}

        if registers:
            items = registers.items() if isinstance(registers, dict) else registers
            for key, value in items:
                address = REGISTER_NAMES[key] if isinstance(key, str) else key
                response = self.apply([(OP_WRITE << 28) | (1 << 16) | address, value])
                if (response[0] >> 24) & 0xF != ST_OK:
                    raise ValueError("register write to 0x%02X was refused" % address)
        for unit in self.slices:
            unit.config = unit.config_inputs(self.regs)
        self.idle(-self.edge)

    # clock edge

    def step(self, valid, data):
        n = self.edge
        div2 = n % 2 == 0
        div4 = n % 4 == 0
        symbols = decode_word(data) if isinstance(data, int) else list(data)
        load = self.take_load(n) if div4 else None

        # every register reads the values from before the edge, so all next values are formed first
        new_input = (1 if valid else 0, n % 4, symbols)
        in_valid, in_tag, in_symbols = self.input_reg
        new_distribution = (in_valid, in_tag, in_symbols, self.tail)
        new_tail = list(in_symbols[SYMBOLS - NUM_TAPS + 1:]) if in_valid else self.tail

        dist_valid, dist_tag, dist_symbols, dist_tail = self.distribution
        padded = list(dist_tail) + list(dist_symbols)
        engine_taps = [c >> 8 for c in self.coefs]
        slice_next = [unit.next_state(padded[2 * s: 2 * s + NUM_TAPS + 1], dist_valid, dist_tag,
                                      engine_taps, self.phasor_reg, self.regs, div2)
                      for s, unit in enumerate(self.slices)]

        # decision collection and output
        collect_valid = self.slices[0].decision[0]
        bits = 0
        if collect_valid:
            for s, unit in enumerate(self.slices):
                bits |= unit.decision[3] << (8 * s)
        new_collect = (collect_valid, bits)

        top = {}
        if div2:
            top["gather"] = [(unit.grad, unit.gradient_valid_out(), unit.stat_out) for unit in self.slices]
            # every slice counts the same words, so W is taken from slice 0 alone
            top["slice_sum"] = (sum(g[2][0] for g in self.gather), sum(g[2][1] for g in self.gather),
                                self.gather[0][2][2])
            top["slice_sum_previous"] = self.slice_sum
            self.engine_edge(n, load, top)
        if div4:
            self.div4_edge(n, load, top)

        # commit
        taps_before = self.slices[0].taps
        for unit, new in zip(self.slices, slice_next):
            unit.commit(new)
        if self.slices[0].taps != taps_before:
            self.trace["taps_in_use"].append((n, list(self.slices[0].taps)))
        self.input_reg = new_input
        self.distribution = new_distribution
        self.tail = new_tail
        self.decision_out = self.decision_collect
        self.decision_collect = new_collect
        for name, value in top.items():
            setattr(self, name, value)
        self.edge = n + 1
        return self.decision_out

    def take_load(self, n):
        request = self.loads.pop(n, None)
        if request is None:
            return None
        if request[0] == "load":
            values = request[1]
            if values is None:
                values = [signed(self.regs[TAP_BASE + i], 18) for i in range(NUM_COEFS)]
            return ("load", [sat(v, 18) for v in values], None)
        coefs, theta = self.unpack_snapshot(self.ring[request[1]])
        return ("restore", coefs, theta)

    def engine_edge(self, n, load, top):
        all_valid = all(g[1] for g in self.gather)
        if load:
            top["coefs"] = load[1]
            top["suppress"] = TAP_FLUSH_EDGES
            self.trace["engine"].append((n, load[0]))
            self.trace["taps"].append((n, load[1]))
        elif self.suppress:
            top["suppress"] = self.suppress - 1
            if all_valid:
                self.trace["engine"].append((n, "suppressed"))
        elif all_valid:
            shift = self.regs[STEP] & 0xF
            total = [sum(column) for column in zip(*(g[0] for g in self.gather))]
            coefs = [sat(c + (t >> shift), 18) for c, t in zip(self.coefs, total)]
            top["coefs"] = coefs
            self.trace["engine"].append((n, "update"))
            self.trace["taps"].append((n, coefs))

    def div4_edge(self, n, load, top):
        regs = self.regs
        top["detector"] = tuple(a + b for a, b in zip(self.slice_sum, self.slice_sum_previous))
        detector_sum, error_count, word_count = self.detector

        # loop filter
        if load and load[0] == "restore":
            top["theta"] = load[2]
            top["integrator"] = 0
            top["hold"] = PHASE_FLUSH_EDGES
        elif self.hold:
            top["hold"] = self.hold - 1
        elif regs[CONTROL] & 2:
            kp = regs[LOOP_GAIN] & 0xF
            ki = (regs[LOOP_GAIN] >> 8) & 0xF
            top["theta"] = (self.theta + (detector_sum >> kp) + (self.integrator >> 4)) & 0xFFFF
            top["integrator"] = sat(self.integrator + (detector_sum >> ki), 20)
        top["phasor_reg"] = (COS_TABLE[self.theta >> 8], SIN_TABLE[self.theta >> 8])

        # lock detector
        window = regs[LOCK_WINDOW]
        threshold = regs[LOCK_THRESH]
        words = self.window_words + word_count
        errors = self.window_errors + error_count
        locked = self.locked
        if window == 0:
            locked = 0
            words = errors = 0
        elif words >= window:
            locked = int(errors <= (threshold if self.locked else threshold >> 1))
            words = errors = 0
        top["window_words"] = words
        top["window_errors"] = errors
        top["locked"] = locked
        if self.locked and not locked:
            top["frozen"] = 1

        # snapshot, from the lock and freeze state before the edge
        due = self.div4_count & ((1 << (regs[SNAP_INTERVAL] & 0xF)) - 1) == 0
        if due and self.locked and not self.frozen:
            word = self.snapshot_word()
            self.ring[self.pointer] = word
            self.trace["snapshots"].append((n, self.pointer, word))
            top["pointer"] = (self.pointer + 1) % 256
        top["div4_count"] = self.div4_count + 1

        self.trace["theta"].append((n, top.get("theta", self.theta)))
        self.trace["lock"].append((n, locked))

    def snapshot_word(self):
        word = 0
        for i, c in enumerate(self.coefs):
            word |= ((c >> 8) & 0x3FF) << (10 * i)
        return word | self.theta << 240

    @staticmethod
    def unpack_snapshot(word):
        coefs = [signed(word >> (10 * i), 10) << 8 for i in range(NUM_COEFS)]
        return coefs, (word >> 240) & 0xFFFF

    # streams

    def idle(self, edges):
        for _ in range(edges):
            self.step(0, ZERO_WORD)

    def run(self, words, flush=True):
        """Drive (valid, word) pairs, each word as 16 symbols or a 384-bit integer.

        Word 0 is captured at the next clk_div4 edge. The result holds (dec_valid, dec_data)
        after edge k+10 for every word k, or only for those already out when flush is False.
        """
        while self.edge % 4:
            self.step(0, ZERO_WORD)
        self.stream_start = self.edge
        results = []
        for k in range(len(words) + (10 if flush else 0)):
            valid, data = words[k] if k < len(words) else (0, ZERO_WORD)
            out = self.step(valid, data)
            if k >= 10:
                results.append(out)
        if flush:
            while self.edge % 4:
                self.step(0, ZERO_WORD)
        return results

    def schedule_tap_load(self, edge, coefs=None):
        """Make the engine take coefs, or the TAP registers as they are then, at clk_div4 edge `edge`.

        A TAP_LOAD write accepted at clk_div4 edge D is taken by the engine at D+4.
        """
        if edge % 4:
            raise ValueError("a tap load is taken at a clk_div4 edge")
        self.loads[edge] = ("load", coefs)

    def schedule_restore(self, edge, index):
        """Make the engine and the loop filter take ring entry `index` at clk_div4 edge `edge`."""
        if edge % 4:
            raise ValueError("a restore is taken at a clk_div4 edge")
        self.loads[edge] = ("restore", index)

    # configuration packets

    def read_register(self, address):
        if address == STATUS:
            return self.locked | self.frozen << 1 | self.pointer << 8
        if address == PHASE:
            return self.theta
        if address == TAP_LOAD or address not in WRITE_MASKS:
            return 0
        return self.regs[address]

    def write_register(self, address, value):
        if address == TAP_LOAD:
            self.coefs = [signed(self.regs[TAP_BASE + i], 18) for i in range(NUM_COEFS)]
            self.suppress = TAP_FLUSH_EDGES
            self.trace["engine"].append((self.edge, "load"))
            self.trace["taps"].append((self.edge, list(self.coefs)))
        elif address in WRITE_MASKS:
            self.regs[address] = value & WRITE_MASKS[address]

    def apply(self, packet):
        """Apply one packet (header and data words) at once and return the response words."""
        header = packet[0]
        opcode = (header >> 28) & 0xF
        reserved = (header >> 24) & 0xF
        count = (header >> 16) & 0xFF
        address = header & 0xFFFF
        data = list(packet[1:])
        if len(data) != (count if opcode == OP_WRITE else 0):
            raise ValueError("packet of %d data words for header 0x%08X" % (len(data), header))

        if opcode not in (OP_WRITE, OP_READ, OP_SNAP_READ, OP_SNAP_RESTORE, OP_RESUME):
            status = ST_UNKNOWN
        elif reserved or (opcode >= OP_SNAP_READ and count):
            status = ST_MALFORMED
        elif opcode in (OP_WRITE, OP_READ) and (count == 0 or address + count - 1 > LAST_REG):
            status = ST_RANGE
        elif opcode in (OP_SNAP_READ, OP_SNAP_RESTORE) and address > 255:
            status = ST_RANGE
        else:
            status = ST_OK

        reply = []
        if status != ST_OK:
            pass
        elif opcode == OP_WRITE:
            for offset, value in enumerate(data):
                self.write_register(address + offset, value & 0xFFFFFFFF)
        elif opcode == OP_READ:
            reply = [self.read_register(address + offset) for offset in range(count)]
        elif opcode == OP_SNAP_READ:
            reply = [(self.ring[address] >> (32 * w)) & 0xFFFFFFFF for w in range(8)]
        elif opcode == OP_SNAP_RESTORE:
            self.coefs, self.theta = self.unpack_snapshot(self.ring[address])
            self.integrator = 0
            self.suppress = TAP_FLUSH_EDGES
            self.hold = PHASE_FLUSH_EDGES
            self.trace["engine"].append((self.edge, "restore"))
            self.trace["taps"].append((self.edge, list(self.coefs)))
        else:
            self.frozen = 0
        return [opcode << 28 | status << 24 | len(reply) << 16 | address] + reply


# latency stream

def latency_stream(rule, error_word, length):
    """Words for measuring the update loop at gradient rule `rule`.

    The selected symbols hold +16 on every sample, which gives y = A = 64 and an error of
    exactly 0 at identity taps. The other symbols of a word hold 0, so their outputs are 0
    and turn negative at the first tap update that reaches them. Word `error_word` holds +31
    everywhere, which gives the selected symbols a large negative error.
    """
    quiet = (16, 16, 16, 16)
    large = (31, 31, 31, 31)
    words = []
    for k in range(length):
        selected_word = (k & 1) == (rule >> 1)
        word = []
        for s in range(SYMBOLS):
            selected_position = (s & 1) == (rule & 1)
            if k == error_word:
                word.append(large)
            elif selected_word == selected_position:
                word.append(quiet)
            else:
                word.append(ZERO_SYMBOL)
        words.append((1, word))
    return words


def measure_latency(rule, interval):
    """Returns the figure (j - k - 9) / 2, the first flipped word j and the first word with new taps."""
    error_word = 40 + (rule >> 1)
    model = CrxModel({"STEP": 0, "CONTROL": 1 | (interval - 1) << 2 | rule << 4})
    results = model.run(latency_stream(rule, error_word, error_word + 40))
    if any(bits for _, bits in results[:error_word + 1]):
        raise AssertionError("a decision flipped before the error word")
    flipped = next(k for k in range(error_word + 1, len(results)) if results[k][1])
    first_new = next(edge for edge, _ in model.trace["taps_in_use"] if edge > error_word) - 2
    return (flipped - error_word - 9) / 2, flipped, first_new


# self-checks

def uniform_word(samples):
    return [samples] * SYMBOLS


def main():
    passed = 0
    failed = 0

    def check(name, condition):
        nonlocal passed, failed
        if condition:
            passed += 1
        else:
            failed += 1
            print("FAIL %s" % name)

    # arithmetic
    check("rnd rounds halves up", (rnd(32, 6), rnd(31, 6), rnd(-32, 6), rnd(-33, 6)) == (1, 0, 0, -1))
    check("sat limits", (sat(600, 10), sat(-600, 10), sat(5, 10)) == (511, -512, 5))
    word = [(s % 32 - 16, s - 32, 31 - s, s - 7) for s in range(SYMBOLS)]
    check("word packing", decode_word(encode_word(word)) == word)

    # identity taps
    model = CrxModel({"CONTROL": 0})
    word = [((s * 3) % 63 - 31, (s * 5) % 63 - 31, (s * 7) % 63 - 31, (s * 11) % 63 - 31) for s in range(SYMBOLS)]
    model.run([(1, word)], flush=False)
    model.idle(5)
    check("identity taps give z = 4x", all(
        model.slices[s].z[3][j] == [(4 * word[2 * s + j][0], 4 * word[2 * s + j][1]),
                                    (4 * word[2 * s + j][2], 4 * word[2 * s + j][3])]
        for s in range(NUM_SLICES) for j in range(2)))

    # 45-degree phasor
    model = CrxModel({"CONTROL": 0})
    model.theta = 0x2000
    model.idle(16)
    model.run([(1, uniform_word((16, 0, 16, 0)))], flush=False)
    model.idle(7)
    check("45-degree table entry", (COS_TABLE[32], SIN_TABLE[32]) == (90, 90))
    check("45-degree derotation", all(model.slices[s].y[3][j] == [(45, -45), (45, -45)]
                                      for s in range(NUM_SLICES) for j in range(2)))

    # full scale
    model = CrxModel({"CONTROL": 0})
    model.schedule_tap_load(0, [131071] * NUM_COEFS)
    model.idle(8)
    model.run([(1, uniform_word((31, -32, 31, -32)))], flush=False)
    model.idle(5)
    full_imag = (-1022 * NUM_TAPS + 32) >> 6
    check("z saturates at full scale", model.slices[1].z[3][0] == [(511, full_imag), (511, full_imag)])
    results = CrxModel({"CONTROL": 0}).run([(1, uniform_word((-32, -32, 31, 31)))])
    check("full-scale decisions", results[0] == (1, int("3" * SYMBOLS, 16)))
    model = CrxModel({"CONTROL": 1 | 4, "STEP": 0, "REF_AMP": 511})
    model.run([(1, uniform_word((31, -32, -32, 31)))] * 200)
    check("engine saturates at 18 bits", any(c in (131071, -131072) for c in model.coefs))

    # update loop latency, measured at the ports
    figures = {}
    for rule in range(4):
        for interval in (1, 2):
            figure, flipped, first_new = measure_latency(rule, interval)
            figures[(rule, interval)] = figure
            check("flip at the first word with new taps, rule %d interval %d" % (rule, interval),
                  flipped == first_new)
    check("latency 5.0 at interval 1", max(figures[(r, 1)] for r in range(4)) == 5.0)
    check("latency 6.0 at interval 2", max(figures[(r, 2)] for r in range(4)) == 6.0)
    check("latency at odd-word rules", (figures[(2, 1)], figures[(3, 2)]) == (4.5, 5.5))

    # suppression after a tap load
    model = CrxModel({"CONTROL": 1, "STEP": 15})
    model.schedule_tap_load(40)
    model.run([(1, uniform_word((5, -3, 2, 7)))] * 80)
    events = [(edge, kind) for edge, kind in model.trace["engine"] if 40 <= edge < 80]
    suppressed = [edge for edge, kind in events if kind == "suppressed"]
    updates = [edge for edge, kind in events if kind == "update"]
    check("load taken at its edge", events[0] == (40, "load"))
    check("11 edges suppressed", suppressed == list(range(42, 42 + 2 * TAP_FLUSH_EDGES, 2)))
    check("first update after the suppression", updates[0] == 40 + 2 * (TAP_FLUSH_EDGES + 1))

    # restore and loop filter hold
    model = CrxModel({"CONTROL": 1 | 2, "LOOP_GAIN": 0})
    model.ring[5] = 0x2345 << 240 | 0x3FE
    model.schedule_restore(64, 5)
    model.run([(1, [((s * 7) % 63 - 31, (s * 13) % 63 - 31, 9, -20) for s in range(SYMBOLS)])] * 120)
    theta = dict(model.trace["theta"])
    taps = dict(model.trace["taps"])
    check("restore loads taps and phase", taps[64][0] == -512 and theta[64] == 0x2345)
    check("theta held for 6 clk_div4 edges", all(theta[64 + 4 * i] == 0x2345 for i in range(PHASE_FLUSH_EDGES + 1)))
    check("theta moves after the hold", theta[64 + 4 * (PHASE_FLUSH_EDGES + 1)] != 0x2345)

    # accumulator clock gate
    model = CrxModel({"CONTROL": 0})
    model.idle(8)
    opened = model.edge
    model.apply([OP_WRITE << 28 | 1 << 16 | CONTROL, 1])
    model.idle(16)
    first = next(edge for edge, kind in model.trace["engine"] if kind == "update")
    check("first edge after the gate opens adds nothing", first == opened + 8)

    # configuration packets
    model = CrxModel()
    check("read of reset values", model.apply([OP_READ << 28 | 3 << 16 | STEP]) ==
          [OP_READ << 28 | 3 << 16 | STEP, 8, 64, 32])
    check("unknown opcode", model.apply([6 << 28 | 5]) == [6 << 28 | ST_UNKNOWN << 24 | 5])
    check("write past 0x27", model.apply([OP_WRITE << 28 | 2 << 16 | 0x27, 1, 2])[0] >> 24 & 0xF == ST_RANGE)
    check("count on a snapshot read", model.apply([OP_SNAP_READ << 28 | 1 << 16])[0] >> 24 & 0xF == ST_MALFORMED)
    check("index above 255", model.apply([OP_SNAP_RESTORE << 28 | 256])[0] >> 24 & 0xF == ST_RANGE)
    model.apply([OP_WRITE << 28 | 1 << 16 | TAP_BASE, 0x3FF00])
    model.apply([OP_WRITE << 28 | 1 << 16 | TAP_LOAD, 1])
    check("tap load", model.coefs[0] == -256 and model.suppress == TAP_FLUSH_EDGES)
    model.ring[7] = 0x1234 << 240 | 0x3FF
    reply = model.apply([OP_SNAP_READ << 28 | 7])
    check("snapshot read", reply[0] == OP_SNAP_READ << 28 | 8 << 16 | 7 and reply[1] == 0x3FF and
          reply[8] == 0x12340000)
    model.apply([OP_SNAP_RESTORE << 28 | 7])
    check("snapshot restore", model.coefs[:2] == [-256, 0] and model.theta == 0x1234 and
          model.hold == PHASE_FLUSH_EDGES)

    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
