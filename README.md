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
SRAMs at the elbow, as placed by the flow of 83a7983.
`runs/thurso_crx_route.png` is the final top of sign-off run 15 (flow of
13370ce), `runs/thurso_crx_eco_route.png` the ECO's route alone of sign-off
run 16, and `runs/crx_slice_route.png` the routed slice, 149.9 by 79.9 um,
of slice sign-off runs 10 and 11.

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

The slice is signed off, with SIGNOFF PASS in its sign-off runs 10, 11 and
13 on one layout and in run 14, with the same figures, on a rebuild of it
from an empty build folder. The top is not signed off, and its rows give the figures
of the last finished top layout, that of sign-off run 15 (RTL of 41016bf,
floorplan of 83a7983, flow of 13370ce). Each figure names its run and the
commit whose files made it. Rows marked as estimates rest on the history
SRAM's models (Open, below). The records of every run are in `runs/`.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 16 symbols per clk_core | 16 (`FIGURE symbols_per_core_cycle`) | bench `workload`, 41016bf |
| update loop latency | at most 8 clk_div2 cycles | 6 (`FIGURE update_latency_div2_cycles`) | bench `latency`, 41016bf |
| bench | every run passes | 12 of 12 | `signoff run signoff/thurso_crx.toml --only lock,design,bench,coverage,mutants`, 41016bf |
| mutants (top) | survivors get better tests | 30 of 30 and 19 of 20 control mutants killed, one equivalent survivor (107) | the same run, 41016bf |
| coverage (whole design, top bench) | 90% of lines and branches | 99.08% lines, 97.5% branches | the same run, 41016bf |
| four-state reset simulation | no unknown control output | 5 runs pass, a run without the core reset fails | `make reset-sim`, 20c367a |
| scan shift simulation | every chain flushes | 4 slice and 40 top chains pass on netlists of the stitched databases, a broken chain fails | `make scan-sim-slice`, `scan-sim-top`, 8907aa4 |
| slice sign-off | SIGNOFF PASS | SIGNOFF PASS, 26 checks pass, setup +18.8 ps, hold +12.0 ps, power 23.6 mW | slice sign-off run 14 (`signoff run signoff/crx_slice.toml --out build/so_slice14 -j 3 --record`), 20c367a (slice files unchanged since 00b4a95) |
| mutants (slice) | survivors get better tests | 30 of 30 and 19 of 20 control mutants killed, survivor 104 alone | slice sign-off run 11, 83a7983 |
| coverage (slice RTL) | 90% of lines and branches | 99.18% lines, 98.25% branches | slice sign-off run 11, 83a7983 |
| slice cells | estimate 24,000, ceiling 72,000 logic | 45,128 synthesized, 51,696 placed | slice sign-off run 11, 83a7983 |
| slice setup and hold, SS and FF, func | 0 ps | +18.8 ps setup (SS), +12.0 ps hold (FF) | slice sign-off run 11, 83a7983 |
| slice hold, shift | 0 ps | +12.0 ps (FF) | slice sign-off run 11, 83a7983 |
| slice insertion, clk_core / clk_div2 (SS) | 595 / 714 ps | 213.5 / 228.7 ps | `make measure-slice` on the slice of sign-off run 14, 20c367a |
| slice skew, clk_core / clk_div2 (SS) | 80 ps | 18.1 / 26.4 ps | `make measure-slice` on the slice of sign-off run 14, 20c367a |
| slice clk_core against clk_div2 (SS, FF) | 60 ps | 11.2, 3.5 ps | `make measure-slice` on the slice of sign-off run 14, 20c367a |
| slice clock slew at register pins (TT) | 60 ps | 49.8 ps | slice sign-off run 11, 83a7983 |
| slice utilization, SLVT share | start at 56%, SLVT at most 35% | 59.6%, 0.3%, 51,696 cells placed | `make measure-slice` on the slice of sign-off run 14, 20c367a; utilization also in slice sign-off run 11 |
| slice IR drop | 0.5% | 0.222% VDD, 0.212% VSS | slice sign-off run 11, 83a7983 |
| slice routing, DRC, LVS | clean | 0 router violations, routing, DRC and LVS pass | slice sign-off run 11, 83a7983 |
| slice slew and port buffers | no miss | none | slice sign-off run 11, 83a7983 |
| slice power (TT, workload) | none | 23.6 mW | slice sign-off run 11, 83a7983 |
| channels between facing slices | at most 12 um | 8.1 um between stacked slices, 11.664 um between the southern columns | `make check-floorplan-top` on the top's grid (78 passed), 4940856 and 83a7983 |
| routing demand | under 60% of tracks | 57% at most (southeast strip), the southern channel 46% | `runs/routing_demand.rst`, pin counts |
| top cells | estimate 15,000, ceiling 45,000 logic | 23,449 synthesized, 30,350 placed | top placement, 83a7983 |
| top setup at placement, SS | within 47 ps (clk_core), 94 ps (clk_div2) | +3.0 ps, +23.0 ps | top placement, 83a7983 |
| top sign-off | SIGNOFF PASS | SIGNOFF FAIL, 24 checks pass, lvs open only on the wells tool row, routing, drc, electrical and clocks fail | top sign-off run 15 (`signoff run signoff/thurso_crx.toml --out build/so_top15 -j 12 --record`), 13370ce |
| top setup and hold, both modes, SS, TT and FF (estimate) | 0 ps | setup +14.5 ps (SS, func; shift +284.2 ps), hold +8.0 ps (FF, func and shift); slack, parasitics and corners pass | top sign-off run 15, 13370ce |
| slew pins over the limit, top | none | `wire18551/A` 358.9 ps (SS), 352.4 ps (TT), 351.6 ps (FF), and `output573/Y` 325.4 ps (SS), against 320 ps | top sign-off run 15, 13370ce |
| port skew, clk_core and clk_div2 (SS, TT, FF) | 47.1 / 94.1 ps (5% of the period) | clk_core 57.5 ps at SS (149 of 455 port registers over, `u_input_dist.extended_word[300]` at 538.0 ps against a mean of 480.5 ps), within the limit at TT and FF; clk_div2 127.3, 111.6 and 101.0 ps at SS, TT and FF (`u_tap_update.gather_grad_q[4][180]`, 1 of 8) | top sign-off run 15, 13370ce |
| clock slew at register pins, top (TT) | 60 ps | passes | top sign-off run 15, 13370ce |
| top IR drop (estimate) | 2.5% | 1.99% VDD, 1.98% VSS (static) | top sign-off run 15, 13370ce |
| top routing, DRC, LVS (estimate) | clean | lvs no open and no short (open on the wells tool row); drc 78 markers, 75 of them M3 corner-to-corner, all between x = 65 and 88 um and y = 262 and 271 um; routing 83 rule markers (77 M3 corner spacing, 5 M4 between `net12493` and `net12606` at (70.45, 266.80 um), 1 M2), most in that area, some near x = 108 um, y = 200 um | top sign-off run 15, 13370ce |
| top power (TT, workload) | none | 223.9 mW | top sign-off run 15, 13370ce |
| top equivalence to the RTL (rtl) | every register | passes (6 of 6) | top sign-off run 15, 13370ce |
| generator outputs aligned | 15 ps at SS and FF | 1.8 ps apart at SS, 0.9 ps at FF | `make measure-flat` on the final top of sign-off run 15, 13370ce |
| insertion at the latest register (SS) | 595 ps (clk_core), 714 ps (divided) | 654.9 ps at the latest clk_core register, in the top (84 of 1,156 after 595 ps, all at the south end of the east strip); in the slices 539.3 to 581.2 ps (clk_core) and 527.4 to 588.4 ps (clk_div2) | `make measure-flat` on the final top of sign-off run 15, 13370ce |
| clk_core against the divided clocks at the top's registers (SS, FF) | 60 ps | clk_div2 42.1 ps and clk_div4 61.7 ps before clk_core at SS (clk_div4 over), 38.0 and 49.6 ps at FF | `make measure-flat` on the final top of sign-off run 15, 13370ce |
| clk_core against clk_div2 in each slice instance (SS, FF) | 60 ps | -18.8 to 7.8 ps at SS, -11.4 to 9.1 ps at FF | `make measure-flat` on the final top of sign-off run 15, 13370ce |
| flat timing, func and shift (SS / FF) | 0 ps | func setup -311.8 ps (clk_div2) and -165.9 ps (clk_core) at SS, on paths into the slices whose first cell the flat session reads at 1,761 and 403 ps, which sign-off does not see; hold -8.7 ps (SS) and -4.0 ps (FF) at clk_core; shift hold -8.7 ps at scan_clk (SS) | `make measure-flat` on the final top of sign-off run 15, 13370ce |
| skew across the hierarchy, clk_core / clk_div2 (SS) | 100 ps | 620.1 / 176.4 ps (clk_core with the generator's three registers at 34.8 ps; 289.8 ps without them, not judged) | `make measure-flat` on the final top of sign-off run 15, 13370ce |
| clk_core phase at the ADC and decision ports (SS, TT, FF) | given to integration | mean over the top's clk_core registers 479.4, 366.0, 302.2 ps (`doc/integration.rst`) | `make measure-port-phase` on the final top of sign-off run 15, 13370ce |
| slew at the slices' clock pins (TT, own extraction) | none set | 31.3 to 146.6 ps | final top of sign-off run 10, c777a9f |
| scan shift on the final netlists, slice | every chain flushes | 4 chains, and a broken chain fails | `make scan-sim-slice`, `scan-sim-broken` on the slice of sign-off run 14, 20c367a |
| scan shift on the final netlists, top | every chain flushes | 40 chains | `make scan-sim-top` on the final top of sign-off run 15, 13370ce |
| CI (`.ci/run`, clean clone, empty HOME) | about 20 minutes | passes, 6 passed, 0 failed: 50 min on affa6c3 beside the top's 12-thread ECO (the top floorplan check adds about 7 min) | clean clone of affa6c3 |

## Status

Closed: the specification, the reference model and its generated cases, the
full RTL of both levels at NUM_TAPS = 2, both levels placed at full size on
the designed floorplan, every bench run passing with mutants and coverage in
CI, the scan stitch and shift simulation at both levels (on the final
netlists too), the four-state reset simulation, and the slice routed to GDS
with SIGNOFF PASS.

The slice's ECO gives the paths between clk_core and clk_div2 registers, in
both directions, 100 ps of margin on top of the uncertainty, for setup and
hold (`constraints/crx_slice_func_eco.sdc`, `runs/slice_route.rst`): the
specification's 60 ps of insertion mismatch and about 40 ps of derates on
the top's two clock paths, which part at the generator.

The top's tree stage builds the slices' clock feeds by hand. One buffer at
the mouth of each slice pin's channel drives the wire to the pin, and the
mouth buffers hang from chains of BUFx24 along the channel between the
southern columns and the input strip, fed from the root buffer's net. All
sixteen pins are matched to the latest, and the top's three trees are
balanced at the top's registers. The scan chains' end registers and the
core reset synchronizer are matched to the mean of all clk_core registers.
The global route stage feeds late branches of the register tree again on
the global route's wires, and the ECO does the same for those that the
route stage's extraction finds late. The ECO also feeds a port group from
another tree net through a buffer of its own, leaves the slices' chains
alone, and gives new guides to nets with moved pins.

The last repair stage (`make top-fix`) repairs the ECO's routed database on
its own extraction. It feeds each late branch from an earlier level of the
branch's own path, within 180 um and not from a net that also feeds the
slices' chains, and takes match buffers off slice clock pins that came out
late on the routed wires (`flow/top/fix_tree.tcl`). It takes out an ECO
delay buffer of a port group that came out late, puts a buffer ahead of a
single port register that came out early, buffers long nets near the slew
limit halfway along their routed wire, gives the far loads of a clock net
whose driver is already the strongest a repeater, makes the clock buffers of
a late clk_div2 port register stronger, feeds the input cone of a register
clocked at the root from ahead of long hold-buffer chains
(`flow/top/fix_clock.tcl`), and resizes other drivers. The hold stage
(`make top-touch`) then extracts that result again and repairs hold at FF
in both modes.

Each of these two stages routes only the nets around its changed cells and
the nets on pins that its repairs moved (`flow/top/fix_route.tcl`,
`flow/top/pin_map.tcl`). This held route runs as a stage of its own after
the repair sessions (5_4_fix_route, 5_5_touch_route), so that a change of
the route does not run the sessions again (`flow/held_route.py`). Nets
within 1 um of a guide of a net to route are kept as they are, and the
router may rip them up and route them again. Every other net is held with
its wiring made FIXED, which the router checks by every rule and never rips
up. The route step computes the pin access points and stops before routing
when a cell pin of a net to route or kept has no preferred access point,
naming the pins. If the router stops on a pin of a kept net (DRT-1231),
that net loses its wire and the route step runs again, up to four tries in
all. Any other router error stops the stage. The new and kept wires are
then copied back op by op (`flow/splice_route.py`), and the result is
checked over every net against the same check of the stage's input
(`flow/route_check.tcl`). The nets named by a marker that the input does
not have lose their wires and are routed again in the same way, every other
wire kept or held, up to two passes (`flow/clean_route.sh`,
`flow/marked_nets.tcl`); a new marker left after the second pass stops the
stage.

Open, with the misses of the project's own scripts and the lvs wells row
also in `signoff/pending`:
- `make signoff` has not yet run to the end on the present flow; the figures
  of the top are those of the last finished layout, sign-off run 15
  (13370ce).
- Routing: 83 rule markers (77 M3 corner spacing, 5 M4, 1 M2), most of them
  at x = 65 to 88 um, y = 262 to 271 um (sign-off run 15, 13370ce).
- DRC: 78 markers, 75 of them M3 corner-to-corner, all at x = 65 to 88 um,
  y = 262 to 271 um, not traced to their nets (sign-off run 15, 13370ce).
- Electrical: 2 pins over the 320 ps slew limit at SS, `wire18551/A` at
  358.9 ps and `output573/Y` at 325.4 ps (sign-off run 15, 13370ce).
- Port skew at SS: clk_core 57.5 ps against 47.1 ps, clk_div2 127.3 ps
  against 94.1 ps (sign-off run 15, 13370ce).
- Insertion: 84 of the top's 1,156 clk_core registers come after 595 ps at
  SS (607.1 to 654.9 ps). All are input distribution registers at the south
  end of the east strip, whose branch is fed from `clkbuf_2_1_0` over 163 um
  of unbuffered wire (final top of sign-off run 15, 13370ce).
- Flat setup at SS: -311.8 ps at clk_div2 (taps[99] into slice 5) and
  -165.9 ps at clk_core (final top of sign-off run 15, 13370ce).
- Flat hold: -8.7 ps (SS) and -4.0 ps (FF) at clk_core, and -8.7 ps (SS) at
  scan_clk in the shift mode against flat timing's own port reference
  (final top of sign-off run 15, 13370ce).
- Skew across the hierarchy at SS: clk_core 620.1 ps with the generator's
  three registers (289.8 ps without them) and clk_div2 176.4 ps, against
  100 ps (final top of sign-off run 15, 13370ce). The generator's registers
  are clocked ahead of its gates by design.
- clk_div4 comes 61.7 ps before clk_core at the top's registers at SS,
  against 60 ps (final top of sign-off run 15, 13370ce).
- Slew at the slices' inputs: on the ECO's route of the flow of 9dc6ea0, 1,379
  of the 2,272 slice input pins see more than 320 ps at SS, up to 3,697 ps at
  `u_slice_5/taps[99]` (`net14406`, routed 963.3 um round the slices). The
  slice's view gives its input pins no slew limit and setup checks that do not
  depend on input slew, so sign-off's electrical and slack checks and the top's
  repairs do not see them. Flat timing does, and its reading of the two setup
  paths into the slices (taps[99] over `net14406`, `u_core_reset.sync_q` over
  the net of `place12751`) is the right one (`runs/top_route.rst`). A view
  with the 320 ps limit on its inputs left the top's global route with 828
  overflows and is not in the flow: the repeaters that placement then adds
  crowd M6 at both ends of the channel between slices 5 and 6, the only way
  east and west for the nets to the eastern slices, and with M6's capacity
  adjustment lowered from 0.25 to 0.1 the global route still stopped with 515
  overflows (`runs/top_route.rst`). No repair of these nets on the routed
  wires is in the flow either.
- lvs at the top lists 1144 n-wells inside the slices as untapped (sign-off
  run 15, 13370ce). The slice is checked there only to its pins, and the
  slice's own lvs finds every n-well tapped, so this is listed as a limit of
  the check.
- The history SRAM has only a typical Liberty view and an empty GDS cell
  (`fakeram_256x64`), so the top's timing, DRC, LVS and IR figures are
  estimates (`doc/integration.rst`, History macros).
- rst_div4_n is asynchronous. Asserted within the setup window of the
  clk_div4 edge that would take a snapshot write or a tap load, it meets
  that write or load as it changes, and the entry or the taps can then be
  left partly written. No constraint or test covers that window.
- The block forwards no clock for the ADC and decision buses. The
  integration notes give the clk_core phase that times them at SS, TT and
  FF (`make measure-port-phase`), which changes with every layout.
- The slices' clock pins see up to 146.6 ps of slew at TT (final top of
  sign-off run 10, c777a9f). No limit is set on them.
- Three registers of the clock generator are clocked by clk_core directly and
  are not on a scan chain, because only scan_clk runs in shift.
- Mutant survivors: one of the top's draw (107, slice 3 reloading its
  selected phasor every cycle) is equivalent in the functional mode. The
  slice's draw leaves only 104, the same change in the slice. A copy of it
  passes the slice's own bench, and by reasoning no input order that the
  specification allows reveals it. An in_index out of order or a gradient
  rule changed within an interval could, and neither is specified.
- The sign-off command accepts at most twelve bench runs, and the top's
  bench has twelve.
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

The thread count is make's `THREADS` (4 unless given), and results repeat
at a given count. The layout of sign-off run 15 ran the top's detailed route
and ECO at 12 threads and its last repair, hold and final stages at 14.
