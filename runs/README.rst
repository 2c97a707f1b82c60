Runs
====

One row a run that decided something. Slack is in ps at SS with 5% OCV and
the specification's uncertainty, with wires estimated from placement and ideal
clocks. Hold with ideal clocks is not a result and is given only as read.
Routed rows give sign-off's own figures (RCX parasitics, one corner a
session), with setup at SS and hold at the worst corner.

============================ ============ ============== ================= ========== ====== ======== === ========== ============
run                          stage        commit         WNS clk_core      WNS div2   hold   overflow DRC area um2   record
============================ ============ ============== ================= ========== ====== ======== === ========== ============
slice sizing, 9 netlists     synthesis    working tree   see record                                       5.8k-13.6k sizing.rst
slice synthesis              synthesis    4f49406        0 (ideal wires)   +218                           5,916      sizing.rst
top synthesis                synthesis    6a43a80                                                         3,143      sizing.rst
slice run 1, three taps      placement    working tree   -118 / -52,943    -97        -10                 11,817     slice_place.rst
slice run 2, two taps        placement    working tree   -142 / -59,280    +3.5       -7                  7,497      slice_place.rst
slice run 3, no synth bufs   placement    working tree   -197 / -95,356    -57        -7                  6,694      slice_place.rst
slice run 5, SLVT in repair  placement    working tree   -32.8 / -2,016    +26.6      -10                 7,595      slice_place.rst
slice run 7                  placement    4a33b25        +6.1 / 0          +128.8     -6.7                6,400      slice_place.rst
slice CI placement           global place 4a33b25        not timed                                        6,430      ci
top floorplan, die area      floorplan    6a43a80                                                         232,970    routing_demand.rst
top placement                placement    dd86104        +2.2 / 0          +4.9       +19.4               4,330      top_place.rst
top placement, new RTL       placement    f2f787b        -19.6 / -36       -0.1       +19.4               4,394      top_route.rst
slice route, sign-off run 1  GDS          e35fa10        +21.0 / 0                    +9.1   0        0   6,458      slice_route.rst
slice second ECO, run 2      GDS          21bf8d6                                     -3.7   0        0   6,462      slice_route.rst
slice third ECO, run 3       GDS          d63f8b0        -85.5 / -377                 +14.3  0        0   6,489      slice_route.rst
slice fourth ECO, run 4      GDS          a4d561b        +16.9 / 0                    +13.6  0        0   6,485      slice_route.rst
top clock tree, one corner   tree         21bf8d6        -72.4                        -9.2                           top_route.rst
top global route, SS+FF      global route 21bf8d6        -51.8 / -1,998               -25.5  0                       top_route.rst
top route, before the ECO    GDS          4dbc18a        -172.9 flat       -65.1      -111.9 0        29             top_route.rst
top ECO, first               ECO          a4d561b        GRT-0703                                                    top_route.rst
top ECO, route after repair  ECO          7dab4b2        +2.9 est.                    +15.0                          top_route.rst
top sign-off run 1           GDS          4dbc18a        see record                                                  top_route.rst
top lvs, fixed stream        GDS          3cd6725                                                                    top_route.rst
slice M5 at 3.6 um, run 5    GDS          2ebe874        +18.0 / 0                    +12.8  0        0   6,486      slice_route.rst
slice sign-off run 6, PASS   GDS          2ebe874        +18.0 / 0                    +12.8  0        0   6,486      slice_route.rst
top sign-off run 2           GDS          2ebe874        -65.1                        -56.8  0        29  5,103      top_route.rst
top grid trial, --only ir    GDS          86cf57f        see record                                                  top_route.rst
top tree, SS then FF hold    tree         86cf57f        -58.3                        +8.6                           top_route.rst
top global route, SS alone   global route 86cf57f        -215.2 / -540                -161.0 0                       top_route.rst
top global route, both holds global route 38644c1        -214.9 / -278                -126.5 0                       top_route.rst
slice sign-off run 7, PASS   GDS          3169d91        +18.0 / 0                    +12.8  0        0   6,486      slice_route.rst
top tree, scan pins moved    tree         e7ee78d        +18.0                        -9.6                           top_route.rst
top global route, same       global route e7ee78d        +5.1 / 0                     +15.1  0                       top_route.rst
top route, keepout ring      route        working tree                                       0        146            top_route.rst
top route                    route        e7ee78d                                            0        29             top_route.rst
top ECO, route in session    ECO          e2f9ee8                                                     2k             top_route.rst
top ECO, fresh route, final  GDS          bd26c93        -90.2 flat        +6.3       -79.2  0        60             top_route.rst
top sign-off run 3           GDS          bd26c93        met                          -100.9 0        60  4,818      top_route.rst
top tree, port groups        tree         519c818        +14.5                        -9.6                           top_route.rst
top global route, same       global route 519c818        -0.2 / 0                     +3.4   0                       top_route.rst
top route, pin openings      route        519c818                                            0        67             top_route.rst
top sign-off run 4, route    GDS          519c818        +26.2                        -106.3 0        67  5,082      top_route.rst
top ECO, fresh route, final  GDS          c10fa9f        -211.3 own                   -150.2 0        47             top_route.rst
top tree, slice pin buffers  tree         f3e0bdc        +19.6                        -4.4                           top_route.rst
top global route, same       global route f3e0bdc        +5.3 / 0                     +19.3  0                       top_route.rst
top route                    route        f3e0bdc                                            0        64             top_route.rst
top ECO, guides kept, final  GDS          e6c9e83        +34.0 own         -34.1      +2.5   0        49             top_route.rst
top sign-off run 5           GDS          e6c9e83        -30.6             -34.1      -52.2  0        49  5,353      top_route.rst
top route, M7 obstructions   route        e6f883c        +6.2 / 0 (GRT)               +18.6  0        25             top_route.rst
top tree, reset sync buffer  tree         ee89f41        +34.2                        +9.1                           top_route.rst
top global route, same       global route ee89f41        +5.2 / 0                     -9.1   0                       top_route.rst
top route, same              route        ee89f41                                            0        4              top_route.rst
top ECO, one name each       GDS          ee89f41                          -0.7 own   +22.4  0        44             top_route.rst
top sign-off run 6           GDS          ee89f41        met               -0.7       -40.8  0        44  5,300      top_route.rst
top route, split stacks      route        b77a800        +5.1 / 0 (GRT)               +16.2  0        0              top_route.rst
top ECO, split stacks        GDS          b77a800        +3.0 own, worst              +33.0  0        0              top_route.rst
slice sign-off run 8, PASS   GDS          46e3e8f        +18.0 / 0                    +13.9  0        0   6,487      top_route.rst
top route, pins matched      route        6246b78        +11.6 / 0 (GRT)              -18.9  0        0              top_route.rst
top sign-off run 7           GDS          163f9ea        +12.7 / 0                    +8.7   0        0   5,446      top_route.rst
top ECO, guided clock moves  final        658e9d7        +16.8 own, worst             +35.8  0        0              top_route.rst
top sign-off run 8           GDS          e056692        +16.8 / 0                    +8.3   0        0   5,421      top_route.rst
slice run 9, 60 ps margin    GDS          working tree   +19.3 / 0                    +12.2  0        0   6,594      slice_route.rst
slice run 10, 100 ps         GDS          62dabbc        +18.8 / 0                    +12.0  0        0   6,813      slice_route.rst
top sign-off run 9           GDS          9c31240        +12.7 / 0                    +10.3  0        0   5,420      top_route.rst
top tree, slice chains       tree         c777a9f        +33.6                        +13.0                          top_route.rst
top global route, same       global route c777a9f        +5.1 / 0 (GRT)               +24.4  0                       top_route.rst
top route, same              route        c777a9f                                            0        0              top_route.rst
top sign-off run 10          GDS          c777a9f        +3.0 / 0                     +7.2   0        0   5,227      top_route.rst
top sign-off run 11          GDS          c777a9f        +3.0 / 0                     +7.2   0        0   5,227      top_route.rst
top sign-off run 12          GDS          bb960ca        +28.3 / 0                    -1.9   0        0   5,231      top_route.rst
top sign-off run 13          GDS          2943281        +28.3 / 0                    +8.0   0        0   5,232      top_route.rst
slice run 11, rebuilt, PASS  GDS          83a7983        +18.8 / 0                    +12.0  0        0   6,813      top_route.rst
top floorplan, facing check  floorplan    4940856        see record                                                  top_route.rst
top tree, mouth rows split   tree         4940856        see record                                                  top_route.rst
top global route, stopped    global route 618d1b7        not converged                       143                     top_route.rst
top tree, cfg_clk at corner  tree         efc0bd9        -177.7                       +13.0                          top_route.rst
top placement, new channel   placement    83a7983        +3.0 / 0          +23.0      +19.3                          top_route.rst
top tree, new channel        tree         83a7983        +24.3                        +12.9                          top_route.rst
top global route, same       global route 83a7983        -9.2 / -21.4                 +12.0  0                       top_route.rst
top route, new channel       route        83a7983                                            0        0              top_route.rst
top ECO, route stopped       ECO          83a7983        DRT-0222                                                    top_route.rst
top ECO, chain ends dropped  ECO          abe2c17        +12.1 est.                   +25.0  0        0              top_route.rst
top last repair, 120 um      ECO          abe2c17        +15.0 est.                   +10.2           5k             top_route.rst
top last repair, 2 trials    ECO          working tree   see record                                                  top_route.rst
top last repair, 180 um      ECO          fd4166b        +15.0 est.                   +10.2           DRT            top_route.rst
top last repair, held route  ECO          9205f6e        +15.0 est.                   +10.2           2              top_route.rst
top hold stage, held route   ECO          9205f6e                                     +10.3           0              top_route.rst
top sign-off run 14          GDS          9205f6e        -28.1 / 1 ep.                -7.0   0        150 5,413      top_route.rst
top last repair, nets kept   ECO          13370ce        +15.0 est.                   +10.2           0              top_route.rst
top hold stage, nets kept    ECO          13370ce                                     +10.2           0              top_route.rst
top sign-off run 15          GDS          13370ce        +14.5 / 0                    +8.0   0        83             top_route.rst
slice, new build             GDS          4cc87a4        +18.8 / 0                           0        0              top_route.rst
top global route, clocks     global route 4cc87a4        +5.6 / 0                     +12.1  0                       top_route.rst
top route, new build         route        4cc87a4                                            0        1              top_route.rst
top ECO, late branches       ECO          4cc87a4        +12.5 est.                   +25.0  0        0              top_route.rst
top ECO route, final alone   final        after 4cc87a4  -0.7 own / 1 ep.             +24.2  0        0              top_route.rst
top sign-off run 16, ECO     GDS          9dd18d1        -1.0 / 1 ep.                 +0.7   0        0   5,327      top_route.rst
slice sign-off run 13        GDS          00b4a95        +18.8 / 0                    +12.0  0        0              top_route.rst
top last repair, retried     ECO          f64903b        +6.9 est.                    +10.1  0        43             top_route.rst
top last repair, FIXED held  ECO          9dc6ea0        +6.9 est.                    +10.1  0        11             top_route.rst
top global route, empty      global route 20c367a        +5.6 / 0                     +12.1  0                       top_route.rst
top route, empty build       route        20c367a                                            0        1              top_route.rst
slice sign-off run 14        GDS          20c367a        +18.8 / 0                    +12.0  0        0              top_route.rst
top GRT, view slew limit     global route working tree   see record                          828                     top_route.rst
top GRT, limit and M6 0.1    global route working tree   see record                          515                     top_route.rst
============================ ============ ============== ================= ========== ====== ======== === ========== ============

Area is cell area, without taps and fill, except for the die area of the floorplan row.
