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

The placed top, an L of 349.1 by 609.1 um with the eight slices in three columns
and the four history SRAMs at the elbow, as placed on the RTL of f2f787b (`runs/top_place.rst`, `runs/top_route.rst`). The final
top after its ECO (flow of e6c9e83, sign-off run 5) is `runs/thurso_crx_route.png`, and the routed slice,
149.9 by 79.9 um, of sign-off runs 5 to 7 is `runs/crx_slice_route.png`.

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

The slice is signed off (SIGNOFF PASS in its run 7); the top is not. Each
figure names its run and the commit whose files made it.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 16 symbols per clk_core | 16 (`FIGURE symbols_per_core_cycle`) | bench `workload`, f47a883 |
| update loop latency | at most 8 clk_div2 cycles | 6 (`FIGURE update_latency_div2_cycles`) | bench `latency`, f47a883 |
| bench | every run passes | 11 of 11 | `signoff --only lock,design,bench,mutants`, f47a883 |
| mutants | survivors get better tests | 30 of 30 and 19 of 20 control mutants killed, one equivalent survivor | `signoff --only lock,design,bench,mutants`, af09799 |
| coverage (slice RTL) | 90% of lines and branches | 99.2% lines, 98.2% branches | slice sign-off run 7, 3169d91 |
| four-state reset simulation | no unknown control output | 5 runs pass, a run without the core reset fails | `make reset-sim`, 2e45c74 |
| scan shift simulation | every chain flushes | 4 slice and 40 top chains pass on netlists of the stitched databases, a broken chain fails | `make scan-sim-slice`, `scan-sim-top`, 8907aa4 |
| slice sign-off | SIGNOFF PASS | run 7: SIGNOFF PASS, 26 checks pass; mutants 30 of 30 and 19 of 20 control, survivor 104 alone | `signoff run signoff/crx_slice.toml`, 3169d91 (slice flow of 2ebe874) |
| slice cells | estimate 24,000, ceiling 72,000 logic | 45,128 synthesized, 46,826 placed | slice sign-off run 1, e35fa10 |
| slice setup and hold, SS and FF, func | 0 ps | +18.0 ps setup (SS), +14.5 ps hold (FF) | slice sign-off runs 5 to 7, layout of the flow of 2ebe874 |
| slice hold, shift | 0 ps | +12.8 ps (FF) | slice sign-off runs 5 to 7 |
| slice insertion, clk_core / clk_div2 (SS) | 595 / 714 ps | 212.9 / 227.6 ps | `make measure-slice` on run 7's layout, 3169d91 |
| slice skew, clk_core / clk_div2 (SS) | 80 ps | 18.0 / 25.9 ps | `make measure-slice` on run 7's layout, 3169d91 |
| slice clk_core against clk_div2 (SS, FF) | 60 ps | 11.5, 3.7 ps | `make measure-slice` on run 7's layout, 3169d91 |
| slice clock slew at register pins (TT) | 60 ps | 48.8 ps | slice sign-off run 7, 3169d91 |
| slice utilization, SLVT share | start at 56%, SLVT at most 35% | 56.8%, 0.3% | `make measure-slice` on run 7's layout, 3169d91 |
| slice IR drop | 0.5% | 0.218% VDD, 0.213% VSS with M5 straps at 3.6 um (run 4: 0.686%, 0.684% at 10.8 um) | slice sign-off run 7, 3169d91 |
| slice routing, DRC, LVS | clean | 0 router violations, routing, DRC and LVS pass | slice sign-off run 7, 3169d91 |
| slice slew and port buffers | no miss | none | slice sign-off run 7, 3169d91 |
| slice power (TT, workload) | none | 23.3 mW | slice sign-off run 7, 3169d91 |
| top cells | estimate 15,000, ceiling 45,000 logic | 23,362 synthesized, 29,802 placed | top placement, e7ee78d |
| top setup at placement, SS | within 47 ps (clk_core), 94 ps (clk_div2) | +3.7 ps, +35.6 ps | top placement, e7ee78d |
| generator outputs aligned | 15 ps at SS and FF | routed final top: 96.8, 96.8, 94.6 ps at SS (2.2 ps apart), 50.1, 50.4, 49.7 ps at FF (0.7 ps apart) | `make measure-flat` on the final top, ee89f41 |
| top insertion at the top's flops (SS) | 595 ps (clk_core), 714 ps (divided) | 670.9 ps at the latest clk_core register (SS) (e6c9e83: 641.1 ps) | `make measure-flat` on the final top, ee89f41 |
| top global route | no overflow | 0, 16.55% of tracks | top global route, ee89f41 |
| top detailed route | no violation | route stage 4 markers, the ECO's route 44, all between signal wires and the grid on M3, none at the slices' edges (e6c9e83: 64 and 49, 54 and 34 at the slices' edges); with the grid's stacks split on M3 (separate build, no sign-off read): route stage 0, the ECO's route 0, final stage setup +3.0 ps and hold +33.0 ps at SS on the flow's extraction | top route and ECO, ee89f41; separate build, b77a800 |
| top timing after the ECO, own extraction (SS) | 0 ps | setup -0.7 ps (clk_div2, inside the top), hold +22.4 ps (e6c9e83: -34.1, +2.5 ps) | final stage of the ECO'd top, ee89f41 |
| flat timing, func (SS / FF) | 0 ps | setup -85.5 ps (clk_core, SS), -3.5 ps (clk_div2); hold -74.5 ps (SS), -51.2 ps (FF), all inside slices 5, 4 and 0; shift setup -13.7 ps, hold -70.2 / -59.0 ps | `make measure-flat` on the final top, ee89f41 |
| skew across the hierarchy, clk_core / clk_div2 (SS) | 100 ps | 636.0 / 252.8 ps (clk_core with the generator registers; e6c9e83: 606.3 / 256.1 ps) | `make measure-flat` on the final top, ee89f41 |
| clk_core against clk_div2 in each slice instance (SS) | 60 ps | -35.8 to 82.4 ps, slices 2 (68.0) and 5 (82.4) over (e6c9e83: -8.1 to 60.6 ps) | `make measure-flat` on the final top, ee89f41 |
| top sign-off | SIGNOFF PASS | run 6 on the final top: OPEN, 24 checks pass, every miss under a pending row: routing (44 markers to the grid), lvs (2 shorts to the grid, the wells limit), slack (setup -0.7 ps func, -13.7 ps shift; hold -10.9 ps func FF, -40.8 ps shift FF), clocks (port skew, 4 registers), electrical (10 slew pins at SS) (`runs/top_route.rst`); run 5: OPEN, 24 pass | `signoff run signoff/thurso_crx.toml --out build/so_top6`, ee89f41 |
| port skew, clk_core (SS) | 47.1 ps (5% of the period) | 95.3 ps, 4 of 455 port registers over, the ends of the top's clk_core scan chains (run 5: 121.9 ps, 26 over) | top sign-off run 6, ee89f41 |
| clock slew at register pins, top (TT) | 60 ps | 56.0 ps, none over (run 5: 45.0 ps) | top sign-off run 6, ee89f41 |
| slew at the slices' clock pins (TT, own extraction) | none set | 8.6 to 13.8 ps (run 4's layout: up to 743.7 ps) | final top, ee89f41 (6_final.spef, one TT session) |
| top IR drop | 2.5% | 1.85% VDD, 1.96% VSS (run 2: 4.70%, 4.48%) | top sign-off run 6, ee89f41 |
| top equivalence to the RTL (rtl) | every register | every register (305 of 14,775 points by random simulation, not a full proof) | top sign-off run 6, ee89f41 |
| scan shift on the final netlists | every chain flushes | 4 slice chains, 40 top chains pass | `make scan-sim-slice` on run 7's netlist, 3169d91; `scan-sim-top SCAN_TOP_DB=build/thurso_crx/6_final.odb` on the final top, ee89f41 |
| routing demand | under 60% of tracks | 57% at most (southeast strip) | `runs/routing_demand.rst`, pin counts |
| CI (`.ci/run`, clean clone, empty HOME) | about 20 minutes | passes, about 15 min (6 passed, 0 failed) | clean clone of dd82849 |

## Status

Closed: the specification, the reference model and its generated cases, the
full RTL of both levels at NUM_TAPS = 2, both levels placed at full size on
the designed floorplan, every bench run passing with mutants and coverage in
CI, the scan stitch and shift simulation at both levels (on the final
netlists too), the four-state reset simulation, and the slice routed to GDS
with SIGNOFF PASS (run 7, on a slice built again from synthesis, with a bench
of its own that leaves one mutant alive).

The top's tree, route and ECO were built again (flow of ee89f41,
`runs/top_route.rst`). The core reset synchronizer now has a clock buffer of
its own, fed from the clk_core tree net nearby that matches the port
registers, the port groups are balanced against a fixed target, and every
buffer and net made by the tree stage and the ECO carries a name of its own,
so the ECO no longer renames instances before it reads the extraction. The M7 obstructions
at the slices' edges are in this layout. Sign-off run 6 on the final top is
OPEN: 24 checks pass and every miss stands under a pending row. Against run
5, port skew fell from 121.9 to 95.3 ps with 4 registers over (from 26),
func setup from -34.1 to -0.7 ps, func hold at FF from -42.1 to -10.9 ps,
shift hold at FF from -52.2 to -40.8 ps, and the router markers from 49 to
44, none of them at the slices' edges.

Open, each listed in `signoff/pending` where sign-off sees it:
- Port skew of clk_core: 95.3 ps against 47.1 ps (run 6). The four
  registers over start or end the top's clk_core scan chains, whose scan_in
  and scan_out ports the functional mode times against clk_core, and which
  the tree stage and the ECO leave on the general tree. Sign-off measures
  against the mean over all 1,148 clk_core registers of the top (460.4 ps at
  SS), while the tree stage balances the port groups against each other; the
  decision and input registers sit 35 ps above that mean. Next: balance the
  groups, the synchronizer and the chains' end registers against the mean of
  all clk_core registers, midway between early and late arrival.
- Timing (run 6): func setup -0.7 ps (clk_div2, inside the top), func hold
  -10.9 ps at FF (err_thresh[4] into slice 0), shift setup -13.7 ps at SS,
  shift hold -40.8 ps at FF from the adc and scan_in ports. The ECO's
  sessions read at least +15.2 ps of setup and +18.8 ps of hold.
- Flat timing (`make measure-flat`) reads -85.5 ps of setup and -74.5 ps of
  hold at SS, on paths inside slices 5, 4 and 0 between their clk_div2 and
  clk_core registers: the two clocks reach a slice's registers -35.8 to
  82.4 ps apart (SS; at its pins -25.1 to 85.5 ps, late arrivals on the
  final extraction), because the tree stage balances only the means
  of the top's own registers. Next: match each slice's two pins at the tree
  stage.
- 44 router markers after the ECO's route (4 at the route stage), all
  between signal wires and the grid on M3 (26 shorts, 2 found by lvs). Each
  M2 to M7 via stack lands on M3 as a 0.496 um bar across every track under
  its M7 strap, and the router leaves pin escapes through those bars where
  the cells are dense (y = 200 to 290 um). b77a800 splits the stacks on the
  M3 tracks (`-split_cuts {M3 0.072}`): in a separate build from the same
  placement, the route stage and the ECO's route then end with no marker
  (ee89f41: 4 and 44), and the final stage reads +3.0 ps of setup and +33.0
  ps of hold at SS. No sign-off run on that layout is read yet
  (`runs/top_route.rst`).
- 10 pins over the slew limit at SS (run 5: 12).
- lvs at the top lists the n-wells inside the slices as untapped. The slice
  is checked there only to its pins, and the slice's own lvs finds every
  n-well tapped; this is listed as a limit of the check.
- The clk_core phase at the ADC and decision port registers for each corner,
  which the integration notes are to give, waits for a top that meets timing.
- Three registers of the clock generator are clocked by clk_core directly and
  are not on a scan chain, because only scan_clk runs in shift.
- Mutant survivors: one of the top's draw (slice 3 reloading its selected
  phasor every cycle) is equivalent in the functional mode. The slice's draw
  leaves only 104, the same change in the slice. A copy of it passes the
  slice's own bench, and by reasoning no input order that the specification
  allows reveals it; an in_index out of order or a gradient rule changed
  within an interval could, and neither is specified.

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
check of the placed slice.

| target | what it builds |
|---|---|
| `make slice-place`, `slice-scan`, `slice-cts`, `slice-grt`, `slice-route`, `slice-eco`, `slice-final`, `slice-gds`, `slice-abstract` | the slice stages into `build/crx_slice/` |
| `make top-place`, `top-scan`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-fix`, `top-final`, `top-gds` | the top stages into `build/thurso_crx/` |
| `make top-views` | the hand-off views into `build/thurso_crx/views/` (not yet built from a final top) |
| `make top-unrepaired` | the routed top filled, extracted and streamed without the ECO, into `build/thurso_crx/unrepaired/`, for `signoff run signoff/thurso_crx.toml -D top=build/thurso_crx/unrepaired` |
| `make top-notch-order`, `top-bumps`, `check-bumps` | the notch pin order, the bump map and its check against the sign-off configuration |
| `make reset-sim`, `scan-sim-slice`, `scan-sim-top`, `scan-sim-broken` | the four-state reset simulation and the scan shift simulations |
| `make measure` | insertion, skew, clock match, clock-tree slew, SLVT share and utilization per partition, and flat timing |
| `make signoff` | both levels to GDS, `signoff run` at each, and every check above |
| `make ci` | the CI run above |

Stages rebuild when the hash of their inputs changes, so a fresh checkout
with a kept `build/` reruns nothing that is unchanged.

The thread count is make's `THREADS` (4 unless given). Results repeat at a
given count; the top of sign-off run 5 had its tree and global route at 4
and its detailed route, ECO and final stage at `THREADS=12`.
