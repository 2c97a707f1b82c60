# Thurso-CRX

Thurso-CRX is the receive equalizer and phase-tracking DSP for one lane of a
self-homodyne coherent-lite optical receiver. Each 1.0625 GHz clk_core cycle it
takes 16 dual-polarization symbols of 6-bit baud-rate samples, equalizes them
with a 2x2 complex MIMO filter in eight hardened slices, derotates them by a
decision-directed carrier phase estimate, and delivers 64 bits of QPSK
decisions. The taps adapt by decision-directed LMS in a tap update engine on
clk_div2, the phase loop runs on clk_div4, and a ring of 256 snapshots of the
taps and phase in four SRAMs can be read out and restored over a 32-bit
configuration port. The block is built for ASAP7 with its own Yosys and
OpenROAD flow, as the slice `crx_slice` (placed eight times) and the top
`thurso_crx`.

![placed top](runs/thurso_crx_place.png)

The placed top, an L of 349.1 by 609.1 um with the eight slices in three
columns, 11.664 um between the two southern columns, and the four history
SRAMs at the elbow, as placed by the flow of 83a7983 (`runs/top_route.rst`,
"The southern channel and the history write at reset, a new build"). `runs/thurso_crx_route.png` is the final top of sign-off run
15 on this layout (flow of 13370ce), `runs/thurso_crx_eco_route.png` the
ECO's route of the new build with the final stage alone (sign-off run 16),
and `runs/crx_slice_route.png` the
routed slice, 149.9 by 79.9 um, of sign-off runs 10 and 11.

## Documents

- `doc/specification.rst`: formats, arithmetic, pipeline and loop timing,
  clocks, resets, modes and floorplan.
- `doc/interface.rst`: ports, packets, registers, and the outcome wherever
  requests meet.
- `doc/integration.rst`: bump map, clocking of the configuration master and
  the ADC and decision ports, and the reset order.
- `doc/design_review.rst`: the findings of the plan review and what covers them.
- `runs/`: the table of runs and the records of the runs that decided something.

## Targets and results

The slice is signed off (SIGNOFF PASS in its runs 10, 11 and 13, one layout;
run 13 on the present build).
The top is not. Its RTL of 41016bf and floorplan of 4940856 to 83a7983 are
laid out to GDS: through the ECO with the flow of abe2c17, through the last
repair and hold stages and the final stage with the flow of 13370ce.
Sign-off run 15 on it (`signoff run signoff/thurso_crx.toml --out
build/so_top15 -j 12 --record`, 13370ce) read SIGNOFF FAIL: 24 checks
pass, lvs is open only on the wells tool row, and routing, drc, electrical
and clocks fail (below); `runs/signoff.csv` held its figures until sign-off run 16
(below) wrote its own over the top's rows (power 223.9 mW, setup +14.5 ps,
hold +8.0 ps in run 15).
Sign-off run 14 (flow of 9205f6e) and run 13 (an earlier layout, 2943281,
whose RTL wrote a snapshot over the ring entry at the pointer when a clk_div4
or core reset was applied and whose southern columns stood 24.62 um apart)
are in `runs/top_route.rst`. The present flow (4cc87a4 and the commit
that records it) was built again from synthesis, both levels, in a new
build: the slice came out as run 10's, and the top's placement and tree as
83a7983's. Its global route stage now feeds the late clock branches on the
global route's wires, and its ECO those that the route stage's extraction
reads; the ECO's route ends with no marker. Sign-off run 16 checked the
ECO's route with the final stage alone (`make top-eco-only`), without the
last repair and hold stages, which have not run to the end on this build:
SIGNOFF FAIL, 25 checks passing with routing, drc and clocks among them,
failing slack (-0.97 ps on one endpoint), electrical (34 pins over the
slew limit) and levels (that build's slice had no sign-off run of its own
then) (`runs/top_route.rst`, "Late branches fed on the global route, a new
build"). The last finished layout of the whole flow is still run 15's.
`make signoff` on the present flow has not run to the end: its last repair
stage's held route stopped on a pin access error on a clean checkout of
00b4a95 and again here; the route step now retries after such a stop on a
kept net and routes to no marker, but the stage's route check then finds
43 new markers, so the stage fails (Open, below). The top's timing, DRC, LVS and IR figures rest on
the typical-only Liberty view and the empty GDS cell of the history SRAM
(`fakeram_256x64`), so they are estimates (`doc/integration.rst`, History
macros). Each figure names its run and the commit whose files made it.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 16 symbols per clk_core | 16 (`FIGURE symbols_per_core_cycle`) | bench `workload`, 41016bf |
| update loop latency | at most 8 clk_div2 cycles | 6 (`FIGURE update_latency_div2_cycles`) | bench `latency`, 41016bf |
| bench | every run passes | 12 of 12, with `reset_history`, which fails in 16 cases on the RTL before 41016bf | `signoff run signoff/thurso_crx.toml --only lock,design,bench,coverage,mutants`, 41016bf |
| mutants | survivors get better tests | 30 of 30 and 19 of 20 control mutants killed, one equivalent survivor (107) | the same run, 41016bf |
| coverage (whole design, top bench) | 90% of lines and branches | 99.08% lines, 97.5% branches | the same run, 41016bf |
| coverage (slice RTL) | 90% of lines and branches | 99.18% lines, 98.25% branches | slice sign-off run 11, 83a7983 |
| four-state reset simulation | no unknown control output | 5 runs pass, a run without the core reset fails | `make reset-sim`, 2e45c74 |
| scan shift simulation | every chain flushes | 4 slice and 40 top chains pass on netlists of the stitched databases, a broken chain fails | `make scan-sim-slice`, `scan-sim-top`, 8907aa4 |
| slice sign-off | SIGNOFF PASS | run 13 (the present build, rebuilt from synthesis at 14 threads): SIGNOFF PASS, 26 checks pass, setup +18.8 ps, hold +12.0 ps, power 23.6 mW, every figure it recorded equal to run 11's (`runs/signoff.csv` unchanged); run 11: SIGNOFF PASS, 26 checks pass, the layout of run 10 built again from synthesis (the ECO's slack before repair, the figures in `runs/signoff.csv` and the routed picture are those of run 10); mutants 30 of 30 and 19 of 20 control, survivor 104 alone | run 13: `signoff run signoff/crx_slice.toml --out build/so_slice13 -j 3 --record`, slice files of 00b4a95 (unchanged since); run 11: `--out build/so_slice11 -j 4 --record`, 83a7983 |
| slice cells | estimate 24,000, ceiling 72,000 logic | 45,128 synthesized, 51,696 placed | slice sign-off run 11, 83a7983 |
| slice setup and hold, SS and FF, func | 0 ps | +18.8 ps setup (SS), +12.0 ps hold (FF) | slice sign-off run 11, 83a7983 |
| slice hold, shift | 0 ps | +12.0 ps (FF) | slice sign-off run 11, 83a7983 |
| slice insertion, clk_core / clk_div2 (SS) | 595 / 714 ps | 213.5 / 228.7 ps | `make measure-slice` on run 10's layout (separate build), 62dabbc |
| slice skew, clk_core / clk_div2 (SS) | 80 ps | 18.1 / 26.4 ps | `make measure-slice` on run 10's layout (separate build), 62dabbc |
| slice clk_core against clk_div2 (SS, FF) | 60 ps | 11.2, 3.5 ps | `make measure-slice` on run 10's layout (separate build), 62dabbc |
| slice clock slew at register pins (TT) | 60 ps | 49.8 ps | slice sign-off run 11, 83a7983 |
| slice utilization, SLVT share | start at 56%, SLVT at most 35% | 59.6%, 0.3%, 51,696 cells placed | `make measure-slice` on run 10's layout (separate build), 62dabbc; utilization also in slice sign-off run 11 |
| slice IR drop | 0.5% | 0.222% VDD, 0.212% VSS | slice sign-off run 11, 83a7983 |
| slice routing, DRC, LVS | clean | 0 router violations, routing, DRC and LVS pass | slice sign-off run 11, 83a7983 |
| slice slew and port buffers | no miss | none | slice sign-off run 11, 83a7983 |
| slice power (TT, workload) | none | 23.6 mW | slice sign-off run 11, 83a7983 |
| channels between facing slices | at most 12 um | 8.1 um between stacked slices, 11.664 um between the southern columns (run 13's layout: 24.62 um) | `make check-floorplan-top` on the top's grid, 4940856 and 83a7983: 78 passed; on the floorplan of 9132098 it fails on slices 3 and 6 and 4 and 7 |
| top cells | estimate 15,000, ceiling 45,000 logic | 23,449 synthesized, 30,350 placed | top placement, 83a7983 |
| top setup at placement, SS | within 47 ps (clk_core), 94 ps (clk_div2) | +3.0 ps, +23.0 ps | top placement, 83a7983 |
| top tree stage (SS, FF, placement wires) | 0 ps | setup +24.3 ps, hold +12.9 ps; slice clock pins 344.6 to 368.2 ps; generator outputs 2.4 ps apart | top tree stage, 83a7983 |
| top global route | no overflow | 0, 17.35% of tracks, after 26 congestion iterations; setup -9.15 ps (SS) in the tap update engine, hold +12.0 ps | top global route, 83a7983 |
| top detailed route | no violation | 0 markers after five iterations (8,194, 741, 425, 21, 14, 0), 135 min at 12 threads, the first two 53 min each (beside a CI run for the first) | top route, 83a7983 |
| top ECO | no marker | setup +12.12 ps (SS), hold +25.01 ps (FF) estimated after its sessions; route: markers 8,767, 729, 274, 7, 6, 6, 0 by iteration, 108 min at 12 threads | `make THREADS=12 top-eco`, abe2c17 |
| top global route, clock step (new build) | latest clk_core register within 595 ps | on the global route's wires, before: 180 of 1,156 clk_core registers after 595 ps (up to 684.4 ps), `gather_grad_q[4][180]` 118.7 ps from clk_div2's mean; after: latest 575.1 ps, none after 595 ps, that register 63.3 ps; setup +5.6 ps, hold +12.1 ps after the stage's repairs, no overflow | `make THREADS=8 top-grt`, 4cc87a4 |
| top detailed route (new build) | no violation | 1 M4 spacing marker after seven iterations (8,580, 810, 439, 32, 1, 1, 1), 43 min at 14 threads; the ECO routes the whole top again | `make THREADS=14 top-route`, 4cc87a4 |
| top ECO (new build) | no marker | on the route stage's extraction: latest clk_core register 583.8 ps (mean 443.5 ps), none after 595 ps, the east branch fed again (506.9 to 571.3 ps); port registers none more than 35 ps off the mean; estimated after: setup +12.46 ps (SS), hold +25.01 ps (FF); 5,983 cells; route markers 9,318, 671, 277, 2, 1, 1, 0, 49 min at 14 threads | `make THREADS=14 top-eco`, 4cc87a4 |
| ECO's route, final stage alone (new build) | 0 ps | setup -0.67 ps (one endpoint), hold +24.2 ps at SS on its own extraction | `make top-eco-only`, recorded at the commit after 4cc87a4 |
| own measurements of the ECO's route (new build, SS unless given) | 595 ps insertion, 60 ps match, 100 ps skew, 0 ps slack | latest clk_core register 597.8 ps (over by 2.8 ps); no clock pin over 320 ps; clk_div2 11.5 ps and clk_div4 30.8 ps before clk_core at the top's registers; skew across the hierarchy clk_core 562.9 ps (241.9 ps without the generator's three registers), clk_div2 156.1 ps; flat hold +1.7 ps at FF, shift hold -13.1 ps (SS) and -19.7 ps (FF) at scan_clk; flat setup -406.9 ps (clk_div2) and -23.5 ps (clk_core), on the two heavy nets into the slices of run 15 | `make measure-flat` on `build/thurso_crx/eco_only`, recorded at the commit after 4cc87a4 |
| clk_core registers of the top over the insertion limit before the last repair stage (SS) | none over 595 ps | 100 of 1,156, up to 660.5 ps on the route stage's extraction and 667.6 ps on the ECO's (84 input distribution registers in the east strip, 16 decision collection registers) | own reading of the routed databases, abe2c17, `runs/top_route.rst`, "The ECO and the last repair stage on the new channel" |
| top last repair stage | late branches within 595 ps, no router marker | late branches fed again as before; a repeater for two clock loads at 430.7 and 442.1 ps; a late clk_div2 port register's leaf buffer and wire buffer made BUFx24; div_count[1]'s XOR copied ahead of 28 hold buffers; setup +14.96 ps (SS), hold +10.21 ps (FF) and +10.56 ps (shift, FF) estimated, 79 cells; route of 1,737 nets with 29,392 nearby nets kept: markers 5,424, 464, 384, 39, 1, 1, 0, 95 min | `make THREADS=14 top-fix`, 13370ce |
| top hold stage | no router marker | hold -35.31 to +10.39 ps (shift, FF), +7.60 to +10.21 ps (FF) estimated, 66 cells; route of 1,260 nets with 9,736 nearby nets kept: markers 1,485, 767, 747, 11, 0, 74 min | `make THREADS=14 top-touch`, 13370ce |
| top last repair stage (present build) | no router marker, no new route check marker | sessions: setup +6.85 ps, hold +18.24 ps (SS), +10.09 ps (FF, both modes) estimated, 107 cells; held route of 2,757 nets with 28,748 kept: first try stopped on DRT-1231 at `u_tap_update.gather_grad_q[4][124]$_DFF_P_/SI` (kept net `net28950`) in its third iteration, second try markers 6,254, 560, 504, 15, 0 (38 min at 14 threads); route check: 43 new markers (451 against 428 on the ECO's route), the stage fails | sessions `make THREADS=14 top-gds` at ea7343b; held route, splice and route checks run by hand with the recipe's commands, f64903b |
| routing demand | under 60% of tracks | 57% at most (southeast strip), the southern channel 46% | `runs/routing_demand.rst`, pin counts |
| top sign-off | SIGNOFF PASS | run 15: SIGNOFF FAIL, 24 checks pass, lvs open only on the wells tool row, routing, drc, electrical and clocks fail | `signoff run signoff/thurso_crx.toml --out build/so_top15 -j 12 --record`, 13370ce |
| top sign-off of the new build's ECO route, final stage alone | SIGNOFF PASS | run 16: SIGNOFF FAIL, 25 checks pass (routing, drc, clocks, ir 1.86% VDD among them), lvs open only on the wells tool row; slack fails (setup -0.67 ps func, -0.97 ps shift at SS, `div_count[1]`; hold +0.75 ps), electrical fails (34 pins over 320 ps at SS, worst `wire25110/A` 689.8 ps), levels fails (the slice of this build not yet signed off); power 34.8 mW, not comparable while the slice has no run | `signoff run signoff/thurso_crx.toml -D top=build/thurso_crx/eco_only --out build/so_top16 -j 8 --record`, 9dd18d1 |
| top setup and hold, both modes, SS, TT and FF (estimate) | 0 ps | run 15: setup +14.5 ps (SS, func; shift +284.2 ps), hold +8.0 ps (FF, func and shift); slack, parasitics and corners pass | top sign-off run 15, 13370ce |
| slew pins over the limit, top | none | run 15: `wire18551/A` 358.9 ps (SS), 352.4 ps (TT), 351.6 ps (FF), and `output573/Y` 325.4 ps (SS), against 320 ps | top sign-off run 15, 13370ce |
| port skew, clk_core and clk_div2 (SS, TT, FF) | 47.1 / 94.1 ps (5% of the period) | run 15: clk_core 57.5 ps at SS (149 of 455 port registers over, `u_input_dist.extended_word[300]` at 538.0 ps against a mean of 480.5 ps), within the limit at TT and FF; clk_div2 127.3, 111.6 and 101.0 ps at SS, TT and FF (`u_tap_update.gather_grad_q[4][180]`, 1 of 8) | top sign-off run 15, 13370ce |
| clock slew at register pins, top (TT) | 60 ps | run 15: passes | top sign-off run 15, 13370ce |
| top IR drop (estimate) | 2.5% | run 15: 1.99% VDD, 1.98% VSS (static) | top sign-off run 15, 13370ce |
| top routing, DRC, LVS (estimate) | clean | run 15: lvs no open and no short (open on the wells tool row); drc 78 markers, 75 of them M3 corner-to-corner, all between x = 65 and 88 um and y = 262 and 271 um, where run 14 had markers too; routing 83 rule markers (77 M3 corner spacing, 5 M4 between `net12493` and `net12606` at (70.45, 266.80 um), 1 M2), most in that area, some near x = 108 um, y = 200 um | top sign-off run 15, 13370ce |
| top power (TT, workload) | none | run 15: 223.9 mW | top sign-off run 15, 13370ce |
| top equivalence to the RTL (rtl) | every register | run 15: passes (6 of 6) | top sign-off run 15, 13370ce |
| generator outputs aligned | 15 ps at SS and FF | run 15, routed: 1.8 ps apart at SS, 0.9 ps at FF | `make measure-flat` on the final top of run 15, 13370ce |
| insertion at the latest register (SS) | 595 ps (clk_core), 714 ps (divided) | run 15: 654.9 ps at the latest clk_core register, in the top (84 of 1,156 after 595 ps, all at the south end of the east strip); in the slices 539.3 to 581.2 ps (clk_core) and 527.4 to 588.4 ps (clk_div2) | `make measure-flat` on the final top of run 15, 13370ce |
| clk_core against the divided clocks at the top's registers (SS, FF) | 60 ps | run 15: clk_div2 42.1 ps and clk_div4 61.7 ps before clk_core at SS (clk_div4 over), 38.0 and 49.6 ps at FF | `make measure-flat` on the final top of run 15, 13370ce |
| clk_core against clk_div2 in each slice instance (SS, FF) | 60 ps | run 15: -18.8 to 7.8 ps at SS, -11.4 to 9.1 ps at FF | `make measure-flat` on the final top of run 15, 13370ce |
| flat timing, func and shift (SS / FF) | 0 ps | run 15: func setup -311.8 ps (clk_div2) and -165.9 ps (clk_core) at SS, on paths into the slices whose first cell the flat session reads at 1,761 and 403 ps, which sign-off does not see; hold -8.7 ps (SS) and -4.0 ps (FF) at clk_core; shift hold -8.7 ps at scan_clk (SS) | `make measure-flat` on the final top of run 15, 13370ce |
| skew across the hierarchy, clk_core / clk_div2 (SS) | 100 ps | run 15: 620.1 / 176.4 ps (clk_core with the generator's three registers at 34.8 ps; 289.8 ps without them, not judged) | `make measure-flat` on the final top of run 15, 13370ce |
| clk_core phase at the ADC and decision ports (SS, TT, FF) | given to integration | run 15: mean over the top's clk_core registers 479.4, 366.0, 302.2 ps (`doc/integration.rst`) | `make measure-port-phase` on the final top of run 15, 13370ce |
| slew at the slices' clock pins (TT, own extraction) | none set | 31.3 to 146.6 ps (final top of run 10) | final top of run 10, c777a9f |
| scan shift on the final netlists | every chain flushes | 4 slice chains; 40 top chains on the final top of run 15 | `make scan-sim-slice` on run 7's netlist, 3169d91; `scan-sim-top` on the final top of run 15, 13370ce |
| CI (`.ci/run`, clean clone, empty HOME) | about 20 minutes | passes, 6 passed, 0 failed: 32 min on f4e3fe2 beside the ECO's sessions, 92 min on 13370ce at low priority beside a 14-thread route (the top floorplan check adds about 6 min) | clean clones of f4e3fe2 and 13370ce |

## Status

Closed: the specification, the reference model and its generated cases, the
full RTL of both levels at NUM_TAPS = 2, both levels placed at full size on
the designed floorplan, every bench run passing with mutants and coverage in
CI, the scan stitch and shift simulation at both levels (on the final
netlists too), the four-state reset simulation, and the slice routed to GDS
with SIGNOFF PASS (runs 7, 8 and 10, and run 11, the layout of run 10 built
again from synthesis).

The slice's ECO gives the paths between clk_core and clk_div2 registers, in
both directions, 100 ps of margin on top of the uncertainty, for setup and
hold (`constraints/crx_slice_func_eco.sdc`, `runs/slice_route.rst`): the
specification's 60 ps of insertion mismatch and about 40 ps of derates on
the top's two clock paths, which part at the generator.

The top's flow builds the slices' clock feeds by hand in its tree stage: one
buffer at the mouth of each slice pin's channel drives the wire to the pin,
the mouth buffers hang from chains of BUFx24 along the channel between the
southern columns and the input strip, fed from the root buffer's net, all
sixteen pins are matched to the latest, and the top's three trees are
balanced at the top's registers. The scan chains' end registers and the core
reset synchronizer are matched to the mean of all clk_core registers. The ECO
feeds a port group from another tree net through a buffer of its own, leaves
the slices' chains alone, and gives new guides to nets with moved pins. A
last repair stage (`make top-fix`) repairs the ECO's routed database on its
own extraction: it feeds each late branch of the tree builder's register
tree from an earlier level of the branch's own path, within 180 um and not
from a net that also feeds the slices' chains, and takes match buffers
off slice clock pins that came out late on the routed wires
(`flow/top/fix_tree.tcl`), takes out an ECO delay buffer of a port group
that came out late, puts a buffer ahead of a single port register that came
out early, buffers long nets near the slew limit halfway along their routed
wire, gives the far loads of a clock net whose driver is already the
strongest a repeater, makes the clock buffers of a late clk_div2 port
register stronger, feeds the input cone of a register clocked at the root
from ahead of long hold-buffer chains (`flow/top/fix_clock.tcl`), and
resizes other drivers. A hold stage (`make top-touch`) then extracts that
route again and repairs hold at FF in both modes. Each of the two routes
only the nets around its changed cells and the nets on pins that its repairs
moved (`flow/top/fix_route.tcl`, `flow/top/pin_map.tcl`), in a session of
their own, with every net within 1 um of their guides kept as it is and
every other net held as special shapes (`flow/held_route.py`); the new and
kept wires are then copied back op by op (`flow/splice_route.py`). The held
route's second session computes the pin access points, stops before routing
when a pin of a net to route or kept has no preferred access point, naming
the pins, and routes with those points; should the router stop on a pin of
a kept net (DRT-1231), that net loses its wire and the session runs again,
up to four times in all. Any other router error stops the stage.

The top of the present RTL (41016bf, which writes no snapshot and takes no
tap load at the clk_div4 edge where that domain's reset is applied) and
floorplan (4940856 to 83a7983, with 11.664 um between the southern columns
and the configuration data and handshake pins under the southwest column's
west strip) was built from synthesis in a new build. Its detailed route
ends with no marker after five iterations in 135 min at 12 threads, the
ECO's route after seven in 108 min, where whole routes of the earlier
floorplan took 35 to 42 min. The last repair stage's route (1,737 nets, with
29,392 nets kept near them) took 95 min and the hold stage's (1,260 nets)
74 min, both ending with no marker. The narrow channel needed two flow
changes on the way. Mouths of one channel a row apart now form one row of
the slice chains (618d1b7), and the configuration pins left the channel's
foot, where their wires kept the global route from converging, while cfg_clk
stayed there, because at the die's corner it made the clk_div4 tree 360 ps
later (`runs/top_route.rst`).

On run 15's final top, sign-off reads setup +14.5 ps at SS and hold
+8.0 ps at FF in both modes, no open or short, and passes its parasitics,
corners, constrained, exceptions, sdc, macros, power and simulation checks.
It fails electrical on two pins over the slew limit (`wire18551/A`, the head
of the east strip's late branch, which the last repair stage feeds over 163
um of unbuffered wire, and the output buffer `output573`), clocks on port
skew (clk_core 57.5 ps at SS, the east group late against a mean 10.5 ps
earlier than run 14's, likely from the decision branch's repeater; clk_div2
127.3 ps at SS at
`gather_grad_q[4][180]`, which the stronger clock buffers made later rather
than earlier), and drc on 78 corner and spacing markers in one area at x =
65 to 88 um, y = 262 to 271 um, which the flow's router did not report. Its
own measurements (`make measure-flat`) find 84 clk_core registers of the
top after 595 ps (up to 654.9 ps) and flat timing failing
(`signoff/pending`).

Sign-off run 14, on this layout with the flow of 9205f6e, read SIGNOFF FAIL:
an input swap by the repairs left a wire on the wrong pin (one open and one
short), the router did not check corner and end-of-line rules against the
nets it held as special shapes (150 markers), a hold-buffer chain cost
`div_count[1]` 28.1 ps of setup, two clock loads read 442 ps of slew, and
one clk_div2 port register stood 123.0 ps from its clock's mean. Each has a
change in 13370ce (`runs/top_route.rst`, the two last sections).

Open, each listed in `signoff/pending` where sign-off sees it:
- `make signoff` on a clean checkout of 00b4a95 stopped in the last repair
  stage's held route on DRT-1231 ("Pin
  u_tap_update.gather_grad_q[4][124]$_DFF_P_/SI does not have access
  point"). This machine's build of that flow, rebuilt from synthesis at 14
  threads, came to the same stage input (107 cells added or resized, 2,757
  nets to route). With the present held route, run by hand on that stage's
  folder with the recipe's commands (make had stopped at the access check
  before f64903b), the router stopped on the same pin in its third
  iteration (first try, 36 min; markers 6,254 and 561 before it). The pin
  is on a kept net (`net28950`); the route step took that net's wire off,
  and the second try routed with markers 6,254, 560, 504, 15 and 0 (38
  min). The splice copied 2,757 new and 28,748 kept wires. The stage's
  route check over every net then failed: 451 markers against 428 on the
  ECO's route, 43 of them new: 27 corner spacing (25 on M3), 11 end-of-line
  keep-out, 2 end-of-line spacing, 2 metal spacing and one M3 minimum
  width, between x = 34 and 337 um, y = 199 and 291 um (`build/thurso_crx/fix/reports/route_check.rpt`).
  They were not traced to their nets; they are of the kind that the router
  does not check against held nets (the item below). So the last repair
  stage fails, and with it the top's layout in `make signoff`; the hold
  stage, the final stage and the top's sign-off have not run on the present
  flow. Why the router finds no access point on a pin that a kept wire
  reached in the ECO's route was not traced.
- The top of the present flow was signed off only as the ECO's route with
  the final stage alone (sign-off run 16, on the previous build of the
  same flow: slack -0.97 ps at `div_count[1]`, 34 pins over the slew limit).
  On that route the latest clk_core register of the top comes at 597.8 ps
  at SS, 2.8 ps over the limit, which the last repair stage's late-branch
  step brings to 546.0 ps on estimates.
- Sign-off run 15 of the present top read SIGNOFF FAIL. Its failures:
  routing (83 rule markers, mostly in the drc area below), electrical (`wire18551/A` 358.9
  ps, `output573/Y` 325.4 ps), clocks (port skew clk_core 57.5 ps,
  clk_div2 127.3 ps), drc (78 markers at x = 65 to 88 um, y = 262 to 271
  um, not traced to their nets; run 14's routing check named nets there
  such as `net12597`, `net12493` and `net12606`). None of them has been
  repaired; the slew and the clk_core late registers share one cause, the
  unbuffered 163 um feed of `wire18551`.
- Route time: on the machine of runs 13 to 15 the top's detailed route took
  135 min and the ECO's 108 min, against 35 to 42 min on the earlier
  floorplan, and the last repair stage's route, with about 31,000 nets not
  held, took as long in its first iteration as a whole route; the cause
  was not found. The new build's machine routes the top in 43 min and the
  ECO in 49 min at 14 threads; the last repair stages have not run on it.
- The held route checks the nets it holds as special shapes only for plain
  spacing, as sign-off run 14 showed; nets within 1 um of a guide of a net
  to route are kept for a full check, and a rule violation against a held
  net farther away would go unseen by the router (sign-off's routing and
  drc checks read every net).
- Flat timing and skew across the hierarchy: on run 15's final top, flat
  setup fails at SS by 311.8 ps (clk_div2, taps[99] into slice 5) and 165.9
  ps (clk_core), on paths whose first cell inside a slice the flat session
  reads at 1,761 and 403 ps, which sign-off with the slice's
  view does not see; flat timing on run 13's layout had no such path. On
  the new build's ECO route the same two paths read -406.9 and -23.5 ps:
  they cross `net14406` (taps[99] to five slices from one BUFx5, 162.6 fF
  in the top's own extraction, 1,330.8 ps of wire delay in the flat
  session) and the 84.6 fF net of `place12751`; which reading, flat or
  sign-off's, is right has not been settled. Hold fails at clk_core (-8.7 ps at SS, -4.0 ps at
  FF) and at scan_clk in the shift mode (-8.7 ps, against flat timing's own
  port reference). Skew across the hierarchy is 620.1 ps for clk_core with
  the generator's three registers (34.8 ps at SS), 289.8 ps without them,
  and 176.4 ps for clk_div2, against 100 ps; the generator's registers are
  clocked ahead of its gates by design, and the core reset synchronizer,
  matched to the top's register mean, reaches one of them. clk_div4 comes
  61.7 ps before clk_core at the top's registers at SS (limit 60).
- Insertion: 84 of the top's clk_core registers come after 595 ps at SS
  (607.1 to 654.9 ps), all input distribution registers at the south end of
  the east strip, whose branch the last repair stage feeds from
  `clkbuf_2_1_0` over 163 um of unbuffered wire; that wire's load reads
  358.9 ps of slew in flat timing (`signoff/pending`, clock_insertion).
- lvs at the top lists the n-wells inside the slices as untapped. The slice
  is checked there only to its pins, and the slice's own lvs finds every
  n-well tapped; this is listed as a limit of the check (tried again in runs 10 to 15, unchanged).
- The history SRAM has only a typical Liberty view and an empty GDS cell, so
  the top's timing, DRC, LVS and IR figures are estimates.
- rst_div4_n is asynchronous. Asserted within the setup window of the
  clk_div4 edge that would take a snapshot write or a tap load, it meets
  that write or load as it changes, and the entry or the taps can then be
  left partly written. No constraint or test covers that window.
- The block forwards no clock for the ADC and decision buses; the
  integration notes give the clk_core phase that times them at SS, TT and
  FF (`make measure-port-phase`), which changes with every layout.
- The slices' clock pins saw up to 146.6 ps of slew at TT in run 10's top;
  no limit is set on them.
- Three registers of the clock generator are clocked by clk_core directly and
  are not on a scan chain, because only scan_clk runs in shift.
- Mutant survivors: one of the top's draw (107, slice 3 reloading its
  selected phasor every cycle) is equivalent in the functional mode. The
  slice's draw leaves only 104, the same change in the slice. A copy of it
  passes the slice's own bench, and by reasoning no input order that the
  specification allows reveals it; an in_index out of order or a gradient
  rule changed within an interval could, and neither is specified.
- The sign-off command accepts at most twelve bench runs, and the top's
  bench now has twelve.
- The hand-off views of the top were built from the final top of run 15
  and were not checked against the flat design.

## Building and testing

The tools are those of the machine: Yosys with its built-in `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus, KLayout and the ASAP7 platform under
`$FLOW_HOME`. The project's sign-off is the installed command `signoff`, which
the project needs and does not contain; only its SIGNOFF PASS is signed off.

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks, `signoff run --only lock,design,bench,coverage,mutants` at the
top and `--only lock,design,bench,coverage` at the slice, the four-state
reset simulation, the slice through synthesis, floorplan and global placement
with its flow checks, `signoff run --early` at both levels, and the floorplan
checks of the placed slice and of the top's grid, built on the slice's CI
views in a folder of its own.

| target | what it builds |
|---|---|
| `make slice-place`, `slice-scan`, `slice-cts`, `slice-grt`, `slice-route`, `slice-eco`, `slice-final`, `slice-gds`, `slice-abstract` | the slice stages into `build/crx_slice/` |
| `make top-place`, `top-scan`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-fix`, `top-touch`, `top-final`, `top-gds` | the top stages into `build/thurso_crx/` |
| `make top-views` | the hand-off views into `build/thurso_crx/views/` |
| `make top-unrepaired` | the routed top filled, extracted and streamed without the ECO, into `build/thurso_crx/unrepaired/`, for `signoff run signoff/thurso_crx.toml -D top=build/thurso_crx/unrepaired` |
| `make top-notch-order`, `top-bumps`, `check-bumps` | the notch pin order, the bump map and its check against the sign-off configuration |
| `make reset-sim`, `scan-sim-slice`, `scan-sim-top`, `scan-sim-broken` | the four-state reset simulation and the scan shift simulations |
| `make measure` | insertion, skew, clock match, clock-tree slew, SLVT share and utilization per partition, and flat timing |
| `make signoff` | both levels to GDS, then `signoff run` at each and every check above; the slice's parts run when the top's layout fails, and a part whose layout could not be built is listed as failed, not run (`build/signoff_all/results.txt`) |
| `make ci` | the CI run above |

Stages rebuild when the hash of their inputs changes, so a fresh checkout
with a kept `build/` reruns nothing that is unchanged.

The thread count is make's `THREADS` (4 unless given). Results repeat at a
given count. In the present build the slice ran at 8 throughout (its layout
came out as run 10's), the top's placement, tree and global route at 8, and
its detailed route and ECO at 14; the final stage of the ECO's route
(`make top-eco-only`) at 8. The build of sign-off run 15 (no longer at
hand) ran the top's detailed route and ECO at 12, and its last repair, hold
and final stages at 14. The top of sign-off runs 10 to 13
was an earlier build (placement, tree and routes at 8, the ECO, last repair
stage and final stage at 14, the hold stage at 8).
