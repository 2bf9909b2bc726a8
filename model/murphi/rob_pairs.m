-- Reorder-buffer records stored two to a macro word without a write mask.
-- PAIR_AT_ODD selects the rule of the plan (write a word at its odd allocation);
-- false gives the first plan's rule (write the whole word at every allocation).

const
  DEPTH: 4;
  IDS: 6;
  PAIR_AT_ODD: true;

type
  entry_t: 0..DEPTH-1;
  word_t: 0..DEPTH/2-1;
  id_t: 0..IDS-1;
  count_t: 0..DEPTH;

var
  alloc_ptr: entry_t;
  head: entry_t;
  live: count_t;
  next_id: id_t;
  expected: array[entry_t] of id_t;
  even_half: array[word_t] of id_t;
  odd_half: array[word_t] of id_t;
  even_reg: id_t;
  in_macro: array[entry_t] of boolean;   -- the entry's record is in its word

startstate
begin
  alloc_ptr := 0;
  head := 0;
  live := 0;
  next_id := 0;
  even_reg := 0;
  for w: word_t do
    even_half[w] := 0;
    odd_half[w] := 0;
  endfor;
  for e: entry_t do
    expected[e] := 0;
    in_macro[e] := false;
  endfor;
end;

rule "allocate"
  live < DEPTH
==>
var w: word_t;
begin
  w := alloc_ptr / 2;
  expected[alloc_ptr] := next_id;
  if PAIR_AT_ODD then
    if alloc_ptr % 2 = 0 then
      even_reg := next_id;
      in_macro[alloc_ptr] := false;
    else
      even_half[w] := even_reg;
      odd_half[w] := next_id;
      in_macro[alloc_ptr - 1] := true;
      in_macro[alloc_ptr] := true;
    endif;
  else
    -- first plan: the word is written whole, the other half from the register
    if alloc_ptr % 2 = 0 then
      even_half[w] := next_id;
      odd_half[w] := even_reg;
      even_reg := next_id;
      in_macro[alloc_ptr] := true;
    else
      even_half[w] := even_reg;
      odd_half[w] := next_id;
      in_macro[alloc_ptr] := true;
    endif;
  endif;
  next_id := (next_id + 1) % IDS;
  alloc_ptr := (alloc_ptr + 1) % DEPTH;
  live := live + 1;
end;

rule "dispatch head"
  live > 0
==>
var w: word_t;
var stored: id_t;
begin
  w := head / 2;
  if in_macro[head] then
    if head % 2 = 0 then
      stored := even_half[w];
    else
      stored := odd_half[w];
    endif;
  else
    assert head % 2 = 0 "odd entry dispatched before its word was written";
    stored := even_reg;
  endif;
  assert stored = expected[head] "dispatched record is not the one allocated";
  head := (head + 1) % DEPTH;
  live := live - 1;
end;

invariant "allocation never overruns the head"
  live <= DEPTH;
