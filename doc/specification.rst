Thurso-CRX specification
========================

Thurso-CRX equalizes and phase-tracks one lane of a self-homodyne coherent-lite
receiver. Every clk_core cycle it takes one word of 16 dual-polarization
symbols of baud-rate samples, equalizes them in eight identical slices, and
delivers 64 bits of QPSK decisions. The slices share one set of taps, adapted
by decision-directed LMS in the tap update engine, and one carrier phase,
tracked by a decision-directed second-order loop. A history of 256 snapshots of
the taps and phase is kept in SRAM and can be read out and restored over the
configuration port.

The design is built for ASAP7 at 1.0625 GHz as two levels. The slice
``crx_slice`` is hardened once and placed eight times, and the top
``thurso_crx`` holds everything else. The ports and registers are given in
:doc:`interface`, and the findings of the plan review in :doc:`design_review`.

The number of taps per filter, ``NUM_TAPS`` (T below), is set in
``rtl/crx_pkg.sv``. It is 2, the value that brings the slice nearest its
estimate of 24,000 cells at the first synthesis (``runs/sizing.rst``). The
widths below are given for general T and the figures for T = 2.

Data formats
------------

All values are two's complement unless marked unsigned. Arithmetic shifts
(``>>>``) round towards minus infinity. ``sat_N(v)`` limits v to the range of an
N-bit signed value. ``rnd_K(v)`` is ``(v + 2^(K-1)) >>> K``.

========================================= ======= ================================
quantity                                  width   format
========================================= ======= ================================
sample (XI, XQ, YI, YQ)                   6       integer
coefficient in use                        10      8 fraction bits
coefficient in the update engine          18      16 fraction bits
equalizer output z                        10      2 fraction bits (sample units)
derotated output y                        10      as z
cosine and sine                           8       7 fraction bits
raw error e                               11      as z
error in the equalizer frame              10      as z
phase detector term                       11      as z
gradient product                          17      integer
slice gradient component                  12      saturated
phase estimate                            16      unsigned turns, wraps
decision per symbol                       4       sign bits of XI, XQ, YI, YQ
========================================= ======= ================================

Symbol s of a word (0 is the earliest) occupies ``adc_data[24*s +: 24]`` with
XI in bits 5:0, then XQ, YI and YQ. The decision for symbol s occupies
``dec_data[4*s +: 4]`` in the same order. A decision bit is 1 when the
derotated component is negative. The symbol value d of a component is +1 for
bit 0 and -1 for bit 1, and ``sgn(v)`` below is +1 for v >= 0 and -1 otherwise.

Polarization X is the complex value XI + jXQ and Y is YI + jYQ.

Coefficients are numbered ``i = (2*T*f + 2*t + p)`` for filter f (0 hxx, 1
hxy, 2 hyx, 3 hyy), tap t (0 to T-1) and part p (0 real, 1 imaginary). This
order is used by the tap bus, the gradient bus, the tap registers and the
snapshot word. There are 8T coefficients (16).

Equalizer
---------

Slice k (0 to 7) computes output symbols 2k and 2k+1 of a word. It receives T+1
input symbols, local index l = 0 to T, where local l is symbol 2k-T+1+l of the
word. Symbols with a negative index are the last T-1 symbols of the previous
valid word (zero after a core reset), so slice 0 takes symbol 15 from the word
before.

Output symbol j (0 or 1) of the slice is formed from local inputs
``n - t`` for t = 0 to T-1, with n = j + T - 1::

    X = sum over t of  hxx[t] * x[n-t] + hxy[t] * y[n-t]
    Y = sum over t of  hyx[t] * x[n-t] + hyy[t] * y[n-t]

Each complex product of a coefficient c (10 bits) and a sample v (6 bits) is
formed exactly, ``(cr*vr - ci*vi) + j(cr*vi + ci*vr)`` (17 bits a part), and the
2T products of one output part are summed exactly (20 bits). The output is
``z = sat_10(rnd_6(sum))``. With a coefficient of 1.0 (256) on hxx[0] and hyy[0]
and zero elsewhere, z is four times the sample.

Derotation, decision and error
------------------------------

The phase estimate theta (16 bits) selects the pair ``cos = C[theta[15:8]]`` and
``sin = S[theta[15:8]]`` from a table of 256 entries, ``C[a] = round(127 *
cos(2*pi*a/256))`` and ``S[a] = round(127 * sin(2*pi*a/256))``, rounded to the
nearest integer with halves away from zero. The entries are listed in
``model/crx_model.py``.

Each polarization is derotated by the conjugate phasor::

    yI = sat_10(rnd_7(zI*cos + zQ*sin))
    yQ = sat_10(rnd_7(zQ*cos - zI*sin))

The decision bit of each component is its sign bit. With the reference
amplitude A (9 bits unsigned) the raw error of a component is ``e = A*d - y``
(11 bits, never saturated), and the phase detector term of a polarization is
``pd = sgn(yI)*yQ - sgn(yQ)*yI``. A symbol counts as an error when the absolute
value of any of its four raw error components is greater than the error
threshold (9 bits unsigned).

The error used for adaptation is rotated back into the equalizer frame by the
phasor that derotated it::

    eI' = sat_10(rnd_7(eI*cos - eQ*sin))
    eQ' = sat_10(rnd_7(eQ*cos + eI*sin))

This is done for the selected symbol only (see below), for X and for Y.

Gradient selection and accumulation
-----------------------------------

Words are numbered by the clk_core edge k at which the top's input register
captures them (see Timing). In every clk_div2 cycle one symbol of each slice
feeds the gradient. The gradient rule r (2 bits) selects symbol ``j = r[0]`` of
the slice from the word whose number has parity ``r[1]``, so each clk_div2
cycle uses one of the two words that it covers. Only a valid word contributes.

For the selected symbol with equalizer-frame errors eX' and eY' and local
samples x[n-t], y[n-t], the gradient product of coefficient f, t is::

    hxx: eX' * conj(x[n-t])     hxy: eX' * conj(y[n-t])
    hyx: eY' * conj(x[n-t])     hyy: eY' * conj(y[n-t])

with ``a * conj(v) = (aI*vI + aQ*vQ) + j(aQ*vI - aI*vQ)`` formed exactly (17
bits a part). Products of an invalid word are taken as zero.

The accumulator sums the products of an update interval of one or two clk_div2
cycles (18 bits a component). At the last cycle of the interval the slice's
gradient output becomes ``g = sat_12(rnd_5(sum))`` for each of the 8T
components, and its gradient valid output is 1 for that clk_div2 cycle. At an
interval of two, the interval ends at every clk_div2 edge that is also a
clk_div4 edge. The input register tags each word with its number modulo 4,
which travels with the word, so the slice finds the parity of a word and the end
of an interval from the tag of the product that it accumulates: an interval of
two ends with the product of a word whose number has bit 1 set.

The accumulator and the gradient output are behind a clock gate that is open
while adaptation is enabled. At the first clk_div2 edge after the gate opens,
the accumulator is cleared and the product of that edge is dropped, and no
gradient is valid. Gradient valid is 0 from the first clk_div2 edge after the
write that turns adaptation off.

Tap update engine
-----------------

The engine keeps 8T coefficients of 18 bits. At each clk_div2 edge at which the
gather registers of all eight slices hold a valid gradient, and updates are not
suppressed, every coefficient becomes::

    c = sat_18(c + ((g0 + g1 + ... + g7) >>> m))

for step size m (0 to 15). The sum of the eight gradients is exact (15 bits).
The upper 10 bits of each coefficient, ``c[17:8]``, are the coefficient in use,
broadcast to every slice. After reset the coefficients are the identity,
1.0 (65536) on the real parts of hxx[0] and hyy[0] and zero elsewhere.

A direct tap load (register TAP_LOAD) or a snapshot restore writes all 8T
coefficients at one clk_div2 edge, which is also a clk_div4 edge, and wins over
an update at that edge. A restore writes ``{v, 8'b0}`` for each stored 10-bit
value v. Updates are then suppressed at the following 11 clk_div2 edges. That
count covers the whole path of a gradient made with the old taps or phase: 1.5
clk_div2 cycles from the engine to the taps in use, 3.5 from the equalizer
input to the error register, 3.5 from the error register to the engine, and
the update interval of up to 2. Because of the suppression no accumulator or
gather register has to be cleared. Updates never run during the suppression,
whether or not adaptation is on.

Phase loop
----------

Per clk_div2 cycle each slice outputs the sum of its pd terms over its two
symbols, both polarizations and the two words of the cycle (14 bits), the
number of its symbols counted as errors (0 to 4), and the number of valid words
in the cycle (0 to 2). Invalid words add nothing.

The top registers these in gather registers, sums the eight slices on clk_div2,
and at each clk_div4 edge takes the sum of the two clk_div2 cycles since the
last clk_div4 edge. That gives the detector value P (18 bits), the error count
E (0 to 64) and the valid word count W (0 to 4) of the clk_div4 cycle. They are
registered and used at the next clk_div4 edge by the loop filter and the lock
detector.

The loop filter has an integrator I (20 bits) and the phase theta (16 bits).
With phase tracking enabled, at each clk_div4 edge::

    theta = (theta + (P >>> kp) + (I >>> 4)) mod 2^16
    I     = sat_20(I + (P >>> ki))

where both use the values from before the edge, and kp and ki are the loop
gains (0 to 15). With tracking disabled both hold. The registered pair
``C[theta[15:8]]``, ``S[theta[15:8]]`` is broadcast to the slices one clk_div4
cycle after theta.

A snapshot restore sets theta to the stored phase and clears I at the same
clk_div4 edge at which the engine takes the restored taps. The loop filter then
holds theta and I for the next 6 clk_div4 edges, which covers the detector
values that were formed before the restored phase reached the derotators.

Lock detector
-------------

The lock detector counts errors and valid words over a window of L valid words
(register LOCK_WINDOW, 1 to 65535). At each clk_div4 edge it adds E and W. At
the edge where the word count, W included, reaches L or more, the window closes
with error total N, E included. A lane that is locked stays locked while N is
at most the lock threshold H and loses lock when N is greater. A lane that is
not locked becomes locked when N is at most H/2 (``H >> 1``). The counts then
restart from zero. A window of 0 keeps the lane unlocked.

After reset the lane is not locked. While the clk_div2 domain is held in reset,
lock is cleared and the window counts are held at zero, so lock is declared
again only after a full window taken after that reset.

Tap history
-----------

The history is a ring of 256 snapshots of 256 bits in four fakeram_256x64
macros, addressed together. A snapshot holds the 8T coefficients in use
(``c[17:8]``) in bits ``[10*i +: 10]`` and theta in bits 255:240. Macro q
holds bits ``[64*q +: 64]``. At T = 2 bits 239:160 are zero.

A snapshot is due at every clk_div4 edge at which the lower S bits of a
clk_div4 cycle counter, cleared by the clk_div4 domain's reset, are zero (S is
the snapshot interval, 0 to 15, so one is due every 2^S clk_div4 cycles). A due
snapshot is written when, before that edge, the lane was locked and the ring not
frozen. It is written at the ring pointer with the coefficients in use and theta
as they stand before that edge, and the pointer then advances by one modulo
256. A configuration access to the macros (a snapshot read or restore) takes the
port ahead of the write, which then happens at the next clk_div4 edge if the
lane is locked and the ring not frozen then, as one write with any write due
there.

The ring contents survive every reset. The clk_div4 domain's reset clears the
pointer and unfreezes the ring, and no snapshot is written at a clk_div4 edge at
which that reset is applied.

The ring freezes at the clk_div4 edge after the one at which lock drops, and on
the clk_div2 domain reset request (see Resets). The request freezes the ring
only if it is still seen after the clk_div4 domain has left reset, so after a
core reset with the three resets released together STATUS shows the ring not
frozen. A frozen ring takes no snapshot, and the history resume command
unfreezes it. While frozen, the configuration port can read out any snapshot
and restore any snapshot into the taps and the phase.

The macros are clocked by clk_div4 through a clock gate that opens only in a
cycle that reads or writes them.

Timing
------

Word numbering
~~~~~~~~~~~~~~

The dividers restart in a fixed phase after the core reset, and ``cfg_clk``
shows the phase of clk_div4 at the port. Number the clk_core edges so that
clk_div2 rises at every even edge and clk_div4 at every edge divisible by four.
Word k is the one at ``adc_data`` before edge k, which the input register
captures at edge k. Every word passes the same registers, whatever slice takes
it, so all 16 symbols of a word are equalized with one tap set and one phase and
leave in one decision word.

========================================== ========= ======== ====================
register                                   edge      clock    unit
========================================== ========= ======== ====================
input register                             k         clk_core crx_input_dist
distribution register                      k+1       clk_core crx_input_dist
slice input                                k+2       clk_core crx_mimo_eq
products                                   k+3       clk_core crx_mimo_eq
adder tree                                 k+4       clk_core crx_mimo_eq
rounded output z                           k+5       clk_core crx_mimo_eq
derotation products                        k+6       clk_core crx_derotate
derotated output y                         k+7       clk_core crx_derotate
decision, raw error, threshold test, pd    k+8       clk_core crx_decide
selected symbol                            k+9       clk_core crx_gradient
rotation products of the error             k+10      clk_core crx_gradient
error register                             k+11      clk_core crx_gradient
gradient products                          k+12      clk_core crx_gradient
decision collection                        k+9       clk_core crx_decision_out
decision output                            k+10      clk_core crx_decision_out
========================================== ========= ======== ====================

The decisions of word k are on ``dec_data`` with ``dec_valid`` after edge k+10.
The multiply of word k at edge k+3 uses the taps in use loaded at edge k+2 or
before, and the derotation of word k at edge k+6 uses the phasor in use loaded
at edge k+5 or before.

Update loop
~~~~~~~~~~~

The loop runs from the error register through the gradient products (clk_core),
the accumulator and gradient output of the slice (clk_div2), the gather
register of the top next to the slice (clk_div2), the engine (clk_div2), the
tap shadow register of the slice (clk_div2) and the taps in use (clk_core,
loaded from the shadow at every edge). The clk_core registers fed from clk_div2
are the taps in use, the phasor in use, the selected-symbol registers of
``crx_gradient``, and the raw error and error count of ``crx_decide``. The last
two groups take the gradient rule, reference amplitude and error threshold from
the slice's clk_div2 configuration registers in ``crx_tap_hold``.

============================== ============ ======== ============
register                       worst edge   clock    place
============================== ============ ======== ============
error register                 1            clk_core slice
gradient products              2            clk_core slice
gradient output                4            clk_div2 slice
gather register                6            clk_div2 top
engine coefficients            8            clk_div2 top
tap shadow                     10           clk_div2 slice
taps in use                    11           clk_core slice
============================== ============ ======== ============

The loop latency is counted from the clk_core cycle in which the error register
first holds a symbol's error to the first cycle in which the equalizer
multiplies with taps that include it. The worst case is an error register that
is loaded at an odd edge (rule r[1] = 0), which gives 10 clk_core cycles (5.0
clk_div2 cycles) at an interval of one and 6.0 clk_div2 cycles at an interval
of two. The limit is 8. Seen at the ports, word k's error is in the error
register from edge k+11, and a word j multiplied with the new taps has the
cycle from edge j+2, so the latency in clk_div2 cycles is ``(j - k - 9) / 2``.

Phase path
~~~~~~~~~~

theta (clk_div4) is followed by the phasor register (clk_div4, next edge), the
phasor shadow of the slice (clk_div2, every edge) and the phasor in use
(clk_core, every edge). The statistics path is the clk_core register of the
per-word sums at edge k+9, the slice's clk_div2 statistics output, which at
edge E sums the per-word registers loaded at E-2 and E-1, the top's gather
register at E+2, the eight-slice sum at E+4, and the clk_div4 detector register
at the next clk_div4 edge, which sums the eight-slice sums loaded at the two
clk_div2 edges before it.

Configuration registers
~~~~~~~~~~~~~~~~~~~~~~~

A register write takes effect at the clk_div4 edge that accepts its data word.
The slice registers its configuration inputs (adaptation enable, update
interval, gradient rule, reference amplitude and error threshold) on clk_div2
at every edge, and uses the registered values apart from the gradient valid
mask (see Gradient selection and accumulation). A tap load or restore is
signalled to the engine by a request of one clk_div4 cycle, which the engine
takes at the second clk_div2 edge that sees it, which is a clk_div4 edge.

Clocks
------

================ =========== =============================== ===============================
clock            period      source                          used in
================ =========== =============================== ===============================
clk_core         941.2 ps    port at the notch               slices, input and decision paths
clk_div2         1882.4 ps   clock gate on clk_core           slice gradient path, engine, phase sums
clk_div4         3764.7 ps   clock gate on clk_core           phase loop, lock, configuration, history
cfg_clk          3764.7 ps   clk_div4 at an output port       the configuration master outside
scan_clk         10 ns       port                            every register in shift mode
================ =========== =============================== ===============================

The clock generator ``crx_clock_gen`` divides with clock gates. A two-bit
counter on clk_core enables the clk_div2 gate in every second cycle and the
clk_div4 gate in every fourth, and clk_core passes an identical gate whose
enable comes from a register that is always 1. The three outputs therefore have
the same cell delay, and their rising edges are aligned. The divided clocks
have a high time of half a clk_core period. The core reset holds the counter,
so the divided clocks stop low and restart in a fixed phase. Each output then
passes a ``crx_clock_mux`` that selects scan_clk while test_mode is 1.

Every path between clk_core and a divided clock is timed as a synchronous path
of one clk_core period, and every path between clk_div2 and clk_div4 as one of
one clk_div2 period. No crossing uses a multicycle path.

Resets
------

``rst_core_n``, ``rst_div2_n`` and ``rst_div4_n`` are asynchronous inputs,
active low. Registers use synchronous resets, because the ASAP7 scan flops have
no asynchronous reset.

* ``rst_core_n`` is asserted asynchronously into two ``crx_reset_sync``
  synchronizers, one on clk_core and one on clk_div4, and released on each
  clock after two edges. It resets the whole block. Its synchronized form stops
  the divided clocks, and the clk_div4 synchronizer and the clk_div2 request
  are held until the clocks run again, so the divided domains are reset after
  every core reset.
* ``rst_div4_n`` shares the clk_div4 synchronizer with rst_core_n. It resets the
  configuration decoder, the history controller, the detector register, the
  phase loop filter and the lock detector. The configuration registers return
  to their reset values.
  The clk_div2 domain reset is a clk_div4 register. It keeps its value through
  a clk_div4 reset alone and is asserted while the clk_div4 domain is in reset
  only if the clk_div2 request is also active, which it is after every core
  reset until the clocks run again.
* ``rst_div2_n`` is a request. It passes a two-stage synchronizer ``crx_sync``
  on clk_div4 and is handled by the configuration unit in three steps on
  clk_div4. At the first clk_div4 edge that sees the request, cfg_in_ready falls
  (it is driven by a clk_div4 register) and the freeze request to the history
  is registered, so no snapshot is written after the next edge. At the next
  edge at which no accepted tap load or restore is still in progress (a load is
  in progress up to and including the edge at which the engine takes it), the
  clk_div2 domain's reset is asserted. A restore header whose status is not 0,
  taken at the edge that first sees the request, also holds the reset off for
  the one edge at which it is decoded, although the packet has no effect. The
  reset is released at the first edge after the request ends and has been
  applied for at least one clk_div4 cycle, and cfg_in_ready rises one clk_div4
  cycle later. The clk_div2 domain is the engine, the phase sums and the slices'
  gradient and statistics path. The slices' tap and phasor shadows and their
  configuration registers keep loading during the reset, so the taps in use are
  the identity and the phasor follows theta. The exception is the slice's
  adaptation enable, which the reset clears. The accumulator gate is therefore
  closed during the reset and opens after it, and the products of the first two
  clk_div2 edges after the reset are dropped.

The slices receive the synchronized core reset and the clk_div2 domain reset as
synchronous inputs.

While a domain is in reset its handshake outputs are 0. ``dec_valid`` and
``cfg_out_valid`` are gated by their domain's synchronizer output, which falls
without a clock edge. ``cfg_in_ready`` is gated the same way by the clk_div4
synchronizer and is driven low from a clk_div4 register while the clk_div2
domain is in reset, so that the master and the decoder always agree on every
word transferred. In test mode the synchronizer outputs are held inactive.

Minimum lengths
~~~~~~~~~~~~~~~

================ =================== ==================================================
reset            minimum low time    what it must clear
================ =================== ==================================================
rst_core_n       4 clk_core periods  synchronizers, divider, input and decision pipelines
rst_div4_n       2 clk_div4 periods  decoder, history controller, phase loop, lock
rst_div2_n       2 clk_div4 periods  request synchronizer, then the sequence above
================ =================== ==================================================

A reset held for its minimum length, from any state, gives the state that
:doc:`interface` lists after reset. The first access after a reset ends is the
first clk_div4 edge at which cfg_in_ready is 1.

After a core reset the ADC words of the first 13 clk_core edges after the core
synchronizer releases are dropped, and their decisions leave with dec_valid at
0. The slices' tap and phasor shadows run on clk_div2, which is stopped during
the core reset, so they hold the values from before it until the clk_div2
domain reset that follows every core reset. The input register takes words
again from the first clk_core edge after that reset has ended, which is the
14th edge after the release. The first clk_div4 edge is the fourth clk_core
edge after the release, the clk_div4 synchronizer releases at the second
clk_div4 edge, the clk_div2 domain reset ends at the third, and one clk_core
register lies between it and the input register. The first word is therefore
taken ten clk_core edges after the first cfg_clk rising edge.

Modes and test
--------------

The modes are ``func`` and ``shift``. In func, test_mode and scan_en are 0. In
shift, test_mode and scan_en are 1, every register shifts on scan_clk, and
clk_core still clocks the divider counter. There are 40 scan chains, four a
slice (three on clk_core registers and one on clk_div2 registers) and eight at
the top. Every chain stays within one functional clock domain, and no chain
ends on a synchronizer's first stage. The scan ports are in the RTL of both
levels with their outputs at 0 until the flow stitches the chains. Clock gates
are ``crx_clock_gate`` around ICGx1_ASAP7_75t_R, with the test enable on
scan_en.

Floorplan
---------

The die is an L, a rectangle less its northeast quarter, which holds the ADC
deserializer and PLL. The slices are stacked in columns, because top-level
signals reach only M7, which runs vertically. Slices 0 to 2 are in the
northwest quarter, slices 3 and 4 in the south part of the southwest quarter,
and slices 5 to 7 in the southeast quarter. The engine, phase loop, lock
detector, history and configuration decoder sit at the elbow, in the north part
of the southwest quarter, with the clock generator at the notch corner. The
slice sizes, strips and routing demand are derived from synthesis in
``runs/``.

Every channel between two facing slices is at most 12 um wide. Stacked slices
are 8.1 um apart. The southwest column stands 11.664 um west of the southeast
column, the nearest the 0.432 um placement grid allows, so its west strip is
23.76 um wide where the northwest column's is 10.8 um.
