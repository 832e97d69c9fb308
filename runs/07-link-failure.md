# Link failure at full rate

These runs check that a failing link does not hold up the other lanes. On one lane the link
fails in the middle of a full partition while the other three carry back-to-back 4,096-record
partitions at the format's maximum, and a host model polls the counters throughout. The card
must keep the three busy lanes at full rate, report every partition of the failing lane exactly
once, and bring that lane back to full rate after its training.

`tb/full/failure_case.py` builds each case from the reference model's partitions and faults, and
`tb/full/run.sh` runs it. Three runs drive `card_core` through the `link_rx` stand-in of
`tb/full/tb_full.sv`. The clock monitor, the link-domain reset synchronizer, the framer, the
record FIFO and the lanes are the real RTL, so a stopped forwarded clock reaches the clock
monitor and the link reset exactly as on the card. Only capture and alignment are modelled, and
the stand-in locks after 7,824 training words in a row (62.6 us). A fourth run,
`f_clock_stop_pins` in `tb/full/tb_pins.sv`, puts `card_top` at its pins with the top-level
testbench's serial senders, so its clock stop also goes through the ECLKSYNCB, CLKDIVF and
`link_align` models. That simulation runs about 7 us of card time a second against 116 to 135 us
for the `card_core` runs, so it carries 20 partitions a lane instead of 150.

| Run | Failing lane | What happens on it (partition index from 0) |
|---|---|---|
| f_clock_stop | 3 | forwarded clock stops for 8 us in block 32 of partition 40, and for 1 ms in block 32 of partition 95 |
| f_sender_reboot | 1 | sender reboots after block 32 of partition 40 with its clock running, and again after block 32 of partition 95, where its clock stops for 100 us 2 us after the reboot |
| f_crc_burst | 2 | blocks 24 to 31 of partition 40 fail their CRC, the sync word of block 32 of partition 95 is corrupted, and the last two blocks of partition 130 and the first block of 131 fail their CRC |
| f_clock_stop_pins | 3 | forwarded clock stops for 8 us in block 32 of partition 4, at the pins |

Each lane runs 150 partitions (20 at the pins), cycling sorted, reverse-sorted, all-equal and
random data as in `f_rate`. A reboot restarts the sender's numbering at a random number, as the
model's `restart` fault does.

Every 100 us the host sends one register request that reads SCRATCH, STATUS, and for each lane
LANE_STATUS, EXPECTED_SEQ and the eleven counters (54 reads). Every tenth request first writes
SCRATCH with a new value. Nothing clears a counter during a run.

## Checks

On the three busy lanes:

- at least 99.9 % of the format maximum at the lane's own clock, and no credit wait, as in `f_rate`,
- every datagram equal to the reference model's, in order, with latency under 200 us,
- no link event at the sender, LANE_STATUS active at every poll after bring-up, and DROPS,
  CRC_ERRORS, FRAMING_LOSSES, TRAININGS, CLOCK_LOSSES and ECC_UNCORRECTABLE unchanged,
- RECORDS equal to the records sent.

On the failing lane:

- every partition number reported exactly once, by its results or a drop report with the
  model's reason, and sender restarts reported as the model expects,
- exactly the link events that the case plants (the testbench finds them at the sender: a gap in
  the clock, a reboot, a CRC-bad block or an illegal word between blocks, each burst within 30 us
  counting once),
- for each event, a good result of a partition started after it within 370 us of the clock's
  return (or of the event, when the clock kept running),
- for each event, at least 99.9 % of the format maximum over the partitions from its hello to the
  next event, at least 8 of them,
- no credit wait at any time.

At the end PARTITIONS, DROPS and DATAGRAMS of every lane must equal what the host received,
CLOCK_LOSSES must have risen by the number of clock stops, and CRC_ERRORS by at least one and at
most the number of CRC-bad blocks sent. The framer sees only the bad blocks that arrive before
the training request takes the link down.

The 370 us bound is the sum of the specification's alignment allowance (100 us), the credit
turnaround that brings the hello (2.5 us), the fill of one full partition (67.1 us) and the
latency bound (200 us).

## Command

```
REVISION=fde95a3 JOBS=2 tb/full/run.sh build/linkfail/run4 f_clock_stop f_sender_reboot f_crc_burst f_clock_stop_pins
```

`run.sh` took `rtl/` from commit fde95a3 with `git archive`. The whole command took 6 min 24 s
with two runs side by side, of which the `card_core` runs took 76 to 98 s each and the pin run
222 s.

## Figures

All four runs pass. The busy lanes matched `f_rate` in every run:

| Run | Busy lanes, % of max | Credit wait | Worst latency (us) | Scoreboard errors |
|---|---|---|---|---|
| f_clock_stop | 100.00 | 0 | 104.8 | 0 |
| f_sender_reboot | 100.00 | 0 | 105.0 | 0 |
| f_crc_burst | 100.00 | 0 | 108.2 | 0 |
| f_clock_stop_pins | 100.00 | 0 | not measured | 0 |

The worst latency is about 10 us above the 94.4 us of `f_rate`, which has no register traffic.

With the changed harness, `f_rate` and `f_latency` at fde95a3
(`REVISION=fde95a3 JOBS=2 tb/full/run.sh build/linkfail/regress f_rate f_latency`) give the figures
of `fullrun.md` again. `f_latency` passes, and `f_rate` fails only on its listed misses, a merge 5
clocks over n + 204 and a flush of 162 clocks against 150. The new runs leave the merge and flush
budgets out, so that those known misses do not hide the link figures.

Recovery of the failing lane, timed from the clock's return or from the event:

| Run | Event | Drop reported | Lane active (us) | Hello (us) | First good result (us), bound 370 | Rate after, % of max |
|---|---|---|---|---|---|---|
| f_clock_stop | 8 us stop | reason 5 | 63.0 | 64.8 | 207.7 | 100.00 over 54 partitions |
| f_clock_stop | 1 ms stop | reason 5 | 63.0 | 64.7 | 207.5 | 100.00 over 54 partitions |
| f_sender_reboot | reboot, clock running | reason 4, then sender restart | 63.6 | 65.0 | 194.1 | 100.00 over 54 partitions |
| f_sender_reboot | reboot, clock stopped 100 us | reason 4, then sender restart | 63.0 | 64.9 | 207.8 | 100.00 over 54 partitions |
| f_crc_burst | 8 CRC-bad blocks | reason 1 | 65.5 | 67.5 | 210.4 | 100.00 over 54 partitions |
| f_crc_burst | lost sync word | reason 4 | 65.1 | 67.1 | 195.2 | 100.00 over 34 partitions |
| f_crc_burst | burst across partitions 130 and 131 | reason 1 for 130, reason 8 for 131 | 65.5 | 67.5 | 195.6 | 100.00 over 18 partitions |
| f_clock_stop_pins | 8 us stop | reason 5 | 62.3 | 63.7 | 206.7 | 100.00 over 15 partitions |

About 63 us of each recovery is the alignment, and the rest is the fill of the next full
partition and its merge and datagram. We have not traced why the first result comes up to 16 us
sooner after some events than after others.

Some lines from `build/linkfail/run4/summary.txt`:

```
lane 3: RECORDS 610260, PARTITIONS 148, DROPS 2, CRC_ERRORS +0, FRAMING_LOSSES +0, TRAININGS +2, CLOCK_LOSSES +2, RESULTS 7204, DATAGRAMS 151; 12 polls saw it training
lane 3: event 2, clock stop, at 6509.93 us, clock stopped 999.91 us
lane 3: event 2, from the clock's return: lane active after 63.0 us, hello after 64.7 us, first good result after 207.5 us (partition 29202)
lane 1: RECORDS 610432, PARTITIONS 148, DROPS 2, CRC_ERRORS +0, FRAMING_LOSSES +2, TRAININGS +2, CLOCK_LOSSES +1, RESULTS 7078, DATAGRAMS 153; 3 polls saw it training
lane 2: RECORDS 605568, PARTITIONS 146, DROPS 4, CRC_ERRORS +4, FRAMING_LOSSES +1, TRAININGS +3, CLOCK_LOSSES +0, RESULTS 7013, DATAGRAMS 151; 3 polls saw it training
lane 2: 3 events (0 clock stops, 0 reboots, 6 CRC-bad blocks), 146 good partitions, 4 numbers dropped
```

In `f_crc_burst` the sender got six of its eleven CRC-bad blocks out before it saw the training
request, and the framer counted four of them. Each event cost exactly one training.

## Failed runs on the way

The design passed every attempt. Three runs failed on the testbench and were fixed there.

The first `f_sender_reboot` planted the second reboot's clock stop in the model's stream, which
puts it inside block 32, before the reboot. The sender trained once for the stop and again for
the reboot that followed its hello, so the lane showed three events where two were planted. We
now plant only the reboot and let the testbench stop the clock after it.

With that stop 64 words (0.5 us) after the reboot, the card dropped partition 27186 with reason
5, where the model expects 4:

```
scoreboard: lane 1: report type 2 seq 27186/27186 status 5, expected descriptor 20046a326a320000
```

The framing event waited in the record FIFO behind block 32, and the clock loss emptied the FIFO
before the lane had read it. That is the specified behaviour, since a block can take about 1.1 us
to leave the FIFO after its CRC word. The testbench now sends 250 training words (2 us) before
the stop, so the lane reads the framing event first, as in the model.

The first `f_crc_burst` measured the rate after the third event from partition 131, which was sent
into the burst and dropped, so the window held the whole training:

| Figure | First attempt | Now |
|---|---|---|
| f_sender_reboot, events on lane 1 | 3 (stop planted in the stream) | 2 |
| f_sender_reboot, reason for partition 27186 | 5 (stop 0.5 us after the reboot) | 4 (stop 2 us after) |
| f_crc_burst, rate after event 3 | 94.87 % (window from partition 131) | 100.00 % (window from the hello) |

The window now starts at the first partition after the hello that ends the event.

## Checks seen to fail

With `+EVENTS=3 +RECOVERY_US=150` on the `f_clock_stop` case the run failed as it should:

```
miss lane 3: first good result 207.7 us after event 1, bound 150.0 us
miss lane 3: first good result 207.5 us after event 2, bound 150.0 us
miss lane 3: 2 link events, the case plants 3
```

We then planted two faults in a copy of the fde95a3 `rtl/` (`build/linkfail/plant`), never in the
repository. In `card_core` the link-domain reset of lane 2 also took lane 3's clock presence, so a
clock stop on lane 3 reset lane 2's link. In `lane_ctrl` the CLOCK_LOSSES increment was tied to
zero. The `f_clock_stop` case on that build failed with 273 errors, among them:

```
scoreboard: lane 2: unexpected report type 2, seq 983 to 983, status 4
miss lane 2 counter 0a moved from 0 to 1 at 2831.0 us
miss lane 2 LANE_STATUS 00202b04 at 2831.0 us
miss lane 2 DROPS 1, 0 numbers reported dropped
miss lane 2 RECORDS 165836, 166080 records sent
miss lane 3 CLOCK_LOSSES +0 for 2 clock stops
scoreboard: lane 2: 110 of 150 result datagrams missing
```

Lane 2 dropped its partition in flight when lane 3's clock stopped and then stayed in training
for the rest of the run. Its rate check did not fire, because a sender's rate is taken up to its
last final block, so the scoreboard and the register checks are what caught the stall.

The rate window was seen to fail on the first `f_crc_burst` above, and the bring-up, rate,
credit and latency checks are those of `f_rate`, which `fullrun.md` records failing on planted
faults.

## Not checked

- Clock stops at the pins longer than 8 us, and more than 20 partitions a lane there. The pin run
  took 222 s for 1.56 ms.
- A clock stop in the 1.1 us after a final block's CRC word, and a stop during training.
- Two lanes failing at once.
- Latency at the pins, since `tb_pins` does not time the datagrams.
- Register requests of 64 operations before every results frame, the specification's worst case.
  Our polls add about 4 us of port time every 100 us.
- Other seeds, and Icarus.
