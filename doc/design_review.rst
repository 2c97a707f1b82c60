Design review
=============

The plan was reviewed before design work against the requirements, by working
concrete cases through it: area and pin counts against the floorplan, timing
budgets across boundaries and corners, the clock and power plans, and the
design's own hazards. Each finding below has its failing case, its severity,
the fix or the reason for none, and the test or run that covers it. Findings 13
to 17 came from a second pass over the plan and the requirements. The cover
column names the bench run (``+test=NAME``) or the flow run of ``runs/`` that
shows the case. A cover marked open has not been run yet.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - #
     - failing case
     - severity
     - fix
     - cover
   * - 1
     - An update interval of four clk_div2 cycles lets the first error of an
       interval wait three more cycles in the accumulator, giving 10 cycles
       of loop against the limit of 8 (14 at eight cycles).
     - high
     - The interval is one or two clk_div2 cycles, the engine updates once an
       interval, and the gradient products are formed on clk_core so that the
       crossing feeds the accumulator. The worst case is 5.0 and 6.0 cycles.
     - ``latency`` run, worst case over rules, phases and both intervals,
       against the goal on the update latency figure: 6.0, passes.
   * - 2
     - The dividers restart from a synchronized reset, so outside the block the
       clk_div4 phase is uncertain by one clk_core period, and a master that
       runs one period early delivers its word 0.76 ns after capture.
     - high
     - clk_div4 is forwarded on ``cfg_clk`` and the configuration budgets count
       from that port.
     - Sign-off timing of the cfg ports in func with the generated clock on
       ``cfg_clk`` (open), and the bench's configuration master, which runs on
       ``cfg_clk`` in every run.
   * - 3
     - A core reset in mid-packet stops clk_div4 with ``cfg_in_ready`` high,
       and the first edge after release takes and clears a word at once. At
       power-up the handshake outputs are unknown. A tap load accepted during
       a clk_div2 reset is half lost.
     - high
     - Handshake outputs are gated by their domain's synchronizer output, and
       ``cfg_in_ready`` is low from a clk_div4 register while the clk_div2
       domain is in reset.
     - ``resets`` and ``reset_min`` runs: pass. The ``resets`` run found that
       the words right after a core reset were equalized with the taps from
       before it, which the input register now drops until the clk_div2
       domain reset has ended. The four-state reset simulation
       (``make reset-sim``): passes.
   * - 4
     - 300 ps of top tree, 200 ps of slice tree, the divider and the clock mux
       add up to 610 to 640 ps at SS against 595 ps of clk_core insertion.
     - high
     - The generator is booked at 120 ps, the trees at 290 ps and 180 ps, and
       the three generator outputs pass identical clock gates so that they are
       aligned within 15 ps.
     - ``make measure``. The routed slice has 210.9 ps of clk_core insertion
       at SS. The top's tree gives 501.3 ps at the top's own registers, but
       the generator outputs leave 166.8 ps apart against the 15 ps booked
       (listed). Flat figures across the hierarchy wait for the routed top.
   * - 5
     - Over the southern slice of a column, two gradients and the tap bus need
       about 88% of the M7 tracks left after straps, and the southeast strip
       had to carry about 1,370 wires in 32 um.
     - high
     - Wide slices, the partial sum of slices 5 to 7 in the southeast strip,
       gradient pins on two sides of the slice, and side strips, with every
       footprint, channel and strip below 60% of its tracks.
     - The routing demand table of ``runs/routing_demand.rst`` before the first
       placement (57% at most, in the southeast strip), and the top's global
       route: no overflow, M7 at 11.7%. The router had first blocked M7 over
       the slices, see ``runs/top_route.rst``.
   * - 6
     - At four taps a snapshot needs 336 bits against 256 per address, and
       fewer bits per coefficient restore taps that move an output by as much
       as the reference amplitude.
     - medium
     - NUM_TAPS is 2 or 3.
     - ``history`` run, which reads back a snapshot of loaded taps bit for bit:
       passes.
   * - 7
     - With identity taps a single error moves the outputs by about 1.4
       against a decision distance of 16, so the loop latency is not visible at
       ``dec_data``.
     - medium
     - Probe symbols with outputs on a decision boundary, the error on the
       selected symbol, and the worst case over positions, phases and
       intervals.
     - ``latency`` run, and a check that the run fails on a copy of the RTL
       with one more register in the loop (open).
   * - 8
     - One extra input register on one slice makes two symbols of a word use
       new taps while the others use the old, and moves their decisions into
       the next word.
     - medium
     - One input depth and one decision depth for every slice, fixed in the
       specification's table of register edges.
     - Bit-exact comparison with the model in the ``workload`` run, across tap
       and phase changes: passes.
   * - 9
     - During a clk_div2 reset alone the error counts are zero, so the lane
       stays locked and the ring fills with reset taps.
     - medium
     - The clk_div2 reset freezes the ring and drops lock, and lock returns
       only after a full window taken after the reset.
     - ``div2_reset`` run, with a snapshot readout after the reset: passes.
       It counts exactly which snapshots hold the taps loaded before the
       reset, and fails on copies of the RTL whose freeze comes one cycle
       early or late (``tests/cases/history_freeze_*.patch``).
   * - 10
     - A restore meets gradients formed with the old taps, which are then
       applied to the restored ones, and a closed accumulator gate keeps a
       stale partial sum.
     - medium
     - A load or restore wins over a same-cycle update and suppresses updates
       for the whole gradient path, and an accumulator is cleared at the first
       edge after its gate opens.
     - ``restore_load`` run, a load and a restore in each cycle of the update
       interval, with adaptation switched off and on around them: passes.
   * - 11
     - A slice of about 2.1 W/mm2 drops 0.2 to 0.4% on its own, and a top with
       bumps 50 um apart 1.7 to 3.5%, against a first split of 1.0% and 2.0%.
     - medium
     - 0.5% for the slice and 2.5% for the top, with each bump given to
       sign-off as several points under its pad.
     - Sign-off ir. The slice reads 0.668% against 0.5%, because it takes
       23.1 mW, twice the estimate (listed). The top waits for its routed
       database, with the 60 bumps of the integration notes as sources.
   * - 12
     - With cell ceilings at twice the estimates, the size check fails only at
       72,000 and 45,000 cells, so a slice too large for its quarter passes.
     - medium
     - Not changed, because synthesis settings alone move the count by half.
       The estimates are held by the sizing step instead.
     - Cell counts of each level at the first synthesis with the chosen
       NUM_TAPS, in ``runs/sizing.rst``. Both levels are about twice their
       estimates.
   * - 13
     - The ADC and decision port budgets hold only if the deserializer and the
       decoder are clocked with the block's own insertion delay of about
       590 ps, which the plan did not state.
     - high
     - The port timing is referenced to the mean clock arrival at the port
       registers, and the integration notes give that phase for each corner.
       Forwarded tree-matched clocks for the two buses are not provided.
     - Sign-off port timing against the mean arrival (open). Still open as a
       requirement on the neighbouring blocks.
   * - 14
     - A clk_div2 reset that dropped ``cfg_in_ready`` without a clock could be
       seen high by the master and low by the decoder, which then lost a word
       and misframed every later packet.
     - high
     - The request is synchronized into clk_div4, ``cfg_in_ready`` falls and
       rises from a clk_div4 register, and the clk_div2 domain is reset only
       after accepted loads have finished.
     - ``resets`` run (rst_div2_n in mid-packet at every clk_core phase of a
       clk_div4 cycle), and ``reset_min``: pass.
   * - 15
     - With ``adc_valid`` low the loops kept adapting on a repeated word, an
       invalid window could declare lock, and slice 0 took its wrap symbols
       from an invalid word.
     - medium
     - Valid travels with each word. Invalid words add nothing to gradients,
       phase sums, error counts or the lock window, and the wrap symbols come
       from the last valid word.
     - ``gaps`` run, bit-exact with the model: passes.
   * - 16
     - Updates suppressed only for a loop depth of five clk_div2 cycles resumed
       while products of the old taps were still in the equalizer and gradient
       pipeline.
     - medium
     - Updates are suppressed for 11 clk_div2 edges, which covers the engine to
       the taps in use, the equalizer to the error register, the error
       register to the engine and the interval.
     - ``restore_load`` run (passes), and the model's own check of the count.
   * - 17
     - A clk_div2 reset could clear the taps before the freeze reached the
       ring, so the newest snapshot held reset taps.
     - medium
     - The freeze request is registered in clk_div4 first, and the clk_div2
       domain is reset only after the ring has stopped writing.
     - ``div2_reset`` run with a snapshot interval of zero: passes, as for
       finding 9.
