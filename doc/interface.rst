Thurso-CRX interface
====================

Thurso-CRX is seen through four interfaces: the ADC sample bus, the decision
bus, the configuration channels and the test ports. The formats of samples,
decisions and coefficients are those of :doc:`specification`, and so is the
word numbering used below.

Ports of the top
----------------

=================== ===== ========= ========== ================================================
port                dir   width     clock      function
=================== ===== ========= ========== ================================================
clk_core            in    1                    core clock, 1.0625 GHz
scan_clk            in    1                    shift clock, 100 MHz
cfg_clk             out   1                    clk_div4 forwarded to the configuration master
rst_core_n          in    1         async      core reset, active low
rst_div2_n          in    1         async      clk_div2 domain reset request, active low
rst_div4_n          in    1         async      clk_div4 domain reset, active low
adc_data            in    384       clk_core   16 symbols of four samples
adc_valid           in    1         clk_core   adc_data holds a word
dec_data            out   64        clk_core   16 decisions of four bits
dec_valid           out   1         clk_core   dec_data holds the decisions of a valid word
cfg_in_data         in    32        cfg_clk    configuration word to the block
cfg_in_valid        in    1         cfg_clk    cfg_in_data holds a word
cfg_in_ready        out   1         cfg_clk    the block takes the word at this edge
cfg_out_data        out   32        cfg_clk    response word from the block
cfg_out_valid       out   1         cfg_clk    cfg_out_data holds a word
cfg_out_ready       in    1         cfg_clk    the master takes the word at this edge
test_mode           in    1         static     1 in shift mode
scan_en             in    1         scan_clk   1 while shifting
scan_in             in    40        scan_clk   chain inputs
scan_out            out   40        scan_clk   chain outputs
=================== ===== ========= ========== ================================================

A word is transferred on a channel at every rising edge of its clock at which
valid and ready are both 1. cfg_in_data and cfg_in_valid are timed against
cfg_clk with 1.70 ns on each side, and so are the outputs. The ADC inputs have
330 ps and the decision outputs 470 ps, counted from the clk_core phase at the
mean arrival of the clock at their port registers, which the integration notes
give for each corner.

adc_data and adc_valid are sampled at every clk_core edge. There is no ready:
a word with adc_valid at 0 is dropped, adds nothing to the gradients, phase
sums, error counts or lock window, and does not replace the last valid word,
whose last symbols feed slice 0. Its decisions leave with dec_valid at 0.

Configuration packets
---------------------

A packet is a header word, followed by data words only for a register write.
Every packet is answered on the outgoing channel by one response header,
followed by data words for a successful register read or snapshot read. The
decoder takes one packet at a time, and takes the next header only after the
response of the last one has been transferred.

Header word to the block:

========= ==================================================================
bits      field
========= ==================================================================
31:28     opcode
27:24     reserved, must be 0
23:16     count: data words of a write, registers of a read
15:0      register address, or snapshot index for opcodes 3 and 4, ignored by
          opcode 5
========= ==================================================================

======= ================== ==========================================================
opcode  name               action
======= ================== ==========================================================
1       register write     writes count registers from the address on
2       register read      returns count registers from the address on
3       snapshot read      returns the 256-bit snapshot at the index as 8 words
4       snapshot restore   loads the snapshot at the index into the taps and phase
5       history resume     unfreezes the history ring
======= ================== ==========================================================

Response header:

========= =============================================================
bits      field
========= =============================================================
31:28     opcode of the request (as received, also when unknown)
27:24     status
23:16     data words that follow
15:0      address or index of the request
========= =============================================================

======= ============= ===================================================================
status  name          cause
======= ============= ===================================================================
0       ok
1       unknown       opcode 0 or 6 to 15
2       range         count of 0, or a register range past 0x27, or an index above 255
3       malformed     reserved bits set, or a count other than 0 on opcodes 3 to 5
======= ============= ===================================================================

Where several causes apply, the first of unknown, malformed and range is given.
A packet with a status other than 0 has no effect, and its response has no data
words. A register write always takes exactly count data words, whatever its
status, so the framing of the following packets is kept. All other opcodes,
known or unknown, are one header word. A write takes effect register by
register as its data words are accepted, but a write whose status is not 0
writes nothing. Snapshot read data word w is bits ``[32*w +: 32]`` of the
snapshot.

The response of a write is sent after its last data word is accepted. A
register read returns each register as it stands at the clk_div4 edge at which
the word before it in the response is transferred. A snapshot read or restore
reads the macros at the second clk_div4 edge after the edge that takes its
header, and a restore loads the taps and theta two clk_div4 edges after that
and is answered from that edge. A history resume unfreezes the ring at the
second clk_div4 edge after the edge that takes its header.

cfg_out_valid stays 1 and cfg_out_data stays unchanged while cfg_out_ready is 0,
for as long as the master holds it low. A response is never dropped, and no
header is taken while a response is waiting.

Registers
---------

Registers are 32 bits wide, with unused bits read as 0 and written without
effect. Addresses 0x0B to 0x0F and 0x20 to 0x27 read as 0 and ignore writes.
They are part of the map, so a range that ends at 0x27 is valid.

======= ============== ==== ============== ==============================================
address name           type reset          fields
======= ============== ==== ============== ==============================================
0x00    CONTROL        rw   0              0 adaptation enable, 1 phase tracking enable,
                                           2 update interval (0: one, 1: two clk_div2
                                           cycles), 5:4 gradient rule
0x01    STEP           rw   8              3:0 step size m
0x02    REF_AMP        rw   64             8:0 reference amplitude A
0x03    ERR_THRESH     rw   32             8:0 error threshold
0x04    LOOP_GAIN      rw   0x0A04         3:0 kp, 11:8 ki
0x05    LOCK_THRESH    rw   64             15:0 lock threshold H
0x06    LOCK_WINDOW    rw   256            15:0 lock window L in valid words
0x07    SNAP_INTERVAL  rw   8              3:0 snapshot interval S
0x08    TAP_LOAD       wo   0              any write loads TAP0 to TAP15 into the taps
0x09    STATUS         ro   0              0 locked, 1 frozen, 2 clk_div2 domain in
                                           reset, 15:8 ring pointer
0x0A    PHASE          ro   0              15:0 phase estimate theta
0x10    TAP0 to TAP15  rw   identity       17:0 coefficient i = address - 0x10
======= ============== ==== ============== ==============================================

The TAP registers hold the values of a direct load. Their reset values are
the identity (65536 at TAP0 and TAP12, zero elsewhere), which are also the
engine's coefficients after reset. STATUS shows the ring pointer, the index
that the next snapshot will be written to, so the newest snapshot is at the
pointer less one.

Where requests meet
-------------------

======================================================= =========================================================
case                                                    outcome
======================================================= =========================================================
tap load or restore at the same clk_div2 edge as an     the load wins, and the update is not made; updates are
update                                                  then suppressed for 11 clk_div2 edges
update due during the suppression                       not made, and its gradient is dropped
snapshot read or restore and a snapshot write due in    the configuration access takes the macros, and the
the same clk_div4 cycle                                 write is deferred to the next edge (see Tap history in
                                                        :doc:`specification`)
loss of lock during a snapshot read                     the read completes with the stored data, and the ring
                                                        freezes
loss of lock during a restore                           the restore completes, and the ring freezes
restore while the ring is not frozen                    the restore is made, and snapshots go on while locked
history resume at the clk_div4 edge at which a freeze   the ring stays frozen
lands (a loss of lock, or the freeze of rst_div2_n)
rst_div2_n during locked traffic                        the ring freezes before the taps are cleared, lock drops,
                                                        and STATUS bit 2 is 1 until the clk_div2 domain leaves
                                                        reset
rst_div2_n while a write packet is in progress          cfg_in_ready falls at a clk_div4 edge; the words
                                                        transferred before it are kept, and the packet continues
                                                        after the reset; a tap load or restore already accepted
                                                        completes before the clk_div2 domain is reset
cfg_out_ready held low in mid-response                  the response waits, words are neither lost nor repeated
rst_div4_n or rst_core_n in mid-packet                  the rest of the packet and any response in progress are
                                                        dropped, and the master starts again with a header
                                                        after the reset
adc_valid low                                           see Ports of the top
======================================================= =========================================================

Resets alone and together
-------------------------

=============== ============================================================================
reset           effect
=============== ============================================================================
rst_core_n      the whole block, as after power-up. The divided clocks and cfg_clk stop low
                within one clk_core period after rst_core_n is asserted, with at most one
                more pulse. dec_valid, cfg_in_ready and cfg_out_valid are 0 at once. ADC
                words are dropped until the 14th clk_core edge after the release.
rst_div4_n      the decoder, the registers, the history controller, the phase loop and the
                lock detector. cfg_in_ready and cfg_out_valid are 0 at once, and the taps,
                the slices and the decision path run on. A tap load or restore whose request
                the engine would take at the first clk_div4 edge after rst_div4_n is
                asserted is dropped there. The engine keeps its taps, and the phase loop,
                which is in that reset, clears theta.
rst_div2_n      the engine (taps back to the identity), the phase sums and the slices'
                gradient path, after the sequence of :doc:`specification`; decisions continue
                with the identity taps; the ring freezes and lock drops
=============== ============================================================================

Resets together act as the widest of them. After any reset the first packet
is taken at the first clk_div4 edge with cfg_in_ready at 1 and is decoded from
its header. The history contents survive every reset.

Ports of the slice
------------------

================ ===== ============ ========== ===========================================
port             dir   width (T=2)  clock      function
================ ===== ============ ========== ===========================================
clk_core         in    1                       core clock
clk_div2         in    1                       divided clock
core_rst_n       in    1            clk_core   synchronous reset of the clk_core registers
div2_rst_n       in    1            clk_div2   synchronous reset of the clk_div2 registers
scan_en          in    1            scan_clk   shift enable
scan_in          in    4            scan_clk   chain inputs
scan_out         out   4            scan_clk   chain outputs
in_valid         in    1            clk_core   the input symbols are of a valid word
in_samples       in    24(T+1)      clk_core   local symbols 0 to T
in_index         in    2            clk_core   the word's number modulo 4
dec_valid        out   1            clk_core   dec_bits are of a valid word
dec_bits         out   8            clk_core   decisions of output symbols 0 and 1
taps             in    80T          clk_div2   coefficients in use, 10 bits each
phasor           in    16           clk_div2   7:0 cosine, 15:8 sine
adapt_en         in    1            clk_div2   adaptation enable
interval         in    1            clk_div2   update interval of two
grad_rule        in    2            clk_div2   gradient rule
ref_amp          in    9            clk_div2   reference amplitude A
err_thresh       in    9            clk_div2   error threshold
grad             out   96T          clk_div2   gradient components, 12 bits each
grad_valid       out   1            clk_div2   grad holds a completed sum
stat_phase       out   14           clk_div2   pd sum of the clk_div2 cycle
stat_errors      out   3            clk_div2   symbols counted as errors
stat_words       out   2            clk_div2   valid words in the clk_div2 cycle
================ ===== ============ ========== ===========================================
