Slice placement
===============

The slice was taken through synthesis, floorplan, global placement, repair and
detailed placement seven times while the RTL and the flow settled. Timing is
OpenSTA at SS with 5% OCV, 28 ps setup uncertainty, scan flops and the clock
gate in, wires estimated from placement and ideal clocks.

=== ================================= ================ ========== ====== ======= ===== ==== =======
run RTL                               clk_core WNS/TNS clk_div2   hold   cells   SLVT  util time
=== ================================= ================ ========== ====== ======= ===== ==== =======
1   three taps, plain products        -118 / -52,943   -97        -10    104,067 7.9%  65%  50 min
2   two taps, radix-8 products        -142 / -59,280   +3.5       -7     65,647  0%    64%  16 min
3   as 2, synthesis buffers removed   -197 / -95,356   -57        -7     53,723  0%    57%  17 min
5   as 2, SLVT allowed in repair      -32.8 / -2,016   +26.6      -10    67,092  12.3% 65%  20 min
7   pre-decoded digits (4a33b25)      +6.1 / 0         +128.8     -6.7   48,818  0%    56%  10 min
=== ================================= ================ ========== ====== ======= ===== ==== =======

Times are in ps. Run 4 was meant to allow SLVT but did not, because an
``export`` ahead of the ``?=`` left the flavour list empty; it is left out.
Runs 1 to 6 were made on RTL between commits and cannot be rebuilt; run 7 is
commit 4a33b25, whose stage inputs equal the stamps of the run.

Run 2 missed by 142 ps on every multiply stage alike, the error rotation, the
equalizer products and the derotation. The worst path had 30 levels, of which
ten were single-fanout buffers that timing-driven placement had kept::

    u_gradient.g_rotate[0].u_cmul.b_im[1]  ->  u_gradient.g_error[0].g_part[0].kept[9]
    data arrival time 1028.1, required 886.0, slack -142.1

Removing the buffers before global placement (run 3) spread the cells and
lost another 55 ps, so it was reverted. SLVT in repair (run 5) brought the
miss to 33 ps, within the 47 ps allowed at placement, at 12% SLVT. The fix
that held was in the RTL: the multiply stages now take operands that are
already recoded (the phasor's radix-4 digits formed between its shadow and
the phasor in use, the samples and the errors recoded one stage ahead) and
register the products in carry-save form, which the next stage resolves.
Synthesis then showed +104.6 ps on every clk_core stage with ideal wires,
and run 7 met both clocks at placement with no SLVT, 12% fewer cells and the
planned 56% utilization.

Run 7, ``build/crx_slice/reports/3_place_summary.rpt``::

    clk_core setup_wns_ps 6.1 setup_tns_ps 0.0 hold_wns_ps -6.7
    clk_div2 setup_wns_ps 128.8 setup_tns_ps 0.0 hold_wns_ps -7.4
    cells 48818 slvt_pct 0.0 cell_area_um2 6399.6 core_area_um2 11488.6 utilization_pct 56.0

The worst paths of run 7 end at the adder tree register (``u_mimo_eq.sum_q``)
with 6 to 10 ps of slack. Hold is judged only after the clock tree, so the
ideal-clock hold figures above are not a result. The slice outline is 149.9 by
79.9 um, against the plan's 104 by 55 um, because the slice has about twice
the planned cells. Not run: clock tree, scan stitching, routing and sign-off
timing.

The placed slice is ``runs/crx_slice_place.png``.
