Top floorplan and routing demand
================================

The top ``thurso_crx`` is an L: a W by H rectangle less its northeast quarter,
which holds the ADC deserializer and PLL. The eight ``crx_slice`` instances
stand in three columns, because top-level signals reach only M7, which runs
vertically over the slices. Everything outside the slices is placed in strips
beside the columns and in the elbow, the north part of the southwest quarter.
The floorplan script (``flow/top/floorplan.tcl``) reads the slice size from the
abstract and derives the outline below from it, so the figures here follow the
slice without editing the script.

Outline
-------

The figures below rest on the abstract of the placed slice, 149.904 by 79.92 um
(aspect 1.88), and on the top synthesized with the slice as a black box,
23,835 cells and 3,143 um2 at NUM_TAPS = 2. The slice abstract comes from its
placement, so they are estimates until the slice is routed.

================== ========== =================================================
size               um         reason
================== ========== =================================================
slice channel      8.1        at most 12 um, 30 rows for the pin escape of the
                              slice edge above it
west strip         10.8       one M7 strap pitch, for the hxx gradients and
                              decisions of the northwest column and the
                              decision output registers further south
input strip        13.5       input registers of symbols 0 to 5 beside their
                              pins and the sample pins of slices 0 to 2
southern channel   11.664     at most 12 um, between the southwest and southeast
                              columns, on the 0.432 um grid
southeast strip    45.9       horizontal tracks for the partial sum, the
                              broadcast and the samples of slices 3 and 4
                              (see below)
edge margin        2.7        between a slice and the die edge
================== ========== =================================================

Each quarter is W/2 by H/2, rounded up to 0.432 um across (a multiple of the
site and of the M5 pitch) and to 0.54 um up (two rows)::

    W/2 = west strip + slice width + input strip           = 174.528 um
    H/2 = southeast strip + 3 slice heights + 2 channels
          + edge margin                                     = 304.56 um

The die is 349.056 by 609.12 um, 159,460 um2 as an L. The northwest column
hangs from the north edge, so the band between slice 2 and the quarter line is
as tall as the southeast strip and joins the elbow. Slices 3 and 4 and slices
5 to 7 stand on the south edge. The southeast column stands one west strip
east of the quarter line (x = 185.328 um), and the southwest column one
southern channel west of it (x = 23.76 um), so its west strip is 23.76 um
wide. The elbow is then one slice height, one channel
and the southeast strip tall (133.9 um) and holds the engine, phase loop, lock
detector, configuration decoder and the history.

The slices take 95,840 um2, so the rows left at the top come to 53,900 um2,
and the top cells fill 8% of them after placement. That is set by the slice
columns and by the quarter that the package fixes, not by the top logic, so
the floorplan check holds the top to a band of 3% to 40%.

Placement
---------

======================= ============================================================
object                  place
======================= ============================================================
slices 0, 1, 2          northwest column from the north edge, N
slices 3, 4             southwest column from the south edge, FS
slices 5, 6, 7          southeast column from the south edge, FS
history macros          two facing pairs in the elbow, MY and N, with a 10.8 um gap
                        on each pair's pin edges for the history controller and the
                        hold buffers
clock generator         the three clock gates and the three clock muxes in one row at
                        the notch corner, beside clk_core
input registers         beside their pins: symbols 0 to 5 each in the row of its pin
                        in the input strip, symbols 6 to 15 in three rows under the
                        notch edge
southeast gather        gather registers of slices 5 to 7 in six rows along the north
                        edge of slice 5, under the partial sum
decision outputs        in the west strip, each in the row of its pin
======================= ============================================================

In orientation N a slice has its tap bus, most of its gradients and its
control pins on the south edge, the hxx gradients and the decisions on the
west edge, and its samples on the east edge. FS turns the south edge north, so
every column faces the engine or the southeast strip with the same abstract.
Rows are cut 1.08 um from every macro, and soft placement blockages keep the
placer out of the five channels between stacked slices. The registers above
are placed by the flow and fixed before global placement, because placement
regions fail on this outline (GPL-0304). A band of 2.16 um is left free at
each die edge for the port buffers.

The pins of the top follow the data. The pin script writes the order along
the notch, from the north end of its vertical edge to its corner and then
east, to ``build/thurso_crx/notch_pin_order.txt`` (``make top-notch-order``).

=============================== ================== ===== ==============================
ports                           edge               layer order
=============================== ================== ===== ==============================
adc_data[143:0] (symbols 0-5)   notch, vertical    M4    symbol 0 at the north end, each
                                                         slice's two symbols over its
                                                         own height, 0.96 um pitch
clk_core                        notch, vertical    M4    2 um above the corner
adc_valid                       notch, horizontal  M5    2 um east of the corner
adc_data[383:144] (6-15)        notch, horizontal  M5    from the corner east, 0.48 um
dec_valid, dec_data[63:0]       west               M4    centred on the southwest
                                                         column, 0.96 um pitch
scan_in, scan_out               south              M5    under slice 4 (chains 0 to 19
                                                         and 32 to 39) and slice 7
                                                         (chains 20 to 31)
resets, test_mode, scan_en,     south              M5    centred at the foot of the
scan_clk, cfg_clk                                        southern channel, 0.192 um pitch
cfg_in_*, cfg_out_*             south              M5    centred under the southwest
                                                         column's west strip, 0.192 um
                                                         pitch
=============================== ================== ===== ==============================

Every DFFHQN of the netlist is rebuilt as an SDFH of the same drive at the
floorplan. SE is on scan_en, and SI is held on scan_en too, which is low in
functional mode, until the chains are stitched.

Power grid
----------

The top grid has M1 and M2 rails, a VDD and VSS pair of 0.544 um M7 straps
every 10.8 um, and 1.6 um M8 and M9 straps every 21.6 um, with the supply pins
on M9 for the bumps. M2 is joined to M7 by stacked vias at every rail. The
slices are joined where the M7 straps cross their M6 supply pins, and each
history macro carries its own M5 and M6 straps from its M4 rails up to M7. The
M6 to M7 and M8 to M9 via arrays are given their cut pitch because the stock
arrays break the spacing rules.

Routing demand
--------------

Demand is counted from the ports at NUM_TAPS = 2. Each slice sends 212 bits
on clk_div2 (gradients 192, grad_valid, stat_phase 14, stat_errors 3,
stat_words 2) and receives a broadcast of 198 bits (taps 160, phasor 16 and
the configuration). On the south edge in orientation N it has 375 pins, of
which 164 carry gradients and statistics. Its 48 hxx gradient pins and 9
decision pins are on the west edge, and its 75 sample pins on the east edge.

Over a slice 149.9 um wide M7 has 2,342 tracks. The 28 straps take about 10
tracks each, which leaves 2,060. In a strip all of M3, M5 and M7 run
vertically, which gives 62.4 tracks per um less the straps. Horizontal routes
at the top use M4 and M6 (36.5 tracks per um), and the stacked supply vias at
every M7 strap block about a third of those tracks, so 23.3 per um are counted.
No footprint, channel or strip may carry more than 60% of its tracks.

=========================== ================================================= ======= ======== =====
region                      routes                                            bits    tracks   use
=========================== ================================================= ======= ======== =====
over slice 2 (M7)           slices 0 and 1 to the elbow, broadcast, resets,   547     2,060    27%
                            clocks, scan of slices 0 and 1
over slice 1 (M7)           slice 0, broadcast, resets, clocks, scan          375     2,060    18%
over slice 3 (M7)           slice 4, broadcast, resets, clocks, scan of       415     2,060    20%
                            slices 0 to 3 and the top chains
over slice 4 (M7)           scan of slices 0 to 4 and the top chains          56      2,060    3%
over slice 5 (M7)           slices 6 and 7 to the southeast strip,            539     2,060    26%
                            broadcast, resets, clocks, scan of slice 5
over slice 6 (M7)           slice 7, broadcast, resets, clocks, scan          383     2,060    19%
over slice 7 (M7)           scan of slices 5 to 7                             24      2,060    1%
northwest west strip        hxx gradients and decisions of slices 0 to 2      171     674      25%
input strip                 wrap symbol, valid and index, and the symbols     100     867      12%
                            shared by neighbouring slices
southern channel            hxx gradients and decisions of slices 5 to 7,     329     708      46%
                            samples of slices 3 and 4, resets, test and
                            clocks from the south edge
southwest west strip        decisions, and the configuration data and         133     1,440    9%
                            handshake from the south edge
east strip                  samples of slices 6 and 7                         150     867      17%
southeast strip (M4, M6)    partial sum 224, statistics and valid of slices   608     1,069    57%
                            5 to 7, broadcast and resets, samples of slices
                            3 and 4 and the wrap to slice 0
channels 3-4 and 6-7        decisions of slices 5 to 7 toward the west strip  27      189      14%
slice edge escape (M7)      375 south pins on 150 um, against 15.6 tracks     2.5/um  15.6/um  16%
                            per um
=========================== ================================================= ======= ======== =====

The southeast strip and the southern channel are the regions near the limit.
The strip's height is set by it: at 40.5 um it would carry 64% of its
horizontal tracks. The channel was first drawn 24.6 um wide, the input strip
and a west strip together, and carried 26% of its tracks. Held to 12 um with
the configuration, reset and test pins still at its foot, it would carry 56%,
and the global route of the top ended its first ten congestion iterations
with 143 gcells over capacity along the channel's two edges, 121 of them over
the slices beside it, where horizontal capacity is zero. The 68 pins of the
configuration data and handshake moved under the southwest column's west
strip, which the move of that column made 23.76 um wide, and the global
route converged (26 congestion iterations, no overflow). Resets, test and
cfg_clk stay at the channel's foot: cfg_clk is a sink of the clk_div4 tree,
which at the die's southwest corner came out 360 ps later. Over the
slices the demand stays well below the limit, because NUM_TAPS = 2 narrows
the buses and every slice sends its hxx gradients out on its west edge, so no
footprint carries two full gradient buses and the broadcast.

The table is counted from the pin counts before the first placement. It has
not been confirmed by global routing yet, which follows the clock tree.
