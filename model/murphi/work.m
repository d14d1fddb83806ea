-- Lane work estimate and the hit latency bound, one lane, cycle by cycle
--
-- One rule is one rising edge of clk_core, and every register is computed
-- from the copy taken at the start of the cycle, as in pipeline.m. The
-- environment picks, each cycle, the quad offered (its decode depth and the
-- expander cycles of this lane's pixel), whether a fill response arrives,
-- whether a waiting fill write finds its bank free, whether the queue head
-- resolves, and whether the tap port is ready. One accepted quad at a time
-- may be timed, and the tap port is then ready from its acceptance on.
--
-- Left out: the other three lanes (their conflicts are the decode depth,
-- and their wide pixels only close admission), lookups and MSHRs (every
-- pixel hits, and a miss only adds to the replay queue, whose head the
-- environment resolves at will), credits, invalidate, CTRL.max_aniso (a
-- capped pixel only leaves the count high), tap contents, resets and scan.
-- A pixel issues in the last cycle of its quad's decode, and a forced fill
-- write always steals a decode cycle, which is the worst case of each. The
-- FILL queue holds one fill, and a held tap port is chosen freely.

const
  -- FILL_PATH = 0 leaves fills out and lets the queue head resolve, FILL_PATH
  -- = 1 sends fills and never resolves, which keeps each run small.
  FILL_PATH: 0;

  LIMIT_TOTAL: 8;
  LIMIT_CMAP: 5;
  QUIET_CYCLES: 4;
  WAIT_LIMIT: 4;
  FIFO_DEPTH: 5;
  FILLS: 1;
  -- the expander load of a timed pixel, counted from its quad's acceptance
  LOAD_BOUND: 9;

  -- deliberate faults, selected by BUG
  NO_BUG: 0;
  CLEAR_ON_QUIET: 1;
  LIMIT_NINE: 2;
  BUG: NO_BUG;

type
  cost_t: 0..8;
  count_t: 0..31;
  depth_t: 0..4;
  kind_t: enum {PIXEL, FILL, GRANT};

  item_t: record
    kind: kind_t;
    cost: cost_t;
    timed: boolean;
  end;

  quad_t: record
    depth: depth_t;
    cost: cost_t;
    timed: boolean;
  end;

  state_t: record
    -- quad link and decode
    quad_ready: boolean;
    head_valid: boolean;
    head: quad_t;
    head_left: depth_t;
    second_valid: boolean;
    second: quad_t;
    captured: boolean;
    captured_cost: cost_t;
    pending: 0..15;

    -- read stage, output register and FIFO
    read_valid: boolean;
    read: item_t;
    pix_valid: boolean;
    pix: item_t;
    fifo: array[0..FIFO_DEPTH-1] of item_t;
    fifo_count: 0..FIFO_DEPTH;

    -- fill response, bank write and FILL queue
    rsp_ready: boolean;
    held: boolean;
    waited: 0..WAIT_LIMIT;
    fill_ahead: array[0..FILLS-1] of 0..15;
    fill_count: 0..FILLS;

    -- work estimate and hold, in the channel
    sent: boolean;
    sent_pixel: boolean;
    sent_cost: cost_t;
    cmap_booked: count_t;
    lane_booked: count_t;
    quiet: 0..QUIET_CYCLES;
    expanded: boolean;
    lane_idle: boolean;
    hold: boolean;
    hold_before: boolean;
    grant_owed: boolean;

    -- lane
    in_valid: boolean;
    in: item_t;
    busy: boolean;
    left: cost_t;
    busy_pixel: boolean;
    head_resolved: boolean;
    head_cost: cost_t;
    staged_valid: boolean;
    staged_cost: cost_t;
    granted: boolean;
    rel_hold: boolean;
    rel_expand: boolean;
    rel_idle: boolean;
    skid_valid: boolean;

    -- the timed pixel
    timed_live: boolean;
    age: 0..LOAD_BOUND + 1;
  end;

var
  st: state_t;

-- expander cycles of a pixel: 1:1 or 16:1
function Cost(index: 0..1): cost_t;
begin
  if index = 0 then return 1; else return 8; end;
end;

-- replays and confirms: a confirm or a 16:1 replay
function ReplayCost(index: 0..1): cost_t;
begin
  if index = 0 then return 1; else return 8; end;
end;

-- decode cycles: one line a bank, or four lines in one bank
function Depth(index: 0..1): depth_t;
begin
  if index = 0 then return 1; else return 4; end;
end;

-- decode cycles left after this cycle, without a quad accepted at its end
function Backlog(var s: state_t; forced: boolean): 0..8;
var left: 0..8;
begin
  left := 0;
  if s.head_valid then
    left := s.head_left;
    if !forced then
      left := left - 1;
    end;
  end;
  if s.second_valid then
    left := left + s.second.depth;
  end;
  return left;
end;

-- Work left ahead of a pixel accepted now, in expander cycles: quads in the
-- skid, pixels and FILLs in the cmap, the lane's input register and what the
-- expander still has of a new pixel.
function WorkLeft(var s: state_t): 0..127;
var work: 0..127;
begin
  work := 0;
  if s.head_valid then work := work + s.head.cost; end;
  if s.second_valid then work := work + s.second.cost; end;
  if s.read_valid then work := work + s.read.cost; end;
  for i: 0..FIFO_DEPTH-1 do
    if i < s.fifo_count then work := work + s.fifo[i].cost; end;
  end;
  if s.pix_valid then work := work + s.pix.cost; end;
  work := work + s.fill_count;
  if s.in_valid & s.in.kind = PIXEL then work := work + s.in.cost; end;
  if s.busy & s.busy_pixel then work := work + s.left; end;
  return work;
end;

procedure Cycle(offer: boolean; depth: depth_t; cost: cost_t; timed: boolean;
                respond: boolean; free_bank: boolean; resolve: boolean; resolve_cost: cost_t;
                held_port: boolean);
var o: state_t;
    accept, forced, write, needed, issued, head_stays, steal_risk: boolean;
    taken, register_free, fill_due, grant_due, load_fill, load_fifo, load_new, load_grant: boolean;
    in_pixel, stall, expander_free, take_pixel, take_replay, pix_ready, advance, pop: boolean;
    replays_done, busy_resolution, in_grant: boolean;
    entry, message: item_t;
    incoming: quad_t;
    cmap_base, total_base, cmap_room, total_room, room, lane_sum: -64..64;
    sent_pixel_cost: cost_t;
    fill_added: 0..1;
    work_idle, work_accept, room_alone, room_one, allowed: boolean;
begin
  o := st;
  accept := offer & o.quad_ready;
  incoming.depth := depth;
  incoming.cost := cost;
  incoming.timed := timed;

  -- fill write: free bank, or forced after WAIT_LIMIT cycles
  needed := o.head_valid;
  forced := o.held & o.waited = WAIT_LIMIT;
  write := o.held & (forced | !needed | free_bank);
  steal_risk := o.held & (o.waited = WAIT_LIMIT - 1 | o.waited = WAIT_LIMIT - 2);
  if write then
    fill_added := 1;
  else
    fill_added := 0;
  end;

  -- decode: the head loses its cycle to a forced write
  issued := false;
  head_stays := false;
  if o.head_valid then
    if forced then
      head_stays := true;
    elsif o.head_left = 1 then
      issued := true;
    else
      st.head_left := o.head_left - 1;
      head_stays := true;
    end;
  end;

  -- read stage
  st.read_valid := issued;
  if issued then
    st.read.kind := PIXEL;
    st.read.cost := o.head.cost;
    st.read.timed := o.head.timed;
  else
    undefine st.read;
  end;

  -- skid
  if head_stays then
    if accept then
      assert !o.second_valid "quad accepted with both skid entries full";
      st.second_valid := true;
      st.second := incoming;
    end;
  elsif o.second_valid then
    st.head_valid := true;
    st.head := o.second;
    st.head_left := o.second.depth;
    if accept then
      st.second := incoming;
    else
      st.second_valid := false;
      undefine st.second;
    end;
  elsif accept then
    st.head_valid := true;
    st.head := incoming;
    st.head_left := depth;
  else
    st.head_valid := false;
    undefine st.head;
    undefine st.head_left;
  end;
  st.captured := accept;
  if accept then
    st.captured_cost := cost;
  else
    st.captured_cost := 0;
  end;
  if accept & timed then
    assert !o.timed_live "two timed quads";
    st.timed_live := true;
    st.age := 0;
  end;

  -- fill response register and FILL queue
  if write then
    st.held := false;
    undefine st.waited;
  elsif o.held then
    st.waited := o.waited + 1;
  end;
  if respond then
    st.held := true;
    st.waited := 0;
  end;

  -- lane, from its registers
  in_pixel := o.in_valid & o.in.kind = PIXEL;
  in_grant := o.in_valid & o.in.kind = GRANT;
  stall := o.skid_valid;
  expander_free := (!o.busy | o.left = 1) & !stall;
  take_pixel := in_pixel & expander_free;
  take_replay := !in_pixel & expander_free & o.staged_valid;
  pix_ready := !in_pixel | expander_free;
  advance := o.busy & !stall;
  busy_resolution := o.busy & !o.busy_pixel;

  -- channel output register
  taken := o.pix_valid & pix_ready;
  register_free := !o.pix_valid | taken;
  fill_due := o.fill_count > 0 & o.fill_ahead[0] = 0;
  grant_due := o.grant_owed & !o.quad_ready & o.pending = 0;
  load_fill := register_free & fill_due;
  load_fifo := register_free & !fill_due & o.fifo_count > 0;
  load_new := register_free & !fill_due & o.fifo_count = 0 & o.read_valid;
  load_grant := register_free & !fill_due & o.fifo_count = 0 & !o.read_valid & grant_due;

  undefine message;
  if load_fill then
    message.kind := FILL;
    message.cost := 1;
    message.timed := false;
    for i: 0..FILLS-1 do
      if i + 1 < o.fill_count then
        st.fill_ahead[i] := st.fill_ahead[i + 1];
      end;
    end;
    undefine st.fill_ahead[o.fill_count - 1];
    st.fill_count := o.fill_count - 1;
  elsif load_fifo then
    message := o.fifo[0];
    for i: 0..FIFO_DEPTH-1 do
      if i + 1 < o.fifo_count then
        st.fifo[i] := o.fifo[i + 1];
      end;
    end;
    undefine st.fifo[o.fifo_count - 1];
    st.fifo_count := o.fifo_count - 1;
  elsif load_new then
    message := o.read;
  elsif load_grant then
    message.kind := GRANT;
    message.cost := 0;
    message.timed := false;
    st.grant_owed := false;
  end;
  if o.read_valid & !load_new then
    assert st.fifo_count < FIFO_DEPTH "channel FIFO overflow";
    st.fifo[st.fifo_count] := o.read;
    st.fifo_count := st.fifo_count + 1;
  end;
  if load_fifo | load_new then
    for i: 0..FILLS-1 do
      if i < st.fill_count & st.fill_ahead[i] > 0 then
        st.fill_ahead[i] := st.fill_ahead[i] - 1;
      end;
    end;
  end;
  st.pending := o.pending + (accept ? 1 : 0) - (load_fifo | load_new ? 1 : 0);

  -- A written line goes behind every quad accepted up to the end of its
  -- cycle, so a write in the cycle of an acceptance follows that quad.
  if write then
    assert st.fill_count < FILLS "FILL queue overflow";
    st.fill_ahead[st.fill_count] := st.pending;
    st.fill_count := st.fill_count + 1;
  end;
  st.rsp_ready := !st.held & st.fill_count < FILLS;
  if load_fill | load_fifo | load_new | load_grant then
    st.pix_valid := true;
    st.pix := message;
  elsif taken then
    st.pix_valid := false;
    undefine st.pix;
  end;

  -- work estimate
  -- sent: the message taken at the last edge, booked now
  if o.sent then
    cmap_base := o.cmap_booked - o.sent_cost;
  else
    cmap_base := o.cmap_booked;
  end;
  total_base := o.cmap_booked + o.lane_booked;
  if o.sent & o.sent_pixel then
    sent_pixel_cost := o.sent_cost;
  else
    sent_pixel_cost := 0;
  end;
  if o.quiet = QUIET_CYCLES & (o.lane_idle | BUG = CLEAR_ON_QUIET) then
    lane_sum := sent_pixel_cost;
  else
    lane_sum := o.lane_booked + sent_pixel_cost;
  end;
  if o.expanded then
    lane_sum := lane_sum - 1;
  end;
  if lane_sum < 0 then
    lane_sum := 0;
  end;
  st.lane_booked := lane_sum;
  st.cmap_booked := cmap_base + o.captured_cost + fill_added;
  if sent_pixel_cost != 0 | o.expanded then
    st.quiet := 0;
  elsif o.quiet != QUIET_CYCLES then
    st.quiet := o.quiet + 1;
  end;
  st.sent := taken;
  if taken then
    st.sent_pixel := o.pix.kind = PIXEL;
    st.sent_cost := o.pix.cost;
  else
    st.sent_pixel := false;
    st.sent_cost := 0;
  end;

  -- lane reports, registered at the partition edge
  st.expanded := o.rel_expand;
  st.lane_idle := o.rel_idle;
  st.hold := o.rel_hold;
  st.hold_before := o.hold;
  if o.hold & !o.hold_before then
    st.grant_owed := true;
  end;

  -- admission for the next edge
  cmap_room := LIMIT_CMAP - cmap_base - fill_added;
  if BUG = LIMIT_NINE then
    total_room := LIMIT_TOTAL + 1 - total_base - fill_added;
  else
    total_room := LIMIT_TOTAL - total_base - fill_added;
  end;
  if cmap_room < total_room then
    room := cmap_room;
  else
    room := total_room;
  end;
  work_idle := room >= o.captured_cost;
  work_accept := room >= o.captured_cost + 1;
  if steal_risk then
    room_alone := Backlog(o, forced) <= 1;
    room_one := Backlog(o, forced) <= 0;
  else
    room_alone := Backlog(o, forced) <= 2;
    room_one := Backlog(o, forced) <= 1;
  end;
  allowed := !o.hold & !o.grant_owed;
  if accept then
    st.quad_ready := allowed & room_one & work_accept & depth = 1 & cost = 1;
  else
    st.quad_ready := allowed & room_alone & work_idle;
  end;

  -- lane input register
  if pix_ready then
    st.in_valid := o.pix_valid;
    if o.pix_valid then
      st.in := o.pix;
    else
      undefine st.in;
    end;
  end;

  -- replay queue head and GRANT
  pop := o.granted & o.head_resolved & (!o.staged_valid | take_replay);
  if pop then
    st.staged_valid := true;
    st.staged_cost := o.head_cost;
    st.head_resolved := false;
    undefine st.head_cost;
  elsif take_replay then
    st.staged_valid := false;
    undefine st.staged_cost;
  end;
  if resolve then
    assert !o.head_resolved "head resolved twice";
    st.head_resolved := true;
    st.head_cost := resolve_cost;
  end;
  -- release 1.0 dropped the hold when the last replay entered the expander
  replays_done := !o.staged_valid & (!busy_resolution | BUG = CLEAR_ON_QUIET) & !o.head_resolved;
  st.granted := in_grant | (o.granted & !replays_done);
  if o.granted then
    st.rel_hold := !replays_done;
  else
    st.rel_hold := o.head_resolved;
  end;
  if in_grant then
    assert o.rel_hold & !o.granted "GRANT that the lane did not ask for";
  end;

  -- expander
  if take_pixel | take_replay then
    st.busy := true;
    st.busy_pixel := take_pixel;
    if take_pixel then
      st.left := o.in.cost;
    else
      st.left := o.staged_cost;
    end;
  elsif advance then
    if o.left = 1 then
      st.busy := false;
      st.busy_pixel := false;
      st.left := 0;
    else
      st.left := o.left - 1;
    end;
  end;
  st.rel_expand := advance & o.busy_pixel;
  st.rel_idle := !in_pixel & !(o.busy & o.busy_pixel);

  -- The skid of the tap port fills only while the port is held, and a held
  -- port is chosen freely: taps for it can always be in registers 6 to 10.
  st.skid_valid := held_port;

  -- the timed pixel
  if o.timed_live then
    if take_pixel & o.in.timed then
      assert o.age + 1 <= LOAD_BOUND "all-hit pixel loaded into the expander more than 9 cycles after acceptance (first tap after 15)";
      st.timed_live := false;
      undefine st.age;
    else
      st.age := o.age + 1;
    end;
  end;
end;

startstate "reset"
begin
  undefine st;
  st.quad_ready := false;
  st.head_valid := false;
  st.second_valid := false;
  st.captured := false;
  st.captured_cost := 0;
  st.pending := 0;
  st.read_valid := false;
  st.pix_valid := false;
  st.fifo_count := 0;
  st.rsp_ready := true;
  st.held := false;
  st.fill_count := 0;
  st.sent := false;
  st.sent_pixel := false;
  st.sent_cost := 0;
  st.cmap_booked := 0;
  st.lane_booked := 0;
  st.quiet := 0;
  st.expanded := false;
  st.lane_idle := true;
  st.hold := false;
  st.hold_before := false;
  st.grant_owed := false;
  st.in_valid := false;
  st.busy := false;
  st.left := 0;
  st.busy_pixel := false;
  st.head_resolved := false;
  st.staged_valid := false;
  st.granted := false;
  st.rel_hold := false;
  st.rel_expand := false;
  st.rel_idle := true;
  st.skid_valid := false;
  st.timed_live := false;
end;

-- Choices that cannot matter are fixed, so that they do not repeat states:
-- a quad only while quad_ready is 1 and a free bank only for a waiting write
-- that decode may need. The tap port is ready from a timed quad's acceptance
-- until its pixel is loaded.
ruleset offer: boolean; depth_index: 0..1; cost_index: 0..1; timed: boolean;
        respond: boolean; free_bank: boolean; resolve: boolean; resolve_index: 0..1;
        held_port: boolean do
  rule "cycle"
    (offer | depth_index = 0 & cost_index = 0 & !timed)
    & (!offer | st.quad_ready)
    & (!timed | !st.timed_live & !held_port)
    & (!respond | FILL_PATH = 1 & st.rsp_ready)
    & (!free_bank | st.held & st.head_valid & st.waited != WAIT_LIMIT)
    & (!resolve | FILL_PATH = 0 & !st.head_resolved)
    & (resolve | resolve_index = 0)
    & (!held_port | !st.timed_live)
  ==>
  begin
    Cycle(offer, Depth(depth_index), Cost(cost_index), timed, respond, free_bank, resolve, ReplayCost(resolve_index), held_port);
  end;
end;

-- properties

-- The derivation's lane and cmap terms rest on this: the registered count,
-- less the rel_expand pulses still on their way, never falls below the work
-- left ahead of a new pixel.
invariant "the work count covers the work left"
  st.cmap_booked + st.captured_cost + st.lane_booked
    - (st.expanded ? 1 : 0) - (st.rel_expand ? 1 : 0) >= WorkLeft(st);

invariant "a timed pixel is loaded within 9 cycles of acceptance"
  !st.timed_live | st.age <= LOAD_BOUND;

cover "timed pixel behind 8 counted cycles with the tap port just reopened"
  st.timed_live & st.age = 1 & st.busy & st.busy_pixel & st.left = 8;

-- the load can come no earlier than the bound
cover "timed pixel still waiting one cycle before the bound"
  st.timed_live & st.age = LOAD_BOUND - 1;

cover "forced fill write with a quad in decode"
  FILL_PATH = 0 | st.held & st.waited = WAIT_LIMIT & st.head_valid;

cover "16:1 replay in the expander"
  FILL_PATH = 1 | st.busy & !st.busy_pixel & st.left = 8;
