Sizing at the first synthesis
=============================

The slice was synthesized at NUM_TAPS = 3 and 2 with ``flow/synth_slice.tcl``
(LVT and RVT at SS, ABC timing-driven at 941 ps, DFFHQx4 not used), and the top
with ``flow/synth_top.tcl`` and the slice as a black box. Cells are every
mapped instance, logic cells leave out buffers and ties.

The first runs took the RTL of the working tree while the slice units were
still being written, between commits 72d58a1 and 6bae7d9, so they cannot be
rebuilt from a commit. They decided the multiplier mapping and NUM_TAPS. The
last rows come from committed RTL.

============================================= ===== ======== ======== ======== ==========
slice netlist                                 T     cells    logic    area um2 WNS ideal
============================================= ===== ======== ======== ======== ==========
plain ABC mapping, first synthesis            3     123,578  120,709  13,552
full adders extracted to FAx1 and HAxp5       3     80,549   76,934   9,721
Booth multipliers, ABC                        3     69,472   66,327   7,913
Booth with full-adder cells                   3     70,949   68,548   7,502
Booth multipliers, ABC                        2     61,859   59,215   7,364    -155 ps
Booth with full-adder cells                   2     50,704   48,424   5,788    -1,132 ps
Booth tree in full-adder cells, ABC adders    2     60,492   56,166   6,839    -408 ps
radix-8 recoded products (6bae7d9)            2     51,397   48,770   6,194    -139 ps
pre-decoded digits, carry-save (4f49406)      2     45,128   42,736   5,916    0 ps
============================================= ===== ======== ======== ======== ==========

WNS ideal is OpenSTA on the synthesized netlist with the func SDC at SS, with
ideal clocks and no wires.

The slice holds 42 exact complex multiplies at three taps and 32 at two, and
the plan's estimate of 24,000 cells a slice is reached by none of these
netlists. The full-adder cells of the kit give the smallest netlists but miss
the clock by over a nanosecond, because the final adders become ripple chains.
Two taps come nearest the estimate, so NUM_TAPS is 2 (commit 4a3263a). The
slice is then 1.9 times its estimate and within the sign-off ceiling of
72,000 logic cells (1.5 times 48,000).

The top at two taps, synthesized at one clk_div2 period (commit 6a43a80), has
23,835 cells, 22,905 of them logic, against its estimate of 15,000 and a
ceiling of 45,000. The engine's sixteen eight-input sums with step scaling and
saturation are most of it. Mapped at the clk_core period instead, the top at
three taps had 42,205 cells.

Eight slices and the top come to about 385,000 cells as synthesized, against
the 207,000 of the requirements. That figure rests on the plan's estimate and
is not met.
