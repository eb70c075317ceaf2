-- recovery rules of one stream over two lossy, reordering paths

const
  SEQ_MOD: 32;
  WINDOW: 4;
  DEPTH: 4;
  SILENCE: 4;
  RESTART_LOW: 11;
  RESTART_HIGH: 31;

  TAKE_ANY_CLEARS: true;
  TIMEOUT_CLEARS: true;
  OUT_OF_WINDOW_RESTARTS: true;
  RESTART_ANYWHERE: false;

type
  seq_t: 0..SEQ_MOD-1;
  distance_t: 0..DEPTH-1;
  position_t: 1..WINDOW-1;
  path_t: 0..1;
  silence_t: 0..SILENCE;

  frame_t: record
    seq: seq_t;
    passed: boolean;
  end;

var
  expected: seq_t;
  take_any: boolean;
  history: array[position_t] of boolean;
  unseen: silence_t;

  next: seq_t;
  recent: array[distance_t] of frame_t;
  flight: array[path_t] of array[distance_t] of boolean;

function difference(seq: seq_t): -(SEQ_MOD/2)..(SEQ_MOD/2 - 1);
var d: 0..SEQ_MOD-1;
begin
  d := (seq - expected + 1 + 2 * SEQ_MOD) % SEQ_MOD;
  if d >= SEQ_MOD/2 then
    return d - SEQ_MOD;
  end;
  return d;
end;

procedure clear_history();
begin
  for i: position_t do
    history[i] := false;
  end;
end;

procedure shift_history(count: position_t);
begin
  for i := WINDOW-1 to 1 by -1 do
    if i > count then
      history[i] := history[i - count];
    else
      history[i] := false;
    end;
  end;
end;

-- returns true to discard
function receive(seq: seq_t): boolean;
var d: -(SEQ_MOD/2)..(SEQ_MOD/2 - 1);
begin
  d := difference(seq);

  if take_any then
    expected := (seq + 1) % SEQ_MOD;
    if TAKE_ANY_CLEARS then
      clear_history();
    end;
    take_any := false;
    return false;
  end;

  if d = 1 then
    expected := (seq + 1) % SEQ_MOD;
    shift_history(1);
    history[1] := true;
    return false;
  end;

  if d >= 2 & d <= WINDOW-1 then
    expected := (seq + 1) % SEQ_MOD;
    shift_history(d);
    history[d] := true;
    return false;
  end;

  if d = 0 then
    return true;
  end;

  if d <= -1 & d >= -(WINDOW-1) then
    if history[-d] then
      return true;
    end;
    history[-d] := true;
    return false;
  end;

  if d >= WINDOW | d <= -WINDOW then
    if OUT_OF_WINDOW_RESTARTS then
      expected := (seq + 1) % SEQ_MOD;
      clear_history();
    end;
    return false;
  end;

  error "no recovery rule for this frame";
  return false;
end;

procedure retire(distance: distance_t);
begin
  if !flight[0][distance] & !flight[1][distance] then
    undefine recent[distance];
  end;
end;

function in_flight(): boolean;
begin
  for p: path_t do
    for d: distance_t do
      if flight[p][d] then
        return true;
      end;
    end;
  end;
  return false;
end;

startstate "initialized row"
  expected := 0;
  take_any := true;
  clear_history();
  unseen := 0;
  next := 0;
  for d: distance_t do
    undefine recent[d];
    for p: path_t do
      flight[p][d] := false;
    end;
  end;
end;

-- a copy not delivered before DEPTH - 1 newer frames are sent is lost
rule "talker sends a frame on both paths"
  take_any | unseen < SILENCE
==>
begin
  for d := DEPTH-1 to 1 by -1 do
    recent[d] := recent[d-1];
    for p: path_t do
      flight[p][d] := flight[p][d-1];
    end;
  end;
  recent[0].seq := next;
  recent[0].passed := false;
  for p: path_t do
    flight[p][0] := true;
  end;
  next := (next + 1) % SEQ_MOD;
  if !take_any then
    unseen := unseen + 1;
  end;
end;

ruleset p: path_t; d: distance_t do
  rule "path delivers a copy"
    flight[p][d]
  ==>
  begin
    flight[p][d] := false;
    if receive(recent[d].seq) then
      assert recent[d].passed "first copy discarded";
    else
      recent[d].passed := true;
      unseen := 0;
    end;
    retire(d);
  end;

  rule "path loses a copy"
    flight[p][d]
  ==>
  begin
    flight[p][d] := false;
    retire(d);
  end;
end;

rule "stream times out"
  !take_any
==>
begin
  take_any := true;
  if TIMEOUT_CLEARS then
    clear_history();
  end;
  unseen := 0;
end;

-- a restart either waits for the timeout with nothing in flight, or starts far from the last number sent
rule "talker restarts its numbering"
  next != 0 & (RESTART_ANYWHERE | (take_any & !in_flight()) | (next >= RESTART_LOW & next <= RESTART_HIGH))
==>
begin
  next := 0;
end;

invariant "take-any finds no history"
  (TAKE_ANY_CLEARS & TIMEOUT_CLEARS & take_any) -> forall i: position_t do !history[i] end;
