-- SIZES
const
  SLOT_COUNT: 2;
  PORT_COUNT: 2;
  UNIT_COUNT: 2;          -- beats one flow incarnation can send
  OPEN_LIMIT: 2;          -- opens per slot
  OPEN_TOTAL: 2;          -- opens over all slots
  RESET_LIMIT: 0;
  INGRESS_CREDITS: 2;     -- shared by both banks
  OTHER_BEATS: 1;         -- beats for bank 0
  CONFIG_COUNT: 2;        -- config packets for the release
  ANSWER_DEPTH: 1;        -- release answer queue
  OB_CREDITS: 1;          -- per class
  SCAN_DEPTH: 1;
  RUN_CAP: 1;
  RETURN_QUEUE: RUN_CAP;
  PUNT_QUEUE: 2;
  TAG_RELEASE: 4;
  RELEASE_CONFIG_BANK: 1;
  FLOW_BANK: 1;           -- the slots belong to bank 1, behind the feedthrough

type
  Bank: 0..1;
  Tag: 0..TAG_RELEASE;
  Request: 0..CONFIG_COUNT-1;
  Slot: scalarset(SLOT_COUNT);
  Port: scalarset(PORT_COUNT);
  Unit: 0..UNIT_COUNT-1;
  Position: 0..UNIT_COUNT;
  Epoch: 0..OPEN_LIMIT;
  DfaState: 0..OPEN_LIMIT*UNIT_COUNT;
  Kind: enum { DATA, OPEN, CLOSE, CONFIG, OTHER };   -- OTHER: a beat of bank 0
  Place: enum { UNSENT, INGRESS, BANK, RUN, PUNTING, DONE };   -- DONE: scanned, punted or lost in a reset
  RequestPlace: enum { NOT_SENT, ON_INGRESS, IN_BANK, ON_OUTBOUND, AT_RELEASE, ANSWERED, SENT_OUT, LOST };
  UnitSet: array [Unit] of boolean;

  Packet: record
    kind: Kind;
    slot: Slot;
    unit: Unit;
    epoch: Epoch;
    request: Request;
  end;

  RunBeat: record
    slot: Slot;
    epoch: Epoch;
    unit: Unit;
    sop: boolean;
    eop: boolean;
    first: boolean;           -- ob_info[0]
    state: DfaState;          -- psN_state, filled in by the release
  end;

  PuntBeat: record
    config: boolean;          -- ob_info[OB_INFO_REQUEST]
    request: Request;
    slot: Slot;
    epoch: Epoch;
    unit: Unit;
  end;

  PuntRecord: record
    config: boolean;
    request: Request;
    slot: Slot;
    epoch: Epoch;
    units: UnitSet;
  end;

  SlotState: record
    open: boolean;
    busy: boolean;
    slow: boolean;
    first_run: boolean;
    epoch: Epoch;
    release: Position;        -- next unit to go into a run
    expect: Position;         -- expected sequence number
    held: UnitSet;            -- out-of-order units past expect
  end;

var
  -- TRACKER
  tracker_credits: 0..INGRESS_CREDITS;
  tracker_open: array [Slot] of boolean;
  tracker_epoch: array [Slot] of Epoch;
  tracker_sent: array [Slot] of UnitSet;
  resets: 0..RESET_LIMIT;
  opens_left: 0..OPEN_TOTAL;
  others_left: 0..OTHER_BEATS;
  requests_sent: 0..CONFIG_COUNT;

  -- TOP
  owed: 0..INGRESS_CREDITS;                 -- credits owed to the tracker

  -- BANK 0
  other_count: 0..INGRESS_CREDITS;          -- input buffer of bank 0
  feed_valid: boolean;                      -- feedthrough register of bank 0
  feed: Packet;

  -- BANK 1 INPUT BUFFER
  ingress_count: 0..INGRESS_CREDITS;
  ingress: array [0..INGRESS_CREDITS-1] of Packet;

  -- BANK
  bank_slot: array [Slot] of SlotState;
  run_active: boolean;
  run: record
    slot: Slot;
    epoch: Epoch;
    next: Unit;
    last: Unit;
    sop: boolean;
    first: boolean;
  end;
  punt_count: 0..PUNT_QUEUE;
  punt_queue: array [0..PUNT_QUEUE-1] of PuntRecord;
  outbound_credits: array [0..1] of 0..OB_CREDITS;
  done_wire: array [Slot] of boolean;

  -- RELEASE
  run_input_count: 0..OB_CREDITS;
  run_input: array [0..OB_CREDITS-1] of RunBeat;
  punt_input_count: 0..OB_CREDITS;
  punt_input: array [0..OB_CREDITS-1] of PuntBeat;
  bound_active: boolean;
  bound: record
    port: Port;
    slot: Slot;
    state: DfaState;
  end;
  outstanding: array [Slot] of boolean;
  runs_waiting: 0..RUN_CAP;
  return_queue: 0..RETURN_QUEUE;
  state_ram: array [Slot] of DfaState;
  scanner_credits: array [Port] of 0..SCAN_DEPTH;
  answer_count: 0..ANSWER_DEPTH;
  answers: array [0..ANSWER_DEPTH-1] of Request;

  -- SCANNERS
  scanner_count: array [Port] of 0..SCAN_DEPTH;
  scanner_buffer: array [Port] of array [0..SCAN_DEPTH-1] of RunBeat;
  scanner_busy: array [Port] of boolean;
  scanner_run: array [Port] of record
    slot: Slot;
    epoch: Epoch;
  end;
  scanner_credit_wire: array [Port] of 0..SCAN_DEPTH;
  pending_return: array [Slot] of record
    valid: boolean;
    epoch: Epoch;
    state: DfaState;
  end;
  stray_return: array [Slot] of boolean;    -- return of a run from before the reset

  -- BOOKKEEPING
  place: array [Slot] of array [Epoch] of array [Unit] of Place;
  scan_next: array [Slot] of array [Epoch] of Position;
  flow_state: array [Slot] of array [Epoch] of DfaState;
  runs_ended: array [Slot] of array [Epoch] of 0..UNIT_COUNT;
  run_since_reset: array [Slot] of boolean;
  request_place: array [Request] of RequestPlace;

-- HELPERS
procedure close_slot_fields(s: Slot);
begin
  undefine bank_slot[s].slow;
  undefine bank_slot[s].first_run;
  undefine bank_slot[s].epoch;
  undefine bank_slot[s].release;
  undefine bank_slot[s].expect;
  undefine bank_slot[s].held;
end;

function has_unsent(s: Slot): boolean;
begin
  if !bank_slot[s].open | bank_slot[s].slow then
    return false;
  end;
  if bank_slot[s].release < bank_slot[s].expect then
    return true;
  end;
  return exists u: Unit do bank_slot[s].held[u] end;
end;

function beat_tag(p: Packet): Tag;
begin
  switch p.kind
  case CONFIG:
    return TAG_RELEASE;
  case OTHER:
    return 0;
  else
    return FLOW_BANK;
  end;
end;

function owns(b: Bank; p: Packet): boolean;
begin
  return beat_tag(p) = b | (beat_tag(p) = TAG_RELEASE & b = RELEASE_CONFIG_BANK);
end;

-- Bank 0's input valid is high for tags 0, 1 and TAG_RELEASE.
function north(p: Packet): boolean;
begin
  return beat_tag(p) = 0 | beat_tag(p) = 1 | beat_tag(p) = TAG_RELEASE;
end;

-- Bank 0's input register and its feedthrough register load from the same pins.
procedure send_beat(p: Packet);
begin
  assert tracker_credits > 0 "beat sent without a credit";
  assert !feed_valid "feedthrough register overwritten";
  tracker_credits := tracker_credits - 1;

  assert north(p) "beat for the south banks on bank 0's valid";
  feed_valid := true;
  if owns(0, p) then
    assert other_count < INGRESS_CREDITS "bank 0 input buffer overflow";
    other_count := other_count + 1;
    -- bank 1 only drops the copy, so only its place in the order matters
    undefine feed;
    feed.kind := OTHER;
  else
    feed := p;
  end;
end;

procedure push_punt(s: Slot; e: Epoch; units: UnitSet);
begin
  assert punt_count < PUNT_QUEUE "punt queue overflow";
  punt_queue[punt_count].config := false;
  undefine punt_queue[punt_count].request;
  punt_queue[punt_count].slot := s;
  punt_queue[punt_count].epoch := e;
  punt_queue[punt_count].units := units;
  punt_count := punt_count + 1;
end;

-- Unsent units of the slot leave for the punt port in sequence order as one record.
procedure flush(s: Slot);
var units: UnitSet;
begin
  for u: Unit do
    units[u] := false;
  end;
  alias slot: bank_slot[s] do
    for u: Unit do
      if (u >= slot.release & u < slot.expect) | slot.held[u] then
        units[u] := true;
        assert place[s][slot.epoch][u] = BANK "flushed unit is not in the bank";
        place[s][slot.epoch][u] := PUNTING;
        slot.held[u] := false;
      end;
    end;
    slot.release := slot.expect;
    push_punt(s, slot.epoch, units);
  end;
end;

procedure punt_one(s: Slot; e: Epoch; unit: Unit);
var units: UnitSet;
begin
  for u: Unit do
    units[u] := (u = unit);
  end;
  place[s][e][unit] := PUNTING;
  push_punt(s, e, units);
end;

function punt_entries(p: Packet; limit: boolean): 0..2;
begin
  switch p.kind
  case CONFIG, OTHER:
    return 1;
  case OPEN, CLOSE:
    return has_unsent(p.slot) ? 1 : 0;
  case DATA:
    if limit then
      return has_unsent(p.slot) ? 2 : 1;
    elsif !bank_slot[p.slot].open | bank_slot[p.slot].slow then
      return 1;
    else
      return 0;
    end;
  end;
end;

procedure send_to_scanner(p: Port; beat: RunBeat);
begin
  assert scanner_count[p] < SCAN_DEPTH "scanner beat without a credit";
  scanner_buffer[p][scanner_count[p]] := beat;
  scanner_count[p] := scanner_count[p] + 1;
  scanner_credits[p] := scanner_credits[p] - 1;
end;

procedure pop_run_input();
begin
  for i: 0..OB_CREDITS-1 do
    if i < OB_CREDITS - 1 then
      run_input[i] := run_input[i + 1];
    end;
  end;
  undefine run_input[OB_CREDITS - 1];
  run_input_count := run_input_count - 1;
  outbound_credits[0] := outbound_credits[0] + 1;
end;

procedure lose_in_flight();
begin
  for s: Slot do
    for e: Epoch do
      for u: Unit do
        switch place[s][e][u]
        case INGRESS, BANK, RUN, PUNTING:
          place[s][e][u] := DONE;
        else
        end;
      end;
    end;
  end;
  for r: Request do
    switch request_place[r]
    case ON_INGRESS, IN_BANK, ON_OUTBOUND, AT_RELEASE, ANSWERED:
      request_place[r] := LOST;
    else
    end;
  end;
end;

-- BLOCK RESET
procedure reset_block();
begin
  owed := INGRESS_CREDITS;
  other_count := 0;
  feed_valid := false;
  undefine feed;
  ingress_count := 0;
  undefine ingress;

  for s: Slot do
    bank_slot[s].open := false;
    bank_slot[s].busy := false;
    close_slot_fields(s);
    done_wire[s] := false;
    outstanding[s] := false;
    run_since_reset[s] := false;
  end;
  run_active := false;
  undefine run;
  punt_count := 0;
  undefine punt_queue;
  outbound_credits[0] := OB_CREDITS;
  outbound_credits[1] := OB_CREDITS;

  run_input_count := 0;
  undefine run_input;
  punt_input_count := 0;
  undefine punt_input;
  bound_active := false;
  undefine bound;
  runs_waiting := 0;
  return_queue := 0;
  undefine state_ram;
  answer_count := 0;
  undefine answers;

  for p: Port do
    scanner_credits[p] := 0;
    scanner_count[p] := 0;
    undefine scanner_buffer[p];
    scanner_busy[p] := false;
    undefine scanner_run[p];
    scanner_credit_wire[p] := SCAN_DEPTH;
  end;
end;

startstate "reset"
begin
  tracker_credits := 0;
  resets := 0;
  opens_left := OPEN_TOTAL;
  others_left := OTHER_BEATS;
  requests_sent := 0;
  for r: Request do
    request_place[r] := NOT_SENT;
  end;
  for s: Slot do
    tracker_open[s] := false;
    tracker_epoch[s] := 0;
    for u: Unit do
      tracker_sent[s][u] := false;
    end;
    pending_return[s].valid := false;
    undefine pending_return[s].epoch;
    undefine pending_return[s].state;
    stray_return[s] := false;
    for e: Epoch do
      scan_next[s][e] := 0;
      flow_state[s][e] := 0;
      runs_ended[s][e] := 0;
      for u: Unit do
        place[s][e][u] := UNSENT;
      end;
    end;
  end;
  reset_block();
end;

-- TRACKER
ruleset s: Slot do

  rule "tracker sends open"
    tracker_credits > 0 & !feed_valid & opens_left > 0 & tracker_epoch[s] < OPEN_LIMIT
  ==>
  var packet: Packet;
  begin
    opens_left := opens_left - 1;
    tracker_epoch[s] := tracker_epoch[s] + 1;
    tracker_open[s] := true;
    for u: Unit do
      tracker_sent[s][u] := false;
    end;
    packet.kind := OPEN;
    packet.slot := s;
    undefine packet.unit;
    packet.epoch := tracker_epoch[s];
    undefine packet.request;
    send_beat(packet);
  end;

  rule "tracker sends close"
    tracker_credits > 0 & !feed_valid & tracker_open[s]
  ==>
  var packet: Packet;
  begin
    tracker_open[s] := false;
    packet.kind := CLOSE;
    packet.slot := s;
    undefine packet.unit;
    packet.epoch := tracker_epoch[s];
    undefine packet.request;
    send_beat(packet);
  end;

  ruleset u: Unit do
    rule "tracker sends data"
      tracker_credits > 0 & !feed_valid & tracker_epoch[s] > 0 & !tracker_sent[s][u]
    ==>
    var packet: Packet;
    begin
      tracker_sent[s][u] := true;
      place[s][tracker_epoch[s]][u] := INGRESS;
      packet.kind := DATA;
      packet.slot := s;
      packet.unit := u;
      packet.epoch := tracker_epoch[s];
      undefine packet.request;
      send_beat(packet);
    end;
  end;

end;

rule "tracker sends a beat for bank 0"
  tracker_credits > 0 & !feed_valid & others_left > 0
==>
var packet: Packet;
begin
  others_left := others_left - 1;
  undefine packet;
  packet.kind := OTHER;
  send_beat(packet);
end;

rule "tracker sends config for the release"
  tracker_credits > 0 & !feed_valid & requests_sent < CONFIG_COUNT
==>
var packet: Packet;
begin
  undefine packet;
  packet.kind := CONFIG;
  packet.request := requests_sent;
  request_place[requests_sent] := ON_INGRESS;
  requests_sent := requests_sent + 1;
  send_beat(packet);
end;

-- TOP CREDITS
rule "in_credit pulse"
  owed > 0
==>
begin
  assert tracker_credits < INGRESS_CREDITS "tracker holds more credits than a bank buffer has entries";
  owed := owed - 1;
  tracker_credits := tracker_credits + 1;
end;

-- INGRESS PATH
rule "bank 1 input register loads"
  feed_valid
==>
begin
  if owns(1, feed) then
    assert ingress_count < INGRESS_CREDITS "bank 1 input buffer overflow";
    ingress[ingress_count] := feed;
    ingress_count := ingress_count + 1;
    if feed.kind = CONFIG then
      assert request_place[feed.request] = ON_INGRESS "config request reached the bank twice";
      request_place[feed.request] := IN_BANK;
    end;
  else
    assert !owns(0, feed) | feed.kind = OTHER "a beat of bank 0 is not dropped by bank 1";
  end;
  feed_valid := false;
  undefine feed;
end;

rule "bank 0 takes a beat"
  other_count > 0
==>
begin
  other_count := other_count - 1;
  owed := owed + 1;
end;

-- The tracker and the scanners drop what they have in flight while rst_n is low,
-- and the tracker clears its credit count.
rule "rst_n pulse"
  resets < RESET_LIMIT
==>
begin
  resets := resets + 1;
  lose_in_flight();
  tracker_credits := 0;
  for s: Slot do
    tracker_open[s] := false;
    stray_return[s] := pending_return[s].valid;
    pending_return[s].valid := false;
    undefine pending_return[s].epoch;
    undefine pending_return[s].state;
  end;
  reset_block();
end;

-- BANK INPUT
ruleset limit: boolean do
  rule "bank takes a packet"
    ingress_count > 0
    & (!limit | (ingress[0].kind = DATA & bank_slot[ingress[0].slot].open & !bank_slot[ingress[0].slot].slow))
    & punt_count + punt_entries(ingress[0], limit) <= PUNT_QUEUE
  ==>
  var packet: Packet;
  begin
    packet := ingress[0];
    for i: 0..INGRESS_CREDITS-1 do
      if i < INGRESS_CREDITS - 1 then
        ingress[i] := ingress[i + 1];
      end;
    end;
    undefine ingress[INGRESS_CREDITS - 1];
    ingress_count := ingress_count - 1;
    owed := owed + 1;

    -- not executed by the bank, a one-beat punt-class record in order with the others
    if packet.kind = CONFIG then
      assert punt_count < PUNT_QUEUE "punt queue overflow";
      assert request_place[packet.request] = IN_BANK "config request left the bank twice";
      request_place[packet.request] := ON_OUTBOUND;
      undefine punt_queue[punt_count];
      punt_queue[punt_count].config := true;
      punt_queue[punt_count].request := packet.request;
      punt_count := punt_count + 1;
    else
    assert packet.kind != OTHER "bank 1 took a beat of bank 0";
    alias s: packet.slot do
    alias slot: bank_slot[s] do
      switch packet.kind
      case OPEN:
        if has_unsent(s) then
          flush(s);
        end;
        slot.open := true;
        slot.slow := false;
        slot.first_run := true;
        slot.epoch := packet.epoch;
        slot.release := 0;
        slot.expect := 0;
        for u: Unit do
          slot.held[u] := false;
        end;

      case CLOSE:
        if slot.open then
          if has_unsent(s) then
            flush(s);
          end;
          slot.open := false;
          close_slot_fields(s);
        end;

      case DATA:
        if !slot.open | slot.slow then
          punt_one(s, packet.epoch, packet.unit);
        elsif limit then
          -- window, holes, pool or walk: the segment and then the buffered bytes go to punt
          punt_one(s, packet.epoch, packet.unit);
          if has_unsent(s) then
            flush(s);
          end;
          slot.slow := true;
          undefine slot.release;
          undefine slot.expect;
          undefine slot.held;
          undefine slot.first_run;
        else
          assert packet.epoch = slot.epoch "data of another incarnation";
          assert packet.unit >= slot.expect "data before the expected sequence number";
          place[s][packet.epoch][packet.unit] := BANK;
          if packet.unit = slot.expect then
            slot.expect := slot.expect + 1;
            while slot.expect < UNIT_COUNT & slot.held[slot.expect] do
              slot.held[slot.expect] := false;
              slot.expect := slot.expect + 1;
            end;
          else
            slot.held[packet.unit] := true;
          end;
        end;
      end;
    end;
    end;
    end;
  end;
end;

-- BANK RUN ISSUE
ruleset s: Slot do
  rule "bank starts a run"
    !run_active & bank_slot[s].open & !bank_slot[s].busy & !bank_slot[s].slow
    & bank_slot[s].release < bank_slot[s].expect
  ==>
  begin
    alias slot: bank_slot[s] do
      slot.busy := true;
      run_active := true;
      run.slot := s;
      run.epoch := slot.epoch;
      run.next := slot.release;
      run.last := slot.expect - 1;
      run.sop := true;
      run.first := slot.first_run;
      slot.first_run := false;
      for u := slot.release to slot.expect - 1 do
        assert place[s][slot.epoch][u] = BANK "run unit is not in the bank";
        place[s][slot.epoch][u] := RUN;
      end;
      slot.release := slot.expect;
    end;
  end;

  rule "bank takes done"
    done_wire[s]
  ==>
  begin
    assert bank_slot[s].busy "done for a slot with no run out";
    bank_slot[s].busy := false;
    done_wire[s] := false;
  end;
end;

-- BANK OUTBOUND
rule "ob beat, class 0"
  run_active & outbound_credits[0] > 0
==>
begin
  outbound_credits[0] := outbound_credits[0] - 1;
  alias beat: run_input[run_input_count] do
    beat.slot := run.slot;
    beat.epoch := run.epoch;
    beat.unit := run.next;
    beat.sop := run.sop;
    beat.eop := (run.next = run.last);
    beat.first := run.first;
    undefine beat.state;
  end;
  run_input_count := run_input_count + 1;
  if run.next = run.last then
    run_active := false;
    undefine run;
  else
    run.next := run.next + 1;
    run.sop := false;
  end;
end;

procedure pop_punt_queue();
begin
  for i: 0..PUNT_QUEUE-1 do
    if i < PUNT_QUEUE - 1 then
      punt_queue[i] := punt_queue[i + 1];
    end;
  end;
  undefine punt_queue[PUNT_QUEUE - 1];
  punt_count := punt_count - 1;
end;

rule "ob beat, class 1, config request"
  punt_count > 0 & punt_queue[0].config & outbound_credits[1] > 0
==>
begin
  outbound_credits[1] := outbound_credits[1] - 1;
  alias r: punt_queue[0].request do
    assert request_place[r] = ON_OUTBOUND "config request sent twice on ob_*";
    request_place[r] := AT_RELEASE;
    undefine punt_input[punt_input_count];
    punt_input[punt_input_count].config := true;
    punt_input[punt_input_count].request := r;
  end;
  punt_input_count := punt_input_count + 1;
  pop_punt_queue();
end;

rule "ob beat, class 1, punt"
  punt_count > 0 & !punt_queue[0].config & outbound_credits[1] > 0
==>
var unit: Unit;
var found: boolean;
begin
  outbound_credits[1] := outbound_credits[1] - 1;
  found := false;
  for u: Unit do
    if !found & punt_queue[0].units[u] then
      unit := u;
      found := true;
    end;
  end;
  assert found "empty punt record";
  punt_input[punt_input_count].config := false;
  undefine punt_input[punt_input_count].request;
  punt_input[punt_input_count].slot := punt_queue[0].slot;
  punt_input[punt_input_count].epoch := punt_queue[0].epoch;
  punt_input[punt_input_count].unit := unit;
  punt_input_count := punt_input_count + 1;
  punt_queue[0].units[unit] := false;
  if !(exists u: Unit do punt_queue[0].units[u] end) then
    pop_punt_queue();
  end;
end;

-- RELEASE RUNS
ruleset p: Port do
  rule "release starts a run"
    run_input_count > 0 & run_input[0].sop & runs_waiting < RUN_CAP & scanner_credits[p] > 0
  ==>
  var beat: RunBeat;
  begin
    beat := run_input[0];
    assert !bound_active "run start inside a run";
    assert !outstanding[beat.slot] "two runs out for one slot";
    if beat.first then
      beat.state := 0;
    else
      beat.state := state_ram[beat.slot];
    end;
    outstanding[beat.slot] := true;
    runs_waiting := runs_waiting + 1;
    run_since_reset[beat.slot] := true;
    send_to_scanner(p, beat);
    if !beat.eop then
      bound_active := true;
      bound.port := p;
      bound.slot := beat.slot;
      bound.state := beat.state;
    end;
    pop_run_input();
  end;

  rule "release sends a run beat"
    run_input_count > 0 & !run_input[0].sop & bound_active & bound.port = p & scanner_credits[p] > 0
  ==>
  var beat: RunBeat;
  begin
    beat := run_input[0];
    assert beat.slot = bound.slot "beat of another run on a bound port";
    beat.state := bound.state;
    send_to_scanner(p, beat);
    if beat.eop then
      bound_active := false;
      undefine bound;
    end;
    pop_run_input();
  end;
end;

rule "release beat with no run"
  run_input_count > 0 & !run_input[0].sop & !bound_active
==>
begin
  error "run beat without a run start";
end;

-- RELEASE PUNT
procedure pop_punt_input();
begin
  for i: 0..OB_CREDITS-1 do
    if i < OB_CREDITS - 1 then
      punt_input[i] := punt_input[i + 1];
    end;
  end;
  undefine punt_input[OB_CREDITS - 1];
  punt_input_count := punt_input_count - 1;
  outbound_credits[1] := outbound_credits[1] + 1;
end;

-- The punt port may be held off for any time, and the merge may pick either source.
rule "punt_tready, punt beat"
  punt_input_count > 0 & !punt_input[0].config
==>
begin
  alias beat: punt_input[0] do
    assert place[beat.slot][beat.epoch][beat.unit] = PUNTING "punted unit was not on its way to punt";
    place[beat.slot][beat.epoch][beat.unit] := DONE;
  end;
  pop_punt_input();
end;

rule "release config takes a request"
  punt_input_count > 0 & punt_input[0].config & answer_count < ANSWER_DEPTH
==>
begin
  alias r: punt_input[0].request do
    assert request_place[r] = AT_RELEASE "config request taken twice";
    request_place[r] := ANSWERED;
    answers[answer_count] := r;
  end;
  answer_count := answer_count + 1;
  pop_punt_input();
end;

rule "punt_tready, config answer"
  answer_count > 0
==>
begin
  alias r: answers[0] do
    assert request_place[r] = ANSWERED "config answer sent twice";
    assert forall k: Request do k < r -> request_place[k] = SENT_OUT | request_place[k] = LOST end
      "config answers out of order";
    request_place[r] := SENT_OUT;
  end;
  for i: 0..ANSWER_DEPTH-1 do
    if i < ANSWER_DEPTH - 1 then
      answers[i] := answers[i + 1];
    end;
  end;
  undefine answers[ANSWER_DEPTH - 1];
  answer_count := answer_count - 1;
end;

-- RELEASE STATE RETURN
ruleset s: Slot do
  rule "srN return"
    pending_return[s].valid
  ==>
  begin
    assert outstanding[s] "return of a run out was dropped";
    assert return_queue < RETURN_QUEUE "state return queue overflow";
    return_queue := return_queue + 1;
    state_ram[s] := pending_return[s].state;
    flow_state[s][pending_return[s].epoch] := pending_return[s].state;
    outstanding[s] := false;
    assert !done_wire[s] "second done in flight";
    done_wire[s] := true;
    pending_return[s].valid := false;
    undefine pending_return[s].epoch;
    undefine pending_return[s].state;
  end;

  -- A return from before the reset reaches the pins in the first cycle after rst_n
  -- rises or never, so always ahead of the slot's first run start.
  rule "srN return from before the reset"
    stray_return[s] & !run_since_reset[s]
  ==>
  begin
    assert !outstanding[s] "return of a run from before the reset was taken";
    stray_return[s] := false;
  end;

  rule "scanner drops a return across reset"
    stray_return[s]
  ==>
  begin
    stray_return[s] := false;
  end;
end;

-- A return holds its place in the run count until its write leaves the queue.
rule "state RAM write"
  return_queue > 0
==>
begin
  return_queue := return_queue - 1;
  runs_waiting := runs_waiting - 1;
end;

-- SCANNERS
ruleset p: Port do
  rule "scanner takes a beat"
    scanner_count[p] > 0
  ==>
  var beat: RunBeat;
  begin
    beat := scanner_buffer[p][0];
    for i: 0..SCAN_DEPTH-1 do
      if i < SCAN_DEPTH - 1 then
        scanner_buffer[p][i] := scanner_buffer[p][i + 1];
      end;
    end;
    undefine scanner_buffer[p][SCAN_DEPTH - 1];
    scanner_count[p] := scanner_count[p] - 1;
    scanner_credit_wire[p] := scanner_credit_wire[p] + 1;

    alias s: beat.slot do
    alias e: beat.epoch do
      if beat.sop then
        assert !scanner_busy[p] "sop inside a run";
        assert beat.state = flow_state[s][e] "run starts from a state that is not the flow's last";
        scanner_busy[p] := true;
        scanner_run[p].slot := s;
        scanner_run[p].epoch := e;
      else
        assert scanner_busy[p] & scanner_run[p].slot = s & scanner_run[p].epoch = e "beat outside its run";
      end;
      assert beat.unit = scan_next[s][e] "bytes out of sequence order";
      assert place[s][e][beat.unit] = RUN "scanned unit was not in a run";
      place[s][e][beat.unit] := DONE;
      scan_next[s][e] := scan_next[s][e] + 1;
      if beat.eop then
        assert !pending_return[s].valid "two runs of one slot ended without a return";
        pending_return[s].valid := true;
        pending_return[s].epoch := e;
        pending_return[s].state := (e - 1) * UNIT_COUNT + runs_ended[s][e] + 1;
        runs_ended[s][e] := runs_ended[s][e] + 1;
        scanner_busy[p] := false;
        undefine scanner_run[p];
      end;
    end;
    end;
  end;

  rule "psN_credit pulse"
    scanner_credit_wire[p] > 0
  ==>
  begin
    assert scanner_credits[p] < SCAN_DEPTH "scanner credit overflow";
    scanner_credit_wire[p] := scanner_credit_wire[p] - 1;
    scanner_credits[p] := scanner_credits[p] + 1;
  end;
end;

-- CHECKS
-- A copy of bank 0's beat in the feedthrough holds no credit.
invariant "ingress credits conserved"
  tracker_credits + (feed_valid & owns(1, feed) ? 1 : 0)
  + other_count + ingress_count + owed = INGRESS_CREDITS;

invariant "outbound credits conserved"
  outbound_credits[0] + run_input_count = OB_CREDITS
  & outbound_credits[1] + punt_input_count = OB_CREDITS;

invariant "scanner credits conserved"
  forall p: Port do
    scanner_credits[p] + scanner_credit_wire[p] + scanner_count[p] = SCAN_DEPTH
  end;

invariant "busy covers every run out"
  forall s: Slot do
    (outstanding[s] | pending_return[s].valid | done_wire[s]
     | run_active & run.slot = s)
    -> bank_slot[s].busy
  end;

cover "re-opened slot waits for its old run"
  exists s: Slot do
    bank_slot[s].open & bank_slot[s].busy & !bank_slot[s].slow & bank_slot[s].first_run
    & bank_slot[s].release < bank_slot[s].expect
  end;

-- Only one of the next two can be reached at a given RUN_CAP.
cover "run start held at RUN_CAP"
  RUN_CAP >= SLOT_COUNT | run_input_count > 0 & run_input[0].sop & runs_waiting = RUN_CAP;

cover "both scanners hold a run"
  RUN_CAP < 2 | forall p: Port do scanner_busy[p] end;

cover "return from before the reset"
  RESET_LIMIT = 0 | exists s: Slot do stray_return[s] & !run_since_reset[s] & bank_slot[s].open end;

cover "flow turns slow with a run out"
  exists s: Slot do bank_slot[s].open & bank_slot[s].slow & bank_slot[s].busy end;

cover "close with a run out"
  exists s: Slot do !bank_slot[s].open & bank_slot[s].busy end;

cover "feedthrough holds a beat of bank 1 over a beat in bank 0"
  feed_valid & owns(1, feed) & other_count > 0;

cover "every credit in bank 1's input buffer"
  ingress_count = INGRESS_CREDITS;

cover "config request waits for answer room"
  CONFIG_COUNT <= ANSWER_DEPTH | punt_input_count > 0 & punt_input[0].config & answer_count = ANSWER_DEPTH;

cover "punt record behind a waiting config request"
  CONFIG_COUNT <= ANSWER_DEPTH | punt_input_count > 0 & punt_input[0].config & answer_count = ANSWER_DEPTH
  & punt_count > 0 & !punt_queue[0].config;

cover "ingress stopped behind the punt port"
  CONFIG_COUNT <= ANSWER_DEPTH | tracker_credits = 0 & owed = 0 & !feed_valid
  & answer_count = ANSWER_DEPTH & punt_input_count = OB_CREDITS & ingress_count > 0;

-- Every rule moves a packet, beat, credit or return forward or uses up the tracker's
-- budget, so no state repeats and a state with no rule enabled is the only deadlock.
-- The verifier is built with stuck-state deadlock detection, and this rule keeps the
-- drained end states from counting as stuck.
function drained(): boolean;
begin
  return
    ingress_count = 0 & tracker_credits = INGRESS_CREDITS & !run_active & punt_count = 0
    & !feed_valid & other_count = 0 & answer_count = 0
    & (forall r: Request do
         request_place[r] = NOT_SENT | request_place[r] = SENT_OUT | request_place[r] = LOST
       end)
    & run_input_count = 0 & punt_input_count = 0
    & runs_waiting = 0 & return_queue = 0
    & (forall p: Port do scanner_credits[p] = SCAN_DEPTH end)
    & (forall s: Slot do
         !bank_slot[s].busy & !outstanding[s] & !pending_return[s].valid & !done_wire[s]
         & !stray_return[s]
         & forall e: Epoch do forall u: Unit do
             place[s][e][u] = UNSENT | place[s][e][u] = DONE
           end end
       end);
end;

rule "drained"
  drained()
==>
begin
end;
