-- This model is cut down to run in under five minutes. It leaves out:
--   one connection carrying one five-packet message, so no ACK table
--   eviction, no fifth-range drop and no PSN wrap;
--   network duplication (copies come only from retransmission), and more
--   than one loss in a connection lifetime (LOSSES = 2 takes about eight
--   minutes on four threads);
--   the descriptor queue and output buffer, folded into the return wire;
--   the scanner walk, reorder-time arithmetic, NAK_PACE and ACK_AGE, which
--   are nondeterministic events here;
--   the timeout slot, so a waiting timeout op whose connection has nothing
--   due is not dropped but finds nothing to do in M;
--   the open and query commands, other than the reopen after a close.

-- SIZES AND SWITCHES

const
  PACKETS       : 5;      -- one message, PSN 0 to 4, AckReq on the last
  WINDOW        : 4;      -- offsets 1 to 3 are tracked, 4 and up are beyond
  MAX_RANGES    : 2;
  FORWARD_CAP   : 2;      -- headers on the wire
  RETURN_CAP    : 2;      -- descriptors on the wire
  EVENT_SLOTS   : 2;
  ACK_COUNT     : 2;
  LOSSES        : 1;      -- drops on both wires in one connection lifetime
  ALLOW_ABORT   : true;   -- software may close a connection with data outstanding
  EXCUSE_BEYOND : true;   -- a PSN dropped beyond the window is left to the requester timeout

type
  psn_t       : 0..PACKETS-1;
  seq_t       : 0..PACKETS;
  offset_t    : 1..WINDOW-1;
  range_index : 0..MAX_RANGES-1;
  range_count : 0..MAX_RANGES;
  event_kind  : enum { EV_ACK, EV_IMMEDIATE, EV_NAK, EV_CLOSE };
  wire_kind   : enum { WIRE_ACK, WIRE_NAK };
  command_t   : enum { CMD_IDLE, CMD_CLOSING, CMD_CLOSED };

  context_t : record
    open     : boolean;
    epsn     : seq_t;
    count    : range_count;
    first    : array [range_index] of offset_t;
    last     : array [range_index] of offset_t;
    gap_open : boolean;
    nak_sent : boolean;
    ack_owed : boolean;
    expired  : boolean;   -- the gap timer has passed its limit
  end;

  event_t : record
    kind  : event_kind;
    value : seq_t;        -- expected PSN; an ACK descriptor carries value - 1
  end;

var
  -- requester
  active       : boolean;
  una          : seq_t;
  next_psn     : seq_t;

  -- wires
  forward      : array [psn_t] of 0..FORWARD_CAP;
  returning    : array [wire_kind] of array [seq_t] of 0..RETURN_CAP;
  stale        : 0..RETURN_CAP;   -- descriptors that the requester will ignore
  losses       : 0..LOSSES;

  -- slice
  context      : context_t;
  timeout_op   : boolean;
  events       : array [0..EVENT_SLOTS-1] of event_t;
  event_count  : 0..EVENT_SLOTS;

  -- NACK partition
  entry_valid  : boolean;
  entry_value  : seq_t;
  entry_count  : 1..ACK_COUNT;
  lane_sent    : boolean;
  lane_recent  : boolean;         -- NAK_PACE has not passed since the last NAK
  nack_closed  : boolean;

  -- software
  command      : command_t;

  -- checking state
  accepted     : array [psn_t] of boolean;
  epsn_high    : seq_t;
  tail_arrived : boolean;         -- the last copy sent of the last PSN reached the tracker
  beyond_high  : seq_t;           -- highest PSN + 1 dropped beyond the window
  lost_high    : seq_t;           -- highest ACK dropped on the return wire

-- WIRE TOTALS

function forward_total() : 0..PACKETS*FORWARD_CAP;
var total : 0..PACKETS*FORWARD_CAP;
begin
  total := 0;
  for p : psn_t do total := total + forward[p]; end;
  return total;
end;

function return_total() : 0..(2*(PACKETS+1)+1)*RETURN_CAP;
var total : 0..(2*(PACKETS+1)+1)*RETURN_CAP;
begin
  total := stale;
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
  if kind = EV_CLOSE then
    undefine events[event_count].value;
  else
    events[event_count].value := value;
  end;
  event_count := event_count + 1;
end;

procedure pop_event();
begin
  for i : 0..EVENT_SLOTS-1 do
    if i + 1 < EVENT_SLOTS then events[i] := events[i+1]; end;
  end;
  undefine events[EVENT_SLOTS-1];
  event_count := event_count - 1;
end;

-- The scanner is folded in: an owed ACK raises the timeout op at once. An
-- event sent here carries the live epsn, so it covers an owed ACK as well.
procedure header_ack(kind : event_kind);
begin
  if event_count < EVENT_SLOTS then
    push_event(kind, context.epsn);
    context.ack_owed := false;
  else
    context.ack_owed := true;
    timeout_op := true;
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
  assert context.open "header for a closed connection";
  if psn = PACKETS - 1 then tail_arrived := true; end;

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
      if psn + 1 > beyond_high then beyond_high := psn + 1; end;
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
    -- Pacing may drop the NAK, so the owed ACK still follows.
    if context.ack_owed then
      timeout_op := true;
    end;
  elsif context.open & context.ack_owed then
    push_event(EV_ACK, context.epsn);
    context.ack_owed := false;
  end;
end;

-- An ACK at or below una, or a NAK below it, changes nothing at the
-- requester. Counting such descriptors together keeps the state space small.
procedure retire_stale();
begin
  for v : seq_t do
    if active & v <= una then
      stale := stale + returning[WIRE_ACK][v];
      returning[WIRE_ACK][v] := 0;
    end;
    if active & v < una then
      stale := stale + returning[WIRE_NAK][v];
      returning[WIRE_NAK][v] := 0;
    end;
  end;
end;

-- NACK PARTITION

-- The descriptor queue and the output buffer are folded into the wire, which
-- reorders anyway.
procedure transmit(kind : wire_kind; value : seq_t);
begin
  assert !nack_closed "descriptor behind the close marker";
  assert return_total() < RETURN_CAP "return wire overflow";
  returning[kind][value] := returning[kind][value] + 1;
  retire_stale();
end;

procedure clear_entry();
begin
  entry_valid := false;
  undefine entry_value;
  undefine entry_count;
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
  return event_count > 0 & (return_total() < RETURN_CAP | !event_writes_descriptor());
end;

-- Everything but the requester timeout and software commands
function protocol_can_move() : boolean;
begin
  return can_send()
       | forward_total() > 0
       | return_total() > 0
       | context.open & context.gap_open & !context.expired
       | timeout_op & event_count < EVENT_SLOTS
       | can_merge_event()
       | entry_valid & return_total() < RETURN_CAP
       | lane_recent
       | command = CMD_CLOSING & nack_closed;
end;

-- REQUESTER

rule "send"
  can_send()
==>
begin
  forward[next_psn] := forward[next_psn] + 1;
  if next_psn = PACKETS - 1 then tail_arrived := false; end;
  next_psn := next_psn + 1;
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
       | EXCUSE_BEYOND & beyond_high > 0 & !accepted[beyond_high - 1]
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
      if kind = WIRE_NAK then
        if v >= una then
          una := v;
          next_psn := v;
        end;
      elsif v > una then
        una := v;
        if next_psn < una then next_psn := una; end;
      end;
      retire_stale();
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

rule "stale deliver"
  stale > 0
==>
begin
  stale := stale - 1;
end;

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

endruleset;

-- GAP TIMER

-- Expiry also stands for the scanner finding it.
rule "gap expiry"
  context.open & context.gap_open & !context.expired
==>
begin
  context.expired := true;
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
      end;
      if entry_count >= ACK_COUNT then
        transmit(WIRE_ACK, entry_value);
        clear_entry();
      end;

    case EV_IMMEDIATE:
      transmit(WIRE_ACK, head.value);
      clear_entry();

    case EV_NAK:
      if !(lane_sent & lane_recent) then
        lane_sent := true;
        lane_recent := true;
        clear_entry();
        transmit(WIRE_NAK, head.value);
      end;

    case EV_CLOSE:
      clear_entry();
      lane_sent := false;
      lane_recent := false;
      nack_closed := true;
  end;
end;

rule "ACK age flush"
  entry_valid & return_total() < RETURN_CAP
==>
begin
  transmit(WIRE_ACK, entry_value);
  clear_entry();
end;

rule "NAK pace passes"
  lane_recent
==>
begin
  lane_recent := false;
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
  undefine una;
  undefine next_psn;
  undefine accepted;
  undefine tail_arrived;
  undefine beyond_high;
  undefine lost_high;
  command := CMD_CLOSING;
end;

rule "close done"
  command = CMD_CLOSING & nack_closed
==>
begin
  command := CMD_CLOSED;
end;

-- Descriptors still on the return wire belong to the retired requester and
-- are discarded with it.
rule "reopen"
  command = CMD_CLOSED & event_count < EVENT_SLOTS
==>
begin
  assert event_count = 0 "event left over from the close";
  assert !entry_valid & !lane_sent & !lane_recent "ACK entry or pacing lane left over from the close";

  context.open := true;
  nack_closed := false;
  command := CMD_IDLE;
  for n : wire_kind do
    for v : seq_t do returning[n][v] := 0; end;
  end;
  stale := 0;
  losses := 0;

  active := true;
  una := 0;
  next_psn := 0;
  for p : psn_t do accepted[p] := false; end;
  epsn_high := 0;
  tail_arrived := false;
  beyond_high := 0;
  lost_high := 0;
end;

-- START

startstate
begin
  active := true;
  una := 0;
  next_psn := 0;

  for p : psn_t do forward[p] := 0; end;
  for n : wire_kind do
    for v : seq_t do returning[n][v] := 0; end;
  end;
  stale := 0;
  losses := 0;

  close_context();
  context.open := true;
  timeout_op := false;
  undefine events;
  event_count := 0;

  clear_entry();
  lane_sent := false;
  lane_recent := false;
  nack_closed := false;

  command := CMD_IDLE;

  for p : psn_t do accepted[p] := false; end;
  epsn_high := 0;
  tail_arrived := false;
  beyond_high := 0;
  lost_high := 0;
end;

-- INVARIANTS

invariant "tracker matches the accepted PSNs"
  context.open ->
    forall p : psn_t do
      accepted[p] = (p < context.epsn | p - context.epsn < WINDOW & in_ranges(p - context.epsn))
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

invariant "delivered in order"
  context.open -> context.epsn = epsn_high;

invariant "no ACK beyond what was received"
  (active -> una <= epsn_high)
  & (entry_valid -> entry_value <= epsn_high)
  & forall i : 0..EVENT_SLOTS-1 do
      i < event_count & events[i].kind != EV_CLOSE -> events[i].value <= epsn_high
    end
  & forall n : wire_kind do
      forall v : seq_t do
        returning[n][v] > 0 -> v <= epsn_high
      end
    end;
