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
and the four history SRAMs at the elbow, as placed on the RTL of f2f787b (`runs/top_place.rst`, `runs/top_route.rst`). The routed
top before its ECO is `runs/thurso_crx_route.png`, and the routed slice,
149.9 by 79.9 um, of sign-off runs 5 and 6 is `runs/crx_slice_route.png`.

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

The slice is signed off (SIGNOFF PASS in its run 6); the top is not. Each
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
| top cells | estimate 15,000, ceiling 45,000 logic | 23,835 synthesized, 32,882 placed | top placement, f2f787b |
| top setup at placement, SS | within 47 ps (clk_core), 94 ps (clk_div2) | -19.6 ps, -0.1 ps | top placement, f2f787b |
| generator outputs aligned | 15 ps at SS and FF | routed top: 166.8 ps (clk_div4 mux output late); rebuilt top's tree stage: 2.3 ps at SS, FF not measured | top clock tree, 21bf8d6; tree stage of 38644c1 |
| top insertion at the top's flops (SS) | 595 ps (clk_core), 714 ps (divided) | 501.3 ps, 490.3 ps (clk_div2), 613.2 ps (clk_div4) mean | top clock tree, 21bf8d6 |
| top global route | no overflow | 0, M7 11.7%, M3 25.9% | top global route, 21bf8d6 |
| top detailed route | no violation | 29 markers, shorts at the slices' edges | top route, a4d561b |
| flat timing, func (SS / FF) | 0 ps | setup -172.9 / +120.9 ps, hold -111.9 / -80.7 ps, before the ECO | `make measure-flat` on `top-unrepaired`, 4dbc18a |
| skew across the hierarchy, clk_core / clk_div2 (SS) | 100 ps | 599.9 / 256.0 ps, before the ECO | `make measure-flat` on `top-unrepaired`, 4dbc18a |
| clk_core against clk_div2 in each slice instance (SS) | 60 ps | 67.1 to 112.6 ps | `make measure-flat` on `top-unrepaired`, 4dbc18a |
| top sign-off | SIGNOFF PASS | run 2, before the ECO: 20 checks pass; routing, ir, drc, slack, clocks, electrical and levels fail, rtl and lvs open (`runs/top_route.rst`) | `signoff run -D top=build/thurso_crx/unrepaired`, flow of 2ebe874 |
| top IR drop | 2.5% | run 2: 4.70% VDD, 4.48% VSS; 1.84%, 1.95% in a trial with the new M8 and M9 straps, not yet built | top sign-off run 2, 2ebe874; `--only ir` trial, 86cf57f |
| top equivalence to the RTL (rtl) | every register | run 2: 862 of 3,675 differ; the new synthesis passes on an unplaced database | top sign-off run 2; `--only rtl`, 2ebe874 |
| scan shift on the final netlists | every chain flushes | 4 slice chains, 40 top chains pass | `make scan-sim-slice`, `scan-sim-top` on run 5 and `top-unrepaired` |
| routing demand | under 60% of tracks | 57% at most (southeast strip) | `runs/routing_demand.rst`, pin counts |
| CI (`.ci/run`, clean clone, empty HOME) | about 20 minutes | passes, 31 min 11 s (6 passed, 0 failed) on a loaded machine | clean clone of afaf9a6 |

## Status

Closed: the specification, the reference model and its generated cases, the
full RTL of both levels at NUM_TAPS = 2, both levels placed at full size on
the designed floorplan, every bench run passing with mutants and coverage in
CI, the scan stitch and shift simulation at both levels (on the final
netlists too), the four-state reset simulation, the slice routed to GDS with
SIGNOFF PASS (run 6), and a whole sign-off run of the
routed top before its ECO (run 2), whose misses are listed below.

Open, each listed in `signoff/pending` where sign-off sees it:
- The routed top is the one built before the flow changes below, and it has
  no ECO. Its sign-off run 2 fails routing (29 markers at the slices' edges),
  IR drop (4.70% against 2.5%), drc (V6 spacing in the grid's via stacks),
  slack (setup -65.1 ps func and -288.9 ps shift at SS, hold -56.8 ps at FF),
  clocks, electrical and levels, and has rtl and lvs open
  (`runs/top_route.rst`).
- The flow has since changed for rtl, ir, drc, the clk_core buffer and the
  hold repair, not for routing, slew or levels: synthesis keeps
  the RTL's register names, the tree stage puts its root buffers back at the
  generator (2.3 ps apart in the rebuilt top's tree stage), hold is repaired
  a corner at a time, clk_core has a port buffer, the M8 and M9 straps are denser
  (1.84% IR drop in a trial), and the M2 to M7 via stacks take a cut pitch.
  The top rebuilt with them has a global route with no overflow (-214.9 ps
  setup on the scan_out ports in the functional mode, -126.5 ps hold on two
  paths into slice 0) and was in detailed routing when this was written; no
  routed top has them yet. The ECO still repairs hold with SS and FF loaded
  together.
- lvs at the top lists the n-wells inside the slices as untapped. The slice
  is checked there only to its pins, and the slice's own lvs finds every
  n-well tapped; this is listed as a limit of the check.
- The clk_core phase at the ADC and decision port registers for each corner,
  which the integration notes are to give, waits for a top that meets timing.
- Three registers of the clock generator are clocked by clk_core directly and
  are not on a scan chain, because only scan_clk runs in shift.
- Mutant survivors: one of the top's draw (slice 3 reloading its selected
  phasor every cycle) is equivalent in the functional mode. The slice's own
  draw leaves 6, 104, 105, 108 and 109; 104 is the same equivalent change, and
  the other four change slice outputs only while their valid is low or while
  a reset holds the top's consumers, which the top's bench cannot see. A
  bench of the slice alone could catch 108 and 109, which break the slice's
  port rules in reset; there is none yet.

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
| `make top-place`, `top-scan`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-final`, `top-gds` | the top stages into `build/thurso_crx/` |
| `make top-views` | the hand-off views into `build/thurso_crx/views/` (not yet built from a final top) |
| `make top-unrepaired` | the routed top filled, extracted and streamed without the ECO, into `build/thurso_crx/unrepaired/`, for `signoff run signoff/thurso_crx.toml -D top=build/thurso_crx/unrepaired` |
| `make top-notch-order`, `top-bumps`, `check-bumps` | the notch pin order, the bump map and its check against the sign-off configuration |
| `make reset-sim`, `scan-sim-slice`, `scan-sim-top`, `scan-sim-broken` | the four-state reset simulation and the scan shift simulations |
| `make measure` | insertion, skew, clock match, clock-tree slew, SLVT share and utilization per partition, and flat timing |
| `make signoff` | both levels to GDS, `signoff run` at each, and every check above |
| `make ci` | the CI run above |

Stages rebuild when the hash of their inputs changes, so a fresh checkout
with a kept `build/` reruns nothing that is unchanged.
