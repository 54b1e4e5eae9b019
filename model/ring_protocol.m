-- Buller-IOC ring protocol

-- Ring positions run in the direction of travel, one slot per stop.
-- The agent sits upstream of the home for both I/O stops, so that it can
-- hold a line against their requests.
const
  STOPS: 4;
  IO_FIRST: 0;
  AGENT: 1;
  HOME: 2;
  IO_SECOND: 3;
  SECOND_HOME: 4;
  LINES: 1;
  ENTRIES: 2;
  STARVE_LIMIT: 1;
  RETRY_DELAY: 1;
  RESETS: 0;
  RESERVATION: true;
  SINK_UNCLAIMED: false;
  AGENT_OWNERSHIP: false;
  RFO_HELD: false;
  COUNT_WAIT: true;
  AGENT_REQUESTS: true;
  SECOND_IO_ENTRIES: ENTRIES;
  BACKGROUND: false;
  BACKGROUND_DATA: true;
  CHECK_LIVENESS: false;
  CIRCUIT: STOPS;
  WAIT_BOUND: STARVE_LIMIT + STOPS + 2 * CIRCUIT;
  QUIET_CYCLES: WAIT_BOUND + 2 * CIRCUIT;
  WAIT_CHECK: WAIT_BOUND;

type
  Stop: 0 .. STOPS - 1;
  Entry: 0 .. ENTRIES - 1;
  Line: 0 .. LINES - 1;
  Half: 0 .. 1;
  Value: 0 .. 3;
  Epoch: 0 .. RESETS;
  Wait: 0 .. WAIT_BOUND + 1;
  Role: enum { IoStop, Agent, Home };
  Channel: enum { RequestChannel, DataChannel };
  Opcode: enum { IoRead, IoWrite, CoreRead, CoreRfo, Writeback, ResetNotice };
  Kind: enum { Empty, ReadData, WriteData };
  Mode: enum { Running, InReset, Quiet };
  Phase: enum { Free, Held, Ready, Sent, RetryWait, SendData, WaitData, Done };

  -- epoch and expect are checker fields, carried beside the flit, and
  -- other marks background traffic to lines homed outside the model
  RequestFlit: record
    valid: boolean;
    other: boolean;
    op: Opcode;
    origin: Stop;
    entry: Entry;
    gen: 0 .. 1;
    line: Line;
    home_ack: boolean;
    retry: boolean;
    epoch: Epoch;
    expect: Value;
  end;

  DataFlit: record
    kind: Kind;
    other: boolean;
    stop: Stop;
    entry: Entry;
    gen: 0 .. 1;
    half: Half;
    value: Value;
    epoch: Epoch;
  end;

  Slot: record
    request: RequestFlit;
    data: DataFlit;
    request_mark: boolean;
    request_marker: Stop;
    data_mark: boolean;
    data_marker: Stop;
  end;

  TrackerEntry: record
    phase: Phase;
    op: Opcode;
    line: Line;
    value: Value;
    delay: 0 .. RETRY_DELAY;
    halves: array [Half] of boolean;
  end;

  StopState: record
    mode: Mode;
    reset_seen: boolean;
    quiet: 0 .. QUIET_CYCLES;
    gen: 0 .. 1;
    epoch: Epoch;
    notice: boolean;
    other: boolean;
    reserved: array [Channel] of boolean;
    wait: array [Channel] of Wait;
    last: array [Channel] of Entry;
  end;

  HomeRecord: record
    busy: boolean;
    origin: Stop;
    entry: Entry;
    gen: 0 .. 1;
    op: Opcode;
    epoch: Epoch;
    ready: boolean;
    first: Half;
    halves: array [Half] of boolean;
    value: array [Half] of Value;
  end;

var
  ring: array [Stop] of Slot;
  stop: array [Stop] of StopState;
  tracker: array [Stop] of array [Entry] of TrackerEntry;
  agent_owns: array [Line] of boolean;
  home_record: array [Line] of HomeRecord;
  oldest_line: Line;
  memory: array [Line] of array [Half] of Value;
  resets_left: 0 .. RESETS;
  late_write: array [Stop] of array [Line] of boolean;
  ordered_epoch: array [Stop] of Epoch;

-- Roles

function role(s: Stop): Role;
begin
  if s = AGENT then
    return Agent;
  elsif s = HOME | s = SECOND_HOME then
    return Home;
  else
    return IoStop;
  end;
end;

function home_of(l: Line): Stop;
begin
  if l = 1 & SECOND_HOME < STOPS then
    return SECOND_HOME;
  end;
  return HOME;
end;

function is_read(op: Opcode): boolean;
begin
  return op = IoRead | op = CoreRead | op = CoreRfo;
end;

function is_write(op: Opcode): boolean;
begin
  return op = IoWrite | op = Writeback;
end;

-- Slot fields

procedure clear_request(var f: RequestFlit);
begin
  undefine f;
  f.valid := false;
end;

procedure clear_data(var f: DataFlit);
begin
  undefine f;
  f.kind := Empty;
end;

function occupied(var sl: Slot; ch: Channel): boolean;
begin
  if ch = RequestChannel then
    return sl.request.valid;
  end;
  return sl.data.kind != Empty;
end;

function marked(var sl: Slot; ch: Channel): boolean;
begin
  if ch = RequestChannel then
    return sl.request_mark;
  end;
  return sl.data_mark;
end;

function marker(var sl: Slot; ch: Channel): Stop;
begin
  if ch = RequestChannel then
    return sl.request_marker;
  end;
  return sl.data_marker;
end;

procedure set_mark(var sl: Slot; ch: Channel; s: Stop);
begin
  if ch = RequestChannel then
    sl.request_mark := true;
    sl.request_marker := s;
  else
    sl.data_mark := true;
    sl.data_marker := s;
  end;
end;

procedure clear_mark(var sl: Slot; ch: Channel);
begin
  if ch = RequestChannel then
    sl.request_mark := false;
    undefine sl.request_marker;
  else
    sl.data_mark := false;
    undefine sl.data_marker;
  end;
end;

-- Tracker queries

function live(s: Stop; e: Entry): boolean;
begin
  return tracker[s][e].phase != Free;
end;

function owned(s: Stop; e: Entry): boolean;
var p: Phase;
begin
  p := tracker[s][e].phase;
  return p = SendData | p = WaitData | p = Done;
end;

function entry_waits(s: Stop; ch: Channel; e: Entry): boolean;
begin
  if ch = RequestChannel then
    return tracker[s][e].phase = Ready;
  end;
  return tracker[s][e].phase = SendData;
end;

function line_waits(l: Line): boolean;
begin
  return home_record[l].busy & is_read(home_record[l].op) & home_record[l].ready
         & !(home_record[l].halves[0] & home_record[l].halves[1]);
end;

-- With RFO_HELD the home keeps a line busy from a read for ownership until
-- the owner's writeback is ordered.
function held_for(l: Line; var f: RequestFlit): boolean;
begin
  return RFO_HELD & home_record[l].op = CoreRfo & home_record[l].halves[0] & home_record[l].halves[1]
         & f.op = Writeback & f.origin = home_record[l].origin;
end;

function has_waiting(s: Stop; ch: Channel): boolean;
begin
  if role(s) = Home then
    return ch = DataChannel & (stop[s].other | exists l: Line do home_of(l) = s & line_waits(l) end);
  end;
  if ch = RequestChannel & (stop[s].notice | stop[s].other) then
    return true;
  end;
  return exists e: Entry do entry_waits(s, ch, e) end;
end;

-- Serve waiting entries in turn by number, after the last one served. The
-- second half of a write follows its first at once. With one line only one
-- entry of a stop is ever out of Held, so the turn is kept only for more.
function next_served(s: Stop; ch: Channel): Entry;
var e: Entry;
begin
  for y: Entry do
    if ch = DataChannel & entry_waits(s, ch, y) then
      if tracker[s][y].halves[0] then
        return y;
      end;
    end;
  end;
  for k: 1 .. ENTRIES do
    e := (stop[s].last[ch] + k) % ENTRIES;
    if entry_waits(s, ch, e) then
      return e;
    end;
  end;
  error "no entry waits";
end;

procedure make_ready(s: Stop; e: Entry);
begin
  tracker[s][e].phase := Ready;
  undefine tracker[s][e].delay;
end;

procedure free_entry(s: Stop; e: Entry);
var l: Line;
begin
  l := tracker[s][e].line;
  undefine tracker[s][e];
  tracker[s][e].phase := Free;
  for y: Entry do
    if tracker[s][y].phase = Held then
      if tracker[s][y].line = l then
        make_ready(s, y);
      end;
    end;
  end;
end;

-- A write freed before its home committed it must still commit before
-- any younger request of the same stop to that line is ordered.
procedure note_late_write(s: Stop; e: Entry);
var l: Line;
begin
  l := tracker[s][e].line;
  if is_write(tracker[s][e].op) & home_record[l].busy then
    if home_record[l].origin = s & home_record[l].entry = e & home_record[l].epoch = stop[s].epoch then
      late_write[s][l] := true;
    end;
  end;
end;

-- Ring stop pass

function usable(s: Stop; g: 0 .. 1): boolean;
begin
  return stop[s].mode = Running & stop[s].gen = g;
end;

procedure take_response(s: Stop; var f: RequestFlit);
var e: Entry;
begin
  e := f.entry;
  assert "a flit of an earlier generation was taken" f.epoch = stop[s].epoch;
  assert "own request returned to an entry not waiting for it" tracker[s][e].phase = Sent;
  assert "retry set after home_ack" !(f.home_ack & f.retry);
  if f.retry then
    tracker[s][e].phase := RetryWait;
    tracker[s][e].delay := RETRY_DELAY;
  elsif f.home_ack then
    if is_write(f.op) then
      tracker[s][e].phase := SendData;
      tracker[s][e].halves[0] := false;
      tracker[s][e].halves[1] := false;
      if role(s) = Agent then
        agent_owns[f.line] := false;
      end;
    else
      tracker[s][e].phase := WaitData;
      tracker[s][e].value := f.expect;
      tracker[s][e].halves[0] := false;
      tracker[s][e].halves[1] := false;
    end;
  else
    error "no home answered a request";
  end;
end;

procedure take_read_data(s: Stop; var d: DataFlit);
var e: Entry;
begin
  e := d.entry;
  assert "a flit of an earlier generation was taken" d.epoch = stop[s].epoch;
  assert "read data reached an entry not waiting for it" tracker[s][e].phase = WaitData;
  assert "a half arrived twice" !tracker[s][e].halves[d.half];
  assert "a read returned other than the last committed write" d.value = tracker[s][e].value;
  tracker[s][e].halves[d.half] := true;
  if tracker[s][e].halves[0] & tracker[s][e].halves[1] then
    if role(s) = Agent then
      if tracker[s][e].op = CoreRfo then
        agent_owns[tracker[s][e].line] := true;
      end;
      free_entry(s, e);
    else
      tracker[s][e].phase := Done;
    end;
  end;
end;

procedure snoop(s: Stop; var f: RequestFlit);
begin
  for e: Entry do
    if live(s, e) then
      if tracker[s][e].line = f.line then
        if owned(s, e) & !f.home_ack then
          f.retry := true;
        end;
      end;
    end;
  end;
  if role(s) = Agent then
    if agent_owns[f.line] & !f.home_ack then
      f.retry := true;
    end;
  end;
end;

procedure put_request(s: Stop; var sl: Slot);
var e: Entry;
begin
  clear_request(sl.request);
  sl.request.valid := true;
  sl.request.other := false;
  sl.request.origin := s;
  sl.request.gen := stop[s].gen;
  sl.request.epoch := stop[s].epoch;
  sl.request.home_ack := false;
  sl.request.retry := false;
  if stop[s].notice then
    sl.request.op := ResetNotice;
    sl.request.entry := 0;
    sl.request.line := 0;
    stop[s].notice := false;
  elsif !exists y: Entry do entry_waits(s, RequestChannel, y) end then
    sl.request.other := true;
    sl.request.op := CoreRead;
    sl.request.entry := 0;
    sl.request.line := 0;
    stop[s].other := false;
  else
    e := next_served(s, RequestChannel);
    if LINES > 1 then
      stop[s].last[RequestChannel] := e;
    end;
    sl.request.op := tracker[s][e].op;
    sl.request.entry := e;
    sl.request.line := tracker[s][e].line;
    tracker[s][e].phase := Sent;
  end;
end;

procedure put_write_data(s: Stop; var sl: Slot);
var e: Entry;
    h: Half;
begin
  e := next_served(s, DataChannel);
  if LINES > 1 then
    stop[s].last[DataChannel] := e;
  end;
  if tracker[s][e].halves[0] then
    h := 1;
  else
    h := 0;
  end;
  sl.data.kind := WriteData;
  sl.data.other := false;
  sl.data.stop := s;
  sl.data.entry := e;
  sl.data.gen := stop[s].gen;
  sl.data.half := h;
  sl.data.value := tracker[s][e].value;
  sl.data.epoch := stop[s].epoch;
  tracker[s][e].halves[h] := true;
  if h = 1 then
    if role(s) = Agent then
      free_entry(s, e);
    else
      tracker[s][e].phase := Done;
    end;
  end;
end;

procedure put_read_data(s: Stop; var sl: Slot);
var l: Line;
    h: Half;
begin
  if !exists y: Line do home_of(y) = s & line_waits(y) end then
    sl.data.kind := ReadData;
    sl.data.other := true;
    sl.data.stop := AGENT;
    sl.data.entry := 0;
    sl.data.gen := 0;
    sl.data.half := 0;
    sl.data.value := 0;
    sl.data.epoch := 0;
    stop[s].other := false;
    return;
  end;
  l := oldest_line;
  if !(line_waits(l) & home_of(l) = s) then
    for y: Line do
      if line_waits(y) & home_of(y) = s then
        l := y;
      end;
    end;
  end;
  if home_record[l].halves[home_record[l].first] then
    h := 1 - home_record[l].first;
  else
    h := home_record[l].first;
  end;
  sl.data.kind := ReadData;
  sl.data.other := false;
  sl.data.stop := home_record[l].origin;
  sl.data.entry := home_record[l].entry;
  sl.data.gen := home_record[l].gen;
  sl.data.half := h;
  sl.data.value := memory[l][h];
  sl.data.epoch := home_record[l].epoch;
  home_record[l].halves[h] := true;
  if home_record[l].halves[1 - h] & !(RFO_HELD & home_record[l].op = CoreRfo) then
    undefine home_record[l];
    home_record[l].busy := false;
  end;
end;

procedure inject(s: Stop; ch: Channel; var sl: Slot);
begin
  if ch = RequestChannel then
    put_request(s, sl);
  elsif role(s) = Home then
    put_read_data(s, sl);
  else
    put_write_data(s, sl);
  end;
end;

-- Injection and slot reservation, one channel
procedure arbitrate(s: Stop; ch: Channel; var sl: Slot);
var has: boolean;
    done: boolean;
begin
  has := has_waiting(s, ch);
  done := false;

  -- use or drop a mark of this stop
  if marked(sl, ch) then
    if marker(sl, ch) = s then
      if !stop[s].reserved[ch] then
        clear_mark(sl, ch);
      elsif !occupied(sl, ch) then
        clear_mark(sl, ch);
        stop[s].reserved[ch] := false;
        if has then
          inject(s, ch, sl);
          done := true;
        end;
      end;
    end;
  end;

  -- fill a free slot that nobody holds
  if has & !done & !occupied(sl, ch) & !marked(sl, ch) then
    inject(s, ch, sl);
    done := true;
  end;

  -- count the wait and reserve once it is too long
  if !has | done then
    stop[s].wait[ch] := 0;
  else
    if stop[s].wait[ch] <= (COUNT_WAIT ? WAIT_BOUND : STARVE_LIMIT) then
      stop[s].wait[ch] := stop[s].wait[ch] + 1;
    end;
    if RESERVATION & stop[s].wait[ch] > STARVE_LIMIT & !stop[s].reserved[ch] then
      if occupied(sl, ch) & !marked(sl, ch) then
        set_mark(sl, ch, s);
        stop[s].reserved[ch] := true;
      end;
    end;
  end;
end;

procedure drop_own_marks(s: Stop; var sl: Slot);
begin
  for ch: Channel do
    if marked(sl, ch) then
      if marker(sl, ch) = s then
        clear_mark(sl, ch);
      end;
    end;
  end;
end;

procedure requester_pass(s: Stop);
begin
  alias sl: ring[s] do
    -- sink own request or snoop a passing one
    if sl.request.valid then
      if sl.request.origin = s then
        if sl.request.op != ResetNotice & !sl.request.other & usable(s, sl.request.gen) then
          take_response(s, sl.request);
        end;
        clear_request(sl.request);
      elsif stop[s].mode != InReset & sl.request.op != ResetNotice & !sl.request.other then
        snoop(s, sl.request);
      end;
    end;

    -- sink data addressed to this stop
    if sl.data.kind != Empty then
      if sl.data.stop = s then
        assert "write data came back to its origin unclaimed" sl.data.kind = ReadData;
        if !sl.data.other & usable(s, sl.data.gen) then
          take_read_data(s, sl.data);
        end;
        clear_data(sl.data);
      end;
    end;

    if stop[s].mode = InReset then
      drop_own_marks(s, sl);
    else
      arbitrate(s, RequestChannel, sl);
      arbitrate(s, DataChannel, sl);
    end;
  end;
end;

procedure order_request(var f: RequestFlit);
var l: Line;
begin
  l := f.line;
  f.home_ack := true;
  home_record[l].busy := true;
  home_record[l].origin := f.origin;
  home_record[l].entry := f.entry;
  home_record[l].gen := f.gen;
  home_record[l].op := f.op;
  home_record[l].epoch := f.epoch;
  home_record[l].halves[0] := false;
  home_record[l].halves[1] := false;
  if is_read(f.op) then
    home_record[l].ready := false;
    f.expect := memory[l][0];
  end;

  -- same-line order of one stop
  if role(f.origin) = IoStop then
    assert "a stop's requests were ordered out of reset order" f.epoch >= ordered_epoch[f.origin];
    ordered_epoch[f.origin] := f.epoch;
    if f.epoch = stop[f.origin].epoch then
      assert "a younger command took effect before an older write" !late_write[f.origin][l];
      for y: Entry do
        if y != f.entry & live(f.origin, y) then
          assert "a request was ordered ahead of an older one to its line"
            tracker[f.origin][y].line != l | tracker[f.origin][y].phase = Held;
        end;
      end;
    end;
  end;
end;

procedure take_write_data(s: Stop; var d: DataFlit);
var taken: boolean;
begin
  taken := false;
  for l: Line do
    if home_of(l) = s & home_record[l].busy then
      if is_write(home_record[l].op) & home_record[l].origin = d.stop & home_record[l].entry = d.entry
         & home_record[l].gen = d.gen then
        assert "write data of an earlier generation was taken" d.epoch = home_record[l].epoch;
        assert "a write half arrived twice" !home_record[l].halves[d.half];
        home_record[l].halves[d.half] := true;
        home_record[l].value[d.half] := d.value;
        taken := true;
        if home_record[l].halves[0] & home_record[l].halves[1] then
          assert "a line was committed from two writes" home_record[l].value[0] = home_record[l].value[1];
          memory[l][0] := home_record[l].value[0];
          memory[l][1] := home_record[l].value[1];
          if role(d.stop) = IoStop then
            late_write[d.stop][l] := false;
          end;
          undefine home_record[l];
          home_record[l].busy := false;
        end;
      end;
    end;
  end;
  if taken | SINK_UNCLAIMED then
    clear_data(d);
  end;
end;

procedure drop_records(s: Stop; origin: Stop);
begin
  for l: Line do
    if home_of(l) = s & home_record[l].busy then
      if home_record[l].origin = origin then
        undefine home_record[l];
        home_record[l].busy := false;
      end;
    end;
  end;
  for l: Line do
    if home_of(l) = s then
      late_write[origin][l] := false;
    end;
  end;
end;

procedure home_pass(s: Stop);
begin
  alias sl: ring[s] do
    -- order, retry or ignore a passing request
    if sl.request.valid then
      if sl.request.op = ResetNotice then
        drop_records(s, sl.request.origin);
      elsif !sl.request.other & home_of(sl.request.line) = s & !sl.request.retry then
        if home_record[sl.request.line].busy & !held_for(sl.request.line, sl.request) then
          sl.request.retry := true;
        else
          order_request(sl.request);
        end;
      end;
    end;

    -- take write data
    if sl.data.kind = WriteData then
      take_write_data(s, sl.data);
    end;

    arbitrate(s, DataChannel, sl);
  end;
end;

procedure end_of_cycle(s: Stop);
begin
  for e: Entry do
    if tracker[s][e].phase = RetryWait then
      if tracker[s][e].delay = 0 then
        make_ready(s, e);
      else
        tracker[s][e].delay := tracker[s][e].delay - 1;
      end;
    end;
  end;
  if stop[s].mode = InReset then
    stop[s].reset_seen := true;
  elsif stop[s].mode = Quiet then
    if stop[s].quiet = 0 then
      stop[s].mode := Running;
      undefine stop[s].quiet;
    else
      stop[s].quiet := stop[s].quiet - 1;
    end;
  end;
end;

-- Start

startstate "idle ring"
begin
  for p: Stop do
    clear_request(ring[p].request);
    clear_data(ring[p].data);
    clear_mark(ring[p], RequestChannel);
    clear_mark(ring[p], DataChannel);
    undefine stop[p];
    stop[p].mode := Running;
    stop[p].gen := 0;
    stop[p].epoch := 0;
    stop[p].notice := false;
    stop[p].other := false;
    for ch: Channel do
      stop[p].reserved[ch] := false;
      stop[p].wait[ch] := 0;
      stop[p].last[ch] := 0;
    end;
    for e: Entry do
      undefine tracker[p][e];
      tracker[p][e].phase := Free;
    end;
    for l: Line do
      late_write[p][l] := false;
    end;
    ordered_epoch[p] := 0;
  end;
  for l: Line do
    agent_owns[l] := false;
    undefine home_record[l];
    home_record[l].busy := false;
    memory[l][0] := 0;
    memory[l][1] := 0;
  end;
  oldest_line := 0;
  resets_left := RESETS;
end;

-- One ring_clk cycle

rule "cycle"
  true
==>
var next: array [Stop] of Slot;
begin
  for s: Stop do
    if role(s) = Home then
      home_pass(s);
    else
      requester_pass(s);
    end;
  end;
  for s: Stop do
    end_of_cycle(s);
  end;
  for p: Stop do
    next[(p + 1) % STOPS] := ring[p];
  end;
  ring := next;
end;

-- Hub

ruleset s: Stop; l: Line do
  rule "hub read"
    role(s) = IoStop & stop[s].mode = Running
    & exists e: Entry do !live(s, e) & (s != IO_SECOND | e < SECOND_IO_ENTRIES) end
  ==>
  var e: Entry;
  begin
    e := 0;
    while live(s, e) do
      e := e + 1;
    end;
    tracker[s][e].op := IoRead;
    tracker[s][e].line := l;
    if exists y: Entry do live(s, y) & tracker[s][y].line = l end then
      tracker[s][e].phase := Held;
    else
      make_ready(s, e);
    end;
  end;

  rule "hub write"
    role(s) = IoStop & stop[s].mode = Running
    & exists e: Entry do !live(s, e) & (s != IO_SECOND | e < SECOND_IO_ENTRIES) end
  ==>
  var e: Entry;
  begin
    e := 0;
    while live(s, e) do
      e := e + 1;
    end;
    tracker[s][e].op := IoWrite;
    tracker[s][e].line := l;
    tracker[s][e].value := (s = IO_FIRST ? 1 : 2);
    if exists y: Entry do live(s, y) & tracker[s][y].line = l end then
      tracker[s][e].phase := Held;
    else
      make_ready(s, e);
    end;
  end;
end;

ruleset s: Stop; e: Entry do
  rule "hub takes completion"
    role(s) = IoStop & tracker[s][e].phase = Done
  ==>
  begin
    note_late_write(s, e);
    free_entry(s, e);
  end;
end;

-- Caching agent, one request at a time

ruleset l: Line; op: Opcode do
  rule "agent request"
    AGENT_REQUESTS & (op = CoreRead | op = CoreRfo | op = Writeback) & !live(AGENT, 0)
    & (op = Writeback) = agent_owns[l]
  ==>
  begin
    tracker[AGENT][0].op := op;
    tracker[AGENT][0].line := l;
    if op = Writeback then
      tracker[AGENT][0].value := 3;
    end;
    make_ready(AGENT, 0);
  end;
end;

-- Traffic to lines homed outside the model, at the rate the ring allows

rule "agent offers other traffic"
  BACKGROUND & !stop[AGENT].other
==>
begin
  stop[AGENT].other := true;
end;

rule "home offers other traffic"
  BACKGROUND & BACKGROUND_DATA & !stop[HOME].other
==>
begin
  stop[HOME].other := true;
end;

-- Memory latency at the home, and the order of the two halves

ruleset l: Line; h: Half do
  rule "memory data ready"
    home_record[l].busy & is_read(home_record[l].op) & !home_record[l].ready
  ==>
  begin
    home_record[l].ready := true;
    home_record[l].first := h;
    if !line_waits(oldest_line) then
      oldest_line := l;
    end;
  end;
end;

-- Ring reset of one I/O stop

ruleset s: Stop do
  rule "ring reset asserts"
    role(s) = IoStop & resets_left > 0
  ==>
  begin
    resets_left := resets_left - 1;
    for e: Entry do
      if live(s, e) then
        note_late_write(s, e);
      end;
      undefine tracker[s][e];
      tracker[s][e].phase := Free;
    end;
    stop[s].mode := InReset;
    stop[s].reset_seen := false;
    undefine stop[s].quiet;
    stop[s].notice := false;
    for ch: Channel do
      stop[s].reserved[ch] := false;
      stop[s].wait[ch] := 0;
      stop[s].last[ch] := 0;
    end;
  end;

  rule "ring reset releases"
    role(s) = IoStop & stop[s].mode = InReset & stop[s].reset_seen
  ==>
  begin
    stop[s].mode := Quiet;
    undefine stop[s].reset_seen;
    stop[s].quiet := QUIET_CYCLES;
    stop[s].gen := 1 - stop[s].gen;
    stop[s].epoch := stop[s].epoch + 1;
    stop[s].notice := true;
  end;
end;

-- Properties

function owners(l: Line): 0 .. STOPS * ENTRIES + 1;
var n: 0 .. STOPS * ENTRIES + 1;
    p: Phase;
begin
  n := 0;
  for s: Stop do
    for e: Entry do
      p := tracker[s][e].phase;
      if p = SendData & !(AGENT_OWNERSHIP & s = AGENT) then
        if tracker[s][e].line = l then
          n := n + 1;
        end;
      end;
    end;
  end;
  if AGENT_OWNERSHIP then
    p := tracker[AGENT][0].phase;
    if agent_owns[l] then
      n := n + 1;
    elsif p = SendData | (p = WaitData & tracker[AGENT][0].op = CoreRfo) then
      if tracker[AGENT][0].line = l then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- Message accounting

function distance(a: Stop; b: Stop): Stop;
begin
  return (b + STOPS - a) % STOPS;
end;

-- The reset notice of s is still due at home h.
function notice_due(s: Stop; h: Stop): boolean;
begin
  if stop[s].mode = InReset | stop[s].notice then
    return true;
  end;
  return exists p: Stop do
    ring[p].request.valid & p != s & distance(s, p) <= distance(s, h)
  & ring[p].request.op = ResetNotice & ring[p].request.origin = s
  end;
end;

function recorded(l: Line; s: Stop; e: Entry): boolean;
begin
  return home_record[l].busy & home_record[l].origin = s & home_record[l].entry = e
         & home_record[l].epoch = stop[s].epoch & stop[s].mode != InReset;
end;

-- Each flit that a request waits for is on its way exactly once: its own
-- request on the ring, each half of read data at the home, on the ring or
-- taken, and each half of an ordered write at the requester, on the ring
-- or at the home. A record of a reset requester must wait for its notice.
function accounted(): boolean;
var requests: array [Stop] of array [Entry] of 0 .. STOPS;
    acked: array [Stop] of array [Entry] of boolean;
    reads: array [Stop] of array [Entry] of array [Half] of 0 .. STOPS;
    writes: array [Line] of array [Half] of 0 .. STOPS;
    n: 0 .. STOPS + 3;
    complete: boolean;
    claimed: boolean;
    s: Stop;
    e: Entry;
begin
  -- tally the ring
  for y: Stop do
    for x: Entry do
      requests[y][x] := 0;
      acked[y][x] := false;
      for h: Half do
        reads[y][x][h] := 0;
      end;
    end;
  end;
  for y: Line do
    for h: Half do
      writes[y][h] := 0;
    end;
  end;
  for p: Stop do
    alias f: ring[p].request do
      if f.valid & f.op != ResetNotice & !f.other then
        if f.epoch = stop[f.origin].epoch then
          requests[f.origin][f.entry] := requests[f.origin][f.entry] + 1;
          acked[f.origin][f.entry] := f.home_ack;
        end;
      end;
    end;
    alias d: ring[p].data do
      if d.kind = ReadData & !d.other then
        if d.epoch = stop[d.stop].epoch then
          reads[d.stop][d.entry][d.half] := reads[d.stop][d.entry][d.half] + 1;
        end;
      elsif d.kind = WriteData then
        -- credit the first home on its way that will take it
        claimed := false;
        for q: Stop do
          if (p + q) % STOPS = d.stop then
            claimed := true;
          end;
          for y: Line do
            if !claimed & home_of(y) = (p + q) % STOPS & home_record[y].busy then
              if is_write(home_record[y].op) & home_record[y].origin = d.stop
                 & home_record[y].entry = d.entry & home_record[y].gen = d.gen then
                assert "write data would be taken by a record of another generation" home_record[y].epoch = d.epoch;
                writes[y][d.half] := writes[y][d.half] + 1;
                claimed := true;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- requesters
  for y: Stop do
    for x: Entry do
      if role(y) != Home & stop[y].mode != InReset then
        alias t: tracker[y][x] do
          assert "an entry has other than one own request on the ring"
            requests[y][x] = (t.phase = Sent ? 1 : 0);
          for h: Half do
            n := reads[y][x][h];
            if t.phase = WaitData then
              if t.halves[h] then
                n := n + 1;
              end;
            end;
            if t.phase = WaitData | (t.phase = Sent & acked[y][x]) then
              if recorded(t.line, y, x) then
                if is_read(home_record[t.line].op) & !home_record[t.line].halves[h] then
                  n := n + 1;
                end;
              end;
            end;
            if t.phase = WaitData then
              assert "a half of read data is lost or doubled" n = 1;
            elsif t.phase = Sent & acked[y][x] then
              assert "a half of read data is lost or doubled" n = (is_read(t.op) ? 1 : 0);
            else
              assert "read data is on its way to an entry not waiting for it" n = 0;
            end;
          end;
          if t.phase = Held then
            assert "a held entry has no older entry to wait for"
              exists z: Entry do
                z != x & live(y, z) & tracker[y][z].phase != Held & tracker[y][z].line = t.line
              end;
          end;
        end;
      end;
    end;
  end;

  -- home records
  for y: Line do
    if home_record[y].busy then
      s := home_record[y].origin;
      e := home_record[y].entry;
      if is_write(home_record[y].op) then
        complete := true;
        for h: Half do
          n := writes[y][h];
          if home_record[y].halves[h] then
            n := n + 1;
          end;
          if recorded(y, s, e) then
            if tracker[s][e].phase = SendData & !tracker[s][e].halves[h] then
              n := n + 1;
            elsif tracker[s][e].phase = Sent & acked[s][e] then
              if is_write(tracker[s][e].op) & tracker[s][e].line = y then
                n := n + 1;
              end;
            end;
          end;
          assert "a half of write data is doubled" n <= 1;
          if n = 0 then
            complete := false;
          end;
        end;
        assert "a write record can never complete" complete | notice_due(s, home_of(y));
      elsif recorded(y, s, e) then
        if !(RFO_HELD & home_record[y].op = CoreRfo & home_record[y].halves[0] & home_record[y].halves[1]) then
          assert "a read record has no waiting request"
            (tracker[s][e].phase = WaitData | (tracker[s][e].phase = Sent & acked[s][e]))
            & tracker[s][e].line = y;
        end;
      end;
    end;
  end;
  return true;
end;

invariant "the home holds one record per requester entry"
  forall l: Line do
    forall y: Line do
      l != y & home_of(l) = home_of(y) & home_record[l].busy & home_record[y].busy
      -> !(home_record[l].origin = home_record[y].origin & home_record[l].entry = home_record[y].entry
           & home_record[l].gen = home_record[y].gen)
    end
  end;

invariant "every flit is accounted for"
  accounted();

invariant "one ordered write or RFO per line"
  forall l: Line do owners(l) <= 1 end;

invariant "a waiting flit gets a slot within the bound"
  forall s: Stop do
    forall ch: Channel do stop[s].wait[ch] <= WAIT_CHECK end
  end;

liveness "every command can finish and every home can go idle"
  !CHECK_LIVENESS
  | forall s: Stop do
      forall e: Entry do tracker[s][e].phase = Free end & !stop[s].notice
    end
    & forall l: Line do !home_record[l].busy end;
