Design review
=============

The plan was reviewed before design work by working concrete cases through
it and recomputing its budgets. Every finding was shown with a failing case
and fixed in the plan or the specification, and no target was eased. Each
row names the test or run that covers it and what it showed. The top-level
results are those of the whole suite at commit 7b44024
(``runs/02-top-tests.md``), and the full-length figures come from
``runs/fullrun.md``. The unit and model tests (make test-units, make
test-model) pass at commit 71017a2. Tests listed in
``tb/top/known_failures.txt`` fail and stay in. Later changes to the
architecture get the same review and are added below the findings.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 32 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Merge priming was undercounted. Leaf queues filled at merge start
       need 64 x 16 reads (512 clocks on two ports) and about 315 internal
       moves, so a sorted full partition merges in about 4,850 clocks, the
       spare per partition is -2.3 us and the lane falls to about
       59 M records/s.
     - high
     - Two sets of leaf queues in the same 8 EBR, one for each run-buffer
       bank. A bank's set is filled during its fill through that bank's
       port B, and its merge reads the same set, so nothing swaps. Only the
       62 internal queues are primed at merge start, in at most 150
       clocks, and a full merge is at most 4,300 clocks.
     - make fullrun f_rate: 61.06 to 61.08 M records/s on all four lanes
       and no credit wait. A merge takes 4,305 clocks against 4,300, a
       listed miss that the spare of 4.43 us absorbs. make test-units
       merge_tree (merge_sorted, merge_reverse, merge_equal, merge_random,
       merge_short among its nine tests) passes.
   * - R2
     - A dense partition deadlocked its lane. One datagram per partition
       cannot hold 4,096 results (65,536 bytes), and its count is known only
       at the end, so the merge stalled on a full result queue that nothing
       drained.
     - high
     - Datagrams of at most one frame (90 results, 64 with min/max), sent
       as each fills, the last one flagged with the totals and status.
     - make test-top t_dense passes.
   * - R3
     - A short sparse partition right behind a dense one missed the 200 us
       bound by 3 to 11 times. It completed before a pause could reach the
       sender and then waited for the dense merge.
     - high
     - The final block of a partition needs the next credit, which is
       granted only when a bank is released and at most one datagram of the
       lane is unsent. The pause flag is gone. The derived worst case is
       132.3 us.
     - make fullrun f_latency passes. A 64-record partition behind a dense
       one, with the other three lanes dense, leaves in 94.7 us. The run
       has no register traffic, so the register responses of the derived
       case are not in that figure.
   * - R4
     - Credits were lost across resynchronization and core reset. An idle
       lane whose node rebooted got a new epoch with a count of zero and
       never a credit, and a core reset could reuse an epoch number.
     - high
     - Each epoch starts with the count equal to the free banks. The epoch
       counters are set only at configuration and step at every training.
       The sender clears its credits on every training request, and a
       partition without credit forces a new epoch.
     - make model (formal/link_protocol.m), no error in 2,425,367 states.
       make test-top t_sender_restart, t_link_loss, t_resets (PLL loss of
       lock among them), t_core_reset_before_hello and
       t_reboot_after_active pass. Their traffic after each event is short
       partitions, and full-rate traffic after these events has not been
       run yet. t_double_clock_stop passes after the lane was made to hold
       its request while the clock is absent.
   * - R5
     - Drop reports could be lost, wrong or duplicated. A CRC error in a
       header left an untrusted number, a gap was checked only after
       resynchronization, a link loss could be reported twice and a sender
       restart looked like a gap of 64K numbers.
     - high
     - The next expected number is checked on every good first header,
       drops behind an untrusted header are reported as a range once
       settled, every number is reported once, the hello carries a restart
       bit and a core reset sends a lane-restarted record.
     - The make test-top scoreboard, which accounts for every number once.
       It passes in t_crc_errors, t_link_loss, t_sender_restart, t_resets,
       t_core_reset_before_hello, t_reboot_after_active and
       t_double_clock_stop.
   * - R6
     - The status word had no framing. A sender hunting word boundaries by
       CRC-8 alone could lock on a shifted copy (77 % of random payloads
       pass at some rotation with a zero initial value).
     - medium
     - 8b/10b with a comma in every word, CRC-8 with initial value 0xFF,
       and the sender acts on two identical good words.
     - make test-units lane_ctrl (``tb_status_tx.sv``) passes. It decodes
       the status word from every bit offset, and no receiver at a shifted
       offset accepts a word.
   * - R7
     - The one-EBR result queue was too small and too narrow. It took 36
       bits a clock and held 128 to 144 results, so a full-rate partition
       with 63 single-record groups stalled the merge 189 clocks, and with
       min/max the queue overflowed on sparse traffic.
     - medium
     - 512 results in four EBR side by side (six with min/max), one result
       a clock. The card uses 190 EBR of 208 (198 with min/max).
     - make test-top t_groups_r7 passes. The full-rate case of 63
       single-record groups is not part of the full-length runs.
   * - R8
     - Partitions under about 1,900 records could not run at full rate,
       because every bank turn-around carries a fixed overhead against a
       gain of 3 ns a record.
     - medium
     - The overheads were cut and the single minimum was replaced by the
       successive-size condition. Still open: with the derived overhead of
       542 clocks, equal partitions reach full rate only from 2,689
       records, and 2,048-record partitions run at 57.6 M records/s. The
       2,048 target stays. Candidates are a credit granted from the merge's
       remaining count and credits for parts of a bank.
     - make fullrun f_minimum: 2,689 records at 99.95 % of the format
       maximum with no credit wait, the most that size allows.
       f_minimum_2048: 59.08 M records/s (96.7 %), so the 2,048 target is
       missed and listed. f_unequal: 47.50 M records/s against the derived
       47.3.
   * - R9
     - End-of-run sentinels and padding could not sort last in a 64-bit
       compare, because the record {0xFFFF_FFFF, 0x7FFF_FFFF} sorts to all
       ones.
     - low
     - A 65th end flag as the top compare bit, and the merge ends by
       record count.
     - make test-top t_r9 passes, and so does make test-units merge_tree,
       which includes merge_r9.

Later cases
-----------

.. list-table::
   :header-rows: 1
   :widths: 14 30 7 28 21

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - CRC-bad block outside a partition
     - A one-block partition whose block fails its CRC leaves no trusted
       number. Waiting for the next good first header leaves it unreported
       for as long as the node stays idle.
     - high
     - The lane requests training. The hello carries the sender's next
       number and settles the gap as a range with reason 8.
     - make test-top t_crc_errors (corrupted single-block partition)
       passes. make model (formal/link_protocol.m), no error.
   * - Lost block inside a partition
     - A block whose sync word is corrupted vanishes without a CRC error.
       Without an index the partition would merge short and be reported
       good.
     - high
     - Block index modulo 64 in the header, and a gap drops the partition
       with reason 2. Any word between blocks other than idle or sync is
       lost framing (reason 4) and leads to training.
     - make test-top t_missed_sync and t_crc_errors pass.
   * - Min/max result size
     - With a 32-bit count the min/max result is 24 bytes and a frame
       holds 60, so every full sparse partition needs two datagrams and two
       round-robin turns, 101 MB/s of the port.
     - medium
     - 16-bit count, 22-byte result, 64 results a datagram, one datagram
       for every full sparse partition (89.1 MB/s).
     - make test-model passes, with a min/max datagram of 64 results and
       a 65th result in a second datagram.
   * - Credit against queued datagrams
     - A credit rule that counts queued results lets many short final
       fragments and reports queue up behind one credit. Each costs a
       round-robin turn, so a sparse partition behind them waits more than
       one round and can miss 200 us.
     - medium
     - The credit waits until at most one descriptor of the lane is
       unsent, and every descriptor counts as one.
     - make model (formal/lane_pipeline.m), no error in 2,248,838 states
       with the pipelined lane control and its grant rule. make fullrun f_latency passes
       (94.7 us).
   * - Unequal successive partitions
     - After a 4,096-record partition, a 2,048-record one waits 29.3 us
       for the credit of its final block, and the pair runs at
       47.3 M records/s. A single minimum size cannot describe this.
     - medium
     - The specification states the condition on successive sizes,
       n\ :sub:`j` + 542 <= 78.6 x (b\ :sub:`j+1` - 1) core clocks. The
       credit stays per bank, and the loss for such sequences is accepted
       and documented.
     - make fullrun f_unequal: 47.50 M records/s against the derived 47.3,
       with no result mismatch. f_minimum runs without a credit wait.
   * - Hello into an ending epoch
     - A rebooted sender has no last epoch, so the first active status
       word it reads looks new. If the card still shows the epoch that the
       reboot is about to end, the sender spends its hello and its restart
       bit there, and the restart is never reported. A link that aligned
       faster than the sender reads two status words would likewise show a
       new epoch to a sender that never saw the request.
     - high
     - A sender sends a hello only after it has seen training requested
       since its last hello. Alignment must take longer than the 2.5 us the
       sender needs to see the request. The sweep and lock alone take
       53.2 us.
     - make model (formal/link_protocol.m), no error. make test-top
       t_core_reset_before_hello passes, and so does t_reboot_after_active,
       whose lanes 0 and 2 reboot right after their first hello.
   * - Reboot between active and hello
     - A sender that reboots after it has read the last status word
       showing training and before it accepts two active ones never sees
       training requested again. The card stays active on the unbroken
       training pattern, ignores training words before the first block of
       the session and waits for the hello. Nothing ends the wait. In
       t_reboot_after_active the lane 3 sender reboots 0.8 us after its
       lane shows active and sends no hello in the remaining 536 us.
     - high
     - Fixed. A lane that has been active for 50 us (3,750 core clocks)
       without a hello requests training again, 20 times the sender's
       2.5 us.
     - make test-top t_reboot_after_active passes.
   * - Alignment events out of turn
     - An event 3 from an alignment that a new request had already cut
       short could start an epoch early, and one that arrived while the
       lane was active left the sender's hello in the old epoch.
     - medium
     - An event 3 while the request is still high is ignored. One while
       the lane is active drops the partition filling with reason 4 and
       forces training.
     - make model (formal/lane_pipeline.m), no error. make test-units
       lane_ctrl (unasked alignment) passes.
   * - Bad block behind a dropped partition
     - A CRC-bad block while the partition in progress was already
       dropped was taken as more of that partition. If it was the next
       partition's only block, that number stayed unreported for as long as
       the node was idle.
     - high
     - The lane requests training, and the hello reports the number with
       reason 8.
     - make model (formal/link_protocol.m), no error. make test-units
       lane_ctrl (second bad block while skipping) passes.
   * - Clock stops in quick succession
     - A clock loss that the lane handles only once, or only while active,
       can be missed when the clock comes back quickly or stops again soon
       after, and the partition filling then has no report.
     - high
     - The lane acts on every fall of clock presence. The monitor declares
       the clock lost after 9 core clocks (120 ns) without an edge and
       present only after a run of 16 edges, which gives the lane about
       0.3 us to see the loss. A second stop that came after the lane had
       lowered its request left the link idle, because the link domain's
       reset clears its record of the request. The lane now holds its
       request high whenever the clock is absent.
     - make model (formal/link_protocol.m), no error. make test-top
       t_link_loss and t_double_clock_stop pass (make test-units lane_ctrl
       checks the request during a second stop).
   * - Bank freed in the clock of a new epoch
     - A final datagram queued in the same clock as the new epoch left its
       bank out of the count, and that credit was lost for the whole epoch.
       A grant that ignored the descriptors queued in its own clock could
       pass the datagram condition one descriptor early.
     - high
     - A bank counts as free once its final datagram is queued, also in
       the clock of the new epoch, and the grant counts the descriptors
       queued in the same clock.
     - make model-broken (formal/lane_pipeline.m with the old rule fails
       "credits match free banks"). make test-units lane_ctrl (final
       datagram and new epoch on one clock) passes.
   * - Training request handshake
     - A request too short for the link domain's synchronizer could be
       missed, and a link that lost alignment without an event left its
       lane active with nothing arriving.
     - medium
     - The request stays high for at least 4 core clocks and falls once
       ``link_aligned`` is seen low. An active lane whose ``link_aligned``
       stays low for 16 core clocks requests training.
     - make model (formal/lane_pipeline.m, with a 3-clock timer), no
       error. make test-top t_link_loss passes.
   * - Force training while training
     - LANE_CONTROL bit 1 written again while the lane is still in the
       training that the first write started. ``lane_ctrl`` keeps the
       second request pending, clears it only when it starts a training
       from an active lane, and starts no epoch while it is pending, so
       the lane discards every event 3 and never goes active. In
       t_force_training_twice lane 0 ends with LANE_STATUS 0x00300404,
       aligned and in training. Setting enable again after clearing it
       raises the same pending request.
     - high
     - Fixed. A force training while the lane is already training
       restarts the alignment and clears the pending request. The lane
       also holds its request for 15 core clocks with the link clock
       present, so a request made while the link domain is in reset is not
       lost.
     - make test-top t_force_training_twice passes.
   * - Lane control decisions
     - The specification left open event 4 with no partition filling, a
       short block that is not the last, the drop reason of a forced or
       unasked training, a hello behind the expected number, a restart bit
       on the first hello after a core reset, a disabled lane and what the
       credit and ECC counts count.
     - low
     - Event 4 is handled as a CRC-bad block (reason 1). A short block
       that is not the last is reason 2. Forced training, disable and an
       unasked alignment are reason 4. A hello behind sets the expected
       number without a report, and so does the first hello after a core
       reset even with its restart bit set. A disabled lane stays in
       training. Unsent datagrams count event descriptors too, and the ECC
       counters count run-buffer reads.
     - make test-units lane_ctrl passes. make test-top
       t_core_reset_before_hello and t_force_training_twice pass.
   * - Register bus and host decisions
     - The interface left open the bus timing, several answers and
       refusals, the frame arbitration, the receive sizes, the flash clock
       and the reload level.
     - low
     - Every access is answered on a fixed clock after the request (the
       fifth since the lanes register the bus, ``doc/interface.rst``). Writes to read-only
       and reads of write-only registers answer done, and a bad address
       reads 0. Requests with a wrong magic, N outside 1 to 64, a short UDP
       length, a bad IPv4 header checksum, a fragment or an IHL other than
       5 are ignored, and a request that ends early answers its missing
       operations as bad opcodes. Control and results frames alternate.
       Frames of 64 to 1,518 bytes go into a receive FIFO of 4,096 bytes
       and 15 frames. The flash clock is 18.75 MHz, ``reload_n`` stays low
       once driven low, the error bit clears on the next accepted command,
       and the fallback area is the first 2 MB with the production image
       from 0x200000.
     - make test-units host passes. make test-top t_registers passes.
   * - Fields of other datagrams
     - The datagram format did not say what the totals hold outside a
       final fragment, nor the flags of a report.
     - low
     - Totals are zero on every fragment but the last. Drop,
       sender-restart and lane-restarted datagrams carry zero flags and
       zero totals.
     - make test-top, whose scoreboard checks the totals of every results
       fragment and the flags of every report. Every test but
       t_double_clock_stop passes.
   * - Short first block
     - A first block that is not the last and holds fewer than 64 records
       is dropped with reason 2 before it takes a bank. No bank is
       released, so its credit never came back and the lane stalled
       until the next training.
     - high
     - The credit returns a clock after the drop, as for a released bank,
       under the same datagram condition.
     - make test-units lane_ctrl, three cases (a short block, one ahead
       of the expected number, one behind an unsent datagram), and make
       test-top t_short_first_block. Both fail on the RTL before the fix
       and pass after it.
   * - Deliberate register copies
     - Yosys's opt_merge folds registers with the same inputs into one. The
       four copies of the core reset meant for the lanes came out of
       synthesis as one flop, so the change had no effect on the placed
       card.
     - medium
     - A register declared with ``keep`` gives its flops the attribute
       in every synthesis script, which keeps each copy. The reset copies
       were then withdrawn, because all four seeds carrying them stalled
       in strict legalisation (``runs/10-pnr-staged.md``).
     - The netlist of each run is counted in ``runs/10-pnr-staged.md``:
       one reset flop at 7a0df2a, four at 4d02649, the lane-control entry
       and its copy apart.

Changes to the architecture
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 24 34 22 20

   * - Change
     - Reason
     - Cost
     - Covered by
   * - Record FIFO made block-committing, 512 x 72 in 2 EBR per lane
     - Only CRC-checked blocks reach the core, so the run former never has
       to take back records of a bad block.
     - 8 EBR in all, and up to 68 clocks (0.9 us) more flush, since a
       block is read only after its CRC word.
     - make test-top t_crc_errors and t_resets pass.
   * - Block index and hello block in the header
     - Lost block inside a partition, and CRC-bad block outside a
       partition.
     - Six header bits and one hello block per epoch.
     - make test-top t_missed_sync and t_sender_restart pass. make model
       (formal/link_protocol.m), no error.
   * - 16-bit count and 22-byte min/max result
     - Min/max result size. A datagram holds 64 min/max results instead
       of 60.
     - None.
     - make test-model passes.
   * - Credit rule counting unsent datagrams
     - Credit against queued datagrams.
     - A dense partition's credit waits until its second-to-last datagram
       has left.
     - make fullrun f_latency passes (94.7 us).
   * - Successive-size condition in place of a single minimum
     - Unequal successive partitions.
     - None in hardware.
     - make fullrun f_unequal (47.50 M records/s) and f_minimum (no credit
       wait).
   * - Merge tree of 7,531 packed LUTs a lane (7,667 before the
       priming and decode rework), against the plan's 4,200
     - A DPR16X4 packs as 6 LUTs, and the datapath alone needs about
       4,970. Levels 2 and 3 read each side's queue through a head port
       and a next port, so two engines need three comparators. The queue
       tree itself stays, because a loser tree cannot take one record a
       clock with a refill latency of several clocks.
     - About 3,500 LUTs a lane over the estimate. The card still fits at
       87 % of the LUTs.
     - make test-units merge_tree, nine tests, passes. make fullrun f_rate,
       with the merge figures of R1.
   * - Second ECLKSYNCB on links 1 and 3, feeding only their CLKDIVF
     - The nextpnr 0.11 packer places both dividers of a side on CLKDIV0,
       so the first whole-card pack stopped on routing the bank 2 edge
       clock to its divider (``runs/01-first-pack.md``).
     - Two more edge-clock synchronizers, 6 of 10 in use. The IDDRX2F
       cells of links 1 and 3 see ECLK and SCLK from two edge-clock trees
       of one bank, whose skew is assumed small because the open database
       does not give it.
     - ``tb/unit/link/pnr_four.sh`` places and routes all four links on
       their pins (``runs/01-first-pack.md``). The assumed skew is not
       checked.
   * - Training request held for 15 core clocks with the link clock
       present, and the link armed by any request since its reset
     - After the link rework no lane trained. ``link_align`` ran only while
       the request was high, and the lane dropped its request four clocks
       after it saw ``link_aligned`` low, often while the link domain was
       still in reset (``runs/02-top-tests.md``).
     - The request stays up at least 0.2 us. A falling request no longer
       cuts an alignment short, and only a new rising edge restarts it.
     - make test-top, the whole suite at 7b44024, in which t_smoke and
       t_missed_sync pass again. In make fullrun every lane aligned once
       and never trained again.
   * - Hello time-out of 50 us after the lane goes active
     - Reboot between active and hello.
     - A sender that reboots in that window costs its lane 50 us and a new
       training.
     - make test-top t_reboot_after_active passes.
   * - Flash fallback area of 2 MB, production image from 0x200000
     - The first 1 MB could not hold an uncompressed LFE5U-85F bitstream
       of about 1.89 MB.
     - 1 MB less flash for the production image.
     - make test-units host passes, with the flash tests moved to the
       production area.
   * - Both flash images compressed, both with boot address 0x200000, and
       a jump page to address 0 in the last 64 KB sector
     - Release 1.0 packs to 2,361,191 bytes uncompressed, 264,039 more
       than the fallback area, since block RAM contents add about 434 KB
       to the 1.89 MB of frames. Power-up reads address 0, so the card
       starts in the fallback image.
     - The production image comes up only after a RELOAD, and the last
       sector is reserved for the jump page.
     - make flash-image-test (one good case, nine planted faults caught);
       make flash-image on release 1.0's routed result passes. The boot
       and fallback sequence is not tested without a board.
   * - Run former merge stages with queues of one run and a bypass
     - Area. With these queues the run former came down from 4,812 to
       about 3,900 packed LUTs. The sorter of 16 stayed then, and the next
       row replaces it.
     - The merge stages take no back-pressure, which holds because nothing
       after them stalls.
     - make test-units run_former passes. make fullrun f_rate, whose flush
       of 162 clocks against 150 (90 of them in the former) stays a listed
       miss.

   * - Run former of a sorter of 4 and four merge stages, in place of a
       sorter of 16 and two
     - Flush. The sorter of 16 held each group for 36 clocks, so the last
       run left the former 90 clocks after its last record, against the 60
       that the flush allows it.
     - 73 clocks from the last record (64 writes of the last run are the
       floor), and the whole flush 148 against 150. 4,102 packed LUTs
       against 3,909 before and the customer's 3,200, since the four
       stages' queues take 160 DPR16X4.
     - make test-units run_former (sizes 0 to 4,096, abort, R9). Worked
       through by a reviewer who did not write it: every size from 1 to
       4,096 at one record a clock, seven data patterns and four input
       timings, with the largest queue fill one entry under each RAM's
       depth, and abort at 290 offsets. make fullrun f_rate.
   * - Lane control deciding from registered FIFO entries, with releases
       joining the pending credits a clock later
     - Core clock. The first place and route ran from the record FIFO's
       block RAM through the header checks, the former's write enable,
       the bank table and the credit adder in one clock (50.15 MHz).
     - A credit comes at the earliest in the clock after its release, and
       start and abort reach the former a clock later.
     - make test-units lane_ctrl with assertions on every new register's
       assumption. Worked through by the same reviewer: a credit late or
       early against the credit rule, a release in the clock of an epoch
       start, a drop and a release together, force training in and after
       the opening clock, a counter clear with an increment. The
       lane-pipeline model (formal/lane_pipeline.m) no longer matched lane
       control clock by clock and was brought to the new timing.
   * - Free count of the record FIFO from a registered read pointer
     - Link clock. The free count, the write enable and the pointer adder
       formed one loop (6.57 ns out of context).
     - The free count can read one entry low for a clock.
     - make test-units link and lane_ctrl (record FIFO test).
   * - Space flag of the record FIFO from the registered free count less
       the write in progress
     - Link clock. The framer's rollback reached the space flag through
       the write address, the free-count adder and a ten-input compare
       (8.20 and 8.55 ns on two lanes of the routed seeds at 87837c7,
       against 8 ns).
     - Space freed by the read side or a rollback reaches the flag a clock
       later, and the FIFO takes no write in its first two clocks out of
       reset. The framer reserves room for a whole block, or for an event
       word, from the same free count less the write in progress, so the
       flag never refuses a write that the framer makes.
     - make test-units link, lane_ctrl (record FIFO test) and cdc, the
       link receiver out of context, make test-top and make fullrun.

   * - Lanes placed on their side in overlapping halves, in place of one
       quadrant each with the link logic at the edge
     - The planned quadrants, and every tighter variant tried, stall in
       nextpnr's strict legalisation at the card's fill
       (``runs/08-floorplan.md``).
     - The two lanes of a side share 26 rows, and the link logic and the
       host are placed freely.
     - ``runs/03-first-pnr.md`` and ``runs/09-pnr-pipelined.md``: every
       seed placed at 3f8b9c5.
   * - Credit granted only with no datagram unsent, or one and nothing
       offered in that clock
     - The grant did not see a non-final fragment closed in the grant
       clock, nor a report waiting on a busy result framer, so a credit
       could go out with two datagrams unsent. A copy of the lane-pipeline
       model with that assertion failed after 545,979 states.
     - A credit can come a clock later while a result is offered.
     - make test-units lane_ctrl, whose new check fails a credit raised
       with more than one datagram unsent counting the clock's pushes, with
       random fragment closes and a fragment closed every clock. The old
       rule planted back is caught. make model, in which the old rule
       (BROKEN_GRANT) fails the assertion "credit granted with two
       datagrams unsent". make fullrun f_rate, f_latency and f_unequal
       pass.
   * - Reports staged a clock before the report slot
     - The header checks drove the enables of the report slot, the
       longest core path of the best routed seed at 3f8b9c5 (entry,
       sequence checks, drop, bank table, report take, 14.06 ns).
     - A report reaches the framer a clock later, and a decision that may
       report waits one clock more behind a report. A grant also waits for
       a staged report, which the lane-pipeline model shows is not needed
       (``BROKEN_STAGE`` holds), so that term only delays a credit.
     - make test-units lane_ctrl, with checks that a staged report never
       meets a full slot and that the time-out flags equal their counts'
       compares, each seen to fail on a planted fault. make test-top (26
       tests) and six full-length runs at 77d7564. make model. The cases
       were worked through after the change was built, not before.
   * - Credit margins summed for every outcome
     - The fold's offer reached the credit grant, then the count's adder
       and the margins' adder in one clock (10.39 ns in the whole lane
       out of context).
     - About 24 more carry cells a lane.
     - Yosys equivalence of lane control's next-state functions with the
       version before (``equiv_simple``, ``equiv_induct``), a planted
       fault caught, and make test-units lane_ctrl.
   * - Transmit frame FIFO written through a register and a spare
     - The FIFO's clear, which includes the core reset, and its free space
       reached the host interface, the gatherer and every lane's result
       framer in one clock (15.10 and 19.04 ns on the two routed seeds at
       39490b4).
     - Two 17-bit registers, and a word takes one clock more to the FIFO.
     - make test-units host, make test-top and the full-length runs
       (``runs/10-pnr-staged.md``). Not yet placed in the whole card.
   * - Run former merge stage with its own queues and one compare
     - The stage compared its A head with B's held entry and with the
       arriving entry, and each compare of the form ``<=`` came out as a
       carry chain plus a 64-bit equality tree, four or five LUT levels
       before the 64 enables of the queue heads.
     - None. 649 fewer packed LUTs a lane.
     - A comparison with the earlier module on every clock, 2,000,000
       clocks for each stage width, no mismatch, outside the repository;
       make test-units run_former with the new merge-stage test; make
       fullrun f_rate and f_unequal.
   * - Result handshake registered on the gatherer's side, with a
       descriptor slot and a result slot for each lane
     - The gatherer's ``advance`` reached every lane's descriptor pop,
       result fetch, unsent count and counters in one clock, 8.40 and
       10.02 ns of the 15.10 and 19.04 ns core paths on the two routed
       seeds at 39490b4.
     - 796 flops and 107 LUTs in the gatherer (``flow/ooc.sh``), fewer in
       each lane. A descriptor reaches the gatherer a clock later from
       idle, and a waiting credit rises up to three clocks after the last
       take instead of two. The unsent count stays at least the number of
       the lane's own datagrams not finished, which is what the latency
       bound uses.
     - The cases were worked through on the proposal before it was
       built: order and duplication of words, descriptors without
       results, a push, a take and the done pulse in one clock, a dense
       partition's 90 and 46-result fragments, RESULT_ENABLE cleared and
       set, four dense lanes and two lanes back to back at the host port
       (no clock added), and f_latency (at most about 0.7 us more). The
       findings were wording in ``doc/interface.rst`` and
       ``doc/units.rst`` (three clocks for a waiting credit, the slots
       under RESULT_ENABLE, the DATAGRAMS counter counting done pulses)
       and a probe in ``t_result_enable_pause``. make test-units host,
       result_framer and lane_ctrl with checks of the slots and pulses,
       make test-top and make fullrun.
   * - Merge engine moves decided from registered picks, in four kept
       copies, with the leaf carries registered, the written bits looked
       up a clock early and a flat SECDED decoder for synthesis
     - Out of context at 87837c7 the merge tree reached 110.19 to 114.14
       MHz and the whole lane 85.99 to 97.20 MHz, limited by the move
       decision of level 4 reaching the leaf block RAM address through the
       parent pick and the candidate addresses (9.08 ns, three quarters
       routing), the leaf compare's carry select (8.80 ns) and the run
       buffer's SECDED flags (7.58 ns).
     - 294 LUT4s and 95 flip-flops a lane, most of them in the address
       select, which is built as LUT4 pairs and a PFUMX at every level.
       No clock is added on any path, and the merge of a full partition
       still takes 4,297 clocks in the card.
     - The cases were worked through on the proposal before it was built,
       each compared with the previous engine register by register under
       random stimulus and in the unit testbench (363,593 clocks, no
       mismatch): moves on the same node in a row, alternating and after
       an idle clock, a clear in the middle of a move, the dual move, the
       clear value of the carries, the order of the address select, and
       the early written bits with a write to the same pair in that clock,
       a clear and the first fill after it. No finding changed the
       behaviour. The findings were a resource estimate that was low, two
       cases that no repository test reached (a clear in the middle of a
       move, which only a core reset during a merge causes, and the
       same-pair write at levels 3 to 5, which the fill order rules out),
       the LUT forms that no simulation ran, which ``tb/unit/merge_engine`` now covers against
       the previous engine, and the equivalence proof of the decoder, which
       must read the behavioural side without ``SYNTHESIS``. make
       test-units merge_tree (the merge clock counts of all 20 runs are
       unchanged), run_buffer and merge_engine, make test-top and make
       fullrun.
   * - Each lane registers its own copy of the core reset and of the
       register bus, and ``reg_bank`` registers the lanes' answers
     - On the two routed seeds at 87837c7 the core clock was limited by
       the register address reaching a lane's read multiplexer through a
       decode that synthesis shared with the flash controller (16.79 ns,
       15.14 ns of it routing) and by the core reset reaching the merge
       tree's clear (17.49 ns, 16.62 ns routing).
     - 12 flops a lane and 128 in ``reg_bank``. A register access is
       answered on the fifth clock instead of the third, and a lane enters
       and leaves reset a clock after the host.
     - Cases worked through while it was built, without a separate
       review: a read and a clear of one
       counter in the same request stream (the lane sees both a clock later
       and in the same order), flash reads (their data is taken on the same
       clock as before and delayed with the answer), reset entry and
       release (every signal between host and lane is a level or a flop low
       in reset, so the extra clock is not seen), and the four copies kept
       apart in synthesis. make test-units host (the lane model answers two
       clocks after the strobe), t_registers, t_counter_collision,
       t_resets, t_smoke and t_flash_collisions, then make test-top and
       make fullrun.
   * - Fold result queue loading its empty slots on every clock
     - Out of context the whole lane was limited by the fold on one seed
       of dcaa4a0 (96.12 MHz) and two of 4b8ec02 (102.75 and 90.06 MHz),
       from the beat's key through the 32-bit key compare and the push
       into the enables of the 180 payload flops of the result queue
       (10.40 ns).
     - None. The fold alone drops from 694 to 429 LUT4s with the same 478
       flops. The key, count, sum and end fields change on idle clocks,
       which no reader sees, since every reader also needs ``res_valid``.
     - The cases were worked through on the proposal before it was
       merged, by comparison with the previous fold on every clock under
       random stimulus (3.2 million clocks under Icarus, 28 million under
       Verilator, no difference while a result is offered or in the
       control outputs): a new key, a duplicate pair, an end beat with and
       without an open group, a drop in mid-partition and the held drop
       flag, the end entry leaving while the next first beat is taken,
       long stalls with the queue and spare full, every push and pop at
       each depth, and resets in mid-traffic. Every reader of the payload
       in the framer and lane control was traced. The findings were the
       missing comparison test, now in ``tb/unit/fold`` against the
       previous fold, a ``res_end`` that can turn unknown in simulation
       between offers in the old and the new fold alike (listed), and
       wording. The proposal also loaded the group key and last value on
       every record, and was reviewed so, but with that half the whole
       lane out of context stalled in placement on three seeds of four,
       so only the queue half was built. make test-units fold, make
       test-top and make fullrun.
   * - Lane control's entry decodes and header checks registered a
       clock early
     - Out of context the whole lane missed 100 MHz on one seed of three
       at 16b842e (98.31 MHz), and its worst path on every seed ran from
       the entry register through the kind decode and the 16-bit number
       compares into the decision and on to the bank table, the staged
       reports and the block count (9.7 to 10.2 ns, ten to twelve LUT
       levels).
     - 111 LUT4s and one flop more a lane. The behaviour at the ports is
       unchanged on every clock.
     - Each flag is loaded on every clock from the next entry and the
       next state, with the decision's outcomes picking among the
       candidates in the last LUT, so it always equals its compare of the
       present entry and state. Yosys ``equiv_induct`` proves the module
       equal at its ports to the one before (``make equiv-lane-ctrl``,
       1,885 cells, in CI), and a planted index fault is caught. The
       induction covers every trace on which the two agree for two
       clocks, not the clocks straight out of reset, which the unit and
       top-level tests cover. A proof of equality stands in for a review
       of cases, since no behaviour changes. make test-units, make
       test-top and make fullrun.
   * - Lane control's entry load enable in four copies
     - On the one routed seed of 16b842e the core clock's worst path ran
       from lane 3's entry through the decision into the entry's load
       enable, which reached about 120 flops (13.95 ns, 6.22 ns of it on
       that net).
     - Three flops and about 20 LUT4s a lane.
     - Each copy of the enable comes from its own kept copy of
       ``entry_valid``, loaded on every clock from the same next value, so
       synthesis cannot merge them. ``make equiv-lane-ctrl`` proves the
       module equal at its ports with a window of three steps, and a copy
       planted a clock late is caught. Lane control's unit tests and eight
       top-level tests. Not yet placed in the card.
   * - Merge tree's skid buffer head held in flops
     - Out of context the whole lane of 5dbf63a missed 100 MHz on two
       seeds of four through the skid buffer's RAM read, the take of a
       priming word, the bank's count of priming words and the tree's
       fill state (10.93 and 10.37 ns).
     - Three flops, 21 LUT4s and two distributed RAMs (a second read
       port for the slot behind the head) a lane.
     - The flops follow the bank and leaf group of the entry under the
       read pointer on every clock, through reset, from the word written
       there in the same clock or from the second read port. Yosys
       ``equiv_induct`` proves the tree equal at its ports to the one
       before (``make equiv-merge-tree``, 4,921 cells, in CI), with the
       engines and RAMs as paired black boxes, and faults planted in the
       written-slot case and in the group bits are caught. Both trees run
       side by side in seven of the unit testbench's tests with no port
       difference on any clock. As for lane control, a proof of equality
       stands in for a review of cases, and no separate review was made.
       make test-units, make test-top and make fullrun.
   * - Lane control's training causes, report slot and credit rooms from
       next values
     - On the routed seed of 16b842e the next core-clock register inputs
       after the entry's load enable were lane control's bank table
       (12.55 ns of 13.33), the staged reports' counter reset (11.89 ns)
       and the partition registers' enables. Alone at 4aa9aca
       the unit reached 121.58 and 118.71 MHz, limited by the training
       cause and the credit margins' adders ahead of the decision.
     - About 15 LUT4s, 32 carry cells and four flops a lane.
     - The causes kept in lane state (a forced training, a lost link, a
       late hello) are one flag, and the free report slot and the owed
       credit are flags, each loaded on every clock from next values. Each
       credit flag is the top bit of one sum with the grant as the
       adder's carry. ``make equiv-lane-ctrl`` proves the module equal at
       its ports (1,686 cells), and faults planted in the held cause and
       the owed-credit flag are caught. Alone 140.49 and 148.30 MHz. As
       for the changes above, a proof of equality stands in for a review of
       cases. make test-units, make test-top and make fullrun passed at
       f2e699c. Taken out at 3ec73bf, since with it the card packed to
       72,540 LUT positions even with the plain address select below and
       no seed of three left strict legalisation, and built again at
       931c6e8 once the merge engines' held heads below had paid for it.
   * - Merge engine's written words in four slices
     - On the routed seed of 16b842e, 166 write-data inputs of level 5's
       distributed-RAM queues arrived at 12.53 ns, after a chain of
       selects (carry select, parity pick, move) each driving the 67 bits
       of a word, and for the second word of a double move a further
       chain through the head compare.
     - About 105 LUT4s and 52 flops a tree.
     - Each 17-bit slice of a written word has its own kept pick flops,
       move multiplexer and carry selects, and the odd word's selects are
       loaded a clock early from registered values. ``make
       equiv-merge-engine`` proves every level at the tree's parameters
       equal to the engine before (12,062 cells), with each slice's pick
       flops proven equal to the copy they duplicate, and faults planted
       in a pick and in a LUT table are caught. The engine testbench's
       lockstep runs compare with the reference on every clock. The
       priming compare of the tree is split by the number of writes, proven
       by ``make equiv-merge-tree``. make test-units, make test-top and
       make fullrun passed at f2e699c. Taken out again at 2096bfb, because
       the card then packed past 88 % of its LUT positions and no seed left
       the static placer's strict legalisation (``runs/14-pnr-legalisation.md``).
   * - Run former's count flags and head register copies
     - On the routed seed of 16b842e the run former's merge stages' head
       enables and read pointers arrived at 11.4 to 11.6 ns, and the
       record count's compares sat on the accept and flush paths. Alone
       119.98 and 124.56 MHz.
     - About 73 LUT4s and 53 flops a lane.
     - Full, empty and last-position flags are loaded on every clock from
       the count's next value, and each quarter of the two head registers
       has its own kept copies of the held flags. ``make equiv-run-former``
       proves each merge stage at four run lengths and the whole former
       equal to the previous form (19,046 cells), and faults planted in the
       full flag and in one copy are caught. Alone 122.94 and 128.47 MHz.
       make test-units, make test-top and make fullrun passed at f2e699c.
       Taken out at 2096bfb with the merge engine's slices, for the same
       placement stall, and built again at 93a564d after the held heads.
   * - Inner merge levels' read address select left to synthesis
     - The card's LUT positions past about 87 % stop nextpnr's static
       placer in strict legalisation, and lane control's retiming adds
       about 470 (``runs/14-pnr-legalisation.md``). The address select was
       built from LUT4 and PFUMX cells at every level, where only the leaf
       engine, whose addresses go to block RAM, needs that form.
     - Saves about 450 LUT positions on the card, measured as the
       difference between netlists with and without it.
     - ``make equiv-merge-engine`` proves every level equal to the cell
       form through the ECP5 cell models (17,340 cells), and a swapped pair
       in the plain select is caught. make test-units, make test-top and
       make fullrun.
   * - Gatherer's lane choice a clock early, status sender's codes ahead
     - On the routed seed of 16b842e the gatherer's datagram length and
       counters arrived at 11.8 and 11.5 ns. Out of context the whole lane
       was limited on one seed by the status sender's 8b/10b coder
       (8.97 ns, twelve LUT levels).
     - About 51 LUT positions in the gatherer, 8 LUT4s and 36 flops a
       status sender.
     - The gatherer chooses the next lane a clock early from the slots
       as they will be, which it only uses when idle, and each lane's
       counter counts in place. The status sender codes its next character
       for both disparities two clocks ahead of the load, which comes ten
       clocks after the last one. ``make equiv-gatherer`` and ``make
       equiv-status-tx`` prove both equal at their ports (1,265 and 58
       cells), with planted faults caught. Alone the gatherer reaches
       200.40 MHz and the status sender 213.13 MHz or more. make test-units,
       make test-top and make fullrun.
   * - Merge engines 2 and 1 read one entry a side and hold their heads
     - The card packed to 86 % of its LUT positions, at the limit past
       which the static placer stops in strict legalisation, and the
       retimings of lane control and the run former needed about 860
       more. Levels 3 and 2 kept a second copy of every queue for the
       entry behind the head.
     - Saves 2,129 LUT positions, 272 DPR16X4 and 1,056 flops on the card
       (72,054 to 69,925 COMB), more than the 1,200 positions estimated,
       because the head registers replace the compare stage's word
       registers and the written word comes from them.
     - Proposal A below, worked through by case before it was built, with
       the review's changes: held registers of 67 bits, engine tests for
       same-node runs of one to four clocks with alternating winners, a
       node back two clocks later and held words with bits 64 to 66 set,
       and a lockstep check in place of the engine proof at levels 2 and 1.
       ``tb/unit/merge_tree_lockstep`` runs the tree beside the tree of
       defea69 and finds every port equal on every clock over 6,132,183
       clocks and 1,252 partitions (sizes 0 to 4,096, streaks of 2,048
       moves on one node, resets in every state), and catches three planted
       engine faults. ``make equiv-merge-engine`` proves levels 5, 4, 3 and
       0 unchanged (7,615 cells). The tree-level induction does not close,
       because the two forms write different words into the level-1 queue
       on clocks without a write. The merge tree alone at 100 MHz reaches
       123.35 and 130.01 MHz (121.95 and 117.87 before), with the move's
       path into the head registers' enables at 3.8 to 4.4 ns. make
       test-units and make test-top.
   * - Empty partition's ECC flag
     - The lockstep testbench's scoreboard: a partition of 0 records merged
       right after one with an uncorrectable error ended with
       ``ecc_error`` still set, because the tree goes to its end beat in
       the clock that raises ``clear``. The fold takes the flag as its drop
       input, so the empty partition would be reported with status 7
       instead of 0.
     - None.
     - The flag is cleared as the merge begins. The scoreboard passes on
       the short run (1,184 merges checked), and the merge tree's unit
       tests pass in both simulators.
   * - Copies of far-reaching flops: the link reset's last flop (one for
       the framer and record FIFO, one for the capture and aligner), the
       clock monitor's ``present`` flop (one for lane control); and the
       frame FIFO's write side without the clear in its pointer's adder
     - The routed seeds of ``runs/15-release-seeds.md`` and of 54784e7:
       the link reset crossed 22 columns into the aligner (three seeds of
       seven missed a link clock), the monitor's flag crossed the device
       into lane control, and ``rx_reset`` ran through eight LUTs into the
       receive FIFO's pointer (rgmii_rxc at 109.99 and 121.30 MHz).
     - 8 flops; no clock of behaviour changes, since each copy loads the
       same stage as its original, and the FIFO's clear still overrides
       every register it overrode.
     - A simulation check in ``reset_sync`` and in ``clock_monitor`` stops
       a run in which two copies differ, seen to stop on a copy forced
       apart (``tb/unit/link``). ``make equiv-frame-fifo`` proves the FIFO
       equal at its ports (33,210 cells). The top-level suite, make fullrun
       and the crossing check pass at 6c8dbc3, and all four seeds of its
       release run meet every clock (``runs/16-release-link-reset.md``).
   * - Copies for grade 7: the core reset's last flop (one for the host,
       one for each lane's record FIFO read side, clock monitor and link
       reset), and each merge engine's read address (one kept register per
       queue bank)
     - The grade 8 release run of 6c8dbc3: an 8.45 to 9.60 ns net from the
       core reset flop near the PLL to lane 3's record FIFO started the core
       clock's longest path on three seeds, and on seed 2 of 54784e7 engine
       4's node register, merged by synthesis with the read address of all
       four level-5 queue banks (136 LUT RAM read ports, 270 LUTs), missed
       the core clock with a 7.09 ns net (``runs/16-release-link-reset.md``).
     - 101 flops on the card; no clock of behaviour changes, since every
       copy loads the same input as its original.
     - The check in ``reset_sync`` stops a run in which copies differ;
       ``merge_engine`` stops a run in which a bank's address copy leaves
       the read stage's node, seen to stop on a planted copy. ``make
       equiv-merge-engine`` (7,615 cells), the merge and link unit tests,
       the crossing check (29 reset endpoints) and the core-reset top-level
       tests pass at cc192bc.
   * - Flags worked out a clock ahead for grade 7: the framer's event write
       (``held_any``, ``pending_any``, ``at_crc``), the aligner's per-pair
       word checks taken from the word's inputs, the transmit FIFO's
       pointer increments, frame-end compare (``first_end``) and Gray frame
       count, ``mac_tx``'s FIFO ready and ``mac_rx``'s length flags; the
       transmit FIFO's DP16KD with its output register on
     - The grade 7 run of 6c8dbc3 (``runs/17-grade7-baseline.md``) and the
       unit tables at grade 7: the framer's ``pending`` to ``fifo_write``
       (7.59 ns) and the aligner's word compare (8.07 ns) missed the link
       clocks; alone, the host unit reached tx_clk 151.81 to 165.02 MHz
       against 167, limited by the block RAM's 5.05 ns clock-to-output and
       the read pointer's adder into the frame compare.
     - About 180 flops. Every port keeps its behaviour on every clock. The
       flag ``first_end`` samples the frame end ring on every clock and is
       used only in the clock after a frame starts, when its entry has
       crossed, so it is listed as a memory crossing.
     - Equivalence with the previous forms at the ports: ``make
       equiv-link-framer`` (639 cells), ``make equiv-link-align`` (880),
       ``make equiv-frame-fifo`` (frame FIFO 33,207, mac_tx 107, mac_rx
       91), each seen to fail on a planted fault. The proofs take both
       clocks of the FIFO as one, so ``tb/unit/host`` also runs both FIFO
       forms in lockstep on random traffic, behavioural and with the
       DP16KD model. Simulation checks in the framer and aligner stop a run
       whose flags leave the registers they stand for, seen to stop on
       planted faults. The link unit tests pass with the framer's
       ``pending_any`` corrupted for the CRC-bad event, since they never
       fill the record FIFO, so only the proof covers that flag.
   * - Run-buffer request register beside the block RAM rows
       (``RB_LATENCY`` 4), every request, write and injection strobe
       through it
     - The grade 7 run of 6c8dbc3, seed 2: the core clock's worst path
       (14.75 ns, 13.25 of routing) ran from the tree's ``merge_bank``
       through priming logic that the placer had put beside the run
       buffer's request registers at the block RAM rows and back to the
       tree's state (``runs/17-grade7-baseline.md``).
     - One clock on every run-buffer read: the refill loop is 9 clocks
       and needs 10 of the leaf queue's 16 entries, and a full partition
       merges in 4,298 clocks against 4,300. Reads and writes pass the same
       register, so their order at the memory is kept, and a run's priming
       read leaves the tree at least 3 clocks after its last write.
     - A simulation check stops a run in which port B reads the word that
       port A writes in the same clock, seen to stop on a planted
       collision. ``tb/unit/merge_tree_lockstep`` now compares the ordered
       stream of records, end beats and ECC flags with the previous tree
       on the previous run buffer (1,952,821 and 16,478,689 beats, none
       differing; three planted engine faults caught), since the clocks
       differ. Sorted and reverse-sorted partitions merge without a stall
       once primed. ``tb/unit/run_buffer`` checks four clocks and an
       injection strobe in a write's clock. make fullrun passes as before
       but ``f_minimum_2048`` (merge 4,298, flush 148 at most). The
       top-level test ``t_ecc_inject`` injects single-bit errors into two
       lanes, a double-bit error into a third and both bits into the
       fourth during traffic, and checks every result, the drop with
       reason 7, the ECC counters and the credits.
   * - Aligner's ring turn and clear, tally and tap and timer enables
       registered a clock ahead, ring turn and clear in four kept copies
     - Seed 3 of 51cb140 at grade 7: lane_sclk[0] and [3] at 118.98 and
       120.19 MHz, 8.40 ns from the timer through the ring's one enable
       net (184 flops) and 8.32 ns from the timer into the tap's clear.
     - 14 flops a link. The timer's clear in the idle state is still
       decoded from the state, because a flop for it would have to know
       the lock check's result a clock early.
     - make equiv-link-align (879 cells, four planted faults caught);
       simulation checks of every early flop and of the copies, two new
       planted faults in the link unit tests; all four link clocks met on
       seed 1 of f8c55c6 (``runs/19-grade7-ram-sites.md``).
   * - Lane control reads the clock monitor's flag through a kept flop of
       its own
     - Seed 2 of 734bcfd: the monitor's flop, placed by the link's pins,
       drove lane control's entry load enable through the training
       decision (6.01 ns of a 14.10 ns core path).
     - A lost or returned clock is acted on one core clock later. A
       partition whose last record sits in the entry register in that
       clock can now complete instead of being dropped with reason 5; its
       number is still accounted for once.
     - make equiv-lane-ctrl against the previous form behind the same flop
       (1,806 cells, two planted faults caught); unit checks of the
       training request's rise and fall clocks; 23 top-level tests.
   * - CLOCK_LOSSES counts only after the clock was seen since reset
     - The monitor shows the clock absent for some edges after every core
       reset, and lane control counted that as a loss, so every lane read
       CLOCK_LOSSES 1 after a core reset.
     - None.
     - The lane control unit test holds the clock absent through a core
       reset and expects 0 (1 before the fix); the proof compares with the
       previous form's reset value corrected.
   * - Host reset tree, registered local writes and lane pulses from a
       host-side flop
     - Seed 2 of 5aaefef: the host's one reset net took 10.18 ns; seed 3 of
       51cb140: a write decode shared with lane 3's injection strobe,
       pulled towards lane 3, limited the core clock at 71.66 MHz.
     - One more clock of reset for host and lanes (both leave reset on the
       same clock); a local write lands a clock after its request; force
       training and ECC injection reach the lane a clock later. The answer
       still leaves on the fifth clock.
     - Simulation checks stop a run whose host reset flops differ or whose
       lane flop leaves reset apart from the host (each seen to stop);
       ``tb_host`` checks every pulse's lane and clock (a pulse a clock
       early is caught). On seed 1 of f8c55c6 the core path starts at one
       of the host's reset flops instead (``runs/19-grade7-ram-sites.md``).
   * - Counters read and restarted in one access at 0x28 to 0x32
     - Reading and then clearing a counter loses the increments between
       the read and the clear.
     - Per counter a flop for the held step and a small adder; the
       counters' read decode grows by the second window.
     - The lane control unit test restarts RECORDS every 2 to 5 clocks
       during a 4,096-record partition and expects 4,096 (2,924 with the
       held step dropped); ``t_counter_restart`` restarts it 224 times
       during traffic and expects every record sent (1,097).
   * - Fold's second end flag reset; four-state run with traffic
     - After a pop from a one-entry queue the fold's ``res_end`` copied the
       unreset ``queue_next[89]``, unknown in simulation between offers.
     - One reset on one flop.
     - make four-state carries a partition on each lane to its datagram
       and catches a planted unknown that shows only under traffic; the
       fold's comparison bench fails on any unknown control output.
   * - Flash operations bounded in time; a cut request carries out no cut
       operation and marks the page buffer stale
     - A flash that never clears busy held FLASH_STATUS busy and RELOAD
       until a core reset; an rx reset could cut a FLASH_DATA write and
       let a later program write the cut word as zero.
     - 184 LUT positions in the flash controller; the limits (5 ms
       program, 3 s erase) are assumed, since the flash part is not named.
       The cut check relies on the receive FIFO delivering a committed
       frame without gaps.
     - ``t_flash_stuck`` and ``t_flash_cut`` at the pins, seven flash unit
       tests, four planted faults caught.
   * - Block RAMs bound to fixed sites (``flow/ram_sites.csv``)
     - With the block RAMs in the lane regions the static placer's solve
       held 17.5 to 26.2 % of them overlapping without end on three of four
       seeds of 51cb140; without a region it converged but routed with more
       overuse.
     - The sites come from one converged placement (seed 3 of 51cb140) and
       must be written again when the netlist's block RAMs change; the
       placement stops if they do not match.
     - Placement without routing of seeds 1, 2 and 4 of 51cb140 reached the
       legaliser in about 595 solver steps; four seeds of f8c55c6 placed
       and routed (``runs/19-grade7-ram-sites.md``).
   * - Flash read sampled a core clock after SCK rises
     - The grade 7 budgets of release 2.0's committed seed: MISO taken
       26.7 ns after SCK's falling edge, with 10.43 ns from the
       ``flash_clk`` flop to USRMCLK and 10.14 ns back from MISO, misses
       by 4.95 ns with the assumed USRMCLK, board and flash figures.
     - One flop. The read takes MISO 40 ns after the falling edge, so a
       transfer keeps its length in SCK periods.
     - ``t_flash`` with the top-level flash model turning MISO 30 ns late
       fails against the previous sample (3 errors) and passes;
       ``make io-budget`` fails on a negative margin and is a release
       check (``doc/release.rst``).
   * - FLASH_LEN range check held in a flop
     - Seed 2 of 8849586 at grade 7: the core clock's worst path ran from
       ``length`` through the 1-to-256 compare into ``busy`` on a FLASH_CMD
       write, a 4.21 ns net across 32 columns (74.84 MHz).
     - One flop, loaded wherever the length is.
     - A simulation check stops a run whose flop differs from the compare
       of the length (seen to stop with 255 for 256); the host unit tests;
       ``flash_ctrl`` alone at grade 7 136.97 to 145.82 MHz against
       132.15 to 139.08 before.
   * - Record FIFO's Gray pointers decoded bit by bit
     - Seed 2 of 8849586 at grade 7: lane_sclk[3] at 122.93 MHz, from the
       read pointer's synchronizer through the decode, which synthesis
       built as a ripple of ten XORs, into ``free_limit``.
     - None. Each bit is the parity of the Gray bits above it, two LUT
       levels.
     - make equiv-record-fifo (37,284 cells, a planted decode fault
       caught). ``formal/module_equiv.sh`` now runs ``hierarchy`` first:
       without it the ten-bit ``sync_bits`` was flattened at its default
       width of one, and a fault in nine pointer bits passed.
   * - Aligner's eye check held in a flop with the ring, its word counts
       cleared from a kept reset copy
     - Known issue 22: the link paths left at grade 7 were the eye check
       into the ring's turn a clock ahead and the clears of ``good_words``
       and ``unstable`` from the link reset's long net.
     - Two flops and about ten LUTs a link. The two counters hold a clock
       later after a reset; both are cleared before they are read again.
     - make equiv-link-align against the previous form with the same late
       hold (880 cells) and a masked proof against the unchanged form
       (878 cells, run by the link unit tests); planted faults caught by
       both; link unit tests 31 of 31; link receiver alone at grade 7
       187.0 to 193.6 MHz against 179.3 to 187.5 before.
   * - FLASH_DATA reads as zero while an operation runs, one page read
       port (P5)
     - Area: the page buffer kept a second LUT-RAM copy for the register
       window's read port.
     - 317 LUT positions on the card fewer. A host can no longer watch the
       buffer while a read fills it.
     - ``tb_flash`` reads FLASH_DATA during an erase; ``t_flash`` reads
       words 0, 37 and 63 during a program, which the engine cannot all
       hold, and fails against the previous controller (4 errors).
   * - Compares with a constant and adders of 8 bits or fewer in LUTs,
       lane control excepted (P3 and P7)
     - Area: nextpnr adds two CCU2C at the ends of every carry chain, so a
       short chain costs more than LUT logic.
     - 1,763 LUT positions fewer on the card (68,040 to 66,277 packed on
       the same sources). Lane control keeps its chains, because its
       retimed credit sums would gain levels. The run former and the
       merge tree gain a LUT level on some paths.
     - ``runs/21-area-flow.md``: lane control, the run former, the result
       framer, the merge tree and the link receiver alone at grade 7 above
       their targets; the routed core paths of the seeds in
       ``runs/22-release-2.1.md``. A synthesis stops if the exception
       matches no cell.
   * - Lane counters in a LUT RAM brought up to date in turn (P8)
     - Area.
     - 1,065 LUT positions fewer on the card. The review's form, six-bit
       pending counts added through the shared adder on a read, made the
       counter path lane control's worst (8.97 to 9.34 ns alone), so the
       low six bits stay in flops and a carry flag waits for the word's
       turn. A counter may take at most 62 steps between turns, which the
       host's read spacing of at least 19 clocks keeps to 22.
     - A lockstep testbench runs the previous lane control beside the new
       one for a million clocks of reads, clears and restarts on every
       counter at every turn position and compares every output (a
       planted restart fault gives 8,838 differing clocks); a simulation
       check stops a run whose carry wraps twice (seen with a read every
       clock); ``t_counter_collision`` and ``t_counter_restart`` pass.
   * - RGMII receive data through a fixed 39-tap DELAYG
     - Known issue 27: with RGMII v2.0's 1.2 ns either side of a delayed
       PHY clock, capture as built holds only while the clock network's
       delay from RXC to the IDDRX1F cells is at most 0.902 ns at grade 7.
     - Five I/O delay cells, no fabric logic. The window becomes 0.211 to
       1.877 ns, with a 25 ps tap and no board skew assumed.
     - ``make io-budget`` reads the taps from the routed configuration,
       prints each arrangement's window and fails on an empty one (four
       planted inputs caught); the top-level suite with the DELAYG model.
   * - Production image at address 0, golden image at 0x200000, jump page
       to the golden image, and an image marker in STATUS
     - Known issue 18: power-up read the fallback image at address 0.
     - The protected area is now 0x200000 and up (golden image and jump
       page). Both images are packed with boot address 0, so a RELOAD
       reads the production image again. The golden image is the same
       routed result with one flop's configuration value set.
     - make flash-image-test (19 cases, among them a wrong jump address,
       a golden image moved, the images swapped and an unmarked golden
       image); ``tb/unit/image_marker`` reads STATUS bit 12 at 0 and 1 on
       the RTL and the netlist; ``flash_protect`` in ``tb_flash`` fails
       against the previous compare (12 errors); ``t_flash`` programs both
       areas. Power-up, fallback and RELOAD are not tested without a
       board.
   * - Run buffer clears the ECC flags of a read above its bank's last
       write
     - Known issue 23, run as ``t_ecc_short_runs``: a last run of odd
       length L primes in pairs, and the pair's second read is word L, one
       past the run, left by an earlier partition. Its flags reached the
       lane's counters again, so every lane counted two planted errors
       twice (84/54/46/30 corrected against 82/52/44/28).
     - About 103 LUT positions and 30 flops a lane: the last address
       written into each bank and a compare on each port, registered
       beside the bank select. The data still goes out as read and never
       leaves the tree.
     - ``t_ecc_short_runs`` (partitions of 1 to 199 records, eight reads of
       a planted word past a run's end) fails on the previous run buffer and
       passes; ``t_ecc_inject``, the run buffer and merge tree unit tests and
       the lockstep run pass; the run buffer alone at grade 7 107.48 to
       108.61 MHz against 101.12 to 104.61 before.
   * - Held heads at engine 0 (P6), built and not taken
     - Area.
     - 848 LUT positions and 2,644 flops fewer on the card, measured.
     - Engine tests at level 0 with stalls and the lockstep run against the
       tree before it passed (16,478,767 beats equal, three planted faults
       caught), but the merge tree alone at grade 7 fell to 94.75 to 100.65
       MHz on six seeds, against 101.69 to 105.49 before, on its priming
       control and idle check, which P6 does not change. Not landed.

Proposals reviewed
------------------

The merge tree is about 7,700 LUT positions a lane at f2e699c against 4,200
planned, and its queues' fan-out holds most of router2's overused wires. A
study of its area at f2e699c weighed three restructurings, and a review
that traced the cases below through each one followed before any was built.

.. list-table::
   :header-rows: 1
   :widths: 22 30 24 24

   * - Proposal
     - Saving and budgets, as derived
     - Review, by case
     - Outcome
   * - A: engines 2 and 1 read one entry a side and keep the other pair
       in held registers
     - About 300 LUT positions a lane (1,200 on the card). Merge, flush,
       smallest full-rate size and latency unchanged.
     - Traced with 0, 1, 16, 17, 127 to 129, 2,048, 4,095 and 4,096 records,
       the priming fills, back-to-back and sparse-after-dense partitions and
       ECC flags in the held words. Works, provided the held registers keep
       bits 64 to 66, the engine tests gain the held-register cases, and
       ``make equiv-merge-engine`` is replaced by a lockstep check, since
       the engine's behaviour at its ports changes.
     - Built at 1fd6fb5 with those changes (Changes to the architecture,
       held heads).
   * - B: level 5's queues in block RAM
     - About 700 LUT positions a lane, 16 more EBR (203 of 208, 211 with
       the min/max result queue).
     - Not traced, since it fails the block RAM count with min/max.
     - Rejected.
   * - C2: 32 leaves of 128-record runs, the lowest level moved into the
       run former, the merge started while the final run is written
     - About 1,450 LUT positions a lane, 8 fewer EBR. The study derived a
       flush of 103 clocks and a smallest full-rate size of 2,177.
     - The flush misses 150 clocks for about half of all final-run
       lengths (129 and 2,177 records give about 212, 64 and 2,240 about
       165), because a short final run waits behind the previous run's
       128 writes or for its last record. With two leaf groups a partition
       whose even runs hold all the small keys keeps one group refilling for
       about 1,792 clocks, the four-deep priming job queue overwrites a
       job, and the other bank's merge never starts. The smallest full-rate
       size would be about 2,369, not 2,177.
     - Not to be built as proposed. A new form needs a flush bounded over
       every final length and a priming path bounded in the worst case.

A second study at 6c8dbc3 (``runs/17-area-study.md``) derived eleven
restructurings, P1 to P11, to bring the card from 70,722 LUT positions
toward the specification's figure of about 54,000 and leave the placer room
at grade 7. P1, P2 and P4 were built first, P3, P5, P7 and P8 later, and
P6 was built and measured but not taken (Changes to the architecture). Each
was traced by case with the targets as they stand, and the savings, block RAM counts and budgets were recomputed
from the study's own arithmetic, which holds wherever the table does not
say otherwise. Logic levels come from synthesizing ``lane_ctrl`` and the
leaf engine alone with Yosys 0.69 in both forms, a carry chain counted as
one level. Nothing was simulated, placed or routed for this review.

.. list-table::
   :header-rows: 1
   :widths: 18 26 36 20

   * - Proposal
     - Saving and budgets, as derived
     - Review, by case
     - Outcome
   * - P1: one SECDED decoder a port, the bank selected ahead of the code
       register
     - 1,456 LUT positions on the card (364 a lane, measured) and 272
       flops a lane. No budget moves.
     - Port A reads only the merging bank, because the former's writes to
       the other bank need no decoder. Port B reads one bank a clock,
       because priming holds off while levels 5 and 4 fill, the only time a
       double move refills on port B. Traced with a refill on port A and a
       priming read of the other bank on port B in one clock, the paired
       priming reads of one bank on both ports, and a corrected word on one
       port meeting an uncorrectable one on the other. Each port keeps its
       own flags, so the ECC counters see at most two reads a clock. The
       bank select adds a LUT level before the code register, not timed.
     - Fit to build, with the simulation check that no port reads both
       banks in one clock. Built at the commit after 2c5c1ed with that
       check (seen to stop on both ports); 332 COMB and 278 flops fewer a
       lane. Alone at grade 7 the run buffer fell from about 124 to 101.12
       to 104.61 MHz: the block RAM's 5.05 ns clock-to-output and up to
       3.46 ns of routing from the other bank now meet in the port's
       multiplexer.
   * - P2: descriptor queue of 16
     - 672 on the card (168 a lane, measured). No budget moves.
     - The 512-result queue holds at most five full 90-result fragments,
       and the credit rule allows one earlier final fragment besides the
       merging partition's own, so seven results descriptors. With min/max
       a fragment holds 64 results and the worst is eight full fragments
       and the two finals, ten rather than seven. Both fit the 16 entries
       and the head register. Reports beyond that wait in lane control's
       slot while the gatherer is stopped, as they do now at 33.
     - Fit to build. ``t_result_enable_pause`` must fill the queue to 17,
       and the min/max tests must reach ten. Built at 27543fc. The unit
       test fills it to 17, but ``t_result_enable_pause`` holds at most one
       descriptor a lane, since lane control stops the credits, so the
       top-level case is still open.
   * - P3: compares with a constant built in LUTs
     - 408 on the card (measured, not packed). No budget moves.
     - The logic is unchanged. In ``lane_ctrl`` alone the deepest flop
       input stays at 9 levels, while the inputs at 8 or more grow from 4
       to 61, since the 16-bit ``ahead > 2`` takes the held-cause and
       report flags from 7 to 8 levels. The leaf engine stays at 8 levels,
       also with P7.
     - Fit to build, if the grade 7 run shows no new core path through
       lane control. Built with P7 (Changes to the architecture); the
       routed core paths are in ``runs/22-release-2.1.md``.
   * - P4: result queue word of 89 bits
     - 308 on the card and one DP16KD a lane. EBR 186 of 208 (194 with
       min/max), 183 and 191 in use.
     - Key (32), count (13 bits for 1 to 4,096) and sum (44 bits, since
       4,096 distinct values lie between -2\ :sup:`43` + 8,386,560 and
       2\ :sup:`43` - 8,390,656) give 89 bits, three blocks of 36, and 153
       with min/max, five. The framer widens on read, so the datagram is
       unchanged. Note that a 22-byte min/max word of 176 bits already
       needs only five blocks, so with min/max the block is saved only
       against the six in the specification's table.
     - Fit to build. Built at 27543fc (980 positions and one DP16KD a lane
       with P2), with a check that stops a run whose count or sum does not
       fit, and unit tests that expect it to stop.
   * - P5: flash page with one read port
     - 307 on the card (measured). No budget moves.
     - ``doc/interface.rst`` (Flash and reload) has a read of FLASH_DATA
       while an operation runs return the page buffer as it stands. With
       the port addressed by the engine while busy, a program at byte 40
       answers a read of FLASH_DATA[0] with page word 10. The busy test of
       ``tb_flash`` reads word 0 during an erase, which passes whenever the
       engine's address rests at 0.
     - Fit only with that interface row rewritten and a test that reads a
       word other than the engine's during a program. Built with FLASH_DATA
       reading as zero while busy and ``t_flash`` reading three words
       during a program (317 positions measured).
   * - P6: held heads at engine 0
     - 868 on the card and 673 flops a lane (measured). Budgets
       unchanged.
     - The root serves a single node, so every request follows a write
       to the same node and the forwarding path works on every clock.
       Traced with alternating winners on every clock, root stalls of one
       to four clocks from ``out_ready``, and held words with bit 65 set,
       which the root turns into ``ecc_error``. The level-1 queues of four
       stay enough, since the fill still takes 3 clocks.
     - Fit with the conditions of A: 67-bit held registers, A's engine
       tests run at level 0 with stalls, and the lockstep run against the
       tree before it. Built with those and measured at 848, but not taken,
       because the merge tree alone fell below 100 MHz at grade 7.
   * - P7: adders of 8 bits or fewer built in LUTs
     - 1,600 on the card beyond P3 (measured, not packed), partly the
       same counters as P8 and P11.
     - In ``lane_ctrl`` alone the credit checks (now the flops
       ``first_room`` and ``last_room``), ``held_cause`` and ``is_behind``
       reach 10 levels
       (from 7, and 9 for ``is_behind``), and the inputs at 8 or more grow
       from 4 to 111, because the 8-bit credit sums and their margin
       become LUT adders. Lane control's retiming shortened exactly these
       paths. The leaf engine stays at 8 levels and its pick flops go from
       4 to 5.
     - Not fit as an option for the whole card. Fit with ``lane_ctrl``
       exempted, once that smaller saving is measured and placed at
       grade 7. Built so, with P3: 1,763 positions measured on the card
       (``runs/21-area-flow.md``).
   * - P8: lane counters in a LUT RAM, updated in turn
     - 808 on the card (202 a lane, measured). No budget moves.
     - ``doc/interface.rst`` (Counters) has a read return the count
       before its own clock, and a write zero the counter and lose only
       the increment of its own clock. With one record a clock, a clear of
       RECORDS at clock t that lands at its turn at t + 9 either drops the
       nine increments after the write or keeps those pending before it,
       and a read in between returns the value from before the clear.
       ``t_counter_collision`` checks both rules and would fail. The 6-bit
       pending counts hold the fastest counter (ECC, two a clock, 20 in a
       turn).
     - Fit with changes: a write zeroes the pending count in its own
       clock and marks the counter, whose next turn then writes the
       pending count alone, and a read adds the pending count through the
       shared adder. Otherwise the counter rules change and need their own
       review. Built with the low six bits in flops and a carry flag in
       place of the pending counts, since the shared adder on the read
       became lane control's worst path; 1,065 positions measured, the
       counter rules kept.
   * - P9: inner queues primed while the tree is idle, no double moves,
       level 5 in block RAM
     - About 4,288 on the card (T10, split compares, and 250 for the
       scheduler, estimated). Merge n + 45, smallest equal full-rate size
       1,985, spare 473 clocks, 4,096 and 2,048 alternating at
       48.1 M records/s. EBR 199 in use, 207 with min/max.
     - The study's third case, a merge that starts with no idle time
       behind a dense partition, cannot occur. A final block needs credit
       k + 2, which needs every earlier partition's bank released, so the
       tree idles for at least a turnaround (100 clocks) and the flush
       before any start. The worst merge is then about n + 177, with an
       empty final block, within n + 204. Partitions of 0 and 1 records
       have only the final path (n + 41), and 2,048 and 2,689 meet the
       full-rate condition. While the next partition fills, port A of its
       bank is the former's write port, so pre-priming refills must use
       port B, which the study leaves out. The EBR count fits only with P4
       and the host's line of the specification set to the 3 blocks in
       use. A lane then takes 51 of its quadrant's 52 with min/max, and
       the host's third block lies in a lower quadrant.
     - Fit with named changes: refills on port B of the filling bank
       during pre-priming, P4 built first, the host's line at 3, and the
       lane pipeline model extended to pre-priming. The scheduler must be
       built and timed before its area is counted.
   * - P10: level 5 with bits 35 to 0 in block RAM
     - 1,192 on the card (T11 and split compares). Budgets unchanged.
       16 more DP16KD.
     - Each of the four level-5 parity banks keeps one write and one read
       a clock, so one 512 x 36 block each and double moves stay. Without
       P4 the card uses 203 blocks and 211 with min/max, above 208. Engine
       4's low compare chain starts at a block RAM output (5.05 ns clock to
       output at grade 7), as the leaf engine's does, not timed.
     - Fit only with P4 and the host's line at 3, as for P9. It takes the
       same 16 blocks as P9 for about a quarter of the saving, so only one
       of the two can be built.
   * - P11: C2 with a bounded flush and priming path
     - About 6,376 on the card (part estimated) and 8 fewer DP16KD. Flush
       at most 142 clocks with the start after 8 entries, merge n + 137,
       smallest equal full-rate size 2,369, spare 381 clocks.
     - Two cases break it. The flush table needs run r-1's 16 priming
       reads done before the final run's first 8 entries land, but jobs
       are queued at ``run_done``, after the fifth stage's 128 writes. With
       129 records (a final run of 1) the start then waits about
       9 + 128 + 16 + 5 clocks after run r-1's last record, a flush of
       about 230. And the final run's entries 8 to 15 reach its leaf
       through the side's write port, which refills take first. With
       3,905 records, the even runs holding the smallest keys and the
       final run 30 (65 records) the smallest of all, the even side is
       refilled on every clock from the level-4 fill on, entries 8 to 15
       wait in the skid buffer, and the final leaf's entry 8 is read before
       it is written. The job queue of 32 holds, since a side blocked for
       1,792 clocks gathers six jobs, and the merge and full-rate figures
       recompute as stated.
     - Not fit as derived. A new form needs each run's priming job issued
       once its first 16 entries are written, and a write-port rule that
       lands the final run's early entries before they are read, with the
       refill slack of the leaf queues checked again.

Minimum and maximum in the result
---------------------------------

We reviewed the min/max result against the specification of d75fd48
(``doc/spec.rst`` and ``doc/interface.rst``) and against the RTL of that
commit as the change will alter it: the fold, the result framer, the lane
and ``card_core`` wiring, the gatherer, the register bank and the host's
length. The review came before the RTL. The tests named below were then
written from the specification and run on the built change, with the
figures of the run named in each row.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 32 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - M1
     - The table of header-only datagrams (Result datagrams) sends a final
       fragment without results "when a partition ends exactly after a
       full fragment". The paragraph above it closes a full fragment by
       the end of the partition, which makes that fragment the final one.
       A partition of 64 groups therefore leaves as one datagram of 64
       results flagged last, and one of 4,096 single-record groups as 64
       datagrams with indices 0 to 63. A scoreboard written from the table
       waits for a 65th, empty datagram with index 64, which the 6-bit
       index of the descriptor could not even carry. The table also leaves
       out the other empty final, a merge dropped before its first result
       (an uncorrectable word in the first record read, status 7).
     - low
     - In the type 1 row, "sent when a partition ends exactly after a
       full fragment, and for a partition with no good records" should
       read "sent for a partition of 0 records and for a partition whose
       merge is dropped before its first result".
     - make test-top t_fragment_boundary: 63, 64, 65, 127, 128 and 129
       groups give 1, 1, 2, 2, 2 and 3 datagrams, and t_dense: 4,096 groups
       give 64 datagrams with indices 0 to 63. The scoreboard of every test
       checks that no fragment but the final holds fewer than 64 results.
       tb/unit/result_framer (framer_sizes) covers 0 to 4,096 results, the
       empty final and a 64-result final with status 7. All pass on the
       built change. The ECC drop at the first record is tested only in the
       framer's unit test, not at the pins.
   * - M2
     - Result datagrams says that every datagram the card sends, of any
       type, has 2 in byte 14, and ``doc/interface.rst`` (Host protocol at
       the port) says every datagram has it. A register answer is a
       datagram too, and its byte 14 is bits 15:8 of the first operation's
       data. The answer to a read of ID carries DA 66 00 02 in bytes 12 to
       15, so its byte 14 is 0.
     - low
     - Both sentences should say every datagram from UDP port 55809
       (types 1 to 4).
     - The scoreboard of every top-level test checks byte 14 = 2 and byte
       15 = 0 on every datagram from port 55809 (results, drop reports,
       sender-restart and lane-restarted records, as the tests send them),
       and tb/unit/host checks header word 7 for the four types. Register
       answers are left out. All pass on the built change.
   * - M3
     - The register map gives ID bits 15:0 as the datagram format, and
       Result datagrams says that releases up to 2.1 read 0xDA660001 and
       sent format 0. On a release 2.1 card bits 15:0 read 1, a format that
       is defined nowhere, so a host that picks the result size from the ID
       as the register map invites has no rule for those cards.
     - low
     - The ID row should read "card identifier, 0xDA660002 for format 2
       and 0xDA660001 for format 0 (releases up to 2.1)", and "the format
       that ID bits 15:0 also give" should go from ``doc/interface.rst``.
     - make test-top t_registers and every traffic test read ID
       0xDA660002, and the reference model takes the result size from
       byte 14 alone and refuses any format but 2. All pass.
   * - M4
     - Targets says that each floorplan quadrant holds 52 EBR, two half
       rows of 26, and that the upper left quadrant holds 50 of its 52 with
       the host's three (``flow/ram_sites.csv``). In nextpnr-ecp5 0.11's
       database each of the four block RAM rows has 27 DP16KD sites at
       x = 4 to 62 and 25 at x = 64 to 120. With the quadrants of
       ``doc/floorplan.rst`` (x 1 to 63 and 64 to 125) the left quadrants
       therefore hold 54 and the right ones 50. The committed site file
       also puts 53 blocks in the upper left quadrant (host 3, lane 0 45,
       lane 1 4, lane 2 1) and 48 in the upper right. Extended in place
       with two more result queue blocks a lane, the upper left would need
       55 of 54 and the upper right 50 of 50.
     - low
     - The paragraph should read "The left quadrants (x 1 to 63) hold 54
       EBR and the right ones 50. With each lane's 47 in its own quadrant
       the upper left holds 50 of 54 with the host's three, the lower left
       47 of 54 and each right quadrant 47 of 50. ``flow/ram_sites.csv``
       is written again from a routed run of the min/max netlist." The
       right quadrants keep 3 spare blocks, not 5.
     - ``flow/ram_quadrants.py`` prints each quadrant's count against its
       capacity. With each lane's 47 in its own quadrant (50 of 54, 47 of
       54, 47 of 50 and 47 of 50) router2 had not converged when stopped after 75 minutes, since lanes 1
       and 3 lost their result queues to the corners. The sites in use
       keep the result queues near the gatherer and hold 53, 45, 50 and 43
       (``runs/23-minmax-grade7.md``).
   * - M5
     - Host port bandwidth derives 89.1 MB/s from 4,096-record partitions,
       and Targets gives it as the host port at full rate. A smaller sparse
       partition has at most n/64 groups but still pays the 86 bytes of
       one datagram. Equal partitions of 2,433 records meet the full-rate
       condition. Each has 38 groups and 39 blocks (4,983 link words,
       39.86 us) and sends 38 x 22 + 86 = 922 bytes, so four lanes put
       4 x 922 B / 39.86 us = 92.5 MB/s on the wire, 74 % of the port.
       Over every size from 64 to 4,096 records the highest is 92.7 MB/s
       at 2,369, which misses full rate by 2 clocks a partition.
     - low
     - Host port bandwidth and Targets give the bound 244.3 M x (86 + 22
       x floor(n / 64)) / n B/s, 89.1 MB/s at 4,096 records, 92.6 MB/s at
       2,433 (the most loaded size at full rate today) and 94.2 MB/s at
       2,048, the target's smallest full-rate size. The port keeps about
       31 MB/s in hand.
     - make fullrun f_port_load: four lanes of equal 2,433-record
       partitions of 38 groups, printing the bytes on the RGMII pins and
       any credit wait. Written; its full-length result is in
       ``runs/fullrun.md`` once run.

The other cases show no fault. We ran the present fold alone under Icarus
on cases 1 to 4 and 7, with the minimum taken by the testbench at each
group's first beat, and every result matched. A planted group with
descending values was caught, since its last value was then not the
maximum. That testbench is not part of the repository. The quadrant
counts, the fragments of cases 5 and 6 and the transmit FIFO's occupancy
were worked out with small scripts, each seen to fail on a planted input (a
site file extended in place, a fragment closed by its own 64th result, a FIFO one
word short of a frame).

- A group of one record opens on its key, so the minimum, maximum and sum
  are its value and the count is 1. The record (7, 5) alone leaves in one
  datagram of 108 bytes on the wire.
- A group of 4,096 copies of (9, -2\ :sup:`31`) gives count 1, sum,
  minimum and maximum -2\ :sup:`31`, and totals of 4,096 records and one
  result, because a duplicate never reloads the kept values.
- With the XOR, -2\ :sup:`31` sorts as 0x0000_0000 and 2\ :sup:`31` - 1
  as 0xFFFF_FFFF, so a group under key 0xFFFF_FFFF runs from -2\ :sup:`31`
  to 2\ :sup:`31` - 1, still ahead of every padding entry, and gives sum
  -1. The merge tree undoes the XOR at its root, so the fold sends both
  values as two's complement.
- One key over 64 runs of 64 gives count 4,096 in the queue's 13 bits and
  a sum between -2\ :sup:`43` + 8,386,560 and 2\ :sup:`43` - 8,390,656 in
  its 44 bits, with the first and last distinct values as the extremes.
- A partition of 4,096 single-record groups sends 64 fragments with
  indices 0 to 63. The 6-bit index is enough only because the end beat
  closes the 64th fragment. The 512-result queue holds at most eight closed
  fragments, so at most ten of the 16 descriptors are used (eight full
  fragments and two finals), and the unsent count reaches at most 18 in its
  6 bits. The deferred close needs 65 queue entries.
- The fragment's full flag must be set from the store of its 64th result,
  so that a 65th result or the end beat in the next clock sees it. The
  result that closes a full fragment is then counted as the first of the
  next one, with the count at 1 rather than 0. Partitions of 64, 65 and 128
  groups then give 1, 2 and 2 datagrams.
- A drop that reaches the fold while a group is open suppresses that group
  and any group that the flagged beat would close. The final fragment
  carries the results already queued, 64 of them when the fragment was full,
  with status 7, and min/max adds nothing here.
- An rx reset empties the receive FIFO and leaves the results alone. A tx
  reset cuts the frame on the wire and empties the transmit FIFO, whose
  writer discards the rest of the open frame up to its commit. The gatherer
  still finishes its datagram, so ``datagram_done`` lowers the lanes' unsent
  counts, and the lost datagrams show as gaps in their numbers.
- A lane is reset only with the core, and its copy of the reset leaves
  with the host's. The fold's group and two-entry queue, the framer's
  pointers, fragment state and unsent count and the gatherer all clear
  together, and the lane-restarted record stands for what was lost. The
  new minimum register is read only while a group is open, so it needs no
  reset.
- The deferred close pushes a full fragment only on a beat that the fold
  offers (the next result or the end beat), which the grant rule already
  watches through ``res_valid``. A grant with one datagram unsent therefore
  never meets that push, and a bank is still released only with its final
  descriptor, so at most one datagram of that partition is unsent at its
  grant.
- The gatherer can put 0x0200 in header word 7 (bytes 14 and 15) for every
  type, since no type uses those bytes for anything else.

Recomputed figures:

- Block RAM: 32 + 8 + 5 + 2 = 47 a lane, 4 x 47 + 3 = 191 of 208. By
  quadrant, the upper left holds 47 + 3 = 50 of 54, the lower left 47 of 54,
  and each right quadrant 47 of 50. The committed site file has 53, 48, 42
  and 40 of the 183 in the upper left, upper right, lower left and lower
  right.
- Capacity: 1,500 - 20 - 8 = 1,472 bytes of UDP payload hold
  20 + 66 x 22 = 1,472, and 64 results take 1,428. The IPv4 packet is
  1,456 bytes, the frame 1,470 bytes and 1,474 with its FCS, and
  1,494 bytes (11.95 us) on the wire. The gatherer's 12-bit length holds
  20 + 22 x 64 = 1,428. The transmit FIFO is one DP16KD of 1,024 x 16
  (2,048 bytes), of which 1,023 entries (2,046 bytes) and 15 frames are
  usable. A 64-result frame is 735 words and a 64-operation register answer
  281, so both fit at once (1,016). With full results frames and answers
  alternating, as in the latency's worst case, the FIFO is written at
  150 MB/s and read at 125 MB/s, so each frame is committed before the one
  on the wire ends and the wire never waits.
- Host port: 4 x 14,909 x 1,494 B = 89.1 MB/s (71 %) with 4,096-record
  partitions, 84.0 MB/s of it results, and at most 92.7 MB/s (M5).
- Latency: the lane's earlier datagram is gone after
  3 x 11.95 + 4 x 4.69 + 11.95 = 66.56 us, and the partition's own datagram
  ends 35.86 + 11.95 + 18.75 + 0.50 us later, 133.62 us in all and 66.4 us
  inside 200 us. A 64-record partition after a dense one gives 122.53 us,
  and without register traffic the worst case is 107.79 us, since the
  merge (59.48 us) then outlasts the round (47.81 us) and decides the
  start of the lane's turn. The specification first gave 96.1 us, from the
  round alone, and is corrected. The flush, merge
  and fold steps (59.48 and 5.84 us) are the specification's, since the
  change adds no clock to them.

Inner queues primed ahead
-------------------------

We reviewed priming ahead of the inner queues as built for review, before
it was committed. That covers the draft of the specification's sections on
the merge of a full partition, priming ahead, the full-rate condition and
the protocol models, and the RTL of ``merge_tree``, ``merge_engine`` and
``lane`` with the new model ``formal/merge_priming.m``, all against the
committed specification and the P9 row of Proposals reviewed. The change
leaves out P9's level 5 in block RAM. We ran its unit tests, its lockstep
testbench and its model, added cases of our own to the ``merge_tree`` unit
testbench under Verilator 5.046, ran the run former alone under Icarus 13,
and synthesized and placed ``merge_ooc_top`` at grade 7 with the commands
of ``flow/ooc.sh``. Our cases are not part of the repository.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 32 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - Q1
     - The tree takes the bank of ``fill_abort`` from ``prime_bank``,
       which ``lane.v`` wires to the former's ``wr_bank``. Lane control
       opens the next partition B in the other bank while the former still
       flushes partition A, and the former holds B's start until the flush
       ends. A clock loss, a forced training or a cleared enable then drops
       B, and the abort withdraws the held start while ``wr_bank`` still
       names A's bank. The run former alone shows this. A start of bank 1
       during the flush of 129 records in bank 0, and an abort two clocks
       later, give the abort with ``wr_bank`` 0, and the former goes on
       writing bank 0. The tree reads that abort as a drop of A and clears
       ``prepared``, so A's start clears the node state, and the fill
       states read leaf queues from which pre-priming has already taken
       records. In the unit testbench a 2,048-record partition primed
       ahead (26 nodes claimed), then ``fill_start`` of bank 1 and
       ``fill_abort`` with ``prime_bank`` 0, then its final run and the
       start two clocks later, merged in 2,197 clocks with 820 records out
       of place and no ECC flag. With ``prime_bank`` 1, or with no abort,
       it merged correctly in 2,078 clocks.
     - high
     - The tree keeps the bank of the latest ``fill_start`` and applies
       ``fill_abort`` to that bank, because lane control only drops the
       partition that it opened last. The ``fill_abort`` row of
       ``doc/units.rst`` then names that bank instead of ``prime_bank``.
     - (to be written) a ``merge_drop`` case with the abort as the former
       presents it during the flush before it, and a top-level test with a
       clock loss in a partition's flush just after the next partition's
       first header. The priming model needs the former's held start to
       find it (Q7).
   * - Q2
     - Icarus 13 does not elaborate ``merge_tree.v``, because
       ``chain_on`` and ``chain_done`` (line 570) and ``early`` (line 1193)
       are used before they are declared. ``tb/unit/merge_tree/run.sh``
       therefore fails every test under Icarus, and the same file stops the
       Icarus builds of ``make test-top-ci`` (t_smoke) and
       ``make four-state``. The change's figures come from Verilator alone,
       which accepts the order.
     - high
     - Declare the three signals before their first use.
     - make test-units and make test-top-ci, both in make ci, and make
       four-state at a release.
   * - Q3
     - The draft gives n + 30 clocks for a partition primed ahead, and says
       that a node made complete by the last full run waits at most for
       that run's 16 leaf words. When the final run is short and its index
       L is even and at least 2, run L-1 lies in a level-5 node off the
       final path. It reports only a few clocks before the final run, and
       the start two clocks after the final run finds its leaf words still
       landing. That node and its ancestors off the path (five for L = 32)
       are then filled one order at a time after the start, ahead of the
       chain. Written at the link's rate while the tree idled and started
       two clocks after the final run, as in ``merge_sizes``, partitions of
       2,049 to 2,064 records took n + 85 to n + 87, 1,025 and 3,073
       n + 76, 2,080 n + 54 and n + 55 in two runs, 1,793 to 1,810
       n + 52 to n + 54, and 129,
       1,665 to 1,676 and 1,921 to 1,940 n + 40 to n + 43, against the
       draft's target of n + 40. The target size of 2,048 records is not
       affected (L = 31), and every equal size from 1,921 up still meets
       the full-rate condition (2,049 keeps 41.7 clocks).
     - medium
     - Either fill the off-path ancestors of run L-1 as a second chain
       beside the final path, or give the merge as n + 30 for an odd L or
       a full final run and as the measured worst otherwise, and set the
       target from the worst final length before the change lands.
       ``doc/units.rst`` gives n + 30 for every partition primed ahead and
       needs the same correction.
     - (to be written) ``merge_sizes`` with 129, 1,025, 1,665, 1,921,
       2,049, 2,080 and 3,073 records, whose n + 40 budget each of them
       misses today.
   * - Q4
     - Full-rate condition in the draft. Equal 2,048-record partitions keep
       78.6 x 31 - 2,415.5 = 21.1 clocks, not 21.5, equal 4,096-record
       ones 488.3, not 488.5, and the target allows 388.6 clocks of fixed
       overhead. With the merge measured in Q3 the row for 1,921 records
       needs 2,301.5 clocks, not 2,288.5. The sentence that smaller sizes
       pass "(1,857 to 1,911, 1,793 to 1,833, 1,729 to 1,754 and 1,665 to
       1,676)" fails for 1,665 to 1,676, which took n + 40 to n + 43 and
       miss by 1.9 to 11.9 clocks, and for 1,833, which took n + 33 and
       misses by 2.7. The alternation of 4,096 and 2,048 records moves
       6,144 records every 127.63 us, 48.1 M records/s and not 48.2.
     - low
     - The table should read 21.1 and 488.3 clocks and 2,301.5 for 1,921
       records. The sentence should name 1,857 to 1,911, 1,793 to 1,832
       and 1,729 to 1,754, and note that 1,754, 1,832 and 1,911 passed by
       less than a clock in our run, so other data can tip them. The
       alternation gives 48.1 M records/s (78.8 %).
     - The arithmetic below, with the merge clocks of our cases. make
       fullrun f_minimum_2048 decides the target size at full length and
       was not run for the change.
   * - Q5
     - The draft's latency paragraph says that flush, merge and fold shrink
       from 59.5 to 57.2 us while the lane's turn still waits for its
       earlier datagram (60.0 and 67.6 us). Those are release 2.1's figures.
       The committed table has 59.48 us, and the earlier datagram gone
       after 66.56 us in all three columns. The paragraph also leaves the
       worst case without register traffic at 107.79 us, which the merge
       decided.
     - low
     - Flush, merge and fold become 150 + 4,126 + 11 = 4,287 clocks
       (57.16 us). The lane's turn still starts at 66.56 us, so the totals
       stay 133.62, 122.53 and 133.62 us. Without register traffic the
       worst case falls to 57.16 + 35.86 + 11.95 + 0.50 = 105.47 us, and
       Latency should say so.
     - The arithmetic below. make fullrun f_latency measures the latency
       at full length and was not run for the change.
   * - Q6
     - The draft's table of what a start finds lists "Previous merge still
       draining" with no idle time and n + 196. In a lane this start cannot
       occur. Partition k+1's final block needs the credit of partition k's
       merge, so its start follows k's end beat by at least two status
       words and the final run's flush, as the P9 row already found. The
       table's unit figures also come from an earlier RTL. On the change as
       built ``merge_early_start`` gave 4,292, 4,285, 4,291, 4,289, 4,265,
       4,217, 4,169, 4,102 and 4,102 clocks, so n + 169 at 100 clocks and
       n + 73 at 200, not n + 166 and n + 70.
     - low
     - The row should say that only the unit tests start a merge while
       the tree drains, and the figures, also in the ``merge_tree``
       README and ``doc/units.rst``, should be those of the RTL that is
       committed.
     - ``merge_early_start``, which passes its budget of n + 204 (4,292 at
       most).
   * - Q7
     - The P9 row made extending the lane pipeline model to pre-priming a
       condition. ``formal/lane_pipeline.m`` is unchanged and still leaves
       out the tree's priming reads. The new model drives the tree from a
       former of its own, which opens a partition only when idle and drops
       it with the bank that it fills, so the former's start held behind a
       flush, and the abort's bank as ``lane.v`` presents it, are in
       neither model. Q1 lies in that gap. The draft also says that the
       model holds the next partition's final record "as the credit rule
       does", but it holds it only while a full partition waits for its
       start, not until that partition's merge ends.
     - medium
     - Give the priming model the former's held start and abort as
       ``run_former`` has them, with the tree taking the abort's bank as
       ``lane.v`` gives it, or carry the tree's node-state owner into the
       lane pipeline model, and keep the counterexample as a test. The
       sentence should say that the model's rule is looser than the credit
       rule, which only adds interleavings.
     - (to be written) make model with that former. Our run of the model
       as built passed with 1,070,274 states in 144 s.
   * - Q8
     - The leaf engine's loop, the card's critical path at grade 7, gained
       logic. ``leaf_load`` joins the clear in the load of ``final_left``,
       and in our synthesis of ``merge_ooc_top`` (Yosys 0.69) the deepest
       path from ``c_carries`` to ``final_left`` grew from 8 to 9 LUT
       levels. Placed out of context at grade 7 against 100 MHz, the change
       reached 98.40, 99.24 and 104.45 MHz on seeds 1 to 3, where the
       committed tree reached 105.98 and 109.11 MHz on seeds 1 and 3. Seed
       2's worst path runs from ``engine5.c_carries`` to
       ``engine5.final_left``, and seed 1's from ``engine1.r_valid``
       through the scheduler's hold-back to ``order_count``. The tree also
       grew by 1,320 LUT positions and 323 flops a lane (9,300 against
       7,980 positions placed), about 5,280 positions on the card, with no
       block RAM level to offset them.
     - medium
     - Load ``final_left`` from one registered signal that the tree raises
       for a clear or a load, so that the engine keeps its earlier form,
       and register the scheduler's hold-back terms taken from the engines.
       The area then needs weighing against known issues 3 and 4 before the
       change lands.
     - make pnr-ooc-merge on three seeds, and the card's runs at grade 7.

The other cases show no fault. Each line gives the case and what settled
it.

- Full rate with equal 4,096-record partitions. The tree idles 904.4 clocks
  before each start, all 57 nodes off the final path (228 fills) are
  filled in that time, and the merge takes n + 30 (4,126 in
  ``merge_sizes`` and ``merge_card``).
- Equal 2,048-record partitions at full rate. The tree idles 437.2 clocks,
  all 26 nodes off the path (104 fills) are filled, and the merge takes
  2,078 clocks, which leaves 21.1 clocks of the full-rate condition (Q4).
  Equal 1,920-record partitions miss by 8.1 clocks and 1,921-record ones
  pass with 56.5 to spare.
- A final block that waited for its credit. Starts 64 to 124 clocks after
  the end beat took 4,289 clocks up to 96 and 4,265 falling to 4,241 from
  100, so the choice at 40 nodes left never made a merge longer than the
  fill states. No merge of the unit tests with ``out_ready`` high took
  more than 4,292 clocks (n + 196).
- Partitions of 0, 1, 63, 64 and 65 records. The empty one gives its end
  beat in the clock after the start and leaves the node state alone, and
  the others took 23, 82, 94 and 96 clocks as ``merge_sizes``,
  ``merge_short`` and ``merge_card`` start them. A partition of full runs
  loads its final run as full with the run above it empty, and run 63
  keeps the count that pre-priming left.
- A drop while the partition fills, by CRC error, clock loss, oversize or a
  new epoch, reaches the tree as ``fill_abort`` with the right bank
  whenever the former is filling, and ``merge_drop`` passes with the next
  partition in the same bank. A drop of the merging partition by its ECC
  error leaves the tree to run to its end beat. Q1 is the exception.
- Port B of the filling bank. Refills read only runs of complete nodes,
  which are full and whose 16 words have landed, so they never read the
  run being written or a word not yet written. A priming read never shares
  a clock with a refill on port B, and a paired read never shares its
  issue clock with an early refill, so the two return lanes never meet in
  one leaf group. The refill loop stays 9 clocks within 16 entries,
  because port B has port A's stages and its refills go ahead of the skid
  buffer.
- ECC. Our case read records 17 and 18 of run 0 by port-B refills while
  the tree idled primed ahead. A single-bit error gave one
  ``ecc_corrected`` pulse and a double-bit error gave ``ecc_error`` at the
  end beat, and with the flags of port-B refills dropped in a copy of the
  tree the case failed on both. Pre-priming reads each word once, so the
  lane's counters see each flag once, except under Q1.
- A core reset, and the first start after it. Every register of the node
  state, the scheduler and the chain is reset or reloads from reset values
  within two clocks, and the next start finds ``prepared`` low and fills
  afresh. Our lockstep run (1,263 partitions, 1,937,825 beats equal) reset
  the tree 7 times after pre-priming had taken records and wrote that bank
  again, as the lane does, but its coverage does not count a reset in
  FINISH.
- The models. Besides Q7, the new model leaves out the levels between the
  leaf engine and the root, the leaf queues' timing, the skid buffer, the
  ECC flags and equal keys. Q1 and Q3 fall in gaps that no test covers,
  and the ECC flags of port-B refills only in our case above.
- Latency, credits and alternation. The worst latency stays 133.62 us
  (Q5). ``lane_ctrl`` is unchanged, a bank is still released only when the
  framer takes its end beat, and pre-priming reads only the other bank, so
  the credit is still granted only once the bank's merge is done. The
  alternation of 4,096 and 2,048 records gives 48.1 M records/s (Q4).

Recomputed figures:

- Full rate, 4,096 records. A fill takes 64 x 78.6 = 5,030.4 clocks. The
  merge before ends 150 + 4,126 = 4,276 clocks into it and the start comes
  at 5,030.4 + 150 = 5,180.4, so the tree idles 904.4 clocks. Run r
  reports about (r + 1) x 78.6 + 145 clocks into the fill, so runs 0 to 51
  have reported when the tree goes idle (49 nodes, 196 fills), and the
  last node off the path (level 5, runs 60 and 61) is complete about
  5,040 clocks in. A burst has at most 62 x 4 = 248 fills, in which the
  former reports at most four runs at one write a clock, and the job queue
  of four with the job in hand holds them while priming reads wait.
- Full rate, 2,048 records. A fill takes 32 x 78.6 = 2,515.2 clocks, the
  merge before ends 150 + 2,078 = 2,228 clocks in and the start comes at
  2,665.2, so the tree idles 437.2 clocks. Runs 0 to 25 have reported by
  then (23 nodes), and the last node off the path (level 5, runs 28 and
  29) is complete about 2,525 clocks in.
- Full-rate condition. 150 + 2,078 + 187.5 = 2,415.5 against
  78.6 x 31 = 2,436.6, 21.1 clocks (0.28 us) spare, and
  150 + 4,126 + 187.5 = 4,463.5 against 78.6 x 63 = 4,951.8, 488.3 clocks
  (6.51 us). For 1,920 records 150 + 1,950 + 187.5 = 2,287.5 against
  78.6 x 29 = 2,279.4 misses by 8.1, and for 1,921 records
  150 + 1,964 + 187.5 = 2,301.5 against 78.6 x 30 = 2,358 passes.
- Alternation. The 2,048-record partition's final block waits
  4,463.5 - 2,436.6 = 2,026.9 clocks (27.03 us), so a pair takes
  5,030.4 + 2,515.2 + 2,026.9 = 9,572.5 clocks (127.63 us), and
  6,144 / 127.63 us = 48.1 M records/s, 78.8 % of 61.07.
- Latency. 150 + 4,126 + 11 = 4,287 clocks (57.16 us) against the earlier
  datagram's 66.56 us, so 66.56 + 35.86 + 11.95 + 18.75 + 0.50 =
  133.62 us as before, and 105.47 us without register traffic.
- Area. ``merge_ooc_top`` synthesizes to 5,446 LUT4, 852 CCU2C and 3,514
  flops against 4,138, 848 and 3,191 for the committed tree, and places in
  9,300 LUT positions against 7,980. Four lanes add 5,280 positions and
  1,292 flops, which would take the 66,667 positions of release 2.1 to
  71,947 (86.0 %) before the min/max change's own growth.
- Timing. In our synthesis the path from ``c_carries`` to ``final_left``
  has 9 LUT levels against 8. The leaf RAM's address from the move stage's
  node measured 7 against 6, although the engine's address logic did not
  change. Out of context at grade 7 the change reached 98.40, 99.24 and
  104.45 MHz against 100, and the committed tree 105.98 and 109.11 on
  seeds 1 and 3 (seed 2 not run).

Faults found at the pins
------------------------

Three faults were found by driving the card at its pins (RGMII, link pairs,
status pairs, reset_n) against the requirements and the documents, a
fourth in the latency derivation once the first was mended, and two more
by working cases through the frame FIFO's mend. Each row gives the case as
it was run, and each covering test of X1 to X3 and X5 failed on the RTL
before its mend.

.. list-table::
   :header-rows: 1
   :widths: 5 32 7 32 24

   * - Row
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - X1
     - Three dense lanes and a 64-operation register answer before every
       results frame, the load of the latency budget. The host interface
       wrote each frame into the transmit FIFO in turn, an answer at about
       18 core clocks an operation (15 us for 64, against the 11.95 us of
       the results frame ahead of it on the wire) and a 64-result datagram
       in about 740 clocks (9.8 us, against 4.69 us), so the port idled
       before every frame, a round took about 106 us instead of 66.56 us
       and a sparse partition's final datagram ended 204 us after its last
       record.
     - high
     - Answers and ARP replies are built in a control buffer of their own
       (one DP16KD) and copied into the transmit FIFO at a word a clock
       once whole, and the next operation's bytes are read during the
       current bus access (8 clocks an operation).
     - tb/unit/host host_load: 12 idle tx clocks before every frame and
       16.64 us an answer and results pair (594 to 660 clocks and
       26.48 us before). make fullrun f_latency_registers: the port idle
       0.00 us beyond the gap, a round of 64.23 us and the worst sparse
       partition at 142.0 us (37.35 %, 103.33 us and 219.4 us before,
       ``runs/fullrun.md``).
   * - X2
     - Three register requests answered, RXC stopped, reset_n low for 1 to
       3 us, RXC stopped 5 to 15 us more. The receive FIFO's write side
       saw the core's reset only through a flop on the stopped clock, kept
       its frame count, and the core side replayed every request still in
       the block RAM (SCRATCH and DEST_PORT took the old values). After a
       loss of PLL lock alone the FIFO afterwards refused every write until
       reset_n.
     - high
     - Each side's reset presets the other side's hold straight from the
       reset flop, and an ack hold keeps a side clear until the other side
       has cleared (``doc/clocks.rst``, Resets). The same change in
       ``formal/frame_fifo_previous.v`` keeps the retiming proof.
     - make test-top t_rxc_stop_reset, six rounds of reset_n and PLL
       unlock with RXC stopped (4 replayed answers a round before).
       tb/unit/host fifo_stop_write and fifo_stop_read (42 old beats
       before). make equiv-frame-fifo.
   * - X3
     - An epoch with count 2. Partition N of 60 records, N+1 of 192 whose
       last block is never sent, N+2 of 100 records at its credit. The
       first header of N+2 was handled like a number behind the expected
       one: N+1 was dropped with reason 2, but the lane requested training
       and N+2 was lost and reported with reason 8.
     - medium
     - The first header drops the partition in progress with reason 2 and
       in the same decision takes the new header against the count as it
       stands, so a first block sent on the lost partition's credit is
       dropped with reason 6. The reference model judges the credit the
       same way.
     - make test-top t_lost_last_block: RECORDS 318 and one training on
       the lanes of the first case, reason 6 and a second training on the
       others (RECORDS 218 and reason 8 before). Three tb_lane_ctrl cases.
       make equiv-lane-ctrl.
   * - X4
     - With the port gapless, f_latency_registers measured a sparse
       partition at 142.0 us against the derived 133.62 us. When the
       gatherer takes a lane's datagram, the transmit FIFO still holds a
       register answer and a 64-result datagram (1,016 of its 1,023
       words), because the host interface writes it at 150 MB/s against
       the wire's 125 MB/s and it passes only whole frames. The
       derivation counted 0.50 us for the whole transmit pipeline. The
       worst partition adds up as 59.30 (merge) + 49.92 (three lanes and
       three answers) + 16.91 (FIFO) + 4.69 (answer) + 11.31 (own frame).
     - medium
     - The derivation gains a row of 16.64 us for the frames ahead in the
       transmit FIFO: 150.26 us worst (124.48 us without register
       traffic), within the 200 us bound. The RTL is kept, since taking
       datagrams later would save at most the store-and-forward lead and
       could idle the port.
     - make fullrun f_latency_registers (worst 142.0 us over 40 sparse
       partitions, derived 150.3 us) and f_latency (98.8 us, derived
       124.5 us). Neither reaches the derivation's worst column, in which
       the earlier datagram just missed its turn.
   * - X5
     - A frame cut by the read side's reset (a core reset alone, as at a
       PLL unlock) is dropped by the receive MAC inside the clear, but the
       clear kept the write side's discard flag regardless of that drop,
       so the next whole frame was thrown away up to its commit. The
       first request or ARP frame after the relock was lost without trace.
       The fault was older than X2, whose longer clear widened it.
     - medium
     - A commit or drop inside the clear ends the cut frame there. The
       transmit FIFO's writer commits only when ready, so nothing changes
       there.
     - tb/unit/host fifo_cut_frame (one frame read of two before).
       make equiv-frame-fifo.
   * - X6
     - Each frame FIFO side's clear can rise out of step with its own
       clock, since it comes from an asynchronous preset, and then works
       as a synchronous clear. The discard and closing flags are taken
       from the frame-open and delivering flops in the edge that clears
       those, so a clear that reaches them on different sides of an edge
       can lose a cut frame's end (its tail committed as a frame, or the
       next frame read as the rest of the cut one).
     - low
     - Not changed. A fix holds the frame-open and delivering flops
       while cleared and sets the flags from them when the clear ends, or
       retimes the clear to its own clock for the sequential logic.
     - Not covered: a zero-delay simulation cannot show it (README, known
       issues).

Figures revised by the derivations
----------------------------------

The specification derives the budgets again from the formats and the unit
contracts. Where its figures differ from the plan's, the derived ones hold.

=================================  ===========  ===========  ==============================
Figure                             Plan         Derived      Cause
=================================  ===========  ===========  ==============================
Credit turnaround                  1.8 us       2.5 us       the status word in progress
                                                             when the count changes
Flush to merge start               1.5 us       2.0 us       block-committing record FIFO
Spare per full partition           5.4 us       4.2 us       the two rows above
Fixed overhead per partition       about 5 us   7.2 us       flush, merge overhead and
                                                             turnaround, 542 clocks
Smallest equal full-rate size      2,048        2,689        target kept, not met
Datagram overhead in bytes         82           86           header, UDP, IPv4, Ethernet,
                                                             FCS, preamble and gap
Latency, sparse after sparse       106 us       124.8 us     register responses counted
                                                             (105.5 us without)
Latency, sparse after dense        155 us       132.3 us     at most one earlier datagram
Host port with min/max             101 MB/s     89.1 MB/s    one datagram per partition
EBR                                182 (190)    190 (198)    record FIFO, 2 per lane
=================================  ===========  ===========  ==============================
