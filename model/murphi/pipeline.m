-- Clamp-map pipeline and lane replay, cycle by cycle
--
-- One rule is one rising edge of clk_core. Every register is computed from
-- the copy taken at the start of the cycle, so stages see each other's
-- previous values as the hardware does. The environment picks, each cycle,
-- the quad offered on the quad link, whether the fill responder returns the
-- oldest request, whether an invalidate pulse arrives, and which lanes' tap
-- ports are ready.
--
-- Left out: lanes 2 and 3, every bank but the one that both lines map to
-- (both lines also share its index, so each evicts the other), tap contents
-- and pixel fields, anisotropy (a long expansion looks like a stalled tap
-- port), the last-line register, rel_expand, rel_idle, CTRL, the fill
-- request port (requests may be answered from the cycle after they are
-- made), resets and scan. The hold falls at the last queue read, where the
-- RTL keeps it until that replay has left the expander, which only keeps
-- admission closed longer. The skid has one entry, and quad_ready is
-- computed from its state after this cycle's decode, which gives the
-- throughput of the 2-entry skid with a registered ready. Sizes are cut to 2 lanes, 2 MSHRs, 2 queue
-- entries and credits, 1 pixel slot per output FIFO and one invalidate, or
-- to 3 of each and no invalidate for the stream.

const
  -- STREAM = 0 collides requests: both lanes stall, one invalidate. STREAM = 1
  -- runs a full-rate stream, which is what forces a fill write to wait 4
  -- cycles, and needs 3 of each resource to get there.
  STREAM: 0;

  LANES: 2;
  LINES: 2;
  MSHRS: STREAM = 1 ? 3 : 2;
  QUEUE: STREAM = 1 ? 3 : 2;
  PIXEL_SLOTS: STREAM = 1 ? 3 : 1;
  FIFO_SIZE: PIXEL_SLOTS + MSHRS + 1;
  SKID: 1;
  FILL_WAIT: 4;
  INVALIDATES: STREAM = 1 ? 0 : 1;
  STALLING: STREAM = 1 ? 0 : 2;
  READY_SETS: STREAM = 1 ? 1 : 4;

  -- deliberate faults, selected by BUG
  NO_BUG: 0;
  JOIN_CLOSED: 1;
  JOIN_FILLED: 2;
  COUNT_AT_QUEUE: 3;
  RELEASE_ON_FILL: 4;
  NO_RESERVE: 5;
  GRANT_AFTER_SKID: 6;
  CLOSE_OLD_ONLY: 7;
  BUG: NO_BUG;

type
  lane_t: 0..LANES-1;
  mshr_t: 0..MSHRS-1;
  line_t: scalarset(LINES);
  epoch_t: 0..INVALIDATES;
  lane_set_t: array[lane_t] of boolean;
  quad_t: array[lane_t] of line_t;

  -- epoch counts invalidates: a pixel's epoch is taken when its lookup reads
  -- the bank, and data carries the epoch at which its fill was requested
  msg_kind_t: enum {PIXEL, FILL, GRANT};
  msg_t: record
    kind: msg_kind_t;
    hit: boolean;
    mshr: mshr_t;
    line: line_t;
    epoch: epoch_t;
    data: epoch_t;
  end;

  fifo_t: record
    slot: array[0..FIFO_SIZE-1] of msg_t;
    count: 0..FIFO_SIZE;
  end;

  read_kind_t: enum {IDLE, LOOKUP, WRITE};
  read_t: record
    kind: read_kind_t;
    lanes: lane_set_t;
    line: line_t;
    hit: boolean;
    epoch: epoch_t;
    data: epoch_t;
    mshr: mshr_t;
  end;

  mshr_state_t: enum {FREE, PENDING, FILLED};
  mshr_entry_t: record
    state: mshr_state_t;
    line: line_t;
    data: epoch_t;
    closed: boolean;
    released: lane_set_t;
  end;

  queue_entry_t: record
    mshr: mshr_t;
    line: line_t;
    epoch: epoch_t;
  end;

  fill_entry_t: record
    valid: boolean;
    line: line_t;
    data: epoch_t;
  end;

  issue_t: enum {NONE, NEW, REPLAY};

  lane_state_t: record
    input_valid: boolean;
    input: msg_t;
    issue: issue_t;
    pixel: msg_t;
    queue: array[0..QUEUE-1] of queue_entry_t;
    queued: 0..QUEUE;
    refs: array[mshr_t] of 0..QUEUE+2;
    fills: array[mshr_t] of fill_entry_t;
    granted: boolean;
    rel_valid: boolean;
    rel_mshr: mshr_t;
    rel_credit: boolean;
  end;

  state_t: record
    skid: array[0..SKID-1] of quad_t;
    skid_count: 0..SKID;
    accepted: boolean;
    todo: lane_set_t;
    read: read_t;
    valid: boolean;
    tag: line_t;
    data: epoch_t;
    epoch: epoch_t;
    mshr: array[mshr_t] of mshr_entry_t;
    reserved: 0..MSHRS;
    requests: array[0..MSHRS-1] of mshr_t;
    requested: 0..MSHRS;
    rsp_valid: boolean;
    rsp_mshr: mshr_t;
    rsp_wait: 0..FILL_WAIT;
    credits: array[lane_t] of 0..QUEUE;
    hold_seen: lane_set_t;
    granted: lane_set_t;
    fifo: array[lane_t] of fifo_t;
    lane: array[lane_t] of lane_state_t;
  end;

var
  st: state_t;

-- helpers

function ReadyBit(ready: 0..READY_SETS-1; l: lane_t): boolean;
begin
  return l >= STALLING | ((ready >> l) & 1) = 1;
end;

function LaneHold(var lane: lane_state_t): boolean;
begin
  return lane.queued > 0 & lane.fills[lane.queue[0].mshr].valid;
end;

function FreeMshrs(var s: state_t): 0..MSHRS;
var n: 0..MSHRS;
begin
  n := 0;
  for m: mshr_t do
    if s.mshr[m].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function DistinctLines(var quad: quad_t): 0..LANES;
var n: 0..LANES;
    seen: boolean;
begin
  n := 0;
  for l: lane_t do
    seen := false;
    for k: lane_t do
      if k < l & quad[k] = quad[l] then
        seen := true;
      end;
    end;
    if !seen then
      n := n + 1;
    end;
  end;
  return n;
end;

function PixelsQueued(var f: fifo_t): 0..FIFO_SIZE;
var n: 0..FIFO_SIZE;
begin
  n := 0;
  for i: 0..FIFO_SIZE-1 do
    if i < f.count & f.slot[i].kind = PIXEL then
      n := n + 1;
    end;
  end;
  return n;
end;

function Stopped(var s: state_t): boolean;
begin
  return exists l: lane_t do s.hold_seen[l] end;
end;

-- Decode takes a quad only with a credit, an output FIFO pixel slot for
-- every lane, and a free unreserved MSHR for every distinct line.
function CanAccept(var s: state_t): boolean;
var pixels: 0..FIFO_SIZE + 1;
begin
  if s.skid_count = 0 | s.accepted | Stopped(s) & BUG != GRANT_AFTER_SKID then
    return false;
  end;
  for l: lane_t do
    pixels := PixelsQueued(s.fifo[l]) + 1;
    if s.read.kind = LOOKUP & s.read.lanes[l] then
      pixels := pixels + 1;
    end;
    if s.credits[l] = 0 | pixels > PIXEL_SLOTS then
      return false;
    end;
  end;
  if BUG != NO_RESERVE & FreeMshrs(s) < s.reserved + DistinctLines(s.skid[0]) then
    return false;
  end;
  return true;
end;

procedure Push(var f: fifo_t; msg: msg_t);
begin
  assert f.count < FIFO_SIZE "output FIFO overflow";
  f.slot[f.count] := msg;
  f.count := f.count + 1;
end;

procedure Pop(var f: fifo_t);
begin
  for i: 0..FIFO_SIZE-1 do
    if i + 1 < f.count then
      f.slot[i] := f.slot[i + 1];
    end;
  end;
  undefine f.slot[f.count - 1];
  f.count := f.count - 1;
end;

procedure CheckData(line: line_t; fill_line: line_t; data: epoch_t; epoch: epoch_t);
begin
  assert fill_line = line "pixel clamped with another line's values";
  assert data >= epoch "pixel clamped with values requested before its last invalidate";
end;

function Refers(var s: state_t; m: mshr_t): boolean;
begin
  if s.read.kind = WRITE & s.read.mshr = m then
    return true;
  end;
  if s.rsp_valid & s.rsp_mshr = m then
    return true;
  end;
  for i: 0..MSHRS-1 do
    if i < s.requested & s.requests[i] = m then
      return true;
    end;
  end;
  for l: lane_t do
    for i: 0..FIFO_SIZE-1 do
      if i < s.fifo[l].count & s.fifo[l].slot[i].kind != GRANT then
        if (s.fifo[l].slot[i].kind = FILL | !s.fifo[l].slot[i].hit) & s.fifo[l].slot[i].mshr = m then
          return true;
        end;
      end;
    end;
    if s.lane[l].input_valid & s.lane[l].input.kind != GRANT then
      if (s.lane[l].input.kind = FILL | !s.lane[l].input.hit) & s.lane[l].input.mshr = m then
        return true;
      end;
    end;
    if s.lane[l].issue = NEW & !s.lane[l].pixel.hit & s.lane[l].pixel.mshr = m then
      return true;
    end;
    for i: 0..QUEUE-1 do
      if i < s.lane[l].queued & s.lane[l].queue[i].mshr = m then
        return true;
      end;
    end;
    if s.lane[l].refs[m] > 0 | s.lane[l].fills[m].valid then
      return true;
    end;
    if s.lane[l].rel_valid & s.lane[l].rel_mshr = m then
      return true;
    end;
  end;
  return false;
end;

-- lane, one cycle

procedure LaneCycle(l: lane_t; var o: state_t; ready: boolean);
var done, avail, replay, consumed: boolean;
    entry: queue_entry_t;
    msg: msg_t;
    m: mshr_t;
    found: boolean;
begin
  alias old: o.lane[l] do
  alias lane: st.lane[l] do

  done := old.issue != NONE & ready;
  avail := old.issue = NONE | done;

  -- New pixels take the expander first. Replays run only under GRANT.
  replay := old.granted & LaneHold(old) & avail
            & !(old.input_valid & old.input.kind = PIXEL);

  -- queue read
  lane.rel_credit := false;
  if replay then
    entry := old.queue[0];
    CheckData(entry.line, old.fills[entry.mshr].line, old.fills[entry.mshr].data, entry.epoch);
    for i: 0..QUEUE-1 do
      if i + 1 < old.queued then
        lane.queue[i] := lane.queue[i + 1];
      end;
    end;
    undefine lane.queue[old.queued - 1];
    lane.queued := lane.queued - 1;
    lane.refs[entry.mshr] := lane.refs[entry.mshr] - 1;
    lane.rel_credit := true;
  end;

  -- end of an issue
  if done & old.issue = NEW then
    if old.pixel.hit then
      CheckData(old.pixel.line, old.pixel.line, old.pixel.data, old.pixel.epoch);
    else
      assert lane.queued < QUEUE "replay queue overflow";
      undefine entry;
      entry.mshr := old.pixel.mshr;
      entry.line := old.pixel.line;
      entry.epoch := old.pixel.epoch;
      lane.queue[lane.queued] := entry;
      lane.queued := lane.queued + 1;
      if BUG = COUNT_AT_QUEUE then
        lane.refs[entry.mshr] := lane.refs[entry.mshr] + 1;
      end;
    end;
  end;
  if done then
    lane.issue := NONE;
    undefine lane.pixel;
  end;
  if replay then
    lane.issue := REPLAY;
  end;

  -- input register
  consumed := false;
  if old.input_valid then
    switch old.input.kind
    case FILL:
      m := old.input.mshr;
      assert !old.fills[m].valid "FILL for an MSHR whose entry is already filled";
      lane.fills[m].valid := true;
      lane.fills[m].line := old.input.line;
      lane.fills[m].data := old.input.data;
      consumed := true;
    case GRANT:
      assert LaneHold(old) & !old.granted "GRANT that the lane did not ask for";
      lane.granted := true;
      consumed := true;
    case PIXEL:
      if avail then
        lane.issue := NEW;
        lane.pixel := old.input;
        consumed := true;
      end;
    end;
  end;

  -- release, one MSHR a cycle
  found := false;
  for i: mshr_t do
    if !found & old.fills[i].valid & (old.refs[i] = 0 | BUG = RELEASE_ON_FILL) then
      found := true;
      m := i;
    end;
  end;
  if found then
    lane.rel_valid := true;
    lane.rel_mshr := m;
    lane.fills[m].valid := false;
    undefine lane.fills[m].line;
    undefine lane.fills[m].data;
  else
    lane.rel_valid := false;
    undefine lane.rel_mshr;
  end;

  -- channel transfer
  if !old.input_valid | consumed then
    if o.fifo[l].count > 0 then
      msg := st.fifo[l].slot[0];
      Pop(st.fifo[l]);
      lane.input_valid := true;
      lane.input := msg;
      if msg.kind = PIXEL & !msg.hit then
        m := msg.mshr;
        assert st.mshr[m].state != FREE & st.mshr[m].line = msg.line
          "PIXEL refers to a free or reused MSHR";
        assert !old.fills[m].valid & !lane.fills[m].valid
               & !(st.mshr[m].state = FILLED & st.mshr[m].released[l])
          "PIXEL arrived after the FILL of its MSHR";
        if BUG != COUNT_AT_QUEUE then
          lane.refs[m] := lane.refs[m] + 1;
        end;
      end;
    else
      lane.input_valid := false;
      undefine lane.input;
    end;
  end;

  if !LaneHold(lane) then
    lane.granted := false;
  end;

  endalias;
  endalias;
end;

-- cmap and lanes, one cycle

procedure Cycle(quad: boolean; lines: quad_t; respond: boolean; invalidate: boolean; ready: 0..READY_SETS-1);
var o: state_t;
    stop, drained, stalled, accept, wants, write, found: boolean;
    m: mshr_t;
    msg: msg_t;
    todo: lane_set_t;
    first: lane_t;
    line: line_t;
begin
  o := st;

  -- releases and credits, registered from the lanes
  for l: lane_t do
    if o.lane[l].rel_credit then
      st.credits[l] := st.credits[l] + 1;
    end;
    if o.lane[l].rel_valid then
      m := o.lane[l].rel_mshr;
      assert o.mshr[m].state = FILLED & !o.mshr[m].released[l]
        "release of an MSHR that is not waiting for this lane";
      st.mshr[m].released[l] := true;
    end;
  end;
  for i: mshr_t do
    if st.mshr[i].state = FILLED & forall l: lane_t do st.mshr[i].released[l] end then
      undefine st.mshr[i];
      st.mshr[i].state := FREE;
    end;
  end;

  -- hold and GRANT bookkeeping
  stop := Stopped(o);
  if BUG = GRANT_AFTER_SKID then
    drained := o.skid_count = 0;
  else
    drained := !o.accepted;
  end;
  for l: lane_t do
    st.hold_seen[l] := LaneHold(o.lane[l]);
    if !o.hold_seen[l] then
      st.granted[l] := false;
    end;
  end;

  -- compare
  stalled := false;
  if o.read.kind = LOOKUP then
    undefine msg;
    msg.kind := PIXEL;
    msg.line := o.read.line;
    msg.epoch := o.read.epoch;
    if o.read.hit then
      msg.hit := true;
      msg.data := o.read.data;
      for l: lane_t do
        if o.read.lanes[l] then
          st.credits[l] := st.credits[l] + 1;
        end;
      end;
      found := true;
    else
      msg.hit := false;
      found := false;
      for i: mshr_t do
        if !found & o.mshr[i].state != FREE then
          if o.mshr[i].line = o.read.line
             & ((o.mshr[i].state = PENDING & (!o.mshr[i].closed | BUG = JOIN_CLOSED))
                | (o.mshr[i].state = FILLED & BUG = JOIN_FILLED)) then
            found := true;
            m := i;
          end;
        end;
      end;
      if !found then
        for i: mshr_t do
          if !found & o.mshr[i].state = FREE then
            found := true;
            m := i;
          end;
        end;
        if found then
          st.mshr[m].state := PENDING;
          st.mshr[m].line := o.read.line;
          st.mshr[m].data := o.epoch;
          st.mshr[m].closed := false;
          for l: lane_t do
            st.mshr[m].released[l] := false;
          end;
          st.requests[st.requested] := m;
          st.requested := st.requested + 1;
        end;
      end;
      if found then
        msg.mshr := m;
      else
        assert BUG = NO_RESERVE "a miss found no MSHR although one was reserved";
        stalled := true;
      end;
    end;
    if found then
      if BUG != NO_RESERVE then
        st.reserved := st.reserved - 1;
      end;
      for l: lane_t do
        if o.read.lanes[l] then
          Push(st.fifo[l], msg);
        end;
      end;
    end;
  elsif o.read.kind = WRITE then
    undefine msg;
    msg.kind := FILL;
    msg.mshr := o.read.mshr;
    msg.line := o.read.line;
    msg.data := o.read.data;
    for l: lane_t do
      Push(st.fifo[l], msg);
    end;
  end;

  -- bank: a lookup from decode, or the waiting fill write
  accept := CanAccept(o);
  wants := !stalled & o.skid_count > 0 & (o.accepted | accept);
  write := !stalled & o.rsp_valid & (!wants | o.rsp_wait = FILL_WAIT);
  if write then
    m := o.rsp_mshr;
    st.valid := !o.mshr[m].closed;
    if st.valid then
      st.tag := o.mshr[m].line;
      st.data := o.mshr[m].data;
    else
      undefine st.tag;
      undefine st.data;
    end;
    st.mshr[m].state := FILLED;
    undefine st.read;
    st.read.kind := WRITE;
    st.read.mshr := m;
    st.read.line := o.mshr[m].line;
    st.read.data := o.mshr[m].data;
    st.rsp_valid := false;
    undefine st.rsp_mshr;
    undefine st.rsp_wait;
  elsif wants then
    if !o.accepted then
      for l: lane_t do
        st.credits[l] := st.credits[l] - 1;
        todo[l] := true;
      end;
      if BUG != NO_RESERVE then
        st.reserved := st.reserved + DistinctLines(o.skid[0]);
      end;
    else
      todo := o.todo;
    end;
    found := false;
    for l: lane_t do
      if !found & todo[l] then
        found := true;
        first := l;
      end;
    end;
    line := o.skid[0][first];
    undefine st.read;
    st.read.kind := LOOKUP;
    st.read.line := line;
    st.read.epoch := o.epoch;
    st.read.hit := o.valid & o.tag = line;
    if st.read.hit then
      st.read.data := o.data;
    end;
    found := false;
    for l: lane_t do
      st.read.lanes[l] := todo[l] & o.skid[0][l] = line;
      todo[l] := todo[l] & !st.read.lanes[l];
      found := found | todo[l];
    end;
    if found then
      st.accepted := true;
      st.todo := todo;
    else
      for i: 0..SKID-1 do
        if i + 1 < o.skid_count then
          st.skid[i] := st.skid[i + 1];
        end;
      end;
      undefine st.skid[o.skid_count - 1];
      st.skid_count := st.skid_count - 1;
      st.accepted := false;
      undefine st.todo;
    end;
    if o.rsp_valid then
      st.rsp_wait := o.rsp_wait + 1;
    end;
  else
    if !stalled then
      undefine st.read;
      st.read.kind := IDLE;
    end;
    if o.rsp_valid & o.rsp_wait < FILL_WAIT then
      st.rsp_wait := o.rsp_wait + 1;
    end;
  end;

  -- GRANT goes behind every pixel that holds a reservation
  if stop & drained then
    for l: lane_t do
      if o.hold_seen[l] & !o.granted[l] then
        undefine msg;
        msg.kind := GRANT;
        Push(st.fifo[l], msg);
        st.granted[l] := true;
      end;
    end;
  end;

  -- quad link, ready when the skid has room after this cycle's decode
  if quad & st.skid_count < SKID & !stop then
    st.skid[st.skid_count] := lines;
    st.skid_count := st.skid_count + 1;
  end;

  -- fill responder, in request order
  if respond then
    st.rsp_valid := true;
    st.rsp_mshr := o.requests[0];
    st.rsp_wait := 0;
    for i: 0..MSHRS-1 do
      if i + 1 < st.requested then
        st.requests[i] := st.requests[i + 1];
      end;
    end;
    undefine st.requests[st.requested - 1];
    st.requested := st.requested - 1;
  end;

  -- Invalidate clears the valid bit after a same-cycle fill write and
  -- closes MSHRs taken by the compare in this cycle too.
  if invalidate then
    st.valid := false;
    undefine st.tag;
    undefine st.data;
    for i: mshr_t do
      if BUG = CLOSE_OLD_ONLY then
        if o.mshr[i].state = PENDING then
          st.mshr[i].closed := true;
        end;
      elsif st.mshr[i].state = PENDING then
        st.mshr[i].closed := true;
      end;
    end;
    st.epoch := st.epoch + 1;
  end;

  for l: lane_t do
    LaneCycle(l, o, ReadyBit(ready, l));
  end;
end;

startstate "reset"
begin
  undefine st;
  st.skid_count := 0;
  st.accepted := false;
  st.read.kind := IDLE;
  st.valid := false;
  st.epoch := 0;
  for m: mshr_t do
    st.mshr[m].state := FREE;
  end;
  st.reserved := 0;
  st.requested := 0;
  st.rsp_valid := false;
  for l: lane_t do
    st.credits[l] := QUEUE;
    st.hold_seen[l] := false;
    st.granted[l] := false;
    st.fifo[l].count := 0;
    st.lane[l].input_valid := false;
    st.lane[l].issue := NONE;
    st.lane[l].queued := 0;
    for m: mshr_t do
      st.lane[l].refs[m] := 0;
      st.lane[l].fills[m].valid := false;
    end;
    st.lane[l].granted := false;
    st.lane[l].rel_valid := false;
    st.lane[l].rel_credit := false;
  end;
end;

-- The tap port of an idle lane is taken as ready, and a quad is offered
-- only when the skid can move, so that idle choices do not repeat states.
ruleset quad: boolean; first: line_t; second: line_t;
        respond: boolean; invalidate: boolean; ready: 0..READY_SETS-1 do
  rule "cycle"
    (!invalidate | st.epoch < INVALIDATES)
    & (!respond | (!st.rsp_valid & st.requested > 0))
    & forall l: lane_t do st.lane[l].issue != NONE | ReadyBit(ready, l) end
    & (quad & !Stopped(st) & (st.skid_count < SKID | st.accepted | CanAccept(st))
       | !quad & first = second)
  ==>
  var lines: quad_t;
  begin
    lines[0] := first;
    lines[1] := second;
    Cycle(quad, lines, respond, invalidate, ready);
  end;
end;

-- properties

invariant "a free MSHR is referred to by nothing"
  forall m: mshr_t do st.mshr[m].state = FREE -> !Refers(st, m) end;

invariant "reservations never exceed the free MSHRs"
  BUG = NO_RESERVE | st.reserved <= FreeMshrs(st);

-- Every state can drain to an empty pipeline with every MSHR free. Only the
-- stream is checked this way, because the proof takes too long on the
-- collision run, which relies on deadlock detection instead.
liveness "every pixel resolves and every MSHR is freed"
  STREAM = 0
  | st.skid_count = 0 & st.read.kind = IDLE & !st.rsp_valid
    & (forall m: mshr_t do st.mshr[m].state = FREE end)
    & (forall l: lane_t do
         st.fifo[l].count = 0 & !st.lane[l].input_valid
         & st.lane[l].issue = NONE & st.lane[l].queued = 0
       end);

-- reachability of the collisions

cover "fill write forced after waiting"
  STREAM = 0 | st.rsp_valid & st.rsp_wait = FILL_WAIT & st.skid_count > 0;

cover "GRANT in flight while a FILL waits behind it"
  exists l: lane_t do
    st.fifo[l].count = 2 & st.fifo[l].slot[0].kind = GRANT & st.fifo[l].slot[1].kind = FILL
  end;

cover "replay queue full and no credit"
  exists l: lane_t do st.lane[l].queued = QUEUE & st.credits[l] = 0 end;

cover "every MSHR busy with a quad waiting"
  FreeMshrs(st) = 0 & st.skid_count > 0 & !st.accepted;

cover "closed MSHR with a pixel waiting on it"
  STREAM = 1
  | exists m: mshr_t do
      st.mshr[m].state = PENDING & st.mshr[m].closed
      & exists l: lane_t do st.lane[l].refs[m] > 0 end
    end;

cover "pixel in the expander when its FILL arrives"
  exists l: lane_t do
    st.lane[l].issue = NEW & !st.lane[l].pixel.hit & st.lane[l].input_valid
    & st.lane[l].input.kind = FILL & st.lane[l].input.mshr = st.lane[l].pixel.mshr
  end;

cover "both lines pending at once"
  exists m: mshr_t do exists k: mshr_t do
    st.mshr[m].state = PENDING & st.mshr[k].state = PENDING & st.mshr[m].line != st.mshr[k].line
  end end;

cover "FILL queued right behind a PIXEL of its MSHR"
  STREAM = 1
  | exists l: lane_t do exists i: 0..FIFO_SIZE-2 do
    i + 1 < st.fifo[l].count & st.fifo[l].slot[i].kind = PIXEL
    & st.fifo[l].slot[i + 1].kind = FILL
    & !st.fifo[l].slot[i].hit
    & st.fifo[l].slot[i].mshr = st.fifo[l].slot[i + 1].mshr
  end end;

cover "replay issued"
  exists l: lane_t do st.lane[l].issue = REPLAY end;
