-- Buller-IOC tracker pipeline

-- One stop, cycle by cycle on ring_clk. The rest of the ring is the
-- environment: it returns own request flits in the order they left, with
-- any combined response, and read data no earlier than its response.
const
  ENTRIES: 2;
  LINES: 2;
  SNOOPS: true;
  OTHER_TRAFFIC: true;
  MASK_FREED: true;
  RELEASE_ON_FREE: true;

type
  Entry: 0 .. ENTRIES - 1;
  Line: 0 .. LINES - 1;
  Half: 0 .. 1;
  Count: 0 .. ENTRIES;
  State: enum { Request, Flight, Data, Done, Completing };
  RequestKind: enum { NoRequest, OtherRequest, OwnRequest, SnoopRequest };
  DataKind: enum { NoData, OtherData, OwnData };

  -- A snoop carries checker fields from ring_in to R2: whether an entry on
  -- its line was live (owned) in every cycle so far, and in any cycle.
  RequestStage: record
    kind: RequestKind;
    entry: Entry;
    line: Line;
    home_ack: boolean;
    retry: boolean;
    live_all: array [Entry] of boolean;
    owned_all: array [Entry] of boolean;
    live_any: boolean;
    owned_any: boolean;
  end;

  DataStage: record
    kind: DataKind;
    entry: Entry;
    half: Half;
    use: boolean;
  end;

  TrackerEntry: record
    live: boolean;
    line: Line;
    write: boolean;
    tail: boolean;
    blocked: boolean;
    pred: Entry;
    state: State;
    owned: boolean;
    halves: array [Half] of boolean;
    older: array [Entry] of boolean;
  end;

  Block: record
    io_edge: boolean;
    entry: array [Entry] of TrackerEntry;

    -- ring stages
    request_r1: RequestStage;
    request_r2: RequestStage;
    snoop_match: array [Entry] of boolean;
    data_r1: DataStage;
    data_r2: DataStage;

    -- request builder and data sender
    request_pending: boolean;
    request_entry: Entry;
    request_last: Entry;
    send_valid: boolean;
    send_entry: Entry;
    send_half: Half;
    send_last: Entry;

    -- completion: ring offer, io completion stage, response, taken
    offer_valid: boolean;
    offer_entry: Entry;
    offer_mark: boolean;
    offer_last: Entry;
    offer_taken: boolean;
    completion_valid: boolean;
    completion_entry: Entry;
    rsp_valid: boolean;
    hub_entry: Entry;
    taken: boolean;
    taken_entry: Entry;

    -- hub port
    io_req_ready: boolean;
    free_entry: Entry;
    command_valid: boolean;
    command_entry: Entry;
    command_line: Line;
    command_write: boolean;

    -- rest of the ring
    flying: array [0 .. ENTRIES - 1] of Entry;
    flying_count: Count;
    home_data: array [Entry] of array [Half] of boolean;
  end;

var
  b: Block;

-- Pickers

function next_after(ready: array [Entry] of boolean; last: Entry): Count;
begin
  for k: 1 .. ENTRIES do
    if ready[(last + k) % ENTRIES] then
      return (last + k) % ENTRIES;
    end;
  end;
  return ENTRIES;
end;

function lowest(ready: array [Entry] of boolean): Count;
begin
  for e: Entry do
    if ready[e] then
      return e;
    end;
  end;
  return ENTRIES;
end;

-- Checker functions

function live_on(var o: Block; e: Entry; l: Line): boolean;
begin
  return o.entry[e].live & o.entry[e].line = l;
end;

-- Fold the cycle into the window of a passing snoop
procedure observe(var f: RequestStage; var o: Block);
begin
  for e: Entry do
    f.live_all[e] := f.live_all[e] & live_on(o, e, f.line);
    f.owned_all[e] := f.owned_all[e] & live_on(o, e, f.line) & o.entry[e].owned;
    f.live_any := f.live_any | live_on(o, e, f.line);
    f.owned_any := f.owned_any | (live_on(o, e, f.line) & o.entry[e].owned);
  end;
end;

procedure clear_request(var f: RequestStage);
begin
  undefine f;
  f.kind := NoRequest;
end;

procedure clear_data(var d: DataStage);
begin
  undefine d;
  d.kind := NoData;
end;

-- Start

startstate "after reset"
begin
  undefine b;
  b.io_edge := false;
  for e: Entry do
    b.entry[e].live := false;
  end;
  clear_request(b.request_r1);
  clear_request(b.request_r2);
  clear_data(b.data_r1);
  clear_data(b.data_r2);
  for e: Entry do
    b.snoop_match[e] := false;
  end;
  b.request_pending := false;
  b.request_last := 0;
  b.send_valid := false;
  b.send_last := 0;
  b.offer_valid := false;
  b.offer_mark := false;
  b.offer_last := 0;
  b.offer_taken := false;
  b.completion_valid := false;
  b.rsp_valid := false;
  b.taken := false;
  b.io_req_ready := true;
  b.free_entry := 0;
  b.command_valid := false;
  b.flying_count := 0;
  for e: Entry do
    for h: Half do
      b.home_data[e][h] := false;
    end;
  end;
end;

-- One ring_clk cycle. The inputs are the slots on ring_in and, in a cycle
-- that ends with an io_clk edge, the hub's command and io_rsp_ready.
--   request: 0 empty, 1 occupied or reserved by another stop, 2 own flit
--            ordered, 3 own flit retried, 4 + 2 * line + home_ack snoop
--   data:    0 empty, 1 occupied or reserved, 2 + 2 * entry + half read data
--   hub:     0 idle, 1 + 2 * line + write command, plus 2 * LINES + 1 for
--            io_rsp_ready
ruleset request_in: 0 .. 3 + 2 * LINES; data_in: 0 .. 1 + 2 * ENTRIES; hub: 0 .. 4 * LINES + 1 do
rule "cycle"
  (request_in < 4 | SNOOPS)
  & (request_in != 1 | OTHER_TRAFFIC)
  & (request_in != 2 & request_in != 3 | b.flying_count > 0)
  & (data_in != 1 | OTHER_TRAFFIC)
  & (data_in < 2
     | b.home_data[(data_in - 2) / 2][(data_in - 2) % 2]
     | (request_in = 2 & b.flying[0] = (data_in - 2) / 2 & !b.entry[(data_in - 2) / 2].write))
  & (b.io_edge | hub = 0)
  & (hub % (2 * LINES + 1) = 0 | b.io_req_ready)
  & (hub <= 2 * LINES | b.rsp_valid)
==>
var o: Block;
    snoop_line: Line;
    snoop_ack: boolean;
    data_entry: Entry;
    data_half: Half;
    command: boolean;
    command_line: Line;
    command_write: boolean;
    rsp_ready: boolean;
    request_in_slot: RequestStage;
    data_in_slot: DataStage;
    allocate: boolean;
    free_valid: boolean;
    free_index: Entry;
    order_match: array [Entry] of boolean;
    request_take: boolean;
    send_take: boolean;
    response: boolean;
    response_entry: Entry;
    ready: array [Entry] of boolean;
    pick: Count;
    free_vector: array [Entry] of boolean;
    free_other: array [Entry] of boolean;
    free_pick: Count;
    other_pick: Count;
    accept: boolean;
    hub_take: boolean;
    offer_accept: boolean;
    completion_advance: boolean;
    offer_open: boolean;
    half_set: array [Entry] of array [Half] of boolean;
begin
  o := b;

  -- Decode the inputs
  if request_in >= 4 then
    snoop_line := (request_in - 4) / 2;
    snoop_ack := (request_in - 4) % 2 = 1;
  end;
  if data_in >= 2 then
    data_entry := (data_in - 2) / 2;
    data_half := (data_in - 2) % 2;
  end;
  rsp_ready := hub > 2 * LINES;
  command := hub % (2 * LINES + 1) != 0;
  if command then
    command_line := (hub % (2 * LINES + 1) - 1) / 2;
    command_write := (hub % (2 * LINES + 1) - 1) % 2 = 1;
  end;

  -- Build the slots on ring_in
  clear_request(request_in_slot);
  if request_in = 1 then
    request_in_slot.kind := OtherRequest;
  elsif request_in = 2 | request_in = 3 then
    request_in_slot.kind := OwnRequest;
    request_in_slot.entry := o.flying[0];
    request_in_slot.home_ack := request_in = 2;
    request_in_slot.retry := request_in = 3;
    if request_in = 2 & !o.entry[o.flying[0]].write then
      b.home_data[o.flying[0]][0] := true;
      b.home_data[o.flying[0]][1] := true;
    end;
    for k: 0 .. ENTRIES - 2 do
      if k + 1 < o.flying_count then
        b.flying[k] := o.flying[k + 1];
      else
        undefine b.flying[k];
      end;
    end;
    undefine b.flying[ENTRIES - 1];
    b.flying_count := o.flying_count - 1;
  elsif request_in >= 4 then
    request_in_slot.kind := SnoopRequest;
    request_in_slot.line := snoop_line;
    request_in_slot.home_ack := snoop_ack;
    request_in_slot.retry := false;
    for e: Entry do
      request_in_slot.live_all[e] := true;
      request_in_slot.owned_all[e] := true;
    end;
    request_in_slot.live_any := false;
    request_in_slot.owned_any := false;
    observe(request_in_slot, o);
  end;
  clear_data(data_in_slot);
  if data_in = 1 then
    data_in_slot.kind := OtherData;
  elsif data_in >= 2 then
    data_in_slot.kind := OwnData;
    data_in_slot.entry := data_entry;
    data_in_slot.half := data_half;
    b.home_data[data_entry][data_half] := false;
  end;

  -- Free a taken completion in the first cycle of an io_clk cycle
  free_valid := !o.io_edge & o.taken;
  if free_valid then
    free_index := o.taken_entry;
  end;
  allocate := o.command_valid & !o.io_edge;

  -- R2, request channel: own response or snoop response, then the take
  response := o.request_r2.kind = OwnRequest;
  if response then
    response_entry := o.request_r2.entry;
    assert "retry set after home_ack" !(o.request_r2.home_ack & o.request_r2.retry);
    assert "a response came back to an entry not in flight"
      o.entry[response_entry].live & o.entry[response_entry].state = Flight;
  end;
  if o.request_r2.kind = SnoopRequest then
    alias f: o.request_r2 do
      observe(f, o);
      -- the responder merges hit and retry from the registered match
      f.retry := !f.home_ack & exists e: Entry do o.snoop_match[e] & o.entry[e].live & o.entry[e].owned end;
      if exists e: Entry do f.live_all[e] end then
        assert "an entry live on the line throughout the window did not hit"
          exists e: Entry do o.snoop_match[e] & o.entry[e].live end;
      end;
      if exists e: Entry do o.snoop_match[e] & o.entry[e].live end then
        assert "a snoop hit a line with no live entry in the window" f.live_any;
      end;
      if !f.home_ack & exists e: Entry do f.owned_all[e] end then
        assert "an entry owned throughout the window did not retry" f.retry;
      end;
      if f.retry then
        assert "a snoop retried with no owned entry in the window" f.owned_any;
      end;
    end;
  end;
  request_take := o.request_pending
                  & (o.request_r2.kind = NoRequest | o.request_r2.kind = OwnRequest);
  if request_take then
    assert "a request was taken for an entry not waiting to send"
      o.entry[o.request_entry].live & o.entry[o.request_entry].state = Request & !o.entry[o.request_entry].blocked;
    assert "a request was injected ahead of an older command to its line"
      forall y: Entry do !o.entry[o.request_entry].older[y] end;
    b.flying[b.flying_count] := o.request_entry;
    b.flying_count := b.flying_count + 1;
  end;

  -- R2, data channel: read data written and marked, then the take
  for e: Entry do
    for h: Half do
      half_set[e][h] := false;
    end;
  end;
  if o.data_r2.kind = OwnData & o.data_r2.use then
    half_set[o.data_r2.entry][o.data_r2.half] := true;
  end;
  send_take := o.send_valid & (o.data_r2.kind = NoData | o.data_r2.kind = OwnData);
  if send_take then
    assert "write data was taken for an entry not sending"
      o.entry[o.send_entry].live & o.entry[o.send_entry].write & o.entry[o.send_entry].state = Data
      & !o.entry[o.send_entry].halves[o.send_half];
    half_set[o.send_entry][o.send_half] := true;
  end;

  -- Allocation compare, port 2
  for e: Entry do
    order_match[e] := allocate & o.entry[e].live & o.entry[e].tail & o.entry[e].line = o.command_line
                      & !(MASK_FREED & free_valid & free_index = e);
  end;

  -- Update the entries
  for e: Entry do
    alias t: b.entry[e] do
      if allocate & o.command_entry = e then
        assert "a command was allocated to a live entry" !o.entry[e].live | (free_valid & free_index = e);
        t.live := true;
        t.line := o.command_line;
        t.write := o.command_write;
        t.tail := true;
        t.blocked := exists y: Entry do order_match[y] end;
        t.pred := 0;
        for y: Entry do
          if order_match[y] then
            t.pred := y;
          end;
        end;
        if !t.blocked then
          undefine t.pred;
        end;
        t.state := Request;
        t.owned := false;
        t.halves[0] := false;
        t.halves[1] := false;
      else
        if free_valid & free_index = e then
          assert "an entry was freed before its completion was taken" o.entry[e].state = Completing;
          undefine t;
          t.live := false;
        elsif allocate & order_match[e] then
          t.tail := false;
        end;
        if o.entry[e].live & o.entry[e].blocked & free_valid then
          if o.entry[e].pred = free_index & RELEASE_ON_FREE then
            t.blocked := false;
            undefine t.pred;
          end;
        end;
        if t.live then
          if o.entry[e].state = Request & request_take & o.request_entry = e then
            t.state := Flight;
          elsif response & response_entry = e then
            if o.request_r2.retry then
              t.state := Request;
            else
              t.state := Data;
              t.owned := true;
            end;
          elsif o.entry[e].state = Data
                & (o.entry[e].halves[0] | half_set[e][0]) & (o.entry[e].halves[1] | half_set[e][1]) then
            t.state := Done;
          elsif o.offer_mark & o.offer_entry = e then
            t.state := Completing;
          end;
          for h: Half do
            t.halves[h] := o.entry[e].halves[h] | half_set[e][h];
          end;
        end;
      end;
    end;
  end;

  -- Older commands on the line are forgotten as they are freed
  if free_valid then
    for e: Entry do
      if b.entry[e].live | (o.command_valid & o.command_entry = e) then
        b.entry[e].older[free_index] := false;
      end;
    end;
  end;

  -- Request builder, leaving out the pending entry
  if !o.request_pending | request_take then
    for e: Entry do
      ready[e] := o.entry[e].live & o.entry[e].state = Request & !o.entry[e].blocked
                  & !(o.request_pending & o.request_entry = e);
    end;
    pick := next_after(ready, o.request_last);
    b.request_pending := pick < ENTRIES;
    if pick < ENTRIES then
      b.request_entry := pick;
      b.request_last := pick;
    else
      undefine b.request_entry;
    end;
  end;

  -- Data sender, half 0 then half 1
  if send_take & o.send_half = 0 then
    b.send_half := 1;
  elsif !o.send_valid | send_take then
    for e: Entry do
      ready[e] := o.entry[e].live & o.entry[e].write & o.entry[e].state = Data
                  & !o.entry[e].halves[0] & !o.entry[e].halves[1]
                  & !(o.send_valid & o.send_entry = e);
    end;
    pick := next_after(ready, o.send_last);
    b.send_valid := pick < ENTRIES;
    if pick < ENTRIES then
      b.send_entry := pick;
      b.send_half := 0;
      b.send_last := pick;
    else
      undefine b.send_entry;
      undefine b.send_half;
    end;
  end;

  -- Completion offer, reloaded in the first ring cycle, marked a cycle later
  offer_open := !o.io_edge & (!o.offer_valid | o.offer_taken);
  if offer_open then
    for e: Entry do
      ready[e] := o.entry[e].live & o.entry[e].state = Done;
    end;
    pick := next_after(ready, o.offer_last);
    b.offer_valid := pick < ENTRIES;
    b.offer_mark := pick < ENTRIES;
    if pick < ENTRIES then
      b.offer_entry := pick;
      b.offer_last := pick;
    else
      undefine b.offer_entry;
    end;
  else
    b.offer_mark := false;
  end;

  -- io_clk edge: completion stage, response registers, hub port
  if o.io_edge then
    hub_take := o.rsp_valid & rsp_ready;
    completion_advance := o.completion_valid & (!o.rsp_valid | rsp_ready);
    offer_accept := o.offer_valid & (!o.completion_valid | completion_advance);
    b.completion_valid := offer_accept | (o.completion_valid & !completion_advance);
    b.offer_taken := offer_accept;
    if offer_accept then
      b.completion_entry := o.offer_entry;
    elsif !b.completion_valid then
      undefine b.completion_entry;
    end;
    if completion_advance then
      assert "a completion was offered twice" !(o.rsp_valid & !rsp_ready);
      b.rsp_valid := true;
      b.hub_entry := o.completion_entry;
    elsif rsp_ready then
      b.rsp_valid := false;
      undefine b.hub_entry;
    end;
    b.taken := hub_take;
    if hub_take then
      assert "a completion was taken for an entry not completing"
        o.entry[o.hub_entry].live & o.entry[o.hub_entry].state = Completing;
      b.taken_entry := o.hub_entry;
    else
      undefine b.taken_entry;
    end;

    -- hub offer: the accepted entry is left out and the taken one counts as free
    for e: Entry do
      free_vector[e] := !o.entry[e].live;
      free_other[e] := free_vector[e] & e != o.free_entry;
    end;
    free_pick := lowest(free_vector);
    other_pick := lowest(free_other);
    accept := command & o.io_req_ready;
    if accept then
      assert "the offered entry is not free" !o.entry[o.free_entry].live;
      for y: Entry do
        b.entry[o.free_entry].older[y] :=
          y != o.free_entry & o.entry[y].live & o.entry[y].line = command_line & !(hub_take & o.hub_entry = y);
      end;
      pick := other_pick;
    else
      pick := free_pick;
    end;
    b.io_req_ready := pick < ENTRIES | hub_take;
    if pick < ENTRIES then
      b.free_entry := pick;
    elsif hub_take then
      b.free_entry := o.hub_entry;
    end;
    b.command_valid := accept;
    if accept then
      b.command_entry := o.free_entry;
      b.command_line := command_line;
      b.command_write := command_write;
    else
      undefine b.command_entry;
      undefine b.command_line;
      undefine b.command_write;
    end;
  end;

  -- Move the ring stages on
  b.request_r2 := o.request_r1;
  if o.request_r1.kind = SnoopRequest then
    observe(b.request_r2, o);
  end;
  for e: Entry do
    b.snoop_match[e] := o.request_r1.kind = SnoopRequest & live_on(o, e, o.request_r1.line);
  end;
  b.request_r1 := request_in_slot;
  b.data_r2 := o.data_r1;
  if o.data_r1.kind = OwnData then
    alias t: o.entry[o.data_r1.entry] do
      b.data_r2.use := t.live & !t.write & (t.state = Flight | t.state = Data) & !t.halves[o.data_r1.half];
    end;
    assert "read data arrived for an entry not waiting for it" b.data_r2.use;
  end;
  b.data_r1 := data_in_slot;

  b.io_edge := !o.io_edge;
end;
end;

-- Properties

function in_flight(e: Entry): Count;
var n: Count;
begin
  n := 0;
  for k: 0 .. ENTRIES - 1 do
    if k < b.flying_count then
      if b.flying[k] = e then
        n := n + 1;
      end;
    end;
  end;
  if b.request_r1.kind = OwnRequest then
    if b.request_r1.entry = e then
      n := n + 1;
    end;
  end;
  if b.request_r2.kind = OwnRequest then
    if b.request_r2.entry = e then
      n := n + 1;
    end;
  end;
  return n;
end;

function halves_due(e: Entry; h: Half): Count;
var n: Count;
begin
  n := 0;
  if b.home_data[e][h] then
    n := n + 1;
  end;
  if b.data_r1.kind = OwnData then
    if b.data_r1.entry = e & b.data_r1.half = h then
      n := n + 1;
    end;
  end;
  if b.data_r2.kind = OwnData then
    if b.data_r2.entry = e & b.data_r2.half = h then
      n := n + 1;
    end;
  end;
  return n;
end;

function ordered_here(e: Entry): boolean;
begin
  return (b.request_r1.kind = OwnRequest & b.request_r1.entry = e & b.request_r1.home_ack)
         | (b.request_r2.kind = OwnRequest & b.request_r2.entry = e & b.request_r2.home_ack);
end;

function completions(e: Entry): Count;
var n: Count;
begin
  n := 0;
  if b.offer_valid & (!b.offer_taken | b.io_edge) then
    if b.offer_entry = e then
      n := n + 1;
    end;
  end;
  if b.completion_valid then
    if b.completion_entry = e then
      n := n + 1;
    end;
  end;
  if b.rsp_valid then
    if b.hub_entry = e then
      n := n + 1;
    end;
  end;
  if b.taken & !b.io_edge then
    if b.taken_entry = e then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "every request in flight is on the ring exactly once"
  forall e: Entry do
    in_flight(e) = (b.entry[e].live & b.entry[e].state = Flight ? 1 : 0)
  end;

invariant "every half of read data is due exactly once"
  forall e: Entry do
    forall h: Half do
      halves_due(e, h) = (b.entry[e].live & !b.entry[e].write & !b.entry[e].halves[h]
                          & (b.entry[e].state = Data | (b.entry[e].state = Flight & ordered_here(e))) ? 1 : 0)
    end
  end;

invariant "every completion is on its way exactly once"
  forall e: Entry do
    completions(e) = (b.entry[e].live
                      & (b.entry[e].state = Completing | (b.entry[e].state = Done & b.offer_mark & b.offer_entry = e))
                      ? 1 : 0)
  end;

invariant "a blocked entry waits on a live older entry of its line"
  forall e: Entry do
    b.entry[e].live & b.entry[e].blocked
    -> e != b.entry[e].pred & b.entry[b.entry[e].pred].live
       & b.entry[b.entry[e].pred].line = b.entry[e].line
  end;

invariant "a line with live entries has exactly one tail"
  forall l: Line do
    (exists e: Entry do b.entry[e].live & b.entry[e].line = l end)
    -> exists e: Entry do
         b.entry[e].live & b.entry[e].line = l & b.entry[e].tail
         & forall y: Entry do y = e | !(b.entry[y].live & b.entry[y].line = l & b.entry[y].tail) end
       end
  end;

invariant "an entry is offered to the hub only while it is free or being freed"
  b.io_req_ready
  -> !b.entry[b.free_entry].live | (b.rsp_valid & b.hub_entry = b.free_entry)
     | (b.taken & b.taken_entry = b.free_entry);

invariant "io_req_ready is high while an entry is free"
  b.io_edge & (exists e: Entry do !b.entry[e].live end) & !b.command_valid -> b.io_req_ready;

invariant "the pickers hold only entries that wait for them"
  (b.request_pending -> b.entry[b.request_entry].live & b.entry[b.request_entry].state = Request)
  & (b.send_valid -> b.entry[b.send_entry].live & b.entry[b.send_entry].state = Data
                     & b.entry[b.send_entry].write);
