-- Lane channel and MSHR messages
--
-- Every rule is one atomic step of the cmap, the fill responder or a lane,
-- and the steps interleave freely, so no timing is assumed. pix_* is an
-- ordered channel from the cmap to each lane. rel_* is modelled as an
-- ordered channel back, carrying REL(m), CREDIT, and HOLD and UNHOLD for the
-- edges of rel_hold. A message that its receiver does not expect in its
-- present state is an error.
--
-- Left out: lanes 2 and 3, every bank but the one that both lines map to
-- (both lines also share its index, so each evicts the other), the split
-- of a lookup into read and compare and every other pipeline timing (see
-- pipeline.m), tap contents, rel_expand, rel_idle, CTRL, resets and scan.
-- Sizes are cut to 2 lanes, 2 MSHRs, 2 queue entries and credits, one pixel
-- slot per channel and one invalidate.

const
  LANES: 2;
  MSHRS: 2;
  LINES: 2;
  QUEUE: 2;
  PIXEL_SLOTS: 1;
  DOWN_SIZE: PIXEL_SLOTS + MSHRS + 1;
  UP_SIZE: MSHRS + QUEUE + 2;
  INVALIDATES: 1;

  -- deliberate faults, selected by BUG
  NO_BUG: 0;
  JOIN_CLOSED: 1;
  RELEASE_ON_FILL: 2;
  COUNT_AT_QUEUE: 3;
  GRANT_EARLY: 4;
  BUG: NO_BUG;

type
  lane_t: 0..LANES-1;
  mshr_t: 0..MSHRS-1;
  line_t: scalarset(LINES);
  epoch_t: 0..INVALIDATES;
  lane_set_t: array[lane_t] of boolean;

  -- epoch counts invalidates: a pixel's epoch is taken at its lookup, and
  -- data carries the epoch at which its fill was requested
  down_kind_t: enum {PIXEL, FILL, GRANT};
  down_t: record
    kind: down_kind_t;
    hit: boolean;
    mshr: mshr_t;
    line: line_t;
    epoch: epoch_t;
    data: epoch_t;
  end;

  up_kind_t: enum {REL, CREDIT, HOLD, UNHOLD};
  up_t: record
    kind: up_kind_t;
    mshr: mshr_t;
  end;

  down_channel_t: record
    slot: array[0..DOWN_SIZE-1] of down_t;
    count: 0..DOWN_SIZE;
  end;

  up_channel_t: record
    slot: array[0..UP_SIZE-1] of up_t;
    count: 0..UP_SIZE;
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

  lane_state_t: record
    busy: boolean;
    pixel: down_t;
    queue: array[0..QUEUE-1] of queue_entry_t;
    queued: 0..QUEUE;
    refs: array[mshr_t] of 0..QUEUE+1;
    fills: array[mshr_t] of fill_entry_t;
    hold: boolean;
    granted: boolean;
  end;

var
  -- cmap
  active: boolean;
  quad: array[lane_t] of line_t;
  todo: lane_set_t;
  valid: boolean;
  tag: line_t;
  data: epoch_t;
  epoch: epoch_t;
  mshr: array[mshr_t] of mshr_entry_t;
  reserved: 0..MSHRS;
  credits: array[lane_t] of 0..QUEUE;
  hold_seen: lane_set_t;
  granted: lane_set_t;
  requests: array[0..MSHRS-1] of mshr_t;
  requested: 0..MSHRS;

  -- channels and lanes
  down: array[lane_t] of down_channel_t;
  up: array[lane_t] of up_channel_t;
  lane: array[lane_t] of lane_state_t;

-- helpers

function FreeMshrs(): 0..MSHRS;
var n: 0..MSHRS;
begin
  n := 0;
  for m: mshr_t do
    if mshr[m].state = FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function PixelsQueued(var c: down_channel_t): 0..DOWN_SIZE;
var n: 0..DOWN_SIZE;
begin
  n := 0;
  for i: 0..DOWN_SIZE-1 do
    if i < c.count & c.slot[i].kind = PIXEL then
      n := n + 1;
    end;
  end;
  return n;
end;

function Resolved(var l: lane_state_t): boolean;
begin
  return l.queued > 0 & l.fills[l.queue[0].mshr].valid;
end;

function Stopped(): boolean;
begin
  return exists l: lane_t do hold_seen[l] end;
end;

procedure SendDown(l: lane_t; msg: down_t);
begin
  assert down[l].count < DOWN_SIZE "pix channel overflow";
  down[l].slot[down[l].count] := msg;
  down[l].count := down[l].count + 1;
end;

procedure SendUp(l: lane_t; kind: up_kind_t; m: mshr_t);
begin
  assert up[l].count < UP_SIZE "rel channel overflow";
  undefine up[l].slot[up[l].count];
  up[l].slot[up[l].count].kind := kind;
  if kind = REL then
    up[l].slot[up[l].count].mshr := m;
  end;
  up[l].count := up[l].count + 1;
end;

procedure PopDown(l: lane_t);
begin
  for i: 0..DOWN_SIZE-1 do
    if i + 1 < down[l].count then
      down[l].slot[i] := down[l].slot[i + 1];
    end;
  end;
  undefine down[l].slot[down[l].count - 1];
  down[l].count := down[l].count - 1;
end;

procedure PopUp(l: lane_t);
begin
  for i: 0..UP_SIZE-1 do
    if i + 1 < up[l].count then
      up[l].slot[i] := up[l].slot[i + 1];
    end;
  end;
  undefine up[l].slot[up[l].count - 1];
  up[l].count := up[l].count - 1;
end;

procedure CheckData(line: line_t; fill_line: line_t; fill_data: epoch_t; pixel_epoch: epoch_t);
begin
  assert fill_line = line "pixel clamped with another line's values";
  assert fill_data >= pixel_epoch "pixel clamped with values requested before its last invalidate";
end;

function Refers(m: mshr_t): boolean;
begin
  for i: 0..MSHRS-1 do
    if i < requested & requests[i] = m then
      return true;
    end;
  end;
  for l: lane_t do
    for i: 0..DOWN_SIZE-1 do
      if i < down[l].count & down[l].slot[i].kind != GRANT then
        if (down[l].slot[i].kind = FILL | !down[l].slot[i].hit) & down[l].slot[i].mshr = m then
          return true;
        end;
      end;
    end;
    for i: 0..UP_SIZE-1 do
      if i < up[l].count & up[l].slot[i].kind = REL then
        if up[l].slot[i].mshr = m then
          return true;
        end;
      end;
    end;
    if lane[l].busy & !lane[l].pixel.hit & lane[l].pixel.mshr = m then
      return true;
    end;
    for i: 0..QUEUE-1 do
      if i < lane[l].queued & lane[l].queue[i].mshr = m then
        return true;
      end;
    end;
    if lane[l].refs[m] > 0 | lane[l].fills[m].valid then
      return true;
    end;
  end;
  return false;
end;

-- A credit is in the cmap, reserved by a pixel before its lookup, held by
-- a missing pixel or queue entry, or on its way back.
function CreditsHeld(l: lane_t): 0..2 * QUEUE + DOWN_SIZE + UP_SIZE + 2;
var n: 0..2 * QUEUE + DOWN_SIZE + UP_SIZE + 2;
begin
  n := credits[l] + lane[l].queued;
  if active then
    if todo[l] then
      n := n + 1;
    end;
  end;
  for i: 0..DOWN_SIZE-1 do
    if i < down[l].count & down[l].slot[i].kind = PIXEL then
      if !down[l].slot[i].hit then
        n := n + 1;
      end;
    end;
  end;
  for i: 0..UP_SIZE-1 do
    if i < up[l].count & up[l].slot[i].kind = CREDIT then
      n := n + 1;
    end;
  end;
  if lane[l].busy & !lane[l].pixel.hit then
    n := n + 1;
  end;
  return n;
end;

startstate "reset"
begin
  active := false;
  undefine quad;
  undefine todo;
  valid := false;
  undefine tag;
  undefine data;
  epoch := 0;
  for m: mshr_t do
    undefine mshr[m];
    mshr[m].state := FREE;
  end;
  reserved := 0;
  for l: lane_t do
    credits[l] := QUEUE;
    hold_seen[l] := false;
    granted[l] := false;
  end;
  undefine requests;
  requested := 0;
  undefine down;
  undefine up;
  undefine lane;
  for l: lane_t do
    down[l].count := 0;
    up[l].count := 0;
    lane[l].busy := false;
    lane[l].queued := 0;
    for m: mshr_t do
      lane[l].refs[m] := 0;
      lane[l].fills[m].valid := false;
    end;
    lane[l].hold := false;
    lane[l].granted := false;
  end;
end;

-- cmap: acceptance with its reservations

ruleset first: line_t; second: line_t do
  rule "accept quad"
    !active & !Stopped()
    & (forall l: lane_t do credits[l] > 0 & PixelsQueued(down[l]) < PIXEL_SLOTS end)
    & FreeMshrs() >= reserved + (first = second ? 1 : 2)
  ==>
  begin
    active := true;
    quad[0] := first;
    quad[1] := second;
    for l: lane_t do
      credits[l] := credits[l] - 1;
      todo[l] := true;
    end;
    reserved := reserved + (first = second ? 1 : 2);
  end;
end;

-- cmap: one lookup, lowest pixel first, read and compare as one step

rule "lookup"
  active
==>
var line: line_t;
    lanes: lane_set_t;
    msg: down_t;
    found: boolean;
    m: mshr_t;
begin
  found := false;
  for l: lane_t do
    if !found & todo[l] then
      found := true;
      line := quad[l];
    end;
  end;
  for l: lane_t do
    lanes[l] := todo[l] & quad[l] = line;
    todo[l] := todo[l] & !lanes[l];
  end;

  undefine msg;
  msg.kind := PIXEL;
  msg.line := line;
  msg.epoch := epoch;
  if valid & tag = line then
    msg.hit := true;
    msg.data := data;
    for l: lane_t do
      if lanes[l] then
        credits[l] := credits[l] + 1;
      end;
    end;
  else
    msg.hit := false;
    found := false;
    for i: mshr_t do
      if !found & mshr[i].state = PENDING then
        if mshr[i].line = line & (!mshr[i].closed | BUG = JOIN_CLOSED) then
          found := true;
          m := i;
        end;
      end;
    end;
    if !found then
      for i: mshr_t do
        if !found & mshr[i].state = FREE then
          found := true;
          m := i;
        end;
      end;
      assert found "a miss found no MSHR although one was reserved";
      mshr[m].state := PENDING;
      mshr[m].line := line;
      mshr[m].data := epoch;
      mshr[m].closed := false;
      for l: lane_t do
        mshr[m].released[l] := false;
      end;
      requests[requested] := m;
      requested := requested + 1;
    end;
    msg.mshr := m;
  end;
  reserved := reserved - 1;
  for l: lane_t do
    if lanes[l] then
      SendDown(l, msg);
    end;
  end;

  if !exists l: lane_t do todo[l] end then
    active := false;
    undefine quad;
    undefine todo;
  end;
end;

-- fill response, in request order, written at once; FILL to every lane

rule "fill write"
  requested > 0
==>
var msg: down_t;
    m: mshr_t;
begin
  m := requests[0];
  for i: 0..MSHRS-1 do
    if i + 1 < requested then
      requests[i] := requests[i + 1];
    end;
  end;
  undefine requests[requested - 1];
  requested := requested - 1;

  assert mshr[m].state = PENDING "fill response for an MSHR that is not pending";
  valid := !mshr[m].closed;
  if valid then
    tag := mshr[m].line;
    data := mshr[m].data;
  else
    undefine tag;
    undefine data;
  end;
  mshr[m].state := FILLED;
  undefine msg;
  msg.kind := FILL;
  msg.mshr := m;
  msg.line := mshr[m].line;
  msg.data := mshr[m].data;
  for l: lane_t do
    SendDown(l, msg);
  end;
end;

rule "invalidate"
  epoch < INVALIDATES
==>
begin
  valid := false;
  undefine tag;
  undefine data;
  for m: mshr_t do
    if mshr[m].state = PENDING then
      mshr[m].closed := true;
    end;
  end;
  epoch := epoch + 1;
end;

-- cmap: GRANT behind every accepted pixel of a holding lane

ruleset l: lane_t do
  rule "grant"
    hold_seen[l] & !granted[l] & (!active | BUG = GRANT_EARLY)
  ==>
  var msg: down_t;
  begin
    undefine msg;
    msg.kind := GRANT;
    SendDown(l, msg);
    granted[l] := true;
  end;
end;

-- cmap: messages from a lane

ruleset l: lane_t do
  rule "cmap receives"
    up[l].count > 0
  ==>
  var msg: up_t;
      m: mshr_t;
  begin
    msg := up[l].slot[0];
    PopUp(l);
    switch msg.kind
    case REL:
      m := msg.mshr;
      if mshr[m].state != FILLED | mshr[m].released[l] then
        error "REL for an MSHR that is not waiting for this lane";
      end;
      mshr[m].released[l] := true;
      if forall k: lane_t do mshr[m].released[k] end then
        undefine mshr[m];
        mshr[m].state := FREE;
      end;
    case CREDIT:
      if credits[l] = QUEUE then
        error "CREDIT beyond the queue size";
      end;
      credits[l] := credits[l] + 1;
    case HOLD:
      if hold_seen[l] then
        error "HOLD from a lane that already holds";
      end;
      hold_seen[l] := true;
    case UNHOLD:
      if !hold_seen[l] | !granted[l] then
        error "UNHOLD from a lane that was not granted";
      end;
      hold_seen[l] := false;
      granted[l] := false;
    end;
  end;
end;

-- lane: messages from the cmap

ruleset l: lane_t do
  rule "lane receives"
    down[l].count > 0 & (down[l].slot[0].kind != PIXEL | !lane[l].busy)
  ==>
  var msg: down_t;
      m: mshr_t;
  begin
    msg := down[l].slot[0];
    PopDown(l);
    switch msg.kind
    case PIXEL:
      if lane[l].granted then
        error "PIXEL after GRANT before the lane dropped hold";
      end;
      if !msg.hit then
        m := msg.mshr;
        if mshr[m].state = FREE | mshr[m].line != msg.line then
          error "PIXEL refers to a free or reused MSHR";
        end;
        if lane[l].fills[m].valid | mshr[m].state = FILLED & mshr[m].released[l] then
          error "PIXEL after the FILL of its MSHR";
        end;
        if BUG != COUNT_AT_QUEUE then
          lane[l].refs[m] := lane[l].refs[m] + 1;
        end;
      end;
      lane[l].busy := true;
      lane[l].pixel := msg;
    case FILL:
      m := msg.mshr;
      if lane[l].fills[m].valid then
        error "FILL for an MSHR whose entry is already filled";
      end;
      lane[l].fills[m].valid := true;
      lane[l].fills[m].line := msg.line;
      lane[l].fills[m].data := msg.data;
    case GRANT:
      if !lane[l].hold | lane[l].granted then
        error "GRANT that the lane did not ask for";
      end;
      lane[l].granted := true;
    end;
  end;
end;

-- lane: the expander finishes a new pixel

ruleset l: lane_t do
  rule "expand"
    lane[l].busy
  ==>
  var entry: queue_entry_t;
  begin
    alias p: lane[l].pixel do
    if p.hit then
      CheckData(p.line, p.line, p.data, p.epoch);
    else
      assert lane[l].queued < QUEUE "replay queue overflow";
      entry.mshr := p.mshr;
      entry.line := p.line;
      entry.epoch := p.epoch;
      lane[l].queue[lane[l].queued] := entry;
      lane[l].queued := lane[l].queued + 1;
      if BUG = COUNT_AT_QUEUE then
        lane[l].refs[p.mshr] := lane[l].refs[p.mshr] + 1;
      end;
    end;
    endalias;
    lane[l].busy := false;
    undefine lane[l].pixel;
  end;
end;

-- lane: raise hold on a resolved head

ruleset l: lane_t do
  rule "hold"
    !lane[l].hold & Resolved(lane[l])
  ==>
  begin
    lane[l].hold := true;
    SendUp(l, HOLD, 0);
  end;
end;

-- lane: replay or confirm of the head under GRANT

ruleset l: lane_t do
  rule "replay"
    lane[l].granted & Resolved(lane[l]) & !lane[l].busy
  ==>
  var entry: queue_entry_t;
  begin
    entry := lane[l].queue[0];
    CheckData(entry.line, lane[l].fills[entry.mshr].line, lane[l].fills[entry.mshr].data, entry.epoch);
    for i: 0..QUEUE-1 do
      if i + 1 < lane[l].queued then
        lane[l].queue[i] := lane[l].queue[i + 1];
      end;
    end;
    undefine lane[l].queue[lane[l].queued - 1];
    lane[l].queued := lane[l].queued - 1;
    lane[l].refs[entry.mshr] := lane[l].refs[entry.mshr] - 1;
    SendUp(l, CREDIT, 0);
    if !Resolved(lane[l]) then
      lane[l].hold := false;
      lane[l].granted := false;
      SendUp(l, UNHOLD, 0);
    end;
  end;
end;

-- lane: release of an MSHR

ruleset l: lane_t; m: mshr_t do
  rule "release"
    lane[l].fills[m].valid & (lane[l].refs[m] = 0 | BUG = RELEASE_ON_FILL)
  ==>
  begin
    lane[l].fills[m].valid := false;
    undefine lane[l].fills[m].line;
    undefine lane[l].fills[m].data;
    SendUp(l, REL, m);
  end;
end;

-- properties

invariant "a free MSHR is referred to by nothing"
  forall m: mshr_t do mshr[m].state = FREE -> !Refers(m) end;

invariant "reservations never exceed the free MSHRs"
  reserved <= FreeMshrs();

invariant "every replay credit is accounted for"
  forall l: lane_t do CreditsHeld(l) = QUEUE end;

liveness "every pixel resolves and every MSHR is freed"
  !active & requested = 0
  & (forall m: mshr_t do mshr[m].state = FREE end)
  & (forall l: lane_t do
       down[l].count = 0 & up[l].count = 0 & !lane[l].busy & lane[l].queued = 0
     end);

-- reachability of the collisions

cover "second quad joins a pending MSHR"
  exists m: mshr_t do
    mshr[m].state = PENDING
    & exists l: lane_t do lane[l].refs[m] = 2 end
  end;

cover "closed MSHR with a pixel waiting on it"
  exists m: mshr_t do
    mshr[m].state = PENDING & mshr[m].closed
    & exists l: lane_t do lane[l].refs[m] > 0 end
  end;

cover "two MSHRs for one line"
  exists m: mshr_t do exists k: mshr_t do
    m < k & mshr[m].state != FREE & mshr[k].state != FREE & mshr[m].line = mshr[k].line
  end end;

cover "FILL reaches a lane while its pixel is in the expander"
  exists l: lane_t do
    lane[l].busy & !lane[l].pixel.hit & lane[l].fills[lane[l].pixel.mshr].valid
  end;

cover "too few MSHRs for a two-line quad"
  !active & FreeMshrs() < reserved + 2;

cover "replay queue full and no credit"
  exists l: lane_t do lane[l].queued = QUEUE & credits[l] = 0 end;

cover "both lanes granted"
  forall l: lane_t do lane[l].granted end;
