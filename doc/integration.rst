Thurso-CRX integration notes
============================

Thurso-CRX is delivered as a hard macro, ``thurso_crx``, with eight hardened
``crx_slice`` instances and four ``fakeram_256x64`` history macros inside. The
hand-off views are built by ``make top-views`` into
``build/thurso_crx/views/``: GDS, LEF, Liberty at SS, TT and FF, the netlist,
SPEF, the SDC of each mode and the notch pin order. The Liberty views are
written one corner a session from the functional SDC without its driving
cell, so their arcs hold no input driver delay.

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

cfg_clk stops low while rst_core_n is asserted and runs again with the
divided clocks. The master must not count edges while cfg_clk is stopped.

ADC and decision ports
~~~~~~~~~~~~~~~~~~~~~~

The ADC inputs and decision outputs are timed from the clk_core phase at the
mean arrival of the clock at their port registers, not from the clk_core pin.
The ADC bus must be launched, and the decisions captured, by a clock that is
delayed by this arrival, for example a tree of the deserializer and the
decoder matched to it.

The arrival at each corner is taken from the routed top. It has not been
measured yet; after the top's clock tree the mean clk_core arrival at the
top's own registers was 501.3 ps at SS with estimated wires.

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
