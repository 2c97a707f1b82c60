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
top after its hold stage (flow of 2943281 on the slice of run 10, sign-off run 13) is `runs/thurso_crx_route.png`, and the routed slice,
149.9 by 79.9 um, of sign-off run 10 is `runs/crx_slice_route.png`.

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

The slice is signed off (SIGNOFF PASS in its run 10); the top is not: its run 13 reads SIGNOFF OPEN, open only on the lvs wells tool row. Each
figure names its run and the commit whose files made it.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 16 symbols per clk_core | 16 (`FIGURE symbols_per_core_cycle`) | bench `workload`, f47a883 |
| update loop latency | at most 8 clk_div2 cycles | 6 (`FIGURE update_latency_div2_cycles`) | bench `latency`, f47a883 |
| bench | every run passes | 11 of 11 | `signoff --only lock,design,bench,mutants`, f47a883 |
| mutants | survivors get better tests | 30 of 30 and 19 of 20 control mutants killed, one equivalent survivor | `signoff --only lock,design,bench,mutants`, af09799 |
| coverage (slice RTL) | 90% of lines and branches | 99.2% lines, 98.2% branches | slice sign-off run 10 (separate build), 62dabbc |
| four-state reset simulation | no unknown control output | 5 runs pass, a run without the core reset fails | `make reset-sim`, 2e45c74 |
| scan shift simulation | every chain flushes | 4 slice and 40 top chains pass on netlists of the stitched databases, a broken chain fails | `make scan-sim-slice`, `scan-sim-top`, 8907aa4 |
| slice sign-off | SIGNOFF PASS | run 10: SIGNOFF PASS, 26 checks pass, on the slice whose ECO gives the clock crossings 100 ps of margin (run 8 without it likewise; mutants 30 of 30 and 19 of 20 control, survivor 104 alone) | `signoff run signoff/crx_slice.toml --out build/so_slice10` in a separate build, 62dabbc |
| slice cells | estimate 24,000, ceiling 72,000 logic | 45,128 synthesized, 46,826 placed | slice sign-off run 1, e35fa10 |
| slice setup and hold, SS and FF, func | 0 ps | +18.8 ps setup (SS), +12.0 ps hold (FF) (run 8: +18.0, +14.5 ps) | slice sign-off run 10 (separate build), 62dabbc |
| slice hold, shift | 0 ps | +12.0 ps (FF) (run 8: +13.9 ps) | slice sign-off run 10 (separate build), 62dabbc |
| slice insertion, clk_core / clk_div2 (SS) | 595 / 714 ps | 213.5 / 228.7 ps | `make measure-slice` on run 10's layout (separate build), 62dabbc |
| slice skew, clk_core / clk_div2 (SS) | 80 ps | 18.1 / 26.4 ps | `make measure-slice` on run 10's layout (separate build), 62dabbc |
| slice clk_core against clk_div2 (SS, FF) | 60 ps | 11.2, 3.5 ps | `make measure-slice` on run 10's layout (separate build), 62dabbc |
| slice clock slew at register pins (TT) | 60 ps | 49.8 ps | slice sign-off run 10 (separate build), 62dabbc |
| slice utilization, SLVT share | start at 56%, SLVT at most 35% | 59.6%, 0.3%, 51,696 cells placed (run 8: 56.8%, 47,219) | `make measure-slice` on run 10's layout (separate build), 62dabbc |
| slice IR drop | 0.5% | 0.222% VDD, 0.212% VSS with M5 straps at 3.6 um (run 4: 0.686%, 0.684% at 10.8 um) | slice sign-off run 10 (separate build), 62dabbc |
| slice routing, DRC, LVS | clean | 0 router violations, routing, DRC and LVS pass | slice sign-off run 10 (separate build), 62dabbc |
| slice slew and port buffers | no miss | none | slice sign-off run 10 (separate build), 62dabbc |
| slice power (TT, workload) | none | 23.6 mW (run 8: 23.3 mW) | slice sign-off run 10 (separate build), 62dabbc |
| top cells | estimate 15,000, ceiling 45,000 logic | 23,362 synthesized, 29,802 placed | top placement, e7ee78d |
| top setup at placement, SS | within 47 ps (clk_core), 94 ps (clk_div2) | +3.7 ps, +35.6 ps | top placement, e7ee78d |
| generator outputs aligned | 15 ps at SS and FF | routed final top: 94.9, 97.1, 93.5 ps at SS (3.6 ps apart), 1.4 ps apart at FF (run 10: 3.8, 1.5 ps) | `make measure-flat` on the final top of run 13 (separate build, slice of run 10), 2943281 |
| insertion at the latest register (SS) | 595 ps (clk_core), 714 ps (divided) | 574.5 ps at the latest clk_core register, in the top; in the slices the latest at 544.2 to 563.8 ps (clk_core) and 538.4 to 565.4 ps (clk_div2); none over in any partition (run 10: 637.8 ps in the top and 603.8 ps in slice 5) | `make measure-flat` on the final top of run 13 (separate build, slice of run 10), 2943281 |
| clk_core against the divided clocks at the top's registers (SS, FF) | 60 ps | clk_div2 13.6 ps and clk_div4 5.0 ps before clk_core at SS, 16.7 and 2.1 ps at FF (run 10: 27.9, 19.6; 30.0, 15.6 ps) | `make measure-flat` on the final top of run 13 (separate build, slice of run 10), 2943281 |
| top global route | no overflow | 0, 16.08% of tracks (6246b78: 16.07%) | top global route of run 10, c777a9f |
| top detailed route | no violation | route stage 0 markers, the ECO's route 0, the last repair stage 0, the hold stage 0; sign-off run 13 reads 0 markers, no open and no lvs short (runs 9 to 12 likewise) | top route and ECO of run 10 (c777a9f), last repair stage (bb960ca) and hold stage (2943281) of run 13 |
| top timing after the last repair stage, own extraction (SS) | 0 ps | setup +28.25 ps, hold +32.73 ps (run 10: +2.95, +32.7 ps) | final stage of run 13, 2943281 |
| flat timing, func and shift (SS / FF) | 0 ps | func: setup +22.8 ps, hold +18.1 ps (SS), hold -0.7 ps at FF at one endpoint (slice_in_index[6] into slice 3); shift: hold -33.4 / -29.7 ps at scan_clk against flat timing's own port reference (run 10: every functional path passed, shift -46.2 / -37.2 ps) | `make measure-flat` on the final top of run 13 (separate build, slice of run 10), 2943281 |
| flat timing with the slice of run 10 in the top of run 8 (SS / FF) | 0 ps | register to register: setup +16.7 ps, hold +16.7 ps (SS), hold +5.0 ps (FF); every path: setup -45.4 ps at the ADC inputs against the flat reference, shift hold -76.7 ps at scan_clk (SS) against it; the top is not built with this slice yet | `make measure-flat` with `MEASURE_TOP_NETLIST`, `MEASURE_TOP_SPEF` of run 8's top, in the separate build, 62dabbc |
| skew across the hierarchy, clk_core / clk_div2 (SS) | 100 ps | 539.8 / 178.9 ps (clk_core with the generator's three registers at 34.7 ps; 215.9 ps without them, not judged; run 10: 603.1 / 230.7 ps) | `make measure-flat` on the final top of run 13 (separate build, slice of run 10), 2943281 |
| clk_core against clk_div2 in each slice instance (SS, FF) | 60 ps | -10.0 to 9.3 ps at SS, -6.3 to 12.4 ps at FF, none over (run 10: -10.8 to 9.7, -6.3 to 12.6 ps) | `make measure-flat` on the final top of run 13 (separate build, slice of run 10), 2943281 |
| clk_core phase at the ADC and decision ports (SS, TT, FF) | given to integration | mean over the top's clk_core registers 423.9, 320.1, 261.5 ps (`doc/integration.rst`; run 10: 437.7, 333.2, 274.1 ps) | `make measure-port-phase` on the final top of run 13 (separate build), 2943281 |
| top sign-off | SIGNOFF PASS | run 13: SIGNOFF OPEN, 28 checks pass, open only on lvs wells (tool row); run 12 (bb960ca, before the hold stage): SIGNOFF FAIL on slack, hold -1.9 ps at FF at one endpoint; run 11 (c777a9f): SIGNOFF OPEN, 28 pass (`runs/top_route.rst`) | `signoff run signoff/thurso_crx.toml --out build/so_top13 -j 12 --record` in the separate build, with the slice's run 10 linked into it, 2943281 |
| top setup and hold, both modes, SS, TT and FF | 0 ps | setup +28.3 ps (SS, func), hold +8.0 ps (func and shift, FF) (run 11: +3.0, +7.2 ps) | top sign-off run 13 (separate build, slice of run 10), 2943281 |
| slew pins over the limit, top | none | none at SS, TT or FF, the worst 310 ps at SS (run 11 likewise; run 9: 1 at SS, 341.3 ps) | top sign-off run 13 (separate build, slice of run 10), 2943281 |
| port skew, clk_core (SS, TT, FF) | 47.1 ps (5% of the period) | 39.6, 25.7, 19.1 ps, none of 455 port registers over (run 11: 25.1, 20.0, 18.1 ps; run 7: 93.3 ps at SS) | top sign-off run 13 (separate build, slice of run 10), 2943281 |
| clock slew at register pins, top (TT) | 60 ps | 53.6 ps, none over (run 11 likewise; run 7: 87.1 ps, 20 over) | top sign-off run 13 (separate build, slice of run 10), 2943281 |
| slew at the slices' clock pins (TT, own extraction) | none set | 31.3 to 146.6 ps, with one buffer at each channel's mouth driving the wire to the pin (ee89f41, a buffer beside each pin: 8.6 to 13.8 ps) | final top of run 10, c777a9f (6_final.spef, one TT session) |
| top IR drop | 2.5% | 1.87% VDD, 1.98% VSS (run 11 likewise; run 2: 4.70%, 4.48%) | top sign-off run 13 (separate build, slice of run 10), 2943281 |
| top power (TT, workload) | none | 222.6 mW, 201.4 mW of it in the slices and SRAMs (run 11 likewise) | top sign-off run 13 (separate build, slice of run 10), 2943281 |
| top equivalence to the RTL (rtl) | every register | 14,470 of 14,775 compare points proved; the other 305 rest on 20,000 random cycles, which are not a proof | top sign-off run 13 (separate build, slice of run 10), 2943281 |
| scan shift on the final netlists | every chain flushes | 4 slice chains, 40 top chains pass | `make scan-sim-slice` on run 7's netlist, 3169d91; `scan-sim-top SCAN_TOP_DB=build/thurso_crx/6_final.odb` on the final top of run 13, 2943281 |
| routing demand | under 60% of tracks | 57% at most (southeast strip) | `runs/routing_demand.rst`, pin counts |
| CI (`.ci/run`, clean clone, empty HOME) | about 20 minutes | passes, about 11 min (6 passed, 0 failed) | clean clone of a58ed59 with the change of eb9d84e applied, the same tree as eb9d84e |

## Status

Closed: the specification, the reference model and its generated cases, the
full RTL of both levels at NUM_TAPS = 2, both levels placed at full size on
the designed floorplan, every bench run passing with mutants and coverage in
CI, the scan stitch and shift simulation at both levels (on the final
netlists too), the four-state reset simulation, and the slice routed to GDS
with SIGNOFF PASS (run 7, on a slice built again from synthesis, with a bench
of its own that leaves one mutant alive, run 8 after its ECO changed, and
run 10 with the margin on its clock crossings).

The slice's ECO gives the paths between clk_core and clk_div2 registers, in
both directions, 100 ps of margin on top of the uncertainty, for setup and
hold (`constraints/crx_slice_func_eco.sdc`, `runs/slice_route.rst`): the
specification's 60 ps of insertion mismatch and about 40 ps of derates on
the top's two clock paths, which part at the generator. The slice signs off
with it (run 10).

The top was built again from its grid (flow of 163f9ea, `runs/top_route.rst`)
and then, on the slice of run 10, from its tree stage with the flow of
c777a9f. The tree stage builds the slices' clock feeds by hand: one buffer at
the mouth of each slice pin's channel drives the wire to the pin, the mouth
buffers hang from chains of BUFx24 along the central channel fed from the
root buffer's net, all sixteen pins are matched to the latest, and the
top's three trees are balanced at the top's registers. The scan chains' end
registers and the core reset synchronizer are matched to the mean of all
clk_core registers. The ECO feeds a port group from another tree net
through a buffer of its own, leaves the slices' chains alone, and gives new
guides to nets with moved pins. A last repair stage (`make top-fix`)
repairs the ECO's routed database on its own extraction: it takes out an
ECO delay buffer of a port group that came out late, puts a buffer ahead of
a single port register that came out early, buffers a net over 90% of the
slew limit halfway along its routed wire where the wire makes the slew
(round a slice), buffers a block output beside its pin, resizes other
drivers, and routes only the nets around its changes. Since bb960ca it first
feeds each late branch of the tree builder's register tree from an earlier
level of the branch's own path, so that its latest register comes within
30 ps of the insertion limit, and takes match buffers off the slices' clock
pins that came out late on the routed wires (`flow/top/fix_tree.tcl`). A
hold stage (`make top-touch`, 2943281) then extracts the last repair stage's
route again, repairs hold at FF in both modes, and routes only the nets
around its cells.

Sign-off run 13, on that layout (the ECO of run 10's build, the last repair
stage of bb960ca and the hold stage of 2943281), reads SIGNOFF OPEN with 28 checks passing, open only on the lvs wells tool
row: setup +28.3 ps at SS, hold +8.0 ps at FF, port skew of clk_core 39.6 ps
at SS, clock slew 53.6 ps at TT, no slew pin over the limit (the worst
310 ps), IR drop 1.87% and 1.98%, no router marker, open or lvs short.
Run 12, on the layout before the hold stage, read SIGNOFF FAIL on one hold
endpoint at FF (-1.9 ps, from a moved branch).

In flat timing of run 13's layout (`make measure-flat`) every register is
within the insertion limit: the latest clk_core register at 574.5 ps at SS
(run 10: 637.8 ps in the top, and 603.8 ps in slice 5), the slices' latest
at 544.2 to 563.8 ps. The divided clocks meet clk_core within 60 ps at the
top's registers and in every slice at SS and FF. Setup passes (+22.8 ps at
SS); hold fails at one endpoint at FF, -0.7 ps into slice 3.

Open, each listed in `signoff/pending` where sign-off sees it:
- Flat timing: one functional hold endpoint fails at FF, -0.7 ps from
  slice_in_index[6] into u_slice_3/u_mimo_eq.index_q[0]; sign-off run 13,
  with the slice's view, reads that path at +8.0 ps or better. The cause was not traced; the slice's clock pin slew, which the
  view does not carry, is one candidate. scan_clk's shift hold fails in
  flat timing only (-33.4 ps at SS, -29.7 ps at FF): the scan ports'
  budgets count there from the mean over the slices' registers as well,
  while sign-off, which sees the slices as blocks, passes them.
- Skew across the hierarchy: 539.8 ps for clk_core with the generator's
  three registers (34.7 ps at SS), 215.9 ps without them, and 178.9 ps for
  clk_div2, against 100 ps. Below the generator's output the top's clk_core
  registers span 358.6 to 574.5 ps and the slices' 526.1 to 563.8 ps. The generator's registers are clocked ahead of its
  gates by design, and the core reset synchronizer, matched to the top's
  register mean, reaches one of them (the worst setup path of run 10), so
  the top's tree cannot simply be made later.
- lvs at the top lists the n-wells inside the slices as untapped. The slice
  is checked there only to its pins, and the slice's own lvs finds every
  n-well tapped; this is listed as a limit of the check (tried again in runs
  10 to 13, unchanged).
- The block forwards no clock for the ADC and decision buses; the
  integration notes give the clk_core phase that times them at SS, TT and
  FF (`make measure-port-phase`), which changes with every layout.
- The slices' clock pins see up to 146.6 ps of slew at TT (u_slice_5's
  clk_div2), since the buffer beside each pin is gone; no limit is set on
  them.
- Figures close to the limits at sign-off (run 13): hold +8.0 ps at FF, port
  skew 39.6 ps at SS against 47.1 ps, and the worst slew 310 ps at SS
  against 320 ps.
- The last repair stage moved three branches of the register tree by up to
  88 ps on placement estimates; routed, two of their paths missed hold at
  FF in flat timing. The hold stage repaired the one that the top's own
  timing sees (-1.9 to +8.0 ps); the other, into slice 3, stays (-0.7 ps). The register mean moved 17 ps
  earlier, so the north port group stands later against it than before.
- Three registers of the clock generator are clocked by clk_core directly and
  are not on a scan chain, because only scan_clk runs in shift.
- Mutant survivors: one of the top's draw (slice 3 reloading its selected
  phasor every cycle) is equivalent in the functional mode. The slice's draw
  leaves only 104, the same change in the slice. A copy of it passes the
  slice's own bench, and by reasoning no input order that the specification
  allows reveals it; an in_index out of order or a gradient rule changed
  within an interval could, and neither is specified.
- The hand-off views were built from the final top of run 13 (`make
  top-views`), and were not checked against the flat design.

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
| `make top-place`, `top-scan`, `top-cts`, `top-grt`, `top-route`, `top-eco`, `top-fix`, `top-touch`, `top-final`, `top-gds` | the top stages into `build/thurso_crx/` |
| `make top-views` | the hand-off views into `build/thurso_crx/views/` |
| `make top-unrepaired` | the routed top filled, extracted and streamed without the ECO, into `build/thurso_crx/unrepaired/`, for `signoff run signoff/thurso_crx.toml -D top=build/thurso_crx/unrepaired` |
| `make top-notch-order`, `top-bumps`, `check-bumps` | the notch pin order, the bump map and its check against the sign-off configuration |
| `make reset-sim`, `scan-sim-slice`, `scan-sim-top`, `scan-sim-broken` | the four-state reset simulation and the scan shift simulations |
| `make measure` | insertion, skew, clock match, clock-tree slew, SLVT share and utilization per partition, and flat timing |
| `make signoff` | both levels to GDS, `signoff run` at each, and every check above |
| `make ci` | the CI run above |

Stages rebuild when the hash of their inputs changes, so a fresh checkout
with a kept `build/` reruns nothing that is unchanged.

The thread count is make's `THREADS` (4 unless given). Results repeat at a
given count; the top of sign-off run 10 had its placement at 8, its tree,
global route and detailed route at 8 (the detailed route held by a stop
signal for 12 minutes while another build's route ran), and its ECO, last
repair stage and final stage at `THREADS=14`; the top of runs 12 and 13 is
that build with the last repair stage of bb960ca at 14 and the hold stage of
2943281 at 8 (its first start, at 6, was killed for memory); runs 8 and 9
had the tree and
global route at 4, the detailed route at 11 and the later stages at 12.
