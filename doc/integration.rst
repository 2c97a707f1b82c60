Thurso-CRX integration notes
============================

Thurso-CRX is delivered as a hard macro, ``thurso_crx``, with eight hardened
``crx_slice`` instances and four ``fakeram_256x64`` history macros inside. The
hand-off views are built by ``make top-views`` into
``build/thurso_crx/views/``: GDS, LEF, Liberty at SS, TT and FF, the netlist,
SPEF, the SDC of each mode and the notch pin order. The Liberty views are
written one corner a session from the functional SDC without its driving
cell, so their arcs hold no input driver delay.

History macros
--------------

The kit has only a typical Liberty view of ``fakeram_256x64``. That view is
read at the SS and FF corners, and the constraints of both modes derate its
delays by 10% at every corner. The GDS is streamed with an empty
``fakeram_256x64`` cell. The block's timing, DRC and LVS results are therefore
estimates where they involve the history macros. The paths to and from the
history macros must be timed again, and DRC and LVS run again, with the views
of the real SRAM.

Power and bumps
---------------

The block has one supply pair, VDD and VSS, at 0.7 V nominal. Its grid has
straps on M7, M8 and M9, and its supply pins are the M9 straps (2 um wide,
VDD and VSS alternating, each net every 7.2 um). The package must place its
bumps as below, because the IR analysis of the block is made with exactly
these feed points.

Bumps stand on a 50 um grid with their first centre at (25, 25) um from the
lower left corner of the outline. VDD and VSS alternate in both directions.
Only bumps whose 25 um pad lies wholly inside the L outline are used. The
analysis feeds each bump at three points 8 um apart on every M9 strap of its
net under the pad, which gives 12 points to each VDD bump and 9 to each
VSS bump. ``make top-bumps`` writes the list of bumps and points from
the power grid, and ``make check-bumps`` holds the sign-off configuration to
it.

==== ====== ===== ===== ===== ===== ===== ===== =====
row  y (um) 1     2     3     4     5     6     7
==== ====== ===== ===== ===== ===== ===== ===== =====
L    575    VSS   VDD   VSS
K    525    VDD   VSS   VDD
J    475    VSS   VDD   VSS
I    425    VDD   VSS   VDD
H    375    VSS   VDD   VSS
G    325    VDD   VSS   VDD
F    275    VSS   VDD   VSS   VDD   VSS   VDD   VSS
E    225    VDD   VSS   VDD   VSS   VDD   VSS   VDD
D    175    VSS   VDD   VSS   VDD   VSS   VDD   VSS
C    125    VDD   VSS   VDD   VSS   VDD   VSS   VDD
B    75     VSS   VDD   VSS   VDD   VSS   VDD   VSS
A    25     VDD   VSS   VDD   VSS   VDD   VSS   VDD
==== ====== ===== ===== ===== ===== ===== ===== =====

Columns 1 to 7 stand at x = 25, 75, 125, 175, 225, 275 and 325 um. The outline
is 349.056 um wide below y = 304.56 um and 174.528 um wide above it, up to
609.12 um, so rows G to L hold three bumps. That gives 60 bumps, 30 of each
net.

Clocks
------

clk_core is the only clock input. The block divides it by two and by four
inside, and forwards clk_div4 on ``cfg_clk``. scan_clk is used only in shift
mode (test_mode at 1).

Configuration master
~~~~~~~~~~~~~~~~~~~~

The configuration master must be clocked by ``cfg_clk`` as it leaves the
block, and both directions are timed from the rising edge of cfg_clk at the
block's pin. The period is four clk_core periods (3.765 ns).

=============================== =============================================================
signal                          requirement at the block's pins, from the cfg_clk rising edge
=============================== =============================================================
cfg_in_data, cfg_in_valid,      valid at most 1.70 ns after the edge, held until the next
cfg_out_ready                   edge (0 ns hold)
cfg_in_ready, cfg_out_data,     valid at least 1.70 ns before the next edge, held at least
cfg_out_valid                   0 ns after it
=============================== =============================================================

cfg_clk stops low within one clk_core period after rst_core_n is asserted, with
at most one more pulse, at which cfg_in_ready and cfg_out_valid are already 0,
so nothing is transferred. It runs again with the divided clocks. The master
must not count edges while cfg_clk is stopped.

ADC and decision ports
~~~~~~~~~~~~~~~~~~~~~~

The ADC inputs and decision outputs are timed from the clk_core phase at the
mean arrival of the clock over the top's clk_core registers, not from the
clk_core pin: the constraints take the register nearest that mean as the
reference of the port budgets, and sign-off holds every port register within
5% of the period (47.1 ps) of the mean. The ADC bus must be launched, and the
decisions captured, by a clock that is delayed by this arrival, for example a
tree of the deserializer and the decoder matched to it. The block forwards no
clock for these buses.

The arrivals on the final top of sign-off run 15 (``make measure-port-phase``,
one corner a session, the top's own extraction, the slice's view of each
corner), in ps after the clk_core pin, each register taken midway between
early and late:

====== ================== ================= ======================= =======================
corner mean, clk_core     reference         ADC port registers,     decision port registers,
       registers          register          mean (min to max)       mean (min to max)
====== ================== ================= ======================= =======================
SS     479.4              479.4             507.3 (466.5 to 538.0)  507.5 (478.6 to 508.5)
TT     366.0              366.0             384.2 (357.9 to 405.2)  383.2 (356.2 to 384.0)
FF     302.2              302.3             315.3 (296.9 to 330.9)  311.8 (287.2 to 312.7)
====== ================== ================= ======================= =======================

The reference registers are u_decision_out.collect_bits_q[60] (SS), [56]
(TT) and u_input_dist.extended_word[45] (FF). These figures change with
every layout of the top; they are those of the layout of 41016bf and
83a7983, routed with the flow of 13370ce.

Resets
------

All three resets are asynchronous and active low. At power-up, with clk_core
running, assert rst_core_n, rst_div2_n and rst_div4_n together and hold them
for at least 4 clk_core periods for rst_core_n and 2 clk_div4 periods for the
other two, which is 8 clk_core periods in all. They may be released in any
order. The divided clocks and cfg_clk start after rst_core_n is released, and
the first configuration word is taken at the first cfg_clk edge with
cfg_in_ready at 1.

A clk_div2 reset alone (rst_div2_n) is a request. The block first stops
accepting configuration words and freezes the history ring, then resets the
clk_div2 domain once any accepted tap load or restore has finished, and raises
cfg_in_ready again after the request ends. The taps return to the identity,
and the frozen ring keeps the snapshots written before the reset for a
restore.
