Slice from placement to GDS
===========================

The placed slice of run 7 was taken through scan stitching, clock tree
synthesis, global and detailed routing, a timing ECO, fill and stream-out,
and then through a whole ``signoff run``. Each stage reads the checkpoint of
the one before it, so a change was rerun from the stage that it touched.

Placement again, with scan_en buffered
--------------------------------------

scan_en is held at 0 by case analysis in the functional constraints, so
repair left its net of 4,400 loads unbuffered. Placement now frees the case
for repair_design, which gives the net a tree of 185 buffers. The rerun ends
with 49,003 cells at 56.6% utilization and +2.6 ps (clk_core) and +128.8 ps
(clk_div2) at SS with ideal clocks.

Scan, tree and route
--------------------

================ =================================================================
stage            result
================ =================================================================
scan             4 chains of 1236, 1236, 1237 (clk_core) and 699 (clk_div2) flops
clock tree       setup +9.1 ps, hold +12.4 ps with SS and FF loaded, 1,982 hold buffers
global route     0 overflow, 25.4% of tracks (M2 50.8%), 302,802 um, setup -4.0 ps, hold +7.4 ps
detailed route   0 violations after 4 passes, 40 min on 8 threads, 14.6 GB peak
extracted        setup +21.2 ps, hold +3.9 ps (RCX, SS and FF)
================ =================================================================

The first ECO stopped in detailed routing with ``checkConnectivity break,
net err_thresh[3]`` and a crash. The ECO had extracted parasitics in the same
session, and extraction drops the router's patch wires from the loaded
database, so the incremental route found broken nets that it had not
touched. Extraction now runs in a session of its own, and the ECO reads its
SPEF. The rerun added two hold buffers and routed clean. Final fill then
stopped with DPL-0050, because the rows hold RVT cells and only LVT fillers
were named; fillers of all three flavours are now given.

Clock trees, measured
---------------------

``make measure-slice`` on the final database with its SPEF, one corner and
mode a session (insertion is the late arrival with the 5% derates, skew the
spread of those arrivals):

====== ===================== ===================== ===================== ================
corner clk_core ins. / skew  clk_div2 ins. / skew  clk_core vs clk_div2  worst tree slew
====== ===================== ===================== ===================== ================
SS     210.9 / 16.7 ps       226.3 / 25.9 ps       11.2 ps               62.7 ps
FF     127.9 / 12.1 ps       136.9 / 22.7 ps       3.2 ps                49.3 ps
====== ===================== ===================== ===================== ================

The targets are 595 ps (clk_core) and 714 ps (clk_div2) of insertion, 80 ps of
skew and 60 ps between the two. SLVT is 0.4% of cells (176 of 46,826), and
utilization 56.5%.

First sign-off run
------------------

``signoff run signoff/crx_slice.toml`` on that database ended in SIGNOFF
FAIL, with 23 checks passed, among them drc, lvs, routing, equiv, crossings,
coverage, mutants, gatesim and power. It failed on:

============ ==================================================================== ===============================
check        report                                                               cause
============ ==================================================================== ===============================
electrical   46 ports meet logic with no buffer (in_samples, in_valid, scan_en)   no input buffers at placement
electrical   20 to 26 pins over the 320 ps slew limit, worst 371 ps at SS         no design repair after routing
slack        hold in shift mode -30.5 ps at SS, scan_en to SE pins, 10 endpoints  functional case held scan_en
ir           VDD 0.668%, VSS 0.632% against 0.5%, at a clk_core leaf buffer       23.1 mW on the grid
record       runs/signoff.csv has no row for crx_slice                            run without --record
============ ==================================================================== ===============================

The ECO now buffers every input port that meets logic, runs repair_design,
and repairs hold a second time with the shift constraints loaded. The drop
comes from the grid itself. The slice takes 23.1 mW at TT in the workload,
about twice the 12 mW of the plan's estimate, and its straps were sized for
that estimate. Wider M5 and M6 straps need a new floorplan and a full rerun
of the slice, which was not made.

Second ECO and sign-off run
---------------------------

The ECO on the routed database of the first run added 47 port buffers, 3
slew buffers and 16 hold buffers (66 cells), and its incremental route came
from 604 violations to 0 in 32 minutes. A first attempt was lost after its
route, because the ECO script was edited while the session was reading it
(``invalid command name "lobal_connect"``).

``signoff run signoff/crx_slice.toml --record`` on the result passed
electrical (the port buffers and the slew misses are gone), drc, bench,
coverage and mutants, and failed as follows:

============ ========================================================================
check        report
============ ========================================================================
netlist      Yosys refuses the final netlist in rtl, structure, crossings, equiv,
             power and gatesim: ``Cannot add cell \port_buffer9437 because a
             signal with the same name was already created``
parasitics   52 nets without parasitics, the port buffers' nets
slack        hold -3.7 ps at FF in func (in_samples[7] to u_mimo_eq.digits_q[12]),
             -3.6 ps at FF in shift (scan_en to SE), 9 endpoints each
lvs, routing 6 nets open on M1 at hold buffers after the incremental route
============ ========================================================================

=============== ================= =================
figure          run 1             run 2
=============== ================= =================
setup, SS       +21.0 ps          see slack row
hold, func      +9.1 ps (FF)      -3.7 ps (FF)
hold, shift     -30.5 ps (SS)     -3.6 ps (FF)
slew misses     20 to 26 pins     0
port buffers    46 ports missing  0
opens           0                 6
=============== ================= =================

insert_buffer numbers the buffer's name and the net's with one counter, so
``-buffer_name port_buffer -net_name port_buffer`` gave both one name. The
ECO now names the nets ``port_net``; it has not been rerun. The opens and the
remaining hold misses have no fix yet, and the IR drop was not judged in run
2 because its power step could not read the netlist.

Third ECO and sign-off run
--------------------------

With the nets named apart and hold repaired to a 15 ps margin, the ECO changed
428 cells, and its incremental route ended with 0 violations. Sign-off run 3
(``signoff run signoff/crx_slice.toml``, SIGNOFF FAIL) reads the netlist again, so structure, crossings and equiv pass, and
functional hold passes. It finds:

=============== ============== ============== ==============
figure          run 1          run 2          run 3
=============== ============== ============== ==============
setup, func SS  +21.0 ps       not read       -85.5 ps
hold, func      +9.1 ps (FF)   -3.7 ps (FF)   passes
hold, shift     -30.5 ps (SS)  -3.6 ps (FF)   -0.2 ps (FF)
opens           0              6              167
IR drop, VDD    0.668%         not read       0.688%
=============== ============== ============== ==============

The setup miss lies on the input paths (in_samples[50] to
u_mimo_eq.digits_q[83]), where the port buffer and the new hold buffers add
up, because setup was repaired ahead of hold. The opens are M1 connections at
hold buffers that the incremental route left, and they grow with the number of
buffers. The run also failed its record check, because runs/signoff.csv holds
run 2's figures, which have no power figure. Run 1 is the best slice database so far. A fix to try next is to
destroy and reroute the wires of every net that touches a new cell's
neighbours, and to repair setup again after hold.

Fourth ECO and sign-off run
---------------------------

Two causes were found in the ECO script. The incremental global route
started after the repairs, so the nets that the repairs made had no guides,
and the detailed route left them open. And the repairs read the routed
extraction alone, in which a new net has no wire load, so the hold buffers on
the input paths cost setup that the repair did not see::

    in_samples[50] (in)         0.7687
    hold9526/Y  BUFx2           0.7963
    hold9487/Y  BUFx2           0.8224
    port_buffer9458/Y  BUFx2    0.9016   20.58 fF, slew 169.9 ps
    hold9488/Y  BUFx2           1.0332
    ...                                  -85.5 ps at SS

The ECO now estimates every net from placement first and reads the
extraction over it, so that a net that a repair changes is estimated again,
and it starts the incremental route ahead of the repairs. It changed 369 cells,
with +9.0 ps of setup and +15.0 ps of hold in its own estimate, and its route
ended with 0 violations (47 min at 4 threads).

=============== ============== ============== ==============
figure          run 1          run 3          run 4
=============== ============== ============== ==============
setup, func SS  +21.0 ps       -85.5 ps       +16.9 ps
hold, func      +9.1 ps (FF)   passes         +13.6 ps
hold, shift     -30.5 ps (SS)  -0.2 ps (FF)   passes
opens           0              167            0
IR drop, VDD    0.668%         0.688%         0.686%
=============== ============== ============== ==============

Sign-off run 4 (``signoff run signoff/crx_slice.toml --record``, layout from
the flow of a4d561b, bench of 7dab4b2) passed every check but the IR drop
(0.686% on VDD, 0.684% on VSS) and the pending rows that it cleared, which
have since been taken off the list: routing, lvs, parasitics, slack and
record failed only on those rows. Its figures are in ``runs/signoff.csv``
(23.3 mW, 6,484.7 um2 of cells).

IR drop
-------

The drop lies in the M1 and M2 rails between the M5 straps, which stand
10.8 um apart for each net. The solver of run 3 was run again in a scratch
session on run 3's layout and power, with the grid of the floorplan stage
rebuilt at other M5 pitches (M1, M2 and M6 unchanged, the M6 supply pins
unchanged):

============================ ============ ============
M5 straps                    VDD drop     of VDD
============================ ============ ============
0.12 um at 10.8 um (built)   4.82 mV      0.69%
0.12 um at 5.4 um            3.17 mV      0.45%
0.12 um at 3.6 um            1.54 mV      0.22%
============================ ============ ============

At a 5.4 um pitch the straps cover 5.8% of the M5 area instead of 2.9%.
The 5.4 um result left little margin on a layout that would change, so the
slice was built again from its floorplan with the straps at 3.6 um (8.7% of
M5), at 8 threads in 97 minutes:

================ =================================================================
stage            result
================ =================================================================
global route     0 overflow, 302,998 um, setup -5.6 ps, hold +12.1 ps
detailed route   0 violations, 44 min 54 s on 8 threads, 15.1 GB peak
ECO              setup +14.6 ps, hold +15.0 ps (its own estimate)
================ =================================================================

Sign-off run 5 (``signoff run signoff/crx_slice.toml --record``, flow of
2ebe874) passed every check. Its IR drop was 0.218% on VDD and 0.213% on VSS,
at the same clk_core leaf buffer as before (1.52 mV). The pending row for the
IR drop was taken off while the run was going, and the run still read it, so
its verdict is FAIL on that row alone. Setup is +18.0 ps (SS) and hold
+12.8 ps (shift, FF), at 23.34 mW. ``make measure-slice`` and the scan flush
of the final netlist (4 chains) pass on this layout.

Sign-off run 6, the same command on the same layout with no pending row for
the slice, signed it off (83 min at ``-j 4``)::

    PASS  ir           2 of 2 items passed, 4839 s
    PASS  drc          3 of 3 items passed, 4910 s
    PASS  mutants      2 of 2 items passed, 4991 s
    SIGNOFF PASS crx_slice: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

The mutants check passed with survivors 6, 104, 105, 108 and 109, as in
run 4.

Sign-off run 7
--------------

The build folder was lost between sessions, and the slice was built again
from synthesis with the flow of 2ebe874 (no slice stage had changed since).
The layout came out the same: the ECO's own estimate (+14.57 ps setup,
+15.00 ps hold), ``make measure-slice`` (insertion 212.9 and 227.6 ps, skew
18.0 and 25.9 ps, clk_core against clk_div2 11.5 ps at SS and 3.7 ps at FF,
utilization 56.8%, SLVT 0.3%) and the scan flush of the final netlist (4
chains) all match run 6.

The slice now has a bench of its own (``tb/crx_slice_tb.sv``, listed as an
extra bench of the slice), written from the port table. It drives the slice
alone and checks every output during and after each reset and while the
valids are low. Run by hand against copies of the RTL with one mutant each,
it fails on survivors 6, 105, 108 and 109 of the earlier draw and passes on
104.

Sign-off run 7 (``signoff run signoff/crx_slice.toml --record -j 4``, commit
3169d91 for the bench, 57 min) signed the slice off again::

    PASS  mutants      2 of 2 items passed, 3174 s
    SIGNOFF PASS crx_slice: 26 passed; not applicable: frozen, macros, antenna,
    rebuilt, levels, goals, faults, record

Setup is +18.0 ps (SS), hold +12.8 ps, power 23.34 mW and the IR drop 0.218%
on VDD and 0.213% on VSS, as in run 6. The only mutant left alive is 104
(``u_gradient.select`` stuck at 1, which reloads the selected phasor every
cycle). An odd word's accumulator samples the product before a wrong phasor
could reach it, and an even word's successor is derotated by the same phasor,
so no input order that the specification allows shows it. An in_index that
breaks the word order, or a gradient rule changed within an interval, could,
and neither is specified, so no test was written for them. Coverage stays at
99.2% of lines and 98.2% of branches (lines 275 and 276 of
``crx_gradient.sv`` and the else branch at its line 273 are not reached).

Margin on the clock crossings, sign-off runs 9 and 10
-----------------------------------------------------

Flat timing of the top of run 8 (``make measure-flat``, the top's netlist
and extraction with the slice's in each instance) failed inside the slices
on paths between clk_core and clk_div2 registers: hold -47.0 ps at FF (TNS
-11,948.6 ps), and at SS hold -34.8 ps (slice 0, from clk_core to clk_div2)
and -19.7 ps (slice 1, clk_div2 to clk_core) and setup -45.8 ps (slice 0).
The slice signs off with both clock pins ideal, while the top brings the
two clocks on paths that part at the clock generator about 400 ps ahead of
the slice's pins at SS. One such path at FF, from a tap hold register
(clk_div2) to its taps_use register (clk_core), read +50.1 ps of hold in the
slice alone. The specification times every core-to-divided crossing with
one core period less any insertion mismatch, and allows 60 ps of mismatch
at a partition's registers.

The slice's ECO now reads ``constraints/crx_slice_func_eco.sdc``: the
sign-off constraints, and an uncertainty between clk_core and clk_div2, in
both directions, of the specification's own plus a margin, for setup and
hold. Sign-off and the views still read the sign-off constraints. A session
on the routed slice showed that the uncertainty between the two clocks
replaces each clock's own on those paths (the tap hold path above: 8.0 ps of
clock uncertainty with the sign-off constraints, 68.0 ps of inter-clock
uncertainty with a 60 ps margin, slack +50.1 and -9.9 ps). The slice was
rebuilt from its ECO in a separate build (``THREADS=3`` and 6), and flat
timing was run with it in the final top of run 8, whose own build did not
change.

==================================== ============== ============== ==============
figure                               run 8          run 9, 60 ps   run 10, 100 ps
==================================== ============== ============== ==============
ECO before repair, setup / hold      (no margin)    -32.8 / -48.9  -72.8 / -88.9
cells added or resized by the ECO    (no margin)    1,875          4,901
placed cells, utilization            47,219, 56.8%  48,690, 57.7%  51,696, 59.6%
sign-off                             PASS, 26       PASS, 26       PASS, 26
setup SS, hold FF (sign-off)         +18.0, +14.5   +19.3, +12.2   +18.8, +12.0
power (TT)                           23.34 mW       23.42 mW       23.61 mW
flat func SS, setup / hold, every    -45.8 / -34.8  -45.7 / +5.4   -45.4 / +15.2
path
flat func SS, register to register   -45.8 / -34.8  not run        +16.7 / +16.7
flat func FF, hold, every path       -47.0          -9.1           +5.0
flat func SS, clk_div2 setup         +13.6          -20.0          +16.7
==================================== ============== ============== ==============

With 60 ps the hold buffers that FF asked for cost setup at SS: a path in
slice 1 from ``u_decide.prev_pd_q[0]`` (clk_core) to ``stat_phase[12]``
(clk_div2) carried ten BUFx2 hold buffers and read -20.0 ps of setup in flat
timing, where the top set the two clocks about 95 ps apart at its registers
with the derates (the slice's pins 65 ps apart, its own trees 30 ps). That
is beyond a 60 ps margin, and gave the 100 ps of run 10: the specification's
60 ps of mismatch and about 40 ps of derates on the unshared top paths.

With run 10's slice, every register-to-register path of the flat design
passes at SS and FF. The remaining flat miss in the functional mode is the
ADC inputs' setup (-45.4 ps), whose port budget in flat timing counts from
a mean over the slices' registers too; sign-off, which sees the slices as
blocks, passes them. The top has not been built with this slice yet: its
ECO and last repair stage read the slice's final views, so they run again.

Sign-off run 10: ``signoff run signoff/crx_slice.toml --out build/so_slice10
-j 4 --record`` in the separate build (about 45 min): SIGNOFF PASS, 26 checks,
mutants 30 of 30 and 19 of 20 control, coverage 99.2% of lines and 98.2% of
branches, IR drop 0.222% (VDD) and 0.212% (VSS). ``make measure-slice`` on it:
insertion 213.5 / 228.7 ps at SS, skew 18.1 / 26.4 ps, clk_core against
clk_div2 11.2 ps at SS and 3.5 ps at FF, SLVT 0.3%.
