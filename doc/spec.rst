Distinct-aggregation card specification
=======================================

The card receives four independent record streams, one from each storage
node, over source-synchronous LVDS links. For every partition that a node
sends, the card sorts the records, merges the sorted runs, drops duplicate
(key, value) pairs and returns one result per group (key, distinct count,
distinct sum, smallest and largest distinct value) to the host through an
RGMII gigabit port. The same port
carries all control. The device is an LFE5U-85F in the CABGA381 package.

Records and sort order
----------------------

A record is 64 bits: a 32-bit group key (unsigned) and a 32-bit value
(signed SQL INTEGER, two's complement). Inside a lane every record is
compared as the 65-bit word ``{end, key, value ^ 32'h8000_0000}``. The end
flag is set only on padding and end-of-run sentinels, which therefore sort
after every real record, including ``{32'hFFFF_FFFF, 32'h7FFF_FFFF}``.
With this order a group is contiguous, duplicate pairs are adjacent and the
values of a group ascend in signed order.

Result record
-------------

A result is 22 bytes, sent big-endian:

======  =====  ==================================================
Bytes   Bits   Field
======  =====  ==================================================
0-3     32     key
4-5     16     distinct count (1 to 4,096)
6-13    64     distinct sum, two's complement
14-17   32     minimum distinct value, two's complement
18-21   32     maximum distinct value, two's complement
======  =====  ==================================================

The distinct sum of at most 4,096 signed 32-bit values lies within
[-2^43, 2^43), so the 64-bit sum never overflows. The count needs 13 bits.

The minimum and maximum follow the signed order of SQL INTEGER values, so
-2^31 is the smallest value and 2^31 - 1 the largest. Because a group's
values ascend in that order (see above), the minimum is the group's first
distinct value and the maximum its last. A group of one distinct value,
however many duplicates it had, has the minimum equal to the maximum, and
then the sum equals that value too. For example, the records (7, 5),
(7, -3), (7, 5) and (7, 2^31 - 1) give key 7, count 3, sum 2^31 + 1,
minimum -3 and maximum 2^31 - 1.

Releases 1.0 to 2.1 sent a 16-byte result of key, count, two reserved zero
bytes and sum. The datagram header and the ID register say which of the
two a card sends (see Result datagrams).

Link word format
----------------

Each link has eight data pairs and a forwarded clock. A pair carries
500 Mb/s, and the receiver delivers one 32-bit word per 125 MHz link clock.
Pair ``p`` carries bits ``[4p+3:4p]`` of every word, most significant bit
first in time.

Training
~~~~~~~~

While the card requests training, the sender repeats an eight-word
training period. Word ``k`` of the period has the same nibble on every
pair, the nibble ``k`` (counting from the most significant) of
``32'h0FF0_5A3C``:

==  ===============
k   Word
==  ===============
0   ``32'h0000_0000``
1   ``32'hFFFF_FFFF``
2   ``32'hFFFF_FFFF``
3   ``32'h0000_0000``
4   ``32'h5555_5555``
5   ``32'hAAAA_AAAA``
6   ``32'h3333_3333``
7   ``32'hCCCC_CCCC``
==  ===============

Each pair therefore sees the 32-bit sequence ``32'h0FF0_5A3C`` repeated,
and no rotation of that sequence other than zero matches it, so bit, nibble
and word alignment are all unambiguous.

Idle, sync and blocks
~~~~~~~~~~~~~~~~~~~~~

After lock the sender sends idle words (``32'hC5C5_C5C5``) and blocks. A
block is:

=========  ============================================================
Word       Content
=========  ============================================================
0          sync word ``32'h1DF7_A0B3``
1          header
2 .. 2n+1  n records, key word first, then value word
2n+2       CRC-32 over the header and record words
=========  ============================================================

Header word:

=======  =========================================================
Bits     Field
=======  =========================================================
31:16    sequence number (data) or sender's next sequence number (hello)
15       hello: 1 for a hello block, 0 for a data block
14       first (data) or restart (hello)
13       last (data), zero in a hello
12:7     block index within the partition, modulo 64 (zero in a hello)
6:0      record count n, 0 to 64 (zero in a hello)
=======  =========================================================

The CRC is CRC-32/MPEG-2: polynomial ``32'h04C1_1DB7``, initial value
``32'hFFFF_FFFF``, no reflection, no final inversion, each word fed most
significant bit first. The CRC word sent is the register after the last
record word.

A partition is a sequence of blocks with the same sequence number, block
indices 0, 1, 2 and so on, the first flag on index 0 only and the last flag
on the final block. Every block but the last holds exactly 64 records. The
last holds 0 to 64, so a partition of 0 records is one block with first,
last and a count of zero.

A block of 64 records is 131 words, so the highest record rate the format
allows is 125 MHz x 128 / 131 / 2 = 61.07 M records/s, and a full
partition of 4,096 records takes at least 64 x 131 / 125 MHz = 67.07 us.

Between blocks, only idle and sync words are legal once the first block of
a link session has been seen. Any other word there is a loss of framing. A
sync word always starts a block, so a sync word that no block follows ends
as a CRC-bad block.

Hello block
~~~~~~~~~~~

After the card announces a new epoch, the sender sends one hello block
(sync, header with the hello bit, CRC; no records) before any data block.
Its sequence field is the number that the sender will give its next
partition, and its restart bit is set when the sender has rebooted since
the last hello it sent. When a hello may be sent is given under Credits and
epochs.

Link alignment
--------------

The forwarded clock enters on the bank's PCLK pin and drives an ECLKSYNCB
(the 250 MHz edge clock) and a CLKDIVF (the 125 MHz word clock). Each data
pair passes through a DELAYF into an IDDRX2F, which hands over four bits
per word clock. The clock is never delayed, so every pair is centred on its
own. These elements are described in the technical note ECP5 and ECP5-5G
High-Speed I/O Interface, section High-Speed I/O Interface Building Blocks.

A DELAYF has 128 settings (its DEL_VALUE field is seven bits wide in the
Trellis database). We take the step as about 25 ps, which is an assumed
figure. The procedure measures the eye in taps and only needs the 128 taps
to span more than one 2 ns unit interval, which holds for any step above
16 ps.

Alignment starts at a rising edge of the lane's training request and runs
to lock, on all eight pairs at once, in four steps. After a reset the link
waits for the first request with every delay at tap 0.

1. Eye centring. All delays are loaded to tap 0 and stepped together
   through the 128 taps. After each step we let the delay settle for 16
   words and then watch 32 words. A tap is stable for a pair when every
   nibble of the pair equals the nibble eight words earlier. Each pair is
   then reloaded and stepped to the middle of its longest run of stable
   taps. A pair whose longest run is shorter than 8 taps fails.
2. Nibble alignment. The gearbox can split a pair's bit stream at four
   positions. We pulse the pair's ALIGNWD and watch one period after each
   pulse, until the pair's nibbles are a whole-nibble rotation of 0, F, F,
   0, 5, A, 3, C. No bit rotation of the pattern other than zero gives the
   pattern back, so only the right split passes. We make no assumption
   about how far one pulse moves the split. A pair that has not passed
   after eight pulses fails.
3. Word alignment. The pairs now show the training period but can still
   differ by whole words. Each pair is delayed by 0 to 3 words so that all
   eight show the same training word in the same word clock. Which word of
   the period counts as word 0 does not matter, because blocks are found by
   their sync word.
4. Lock. The link is aligned after 64 consecutive periods (512 words,
   4.1 us) in which every word matches the expected training word in all
   32 bits. A wrong word restarts the count.

A failure in any step starts the procedure again from step 1. The sweep
takes 128 x 48 words (49 us) and the other steps a few microseconds, so we
allow 100 us from the first training word to aligned. The link domain then
writes event 3 into the record FIFO, and the lane starts a new epoch.
Training words that arrive after that and before the first block of the
session are ignored.

The training request is a level from the core. It rises for at least 4
core clocks, so the link domain always sees the edge that restarts the
procedure, and falls once the lane sees ``link_aligned`` low. The lane
starts an epoch only on an event 3 that arrives while it is in training
and its request has fallen. An event 3 that arrives while the request is
still high belongs to the alignment that the request is cutting short, and
is ignored. One that arrives while the lane is active was not asked for.
The lane then drops the partition in progress with reason 4 and requests
training, because the sender may have taken its hello into the wrong
epoch.

Alignment must take longer than the sender needs to see the request and act
on it, which is two status words plus its reaction, at most 2.5 us (see
Credit turnaround). The sender sends a hello only after it has seen
training requested, so a link that aligned sooner could show the new epoch
to a sender that never saw the request, and that sender would wait for one
forever. The sweep and the lock alone take 6,656 words (53.2 us), and in
the top-level testbench a lane is active again 60.3 us after a core reset
ends, so the margin is large. A change that shortens alignment must keep
it above 2.5 us.

Once aligned, a link stays aligned until the lane requests training again,
which happens when:

- the forwarded clock stops,
- a word other than idle or sync arrives between blocks after the first
  block of the session (lost framing),
- a CRC-bad block or a block lost to a full FIFO arrives with no
  partition filling,
- a partition arrives without its credit,
- the host sets force training or clears enable in LANE_CONTROL,
- an event 3 arrives while the lane is active,
- ``link_aligned`` stays low for 16 core clocks while the lane is active,
- the core is reset.

A lane whose enable bit is clear stays in training.

We do not track the eye while aligned. A drift that closes it shows up as
CRC errors or lost framing and leads to a new training.

The core watches every forwarded clock through a divided copy with an
edge every 16 ns. The clock counts as lost after 9 core clocks (120 ns)
without an edge, and the core then holds that link domain in reset. It
counts as present again after a run of 16 edges, each within that time,
which takes about 0.3 us. A stop that leaves the divided copy an edge
within the 120 ns (any stop shorter than about 100 ns) is no loss. The
words that it spoils show as a CRC error or lost framing.

The lane acts on every fall of clock presence, also when the clock comes
back quickly or falls again soon after it returned. Each fall counts once
in CLOCK_LOSSES, drops the partition filling with reason 5 and leaves the
lane in training. The lane holds its training request high while the clock
is absent, also when it is already in training, because the reset of the
link domain clears the link's record of any earlier request. Presence needs the run of 16 edges to return, which
gives the lane about 0.3 us to see the loss. A partition whose final block
has passed its CRC but has not yet left the record FIFO is still filling,
so a clock loss in that window (up to about 1.1 us after the CRC word)
drops it with reason 5.

Status word
-----------

The card's single output pair per link carries a status word, repeated
without gaps, one bit per 75 MHz core clock (75 Mb/s). It is five 8b/10b
characters (50 bits, 0.667 us), sent in the standard order (bit ``a``
first) with running disparity carried from character to character:

====  ===========  ====================================================
Char  Content      Field
====  ===========  ====================================================
0     K28.5        comma
1     D            ``{state[1:0], epoch[5:0]}``
2     D            credit count, cumulative in the epoch, modulo 256
3     D            reserved, zero
4     D            CRC-8 over characters 1 to 3
====  ===========  ====================================================

States: 0 training requested, 1 active. Other values are reserved. The
CRC-8 uses the polynomial ``8'h07``, initial value ``8'hFF``, most
significant bit first, no final inversion. The sender acts on a status
value only after two consecutive identical words with good characters and
a good CRC.

Credits and epochs
------------------

An epoch starts each time the card completes training on a link. At its
start the card drops any partition that was filling, frees its bank and
sets the credit count to the number of free banks (one or two). A
partition's index k is its sequence number less the number in the epoch's
hello, so k runs 0, 1, 2 and so on while the sender skips no number. The
sender may send the first block of partition k once the count is at least
k + 1 and its final block once the count is at least k + 2. A sender that
skips a number sends at least two blocks in its next partition, because the
card returns the skipped number's credit only when it sees that partition's
first header. The card increments the count when a bank has been merged and
freed and the lane has at most one result datagram queued and not yet sent.

A first block that arrives with a count below k + 1, or a final block that
arrives with a count below k + 2, is a protocol error: the card drops the
partition and requests training, which starts a new epoch.

The sender clears its credit state whenever the status word shows training
requested, sends the training pattern until it sees two good identical
active words with an epoch different from the one it last used, then sends
its hello block. It sends a hello only if it has seen training requested
since its last hello. A rebooted sender has no last epoch, so every epoch
looks new to it, and without this rule it could send its hello, restart
bit and all, into the epoch that its own reboot is about to end. A sender that
reboots just after the card has gone active, before it has accepted two
active words, would then wait for a training request that the card does
not send. The lane therefore requests training again when no hello has
arrived 50 us (3,750 core clocks) after it went active. That is 20 times
the 2.5 us a sender needs to see two active words and react.

A bank counts as free at the start of an epoch once its partition's final
datagram has been queued, also when that happens in the same clock as the
epoch starts. For example, a merge that queues its final datagram in the
clock of the event 3 makes the count two, not one.

Credit checks and datagram counting
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The card checks a block against the count when its header leaves the
record FIFO, not when it arrives at the pins. The count only grows within
an epoch, so a block that finds its credit in place by then is accepted.

The count rises by one for every bank released, whether its partition was
merged or dropped, once the datagram condition holds. A partition dropped
at its first header before it takes a bank (a first block that is not the
last and holds fewer than 64 records) returns its credit in the same way,
and so does every number that a first header skips ahead of the expected
one, at most two for one header. Releases that wait for the condition are
granted one a clock while it holds. A credit is
granted when no datagram is unsent, or when one is and the lane offers
neither a result nor a report in that clock and has no report staged, so a
fragment or report queued in the clock of the grant is never missed.

The datagram condition counts descriptors, not results. Every descriptor
that the lane has pushed and the gatherer has not finished counts as one
unsent datagram, whatever it holds: a full fragment, a short or empty final
fragment, a drop report, a sender-restart or a lane-restarted record. A
results descriptor is finished when the gatherer takes its last result,
and any other descriptor when the gatherer takes it. The gatherer reports
that with a registered pulse, so the lane's count falls two clocks after
the take. We count this way
because each queued descriptor costs one round-robin turn on the host port,
however small it is, and the latency budget allows one earlier datagram per
lane.

For example, a dense partition ends its merge with fragments of 64 and 46
results still queued. The bank is released at once, but the credit waits
until the gatherer has finished the 64-result fragment. It is granted with
the 46-result fragment still queued.

Sequence numbers and drop reports
---------------------------------

Each lane keeps the next expected sequence number (16 bits, modulo 2^16).
Every partition number is accounted for exactly once, either by a final
result datagram or by a drop report. The rules:

- A CRC-good first header whose number is ahead of the expected number
  reports the numbers in between as one dropped range.
- A hello with the restart bit clear and a number ahead of the expected
  number does the same. A hello with the restart bit clear and a number
  behind the expected number sets the expected number without a report. A
  hello with the restart bit set sends a sender-restart record carrying the
  last number accounted for and the new number.
- A partition is dropped, and its number reported alone, when a block of it
  fails its CRC after its first header was good, when a block index is not
  the next one expected, when a block other than the last holds fewer or
  more than 64 records, when it exceeds 4,096 records, when its framing or
  clock is lost, when it arrives without a credit, or when its bank has an
  uncorrectable ECC error during the merge.
- A CRC-bad block that cannot be given to a partition still filling forces
  training. The hello that follows settles the numbers.
- After a core reset each lane sends one lane-restarted record, and its
  first hello sets the expected number without a report, even when the
  hello has its restart bit set.

A drop found during the merge is reported in the partition's final result
datagram, with the results already sent, and the merge sends no further
results.

Lost and untrusted blocks
~~~~~~~~~~~~~~~~~~~~~~~~~

The framer commits only CRC-good blocks to the record FIFO and reports
everything else as events, so lane control decides on headers that it can
trust. A partition is in progress from its CRC-good first block until its
last block has been seen, and it stays in progress while the rest of it is
discarded after a drop. Senders never interleave partitions.

A CRC-bad block while a partition is filling belongs to that partition,
which is dropped with reason 1. The rest of a dropped partition is
discarded by sequence number until its last block or a first block with
another number. A CRC-bad block that arrives while the partition in
progress has already been dropped is not given to it. It may be the next
partition's only block, so the lane requests training and the dropped
partition is not reported again.

A CRC-bad block with no partition in progress cannot be given a number, so
the lane requests training. The hello after training carries the sender's
next number and the rules above report the gap as one range with reason 8,
without waiting for another data block. The single-block partition is the
case that needs this. Say partition 17 is one block and that block fails
its CRC. Nothing more of partition 17 will arrive, and the node may then
stay idle for a long time. The lane requests training at once, the
sender's hello carries 18, and the lane reports 17 to 17 with reason 8.

The block index in the header counts a partition's blocks modulo 64. The
first block has index 0 and each later block one more. A CRC-good block of
the partition in progress with any other index means that a block vanished
without a CRC error, and the partition is dropped with reason 2. So is a
block other than the last whose record count is not 64. A block lost to a
full record FIFO (event 4) is handled like a CRC-bad block, with reason 1
for a partition that is filling and training otherwise. The index wraps, so
the 65th block of an oversize partition passes the index check and is
caught by the record count (reason 3).

Once the first block of a link session has been seen, a word between
blocks that is neither idle nor sync is lost framing. The partition in
progress is dropped with reason 4 and the lane requests training. A
corrupted sync word is the usual cause. The words of the block that it
started then arrive as illegal words between blocks, so a lost sync word
never becomes a silent gap. A rebooted node is caught the same way, because
it starts by sending the training pattern, and its hello then carries the
restart bit.

Two more cases are handled as follows. A CRC-good first block while another
partition is in progress means that the earlier partition lost its last
block, which only a sender fault does without any event. The earlier one,
unless already dropped, is dropped with reason 2, and the new one starts,
unless its number is behind the expected one, when the lane requests
training instead. Its credit is checked against the count as it stands
before that drop, so a first block sent on the lost partition's credit is a
protocol error (reason 6). The earlier partition's drop is reported first.
A one-block partition sent after such a loss waits for good, since its
final block needs the lost partition's credit, which the card returns only
when that first header drops the lost partition. A CRC-good block that is
not a first block, with no partition in progress and not belonging to the
partition just dropped, is discarded and the lane requests training.

Force training, clearing enable in LANE_CONTROL and an event 3 that the
lane did not ask for drop a partition that is filling with reason 4. A
partition that is already merging completes and is reported as usual.

Result datagrams
----------------

Results leave as UDP datagrams of at most one Ethernet frame. Every
datagram starts with a 20-byte header, big-endian:

======  ===========================================================
Bytes   Field
======  ===========================================================
0-1     magic ``16'hDA66``
2       type: 1 results, 2 drop report, 3 sender restart,
        4 lane restarted
3       lane (0 to 3)
4-5     datagram number, per lane, modulo 2^16, from 0 after a core reset
6-7     partition sequence number (results), first dropped number
        (drop report) or last accounted number (sender restart)
8-9     fragment index (results), last dropped number (drop report) or
        new next number (sender restart)
10-11   result count in this datagram
12      flags: bit 0 last fragment of the partition
13      status (final fragment) or drop reason (drop report)
14      format: 2 (22-byte results)
15      reserved, zero
16-17   total records of the partition (final fragment)
18-19   total results of the partition (final fragment)
======  ===========================================================

A results datagram carries at most 64 results, each of 22 bytes, right
after the header. Its fragments are numbered from zero, and the last is
flagged and carries the totals and status, even when it holds no results.
When the status is not 0, total records still counts every record of the
partition and total results counts the results already sent.
The totals are zero in every other fragment. A fragment that holds 64
results is closed by the partition's next result, which starts the next
fragment, or by the end of the partition, which makes it the final
fragment. A partition of 64 groups therefore leaves in one datagram, one
of 128 groups in two, and one of 4,096 groups in 64 with fragment indices 0
to 63.

Every datagram from UDP port 55809 (types 1 to 4) has 2 in byte 14, and
the ID register reads ``32'hDA66_0002``. Register answers have their own
format (see Host port). Releases 1.0 to 2.1 sent 0 in byte 14,
16-byte results and at most 90 of them a datagram, and their ID register
read ``32'hDA66_0001``. A host should check byte 14 and take the result
size from it (22 bytes for format 2, 16 bytes for 0) rather than from the
UDP length alone.

The other datagrams are a header alone (20 bytes of UDP payload):

==================  ========================================================
Type                Content besides magic, type, lane, number and format
==================  ========================================================
1, final fragment   sequence number, fragment index, result count 0, flags
with no results     1, status, total records and total results; sent for a
                    partition of 0 records and for a partition whose merge
                    is dropped before its first result
2, drop report      first and last dropped number, reason in byte 13,
                    count, flags and totals zero
3, sender restart   last accounted and new next number, everything else
                    zero
4, lane restarted   bytes 6 to 13 and 15 to 19 zero
==================  ========================================================

Status and drop reasons:

====  ==============================================
Code  Meaning
====  ==============================================
0     good
1     CRC error in a block of the partition
2     block index gap
3     oversize, more than 4,096 records
4     framing lost
5     link clock lost
6     partition without credit (protocol error)
7     uncorrectable ECC error during the merge
8     lost before a good header (range settled by a later header or hello)
====  ==============================================

Result size and datagram capacity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A count never exceeds 4,096, so 16 bits are enough, and the short count
keeps the result at 22 bytes. A frame with a 1,500-byte IPv4 packet
carries at most 1,472 bytes of UDP payload. That holds the 20-byte header
and 66 results of 22 bytes (1,472 bytes). We stop at 64 results (1,428
bytes), because a full sparse partition has at most 64 groups and so
leaves in exactly one datagram, together with the rule that a full
fragment is closed by the next result rather than by its own last one.
With a 32-bit count the result would be 24 bytes, a datagram would hold
60, and every full sparse partition would need two.

The lane-restarted record carries zero in bytes 6 to 11, since the card
keeps no sequence numbers across a core reset.

Host port
---------

The card answers ARP for its own IPv4 address and carries IPv4 and UDP
without fragmentation and without UDP checksums (sent as zero, ignored on
receive). Result datagrams leave from UDP port 55809 (``16'hDA01``) to the
destination address, MAC and port set in the registers. Register requests
arrive on UDP port 55808 (``16'hDA00``) and each is answered by one
datagram from UDP port 55808 to its source address and port, in the order
received.

Register request and response payload, big-endian:

======  ===========================================================
Bytes   Field
======  ===========================================================
0-1     magic ``16'hDA67``
2-3     tag, echoed in the response
4-5     operation count N, 1 to 64
6-7     reserved, zero
8..     N operations of 8 bytes
======  ===========================================================

Operation: byte 0 opcode (1 read, 2 write), byte 1 status in the response
(0 done, 1 bad address, 2 bad opcode), bytes 2-3 word address, bytes 4-7
data (write data in a request, read data in a response, the written data
echoed for a write). Operations are carried out in order.

Register answers and ARP replies wait in a control buffer of 1,024 16-bit
words (one DP16KD) and are sent only once they are whole. Each entry
starts with its kind and operation count, the destination MAC, IPv4
address and UDP port, and the card's own MAC and IPv4 address as they
stood when the request was parsed, and an answer's payload follows. An ARP
reply takes 12 words and an answer of N operations 16 + 4N, so a
64-operation answer takes 272 words. A request waits in the receive FIFO
until the buffer has room for its whole entry and fewer than three entries
wait.

The receive side takes an operation's 8 bytes while the operation before
is on the register bus and its four answer words are written, so an
operation starts every 8 core clocks and a 64-operation answer is whole
590 clocks (7.9 us) after its request's first byte. The transmit side
copies an answer into the transmit FIFO at a word a clock, in about 300
clocks (4.0 us) against its 4.69 us on the wire, and a 64-result datagram
in about 740 clocks (9.9 us) against 11.95 us. Under the load of the
latency budget every frame is therefore in the transmit FIFO before the
frame ahead of it has left, and frames follow each other with only the
inter-frame gap.

Clock domains and resets
------------------------

================  =====================  ========================================
Domain            Clock                  Contents
================  =====================  ========================================
core              core_clk, 75 MHz       lanes after the record FIFO, gatherer,
                                         host interface, registers, flash,
                                         status outputs
link 0 to 3       link_sclk, 125 MHz     capture, alignment, framing, CRC
                  (link_eclk, 250 MHz)
rx                rx_clk, 125 MHz        RGMII receive, preamble and FCS check
tx                tx_clk, 125 MHz        RGMII transmit, FCS
                  (tx_clk90)
================  =====================  ========================================

core_clk, tx_clk and tx_clk90 come from one EHXPLLL on the 25 MHz
reference (VCO 750 MHz, dividers 10, 6 and 6). rx_clk is the PHY's RGMII
receive clock and each link clock is its sender's forwarded clock. The
board reset (reset_n) resets every domain. Loss of PLL lock resets the
core and tx domains, the core holds every link domain in reset while it is
in reset itself, and the loss of a forwarded clock holds that link domain
in reset.

A reset can also reach one domain alone, and the card then behaves as in
the next table. The other domains carry on throughout.

=============  ===========================================================
Reset alone    What happens
=============  ===========================================================
core           Every lane starts afresh. Partitions that were filling or
               merging are lost without reports of their own, and each
               link domain is held in reset until the core leaves reset.
               Registers and counters take their reset values, so
               RESULT_ENABLE is 0 and the destination is cleared. The
               status outputs are held low. Afterwards each lane requests
               training while its status word shows the last epoch that
               it used, and starts its next epoch one above it (the epoch
               counters are set only at configuration). It sends one
               lane-restarted record and takes its first hello's number as
               the expected number. Datagram numbers restart from 0.
link *l*       Alignment is lost and the record FIFO is emptied, including
               a block not yet committed. A partition filling from that
               link is dropped, with reason 5 when the clock was lost and
               reason 4 otherwise. A merge already running in the lane
               completes. The lane requests training and starts a new
               epoch once the link is aligned again.
rx             A frame being received is dropped, and so are complete
               frames that the receive FIFO still holds. Register requests
               in those frames get no response.
tx             The frame on the wire is cut short (the host sees a bad
               FCS) and the transmit FIFO is emptied. Result datagrams lost
               this way show as gaps in their lane's datagram numbers.
               Answers still in the control buffer leave afterwards, but
               an answer already taken from it is lost, although its
               operations were carried out. The
               host interface waits while the FIFO refuses writes, so
               nothing further is lost.
PLL unlock     The core and tx domains are reset together, with the
               effects of both rows above, until the PLL locks again.
=============  ===========================================================

No port accepts a transfer while the logic behind it is in reset. The
record FIFO and the two host FIFOs read empty and refuse writes while
either side is in reset. When a side leaves reset, the record FIFO accepts
a write in its first clock if the other side is already out of reset, and
otherwise within 4 of its own clocks after the other side leaves reset. A
host FIFO stays empty and refuses writes until both sides have cleared
after the reset, also while the other side's clock is stopped (RXC while
the PHY is in reset, for instance), so no frame written before a reset
comes out after it. A side of a host FIFO accepts a write within 3 clocks
of the other side and 4 of its own after its own reset ends, and within 4
of its own after the other side leaves reset. A
block or frame that meets a refusal is dropped whole, so the reading side
never sees part of one. The register bus, the flash controller and the
status outputs belong to the core domain and do nothing while it is in
reset.

Limits
------

==========================  ==============================================
Case                        Behaviour
==========================  ==============================================
0 records                   One block with first, last and a count of zero.
                            It takes a bank and a credit like any other
                            partition, gives no runs, and ends in a final
                            fragment without results (totals 0, status 0).
1 record                    One run, padded inside the run former, and one
                            result.
64 records                  One full block carrying first and last, one run.
4,096 records               64 blocks and 64 runs, so every leaf is used.
4,097 records               The 65th block (index 0 again) brings the count
                            to 4,097. The partition is dropped with reason 3
                            when that header is read, its bank is freed, and
                            its remaining blocks are discarded.
Back-to-back tiny           Each final block needs the previous merge done,
partitions                  so a lane completes at least one partition of 0
                            or 1 records every 7.3 us and at least one of 64
                            records every 9.1 us (at least 7 M records/s).
                            Their final fragments are 86 to 108 bytes on the
                            wire, about 59 MB/s for four lanes at those
                            bounds. Faster lanes are held to the port's pace
                            by the credit rule on unsent datagrams.
Dense partition             4,096 results leave in 64 datagrams of 64, the
(one result per record)     last of them the final fragment. The merge
                            stalls on the result queue and runs at the pace
                            of the port. Alone on the port it takes 765 us,
                            about 5.4 M records/s, and its sender waits for
                            credits. The other lanes keep their turns.
All four lanes dense        The port is shared four ways, a dense partition
                            takes 3.1 ms and each lane runs at about
                            1.3 M records/s. No latency bound applies.
==========================  ==============================================

Sizes and margins
-----------------

All figures below are in core clocks (13.33 ns) unless they say otherwise.
A link word takes 8 ns, or 0.6 core clocks, and at the format's maximum a
record arrives every 16.375 ns, or 1.228 core clocks.

Merge of a full partition
~~~~~~~~~~~~~~~~~~~~~~~~~

The tree moves one record a clock once it is primed. The leaf queues are
primed during the fill, so only the 62 internal queues are primed at merge
start. The tree has 63 nodes, and the root feeds the fold directly without
a queue of its own.

==========================================================  ==========
Item                                                        Clocks
==========================================================  ==========
Records leaving the root                                    4,096
Internal priming, 32 queues x 4 entries on the lowest
internal level, plus about 3 clocks for each level above    150
Pipeline depth, end beat and bank release                   54
Target for a full partition                                 4,300
==========================================================  ==========

The target is 57.3 us against a fill of at least 67.07 us (5,030 clocks),
so the tree is busy at most 86 % of the time at full rate. For n records
the target is n + 204 clocks.

Leaf queues
~~~~~~~~~~~

A leaf that wins every clock, as with sorted input, needs its refills to
keep up. The refill loop, from the pop to the refilled entry being
readable, is 9 clocks:

=========================================  ======
Step                                       Clocks
=========================================  ======
Fill request and run pointer               1
Port select and address                    1
Request register beside the block RAMs     1
Run-buffer read with SECDED                3
Bank multiplexer                           1
Queue write                                1
Write to read turnaround                   1
=========================================  ======

Nine pops happen before the first refill is readable, and the engine also
reads the entry behind the head, so a queue needs at least 10 entries. The
request register, which keeps the tree's request logic apart from the
block RAM rows at grade 7, took one of the 7 spare entries of the 16, and 6
are left. Refill writes take the leaf-queue write port ahead of
priming writes, which wait in the skid buffer, so priming never lengthens
this loop.

Internal queues
~~~~~~~~~~~~~~~

An engine's fill takes 3 clocks from the parent's pop to the new entry
being readable (request, compare and select on head and next, queue
write). With the entry behind the head, a queue therefore needs 4
entries. Each further entry would add 32 clocks of priming at merge start.

Record FIFO
~~~~~~~~~~~

The record FIFO holds 512 entries, seven blocks of 65 entries and a
little more. It is written at up to 62.5 M entries/s (a record every two
words) and read at 75 M entries/s, so in normal traffic it holds only the
block being written and the one being read. Its cost is latency. A block
becomes visible only after its CRC word, and the core then needs up to 65
clocks to read it, so the last record of a partition reaches lane control
up to 72 clocks (1.0 us) after the CRC word. This is part of the flush below.
It does not affect the credit check, which happens as headers leave the
FIFO.

Flush
~~~~~

From the CRC word of a partition's final block to merge start:

=========================================  ======
Step                                       Clocks
=========================================  ======
Pointer crossing and read of the block     72
Run-former flush of the last run           73
Priming of the last run's leaf queue       5
Target                                     150
=========================================  ======

The run former cannot finish in fewer than 64 clocks after its last
record, because no entry of the last run has its final place until that
record has arrived, and the run buffer takes one write a clock. The
sorter's and merge stages' registers add 8 more, and lane control's entry
register one. The full-length runs measure 71.3, 73 and 2 clocks for the
three steps and 148 clocks at most (``runs/fullrun.md``).

Result queue
~~~~~~~~~~~~

The result queue holds 512 results and takes one a clock. In sparse
traffic it holds at most the 64 results of the partition being merged,
which can arrive one a clock (63 single-record groups at the start of a
partition), plus the one earlier datagram that the credit rule allows
(at most 64). That is 128 entries, so a sparse merge never stalls on the
queue. A descriptor is pushed only when all its results are queued, and a
full fragment only when the next result comes, so the queue must hold at
least 65 results. Dense partitions fill the queue and stall their merge,
as intended.

A queue word keeps 153 bits: key 32, count 13 (1 to 4,096), sum 44 (4,096
distinct 32-bit values sum within -2\ :sup:`43` to 2\ :sup:`43`), minimum
32 and maximum 32. That takes five blocks of 512 x 36 side by side (180
bits). The framer widens the count and sign-extends the sum as it reads,
so the result record is unchanged. Releases up to 2.1 kept 89 bits in three
blocks.

Host port bandwidth
~~~~~~~~~~~~~~~~~~~

Every datagram costs 86 bytes on the wire besides its results: the 20-byte
header, 8 bytes of UDP, 20 of IPv4, 14 of Ethernet header, 4 of FCS, 8 of
preamble and 12 of inter-frame gap. At 1 Gb/s a byte takes 8 ns.

==============================  ========  ==========  ========
Datagram                        Payload   Wire bytes  Time
==============================  ========  ==========  ========
64 results                      1,428     1,494       11.95 us
1 result                        42        108         0.86 us
No results, or a report         20        86          0.69 us
Register response, 64 ops       520       586         4.69 us
ARP reply (minimum frame)       28        84          0.67 us
==============================  ========  ==========  ========

At full rate each lane completes 61.07 M / 4,096 = 14,909 partitions a
second. A sparse partition has at most 64 groups and sends one datagram,
so four lanes put 4 x 14,909 x 1,494 bytes = 89.1 MB/s on the wire, 71 % of
the port's 125 MB/s, of which 84.0 MB/s are results. With the 16-byte
results of releases up to 2.1 the load was 66.2 MB/s.

Smaller sparse partitions load the port more, because each still pays the
86 bytes of its datagram. A partition of n records has at most n / 64
groups, so at 61.07 M records/s a lane the four lanes put at most
244.3 M x (86 + 22 x floor(n / 64)) / n bytes a second on the wire. With
the present overheads the smallest equal size that runs at full rate (see
Full-rate condition) and loads the port most is 2,433 records with 38
groups, 92.6 MB/s by this bound (``make fullrun`` case f_port_load). The
bound is highest at 2,369 records (92.8 MB/s), which misses full rate by
3 clocks a partition. At 2,048 records, the target's smallest full-rate
size, it is 94.2 MB/s (75 %).

Credit turnaround
~~~~~~~~~~~~~~~~~

A new count first goes out at the next word boundary, and the sender acts
after two good identical words.

================================================  ========
Step                                              Time
================================================  ========
Word in progress, at most                         0.667 us
Two status words                                  1.333 us
Sender reaction (assumed)                         0.5 us
Total, at most                                    2.5 us
================================================  ========

The total is 187.5 clocks. With a count change right at a word boundary it
is 1.83 us.

Clock tolerance
~~~~~~~~~~~~~~~

The margins are derived for ref_clk, every forwarded clock and RXC each
within +/-100 ppm of nominal, as for Ethernet. A sender's record rate
scales with its own forwarded clock, so the format's 61.07 M records/s
becomes 61.08 M records/s for a sender 100 ppm fast, and the host port's
load follows the senders. Every figure in core clocks, and the port's byte
time, scales with ref_clk instead. The tightest case is a fast sender
against a slow reference, 200 ppm apart. Its fill of a full partition is
then one core clock shorter (4,952 x 200 ppm), which leaves 313 clocks
spare and moves the smallest full-rate sizes by at most one record. The
record FIFO still drains faster than it fills (74.99 against 62.51 M
entries/s), and the port carries at most 94.2 MB/s of 124.99 MB/s. The
host's frame FIFOs pass only whole frames, so their depths do not depend
on the tolerance.

Full-rate condition
-------------------

A lane runs at full rate when its sender never waits for a credit. The
final block of partition j+1 needs the credit that partition j's merge
releases, so the part of partition j+1 sent before its final block must
cover partition j's flush, its merge and the credit turnaround. A single
minimum size cannot express this, because it depends on the sizes of two
successive partitions.

Let n\ :sub:`j` be the records of partition j and b\ :sub:`j+1` =
max(1, ceil(n\ :sub:`j+1` / 64)) the blocks of partition j+1. The blocks
before the final one take 131 words each, so in core clocks the condition
is

    150 + (n\ :sub:`j` + 204) + 187.5 <= 0.6 x 131 x (b\ :sub:`j+1` - 1)

or, in short,

    n\ :sub:`j` + 542 <= 78.6 x (b\ :sub:`j+1` - 1)

The terms on the left are the flush, the merge and the credit turnaround.
When partition j+1 is made of full blocks, the right side is
1.228 x (n\ :sub:`j+1` - 64), the fill at 16.375 ns a record less its final
block. Each record costs one clock of merge and brings 1.228 clocks of
fill, so a record gains 0.228 clocks against the fixed 542.

==============================  ============  ==========  ===================
Successive sizes                Needed        Available   Outcome
==============================  ============  ==========  ===================
4,096 then 4,096                4,638         4,952       314 clocks (4.2 us)
                                                          spare
2,689 then 2,689 (43 blocks)    3,231         3,301       full rate
2,688 then 2,688 (42 blocks)    3,230         3,223       7 clocks short
2,048 then 2,048                2,590         2,437       153 clocks short
4,096 then 2,048                4,638         2,437       2,201 clocks short
2,048 then 4,096                2,590         4,952       full rate
==============================  ============  ==========  ===================

Equal partitions run at full rate from 2,689 records upwards. Some sizes
between 2,433 and 2,688 also pass because their final block is short, and
with a count change right at a word boundary every size from 2,497 passes.

The target is 2,048 records, and the arithmetic shows that equal
partitions of that size do not reach full rate with the present overheads.
The sender waits 2.0 us for each credit, a partition takes 35.6 us instead
of 33.5 us, and the lane runs at 57.6 M records/s, 94 % of the format's
maximum. We keep 2,048 as the target. Meeting it needs the fixed 542
clocks brought down to 388, for example by granting the credit as soon as
the merge's remaining record count is shorter than the turnaround, or by
credits for parts of a bank.

A 4,096-record partition followed by a 2,048-record one shows the limit of
a credit per bank. The smaller partition's final block waits 29.3 us, so it
takes 62.9 us instead of 33.5 us. Alternating the two sizes moves 6,144
records every 130.0 us, 47.3 M records/s or 77 % of the maximum. The order
2,048 then 4,096 costs nothing.

Latency
-------

A sparse partition's results must leave the host port within 200 us of
its last record arriving. We measure from the last record at the pins to
the last bit of the partition's final datagram on the RGMII pins. The
worst cases put the three other lanes in dense traffic, so that each of
them has a 64-result datagram waiting at every turn, and give the host
port a register response of 64 operations before every results frame.

The lane's own earlier datagram matters too. The credit rule allows at
most one when the partition's final block is sent. It can have just missed
its turn when the new partition's last record arrives, and then it needs a
whole round before ours gets one: three other lanes' datagrams, four
register responses and itself, 3 x 11.95 + 4 x 4.69 + 11.95 = 66.56 us.

The turns are those of the gatherer, which takes a lane's datagram as soon
as the frame before it has been handed on. The host interface writes the
transmit FIFO at 150 MB/s against the wire's 125 MB/s, and the FIFO passes
only whole frames, so under load it stays nearly full. When the gatherer
takes our datagram, the frames ahead of it in the FIFO still need up to
16.64 us on the wire (a register response and a 64-result datagram,
16.69 us without register traffic), and our own frame can start only after
them.

===========================================  =========  =========  =========
Step (us)                                    Sparse     Sparse 64  Sparse
                                             after      after      after
                                             sparse     dense      dense
===========================================  =========  =========  =========
Flush, merge and fold                        59.48      5.84       59.48
Lane's earlier datagram gone, at most        66.56      66.56      66.56
Start of the lane's turn (later of the two)  66.56      66.56      66.56
Three other lanes' datagrams                 35.86      35.86      35.86
Own datagram                                 11.95      0.86       11.95
Four register responses                      18.75      18.75      18.75
Frames ahead in the transmit FIFO            16.64      16.64      16.64
MAC and clock crossing                       0.50       0.50       0.50
Total                                        150.26     139.17     150.26
===========================================  =========  =========  =========

The sparse partitions have 4,096 records unless marked 64. Without register
traffic a round takes 47.81 us, so the merge (59.48 us) decides the start
of the lane's turn, and the worst case is 59.48 + 35.86 + 11.95 + 16.69 +
0.50 = 124.48 us. Releases up to 2.1, with 16-byte results and 90 a
datagram, derived 124.8, 124.3 and 132.3 us for the three columns without
the frames ahead in the transmit FIFO.

A dense partition's results take as long as the port needs, but they
cannot delay a sparse partition on another lane by more than one datagram
per turn.

Targets
-------

The first release closes every clock at speed grade 8. The second closes
the same pinout, clocks, rates and latency at grade 7, and so does the
later min/max change.

=====================================  ========================================
Item                                   Target
=====================================  ========================================
ref_clk                                25 MHz, PLL input only
core_clk                               75 MHz
tx_clk                                 125 MHz
tx_clk90                               125 MHz, 90 degrees (2 ns) after tx_clk
rx_clk                                 125 MHz
link_eclk[0..3]                        250 MHz
link_sclk[0..3]                        125 MHz
Record rate per lane                   61.07 M records/s sustained (the
                                       format's maximum), senders nominally
                                       about 60 M records/s
Merge of a full partition              at most 4,300 core clocks (57.3 us)
Flush                                  at most 150 core clocks (2.0 us)
Credit turnaround                      at most 2.5 us, of which the sender's
                                       0.5 us is assumed
Spare per full partition               positive, derived 314 core clocks
                                       (4.2 us)
Smallest equal full-rate partition     at most 2,048 records, derived 2,689
                                       with the present overheads (not met)
Latency of a sparse partition          at most 200 us, derived 150.3 us
Host port at full rate                 derived 89.1 MB/s of 125 MB/s at
                                       4,096 records, at most 94.2 MB/s
Link alignment                         at most 100 us
Clock tolerance                        ref_clk, forwarded clocks and RXC
                                       each within +/-100 ppm
Line coverage of the RTL               at least 90 % from the top-level
                                       testbench
LUTs                                   about 54,000 of 83,640 (65 %)
EBR                                    192 of 208
=====================================  ========================================

The block RAM count follows from the units:

=====================================  ===============  =============
Unit                                   Up to 2.1        With min/max
=====================================  ===============  =============
Run buffer, two banks                  32               32
Leaf queues, two sets                  8                8
Result queue                           3                5
Record FIFO                            2                2
One lane                               45               47
Four lanes                             180              188
Host FIFOs and control buffer          3                4
Card                                   183              192
=====================================  ===============  =============

The plan had 6 blocks for the gatherer, MAC and boot, which gave 186 and
194. As built the gatherer and the boot logic use none, and the host's
frame FIFOs take 3 (runs/22-release-2.1.md counts 183 DP16KD on the card).
The control buffer for register answers takes one more.

Each block RAM row has 27 sites at x = 4 to 62 and 25 at x = 64 to 120,
so the left floorplan quadrants (x 1 to 63) hold 54 EBR and the right ones
50. Each lane's 47 would fit its own quadrant, with the upper left holding
51 of 54 with the host's four. The sites in use keep every result queue
near the device's middle instead, where the gatherer is placed, and hold
54 of 54 (upper left), 45 of 54, 50 of 50 and 43 of 50
(``doc/floorplan.rst``, Block RAM sites). The
customer's estimate was about 44,800 LUTs and 150 EBR. The queue tree,
the wider result queue and the block-committing record FIFO account for
the difference, and the review table records why each was needed.

Protocol models
---------------

Two Murphi models check the link protocol and the lane's bank and credit
pipeline. ``make -C formal model`` runs both with rumur, and both end
without an error. ``make -C formal model-broken`` runs each model once for
every fault switch in it and fails unless every run ends on a
counterexample, except for the switches listed as holding, whose runs must
end without an error. Both models have a switch with which a new epoch
misses the bank that the final datagram of the same clock frees. The lane
pipeline has three more. With ``BROKEN_RELEASE`` a release made in the
first clock of an epoch still reaches the pending credits, although the new
count already holds its bank. ``BROKEN_GRANT`` brings back the earlier
grant rule, which added the clock's final datagram and taken report to the
unsent count but missed a full fragment closed in the clock of the grant.
``BROKEN_STAGE`` grants without looking at a staged report, and it holds.
A staged report is pushed no earlier than the next clock, and there
``event_valid`` already holds a grant back, so the staged term of the
grant rule is conservative only.

``formal/link_protocol.m`` works at the level of messages. It holds the
sender and its view of the status word, the link and the record FIFO, lane
control with its banks, credits, epochs and expected number, the
descriptor queue and the host's accounting. Its faults are CRC-bad blocks,
corrupted sync words, blocks lost to a full FIFO, oversize final blocks,
clock stops, sender reboots, forced trainings and core resets. It checks
that every number is accounted for exactly once and in order, that one
partition fills and one merges at a time, that credits match free banks,
and that the sender never runs ahead of its credits.

``formal/lane_pipeline.m`` follows ``lane_ctrl`` one core clock at a time.
An entry passes from the record FIFO memory through the FIFO's output
register and spare into the lane's own entry register and spare, and lane
control decides only on the entry register. A clock loss empties the FIFO
but leaves the lane's two registers as they are. The model keeps the bank
table, the partition in progress, the expected number, the credit count,
the pending credits, the two registers that bring releases to the pending
count a clock later, the staged reports and the report slot. Start and abort reach the run
former a clock after their cause, and the former follows the next-state
rules of ``run_former``, including the writes that it holds back in a
clock with start or abort. The merge start waits for ``part_done`` and for
the previous final datagram as in the RTL. At a new epoch the count is the
free banks of the table plus a final datagram queued in that clock. The
merge tree, fold and framer are choices at each clock (end beat, final
datagram, full fragment, datagram finished), and so are the aligned
synchronizer and the clock monitor.

While a merge runs, from the tree's start to its final datagram, one more
choice says whether the fold offers a result or its end beat in that clock
(``result_offered``, the fold's ``res_valid``). The framer queues a results
datagram only from an offered beat, but it need not take an offer. The
grant then follows ``lane_ctrl`` exactly. A credit is granted when a
release waits and either no datagram is unsent, or one is, neither
``result_offered`` nor ``event_valid`` is high and no report is staged. The unsent count is the
framer's registered ``unsent_datagrams``, which shows a push one clock
later.

The lane pipeline model checks the following:

- the former writes only the bank that it fills or flushes,
- the merge tree reads only the merging bank, from its start to the final
  datagram,
- the credit count, the pending credits and the releases not yet counted
  add up to the partitions started in the epoch plus the free banks,
- the pending credits never exceed two,
- no credit is granted while more than one datagram is unsent, counting
  the descriptors pushed in the clock of the grant,
- the sender never runs ahead of its credits,
- a flushed partition's merge starts without waiting,
- every partition leaves the lane.

==================  ==================================================  ==========  =====
Model               Size                                                States      Time
==================  ==================================================  ==========  =====
link_protocol       4 sequence numbers, 3 faults, epochs modulo 4       2,425,367   47 s
lane_pipeline       3 partitions, 2 faults, 3 entries of FIFO memory    2,276,882   250 s
==================  ==================================================  ==========  =====

Both ran with two threads. Rumur's deadlock check is off, because an idle
step (the status word, the gatherer) is enabled in every state. Liveness
properties do that job instead: every number is accounted for, and every
partition leaves the lane. The lane pipeline explores its states in about
90 s and spends the rest on its liveness proof. The staged reports added
about 1.2 % to its states (2,248,838 without them). With the earlier grant
rule and no offer choice the model had 2,242,537 states and fired
9,529,162 rules, so the choice costs few states but about 17 % more rules.

The broken variants end as follows. With two threads the state count and
the trace differ from run to run, so the figures below are one run's.
The trace column counts the rules fired after the start state.

==================================  =========================================  =========  ======
Variant                             Caught by                                  States     Trace
==================================  =========================================  =========  ======
link_protocol, ``BROKEN``           credits match free banks                   14,559     22
lane_pipeline, ``BROKEN``           credits match free banks                   286,629    69
lane_pipeline, ``BROKEN_RELEASE``   credits match free banks                   247,048    67
lane_pipeline, ``BROKEN_GRANT``     credit granted with two datagrams unsent   263,253    50
lane_pipeline, ``BROKEN_STAGE``     none, the run ends without an error        2,248,537
==================================  =========================================  =========  ======

The ``BROKEN_GRANT`` traces of two runs began differently but ended in the
same case, the one that the grant rule of ``lane_ctrl`` closes. One
datagram of the lane (a drop report in one run, a final datagram in the
other) is still unsent when a clock loss drops the partition filling. Its
drop report waits in the slot while the merge of the previous partition
starts. In the next clock the gatherer finishes the unsent datagram, the
drop report is pushed and the release reaches the pending credits, so one
datagram is still unsent. In the clock after that the framer closes a full
fragment of the merging partition (the model counts fragments, not
results). The earlier rule saw one unsent datagram and granted, and the
fragment made it two. The rule of ``lane_ctrl`` holds the credit back,
because the fold offers the beat that closes the fragment.

To keep the runs short the models leave things out. ``link_protocol``
leaves out:

- records and record counts, so oversize is a flag on a final block,
- partitions longer than two blocks,
- the ECC drop,
- FIFO overflow, since event 4 is injected as a fault,
- corrupted status words, which are modelled as missed reads,
- the enable bit,
- sequence wrap, and epochs beyond modulo 4.

``lane_pipeline`` leaves out:

- real blocks, since a block of at most one record stands in for 64,
- core reset, sender reboot and with them the hello timer,
- oversize partitions and the ECC drop,
- the results themselves, which are counted only, so an end beat never
  waits on a full result queue,
- more than one full fragment per merge, and a descriptor queue deeper
  than 3,
- the fold's valid and ready handshake, since its offer is chosen afresh
  in every clock of a merge, which covers every sequence of offers that
  the fold can make,
- the framer's registered room flags, since a descriptor may be queued as
  soon as the queue has room, which allows every push that the late flags
  allow,
- the lane's counters, which touch neither banks nor credits,
- the merge tree's reads after its end beat and its priming reads,
- the real lost-alignment timer, since 3 clocks stand in for 16,
- the real request hold, since 6 clocks stand in for 15.

Two more cuts keep the lane pipeline inside five minutes. The FIFO memory
holds 3 entries, and a committed entry becomes readable one core clock
after it is written. With 4 entries and two clocks the model had 3,062,822
states and took 270 s, or 211 s with rumur's state packing off, which
``formal/Makefile`` now sets. With the read side and the lane's entry and
spare, an entry still takes 5 clocks in the model from commit to decision.
The 6-clock request hold outlasts that, so a stale event 3 is always seen
with the request high.

The model also makes one timing assumption. The link aligns only when the
record FIFO and the lane's entry register are empty, because alignment
takes more than 53 us and a training lane discards one entry a clock.
