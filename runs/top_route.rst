Top from placement to routing
=============================

The top was placed again on the RTL of f2f787b (input register held after a
core reset), with the views of the slice from its tree stage. Placement ends
with 32,882 cells, 8.2% of the rows outside the slices, and -19.6 ps
(clk_core) and -0.1 ps (clk_div2) at SS with ideal clocks.

Scan
----

The stitch gives eight top chains within their domains: two on clk_core (570
and 571 flops), four on clk_div2 (506 to 507) and two on clk_div4 (431 and
432). The synchronizers have no scan twin and stay off the chains, and so do
three registers of the clock generator, which are clocked by clk_core ahead of
the clock muxes and so see no scan_clk in shift.

Clock trees
-----------

Each generator output drives a root buffer beside its mux, and the trees hang
from those buffers. The first tree run built no tree at all::

    [WARNING CTS-0105] Net "clk_core_gated" already has clock buffer clk_core_root21266. Skipping...

The tree builder skips a net whose driver is one of its own buffer cells, and
the root buffer was a BUFx12f, which is in the list. Only the repair of long
clock wires then buffered the nets, the history gate hung unbuffered on the
clk_div4 root (649 ps to its output), and hold repair stopped at its buffer
limit (RSZ-0060) with 8,995 buffers and -626 ps left. With a BUFx12 root the
trees are built.

The mean arrival at the top's own registers, with SS and FF loaded, was then
479.0 ps on clk_core, 389.9 ps on clk_div2 and 554.5 ps on clk_div4. Raising
every clock to clk_div4 took clk_core to 613 ps, past its 595 ps limit, so
only clk_div2 is raised, to 490.3 ps against clk_core's 501.3 ps. clk_div4
stays later by about 110 ps; that clock's flops meet the divided-clock limit
of 714 ps. The three mux outputs leave 103.4, 91.9 and 258.7 ps after the
clk_core pin, 166.8 ps apart against the 15 ps of the plan; the cause of the
late clk_div4 output was not found.

With one corner loaded at a time after the tree, worst setup is -72.4 ps at
SS (a functional-mode path from the slice's clk_div2 chain output to the
scan_out port, whose budget counts from clk_core) and worst hold -9.2 ps at
FF.

The late clk_div4 output has been traced on the tree-stage database. The
tree builder moves the driver of each listed root net to the centre of its
tree, so the clk_div4 root buffer left its mux for a spot 130 um away, near
the first register buffer, and the mux drove that wire alone::

    _42286_/A2  rise  50.8 ps   slew  19.0 ps
    _42286_/Y   rise 258.4 ps   slew 501.1 ps
    clk_div4_root22302  BUFx12_ASAP7_75t_L  (101.5, 192.8) um, mux at (167.8, 303.5) um

The clk_core root buffer moved 12 um and the clk_div2 one 1 um. A trial in a
scratch session (the scan database, the three root buffers, the same tree
command, then the root buffers put back beside their muxes and legalised;
SS, placement parasitics, before balancing and repair) gave:

=============== =========== ===================== =====================
output          as built    roots moved back, Y   root buffer Y
=============== =========== ===================== =====================
clk_core mux    103.4 ps    87.7 ps               120.6 ps
clk_div2 mux    91.9 ps     86.4 ps               121.3 ps
clk_div4 mux    258.7 ps    85.4 ps               123.6 ps
spread          166.8 ps    2.3 ps                3.0 ps
=============== =========== ===================== =====================

The step is not yet in ``flow/top/cts.tcl``, because it changes the tree and
every later stage of the top, which were already being routed. The FF corner
and the clk_div4 arrival at the top's registers were not measured in the
trial.

Global route
------------

With M2 to M7 in range, no net crossed a slice. Every gcell over a slice read
M7 as 9 of 9 tracks used, and after five iterations 127,636 gcells on M3 and
M5 overflowed, each with capacity 0 and one wire. The router blocks the top
layer of its range above a block that obstructs the layer below, as if that
layer were shut in from both sides. Putting M8 in range at an adjustment of
1.0 frees M7 and gives M8 no capacity:

====== ============================ ===========================
layer  M2 to M7, five iterations    M2 to M8, M8 at no capacity
====== ============================ ===========================
M3     33.0%, 112,069 overflow      25.9%, 0
M5     19.7%, 15,566 overflow       19.0%, 0
M7     5.1%                         11.7%
====== ============================ ===========================

Detailed routing keeps M2 to M7, so no signal reaches M8.

Detailed route
--------------

At 11 threads the route took 1 h 44 min to save (``-droute_end_iter 7``),
with the markers falling as in the run before it at 8 threads:

========== ====== ====== ====== ====== ====== ====== ====== ======
iteration  0      1      2      3      4      5      6      7
========== ====== ====== ====== ====== ====== ====== ====== ======
markers    8,536  960    712    86     63     57     57     29
========== ====== ====== ====== ====== ====== ====== ====== ======

Iteration 7 peaked at 39.8 GB; in the earlier run the later stubborn passes
reached 43 GB and stayed at 29 markers. All 29 are shorts (27), one spacing
and one end-of-line marker on M2 to M6, each between a top net and a slice
instance at the slice's edge (x = 160.70 um and 335.03 um), for example::

    srcs: inst:u_slice_3 net:net17320
    bbox = (160.6740, 95.8080) - (160.7040, 95.8400) on Layer M6

The slice's abstract makes every obstruction as large as its outline, so
a top wire on the last track beside a slice overlaps it by up to 30 nm.
Whether the GDS holds a short there is for sign-off's routing and LVS checks.

ECO
---

The first ECO stopped in its setup repair::

    [ERROR GRT-0703] No segment was found in the routing that connects to the pin position.

Rebuffering read the global route of a net from the guides that the
detailed route saved, and those miss some slice pins. With the incremental
route started after the repairs, the ECO ran through. At its start, with the
slice's final views and the routed extraction, SS and FF loaded together, it
read -170.9 ps of setup and -129.6 ps of hold; after repair design, setup
and hold repair it estimated +2.9 ps and +15.0 ps, with 37 shift-mode hold
endpoints on scan_en left at -92.3 ps (RSZ-0064). It changed 4,489 cells,
and the first iteration of its route ended with 9,459 markers. The run was
stopped there, in its second iteration, to free memory for the sign-off run
below, and it has not been made again.

One corner at a time on the routed database (before the ECO), the worst
setup is -151.6 ps at SS, on clk_div2 to clk_div4 paths in the phase loop
that carry about 20 hold buffers each from the earlier stages' two-corner
hold repair, and the worst hold is -76.0 ps at FF (clk_div4 to clk_div2,
u_config.tap_q to u_tap_update.coef_q).

Routed top without the ECO
--------------------------

``make top-unrepaired`` fills, extracts and streams the routed database in
``build/thurso_crx/unrepaired``. The netlist reader refused the first one::

    ERROR: Cannot add cell `\clk_core_root22300' because a signal with the same name was already created

The tree's root buffers and their nets share names, because insert_buffer
numbers both with one counter. The final stage now renames such nets.

Flat timing (``make measure-flat`` on this layout and the slice's run 4
layout), functional mode:

=================================== ================= ===============
figure                              SS                FF
=================================== ================= ===============
setup clk_core                      -172.9 ps         +120.9 ps
setup clk_div2                      -65.1 ps          +254.5 ps
hold clk_core                       -31.7 ps          -53.6 ps
hold clk_div2                       -111.9 ps         -80.7 ps
skew clk_core                       599.9 ps          391.2 ps
skew clk_div2                       256.0 ps          181.6 ps
clk_core to clk_div2 in the slices  67.1 to 112.6 ps  up to 72.2 ps
=================================== ================= ===============

The clk_core skew counts the three generator registers, which are clocked
ahead of the gates (19.8 ps at SS). The clock slew limit fails at the
clk_div4 mux output (367.5 ps at SS), the moved root buffer of the clock
tree section.

In shift mode the same layout gives scan_clk -288.9 ps of setup at SS and
-102.4 ps (SS) and -85.4 ps (FF) of hold. The scan shift simulation on its
netlist flushes all 40 top chains with the slices' final netlist
(``make scan-sim-top``).

Sign-off run 1
--------------

``signoff run signoff/thurso_crx.toml -D top=build/thurso_crx/unrepaired``
(commit 4dbc18a, the slice's run 4 layout and views) was started on the
layout above. When this record was written it had passed lock, size, design,
structure, equiv, crossings, bench, coverage, gatesim (22 items) and
placement, and failed lvs::

    fail gds/cells: 11 cells differ between the GDS and the database: crx_slice is
    not drawn as in its library, u_slice_3 (crx_slice) is not at its place in the GDS, ...
    error run: the connections were not traced, since the cells differ

The five slices named are exactly those placed flipped (FS in the DEF).
The stream's log holds the cause::

    Warning: Macro not found in LEF file: crx_slice - creating dummy macro

The layout reader takes a relative LEF path from the DEF's folder, so it did
not find the slice's LEF, and it placed each flipped slice about the DEF
point of an empty cell, 79.92 um (the slice's height) too low::

    m0 *1 10.8,2.712 (10.8,-77.208;160.704,2.712)     before
    m0 *1 10.8,82.632 (10.8,2.712;160.704,82.632)     with absolute LEF paths

``flow/stream_gds.py`` now makes every LEF path absolute and stops on a LEF
that does not exist (seen to stop on a missing one). The stream of the slice
names only absolute LEF paths, so its GDS is unaffected. ``signoff run
--only lvs`` on the same database with such a stream (built by hand in a
scratch folder with the fixed script) no longer finds the flipped slices out
of place, but still finds one difference::

    fail gds/cells: 1 cells differ between the GDS and the database: crx_slice is not drawn as in its library

Its cause is not found. Cells of the same name in the slice's GDS and in the
top's layout, such as the router's via cells, merge when the stream reads
them, which makes them the first suspect.

The run also failed rtl: 860 of 3675 registers' next states differ from the
RTL, and registers on both sides have no partner (u_config.state_q[3] and
state_q[4] exist only in the netlist), which suggests the state encoding that
synthesis chose. It passed mutants.


Sign-off run 2
--------------

The whole run was made again on the same routed database without the ECO,
streamed with the fixed script, against a copy of the slice's run 4 layout
and views (``-D top=build/thurso_crx/unrepaired -D slice_views=build/slice_r4
-D slice_stream=build/slice_r4/6_final.gds``, flow of 2ebe874, 150 min at
``-j 5``). It ran every check to its end::

    SIGNOFF FAIL thurso_crx (not signed off): 20 passed; failed: routing, ir, drc,
    slack, clocks, electrical, levels; open: rtl, lvs

The slice cell in run 1's stream differed from its library because the
stream read the slice's GDS on top of the top's own layout. A via of the
same name but other shapes took the shapes of both (VIA_VIA45_1_2_58_58 was
0.48 by 0.18 um in the slice and 0.48 by 0.38 um in the merged cell), and
every kit cell got its shapes twice. The top's vias are now renamed where a
GDS uses the name, and each GDS replaces the cells that it defines. All 100
cells under the slice then have the shape count of the slice's own GDS, and
lvs finds no cell that differs, 0 opens and 0 shorts on 43,025 nets.

============ ==================================================================
check        what failed
============ ==================================================================
lvs          1,144 n-wells reach no tap; the five listed lie at x = 85.752 um,
             the middle of the west slices
rtl          862 of 3,675 registers differ (the names of synthesis, below)
slack        setup -65.1 ps (func, SS), -288.9 ps (shift, SS); hold -56.8 ps
             (FF), slice 1's dec_bits[3] to u_decision_out.collect_bits_q[11]
clocks       clk_core drives the three generator registers with no buffer;
             port skew of clk_core at the decision port registers 134.4 ps
             (SS) against 47.1 ps
electrical   209 pins over the 320 ps slew limit at SS (worst 486.8 ps at
             output549/A); clk_core has no port buffer
ir           4.70% on VDD and 4.48% on VSS against 2.5%, at the slices
routing      the 29 router markers at the slices' edges
drc          53,579 V6.S.1-2-3 markers in the grid's M2 to M7 via stacks
levels       the slice's run 4 says FAIL (its IR drop)
============ ==================================================================

The n-wells that lvs lists lie inside the slices. The slice's own lvs on the
same GDS (run 4) finds every n-well tapped. At the top the slice is traced
to its pins only, and its taps (TAPCELL_ASAP7_75t_L) do not count for the
wells there. This is listed as a limit of the check, with the slice's own
wells item standing in for it.

Four of the misses were fixed in the flow afterwards, and none of these
fixes is built into a routed top yet. Synthesis maps the register arrays a
word at a time ahead of its memory passes and keeps the configuration state
as written (``flow/synth_top.tcl``). ``--only rtl`` on an unplaced database of
that netlist passed its register item, with 309 of 14,775 points settled by
random simulation. The M2 to M7 via stacks take a cut pitch of 0.078 um.
clk_core gets a port buffer beside its pin. The M8 and M9 straps are 2 um
wide on a 7.2 um pitch instead of 1.6 um on 21.6 um.

The drop sits in the short rows between the slices and at the slices' pins,
20 to 27 mV for the top's own cells there against 5.1 mV at the median
(read from the run's voltage file), which points to the straps above M7 that
spread the bumps' current.

A trial checked the new M8 and M9 straps on the same routed database. The
grid was taken off and built again by a scratch session with the new straps
(the M2 to M7 stacks still without the new cut pitch), the bumps were mapped
from it, and ``signoff run --only ir`` was run on the result with run 2's
power:

============ =============================== ==============================
net          1.6 um straps every 21.6 um     2 um straps every 7.2 um
============ =============================== ==============================
VDD          4.70%, 32.9 mV (108 points)     1.84%, 12.9 mV (360 points)
VSS          4.48%, 31.3 mV (108 points)     1.95%, 13.6 mV (270 points)
============ =============================== ==============================

Both are still worst at the slices' pins. The slice's own drop adds to these
figures, within the 3% that the two levels share.

Rebuild from the grid
---------------------

The top was started again from synthesis with the names kept, and from its
grid with the straps, cut pitch, port buffer and the split hold repair above
(flow of 86cf57f, 6 threads). Synthesis gives 23,362 cells (23,944 before)
and 4,033 flops, since the configuration state stays in three bits.
Placement ends at -4.8 ps on clk_core at SS with ideal clocks.

The tree stage, timed at SS alone, puts the generator outputs at 96.2, 95.7
and 93.9 ps after the clk_core pin (2.3 ps apart; the port buffer adds about
8 ps to each), and balances clk_div2 to 486.5 ps against clk_core's 487.9 ps
at the top's registers. Setup after its repair is -58.3 ps. The hold stage,
with FF alone, found 1,113 endpoints and added 2,484 buffers, against 5,606
in the two-corner session of the first build, and ends at +8.6 ps with
placement parasitics. Its worst miss before repair was real at FF
(-269.6 ps at u_input_dist.input_index_q[0], behind the generator's enable
registers, which are clocked from the port buffer ahead of the tree).

Global route after that tree, with repair at SS alone and hold left out,
read -215.2 ps of setup and -161.0 ps of hold at SS (TNS -539.6 ps). The
worst setup paths run from the slices' and u_decision_out's scan chain ends
to the scan_out ports, which the flow's constraints time in the functional
mode as well; the first internal one misses by 16.7 ps. Hold at SS missed
because FF was the only corner of the hold repair: the generator's enable
registers are clocked from the port buffer, about 470 ps ahead of the tree's
leaves at SS and 290 ps at FF, so such paths are shorter at SS. The route
was stopped in its first iteration. The tree stage now repairs hold at SS
too, in its own SS session, and the hold stage then repairs FF; global route
repairs setup and hold at SS. Hold buffers only lengthen paths, so a repair
at one corner does not undo the other.

With that order (flow of 38644c1) the tree stage added 1,597 hold buffers at
SS and the hold stage 1,661 at FF, 3,258 in all against 5,606 in the first
build. Global route has no overflow (17.4% of the tracks, M3 27.2%, M7
8.4%, 1,038,594 um) and, after its repair at SS, reads -214.9 ps of setup
(TNS -278.1 ps) and -126.5 ps of hold. The setup misses are again the
scan_out ports in the functional mode. Three hold paths miss, from
err_thresh to slice 0 on clk_div4 to clk_div2 (-126.5 and -102.1 ps) and one
at -8.4 ps; the repair found 253 endpoints and added 769 buffers, and why it
left these is not yet read. The detailed route was started on this
database at 8 threads and had not ended when this was written.

The ECO still repairs with SS and FF loaded together, which has the same
flaw as the earlier stages had; it is not changed yet.
Rebuild with the scan pins beside the northern slices
-----------------------------------------------------

The build folder did not survive, so both levels were built again from
synthesis. The slice came out as before (the same ECO estimate, +14.57 ps of
setup and +15.00 ps of hold, and the same figures from ``make
measure-slice``). The top's synthesis again gives 23,362 cells.

At the global route of the last build the setup misses were the scan_out
ports of slices 0 to 2 in the functional mode, whose pins sat on the south
edge 350 to 600 um away. Those twelve chains now have their pins on the west
edge, in the channel below each slice, where the slice's own scan pins are
(``flow/top/pins.tcl``; the floorplan check takes the new sides). The tree
stage also writes the generator outputs at FF from the hold stage's session.

==================== ========================== ==============================
stage                flow of 38644c1            scan pins moved (e7ee78d)
==================== ========================== ==============================
placement, clk_core  -4.8 ps                    +3.7 ps
tree, setup (SS)     -58.3 ps                   +18.0 ps
generator outputs    96.2, 95.7, 93.9 ps (SS)   97.3, 96.6, 94.9 ps (SS);
                                                50.2, 50.1, 49.5 ps (FF)
hold buffers         1,597 (SS), 1,661 (FF)     1,347 (SS), 791 (FF)
global route         -214.9 ps setup,           +5.1 ps setup, +15.1 ps hold
                     -126.5 ps hold             (SS), no overflow (17.1%)
==================== ========================== ==============================

The hold stage, at FF alone on placement parasitics, found 1,424 endpoints,
added 791 buffers and left -9.6 ps on the history macros' write data (taps
into ``wd_in``, clk_div2 to clk_div4). Global route, with repair at SS alone,
ends with no overflow (17.1% of the tracks, M3 26.7%, 1,024,223 um), +5.1 ps
of setup and +15.1 ps of hold.

Keepouts beside the slices
~~~~~~~~~~~~~~~~~~~~~~~~~~

The 29 markers of the last route were wires and via enclosures up to 30 nm
inside a slice's outline next to its pins. A first attempt laid a ring of
obstructions 0.096 um wide round each slice on M2 to M6 for the detailed
route, open on each side's pin layer (M4 east and west, M5 south and north).
It made things worse::

    ring:     9,110  1,517  1,256  258  176  153  146  146   (iterations 0 to 7)
    no ring:  8,889  1,450  1,185  171  113   93   35   29

With the ring, 126 of the 146 markers lay at the east edge of the western
slices (x = 160.7 um), where the sample pins stand 0.192 um apart on M4: the
ring kept the vias off the edge, so the router went up from the pins inside
the outline instead. The ring was dropped and the route made again without
it, which gives the 29 markers of before, all shorts and spacing at the same
edges (x = 160.70 and 185.33 um) on M2 to M7, and two between signal wires and
the grid on M3.

The cause is the abstract, whose obstruction covers every pin on its own
layer. OpenROAD's abstract writer with ``-bloat_occupied_layers`` leaves no
opening round a pin in this version. An opening of one track pitch round
each pin on its own layer was written into the abstract in a scratch session
(132 pins on M4, 375 on M5) and works on the LEF, but the database holds the
slice's master frozen as it was read at the floorplan, and
``odb::dbBox_destroy`` leaves its obstructions in place. Such an abstract
must therefore be in the views before the floorplan, so it waits for the next
build of the top, and it has not been routed. An opening as wide as a track
pitch also exposes the slice's own wires on the next track to the top's
router, which the slice's routing near its edge must be checked for first.

Clock tree at the edges
~~~~~~~~~~~~~~~~~~~~~~~

The decision port registers arrive 541 to 713 ps after the clk_core pin at
SS in the tree stage, which is the port skew that sign-off run 2 failed. The
late ones hang from leaf buffers at the die's west edge that the tree builder
fed from a branch at (137.6, 431.7) um, 400 um away, through three long-wire
repeaters::

    clk_core_root  130.3 ps
    max_length18354  (138.3, 349.1) um   460.4 ps
    wire18353        (  6.9, 320.2) um   548.5 ps
    wire18352        (  5.1, 166.3) um   639.1 ps
    dec_data[45]$_DFF_P_/CLK             712.7 ps

The branch buffers of all three trees stand in the channels and along the
slices' edges, since the slices block the points that the tree's H shape
asks for, and the registers in the narrow strips between the slices and the
die's edges (the decision and gradient registers on the west, the sample
registers beside the notch and on the east) come 100 to 240 ps after the
middle. Trials of the tree stage in a scratch session on the scan database
(SS, placement parasitics, root buffers put back as in the flow, before
balancing and repair) gave, for the registers of each clock:

================================== ================================ ================
tree                               clk_core p5 / p50 / p95 / max    decision regs
================================== ================================ ================
as built                           449 / 473 / 618 / 713 ps         541 to 713 ps
-no_obstruction_aware              max 673 ps                       495 to 672 ps
-balance_levels                    as built                         as built
clusters of 30 within 80 um        max 640 ps                       530 to 640 ps
no sink clustering                 max 650 ps                       504 to 650 ps
-distance_between_buffers 60       p50 401, max 606 ps              515 to 606 ps
west and east strips on own roots  419 / 457 / 562 / 574 ps         470 to 497 ps
strips cut every 60 to 150 um      max 585 to 608 ps                418 to 571 ps
tiles of 70 to 140 um, own roots   max 591 to 710 ps                463 to 620 ps
strips, then roots delayed to meet 524 / 559 / 630 / 650 ps         546 to 576 ps
================================== ================================ ================

A strip's own root buffer joins the slices as a sink of the macro tree, so it
is clocked with the slices' pins, and its short tree then makes it later than
the middle. Giving the strips their own roots brings the decision registers
within 27 ps of each other, but the north strip of sample registers beside
the notch stays late, and delaying the other roots to meet the strips takes
the latest clk_core register past the 595 ps limit. None of these is in the
flow yet. The tree for the next build needs the strips as separate trees with
their roots delayed to the middle's arrival at their own pins.

ECO
~~~

The ECO now repairs a corner a session. At SS alone, on the routed
extraction, setup read +3.76 ps and hold -45.3 ps; repair design mended 213
slew misses (79 buffers, 41 resized cells) and hold repair ended at +15.0 ps
(36 buffers, and more with scan_en's case lifted). At FF alone, hold read
-71.9 ps at 543 endpoints, and 743 buffers took it to +15.0 ps. The two
sessions changed 977 cells.

Their incremental route on the routed top stopped five minutes in::

    [ERROR DRT-1231] Pin u_phase_loop.gather_phase_q\[5\]\[9\]$_SDFF_PN0_/SE does not have access point

A retry in the same session, with every signal wire taken off and the saved
guides kept, ended after six iterations at 1,801 markers spread over the
die (10,553, 3,107, 2,932, 1,870, 1,825, 1,807, 1,801), against 29 for the
route stage from its own global route. The ECO therefore now writes both
repair sessions' databases unrouted and routes the repaired placement afresh
in a third session (``flow/top/eco_route.tcl``): the new cells are legalized
with the others locked (largest move 40.8 um), every signal wire goes, and
global and detailed routing start over as in the route stage. Its global
route has no overflow (16.5% of the tracks, 985,934 um).

Its detailed route, ended after iteration 7 as in the route stage, leaves 60
markers (8,011, 1,568, 1,234, 152, 88, 68, 64, 60): 47 at the slices' pins as
before, and 13 spacing and short markers between signal wires and the grid.
The final stage on this layout, at SS alone, reads -32.2 ps of setup and
-30.1 ps of hold: the repairs were judged on the extraction of the route
stage's wires, and the fresh route moved them.

Final top
~~~~~~~~~

``make measure-flat`` on the final top and slice netlists with their
extractions:

============================== ====================== ======================
figure                         SS                     FF
============================== ====================== ======================
setup clk_core / clk_div2      -90.2 / +6.3 ps        +182.0 / +443.0 ps
hold clk_core / clk_div2       +26.2 / -79.2 ps       -5.2 / -63.7 ps
shift setup / hold (scan_clk)  -67.3 / -159.6 ps      +468.9 / -107.6 ps
insertion clk_core (max)       752.2 ps               514.7 ps
skew clk_core / clk_div2       717.4 / 271.0 ps       493.8 / 194.8 ps
clk_core to clk_div2, slices   68.2 to 90.5 ps        37.3 to 58.9 ps
clk_core to clk_div4, top      143.3 ps               92.1 ps
============================== ====================== ======================

The clk_core skew counts the three generator registers (34.9 ps at SS), which
are clocked ahead of the gates. The clock tree's slew stays under its limit
(258.7 ps worst at SS against 320 ps). The scan flush of the final top
netlist passes on all 40 chains (``make scan-sim-top`` with the final
database).

Sign-off run 3
~~~~~~~~~~~~~~

``signoff run signoff/thurso_crx.toml --record -j 12`` on this layout (flow of
bd26c93, against the slice's run 7, with the pending rows of run 2, 69 min)::

    SIGNOFF FAIL thurso_crx (not signed off): 20 passed; failed: rtl, ir, drc,
    lvs, levels; open: routing, slack, clocks, electrical

rtl, ir, drc and levels failed only on their pending rows, under which
nothing failed any more, and those rows are removed. Every register now
matches the RTL (305 of 14,775 points rest on random simulation). The IR drop
is 1.85% on VDD and 1.95% on VSS against 2.5%, worst at slices 7 and 0, and
the grid's via stacks no longer break V6 spacing. The misses:

============ ==================================================================
check        what failed
============ ==================================================================
lvs          2 shorts, VDD to _14175_ and net22288, VSS to _09681_, signal
             wires on M3 on the grid; the wells item as in run 2
routing      the ECO route's 60 markers (shorts to the slices at their pins,
             3 shorts and 10 spacing markers to the grid on M3)
slack        func hold -11.7 ps at FF (err_thresh into slice 4, 17
             endpoints); shift setup -67.3 ps at SS (div2_enable to
             input_index_q), hold -58.8 ps at SS and -43.0 ps at FF (scan_in
             to the first flops, 180 endpoints at FF), output hold from
             scan_clk to cfg_clk -100.9 ps; functional setup is met
clocks       port skew of clk_core 245.4 ps at SS against 47.1 ps, at
             u_decision_out.collect_bits_q[39] (702.9 ps against a mean of
             457.5 ps), 130 of 455 port registers over
electrical   128 pins over the 320 ps slew limit at SS (worst 623.4 ps at
             place15927/A), 13 at TT and 8 at FF
============ ==================================================================

Functional setup is met here while the flat run reads -90.2 ps. Sign-off
times the top against the slice's Liberty, which leaves out the paths inside
the slice, and the flat run times those too; which paths make the difference
was not read.
Power at TT is 219.06 mW for the top with its eight slices.

Rebuild with port register groups and opened pins
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was built again from the floorplan (flow of 519c818 for the
placement, the tree and the route, and of c10fa9f for the ECO) with three
changes.

Slice abstract. The obstruction on each signal pin's own layer now leaves an
opening round the pin, from the edge to a track past the pin's inner end and
two tracks to either side (``flow/slice/abstract.tcl``; 507 openings, 132 on
M4 and 375 on M5). With one track to either side the router found no access
point for ``adapt_en`` and ``dec_bits[0]`` of slices 0 to 4 (DRT-0073) and
stopped; a pin-access session on a DEF of the global route, with variants of
the LEF, showed that two tracks on both layers pass and that two on M5 alone
do not. Placement is the same as before (29,802 cells, +3.7 ps).

Port register groups. In sign-off run 3 the registers of clk_core at the
ports stood 245.4 ps off their mean in one tree with the rest. They now hang
from three
buffers of their own, each in the middle of its group: 144 at the ADC ports of
slices 0 to 2 along the notch, 241 at the other ADC ports along the notch's
horizontal edge, and 66 at the decision ports (``flow/top/cts.tcl``). Scratch
runs of the tree stage (SS, placement parasitics) gave:

================================== ============================= ==========
tree (clk_core port registers)     arrival, off their mean        clk_core
                                                                   max
================================== ============================= ==========
one net for all 451                629.8 to 751.4 ps, 70.0 ps     751 ps
three groups, balanced             510.1 to 593.5 ps, 42.8 ps     607 ps
three groups and the edge strips   649.1 to 729.4 ps, 41.0 ps     729 ps
three groups, the rest delayed     508.5 to 591.9 ps, 42.8 ps     687 ps
================================== ============================= ==========

The flow balances the three groups against each other only: 557.9, 548.2 and
559.5 ps at SS after three buffers ahead of the decision group's. clk_div2 is
then raised to clk_core's mean (499.5 ps) as before.

cfg_clk. In shift mode cfg_clk is a data output timed against scan_clk's mean
arrival at the registers, and in run 3 it left 100.9 ps too early. The tree
stage puts buffers ahead of its port buffer until it leaves after the
registers' mean, counting each register from its own generator output: 286.4
to 386.9 ps with four buffers, against a mean of 372.6 ps.

The tree stage added 3,191 hold buffers at SS and the hold stage 1,136 at FF
(1,347 and 791 before), and left +14.5 ps of setup (SS) and -9.6 ps of hold
(FF). Global route has no overflow (17.3% of the tracks, 1,035,280 um) and,
after 1,186 buffers for 705 slew misses and 601 hold buffers, reads -0.2 ps
of setup (dec_valid) and +3.4 ps of hold at SS.

On the global route's parasitics the groups read 761.1, 741.8 and 592.4 ps:
the estimate of the clock wires moves the long group trees far more than the
decision group's. The detailed route ends after iteration 7 with 67 markers
(8,746, 1,543, 1,225, 173, 86, 69, 68, 67): 54 at 16 of the slices' pins
and 13 between signal wires and the grid on M3. The openings did not remove
the markers at the pins: 30 of them are via stacks at the pin's inner end
(x = 160.43 to 160.52 um, at the east edge of the western slices), through
the obstructions of the layers above and below, which the openings leave
closed, and 19 lie at the edge itself.

ECO on this route
~~~~~~~~~~~~~~~~~

A first ECO on this route read the clock nets that share a name with their
buffer (the roots, the groups' trunks, cfg_clk's delay) without their
extraction: the SPEF reader took ``NAME:12`` for a pin of the instance NAME
(STA-1652), so those nets kept placement estimates. It balanced the groups
on those numbers (662.5, 622.4, 555.0 ps), and repair then read -145.2 ps of
setup at dec_valid; it was stopped during its route. The ECO now renames
such instances before it reads the extraction (``ECO_RENAME_CLASHES``), which
gives 511.0, 409.0 and 540.5 ps, and one buffer ahead of the east group brings
them to 536.6, 531.4 and 540.5 ps.

The sessions then run at SS, in shift at SS, in shift at FF and at FF, the
last so that its hold repair sees cfg_clk's final delay (flow of c10fa9f):

=============== ===============================================================
session         what it did
=============== ===============================================================
SS              one buffer ahead of the east group; 1,160 slew misses (30%
                margin) took 661 buffers and 479 resized cells; setup -58.8 to
                -10.5 ps (dec_valid, not repaired further); hold 352 endpoints,
                711 buffers, +25.0 ps
shift, SS       cfg_clk -124.1 to +12.7 ps with six buffers ahead of its port
                buffer; setup -5.4 to +16.2 ps (input_index_q); hold 225
                endpoints, 238 buffers
shift, FF       cfg_clk -34.9 to +18.2 ps with four more; hold 3,721
                endpoints, 427 buffers, +18.2 ps
FF              hold -42.1 to +25.0 ps (125 endpoints, 14 buffers)
=============== ===============================================================

The first attempt at the ECO's fresh route was killed by the kernel for lack
of memory (23.3 GB resident) while sign-off run 4 ran beside it, and the
route was started again alone, with the command of the make recipe. It ends
after iteration 7 with 47 markers (10,031, 1,888, 1,589, 171, 64, 48, 47,
47): 25 at 9 of the slices' pins and 22 between signal wires and the grid on
M3, 10 of them shorts. The final stage on this layout, at SS alone on the
flow's own extraction, reads -211.3 ps of setup (TNS -1,362.7 ps) and
-150.2 ps of hold. The worst setup paths start at the core reset's
synchronizer (u_core_reset.sync_q, clocked ahead of the generator's gates,
whose clock slew run 4 finds at 136.7 ps) and end at slice_in_valid and the
slices' core_rst_n; the worst hold paths end at the east group's registers
(slice_in_samples into u_input_dist.extended_word), which the fresh route
made later than the ECO had read them. The ECO'd top has no sign-off run and
no flat-timing run.

Sign-off run 4, route stage
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/thurso_crx.toml -D top=build/thurso_crx/unrepaired
--out build/so_top4u -j 8 --record`` on the routed top before the ECO
(``make top-unrepaired``, layout of 519c818, 70 min)::

    SIGNOFF OPEN thurso_crx (not signed off): 24 passed; open: routing, lvs,
    slack, clocks, electrical

Every miss is under a pending row. drc passes on the new pin openings (427 of
2,135 windows), IR drop is 1.85% on VDD and 1.96% on VSS, power 220.7 mW.

============ ==================================================================
check        what failed
============ ==================================================================
routing      the route's 67 markers: 54 at 16 slice pins, 13 to the grid on
             M3 (7 shorts)
lvs          2 shorts to the grid on M3; the wells item as before
slack        func setup met (+26.2 ps SS); func hold -106.3 ps at FF (309
             endpoints) and -49.5 ps at TT, before the ECO's hold repair;
             shift setup -6.4 ps; output hold scan_clk to cfg_clk -19.3 ps at
             SS (run 3: -100.9 ps)
clocks       port skew of clk_core 134.5 ps at SS (run 3: 245.4 ps), 389 of
             455 port registers over, the latest u_input_dist.extended_word
             [167] at 628.7 ps against a mean of 494.2 ps; clock slew at TT
             136.7 ps at u_core_reset.sync_q against 60 ps, 23 of 4,033 pins
             over (run 3: 56.0 ps, passed)
electrical   244 pins over the 320 ps slew limit at SS, 21 at TT and 12 at
             FF; at TT the worst is the east group's buffer input (474.0 ps)
============ ==================================================================

The port groups' buffers stand in the middle of their groups, so each is fed
by a long wire from the tree above it, which the tree builder left without a
repeater: 474 ps of slew at TT at the east group's buffer. That wire makes the
east group late at sign-off, where the ECO's extraction, read on the
placement estimate of that wire after a buffer was put ahead of it, saw it
early. The groups' buffers belong beside the root, with the groups' own trees
reaching out from there, or their trunks buffered; neither is built yet.

Run 4's timing report at TT also gives the slew at the slices' clock pins,
which sign-off does not judge at a macro's pin: up to 743.7 ps
(u_slice_0/clk_div2), 670.4 ps (u_slice_1/clk_div2) and 458.4 ps
(u_slice_5/clk_core), against 190.5 ps at most in run 3. The cause has not
been read.

Tree with buffers at the slices' clock pins, run 5
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The top was built again from its scan database (placement unchanged) with the
flow of f3e0bdc for the tree, the global route and the route, and of e6c9e83
for the ECO: ``make build/thurso_crx/5_2_route.odb`` (the tree and the global
route at the default THREADS=4; the detailed route was stopped after 20
minutes and run again with ``make THREADS=12``), then ``make THREADS=12
build/thurso_crx/6_final.gds``. The causes of run 4's clock misses were read
first, on its routed layout with the flow's extraction:

- The slices' clock pins at up to 743.7 ps of slew at TT: the tree builder
  clustered its macro sinks by four within 300 um, and the long-wire repair
  then drove the clk_div2 pins of slices 0 to 2 (88 um apart, each facing a
  channel between stacked slices) from one BUFx24 below slice 2, whose wire
  went round the slices.
- The clock slew at u_core_reset.sync_q (136.7 ps at TT): the synchronizer is
  a port register (dec_valid is gated by the core reset) and hung from a leaf
  of the decision group 164 um away; the decision registers in the strip
  along the die's west edge were driven from the channel between slices 3
  and 4, 50 um away (about 72 ps); the history macros' clock pins (25 fF)
  shared one buffer by two (92 ps).
- The east group's buffer input at 474 ps: the same macro clustering put it
  on one leaf with the clock pins of slices 5 to 7.

Changes (``flow/top/cts.tcl``): each slice clock pin gets a buffer just
outside the pin and one ahead of it at the channel's mouth on the central
channel's side, so that every slice pin is reached the same way and the
tree's macro sinks all lie in the central channel; macro sinks are clustered
by two within 20 um (one within 5 um crashed the tree builder, SIGSEGV in
writeClockNetsToDb); each history macro's clock pin gets a buffer; and
register clock pins over 60 ps at SS get a buffer for each group of them
within 30 um that share a leaf. In the ECO (``flow/top/eco_clock.tcl``) a
group's delay buffer now goes after the group's buffer, so that the trunk
keeps its extraction, and port registers more than 30 ps off the port
registers' mean are moved to a nearby leaf, fed from ahead of their leaf, or
delayed. The ECO's route now keeps the route stage's guides for the nets
that the repairs left alone (``flow/top/eco_route.tcl``): an incremental
global route gives guides to the nets of changed cells, and to the nets that
the repair sessions made, which are made again under their own names so that
the incremental route takes them up; every signal wire is then routed again
in detail from those guides.

=============================== ==================== ========================
figure                          run 4 layout         this layout
=============================== ==================== ========================
tree stage setup (SS)           +14.5 ps             +19.6 ps
hold buffers, tree and hold     3,191 SS, 1,136 FF   1,670 SS, 268 FF
tree stage hold (FF)            -9.6 ps              -4.4 ps
port groups at the tree (SS)    557.9/548.2/559.5    473.5/470.8/478.4 ps
global route                    17.3%, -0.2/+3.4 ps  16.98%, +5.3/+19.3 ps
route markers (iteration 7)     67                   64 (54 slices, 10 grid)
port groups, ECO's SS session   511.0/409.0/540.5    400.9/405.3/394.7 ps
ECO route markers               47 (fresh route)     49 (guides kept)
final stage (SS, own extr.)     -211.3 / -150.2 ps   -34.1 (clk_div2) / +2.5 ps
slice clock pin slew (TT)       up to 743.7 ps       8.8 to 14.7 ps
=============================== ==================== ========================

The slice clock pin slews are the flow's own extraction at TT (sign-off does
not judge a macro's pin). The route's markers fell per iteration 8,424,
1,461, 1,141, 115, 76, 65, 64, 64, and the ECO route's 9,330, 1,696, 1,438,
163, 79, 62, 49, 49 (38 minutes at 12 threads, 24.2 GB at its peak).

ECO sessions on this route:

=============== ===============================================================
session         what it did
=============== ===============================================================
SS              groups within 10.6 ps, no buffer; input_valid_q moved from a
                branch of the east group (367.6 ps) to a leaf at 406.5 ps; the
                synchronizer's buffer fed from ahead of its leaf (456.6 to
                369.9 ps), then a buffer ahead of its pin; 1,150 slew misses
                (30% margin) took 701 buffers and 459 resized cells; hold
                -87.3 to +25.1 ps (509 endpoints); setup +21.1 ps
shift, SS       cfg_clk -147.9 to +11.8 ps with seven buffers ahead of its
                port buffer; hold 154 endpoints
shift, FF       cfg_clk -36.8 to +16.3 ps with four more; hold 3,708 endpoints
                (412 repairs, 5,835 cells), +16.3 ps
FF              hold -23.7 to +25.0 ps (338 endpoints, 121 repairs)
=============== ===============================================================

The repairs of the shift mode's hold at FF took 5,835 hold cells for 412
repaired endpoints: the resizer puts a chain of BUFx2 on each. The top has
56,357 instances after the ECO (48,302 at the route stage).

Sign-off run 5, final top
^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run signoff/thurso_crx.toml --out build/so_top5 -j 8 --record`` on
the final top (flow of e6c9e83, 71 min)::

    SIGNOFF OPEN thurso_crx (not signed off): 24 passed; open: routing, lvs,
    slack, clocks, electrical

drc passes, IR drop is 1.85% on VDD and 1.96% on VSS, power 220.6 mW at TT on
the workload. The clock slew at the registers now passes (45.0 ps at TT,
slice_in_samples[79]; run 4: 136.7 ps). Every miss is under a pending row:

============ ==================================================================
check        what failed
============ ==================================================================
routing      49 markers: 34 at the slices' edges along the central channel
             (x = 160.48 to 160.70 um and 185.36 to 185.79 um), 15 between
             signal wires and the grid on M3 (7 shorts)
lvs          2 shorts to the grid on M3; the wells item as before
slack        func setup -34.1 ps (SS, 6 endpoints, clk_div2 inside the top)
             and -30.6 ps at dec_valid from the core reset synchronizer; func
             hold -25.8 ps (TT) and -42.1 ps (FF, 91 endpoints), the worst
             into the synchronizer's second stage; output hold at cfg_out_data
             -18.1 ps (TT) and -29.2 ps (FF); shift hold -45.9, -50.4 and
             -52.2 ps (SS, TT, FF) from the adc ports into extended_word
clocks       port skew of clk_core 121.9 ps (SS), 112.2 ps (TT), 105.0 ps
             (FF) against 47.1 ps: u_core_reset.sync_q at 553.8 ps against a
             mean of 431.9 ps, and the 25 decision registers behind the tree
             stage's buffers for slow clock pins 47 to 61 ps after the mean
electrical   12 pins over the 320 ps slew limit at SS (worst 360.6 ps at
             u_tap_update.gather_grad_q[6][141] D), 6 at TT, 2 at FF
============ ==================================================================

The ECO's view and sign-off's differ on the clock of the synchronizer and of
the decision registers. The ECO's SS session read the decision registers
within 30 ps of the mean and put the synchronizer within 30 ps by feeding its
buffer from ahead of its leaf and adding one buffer; sign-off reads them 47 to
121 ps late. The flow's own extraction of the route stage, timed alone with
this repository's constraints, agrees with sign-off (decision registers 50 to
59 ps after the mean, the synchronizer 94 ps), so the difference lies in the
ECO session's parasitics of those nets, which was not read further. The
synchronizer's buffer sits beside it and is fed over some 160 um from the
decision group's tree; the decision registers' buffers add one stage to
their leaf. Both belong on the general clk_core tree nearby, at the tree
stage, where the group trees are made.

The slack misses after the ECO come out 55 ps (setup) and 23 to 77 ps (hold)
off what the ECO's sessions read on the route stage's extraction, against
201 ps and 175 ps with the fresh route of run 4's ECO (the same comparison,
final stage against the sessions). The func hold misses at FF are into the
core reset synchronizer's second stage, whose clock the ECO moved later than
its first stage's; the shift hold misses are from the adc ports, whose hold
budget counts from scan_clk's mean arrival.

The slice markers are the ones of run 4 in kind: the router ends an M7 wire
on a track up to 0.24 um inside a slice's east or west edge (M7 is the only
layer that the slices leave open) and drops a via stack through the slice's
obstructions on M2 to M6 to reach a wire in the channel. An obstruction on
M7 along those edges, 0.6 um deep inside the outline, is tried below.

Own measurements on this layout: ``make measure-flat`` (flat timing in sta,
each level's final netlist and SPEF) and ``make scan-sim-top
SCAN_TOP_DB=build/thurso_crx/6_final.odb`` (40 chains flushed, 40 pass):

================================== =========================== ===============
figure (flat, SS / FF)             run 5 layout                bd26c93 layout
================================== =========================== ===============
func setup, clk_core / clk_div2    -60.0 / -34.1 ps (SS)       -90.2 ps
func hold, clk_core / clk_div2     -19.1 / -49.0 ps (SS),      -79.2 ps (SS),
                                   -42.1 / -40.9 ps (FF)       -63.7 ps (FF)
shift setup / hold                 +14.9 / -44.9 ps (SS),      -67.3 / -159.6,
                                   -48.3 ps hold (FF)          -107.6 ps
skew across the hierarchy (SS)     606.3 ps (clk_core, with    717.4 /
                                   the generator registers),   271.0 ps
                                   256.1 ps (clk_div2)
clk_core against clk_div2 in the   -8.1 to 60.6 ps             68.2 to 90.5 ps
slices (SS)
latest clk_core register (SS)      641.1 ps                    752.2 ps
clk_core against clk_div4, top     102.3 ps (SS), 62.1 ps (FF) 143.3 / 92.1 ps
clock-tree pins over their slew    0 of 43,883                 not recorded
limit (flat)
================================== =========================== ===============
