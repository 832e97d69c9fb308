-- Lane bank and credit pipeline, one rule firing per core clock edge

const
  SEQS: 3;             -- partitions the sender gives out
  FAULTS: 2;           -- CRC-bad blocks, clock losses and forced trainings
  EPOCHS: 4;
  FIFO_DEPTH: 3;       -- committed entries; a block here is a header and at most one record
  QUEUE_DEPTH: 3;      -- descriptors the result framer holds
  LOST_LIMIT: 3;       -- clocks of aligned low before an active lane retrains
  REQUEST_HOLD: 6;     -- clocks the training request stays high before it may fall
  MAX_COUNT: SEQS + 2;
  NO_EPOCH: EPOCHS;

  -- Set by make model-broken, one at a time. BROKEN counts the free banks
  -- at a new epoch without the bank that the same clock's final datagram
  -- frees. BROKEN_RELEASE lets a release of the epoch's first clock reach
  -- the pending credits, although the epoch count already holds its bank.
  -- BROKEN_GRANT brings back the earlier grant rule, which added only the
  -- clock's final datagram and taken report to the unsent count and so
  -- missed a full fragment closed in the clock of the grant.
  -- BROKEN_STAGE leaves !staged_valid out of the grant, and no property
  -- catches it. A staged report is pushed no earlier than the next clock,
  -- when event_valid already holds the grant back, so a grant beside a
  -- staged report never shares a clock with its push. The term is only
  -- conservative, and the Makefile lists this switch under HOLDS.
  BROKEN: false;
  BROKEN_RELEASE: false;
  BROKEN_GRANT: false;
  BROKEN_STAGE: false;

type
  seq_t: 0 .. SEQS;
  count_t: 0 .. MAX_COUNT;
  epoch_t: 0 .. EPOCHS;
  bank_t: 0 .. 1;

  entry_kind: enum { E_RECORD, E_HEADER, E_HELLO, E_CRC_BAD, E_ALIGNED };
  entry_t: record
    kind: entry_kind;
    seq: seq_t;
    first: boolean;          -- restart in a hello
    last: boolean;
    index: 0 .. 1;
    records: 0 .. 1;
    age: 0 .. 1;             -- the pointer has crossed into the core
  end;

  lane_state: enum { L_TRAINING, L_ACTIVE };
  bank_state: enum { B_FREE, B_FILLING, B_FULL, B_MERGING };
  partition_state: enum { P_NONE, P_ACTIVE, P_SKIPPING };
  former_state: enum { F_IDLE, F_FILL, F_FLUSH };
  sender_mode: enum { S_TRAINING, S_RUNNING };

var
  faults: 0 .. FAULTS;

  -- sender
  s_mode: sender_mode;
  s_last_epoch: epoch_t;
  s_next: seq_t;
  s_k: count_t;
  s_open: boolean;
  s_view_state: lane_state;
  s_view_epoch: epoch_t;
  s_view_count: count_t;

  -- link domain and record FIFO memory
  link_clock: boolean;
  aligned: boolean;
  request_seen: boolean;
  fifo: array [0 .. FIFO_DEPTH - 1] of entry_t;
  fifo_count: 0 .. FIFO_DEPTH;

  -- record FIFO read side, as in record_fifo.v
  ram_valid: boolean;
  ram_entry: entry_t;
  out_valid: boolean;
  out_entry: entry_t;
  out_spare_valid: boolean;
  out_spare: entry_t;

  -- synchronizers into the core
  aligned_meta: boolean;
  aligned_late: boolean;
  aligned_sync: boolean;
  present: boolean;

  -- lane_ctrl input stage
  entry_valid: boolean;
  entry: entry_t;
  spare_valid: boolean;
  spare: entry_t;

  -- lane_ctrl registers
  state: lane_state;
  request: boolean;
  request_clocks: 0 .. REQUEST_HOLD;
  force: boolean;
  lost_clocks: 0 .. LOST_LIMIT;
  epoch: 0 .. EPOCHS - 1;
  count: count_t;
  pending: 0 .. 2;
  released: 0 .. 2;
  released_skipped: 0 .. 2;
  hello: boolean;
  base: seq_t;
  expected: seq_t;
  bank: array [bank_t] of bank_state;
  part: partition_state;
  part_seq: seq_t;
  part_bank: bank_t;
  part_index: 0 .. 1;
  block_left: 0 .. 1;
  block_final: boolean;
  empty_due: boolean;
  staged_valid: boolean;
  event_valid: boolean;
  former_start: boolean;
  former_start_bank: bank_t;
  former_abort: boolean;
  full_waiting: boolean;
  full_bank: bank_t;
  merge_start: boolean;
  merge_bank: bank_t;
  merge_running: boolean;

  -- partitions opened in this epoch, for the credit invariant only
  started: count_t;

  -- run former, as in run_former.v
  f_state: former_state;
  f_bank: bank_t;
  f_pending: boolean;
  f_pending_bank: bank_t;

  -- merge tree and result framer
  t_busy: boolean;
  t_fragment: boolean;
  final_due: boolean;
  queue_count: 0 .. QUEUE_DEPTH;

-- helpers

procedure fifo_push(kind: entry_kind; seq: seq_t; first: boolean; last: boolean;
                    index: 0 .. 1; records: 0 .. 1);
begin
  assert fifo_count < FIFO_DEPTH "record FIFO overflow";
  undefine fifo[fifo_count];
  fifo[fifo_count].kind := kind;
  if kind = E_HEADER | kind = E_HELLO then
    fifo[fifo_count].seq := seq;
    fifo[fifo_count].first := first;
  end;
  if kind = E_HEADER then
    fifo[fifo_count].last := last;
    fifo[fifo_count].index := index;
    fifo[fifo_count].records := records;
  end;
  fifo[fifo_count].age := 0;
  fifo_count := fifo_count + 1;
end;

procedure fifo_pop();
begin
  for i: 0 .. FIFO_DEPTH - 2 do
    fifo[i] := fifo[i + 1];
  end;
  undefine fifo[FIFO_DEPTH - 1];
  fifo_count := fifo_count - 1;
end;

function free_banks(): count_t;
var n: count_t;
begin
  n := 0;
  for b: bank_t do
    if bank[b] = B_FREE then n := n + 1; end;
  end;
  return n;
end;

-- Fault 0 is none, 1 a CRC-bad block.
procedure send_block(seq: seq_t; first: boolean; last: boolean; index: 0 .. 1;
                     records: 0 .. 1; fault: 0 .. 1);
begin
  if fault = 1 then
    faults := faults + 1;
  end;
  if aligned & link_clock then
    if fault = 1 then
      fifo_push(E_CRC_BAD, 0, false, false, 0, 0);
    else
      fifo_push(E_HEADER, seq, first, last, index, records);
      if records = 1 then
        fifo_push(E_RECORD, 0, false, false, 0, 0);
      end;
    end;
  end;
end;

startstate
begin
  faults := 0;
  s_mode := S_TRAINING;
  s_last_epoch := NO_EPOCH;
  s_next := 0;
  s_k := 0;
  s_open := false;
  s_view_state := L_TRAINING;
  s_view_epoch := NO_EPOCH;
  s_view_count := 0;
  link_clock := true;
  aligned := false;
  request_seen := false;
  undefine fifo;
  fifo_count := 0;
  ram_valid := false;
  undefine ram_entry;
  out_valid := false;
  undefine out_entry;
  out_spare_valid := false;
  undefine out_spare;
  aligned_meta := false;
  aligned_late := false;
  aligned_sync := false;
  present := true;
  entry_valid := false;
  undefine entry;
  spare_valid := false;
  undefine spare;
  state := L_TRAINING;
  request := true;
  request_clocks := 0;
  force := false;
  lost_clocks := 0;
  epoch := 0;
  count := 0;
  pending := 0;
  released := 0;
  released_skipped := 0;
  hello := false;
  undefine base;
  expected := 0;
  for b: bank_t do bank[b] := B_FREE; end;
  part := P_NONE;
  undefine part_seq;
  undefine part_bank;
  undefine part_index;
  undefine block_left;
  undefine block_final;
  empty_due := false;
  staged_valid := false;
  event_valid := false;
  former_start := false;
  undefine former_start_bank;
  former_abort := false;
  full_waiting := false;
  undefine full_bank;
  merge_start := false;
  undefine merge_bank;
  merge_running := false;
  started := 0;
  f_state := F_IDLE;
  undefine f_bank;
  f_pending := false;
  undefine f_pending_bank;
  t_busy := false;
  t_fragment := false;
  final_due := false;
  queue_count := 0;
end;

-- sender, at message level as in link_protocol.m

rule "sender reads the status word"
  s_view_state != state | s_view_epoch != epoch | s_view_count != count
==>
begin
  s_view_state := state;
  s_view_epoch := epoch;
  s_view_count := count;
  if state = L_TRAINING then
    s_mode := S_TRAINING;
    s_k := 0;
    s_open := false;
  end;
end;

rule "sender sends its hello"
  s_mode = S_TRAINING & s_view_state = L_ACTIVE & s_view_epoch != s_last_epoch &
  fifo_count < FIFO_DEPTH
==>
begin
  s_last_epoch := s_view_epoch;
  s_mode := S_RUNNING;
  s_k := 0;
  if aligned & link_clock then
    fifo_push(E_HELLO, s_next, false, false, 0, 0);
  end;
end;

ruleset fault: 0 .. 1 do
  ruleset records: 0 .. 1 do

    rule "sender sends a one-block partition"
      s_mode = S_RUNNING & !s_open & s_next < SEQS & s_view_state = L_ACTIVE &
      s_view_epoch = s_last_epoch & s_view_count >= s_k + 2 &
      fifo_count <= FIFO_DEPTH - 2 & (fault = 0 | faults < FAULTS)
    ==>
    begin
      send_block(s_next, true, true, 0, records, fault);
      s_next := s_next + 1;
      s_k := s_k + 1;
    end;

    rule "sender ends a two-block partition"
      s_mode = S_RUNNING & s_open & s_view_state = L_ACTIVE &
      s_view_epoch = s_last_epoch & s_view_count >= s_k + 1 &
      fifo_count <= FIFO_DEPTH - 2 & (fault = 0 | faults < FAULTS)
    ==>
    begin
      send_block(s_next - 1, false, true, 1, records, fault);
      s_open := false;
    end;

  end;

  rule "sender starts a two-block partition"
    s_mode = S_RUNNING & !s_open & s_next < SEQS & s_view_state = L_ACTIVE &
    s_view_epoch = s_last_epoch & s_view_count >= s_k + 1 &
    fifo_count <= FIFO_DEPTH - 2 & (fault = 0 | faults < FAULTS)
  ==>
  begin
    send_block(s_next, true, false, 0, 1, fault);
    s_next := s_next + 1;
    s_k := s_k + 1;
    s_open := true;
  end;
end;

-- link domain

rule "link sees the training request rise"
  request & !request_seen & link_clock & present
==>
begin
  request_seen := true;
  aligned := false;
end;

rule "link sees the training request fall"
  !request & request_seen
==>
begin
  request_seen := false;
end;

-- Alignment takes over 53 us, so the lane, which discards one entry a
-- clock while it trains, has long emptied the record FIFO of the last
-- session by then. We let the link align only on an empty path.
rule "link aligns"
  !request & !request_seen & !aligned & link_clock & present &
  s_mode = S_TRAINING & s_view_state = L_TRAINING & s_view_epoch != NO_EPOCH &
  fifo_count = 0 & !ram_valid & !out_valid & !entry_valid
==>
begin
  aligned := true;
  fifo_push(E_ALIGNED, 0, false, false, 0, 0);
end;

rule "forwarded clock stops"
  link_clock & faults < FAULTS
==>
begin
  faults := faults + 1;
  link_clock := false;
  aligned := false;
end;

rule "forwarded clock returns"
  !link_clock & !present
==>
begin
  link_clock := true;
end;

rule "force training from the register"
  !force & faults < FAULTS
==>
begin
  faults := faults + 1;
  force := true;
end;

-- core clock edge
--
-- The bits of choice pick what the environment does in this clock: 0 the
-- former raises part_done, 1 the merge tree sends its end beat, 2 the
-- framer queues the final datagram, 3 the framer queues a full datagram,
-- 4 the gatherer finishes one, 5 the aligned synchronizer resolves, 6 the
-- clock monitor changes its mind. With result_offered the fold shows a
-- result or its end beat (res_valid) while a merge runs. The framer queues
-- a results datagram only from an offered beat, but it need not take one.

ruleset choice: 0 .. 127 do
ruleset result_offered: boolean do
rule "core clock"
  -- choices that cannot happen in this state would repeat the all-zero one
  !(choice % 2 = 1 & f_state != F_FLUSH) &
  !(choice / 2 % 2 = 1 & !t_busy) &
  !(choice / 4 % 2 = 1 & !(final_due & queue_count < QUEUE_DEPTH)) &
  !(choice / 8 % 2 = 1 & !(t_busy & !t_fragment & queue_count < QUEUE_DEPTH)) &
  !(choice / 4 % 2 = 1 & choice / 8 % 2 = 1) &
  !(choice / 16 % 2 = 1 & queue_count = 0) &
  !(choice / 32 % 2 = 1 & (aligned_meta = aligned | aligned_late)) &
  !(choice / 64 % 2 = 1 & present = link_clock) &
  !(result_offered & !(t_busy | final_due)) &
  !((choice / 4 % 2 = 1 | choice / 8 % 2 = 1) & !result_offered)
==>
var
  bit: array [0 .. 6] of boolean;
  c: 0 .. 127;
  part_done: boolean;
  merge_reported: boolean;
  fragment_closed: boolean;
  datagram_done: boolean;

  active: boolean;
  train_cause: boolean;
  report_free: boolean;
  in_ready: boolean;
  take: boolean;
  beat: boolean;
  former_last: boolean;
  train: boolean;
  drop: boolean;
  skip_rest: boolean;
  open_partition: boolean;
  next_block: boolean;
  new_epoch: boolean;
  take_hello: boolean;
  report: boolean;
  skipped: 0 .. SEQS;
  k: count_t;
  free_bank: bank_t;

  merge_fire: boolean;
  tree_start: boolean;
  event_taken: boolean;
  pushed: 0 .. 3;
  pending_sum: 0 .. 6;
  grant: boolean;
  free_next: 0 .. 3;

  discard: boolean;
  restart: boolean;
  flush_end: boolean;
  want_start: boolean;
  begin_fill: boolean;
  ending: boolean;

  fifo_valid: boolean;
  fifo_ready: boolean;
  read_pop: boolean;
  held: 0 .. 3;
  fetch: boolean;
  out_free: boolean;
  entry_free: boolean;
  fetched: entry_t;
  next_queue: 0 .. QUEUE_DEPTH + 3;
begin
  c := choice;
  for i: 0 .. 6 do
    bit[i] := c % 2 = 1;
    c := c / 2;
  end;
  part_done := bit[0];
  merge_reported := bit[2];
  fragment_closed := bit[3];
  datagram_done := bit[4];

  -- decisions, all from the registers of this clock

  active := state = L_ACTIVE;
  -- lane_ctrl keeps this compare in lost_full, set with the count's last step
  train_cause := !present | force | (active & lost_clocks = LOST_LIMIT);
  report_free := !event_valid & !staged_valid;
  in_ready := f_state = F_FILL & !former_start & !former_abort;
  if bank[0] = B_FREE then free_bank := 0; else free_bank := 1; end;

  take := false;
  beat := false;
  former_last := false;
  train := false;
  drop := false;
  skip_rest := false;
  open_partition := false;
  next_block := false;
  new_epoch := false;
  take_hello := false;
  report := false;
  skipped := 0;
  undefine k;

  if train_cause & (active | part != P_NONE) then
    -- the drop may need the report slot
    train := report_free;
    drop := report_free & part = P_ACTIVE;

  elsif force then
    train := true;

  elsif !active then
    take := entry_valid;
    new_epoch := entry_valid & entry.kind = E_ALIGNED & !request & !train_cause;

  elsif empty_due then
    former_last := true;
    beat := in_ready;

  elsif entry_valid & entry.kind = E_RECORD then
    if part = P_ACTIVE then
      former_last := block_final & block_left = 1;
      beat := in_ready;
      take := in_ready;
    else
      take := true;
    end;

  elsif entry_valid & report_free then
    take := true;
    switch entry.kind
    case E_CRC_BAD:
      if part = P_ACTIVE then
        drop := true;
        skip_rest := true;
      else
        train := true;
      end;
    case E_ALIGNED:
      train := true;
      drop := part = P_ACTIVE;
    case E_HELLO:
      assert !hello "second hello in one epoch";
      take_hello := true;
      report := entry.seq > expected;
    case E_HEADER:
      assert hello "data block before the hello";
      k := entry.seq - base;
      if entry.first then
        assert part != P_ACTIVE "first block while a partition is in progress";
        assert entry.seq >= expected "first block behind the expected number";
        assert count >= k + 1 "partition without credit";
        assert !entry.last | count >= k + 2 "final block without the next credit";
        if entry.seq > expected then
          report := true;
          skipped := entry.seq - expected;
        end;
        open_partition := true;
      elsif part = P_ACTIVE & entry.seq = part_seq then
        assert count >= k + 2 "final block without the next credit";
        assert entry.index = part_index + 1 "block index gap from an honest sender";
        next_block := true;
      elsif part = P_SKIPPING & entry.seq = part_seq then
        skip_rest := !entry.last;
      else
        error "block of a partition whose first block was not seen";
      end;
    else
      error "record taken as a header";
    end;
  end;
  if drop then
    report := true;
  end;
  if open_partition then
    assert bank[free_bank] = B_FREE "credit granted without a free bank";
  end;

  -- merge start once the flush is done and the last merge reported
  tree_start := merge_start;
  merge_fire := full_waiting & !t_busy & !merge_start & !merge_running;
  assert !full_waiting | merge_fire "merge waits for the tree";
  assert !(merge_start & t_busy) "merge start while the tree is busy";

  -- credits from the releases of the last clock
  event_taken := event_valid & queue_count < QUEUE_DEPTH & !merge_reported & !fragment_closed;
  pushed := (merge_reported ? 1 : 0) + (fragment_closed ? 1 : 0) + (event_taken ? 1 : 0);
  pending_sum := pending + released + released_skipped;
  assert pending_sum <= 2 "pending credits beyond two banks";

  -- queue_count stands for the framer's registered unsent_datagrams, which
  -- does not show a push of this clock yet. With one datagram unsent we
  -- therefore grant only while neither the fold nor the report slot offers,
  -- and lane_ctrl also waits for a staged report.
  if BROKEN_GRANT then
    grant := pending_sum != 0 &
             queue_count + (merge_reported ? 1 : 0) + (event_taken ? 1 : 0) <= 1;
  elsif BROKEN_STAGE then
    grant := pending_sum != 0 &
             (queue_count = 0 | (queue_count = 1 & !result_offered & !event_valid));
  else
    grant := pending_sum != 0 &
             (queue_count = 0 |
              (queue_count = 1 & !result_offered & !event_valid & !staged_valid));
  end;
  assert !grant | queue_count + pushed <= 1 "credit granted with two datagrams unsent";
  free_next := free_banks() + (merge_reported ? 1 : 0);
  if BROKEN & merge_reported then
    free_next := free_next - 1;
  end;

  -- run former, same next-state rules as run_former.v
  discard := f_state = F_FILL & (former_start | former_abort);
  restart := discard & !former_start;
  flush_end := f_state = F_FLUSH & part_done;
  want_start := former_start | (f_pending & !former_abort);
  begin_fill := ((f_state = F_IDLE | f_state = F_FILL) & former_start) | (flush_end & want_start);
  ending := beat & former_last;

  -- record FIFO read side and the lane's entry and spare
  fifo_valid := out_valid;
  fifo_ready := !spare_valid;
  read_pop := out_valid & fifo_ready;
  held := (out_valid ? 1 : 0) + (out_spare_valid ? 1 : 0) + (ram_valid ? 1 : 0) - (read_pop ? 1 : 0);
  fetch := fifo_count > 0 & held <= 1;
  if fetch then fetch := fifo[0].age = 1; end;
  out_free := !out_valid | fifo_ready;
  entry_free := !entry_valid | take;

  -- next bank table

  if merge_reported then
    assert bank[merge_bank] = B_MERGING "final datagram for a bank that is not merging";
    bank[merge_bank] := B_FREE;
  end;
  if drop then
    bank[part_bank] := B_FREE;
  end;
  if open_partition then
    bank[free_bank] := B_FILLING;
  end;
  if ending then
    bank[part_bank] := B_FULL;
  end;
  if merge_start then
    assert bank[merge_bank] = B_FULL "merge of a bank that is not full";
    bank[merge_bank] := B_MERGING;
  end;

  -- credits and epoch
  if new_epoch then
    count := free_next;
    pending := 0;
  elsif grant then
    count := count + 1;
    pending := pending_sum - 1;
  else
    pending := pending_sum;
  end;
  if new_epoch & !BROKEN_RELEASE then
    released := 0;
    released_skipped := 0;
  else
    released := (merge_reported ? 1 : 0) + (drop ? 1 : 0);
    assert skipped <= 2 "more numbers skipped than banks";
    released_skipped := skipped;
  end;

  -- training request, held until the link has restarted
  if train | !present then
    request := true;
    request_clocks := 0;
  elsif request then
    if request_clocks < REQUEST_HOLD then
      request_clocks := request_clocks + 1;
    elsif request_seen & !aligned_sync then
      request := false;
    end;
  end;
  if train then
    force := false;
  end;

  if !active | aligned_sync | train then
    lost_clocks := 0;
  elsif lost_clocks < LOST_LIMIT then
    lost_clocks := lost_clocks + 1;
  end;

  -- lane state and numbers
  if train then
    state := L_TRAINING;
    hello := false;
    undefine base;
  end;
  if new_epoch then
    state := L_ACTIVE;
    epoch := (epoch + 1) % EPOCHS;
    hello := false;
    started := 0;
  end;
  if take_hello then
    hello := true;
    base := entry.seq;
    expected := entry.seq;
  end;
  if open_partition then
    expected := entry.seq + 1;
    started := k + 1;
  end;

  -- flush, then the merge
  if merge_fire then
    merge_bank := full_bank;
    merge_running := true;
    full_waiting := false;
    undefine full_bank;
  elsif merge_reported then
    merge_running := false;
  end;
  if ending then
    full_bank := part_bank;
  end;
  if part_done then
    full_waiting := true;
  end;
  merge_start := merge_fire;

  -- partition in progress
  if train then
    part := P_NONE;
    empty_due := false;
  elsif open_partition then
    part := P_ACTIVE;
    part_seq := entry.seq;
    part_bank := free_bank;
    part_index := 0;
    block_left := entry.records;
    block_final := entry.last;
    empty_due := entry.last & entry.records = 0;
  elsif next_block then
    part_index := entry.index;
    block_left := entry.records;
    block_final := entry.last;
    empty_due := entry.last & entry.records = 0;
  elsif drop then
    if skip_rest then part := P_SKIPPING; else part := P_NONE; end;
  elsif take & entry.kind = E_HEADER & part = P_SKIPPING then
    if skip_rest then part := P_SKIPPING; else part := P_NONE; end;
  elsif beat then
    if !empty_due then
      block_left := block_left - 1;
    end;
    if ending then
      part := P_NONE;
      empty_due := false;
    end;
  end;
  if part = P_NONE then
    undefine part_seq;
  end;
  if part != P_ACTIVE then
    undefine part_bank;
    undefine part_index;
    undefine block_left;
    undefine block_final;
  end;

  -- run former
  if begin_fill then
    assert f_state != F_FILL "start while the former fills";
    f_state := F_FILL;
    if former_start then f_bank := former_start_bank; else f_bank := f_pending_bank; end;
    f_pending := false;
    undefine f_pending_bank;
  elsif restart then
    f_state := F_IDLE;
    undefine f_bank;
  elsif ending then
    f_state := F_FLUSH;
  elsif flush_end then
    f_state := F_IDLE;
    undefine f_bank;
    f_pending := false;
  elsif f_state = F_FLUSH then
    f_pending := want_start;
    if former_start then f_pending_bank := former_start_bank; end;
    if !want_start then undefine f_pending_bank; end;
  end;

  -- start and abort reach the former a clock later
  former_start := open_partition;
  former_abort := drop;
  if open_partition then
    former_start_bank := free_bank;
  else
    undefine former_start_bank;
  end;

  -- merge tree and framer
  next_queue := queue_count;
  if tree_start then
    t_busy := true;
    t_fragment := false;
  elsif bit[1] then
    t_busy := false;
    final_due := true;
  end;
  if merge_reported then
    final_due := false;
    undefine merge_bank;
    next_queue := next_queue + 1;
  end;
  if fragment_closed then
    t_fragment := true;
    next_queue := next_queue + 1;
  end;
  assert !(staged_valid & event_valid) "staged report meets a full slot";
  assert !(report & (staged_valid | event_valid)) "two reports in one slot";
  if event_taken then
    event_valid := false;
    next_queue := next_queue + 1;
  end;
  if datagram_done then
    next_queue := next_queue - 1;
  end;

  -- report stage, then the slot a clock later
  if staged_valid then
    event_valid := true;
  end;
  staged_valid := report;
  assert next_queue <= QUEUE_DEPTH "descriptor queue overflow";
  queue_count := next_queue;

  -- lane input stage
  if entry_free then
    entry_valid := spare_valid | fifo_valid;
    if spare_valid then
      entry := spare;
    elsif fifo_valid then
      entry := out_entry;
    else
      undefine entry;
    end;
    spare_valid := false;
    undefine spare;
  elsif fifo_valid & !spare_valid then
    spare_valid := true;
    spare := out_entry;
  end;

  -- record FIFO read side
  if fetch then
    fetched := fifo[0];
    undefine fetched.age;
    fifo_pop();
  else
    undefine fetched;
  end;
  if out_free then
    out_valid := out_spare_valid | ram_valid;
    if out_spare_valid then
      out_entry := out_spare;
    elsif ram_valid then
      out_entry := ram_entry;
    else
      undefine out_entry;
    end;
    out_spare_valid := out_spare_valid & ram_valid;
    if out_spare_valid then
      out_spare := ram_entry;
    else
      undefine out_spare;
    end;
  elsif ram_valid then
    assert !out_spare_valid "record FIFO read side holds four entries";
    out_spare_valid := true;
    out_spare := ram_entry;
  end;
  ram_valid := fetch;
  ram_entry := fetched;

  -- pointer crossing
  for i: 0 .. FIFO_DEPTH - 1 do
    if i < fifo_count then
      fifo[i].age := 1;
    end;
  end;

  -- synchronizers and the clock monitor
  -- a change reaches the second flop two or three edges later
  aligned_sync := aligned_meta;
  if bit[5] | aligned_late then
    aligned_meta := aligned;
    aligned_late := false;
  else
    aligned_late := aligned_meta != aligned;
  end;

  -- A stopped clock holds the link domain in reset, which empties the
  -- record FIFO on both sides and clears the link's memory of a request.
  -- The lane's own entry and spare are kept.
  if bit[6] then
    present := link_clock;
    if !present then
      undefine fifo;
      fifo_count := 0;
      ram_valid := false;
      undefine ram_entry;
      out_valid := false;
      undefine out_entry;
      out_spare_valid := false;
      undefine out_spare;
      request_seen := false;
    end;
  end;
end;
end;
end;

-- properties

invariant "former writes only its own filling or flushing bank"
  (f_state = F_FILL & !former_start & !former_abort -> bank[f_bank] = B_FILLING) &
  (f_state = F_FLUSH -> bank[f_bank] = B_FULL);

invariant "merge tree reads only the merging bank"
  (t_busy | final_due -> bank[merge_bank] = B_MERGING) &
  (merge_running & !merge_start -> bank[merge_bank] = B_MERGING) &
  (merge_start -> bank[merge_bank] = B_FULL);

invariant "credits match free banks"
  state = L_ACTIVE ->
    count + pending + released + released_skipped = started + free_banks();

invariant "sender never runs ahead of the credits"
  s_mode = S_RUNNING & state = L_ACTIVE & s_last_epoch = epoch &
  s_view_epoch = epoch -> s_k <= count;

liveness "every partition leaves the lane"
  s_next = SEQS & !s_open & part != P_ACTIVE & !t_busy & !final_due &
  bank[0] = B_FREE & bank[1] = B_FREE;
