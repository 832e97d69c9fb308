Unit interfaces
===============

The RTL is Verilog-2005 with ``default_nettype none``. Each clock domain
has one active-high reset, asserted asynchronously and released
synchronously by a reset synchronizer at the top level, and units use it as
a synchronous reset. Streams use valid/ready: a beat moves on a clock edge
where both are high, and valid, once high, stays high with its data
unchanged until the beat moves.

Hierarchy
---------

``rtl/files.f`` lists every RTL file in dependency order. The tree is as
follows, with the shared helpers left out.

======================  ==============  ============  ============================================
Module                  Parent          Clock         Contents
======================  ==============  ============  ============================================
``card_top``                            all           pins, EHXPLLL, USRMCLK, reset synchronizers
                                                      of the core, rx and tx domains
``link_rx``             ``card_top``    link          one link up to aligned 32-bit words
``link_capture``        ``link_rx``     link          ECLKSYNCB, CLKDIVF, eight DELAYF and IDDRX2F,
                                                      and the second ECLKSYNCB of links 1 and 3
``link_align``          ``link_rx``     link          eye centring, bit slip, word alignment, lock
``rgmii_io``            ``card_top``    rx, tx        RGMII DDR cells
``card_core``           ``card_top``    all but the   framers, record FIFOs, clock monitors, lanes
                                        edge clocks   and the host side
``link_framer``         ``card_core``   link          idle and sync checking, block parser, CRC-32
``record_fifo``         ``card_core``   link to core  block-committing asynchronous FIFO,
                                                      512 x 72 in 2 EBR
``clock_monitor``       ``card_core``   link to core  link clock presence
``lane``                ``card_core``   core          one lane's core units and their wiring
``lane_ctrl``           ``lane``        core          banks, credits, epochs, sequence checking,
                                                      reports, lane registers and counters
``status_tx``           ``lane``        core          status word, 8b/10b, one bit per core clock
``run_former``          ``lane``        core          bitonic sorter of 4 (``bitonic16``) and four
                                                      streaming merge stages (``merge2_stream``)
``run_buffer``          ``lane``        core          two banks of 4,096 x 72, Hsiao (72,64) SECDED
``merge_tree``          ``lane``        core          64-leaf queue tree, one ``merge_engine`` and
                                                      one ``merge_queue_ram`` per level, both leaf
                                                      sets in ``merge_leaf_ram``
``fold``                ``lane``        core          duplicate drop, count, sum, minimum and
                                                      maximum per key
``result_framer``       ``lane``        core          result queue, descriptor queue, datagram cuts
``host_top``            ``card_core``   core, rx, tx  host side
``mac_rx``, ``mac_tx``  ``host_top``    rx, tx        preamble, FCS, padding, inter-frame gap
``frame_fifo``          ``host_top``    rx or tx to   receive and transmit frame FIFOs
                                        core
``host_if``             ``host_top``    core          ARP, IPv4/UDP, register requests, frame
                                                      arbitration
``control_buffer``      ``host_if``     core          register answers and ARP replies until
                                                      they are whole, one DP16KD
``gatherer``            ``host_top``    core          round robin over lanes, datagram payloads
``reg_bank``            ``host_top``    core          global registers, counters, flash window
``flash_ctrl``          ``host_top``    core          SPI engine on the configuration flash,
                                                      page buffer in LUT RAM with one read port
                                                      shared with the register window
======================  ==============  ============  ============================================

The shared helpers are ``sync_bits`` (two-flop level synchronizer),
``reset_sync`` (three-flop reset synchronizer, its last flop repeated
``COPIES`` times), ``crc32_word``, ``lut_fifo`` (first-word-fall-through FIFO
in distributed RAM), ``secded_enc`` and ``secded_dec``.
``rtl/merge/merge_ooc_top.v`` wires a run buffer to a merge tree for
out-of-context timing and is not part of the card.

Record FIFO entries
-------------------

The link domain writes a block into the record FIFO only after its CRC
has checked, so the core sees header and records of good blocks only, and
events for everything else. An entry is 72 bits:

=======  ======================================================
Bits     Field
=======  ======================================================
71:68    kind: 0 record, 1 header, 2 event
67:64    zero
63:0     record ``{key, value}``; header word in 31:0; event code in 3:0
=======  ======================================================

Event codes: 1 CRC-bad block, 2 framing lost, 3 link aligned (a new link
session starts, training complete), 4 block lost to a full FIFO.

The FIFO is 512 entries deep, written at 125 MHz and read at 75 MHz. The
write side commits its pointer after the block's CRC word and rolls it back
on a bad CRC. A block starts only with room for 65 entries. While either
side is in reset the FIFO reads empty and refuses writes.

The block RAM's read data goes into an output register and a spare in
fabric, so ``rd_data`` and ``rd_valid`` come straight from flip-flops. An
entry therefore shows one clock later than the block RAM alone would give,
and with ``rd_ready`` held high one entry still leaves every clock.

``link_framer`` puts an entry on the FIFO write port two clocks after its
word was on ``word``, and a block's commit or rollback two clocks after its
CRC word. An event entry follows three clocks after the word that raised
it, or later when the FIFO has no room.

The framer keeps a CRC residue, the CRC register XORed with the word beside
it, which is zero after the CRC word of a good block. With A the CRC step
over one zero word, a record word n gives residue(n) = A\ :sup:`2`
residue(n-2) ^ A word(n-1) ^ word(n). The loop therefore spans two words
and passes through two registers. The first holds A\ :sup:`2` of each 16-bit
half of the residue, a parity of at most 16 bits, and the second adds the
two halves to the word terms. The zero test is registered by byte beside
the residue, so the verdict at the CRC word is a single gate.
``crc32_word`` builds each output bit as a parity over one row of the step
matrix, and its ``ZERO_WORDS`` parameter folds further zero words into that
matrix.

Core lane units
---------------

Every unit in the lane runs on ``core_clk`` with the lane's reset. The
bank table in ``lane_ctrl`` keeps the run former and the merge tree on
different run-buffer banks, so port A of a bank is either written by the
former or read by the tree, never both.

``run_former``
~~~~~~~~~~~~~~

Records pass through a streaming bitonic sorter of 4 (``bitonic16`` with
the localparam ``SORT_LEVELS`` = 2) and four streaming merge stages
(``merge2_stream``, runs of 4 into 8, 8 into 16, 16 into 32 and 32 into
64), one record a clock. Each merge stage keeps two queues in distributed
RAM, each one run deep behind a registered head, and runs alternate between
them. The second queue shows an entry that arrives while it is empty at its
head in the same clock, so the entry can win at once. Without that bypass
the first queue would need one entry more than a run. These depths hold
only because nothing stalls the merge stages. They have no ready input,
and ``in_ready`` is the former's only back-pressure. It is high only while
a partition fills, and low during the flush and in a clock with ``start``
or ``abort``. After the last record the former feeds 4 padding entries
(end flag set) through the sorter, which sort last and are never written.
In a clock with ``start`` or ``abort`` during a fill, ``wr_en`` and
``run_done`` stay low.

The flush, from the clock after the beat with ``in_last`` to ``part_done``,
takes at most 72 clocks, and the unit testbench fails above that. A full
final run cannot do better than about 66, because none of its 64 entries
has a known address until its last record has arrived, and port A writes
one entry a clock. The 72 clocks are those 64 writes and 8 clocks of
pipeline: the input and write registers, the sorter of 4 and one clock in
each merge stage.

=====================================  ====  ==================================================
Port                                   Dir   Meaning
=====================================  ====  ==================================================
``start``, ``start_bank``              in    pulse, fill ``start_bank`` with a new partition.
                                             During a fill it discards the partition in
                                             progress, and during a flush it waits for
                                             ``part_done``.
``abort``                              in    pulse, discard the partition filling. During
                                             a flush it withdraws a start that waits.
``in_valid``, ``in_ready``,            in,   records ``{key, value}``
``in_data[63:0]``                      out
``in_last``                            in    last beat of the partition
``in_empty``                           in    the beat carries no record, used to end a
                                             partition whose final block is empty
``wr_en``, ``wr_bank``,                out   run-buffer write, run ``r`` at ``64r`` to
``wr_addr[11:0]``, ``wr_data[63:0]``         ``64r+63``
``run_done``, ``run_index[5:0]``       out   pulse when the last entry of a run is written
``part_done``, ``part_records[12:0]``  out   pulse when the partition's last run is written.
``part_runs[6:0]``                           Zero records give zero runs.
=====================================  ====  ==================================================

Records after the 4,096th are taken and dropped until the lane aborts the
partition, so the write address never wraps.

``run_buffer``
~~~~~~~~~~~~~~

Both banks share one set of request ports, bank 1 in the upper half of
each vector. Port A (``a_en[1:0]``, ``a_we[1:0]``, ``a_addr[23:0]``,
``a_wdata[127:0]``) reads or writes, and port B (``b_en[1:0]``,
``b_addr[23:0]``) only reads. Every request and write passes a register
beside the block RAM rows first, so read data appears ``RB_LATENCY`` = 4
clocks after the request as ``a_rdata[63:0]``, ``a_corrected`` and
``a_uncorrectable``, and the same for port B, after SECDED correction.
Each port reads at most one bank a clock (a write on port A counts as no
read), so the bank is selected ahead of the port's code register and each
port has one decoder. A simulation check stops a run in which a port
reads both banks in one clock. A port that did not read shows zero data
and flags in the clock that a read would have come out. ``inject_single`` and ``inject_double`` flip one or two
bits of the next codeword written. The lane counts corrected and
uncorrectable reads from these flags for its ECC counters.

The former writes every partition upwards from word 0, so a word above a
bank's last write belongs to an earlier partition, which has counted its
flags already. The priming of a short last run reads one such word (the
second of a pair past the run's end). The run buffer keeps the last address
written into each bank and shows zero flags for a read above it, with the
data as read.

``merge_tree``
~~~~~~~~~~~~~~

=========================================  ====  ==============================================
Port                                       Dir   Meaning
=========================================  ====  ==============================================
``start``, ``start_bank``,                 in    pulse, merge a bank. It is taken only while
``start_records[12:0]``,                         ``busy`` is low.
``start_runs[6:0]``
``prime_run``, ``prime_bank``,             in    a run has been written (the former's
``prime_index[5:0]``                             ``run_done``, ``wr_bank`` and ``run_index``)
``rb_a_en[1:0]``, ``rb_a_addr[23:0]``      out   run-buffer reads on port A, bank 1 in the
                                                 upper half
``rb_a_rdata[63:0]``,                      in    port A response, ``RB_LATENCY`` later
``rb_a_corrected``,
``rb_a_uncorrectable``
``rb_b_*``                                 both  the same for port B
``out_valid``, ``out_ready``,              out,  ``start_records`` records in sort order, then
``out_end``, ``out_data[63:0]``            in    one beat with ``out_end`` set and no record
``busy``                                   out   from a taken start to the end beat
``ecc_error``                              out   a record from an uncorrectable read has left
                                                 the root, held until the next merge begins
``ecc_corrected``                          out   pulse for each corrected record out of the
                                                 root, unused in the lane
=========================================  ====  ==============================================

The leaf-queue memory holds two sets of 64 x 16 entries, and set ``b``
belongs to run-buffer bank ``b`` for good, so no swap is needed. Each
``prime_run`` queues a job (up to four wait) that reads the run's first 16
entries on port B of its bank into that bank's set. Refill writes take the
leaf-queue write port first, and priming words wait in an eight-entry skid
buffer until their group of the memory is free.

A start that finds the tree idle goes on in the next clock, and one that
comes while the previous merge drains waits until its engines and refills
are quiet. It then waits until every priming word of its bank has been
written, and leaves that wait in the clock that writes the last of them.
While it waits on its own bank, port A of that bank is idle, so priming
reads two entries a clock. Port A reads the even slot and writes it
straight into the leaf set, and port B reads the odd slot through the skid
buffer. Odd and even slots lie in different groups of the memory, so the
buffer drains beside port A. The job of the final run stops at the run's
length. The tree then fills the inner queues level by level, the lowest
inner level two entries per request, and the root starts to deliver. A
start with zero records gives the end beat at once.

Priming reads wait while the two lowest inner levels fill, because a
double move then refills through port B of the merging bank. The tree
therefore reads port B of one bank a clock, as it does port A, and ORs
the two halves of each port's read data. The data of the end beat is not
defined.

``lane_ctrl`` raises the start two clocks after the final ``run_done``, so
the final run primes inside the merge. From the clock that takes the start
to the clock that moves the end beat, with ``out_ready`` high, a partition
of n records takes n + 202 or n + 203 clocks that way (4,298 for 4,096
records), and n + 191 to n + 195 when the final run has primed before the
start (4,287 in the unit tests' sorted and reverse-sorted partitions). The
specification allows n + 204.

``fold``
~~~~~~~~

Input is the merge stream (``in_valid``, ``in_ready``, ``in_end``,
``in_data[63:0]``) plus ``drop`` and ``drop_status[3:0]``. Once ``drop`` is
seen the fold sends no further results and its end beat carries
``drop_status``. A beat enters an input register, with a spare behind it,
before any compare, and ``drop`` and ``drop_status`` are sampled with the
beat and travel with it. ``in_ready`` is high exactly while the spare is
empty, so the merge tree's output meets only a flip-flop in the fold, and a
record is still taken every clock while the framer takes the results. A
result therefore leaves two clocks after the beat that closes its group
was taken. The output is ``res_valid``, ``res_ready``,
``res_key[31:0]``, ``res_count[15:0]``, ``res_sum[63:0]``,
``res_min[31:0]``, ``res_max[31:0]`` and an end beat ``res_end`` with
``end_records[12:0]``, ``end_results[12:0]`` and ``end_status[3:0]``. The
key, count, sum, minimum, maximum and end fields hold meaning only while
``res_valid`` is high, and change on idle clocks, since an empty queue slot
loads the next entry on every clock. The end beat carries zero key,
minimum and maximum.

The merge tree delivers a group's values in ascending signed order, so the
minimum is the value that opens the group and the maximum is the last
distinct value, which the fold keeps anyway for the duplicate compare. Only
the first value needs a register of its own. It is loaded with the key and,
like the key, has no reset, since it is read only while a group is open. A
group of one distinct value gives the same minimum and maximum, whatever
its number of duplicates.

``result_framer``
~~~~~~~~~~~~~~~~~

The framer holds the lane's result queue, 512 results in five DP16KD side
by side used as 512 x 36, one write and one read a clock, and a descriptor
queue of 16 in distributed RAM behind a head register. There is no
separate result queue unit. A queue word is 153 of the 180 bits: key 32,
count 13, sum 44, minimum 32 and maximum 32. The framer widens the count to
16 bits and sign-extends the sum to 64 as it reads, so ``data[175:0]`` is
the result as sent.

=================================  ====  ==================================================
Port                               Dir   Meaning
=================================  ====  ==================================================
``res_*``, ``end_*``               in    the fold stream, ``res_min`` and ``res_max``
                                         included
``part_seq[15:0]``                 in    sequence number of the merging partition, stable
                                         from merge start to the end beat
``event_valid``, ``event_ready``,  in,   drop, sender-restart and lane-restarted
``event_desc[63:0]``               out   descriptors from ``lane_ctrl``
``desc_*``, ``data_*``             out,  the streams to the gatherer, ``data[175:0]``
                                   in
``datagram_done``                  in    the gatherer's pulse for a finished descriptor
``unsent_datagrams[5:0]``          out   descriptors pushed and not yet done
=================================  ====  ==================================================

``res_ready`` and ``event_ready`` come from two registered room flags, one
for the result queue and one for the descriptor queue. Each flag counts the
push of its own clock but not the pop, so after a pop the room shows a
clock late and never early. With the gatherer stopped the framer still
takes exactly 512 results, or 17 descriptors (16 in distributed RAM and the
head register), and the lane one more of each into the gatherer's slots.

A fragment holds at most ``FRAGMENT`` (64) results. Once its 64th result is
stored the fragment is full, and it stays open until the partition's next
beat. A further result closes it and is stored as the first result of the
next fragment, and the end beat closes it as the final fragment with the
totals and status. The results descriptor is pushed in the clock that
takes the closing beat, so it never overtakes its results, and a final
fragment without results is sent only for a partition with no results at
all. Partitions of 64, 65 and 128 groups therefore leave in 1, 2 and 2
datagrams, and one of 4,096 groups in 64 with fragment indices 0 to 63,
which the 6-bit index just holds. Event descriptors join the same queue
between datagrams in arrival order, and one that meets a closing results
descriptor in the same clock waits a clock.

Because a full fragment waits for one more result, the result queue must
hold at least 65 entries. Its 512 hold at most eight closed fragments, so
at most ten descriptors wait for results (eight full and two finals) and
the rest of the 17 is left for reports. ``unsent_datagrams`` counts at
most 19 (the 17, the gatherer's slot and the datagram on its way), well
inside its six bits.

``lane_ctrl``
~~~~~~~~~~~~~

=============================================  ====  ==============================================
Port                                           Dir   Meaning
=============================================  ====  ==============================================
``fifo_valid``, ``fifo_ready``,                in,   record FIFO read side, one entry a clock
``fifo_data[71:0]``                            out
``link_aligned``                               in    the link's ``aligned``, synchronized
``clock_present``                              in    from the link's ``clock_monitor``
                                                     (``present_lane``, a second flop
                                                     loaded as ``present``, so that it
                                                     sits beside lane control)
``train_request``                              out   level to ``link_align``
``lane_control[1:0]``                          in    enable (level) and force training (pulse)
``former_start``, ``former_start_bank``,       out   run former control
``former_abort``
``former_valid``, ``former_ready``,            out,  records to the run former
``former_data[63:0]``, ``former_last``,        in
``former_empty``
``part_done``, ``part_records[12:0]``,         in    from the run former
``part_runs[6:0]``
``merge_start``, ``merge_bank``,               out   merge start, given only while ``merge_busy``
``merge_records[12:0]``, ``merge_runs[6:0]``         is low
``merge_busy``, ``merge_ecc_error``            in    from the merge tree
``merge_seq[15:0]``                            out   sequence number of the merging partition
``merge_drop``, ``merge_drop_status[3:0]``     out   to the fold, ``merge_ecc_error`` with reason 7
``merge_reported``, ``merge_status[3:0]``      in    the framer took the end beat, and its status
``unsent_datagrams[5:0]``                      in    from the framer, for the credit rule
``result_offered``                             in    the fold offers a beat to the framer
                                                     (``res_valid``), for the credit rule
``result_taken``, ``datagram_taken``           in    the gatherer's ``result_sent`` and
                                                     ``datagram_done`` pulses, for the counters
``ecc_corrected_reads[2:0]``,                  in    run-buffer reads in this clock with a
``ecc_uncorrectable_reads[2:0]``                     corrected or uncorrectable word
``event_valid``, ``event_ready``,              out,  report descriptors to the framer
``event_desc[63:0]``                           in
``link_state[1:0]``, ``epoch[5:0]``,           out   to ``status_tx``
``credits[7:0]``
``lane_active``                                out   to the LEDs
``reg_req``, ``reg_we``, ``reg_addr[5:0]``,    in,   lane registers
``reg_rdata[31:0]``                            out
=============================================  ====  ==============================================

The parameters are ``LOST_LIMIT`` (16 core clocks of ``link_aligned`` low
while active before training is requested) and ``HELLO_LIMIT`` (3,750 core
clocks, 50 us, from going active to the hello). ``train_request`` rises on
any cause of training and whenever the link clock is absent, and stays high for at least 15 core clocks with the
link clock present, then until ``link_aligned`` is low, so a request made
while the link domain is held in reset is not lost. A credit is granted when a
released bank waits and either ``unsent_datagrams`` is zero, or it is one,
neither ``result_offered`` nor ``event_valid`` is high and no report is
staged. The framer
pushes at most one descriptor a clock, and only in a clock where one of
the two is high, so a descriptor pushed in the clock of the grant is always
counted, whether it is a final fragment, a full fragment or a report. We
look at the offers rather than the framer's ready signals to keep the
framer's logic off the credit path. A credit held back by an offer that
was not taken comes a clock later.

The lane reads the FIFO through a registered entry and a spare, so
``fifo_ready`` is high exactly while the spare is empty, and decisions are
taken one clock after the FIFO shows an entry. ``former_start``,
``former_start_bank`` and ``former_abort`` are registered, so the former
sees them one clock after the header or event that causes them. The
reports of a decision wait one clock in staged registers and reach
``event_valid`` in the clock after that, so the framer sees a report two
clocks after the entry that causes it. A decision that may report waits
while a report is staged or in the slot. The lost-clock and hello limits
are kept as flags set with their count's last step, so the training
decision reads no counter. A bank
released by a drop or by its final datagram is free in the bank table at
once but joins the pending credits a clock later, so its credit comes at
the earliest in the clock after the release. The counters take their
increments and clears through a register, so a read can miss the
increments of up to two clocks before the request. DROPS sums its terms a
clock later than the others and delays its clear by the same clock, so it
can miss up to three.

DROPS is a flop counter, because its steps reach 16 bits. The other ten
counters keep their low six bits in flops, which take every step, and
their upper 26 bits in a 16 x 26 LUT RAM, addressed by the low four bits
of the offset (RECORDS at 8, CLOCK_LOSSES at 2). A carry flag holds a wrap
of the low bits that the RAM word has not taken yet. One incrementer
serves the RAM. In every clock without a register read, the counter whose
turn it is adds its carry into its word, in the order 0x08, 0x09, 0x0B to
0x12, so each counter has a turn every ten clocks. A read takes the RAM
for the counter that it reads and answers with its word plus carry above
its low bits, which is exactly the value a flop counter would hold, and
the turn waits for that clock. A clear or a restart sets the low bits
alone and marks the counter. A marked counter's word counts as zero until
its next turn writes the word afresh. The read and restart rules of
``doc/interface.rst`` (Counters) are therefore kept clock for clock.

The carry flag holds one wrap, so a counter must take fewer than 63 steps
between two turns. A counter waits ten clocks for its turn, plus one for
every read in between. The fastest counters are ECC_CORRECTED and
ECC_UNCORRECTABLE, with two run-buffer reads a clock. On the card the
reads of one lane are at least 8 clocks apart, because ``host_if`` starts
an operation only after the bus answer of the one before and takes its
eight bytes one a clock.

=========================================  ==============  =============
Register reads                             Clocks between  ECC steps
                                           turns           between turns
=========================================  ==============  =============
on the card, at least 8 clocks apart       12              24
at least two clocks apart (unit tests)     20              40
=========================================  ==============  =============

Reads on every clock would hold the turn for as long as they last. A
simulation check stops the run when a counter's low bits wrap a second
time before its turn.

Register map
------------

The register map and the counters are in ``doc/interface.rst``.

Top-level split
---------------

``card_top`` holds what is tied to the device: the pins, the EHXPLLL,
the reset synchronizers of the core and RGMII domains, one ``link_rx``
per lane (``link_capture`` and ``link_align``, in the link's own clock),
the RGMII DDR cells, USRMCLK and ``card_core``. Everything else is in
``card_core``, which the full-length rate runs drive directly with 32-bit
link words and a GMII byte stream.

``link_rx`` (per lane, link clock)

===================  ====  ==================================================
Port                 Dir   Meaning
===================  ====  ==================================================
``link_clk``         in    forwarded clock pin
``link_data[7:0]``   in    data pins, pair ``p`` carries word bits 4p+3:4p
``sclk``             out   125 MHz word clock from CLKDIVF
``reset``            in    link-domain reset, synchronous to ``sclk``
``train_request``    in    core-domain level, synchronized inside
``word[31:0]``       out   one word per ``sclk`` once aligned
``aligned``          out   training complete, words valid
===================  ====  ==================================================

The parameter ``DIVIDER_BANK`` says where the CLKDIVF takes its edge
clock. At 0, the default, it shares the link's ECLKSYNCB. At 6 or 3 a
second ECLKSYNCB on the same pin feeds only the CLKDIVF, placed by a BEL
attribute at ``X0/Y47/ECLKSYNC1_BK6`` or ``X126/Y47/ECLKSYNC1_BK3``.
``card_top`` sets 6 for link 1 and 3 for link 3, because the nextpnr 0.11
packer would otherwise place both dividers of a side on CLKDIV0.

The link arms on any training request seen since its reset and then runs
the alignment to lock, whatever the request does afterwards. A rising edge
of the request starts the alignment again.

The word alignment and the lock in ``link_align`` act on checks of the
previous word, registered in the clock after that word was on ``word``.
``aligned`` therefore rises two clocks after the 512th clean training word
has been on ``word``.

Three parts of ``link_align`` are arranged for timing at grade 7. The eye
check of the ring's first entry (``best_short``, a run shorter than
``MIN_EYE_TAPS``) is a flop loaded from the entry that moves into the
first one, so the ring's turn a clock ahead reads a register and not the
comparator. Four more flops are loaded the same way from the tap and the
entry of the next clock: the tally's compare of run against best
(``run_reaches_best``), its increment (``run_next``), the centre of the run
(``run_centre``) and the centring step's compare of tap against centre
(``tap_below``). The writes at the ring's far end and the ``delay_move``
bits therefore take a flop through one or two LUTs. The tap term omits the
restart, because the clock after a restart is spent in ``S_IDLE``, where
none of these flops is read. The lock count ``good_words`` and the stability flags
``unstable`` take their reset from a flop of their own near the aligner
(``reset_copy``), one clock after ``reset``, so their branch of the long
net from the lane's synchronizer ends at that flop. No output changes. Every reset
leaves the sequencer in ``S_IDLE``, which writes neither register, and
both are cleared before they are read again (``unstable`` in ``S_LOAD``,
``good_words`` on the way into ``S_LOCK``). They can therefore differ from
the earlier form only between a reset and that clear. The reference
``formal/link_align_previous.v`` holds them the same way, and
``tb/unit/link/late_reset_equiv.sh`` proves the RTL equal at its ports to
the reference with the hold taken from ``reset`` itself, comparing
``good_words`` in ``S_LOCK`` and ``unstable`` in ``S_SWEEP`` only.

``card_core``

===============================  ====  ===========================================
Port                             Dir   Meaning
===============================  ====  ===========================================
``core_clk, core_reset``         in    75 MHz core clock and its synchronized reset
``core_reset_lane[3:0]``         in    copies of ``core_reset``, one a lane, released
                                       on the same edge
``pll_locked``                   in    for the STATUS register
``lane_sclk[3:0]``               in    link word clocks
``lane_reset[3:0]``              out   link-domain resets, asserted while the core
                                       is in reset or the lane's clock is absent,
                                       released synchronously to each ``sclk``;
                                       a copy of the flop that resets the
                                       lane's framer and record FIFO, released
                                       on the same edge
``lane_word[127:0]``             in    32 bits per lane, lane 0 in 31:0
``lane_aligned[3:0]``            in    per lane, in its link domain
``lane_train_request[3:0]``      out   core-domain level
``lane_status[3:0]``             out   status-word bit per core clock
``rx_clk, rx_reset``             in    RGMII receive clock (125 MHz), its reset
``rx_data[7:0], rx_dv, rx_er``   in    GMII-style receive bytes
``tx_clk, tx_reset``             in    125 MHz transmit clock, its reset
``tx_data[7:0], tx_en, tx_er``   out   GMII-style transmit bytes
``mdc, mdio_o, mdio_oe``         out   management interface, held idle
``mdio_i``                       in
``phy_reset_n``                  out   released after the core reset
``flash_clk, flash_cs_n``        out   flash clock goes to USRMCLK in ``card_top``
``flash_mosi``                   out
``flash_miso``                   in
``reload_n``                     out   drives PROGRAMN
``led[7:0]``                     out   lane active 3:0, clock present 7:4
===============================  ====  ===========================================

Register bus
------------

The register bus is single master in the core domain. The master
(``host_if``) raises ``bus_req`` for one clock with ``bus_we``,
``bus_addr[15:0]`` and ``bus_wdata[31:0]``, and waits for ``bus_ack``
(one clock, at least one clock later) with ``bus_rdata[31:0]`` and
``bus_status[1:0]`` (0 done, 1 bad address). ``reg_bank`` decodes the
global registers and forwards lane offsets to lane ``l`` as
``reg_req[l]``, ``reg_we``, ``reg_addr[5:0]``, ``reg_wdata[31:0]``. The
lane registers the request on its side of the device and answers with
``reg_rdata[31:0]`` valid exactly two clocks after ``reg_req``, and
``reg_bank`` registers all four answers before it picks one, so every
access is answered on the fifth clock after ``bus_req``. Undefined lane offsets are answered as bad addresses by
``reg_bank``. Each lane takes ``lane_control[1:0]`` as bit 0 enable
(level) and bit 1 force training (one-clock pulse) from ``reg_bank``, and
``inject_single`` and ``inject_double`` pulses from ECC_INJECT.

Lane to gatherer
----------------

Each lane presents two streams: descriptors (``desc_valid, desc_ready,
desc[63:0]``) and results (``data_valid, data_ready, data[175:0]``). A
result is ``{key[31:0], count[15:0], sum[63:0], minimum[31:0],
maximum[31:0]}``, the byte order of the datagram, and ``card_core`` carries
lane ``l`` in bits ``176l + 175`` to ``176l``. The gatherer sends it as
eleven 16-bit words, most significant first, and gives every datagram
22 bytes a result in its length (20 + 22 x count bytes of UDP payload). It
puts ``16'h0200`` (result format 2) in header bytes 14 and 15 of every
type. A results descriptor is pushed only once all its results are
in the result queue. The gatherer takes a descriptor, then exactly the
number of results that it states, and sends the datagram.

The lanes sit across the device from the gatherer, so both handshakes are
registered on the gatherer's side. The gatherer holds one descriptor slot
and one result slot for each lane, and its round robin, header and result
words read the slots. ``desc_ready`` and ``data_ready`` are flops, low in
reset and in the clock after it, and then high exactly when the slot will
be empty in the next clock. A word moves
into the slot in every clock with both ``valid`` and ``ready`` high. A slot
emptied in clock n is filled again at the end of clock n + 1 at the
earliest, which never holds up a turn, since the gatherer takes a result
every eleven clocks and a descriptor at most once in ten.

The gatherer answers each lane with two registered pulses, each one clock
after the event it reports:

=====================  ============================================================
Signal                 Pulse one clock after the gatherer
=====================  ============================================================
``result_sent``        takes a result from the lane's slot
``datagram_done``      takes a descriptor without results, or the last result of a
                       results descriptor
=====================  ============================================================

The lane counts descriptors pushed and not yet done (``unsent_datagrams``)
for the credit rule, from the push until ``datagram_done``. A descriptor
in the gatherer's slot still counts, so the count is never lower than the
number of datagrams that the host port has not finished taking from the
lane. The lane's RESULTS and DATAGRAMS counters count the two pulses.

The gatherer takes a result from its slot only in a clock where ``host_if``
can pass a word on. ``host_top`` writes the transmit frame FIFO through a register and
a spare, so that the ready seen by ``host_if`` comes from a flop and the
FIFO's clear and free space stay out of the lanes' result handshake.

A descriptor is 64 bits:

=======  ============================================================
Bits     Field
=======  ============================================================
63:60    type: 1 results, 2 drop, 3 sender restart, 4 lane restarted
59       last fragment
58:52    result count
51:48    status or reason
47:32    sequence or first number
31:26    fragment index
25:13    total records
12:0     total results
=======  ============================================================

For a drop report bits 31:16 hold the last dropped number, and for a
sender restart they hold the new next number. The gatherer keeps each
lane's datagram number itself.
