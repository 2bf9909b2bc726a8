-- One ring pair: doorbells, context read-modify-writes, fetch, in-order completion,
-- write-back, B response and notification.
-- ATOMIC_CONTEXT_WRITE false models software rewriting a whole context word it read earlier.
-- The flag is written once, so that a stuck state shows as a deadlock.
-- NOTIFY_AFTER_WRITEBACK_B false models a notification sent after the payload B alone.

const
  SLOTS: 2;
  INDEX_MOD: 4;
  ATOMIC_CONTEXT_WRITE: true;
  NOTIFY_AFTER_WRITEBACK_B: true;

type
  index_t: 0..INDEX_MOD-1;
  slot_t: 0..SLOTS-1;
  stage_t: enum { FREE, POSTED, FETCHED, MOVED, WB_SENT, WB_LANDED, WB_ACKED };

var
  tx_head: index_t;
  tx_tail: index_t;
  flag: boolean;
  posted: index_t;
  stage: array[slot_t] of stage_t;
  done_bit: array[slot_t] of boolean;
  completed: index_t;
  notified: index_t;
  pending_notify: boolean;
  software_copy_valid: boolean;
  software_head: index_t;
  software_tail: index_t;

function distance(a: index_t; b: index_t): index_t;
begin
  return (a + INDEX_MOD - b) % INDEX_MOD;
end;

startstate
begin
  tx_head := 0;
  tx_tail := 0;
  flag := false;
  posted := 0;
  completed := 0;
  notified := 0;
  pending_notify := false;
  software_copy_valid := false;
  software_head := 0;
  software_tail := 0;
  for s: slot_t do
    stage[s] := FREE;
    done_bit[s] := false;
  endfor;
end;

-- SOFTWARE
rule "post descriptor and ring doorbell"
  distance(posted, completed) < SLOTS & stage[posted % SLOTS] = FREE
==>
begin
  stage[posted % SLOTS] := POSTED;
  done_bit[posted % SLOTS] := false;
  posted := (posted + 1) % INDEX_MOD;
  tx_tail := posted;
end;

rule "masked flag write, atomic"
  ATOMIC_CONTEXT_WRITE & !flag
==>
begin
  flag := !flag;
end;

rule "software reads context word"
  !ATOMIC_CONTEXT_WRITE & !software_copy_valid & !flag
==>
begin
  software_head := tx_head;
  software_tail := tx_tail;
  software_copy_valid := true;
end;

rule "software writes back the whole word"
  !ATOMIC_CONTEXT_WRITE & software_copy_valid
==>
begin
  tx_head := software_head;
  tx_tail := software_tail;
  flag := !flag;
  software_copy_valid := false;
end;

-- ENGINE
rule "turn fetches one descriptor"
  tx_head != tx_tail
==>
var s: slot_t;
begin
  s := tx_head % SLOTS;
  assert stage[s] = POSTED "descriptor fetched twice or before it was posted";
  stage[s] := FETCHED;
  tx_head := (tx_head + 1) % INDEX_MOD;
end;

rule "payload moved and acknowledged"
  stage[completed % SLOTS] = FETCHED
==>
begin
  stage[completed % SLOTS] := MOVED;
  if !NOTIFY_AFTER_WRITEBACK_B then
    pending_notify := true;
  endif;
end;

rule "write-back issued"
  stage[completed % SLOTS] = MOVED
==>
begin
  stage[completed % SLOTS] := WB_SENT;
end;

rule "write-back lands in memory"
  stage[completed % SLOTS] = WB_SENT
==>
begin
  stage[completed % SLOTS] := WB_LANDED;
  done_bit[completed % SLOTS] := true;
end;

rule "write-back B returns"
  stage[completed % SLOTS] = WB_LANDED & !pending_notify
==>
begin
  stage[completed % SLOTS] := WB_ACKED;
  if NOTIFY_AFTER_WRITEBACK_B then
    pending_notify := true;
  endif;
end;

rule "notification received, consumer reads the descriptor"
  pending_notify
==>
begin
  assert done_bit[notified % SLOTS] "notification before its completion was visible";
  pending_notify := false;
  notified := (notified + 1) % INDEX_MOD;
end;

rule "consumer frees the slot"
  stage[completed % SLOTS] = WB_ACKED & notified = (completed + 1) % INDEX_MOD
==>
begin
  stage[completed % SLOTS] := FREE;
  completed := (completed + 1) % INDEX_MOD;
end;

invariant "engine head never passes the tail"
  distance(tx_tail, tx_head) <= distance(tx_tail, completed);
