-- lanes, crossbar and bank pipeline of two lanes, two banks and two streams, cycle by cycle

const
  LANES: 2;
  BANKS: 2;
  ROWS: 2;
  SLOTS: 2;
  WINDOW: 2;
  VERSIONS: 4;
  URGENT_WAIT: 2;
  BYPASS_DEPTH: 4;
  DESCRIPTORS: 2;
  TICKS: 1;
  COMMANDS: 2;
  PATIENCE: 12;

type
  lane_t: 0..LANES-1;
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  tag_t: 0..SLOTS-1;
  count_t: 0..SLOTS;
  entry_t: 0..WINDOW-1;
  version_t: 0..VERSIONS-1;
  source_t: 0..BYPASS_DEPTH;
  copy_t: 1..3;
  wait_t: 0..URGENT_WAIT;
  kind_t: enum { DESCRIPTOR, SWEEP, COMMAND };

  -- descriptors of stream s go to bank s, row 0
  waiting_t: record
    valid: boolean;
    stream: bank_t;
    tag: tag_t;
  end;

  operation_t: record
    valid: boolean;
    kind: kind_t;
    row: row_t;
    lane: lane_t;
    tag: tag_t;
    skip: boolean;
    expect: version_t;
    data: version_t;
    select: source_t;
  end;

  result_t: record
    source: boolean;
    row: row_t;
    data: version_t;
  end;

  lane_state_t: record
    count: count_t;
    next_tag: tag_t;
    queue: array[tag_t] of waiting_t;
    window: array[entry_t] of waiting_t;
    stream_of: array[tag_t] of bank_t;
    head: tag_t;
    slot: array[tag_t] of boolean;
    release: boolean;
  end;

  bank_state_t: record
    memory: array[row_t] of version_t;
    init_row: 0..ROWS;
    init_done: boolean;
    sweeping: boolean;
    sweep_row: row_t;
    sweep_wait: wait_t;
    last_lane: lane_t;
    address: operation_t;
    read: operation_t;
    capture: operation_t;
    compute: operation_t;
    result: operation_t;
    delayed: array[copy_t] of result_t;
  end;

  command_t: record
    valid: boolean;
    issued: boolean;
    bank: bank_t;
    row: row_t;
  end;

var
  offered: array[lane_t] of 0..DESCRIPTORS;
  ticks: 0..TICKS;
  commands: 0..COMMANDS;
  waited: 0..PATIENCE;
  lanes: array[lane_t] of lane_state_t;
  banks: array[bank_t] of bank_state_t;
  command: command_t;

procedure clear_waiting(var entry: waiting_t);
begin
  undefine entry;
  entry.valid := false;
end;

procedure clear_operation(var op: operation_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_result(var copy: result_t);
begin
  undefine copy;
  copy.source := false;
end;

function is_source(op: operation_t): boolean;
begin
  return op.valid & !op.skip;
end;

function as_result(op: operation_t): result_t;
var copy: result_t;
begin
  clear_result(copy);
  if is_source(op) then
    copy.source := true;
    copy.row := op.row;
    copy.data := op.data;
  end;
  return copy;
end;

-- newest matching source, as seen from the capture stage before the registers shift
function bypass_select(b: bank_t; row: row_t): source_t;
begin
  if is_source(banks[b].compute) & banks[b].compute.row = row then
    return 1;
  end;
  if BYPASS_DEPTH >= 2 & is_source(banks[b].result) & banks[b].result.row = row then
    return 2;
  end;
  for c: copy_t do
    if c + 2 <= BYPASS_DEPTH & banks[b].delayed[c].source & banks[b].delayed[c].row = row then
      return c + 2;
    end;
  end;
  return 0;
end;

function outstanding(l: lane_t): count_t;
var total: count_t;
begin
  total := 0;
  for t: tag_t do
    if !isundefined(lanes[l].stream_of[t]) then
      total := total + 1;
    end;
  end;
  return total;
end;

procedure older(var version: version_t);
begin
  if !isundefined(version) then
    version := (version + VERSIONS - 1) % VERSIONS;
  end;
end;

procedure older_operation(var op: operation_t; row: row_t);
begin
  if op.valid & !op.skip & op.row = row then
    older(op.expect);
    older(op.data);
  end;
end;

-- the ideal serial value of every row is kept at 0, so one more granted update
-- of a row makes every version of that row one older
procedure advance(b: bank_t; row: row_t);
begin
  alias bank: banks[b] do
    older(bank.memory[row]);
    older_operation(bank.read, row);
    older_operation(bank.capture, row);
    older_operation(bank.compute, row);
    older_operation(bank.result, row);
    for c: copy_t do
      if bank.delayed[c].source & bank.delayed[c].row = row then
        older(bank.delayed[c].data);
      end;
    end;
  endalias;
end;

startstate "core reset released"
  ticks := 0;
  commands := 0;
  waited := 0;
  for l: lane_t do
    offered[l] := 0;
    lanes[l].count := 0;
    lanes[l].next_tag := 0;
    lanes[l].head := 0;
    lanes[l].release := false;
    for t: tag_t do
      clear_waiting(lanes[l].queue[t]);
      undefine lanes[l].stream_of[t];
      lanes[l].slot[t] := false;
    end;
    for e: entry_t do
      clear_waiting(lanes[l].window[e]);
    end;
  end;
  for b: bank_t do
    for r: row_t do
      undefine banks[b].memory[r];
    end;
    banks[b].init_row := 0;
    banks[b].init_done := false;
    banks[b].sweeping := false;
    undefine banks[b].sweep_row;
    banks[b].sweep_wait := 0;
    banks[b].last_lane := LANES-1;
    clear_operation(banks[b].address);
    clear_operation(banks[b].read);
    clear_operation(banks[b].capture);
    clear_operation(banks[b].compute);
    clear_operation(banks[b].result);
    for c: copy_t do
      clear_result(banks[b].delayed[c]);
    end;
  end;
  undefine command;
  command.valid := false;
end;

ruleset offer0: 0..BANKS; offer1: 0..BANKS; tick: boolean; request: 0..ROWS do
rule "clock"
  !(request > 0 & (command.valid | commands = COMMANDS))
  & !(tick & ticks = TICKS)
  & (offer0 = 0 | offered[0] < DESCRIPTORS) & (offer1 = 0 | offered[1] < DESCRIPTORS)
==>
var
  granted: array[bank_t] of operation_t;
  lane_grant: array[bank_t] of boolean;
  grant_lane: array[bank_t] of lane_t;
  grant_entry: array[bank_t] of entry_t;
  arrived: array[lane_t] of array[bank_t] of boolean;
  arrived_tag: array[lane_t] of array[bank_t] of tag_t;
  offering: array[lane_t] of array[bank_t] of boolean;
  offered_entry: array[lane_t] of array[bank_t] of entry_t;
  was_init_done: boolean;
  sample: version_t;
  value: version_t;
  writes: 0..2;
  own_valid: boolean;
  own_urgent: boolean;
  own_sweep: boolean;
  candidate: lane_t;
  offer: 0..BANKS;
  leaving: boolean;
  accepted: boolean;
  command_done: boolean;
  progress: boolean;
  kept: array[entry_t] of waiting_t;
  size: 0..WINDOW;
  length: count_t;
  removed: boolean;
begin
  command_done := false;
  progress := false;
  for l: lane_t do
    for b: bank_t do
      arrived[l][b] := false;
      undefine arrived_tag[l][b];
      offering[l][b] := false;
      undefine offered_entry[l][b];
    end;
  end;

  -- lane offers, oldest window entry per bank
  for l: lane_t do
    for e := WINDOW-1 to 0 by -1 do
      if lanes[l].window[e].valid then
        offering[l][lanes[l].window[e].stream] := true;
        offered_entry[l][lanes[l].window[e].stream] := e;
      end;
    end;
  end;

  for b: bank_t do
    alias bank: banks[b] do
    was_init_done := bank.init_done;

    -- crossbar: an urgent own request, else lanes round robin, else the own request
    own_valid := bank.init_done & (bank.sweeping | (command.valid & !command.issued & command.bank = b));
    own_sweep := bank.sweeping & (bank.sweep_wait = URGENT_WAIT | !(command.valid & !command.issued & command.bank = b));
    own_urgent := own_valid & (!own_sweep | bank.sweep_wait = URGENT_WAIT);
    clear_operation(granted[b]);
    lane_grant[b] := false;
    undefine grant_lane[b];
    undefine grant_entry[b];
    if !own_urgent then
      candidate := (bank.last_lane + 1) % LANES;
      if !offering[candidate][b] then
        candidate := bank.last_lane;
      end;
      if offering[candidate][b] then
        lane_grant[b] := true;
        grant_lane[b] := candidate;
        grant_entry[b] := offered_entry[candidate][b];
        bank.last_lane := candidate;
        granted[b].valid := true;
        granted[b].kind := DESCRIPTOR;
        granted[b].row := 0;
        granted[b].lane := candidate;
        granted[b].tag := lanes[candidate].window[offered_entry[candidate][b]].tag;
      end;
    end;
    if !lane_grant[b] & own_valid then
      granted[b].valid := true;
      if own_sweep then
        granted[b].kind := SWEEP;
        granted[b].row := bank.sweep_row;
        if bank.sweep_row = ROWS-1 then
          bank.sweeping := false;
          undefine bank.sweep_row;
        else
          bank.sweep_row := bank.sweep_row + 1;
        end;
        bank.sweep_wait := 0;
      else
        granted[b].kind := COMMAND;
        granted[b].row := command.row;
        command.issued := true;
      end;
    end;
    if bank.sweeping & !(granted[b].valid & granted[b].kind = SWEEP) & bank.sweep_wait < URGENT_WAIT then
      bank.sweep_wait := bank.sweep_wait + 1;
    end;

    -- write and return stage
    writes := 0;
    if is_source(bank.result) then
      writes := writes + 1;
    end;
    if !bank.init_done then
      writes := writes + 1;
    end;
    assert writes <= 1 "two writes on port B in one cycle";
    if bank.result.valid & bank.result.kind = DESCRIPTOR then
      arrived[bank.result.lane][b] := true;
      arrived_tag[bank.result.lane][b] := bank.result.tag;
    end;
    if bank.result.valid & bank.result.kind = COMMAND then
      assert command.valid & command.issued & command.bank = b & command.row = bank.result.row
        "command done without its command";
      command_done := true;
    end;

    -- read sampled at the edge that ends the address stage, undefined where port B writes the row
    undefine sample;
    if bank.address.valid & was_init_done then
      if !(is_source(bank.result) & bank.result.row = bank.address.row) then
        sample := bank.memory[bank.address.row];
      end;
    end;

    -- compute stage
    if is_source(bank.compute) then
      undefine value;
      switch bank.compute.select
      case 0:
        if !isundefined(bank.compute.data) then
          value := bank.compute.data;
        end;
      case 1: value := bank.result.data;
      case 2: value := bank.delayed[1].data;
      case 3: value := bank.delayed[2].data;
      case 4: value := bank.delayed[3].data;
      end;
      assert !isundefined(value) "stale row value: read on the edge of its write";
      assert value = bank.compute.expect "stale row value";
      bank.compute.data := (value + 1) % VERSIONS;
    end;

    -- port B
    if is_source(bank.result) then
      bank.memory[bank.result.row] := bank.result.data;
    end;
    if !bank.init_done then
      bank.memory[bank.init_row] := 0;
      if bank.init_row = ROWS-1 then
        bank.init_done := true;
      end;
      bank.init_row := bank.init_row + 1;
    end;

    -- capture stage: one-hot select registered from rows alone
    if is_source(bank.capture) then
      bank.capture.select := bypass_select(b, bank.capture.row);
    end;

    -- shift
    bank.delayed[3] := bank.delayed[2];
    bank.delayed[2] := bank.delayed[1];
    bank.delayed[1] := as_result(bank.result);
    if BYPASS_DEPTH < 4 then
      clear_result(bank.delayed[3]);
    end;
    bank.result := bank.compute;
    undefine bank.result.select;
    undefine bank.result.expect;
    bank.compute := bank.capture;
    bank.capture := bank.read;
    bank.read := bank.address;
    if bank.read.valid then
      bank.read.skip := !was_init_done;
      if was_init_done then
        if isundefined(sample) then
          undefine bank.read.data;
        else
          bank.read.data := sample;
        end;
        bank.read.expect := 0;
        advance(b, bank.read.row);
      end;
    end;
    bank.address := granted[b];

    -- tick
    if tick & b = 0 & bank.init_done & !bank.sweeping & was_init_done then
      bank.sweeping := true;
      bank.sweep_row := 0;
      bank.sweep_wait := 0;
    end;
    endalias;
  end;

  if command_done then
    undefine command;
    command.valid := false;
  end;
  if tick then
    ticks := ticks + 1;
  end;
  if request > 0 then
    commands := commands + 1;
    command.valid := true;
    command.issued := false;
    command.bank := 0;
    command.row := request - 1;
  end;

  for l: lane_t do
    alias lane: lanes[l] do

    -- verdict unit
    for b: bank_t do
      if arrived[l][b] then
        assert !lane.slot[arrived_tag[l][b]] "two verdicts for one descriptor";
        assert !isundefined(lane.stream_of[arrived_tag[l][b]]) & lane.stream_of[arrived_tag[l][b]] = b
          "verdict for a descriptor that is not outstanding";
        lane.slot[arrived_tag[l][b]] := true;
      end;
    end;
    leaving := lane.slot[lane.head];
    progress := progress | leaving;
    if leaving then
      lane.slot[lane.head] := false;
      undefine lane.stream_of[lane.head];
      lane.head := (lane.head + 1) % SLOTS;
    end;

    -- credits
    if l = 0 then
      offer := offer0;
    else
      offer := offer1;
    end;
    accepted := offer > 0 & lane.count < SLOTS;
    if accepted then
      offered[l] := offered[l] + 1;
    end;
    if lane.release then
      lane.count := lane.count - 1;
    end;
    if accepted then
      assert lane.count < SLOTS "lane accepted past its slots";
      lane.count := lane.count + 1;
    end;
    lane.release := leaving;

    -- window: granted entries leave, then one queue entry moves in
    size := 0;
    for e: entry_t do
      clear_waiting(kept[e]);
    end;
    for e: entry_t do
      removed := false;
      for b: bank_t do
        if lane_grant[b] & grant_lane[b] = l & grant_entry[b] = e then
          removed := true;
        end;
      end;
      if lane.window[e].valid & !removed then
        kept[size] := lane.window[e];
        size := size + 1;
      end;
    end;
    lane.window := kept;
    if lane.queue[0].valid & size < WINDOW then
      lane.window[size] := lane.queue[0];
      size := size + 1;
      for t := 0 to SLOTS-2 do
        lane.queue[t] := lane.queue[t+1];
      end;
      clear_waiting(lane.queue[SLOTS-1]);
    end;

    -- queue write, or straight into the window
    if accepted then
      lane.stream_of[lane.next_tag] := offer - 1;
      if !lane.queue[0].valid & size < WINDOW then
        lane.window[size].valid := true;
        lane.window[size].stream := offer - 1;
        lane.window[size].tag := lane.next_tag;
      else
        length := 0;
        for t: tag_t do
          if lane.queue[t].valid then
            length := length + 1;
          end;
        end;
        assert length < SLOTS "lane queue overflow";
        lane.queue[length].valid := true;
        lane.queue[length].stream := offer - 1;
        lane.queue[length].tag := lane.next_tag;
      end;
      lane.next_tag := (lane.next_tag + 1) % SLOTS;
    end;
    endalias;
  end;

  -- a lane that holds descriptors must give a verdict within PATIENCE cycles
  if progress | forall l: lane_t do lanes[l].count = 0 end then
    waited := 0;
  else
    assert waited < PATIENCE "no verdict for PATIENCE cycles";
    waited := waited + 1;
  end;
end;
end;

invariant "one credit per outstanding descriptor"
  forall l: lane_t do
    lanes[l].count = outstanding(l) + (lanes[l].release ? 1 : 0)
  end;
