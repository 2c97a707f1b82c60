Top placement
=============

The top was floorplanned as the L of ``runs/routing_demand.rst``, with the
eight slices from the abstract of slice run 7 (commit 4a33b25) and the four
history macros at the elbow, and its 23,835 synthesized cells were placed
around them. The top RTL is that of commit dd86104. Timing is OpenSTA at SS
with 5% OCV and the specification's uncertainty, with the slices by their SS
views, wires estimated from placement and ideal clocks.

``build/thurso_crx/reports/3_place_summary.rpt``::

    clk_core setup_wns_ps 2.2 setup_tns_ps 0.0 hold_wns_ps 19.4
    clk_div2 setup_wns_ps 4.9 setup_tns_ps 0.0 hold_wns_ps 60.5
    clk_div4 setup_wns_ps 691.4 setup_tns_ps 0.0 hold_wns_ps 42.0
    cfg_clk setup_wns_ps 1333.5 setup_tns_ps 0.0 hold_wns_ps 381.9
    cells 32064 scan_flops 4032 slvt_pct 0.0 cell_area_um2 4330.0 row_area_um2 53911.5 utilization_pct 8.0

Every clock is met at placement, so the top is within the 47 ps and 94 ps
allowed. The worst clk_core path runs from the core reset synchronizer to the
``dec_valid`` port through its gate, and the next from the same synchronizer
to slice 4's ``core_rst_n``. A first placement on a scratch netlist and a stub
of the slice missed clk_core by 89.5 ps, because the decision output
registers were placed far from their pins, so the port registers are now
placed beside their pins before global placement. A third trial found
scan_en and test_mode unbuffered (763 ns of slew), so the case analysis is
lifted around repair_design. The die is 349.056 by 609.12 um, and the run
takes about 23 minutes, 7 of them in pdngen.

The slice abstract has a 4,032 fF scan_en pin, because scan_en stays
unbuffered inside the slice under case analysis, and it gives no SYMMETRY
line although five slices are placed FS. Both are for the slice flow.

Open after this run:

- The electrical report shows max-slew misses of up to 5 ns on eight
  buffers of the slices' scan_en net, caused by the slice abstract, and up to
  27 ps on four gates.
- Hold is not judged before the clock tree.
- The global-route congestion of the top, which confirms the routing demand
  table, has not been run.

The placed top is ``runs/thurso_crx_place.png``.
