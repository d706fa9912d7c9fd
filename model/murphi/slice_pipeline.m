-- This model is cut down to run in under five minutes. It leaves out:
--   the merge and the gap timer (a context is one bit for "last written"
--   plus ack_owed), so every header carries AckReq, no gap expires, and a
--   timeout op only sends owed ACKs;
--   duplicates, whose write can change ack_owed alone (with them the model
--   runs past five minutes);
--   ingress queues deeper than one entry, header credits, and more than one
--   new op per cycle;
--   the scanner walk order (a scanner may pick any idle word or entry);
--   a fill and a write-back of two connections of one bank, which needs
--   four connections and runs far longer than five minutes;
--   issue order on port 1, which uses the same queue logic as port 0;
--   commands (COMMANDS = 1 adds close commands on local 0 and runs in about
--   five minutes), open, query and the clearing after reset.

-- SIZES AND SWITCHES

const
  ENTRIES       : 2;      -- context cache entries
  CONNECTIONS   : 3;      -- local 0 and 2 in bank 0, local 1 in bank 1
  EVENT_SLOTS   : 2;
  COMMANDS      : 0;      -- 1 adds close commands on local 0

type
  entry_t  : 0..ENTRIES-1;
  conn_t   : 0..CONNECTIONS-1;
  bank_t   : 0..1;
  seq_t    : 0..1;        -- issue order of headers in their port
  slots_t  : 0..EVENT_SLOTS;
  source_t : enum { SRC_PORT0, SRC_PORT1, SRC_TIMEOUT, SRC_COMMAND };

  -- A copy of a context is either the last one written at M or stale, so one
  -- bit stands for the interval and timer words apart from ack_owed.
  context_t : record
    current : boolean;
    owed    : boolean;
  end;

  op_t : record
    valid  : boolean;
    source : source_t;
    conn   : conn_t;
    seq    : seq_t;       -- port 0 headers only
  end;

  entry_state : record
    valid : boolean;
    tag   : conn_t;
    dirty : boolean;
    data  : context_t;
  end;

  buffer_t : record
    valid : boolean;
    conn  : conn_t;
    data  : context_t;
  end;

var
  -- Q
  port_queue   : array [0..1] of op_t;
  round_robin  : 0..1;
  timeout_slot : op_t;
  timeout_from_store : boolean;   -- the store scanner took the waiting op
  timeout_fresh : boolean;        -- the waiting op was taken in the last cycle
  command_slot : op_t;
  issue_seq    : seq_t;       -- port 0 only; port 1 goes through the same queue logic

  -- L, F, M, E
  l_op         : op_t;
  f_op         : op_t;
  f_victim     : entry_t;
  m_op         : op_t;
  m_entry      : entry_t;
  e_event      : boolean;
  e_covers     : boolean;     -- the op in M left its connection nothing due
  e_conn       : conn_t;

  -- cache, eviction buffer, stores
  cache        : array [entry_t] of entry_state;
  lru          : entry_t;
  evict        : buffer_t;
  store        : array [conn_t] of context_t;

  -- event slots
  occupancy    : slots_t;   -- entries in the NACK partition queue
  taken        : slots_t;   -- reserved or claimed slots whose event has not left E

  -- checking state
  m_seq        : seq_t;
  command_busy : boolean;
  covered      : boolean;     -- an op in M covered the waiting timeout op
  cached_wait  : boolean;     -- a store scanner's op waited through a cycle with its connection cached

-- FUNCTIONS

function bank_of(c : conn_t) : bank_t;
begin
  return c % 2;
end;

function lookup(c : conn_t) : 0..ENTRIES;
begin
  for e : entry_t do
    if cache[e].valid & cache[e].tag = c then return e; end;
  end;
  return ENTRIES;
end;

procedure clear_op(var x : op_t);
begin
  undefine x;
  x.valid := false;
end;

-- The cache scanner sees the live copy. The store scanner reads the store
-- word even while the connection is cached or in the eviction buffer, and
-- that word can still hold an owed ACK that the live copy has sent. Whether
-- the bank is idle for the store scanner is decided inside the cycle.
function cache_sees_owed(c : conn_t) : boolean;
begin
  if lookup(c) != ENTRIES then
    return cache[lookup(c)].data.owed;
  end;
  return false;
end;

-- CLOCK

-- One firing is one clock cycle. The parameters are the inputs of the cycle:
-- at most one new header (port, connection) or close command, a drain of the
-- NACK queue, a hit of the cache scanner or the store scanner on a
-- connection, and whether the timeout op is urgent (16 cycles, or 32 for an
-- owed ACK alone).
ruleset arrival : 0..2*CONNECTIONS+COMMANDS; drain : boolean; waited : boolean; scan : 0..2*CONNECTIONS do
  rule "cycle"
    (drain -> occupancy > 0)
    & (arrival > 0 & arrival <= 2*CONNECTIONS -> !port_queue[(arrival - 1) / CONNECTIONS].valid)
    & (arrival > 2*CONNECTIONS -> !command_busy)
    & (waited -> timeout_slot.valid)
    & (scan > 0 -> !timeout_slot.valid)
    & (scan > 0 & scan <= CONNECTIONS -> cache_sees_owed(scan - 1))
    & (scan > CONNECTIONS -> store[scan - 1 - CONNECTIONS].owed)
  ==>
  var l_hit      : 0..ENTRIES;
  var l_victim   : entry_t;
  var l_miss     : boolean;
  var l_stall    : boolean;
  var fill_bank  : 0..2;          -- 2 when no fill read in this cycle
  var writeback  : boolean;
  var wb_bank    : 0..2;          -- 2 when no write-back in this cycle
  var base_free  : slots_t;
  var yield      : boolean;
  var reserve_ok : boolean;
  var pick       : 0..4;          -- command, timeout op, port 0, port 1
  var claim_free : boolean;
  var held       : boolean;       -- the last slot is kept for the waiting op's connection
  var bypass     : boolean;
  var fill       : context_t;
  var released   : boolean;       -- a timeout op that found nothing to send
  var drop       : boolean;
  var stale      : boolean;       -- the waiting op came from the store word of a cached connection
  var c          : conn_t;
  var port       : 0..1;
  var next_l     : op_t;
  var next_f     : op_t;
  var next_m     : op_t;
  var next_entry : entry_t;
  begin
    -- L LOOKUP
    l_hit := ENTRIES;
    l_miss := false;
    l_stall := false;
    fill_bank := 2;
    if l_op.valid then
      l_hit := lookup(l_op.conn);
      if l_hit = ENTRIES then
        if m_op.valid then
          l_victim := (m_entry + 1) % ENTRIES;
        else
          l_victim := lru;
        end;
        if cache[l_victim].valid & cache[l_victim].dirty & evict.valid then
          l_stall := true;
        else
          l_miss := true;
          fill_bank := bank_of(l_op.conn);
        end;
      end;
    end;

    -- BANK PORTS
    writeback := evict.valid & fill_bank != bank_of(evict.conn);
    wb_bank := writeback ? bank_of(evict.conn) : 2;
    assert !l_stall | writeback "miss waits on a buffer that cannot drain";

    -- ARBITER
    base_free := occupancy + taken >= EVENT_SLOTS ? 0 : EVENT_SLOTS - occupancy - taken;

    -- A header in M leaves the last slot to an urgent timeout op or a close,
    -- and otherwise a reservation needs two slots while M holds a header.
    yield := timeout_slot.valid & waited | command_slot.valid;

    -- Every op here is for an owed ACK alone, so until it is urgent only a
    -- header of its own connection takes the last slot.
    held := timeout_slot.valid & !waited & !timeout_fresh
          & m_op.valid & (m_op.source = SRC_PORT0 | m_op.source = SRC_PORT1)
          & m_op.conn != timeout_slot.conn;
    claim_free := base_free > 1 | base_free = 1 & !yield & !held;
    reserve_ok := base_free > 1
                | base_free = 1 & !(m_op.valid & (m_op.source = SRC_PORT0 | m_op.source = SRC_PORT1) & claim_free);

    pick := 0;
    if !l_op.valid | l_hit != ENTRIES then
      if command_slot.valid & reserve_ok then
        pick := 1;
      elsif timeout_slot.valid & reserve_ok
            & (waited | !port_queue[0].valid & !port_queue[1].valid) then
        pick := 2;
      elsif port_queue[round_robin].valid then
        pick := 3 + round_robin;
      elsif port_queue[1 - round_robin].valid then
        pick := 4 - round_robin;
      end;
    end;

    -- E
    if drain then
      occupancy := occupancy - 1;
    end;
    if e_event then
      assert occupancy < EVENT_SLOTS "event queue full at E";
      occupancy := occupancy + 1;
      taken := taken - 1;
      e_event := false;
    end;
    drop := e_covers & timeout_slot.valid & timeout_slot.conn = e_conn;
    e_covers := false;
    undefine e_conn;

    -- TAG PROBE
    stale := false;
    if timeout_slot.valid then
      stale := timeout_from_store & lookup(timeout_slot.conn) != ENTRIES;
    end;

    -- M
    released := false;
    if m_op.valid then
      assert cache[m_entry].valid & cache[m_entry].tag = m_op.conn "M entry lost its tag";
      assert cache[m_entry].data.current "M read a stale context";
      if m_op.source = SRC_PORT0 then
        assert m_op.seq = m_seq "header out of issue order";
        m_seq := 1 - m_seq;
      end;

      -- A header's ACK event carries the live epsn - 1, so it also clears an
      -- owed ACK.
      switch m_op.source
        case SRC_PORT0, SRC_PORT1:
          if claim_free then
            e_event := true;
            e_covers := true;
            e_conn := m_op.conn;
            taken := taken + 1;
          end;
          cache[m_entry].data.owed := !claim_free;
        case SRC_TIMEOUT:
          if cache[m_entry].data.owed then
            e_event := true;
            cache[m_entry].data.owed := false;
          else
            taken := taken - 1;
            released := true;
          end;
          -- No gap expires here, so a timeout op always leaves nothing due.
          e_covers := true;
          e_conn := m_op.conn;
        case SRC_COMMAND:
          cache[m_entry].data.owed := false;
          e_event := true;
          command_busy := false;
      end;
      cache[m_entry].dirty := true;
      if !released then
        store[m_op.conn].current := false;
      end;
    end;
    clear_op(next_m);

    -- F
    if f_op.valid then
      bypass := evict.valid & evict.conn = f_op.conn;
      if bypass then
        fill := evict.data;
      else
        fill := store[f_op.conn];
      end;
      if writeback & !bypass then
        store[evict.conn] := evict.data;
      end;
      if bypass | writeback then
        undefine evict;
        evict.valid := false;
        writeback := false;
      end;
      if cache[f_victim].valid & cache[f_victim].dirty then
        assert !evict.valid "eviction buffer overflow";
        evict.valid := true;
        evict.conn := cache[f_victim].tag;
        evict.data := cache[f_victim].data;
      end;
      cache[f_victim].data := fill;
      cache[f_victim].valid := true;
      cache[f_victim].tag := f_op.conn;
      cache[f_victim].dirty := false;
      lru := (f_victim + 1) % ENTRIES;
      next_m := f_op;
      next_entry := f_victim;
    end;

    -- WRITE-BACK
    if writeback then
      store[evict.conn] := evict.data;
      undefine evict;
      evict.valid := false;
    end;

    -- L RESULT
    clear_op(next_f);
    clear_op(next_l);
    if l_op.valid then
      if l_stall then
        next_l := l_op;
      elsif l_miss then
        next_f := l_op;
      else
        next_m := l_op;
        next_entry := l_hit;
        lru := (l_hit + 1) % ENTRIES;
      end;
    end;

    -- SCANNERS
    timeout_fresh := false;
    if scan > 0 & scan <= CONNECTIONS then
      timeout_slot.valid := true;
      timeout_slot.source := SRC_TIMEOUT;
      timeout_slot.conn := scan - 1;
      timeout_from_store := false;
      timeout_fresh := true;
    elsif scan > CONNECTIONS then
      c := scan - 1 - CONNECTIONS;
      if fill_bank != bank_of(c) & wb_bank != bank_of(c) then
        timeout_slot.valid := true;
        timeout_slot.source := SRC_TIMEOUT;
        timeout_slot.conn := c;
        timeout_from_store := true;
        timeout_fresh := true;
      end;
    end;

    -- Q ISSUE
    switch pick
      case 1:
        next_l := command_slot;
        clear_op(command_slot);
        taken := taken + 1;
      case 2:
        next_l := timeout_slot;
        clear_op(timeout_slot);
        undefine timeout_from_store;
        taken := taken + 1;
      case 3, 4:
        next_l := port_queue[pick - 3];
        clear_op(port_queue[pick - 3]);
        round_robin := 4 - pick;
    end;

    -- TIMEOUT DROP
    -- An op that leaves Q in the drop cycle goes on to M, which releases its
    -- slot if nothing is due.
    if (drop | stale) & pick != 2 then
      clear_op(timeout_slot);
      undefine timeout_from_store;
    end;

    -- ARRIVALS
    if arrival > 0 & arrival <= 2*CONNECTIONS then
      port := (arrival - 1) / CONNECTIONS;
      port_queue[port].valid := true;
      port_queue[port].source := port = 0 ? SRC_PORT0 : SRC_PORT1;
      port_queue[port].conn := (arrival - 1) % CONNECTIONS;
      if port = 0 then
        port_queue[port].seq := issue_seq;
        issue_seq := 1 - issue_seq;
      end;
    elsif arrival > 2*CONNECTIONS then
      command_busy := true;
      command_slot.valid := true;
      command_slot.source := SRC_COMMAND;
      command_slot.conn := 0;
    end;

    -- COVER CHECK
    if !timeout_slot.valid then
      covered := false;
    elsif e_covers & timeout_slot.conn = e_conn then
      covered := true;
    end;

    -- STALE WORD CHECK
    -- The scanners take nothing while the slot is full, so an op still in
    -- the slot at the end of the cycle is the one that was probed.
    if !timeout_slot.valid then
      cached_wait := false;
    elsif stale then
      cached_wait := true;
    end;

    -- REGISTER STAGES
    l_op := next_l;
    f_op := next_f;
    if next_f.valid then f_victim := l_victim; else undefine f_victim; end;
    m_op := next_m;
    if next_m.valid then m_entry := next_entry; else undefine m_entry; end;
  end;
endruleset;

-- START

startstate
begin
  for p : 0..1 do
    clear_op(port_queue[p]);
  end;
  issue_seq := 0;
  m_seq := 0;
  round_robin := 0;
  clear_op(timeout_slot);
  undefine timeout_from_store;
  timeout_fresh := false;
  clear_op(command_slot);

  clear_op(l_op);
  clear_op(f_op);
  undefine f_victim;
  clear_op(m_op);
  undefine m_entry;
  e_event := false;
  e_covers := false;
  undefine e_conn;

  for e : entry_t do
    undefine cache[e];
    cache[e].valid := false;
  end;
  lru := 0;
  undefine evict;
  evict.valid := false;
  for c : conn_t do
    store[c].current := true;
    store[c].owed := false;
  end;

  occupancy := 0;
  taken := 0;
  command_busy := false;
  covered := false;
  cached_wait := false;
end;

-- INVARIANTS

invariant "one live copy of each context"
  forall c : conn_t do
    (exists e : entry_t do cache[e].valid & cache[e].tag = c end
       -> !(evict.valid & evict.conn = c))
    & forall e : entry_t do
        forall e2 : entry_t do
          e != e2 & cache[e].valid & cache[e2].valid -> cache[e].tag != cache[e2].tag
        end
      end
  end;

invariant "live copy holds the last write"
  forall c : conn_t do
    forall e : entry_t do
      cache[e].valid & cache[e].tag = c ->
        cache[e].data.current
        & (!cache[e].dirty & !(m_op.valid & m_entry = e) -> store[c] = cache[e].data)
    end
    & (evict.valid & evict.conn = c -> evict.data.current)
    & (lookup(c) = ENTRIES & !(evict.valid & evict.conn = c) -> store[c].current)
  end;

invariant "slot accounting"
  occupancy + taken <= EVENT_SLOTS;

invariant "a covered timeout op waits no longer than its cover's E cycle"
  covered -> e_covers & e_conn = timeout_slot.conn;

invariant "a store scanner's op waits no longer than the first cycle its connection is cached"
  !cached_wait;
