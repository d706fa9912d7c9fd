-- SIZES AND SWITCHES

const
  PACKETS       : 5;      -- one message, PSN 0 to 4, AckReq on the last
  WINDOW        : 4;      -- offsets 1 to 3 are tracked, 4 and up are beyond
  MAX_RANGES    : 2;
  FORWARD_CAP   : 2;      -- headers on the wire
  RETURN_CAP    : 2;      -- descriptors on the wire
  EVENT_SLOTS   : 2;
  DESC_SLOTS    : 2;
  ACK_COUNT     : 2;
  LOSSES        : 2;      -- drops on both wires in one connection lifetime
  COPIES        : 1;      -- duplicated headers in one connection lifetime
  ALLOW_ABORT   : true;   -- software may close a connection with data outstanding
  EXCUSE_BEYOND : true;   -- a PSN dropped beyond the window is left to the requester timeout

type
  psn_t        : 0..PACKETS-1;
  seq_t        : 0..PACKETS;
  offset_t     : 1..WINDOW-1;
  range_index  : 0..MAX_RANGES-1;
  range_count  : 0..MAX_RANGES;
  generation_t : 0..1;
  event_kind   : enum { EV_ACK, EV_IMMEDIATE, EV_NAK, EV_CLOSE };
  command_t    : enum { CMD_IDLE, CMD_CLOSING, CMD_CLOSED };
  wire_kind    : enum { WIRE_ACK, WIRE_NAK };

  context_t : record
    open     : boolean;
    epsn     : seq_t;
    count    : range_count;
    first    : array [range_index] of offset_t;
    last     : array [range_index] of offset_t;
    gap_open : boolean;
    nak_sent : boolean;
    ack_owed : boolean;
    expired  : boolean;   -- abstract time: the gap timer has passed its limit
  end;

  event_t : record
    kind       : event_kind;
    value      : seq_t;         -- expected PSN; the descriptor carries value - 1 for an ACK
    generation : generation_t;
  end;

  descriptor_t : record
    nak        : boolean;
    value      : seq_t;
    generation : generation_t;
  end;

var
  -- requester
  active      : boolean;
  una         : seq_t;
  next_psn    : seq_t;
  sent_high   : seq_t;

  -- wires
  forward     : array [psn_t] of 0..FORWARD_CAP;
  losses      : 0..LOSSES;
  copies      : 0..COPIES;
  returning   : array [wire_kind] of array [seq_t] of 0..RETURN_CAP;

  -- slice
  context     : context_t;
  timeout_op  : boolean;
  events      : array [0..EVENT_SLOTS-1] of event_t;
  event_count : 0..EVENT_SLOTS;

  -- NACK partition
  entry_valid : boolean;
  entry_value : seq_t;
  entry_count : 1..ACK_COUNT;
  entry_gen   : generation_t;
  lane_sent   : boolean;
  lane_recent : boolean;          -- abstract time: NAK_PACE has not passed since the last NAK
  lane_gen    : generation_t;
  descs       : array [0..DESC_SLOTS-1] of descriptor_t;
  desc_count  : 0..DESC_SLOTS;
  nack_closed : boolean;
  fence       : 0..DESC_SLOTS;    -- descriptors queued ahead of the close marker

  -- software
  command     : command_t;
  generation  : generation_t;

  -- checking state
  accepted    : array [psn_t] of boolean;
  epsn_high   : seq_t;
  tail_arrived : boolean;         -- the last copy sent of the last PSN reached the tracker
  beyond_drop : array [psn_t] of boolean;
  lost_high   : seq_t;            -- highest ACK dropped on the return wire

-- WIRE TOTALS

function forward_total() : 0..PACKETS*FORWARD_CAP;
var total : 0..PACKETS*FORWARD_CAP;
begin
  total := 0;
  for p : psn_t do total := total + forward[p]; end;
  return total;
end;

function return_total() : 0..3*(PACKETS+1)*RETURN_CAP;
var total : 0..3*(PACKETS+1)*RETURN_CAP;
begin
  total := 0;
  for n : wire_kind do
    for v : seq_t do total := total + returning[n][v]; end;
  end;
  return total;
end;

-- EVENT QUEUE

procedure push_event(kind : event_kind; value : seq_t);
begin
  assert event_count < EVENT_SLOTS "event queue overflow";
  events[event_count].kind := kind;
  events[event_count].generation := generation;
  if kind = EV_CLOSE then
    undefine events[event_count].value;
  else
    events[event_count].value := value;
  end;
  event_count := event_count + 1;
end;

procedure pop_event();
begin
  for i : 0..EVENT_SLOTS-2 do
    events[i] := events[i+1];
  end;
  undefine events[EVENT_SLOTS-1];
  event_count := event_count - 1;
end;

-- ACK events of headers take a free slot or leave the ACK owed
procedure header_ack(kind : event_kind);
begin
  if event_count < EVENT_SLOTS then
    push_event(kind, context.epsn);
  else
    context.ack_owed := true;
  end;
end;

-- CONTEXT

procedure close_context();
begin
  context.open := false;
  context.epsn := 0;
  context.count := 0;
  undefine context.first;
  undefine context.last;
  context.gap_open := false;
  context.nak_sent := false;
  context.ack_owed := false;
  context.expired := false;
end;

procedure start_gap();
begin
  context.gap_open := true;
  context.nak_sent := false;
  context.expired := false;
end;

procedure remove_range(r : range_index);
begin
  for i : range_index do
    if i >= r & i < context.count - 1 then
      context.first[i] := context.first[i+1];
      context.last[i] := context.last[i+1];
    end;
  end;
  undefine context.first[context.count - 1];
  undefine context.last[context.count - 1];
  context.count := context.count - 1;
end;

procedure insert_range(r : range_index; d : offset_t);
begin
  for i : range_index do
    if MAX_RANGES - 1 - i > r & MAX_RANGES - 1 - i <= context.count then
      context.first[MAX_RANGES - 1 - i] := context.first[MAX_RANGES - 2 - i];
      context.last[MAX_RANGES - 1 - i] := context.last[MAX_RANGES - 2 - i];
    end;
  end;
  context.first[r] := d;
  context.last[r] := d;
  context.count := context.count + 1;
end;

function in_ranges(d : 0..PACKETS) : boolean;
begin
  for i : range_index do
    if i < context.count then
      if context.first[i] <= d & d <= context.last[i] then return true; end;
    end;
  end;
  return false;
end;

-- MERGE

procedure in_order(psn : psn_t);
var advance : 1..PACKETS;
var absorbed : boolean;
begin
  assert !accepted[psn] "PSN accepted twice";
  accepted[psn] := true;

  absorbed := false;
  advance := 1;
  if context.count > 0 then
    if context.first[0] = 1 then
      advance := context.last[0] + 1;
      absorbed := true;
      remove_range(0);
    end;
  end;
  for p : psn_t do
    if p >= context.epsn & p < context.epsn + advance then
      assert accepted[p] "delivered a PSN that never arrived";
    end;
  end;
  context.epsn := context.epsn + advance;
  for i : range_index do
    if i < context.count then
      context.first[i] := context.first[i] - advance;
      context.last[i] := context.last[i] - advance;
    end;
  end;
  if context.epsn > epsn_high then epsn_high := context.epsn; end;

  if absorbed & context.count > 0 then
    context.nak_sent := false;
    context.expired := false;
  elsif context.count = 0 & context.gap_open then
    context.gap_open := false;
    context.nak_sent := false;
    context.expired := false;
  end;

  if psn = PACKETS - 1 | absorbed then
    header_ack(EV_ACK);
  end;
end;

procedure out_of_order(psn : psn_t; d : offset_t);
var done : boolean;
begin
  done := false;
  for i : range_index do
    if !done & i < context.count then
      if d = context.last[i] + 1 then
        if i + 1 < context.count then
          if d + 1 = context.first[i+1] then
            context.last[i] := context.last[i+1];
            remove_range(i+1);
            done := true;
          end;
        end;
        if !done then
          context.last[i] := d;
          done := true;
        end;
      elsif d + 1 = context.first[i] then
        context.first[i] := d;
        done := true;
      elsif d < context.first[i] then
        if context.count = MAX_RANGES then
          return;
        end;
        insert_range(i, d);
        done := true;
      end;
    end;
  end;
  if !done then
    if context.count = MAX_RANGES then
      return;
    end;
    insert_range(context.count, d);
  end;

  assert !accepted[psn] "PSN accepted twice";
  accepted[psn] := true;
  if context.count = 1 & !context.gap_open then
    start_gap();
  end;
end;

procedure receive_header(psn : psn_t);
var d : 0..PACKETS;
begin
  if psn = PACKETS - 1 then tail_arrived := true; end;
  assert context.open "header for a closed connection";

  if psn < context.epsn then
    header_ack(EV_IMMEDIATE);
  else
    d := psn - context.epsn;
    if d = 0 then
      in_order(psn);
    elsif d < WINDOW then
      if in_ranges(d) then
        header_ack(EV_IMMEDIATE);
      else
        out_of_order(psn, d);
      end;
    else
      beyond_drop[psn] := true;
      if !context.gap_open then
        start_gap();
      end;
    end;
  end;
end;

-- TIMEOUT OP IN M

procedure timeout_check();
begin
  if context.open & context.gap_open & context.expired then
    push_event(EV_NAK, context.epsn);
    context.nak_sent := true;
    context.expired := false;
    context.ack_owed := false;
  elsif context.open & context.ack_owed then
    push_event(EV_ACK, context.epsn);
    context.ack_owed := false;
  end;
end;

-- NACK PARTITION

procedure push_descriptor(nak : boolean; value : seq_t);
begin
  assert desc_count < DESC_SLOTS "descriptor queue overflow";
  descs[desc_count].nak := nak;
  descs[desc_count].value := value;
  descs[desc_count].generation := generation;
  desc_count := desc_count + 1;
end;

procedure clear_entry();
begin
  entry_valid := false;
  undefine entry_value;
  undefine entry_count;
  undefine entry_gen;
end;

procedure clear_lane();
begin
  lane_sent := false;
  lane_recent := false;
  undefine lane_gen;
end;

function event_writes_descriptor() : boolean;
begin
  switch events[0].kind
    case EV_ACK:
      return entry_valid & entry_count + 1 >= ACK_COUNT | !entry_valid & ACK_COUNT = 1;
    case EV_IMMEDIATE:
      return true;
    case EV_NAK:
      return !(lane_sent & lane_recent);
    case EV_CLOSE:
      return false;
  end;
end;

-- RULE GUARDS

function can_send() : boolean;
begin
  return active & next_psn < PACKETS & forward_total() < FORWARD_CAP;
end;

function can_merge_event() : boolean;
begin
  return event_count > 0 & (desc_count < DESC_SLOTS | !event_writes_descriptor());
end;

function can_transmit() : boolean;
begin
  return desc_count > 0 & return_total() < RETURN_CAP;
end;

-- Everything but the requester timeout and software commands
function protocol_can_move() : boolean;
begin
  return can_send()
       | forward_total() > 0
       | return_total() > 0
       | context.open & context.gap_open & !context.expired
       | context.open & (context.expired | context.ack_owed) & !timeout_op
       | timeout_op & event_count < EVENT_SLOTS
       | can_merge_event()
       | entry_valid & desc_count < DESC_SLOTS
       | lane_recent
       | can_transmit()
       | command = CMD_CLOSING & nack_closed & fence = 0;
end;

-- REQUESTER

rule "send"
  can_send()
==>
begin
  forward[next_psn] := forward[next_psn] + 1;
  if next_psn = PACKETS - 1 then tail_arrived := false; end;
  next_psn := next_psn + 1;
  if next_psn > sent_high then sent_high := next_psn; end;
end;

-- The timer is long against everything else, so it fires only when nothing
-- else can move. The tracker cannot know of a tail lost on the forward wire
-- or an ACK lost on the return wire, and every other wait is an error.
rule "requester timeout"
  active & una < next_psn & !protocol_can_move()
==>
begin
  assert !accepted[PACKETS-1] & !tail_arrived
       | una < lost_high
       | EXCUSE_BEYOND & exists p : psn_t do beyond_drop[p] & !accepted[p] end
    "requester needs its own timeout";
  next_psn := una;
end;

ruleset kind : wire_kind; v : seq_t do
  rule "return deliver"
    returning[kind][v] > 0
  ==>
  begin
    returning[kind][v] := returning[kind][v] - 1;
    if active then
      assert v <= sent_high "ACK or NAK for a PSN never sent";
      if kind != WIRE_ACK then
        if v >= una then
          una := v;
          next_psn := v;
        end;
      elsif v > una then
        una := v;
        if next_psn < una then next_psn := una; end;
      end;
    end;
  end;

  rule "return drop"
    returning[kind][v] > 0 & losses < LOSSES
  ==>
  begin
    losses := losses + 1;
    returning[kind][v] := returning[kind][v] - 1;
    if active & kind = WIRE_ACK & v > lost_high then lost_high := v; end;
  end;
endruleset;

-- FORWARD WIRE

ruleset p : psn_t do
  rule "header deliver"
    forward[p] > 0
  ==>
  begin
    forward[p] := forward[p] - 1;
    receive_header(p);
  end;

  rule "header drop"
    forward[p] > 0 & losses < LOSSES
  ==>
  begin
    losses := losses + 1;
    forward[p] := forward[p] - 1;
  end;

  rule "header duplicate"
    forward[p] > 0 & forward_total() < FORWARD_CAP & copies < COPIES
  ==>
  begin
    copies := copies + 1;
    forward[p] := forward[p] + 1;
  end;
endruleset;

-- GAP TIMER AND SCANNER

rule "gap expiry"
  context.open & context.gap_open & !context.expired
==>
begin
  context.expired := true;
end;

rule "scanner raises timeout op"
  context.open & (context.expired | context.ack_owed) & !timeout_op
==>
begin
  timeout_op := true;
end;

-- Reservation and M are one step here, so no header can take the slot between.
rule "timeout op"
  timeout_op & event_count < EVENT_SLOTS
==>
begin
  timeout_op := false;
  timeout_check();
end;

-- NACK PARTITION RULES

rule "merge event"
  can_merge_event()
==>
var head : event_t;
begin
  head := events[0];
  pop_event();

  if head.kind != EV_CLOSE then
    assert !nack_closed "event from a closed connection";
    assert head.generation = generation "event from before the close";
  end;

  switch head.kind
    case EV_ACK:
      if entry_valid then
        entry_value := head.value;
        entry_count := entry_count + 1;
      else
        entry_valid := true;
        entry_value := head.value;
        entry_count := 1;
        entry_gen := head.generation;
      end;
      if entry_count >= ACK_COUNT then
        push_descriptor(false, entry_value);
        clear_entry();
      end;

    case EV_IMMEDIATE:
      push_descriptor(false, head.value);
      clear_entry();

    case EV_NAK:
      if lane_sent & lane_recent then
        assert lane_gen = generation "pacing lane from before the close";
      else
        lane_sent := true;
        lane_recent := true;
        lane_gen := head.generation;
        clear_entry();
        push_descriptor(true, head.value);
      end;

    case EV_CLOSE:
      clear_entry();
      clear_lane();
      nack_closed := true;
      fence := desc_count;
  end;
end;

rule "ACK age flush"
  entry_valid & desc_count < DESC_SLOTS
==>
begin
  push_descriptor(false, entry_value);
  clear_entry();
end;

rule "NAK pace passes"
  lane_recent
==>
begin
  lane_recent := false;
end;

rule "transmit"
  can_transmit()
==>
begin
  assert descs[0].generation = generation "descriptor from before the close";
  assert !(command = CMD_CLOSING & nack_closed & fence = 0) "descriptor after the close marker";
  if !descs[0].nak then
    returning[WIRE_ACK][descs[0].value] := returning[WIRE_ACK][descs[0].value] + 1;
  else
    returning[WIRE_NAK][descs[0].value] := returning[WIRE_NAK][descs[0].value] + 1;
  end;
  for i : 0..DESC_SLOTS-2 do
    descs[i] := descs[i+1];
  end;
  undefine descs[DESC_SLOTS-1];
  desc_count := desc_count - 1;
  if fence > 0 then fence := fence - 1; end;
end;

-- SOFTWARE COMMANDS

-- Software stops traffic first, so the forward wire is empty at a close.
rule "close"
  command = CMD_IDLE & context.open & forward_total() = 0
  & (ALLOW_ABORT | una = PACKETS) & event_count < EVENT_SLOTS
==>
begin
  close_context();
  push_event(EV_CLOSE, 0);
  active := false;
  command := CMD_CLOSING;
end;

rule "close done"
  command = CMD_CLOSING & nack_closed & fence = 0
==>
begin
  command := CMD_CLOSED;
end;

-- Descriptors on the return wire belong to the retired requester and are
-- discarded with it.
rule "reopen"
  command = CMD_CLOSED & event_count < EVENT_SLOTS
==>
begin
  assert event_count = 0 "event left over from the close";
  assert desc_count = 0 "descriptor left over from the close";
  assert !entry_valid & !lane_sent "ACK entry or pacing lane left over from the close";

  generation := 1 - generation;
  context.open := true;
  nack_closed := false;
  fence := 0;
  command := CMD_IDLE;
  for n : wire_kind do
    for v : seq_t do returning[n][v] := 0; end;
  end;

  active := true;
  una := 0;
  next_psn := 0;
  sent_high := 0;
  for p : psn_t do accepted[p] := false; end;
  epsn_high := 0;
  tail_arrived := false;
  for p : psn_t do beyond_drop[p] := false; end;
  lost_high := 0;
  losses := 0;
  copies := 0;
end;

-- START

startstate
begin
  active := true;
  una := 0;
  next_psn := 0;
  sent_high := 0;
  for p : psn_t do forward[p] := 0; end;
  for n : wire_kind do
    for v : seq_t do returning[n][v] := 0; end;
  end;

  close_context();
  context.open := true;
  timeout_op := false;
  undefine events;
  event_count := 0;

  clear_entry();
  clear_lane();
  undefine descs;
  desc_count := 0;
  nack_closed := false;
  fence := 0;

  command := CMD_IDLE;
  generation := 0;

  for p : psn_t do accepted[p] := false; end;
  epsn_high := 0;
  tail_arrived := false;
  for p : psn_t do beyond_drop[p] := false; end;
  lost_high := 0;
  losses := 0;
  copies := 0;
end;

-- INVARIANTS

invariant "tracker matches the accepted PSNs"
  context.open ->
    forall p : psn_t do
      accepted[p] = (p < context.epsn | p >= context.epsn & p - context.epsn < WINDOW & in_ranges(p - context.epsn))
    end;

invariant "ranges sorted and apart"
  context.open ->
    forall i : range_index do
      i < context.count ->
        context.first[i] <= context.last[i]
        & (i + 1 < context.count -> context.last[i] + 1 < context.first[i+1])
    end;

invariant "ranges only with an open gap"
  context.count > 0 -> context.gap_open;

invariant "no ACK beyond what was received"
  una <= epsn_high
  & (entry_valid & entry_gen = generation -> entry_value <= epsn_high)
  & forall i : 0..EVENT_SLOTS-1 do
      i < event_count & events[i].kind != EV_CLOSE & events[i].generation = generation
        -> events[i].value <= epsn_high
    end
  & forall i : 0..DESC_SLOTS-1 do
      i < desc_count & descs[i].generation = generation -> descs[i].value <= epsn_high
    end
  & forall n : wire_kind do
      forall v : seq_t do
        returning[n][v] > 0 -> v <= epsn_high
      end
    end;

invariant "delivered in order"
  context.open -> context.epsn = epsn_high;

liveness "requester completes"
  una = PACKETS | !active;
