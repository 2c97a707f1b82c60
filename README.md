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
and the four history SRAMs at the elbow (`runs/top_place.rst`). The placed
slice, 149.9 by 79.9 um, is `runs/crx_slice_place.png`.

## Documents

- `doc/specification.rst`: formats, arithmetic, pipeline and loop timing,
  clocks, resets, modes and floorplan.
- `doc/interface.rst`: ports, packets, registers, and the outcome wherever
  requests meet.
- `doc/design_review.rst`: the findings of the plan review and what covers them.
- `runs/`: the table of runs and the records of the runs that decided something.

## Targets and results

Figures are from commit 4a33b25 or later as stated; each names its run.
Nothing is signed off yet.

| target | limit | measured | run, commit |
|---|---|---|---|
| throughput | 16 symbols per clk_core | 16 (`FIGURE symbols_per_core_cycle`) | bench `workload`, 4f49406 |
| update loop latency | at most 8 clk_div2 cycles | 6 (`FIGURE update_latency_div2_cycles`) | bench `latency`, 4f49406 |
| bench | every run passes | 8 of 11 runs pass (sign-off verdict OPEN, misses in `signoff/pending`) | CI on 9a57c98 |
| slice cells | estimate 24,000, ceiling 72,000 logic | 45,128 cells, 42,736 logic | synthesis, 4f49406 (`runs/sizing.rst`) |
| top cells | estimate 15,000, ceiling 45,000 logic | 23,835 cells, 22,905 logic | synthesis, 6a43a80 |
| slice setup at placement, SS, 5% OCV | within 47 ps (clk_core), 94 ps (clk_div2) | +6.1 ps, +128.8 ps | slice run 7, 4a33b25 |
| slice utilization | start at 56% | 56.0% | slice run 7, 4a33b25 |
| slice SLVT | at most 35% | 0% | slice run 7, 4a33b25 |
| top setup at placement, SS, 5% OCV | within 47 ps (clk_core), 94 ps (clk_div2) | +2.2 ps, +4.9 ps (clk_div4 +691 ps, cfg_clk +1,334 ps) | `runs/top_place.rst`, top RTL of dd86104 |
| routing demand | under 60% of tracks | 57% at most (southeast strip) | `runs/routing_demand.rst`, pin counts |
| CI (`.ci/run`, clean clone, empty HOME) | about 20 minutes | passes, 18 min 49 s (5 passed, 0 failed) | 9a57c98 |
| insertion, skew, IR drop, routing, DRC, LVS | specification | not run | |

## Status

Closed: the specification, the reference model and its generated cases, the
full RTL of both levels at NUM_TAPS = 2, both levels placed at full size on
the designed floorplan within the clock at SS, the constraints of both levels
and modes, and CI.

Open, each listed in `signoff/pending` where sign-off sees it:
- Three bench runs fail (`resets`, `reset_min`, `div2_reset`). They stay in the
  bench as listed misses.
- Mutants are not in CI yet: sign-off runs them only once every bench run
  passes with no mutant on.
- Both levels are about twice the plan's cell estimates (`runs/sizing.rst`).
- Scan stitching, clock trees, routing, GDS, hand-off views and the whole
  sign-off run have not been run.

## Building and testing

The tools are those of the machine: Yosys with its built-in `read_slang`,
OpenROAD, OpenSTA, Verilator, Icarus, KLayout and the ASAP7 platform under
`$FLOW_HOME`. The project's sign-off is the installed command `signoff`, which
the project needs and does not contain; only its SIGNOFF PASS is signed off.

The test command is `make ci`, which `.ci/run` calls. It runs the model's
self-checks, `signoff run --only lock,design,bench` at both levels, the slice
through synthesis, floorplan and global placement with its flow checks,
`signoff run --early` at both levels, and the floorplan check of the placed
slice.

| target | what it builds |
|---|---|
| `make slice-synth`, `slice-floorplan`, `slice-place`, `slice-abstract` | the slice stages into `build/crx_slice/` |
| `make top-synth`, `top-floorplan`, `top-pins`, `top-pdn`, `top-place` | the top stages into `build/thurso_crx/` |
| `make top-notch-order` | the notch pin order |
| `make ci` | the CI run above |

Stages rebuild when the hash of their inputs changes, so a fresh checkout
with a kept `build/` reruns nothing that is unchanged.
