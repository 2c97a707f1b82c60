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
slice, 149.9 by 79.9 um, is `runs/crx_slice_route.png`.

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

Nothing is signed off. Each figure names its run and the commit whose files
made it.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 16 symbols per clk_core | 16 (`FIGURE symbols_per_core_cycle`) | bench `workload`, f47a883 |
| update loop latency | at most 8 clk_div2 cycles | 6 (`FIGURE update_latency_div2_cycles`) | bench `latency`, f47a883 |
| bench | every run passes | 11 of 11 | `signoff --only lock,design,bench,mutants`, f47a883 |
| mutants | survivors get better tests | 30 of 30 and 19 of 20 control mutants killed, one equivalent survivor | `signoff --only lock,design,bench,mutants`, af09799 |
| coverage (slice RTL) | 90% of lines and branches | 99.2% lines, 98.2% branches | slice sign-off run 1, e35fa10 |
| four-state reset simulation | no unknown control output | 5 runs pass, a run without the core reset fails | `make reset-sim`, 2e45c74 |
| scan shift simulation | every chain flushes | 4 slice and 40 top chains pass on netlists of the stitched databases, a broken chain fails | `make scan-sim-slice`, `scan-sim-top`, 8907aa4 |
| slice cells | estimate 24,000, ceiling 72,000 logic | 45,128 synthesized, 46,826 placed | slice sign-off run 1, e35fa10 |
| slice setup and hold, SS and FF, func | 0 ps | run 1: +21.0 ps setup (SS), +9.1 ps hold (FF); run 3: -85.5 ps setup (SS), +14.3 ps hold (FF) | slice sign-off runs 1 (e35fa10) and 3 (d63f8b0) |
| slice hold, shift | 0 ps | run 1: -30.5 ps (SS), 10 endpoints; run 3: -0.2 ps (FF), 3 endpoints | slice sign-off runs 1 (e35fa10) and 3 (d63f8b0) |
| slice insertion, clk_core / clk_div2 (SS) | 595 / 714 ps | 210.9 / 226.3 ps | `make measure-slice`, e35fa10 |
| slice skew, clk_core / clk_div2 (SS) | 80 ps | 16.7 / 25.9 ps | `make measure-slice`, e35fa10 |
| slice clk_core against clk_div2 (SS, FF) | 60 ps | 11.2, 3.2 ps | `make measure-slice`, e35fa10 |
| slice clock slew at register pins (TT) | 60 ps | 52.7 ps | slice sign-off run 1, e35fa10 |
| slice utilization, SLVT share | start at 56%, SLVT at most 35% | 56.5%, 0.4% | `make measure-slice`, e35fa10 |
| slice IR drop | 0.5% | run 1: 0.668% VDD, 0.632% VSS; run 3: 0.688%, 0.668% | slice sign-off runs 1 (e35fa10) and 3 (d63f8b0) |
| slice routing, DRC, LVS | clean | run 1: 0 router violations, DRC and LVS pass; runs 2 and 3: DRC passes, 6 and 167 opens | slice sign-off runs 1, 2, 3 (e35fa10, 21bf8d6, d63f8b0) |
| slice slew and port buffers | no miss | run 1: 26 pins over 320 ps, 46 ports unbuffered; run 2: none | slice sign-off runs 1 and 2 |
| slice power (TT, workload) | none | 23.1 mW | slice sign-off run 1, e35fa10 |
| top cells | estimate 15,000, ceiling 45,000 logic | 23,835 synthesized, 32,882 placed | top placement, f2f787b |
| top setup at placement, SS | within 47 ps (clk_core), 94 ps (clk_div2) | -19.6 ps, -0.1 ps | top placement, f2f787b |
| generator outputs aligned | 15 ps at SS and FF | 166.8 ps (clk_div4 mux output late) | top clock tree, 21bf8d6 |
| top insertion at the top's flops (SS) | 595 ps (clk_core), 714 ps (divided) | 501.3 ps, 490.3 ps (clk_div2), 613.2 ps (clk_div4) mean | top clock tree, 21bf8d6 |
| top global route | no overflow | 0, M7 11.7%, M3 25.9% | top global route, 21bf8d6 |
| routing demand | under 60% of tracks | 57% at most (southeast strip) | `runs/routing_demand.rst`, pin counts |
| CI (`.ci/run`, clean clone, empty HOME) | about 20 minutes | passes, 29 min 13 s (6 passed, 0 failed), of which 20 min in the bench, coverage and mutants | clean clone of 30e2214 |

## Status

Closed: the specification, the reference model and its generated cases, the
full RTL of both levels at NUM_TAPS = 2, both levels placed at full size on
the designed floorplan, every bench run passing with mutants and coverage in
CI, the scan stitch and shift simulation at both levels, the four-state reset
simulation, the slice routed to GDS with two whole sign-off runs, and the top
through its clock tree and global routing with no overflow.

Open, each listed in `signoff/pending` where sign-off sees it:
- The slice misses its IR drop limit (0.668% against 0.5%). Its grid was sized
  for the plan's 12 mW and the slice takes 23.1 mW.
- The slice's second ECO (input port buffers, slew repair, shift-mode hold)
  cleared the slew and port-buffer misses, but its sign-off run 2 found the
  final netlist unreadable (each port buffer and its net had one name, since
  fixed in the ECO script), 6 nets open after the incremental route, and hold
  misses of 3.7 ps at FF. Run 3, with the names fixed and a 15 ps hold margin,
  reads the netlist and passes functional hold, but has 167 open nets and
  -85.5 ps of setup at SS on the input paths (`runs/slice_route.rst`). Run 1
  remains the best slice database.
- The top is in detailed routing (8,536 markers after iteration 0, 29 after
  the later iterations, 43 GB peak). Its ECO, GDS, whole sign-off run, flat timing and IR drop have
  not been made, so the figures of issue-level sign-off for the top are open.
- The clk_core phase at the ADC and decision port registers for each corner,
  which the integration notes are to give, waits for the routed top.
- The three clock generator outputs leave 166.8 ps apart at SS, against 15 ps.
- Three registers of the clock generator are clocked by clk_core directly and
  are not on a scan chain, because only scan_clk runs in shift.
- One mutant of the top's draw survives (slice 3 reloading its selected
  phasor every cycle), which is equivalent in the functional mode; the
  slice's own draw in run 2 left three control survivors (105, 108, 109).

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
| `make top-notch-order`, `top-bumps`, `check-bumps` | the notch pin order, the bump map and its check against the sign-off configuration |
| `make reset-sim`, `scan-sim-slice`, `scan-sim-top`, `scan-sim-broken` | the four-state reset simulation and the scan shift simulations |
| `make measure` | insertion, skew, clock match, clock-tree slew, SLVT share and utilization per partition, and flat timing |
| `make signoff` | both levels to GDS, `signoff run` at each, and every check above |
| `make ci` | the CI run above |

Stages rebuild when the hash of their inputs changes, so a fresh checkout
with a kept `build/` reruns nothing that is unchanged.
