`timescale 1ns/1ps
// Self-checking top-level testbench of ktex_top
module ktex_tb;

  import ktex_pkg::*;
  import ktex_model::*;

  // register addresses
  localparam bit [11:0] ADDR_ID = 12'h000;
  localparam bit [11:0] ADDR_CTRL = 12'h004;
  localparam bit [11:0] ADDR_INVALIDATE = 12'h008;
  localparam bit [11:0] ADDR_STATUS = 12'h00c;
  localparam bit [11:0] ADDR_SNS_CTRL = 12'h010;
  localparam bit [11:0] ADDR_SNS_TEMP = 12'h014;
  localparam bit [11:0] ADDR_SNS_DROOP = 12'h018;
  localparam bit [11:0] ADDR_TRIP_LEVEL = 12'h01c;
  localparam bit [11:0] ADDR_QUADS = 12'h020;
  localparam bit [11:0] ADDR_MISSES = 12'h024;
  localparam bit [11:0] ADDR_FILLS = 12'h028;
  localparam bit [11:0] ADDR_REPLAYS = 12'h02c;
  localparam bit [11:0] ADDR_CONFIRMS = 12'h030;

  localparam bit [31:0] ID_VALUE = 32'h4b54_4558;
  localparam bit [31:0] CTRL_RESET = 32'h0000_0041;
  localparam bit [31:0] CTRL_FIELDS = 32'h0000_ff71;
  localparam bit [31:0] SNS_CTRL_RESET = 32'h0000_2000;
  localparam bit [31:0] SNS_CTRL_FIELDS = 32'h0000_3f01;
  localparam bit [31:0] TRIP_RESET = 32'h0000_0fff;

  localparam real RESET_MIN_NS = 40.0;

  // The cmap and lanes leave reset at this clk_core edge after rst_core_n
  // rises, one edge before the core ports open. Tap data holds from here.
  localparam int CORE_RUN_EDGE = 3;

  // Time the bench allows a register write to reach the core or the sensor
  localparam int SETTLE_FAB_CYCLES = 100;

  // A resolved pixel must start its replay or confirm within this many
  // cycles of its fill while hits stream and tap ports are ready.
  localparam int RESOLVE_BOUND = 100;

  // ports
  logic clk_core = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_sns = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_sns_n = 1'b0;
  logic quad_valid = 1'b0;
  logic [QUAD_BITS-1:0] quad_data = '0;
  wire quad_ready;
  wire tap0_valid;
  wire tap1_valid;
  wire tap2_valid;
  wire tap3_valid;
  wire [TAP_PORT_BITS-1:0] tap0_data;
  wire [TAP_PORT_BITS-1:0] tap1_data;
  wire [TAP_PORT_BITS-1:0] tap2_data;
  wire [TAP_PORT_BITS-1:0] tap3_data;
  logic [LANES-1:0] tap_ready = '1;
  wire fill_req_valid;
  wire [63:0] fill_req_data;
  logic fill_req_ready = 1'b1;
  logic fill_rsp_valid = 1'b0;
  logic [63:0] fill_rsp_data = '0;
  wire fill_rsp_ready;
  logic hsel = 1'b0;
  logic [11:0] haddr = '0;
  logic [1:0] htrans = '0;
  logic hwrite = 1'b0;
  logic [2:0] hsize = 3'd2;
  logic [31:0] hwdata = '0;
  wire hready;
  wire hreadyout;
  wire hresp;
  wire [31:0] hrdata;
  wire pm_trip;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [23:0] scan_in = '0;
  wire [23:0] scan_out;

  // The bench is the only AHB-Lite slave's master, so HREADY is the slave's own.
  assign hready = hreadyout;

  wire [LANES-1:0] tap_valid = {tap3_valid, tap2_valid, tap1_valid, tap0_valid};
  wire [TAP_PORT_BITS-1:0] tap_data[LANES];
  assign tap_data[0] = tap0_data;
  assign tap_data[1] = tap1_data;
  assign tap_data[2] = tap2_data;
  assign tap_data[3] = tap3_data;

  ktex_top dut (
    .clk_core(clk_core),
    .clk_fab(clk_fab),
    .clk_sns(clk_sns),
    .rst_core_n(rst_core_n),
    .rst_fab_n(rst_fab_n),
    .rst_sns_n(rst_sns_n),
    .quad_valid(quad_valid),
    .quad_data(quad_data),
    .quad_ready(quad_ready),
    .tap0_valid(tap0_valid),
    .tap0_data(tap0_data),
    .tap0_ready(tap_ready[0]),
    .tap1_valid(tap1_valid),
    .tap1_data(tap1_data),
    .tap1_ready(tap_ready[1]),
    .tap2_valid(tap2_valid),
    .tap2_data(tap2_data),
    .tap2_ready(tap_ready[2]),
    .tap3_valid(tap3_valid),
    .tap3_data(tap3_data),
    .tap3_ready(tap_ready[3]),
    .fill_req_valid(fill_req_valid),
    .fill_req_data(fill_req_data),
    .fill_req_ready(fill_req_ready),
    .fill_rsp_valid(fill_rsp_valid),
    .fill_rsp_data(fill_rsp_data),
    .fill_rsp_ready(fill_rsp_ready),
    .hsel(hsel),
    .haddr(haddr),
    .htrans(htrans),
    .hwrite(hwrite),
    .hsize(hsize),
    .hwdata(hwdata),
    .hready(hready),
    .hreadyout(hreadyout),
    .hresp(hresp),
    .hrdata(hrdata),
    .pm_trip(pm_trip),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // clocks
  // Every edge falls on an odd picosecond and the three phases never meet,
  // so the bench moves resets on even picoseconds away from any edge.
  real core_period = 0.888;
  real fab_period = 2.0;
  real sns_period = 10.0;
  real core_next = 0.213;
  real fab_next = 0.583;
  real sns_next = 3.119;
  real core_last = -1.0;
  real fab_last = -1.0;
  real sns_last = -1.0;

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.213;
    forever begin
      clk_core = ~clk_core;
      core_last = $realtime;
      core_next = $realtime + core_period / 2.0;
      #(core_period / 2.0);
    end
  end

  initial begin
    #0.583;
    forever begin
      clk_fab = ~clk_fab;
      fab_last = $realtime;
      fab_next = $realtime + fab_period / 2.0;
      #(fab_period / 2.0);
    end
  end

  initial begin
    #3.119;
    forever begin
      clk_sns = ~clk_sns;
      sns_last = $realtime;
      sns_next = $realtime + sns_period / 2.0;
      #(sns_period / 2.0);
    end
  end

  // random numbers
  bit [63:0] random_state = 64'h9e37_79b9_7f4a_7c15;

  function automatic bit [63:0] mix64(bit [63:0] x);
    x = x ^ (x >> 30);
    x = x * 64'hbf58_476d_1ce4_e5b9;
    x = x ^ (x >> 27);
    x = x * 64'h94d0_49bb_1331_11eb;
    return x ^ (x >> 31);
  endfunction

  function automatic bit [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0] ^ random_state[63:32];
  endfunction

  function automatic int random_range(int low, int high);
    bit [31:0] draw;
    draw = random32();
    return low + int'(draw % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    if (percent >= 100)
      return 1'b1;
    if (percent <= 0)
      return 1'b0;
    return random_range(0, 99) < percent;
  endfunction

  // clamp map behind the fill responder
  bit [63:0] map_override[bit [LINE_ADDR_BITS-1:0]];
  bit [63:0] map_salt = 64'h5bd1_e995_0000_0001;
  int map_ceiling = 160;

  function automatic bit [63:0] map_value(bit [LINE_ADDR_BITS-1:0] line);
    bit [63:0] hash;
    bit [63:0] value;
    if (map_override.exists(line))
      return map_override[line];
    hash = mix64({35'd0, line} ^ map_salt);
    for (int j = 0; j < 8; j++)
      value[8 * j +: 8] = 8'(int'(hash[8 * j +: 8]) % map_ceiling);
    return value;
  endfunction

  // A value that differs from the old one in every word and moves each
  // word across the middle of the LOD range, so taps change with it
  function automatic bit [63:0] changed_value(bit [63:0] old);
    bit [63:0] value;
    for (int j = 0; j < 8; j++)
      value[8 * j +: 8] = old[8 * j +: 8] >= 8'h50 ? 8'h08 + 8'(j) : 8'h98 + 8'(j);
    return value;
  endfunction

  // scoreboard and stimulus state
  scoreboard board = new();

  bit [QUAD_BITS-1:0] quad_queue[$];
  bit offer_quads = 1'b1;
  int quad_gap_percent = 0;
  int tap_ready_percent[LANES] = '{100, 100, 100, 100};
  bit [LANES-1:0] tap_block = '0;
  int fill_req_ready_percent = 100;
  int fill_latency_min = 4;
  int fill_latency_max = 12;
  int fill_credit = -1;

  typedef struct {
    bit [63:0] value;
    longint    due;
  } response_t;
  response_t responses[$];

  longint core_cycle = 0;
  int core_reset_edges = 0;
  int core_run_edges = 0;
  bit core_judged = 1'b0;
  bit shifting = 1'b0;
  longint fill_req_ready_since = 0;
  longint last_accept = 0;
  longint window_start = NEVER;
  longint window_end = NEVER;
  longint window_quads = 0;
  longint ready_watch_start = NEVER;
  longint ready_watch_end = NEVER;
  longint ready_lows = 0;
  longint requests_seen[$];

  // offers still waiting for ready at the last edge
  bit [LANES-1:0] tap_waiting = '0;
  bit [TAP_PORT_BITS-1:0] tap_offered[LANES];
  bit request_waiting = 1'b0;
  bit [63:0] request_offered = '0;
  int response_offered_for = 0;

  // A response waits at most 4 cycles for its bank, so the next one is
  // taken soon after. The bound leaves room for the fill path's registers.
  localparam int RESPONSE_TAKE_BOUND = 16;

  int fab_reset_edges = 0;
  int fab_run_edges = 0;
  bit fab_judged = 1'b0;
  bit trip_must_be_low = 1'b0;

  // core domain monitors, then drivers for the next edge
  always @(posedge clk_core) begin
    longint now;
    bit quad_taken;
    bit request_taken;
    bit response_taken;
    bit [1:0] response_bank;

    now = core_cycle;
    core_cycle = core_cycle + 1;
    quad_taken = quad_valid && quad_ready === 1'b1;
    request_taken = fill_req_valid === 1'b1 && fill_req_ready;
    response_taken = fill_rsp_valid && fill_rsp_ready === 1'b1;

    if (shifting) begin
      core_reset_edges = 0;
      core_run_edges = 0;
      board.port_known = '{0, 0, 0, 0};
      board.admission.stop();
      board.decode.stop();
      tap_waiting = '0;
      request_waiting = 1'b0;
    end else if (!rst_core_n) begin
      // transfers in the first edges of a reset are lost with the core state
      if (core_reset_edges == 0) begin
        board.flush(now);
        responses = {};
      end
      if (core_reset_edges >= 2) begin
        core_judged = 1'b1;
        if (quad_ready !== 1'b0 || tap_valid !== '0 || fill_req_valid !== 1'b0 || fill_rsp_ready !== 1'b0)
          fail($sformatf("core port open %0d edges into a core reset (quad_ready %b tap_valid %b fill_req_valid %b fill_rsp_ready %b)",
                         core_reset_edges + 1, quad_ready, tap_valid, fill_req_valid, fill_rsp_ready));
      end
      core_reset_edges++;
      core_run_edges = 0;
      board.port_known = '{0, 0, 0, 0};
      tap_waiting = '0;
      request_waiting = 1'b0;
      response_offered_for = 0;
    end else begin
      core_reset_edges = 0;
      core_run_edges++;
      if (core_judged) begin
        // Outputs seen here were set at the last edge, so the state from the
        // edge at which the lanes leave reset shows one edge later.
        if (core_run_edges > CORE_RUN_EDGE)
          for (int lane = 0; lane < LANES; lane++)
            board.tap_port(lane, tap_valid[lane] === 1'b1, tap_data[lane], now);

        // an offer stays up, unchanged, until it is taken
        for (int lane = 0; lane < LANES; lane++) begin
          if (tap_waiting[lane] && (tap_valid[lane] !== 1'b1 || tap_data[lane] !== tap_offered[lane]))
            fail($sformatf("lane %0d tap port withdrew or changed an offer before it was taken", lane));
          tap_waiting[lane] = tap_valid[lane] === 1'b1 && !tap_ready[lane];
          tap_offered[lane] = tap_data[lane];
        end
        if (request_waiting && (fill_req_valid !== 1'b1 || fill_req_data !== request_offered))
          fail("fill request withdrawn or changed before it was taken");
        request_waiting = fill_req_valid === 1'b1 && !fill_req_ready;
        request_offered = fill_req_data;

        if (tap_ready != '1)
          board.ready_since = now + 1;
        if (now >= ready_watch_start && now < ready_watch_end && quad_ready !== 1'b1)
          ready_lows++;
        board.admission.edge_seen(quad_ready === 1'b1, quad_taken, quad_data,
                                  response_taken || tap_ready != '1 || board.crowded(), board.cache, now);
        response_bank = board.cache.pending() > 0 ? bank_of(board.cache.fills[board.cache.next_response].line) : 2'd0;
        board.decode.edge_seen(quad_ready === 1'b1, quad_taken, quad_data, response_taken && board.cache.pending() > 0,
                               response_bank, now);
        if (quad_taken) begin
          board.accept_quad(quad_data, now);
          last_accept = now;
          if (now >= window_start && now < window_end)
            window_quads++;
        end
        for (int lane = 0; lane < LANES; lane++)
          if (tap_valid[lane] === 1'b1 && tap_ready[lane])
            board.tap_beat(lane, tap_data[lane], now);
        if (request_taken) begin
          bit [63:0] value;
          value = map_value(fill_req_data[28:0]);
          board.cache.request(fill_req_data, value, now, fill_req_ready_since);
          responses.push_back('{value, now + 1 + longint'(random_range(fill_latency_min, fill_latency_max))});
          requests_seen.push_back(now);
        end
        if (fill_rsp_valid && !response_taken)
          response_offered_for++;
        else
          response_offered_for = 0;
        if (response_offered_for > RESPONSE_TAKE_BOUND)
          fail($sformatf("fill response offered for %0d cycles and not taken", response_offered_for));
        if (response_taken && responses.size() > 0) begin
          board.cache.response(now);
          void'(responses.pop_front());
          if (fill_credit > 0)
            fill_credit--;
        end
        if (board.outstanding() > 0 && now - board.last_beat > 20000 && now - last_accept > 20000)
          fail($sformatf("no tap for 20000 cycles with pixels outstanding:%s", board.state_text()));
      end
    end
    if (!fill_req_ready)
      fill_req_ready_since = now + 1;
    if (quad_taken)
      void'(quad_queue.pop_front());

    // a quad stays offered until it is taken
    if (quad_taken || !quad_valid) begin
      if (!shifting && offer_quads && quad_queue.size() > 0 && chance(100 - quad_gap_percent)) begin
        quad_valid <= 1'b1;
        quad_data <= quad_queue[0];
      end else begin
        quad_valid <= 1'b0;
        quad_data <= {16{random32()}};
      end
    end

    // tap ports
    for (int lane = 0; lane < LANES; lane++)
      tap_ready[lane] <= !tap_block[lane] && chance(tap_ready_percent[lane]);

    // fill port, whose responder is reset with rst_core_n
    fill_req_ready <= chance(fill_req_ready_percent);
    if (!rst_core_n || shifting) begin
      fill_rsp_valid <= 1'b0;
    end else if (!fill_rsp_valid || response_taken) begin
      if (responses.size() > 0 && responses[0].due <= now && fill_credit != 0) begin
        fill_rsp_valid <= 1'b1;
        fill_rsp_data <= responses[0].value;
      end else begin
        fill_rsp_valid <= 1'b0;
        fill_rsp_data <= {random32(), random32()};
      end
    end
  end

  // The responder drops its response as soon as its reset is asserted.
  always @(negedge rst_core_n)
    fill_rsp_valid <= 1'b0;

  // fabric domain checks
  always @(posedge clk_fab) begin
    if (shifting) begin
      fab_reset_edges = 0;
    end else if (!rst_fab_n) begin
      if (fab_reset_edges >= 2) begin
        fab_judged = 1'b1;
        if (hreadyout !== 1'b0)
          fail($sformatf("hreadyout open %0d edges into a fabric reset", fab_reset_edges + 1));
      end
      if (fab_reset_edges >= 4 && pm_trip !== 1'b0)
        fail("pm_trip set during a fabric reset");
      fab_reset_edges++;
      fab_run_edges = 0;
    end else begin
      fab_reset_edges = 0;
      fab_run_edges++;
      if (fab_judged) begin
        if (hresp !== 1'b0)
          fail("hresp is not OKAY");
        if (fab_run_edges > 6 && hreadyout !== 1'b1)
          fail("hreadyout low outside a reset: the slave has no wait states");
        if (trip_must_be_low && pm_trip !== 1'b0)
          fail("pm_trip set while no valid reading is held");
      end
    end
  end

  // waiting
  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge clk_fab);
  endtask

  function automatic bit near_edge(real edge_next, real edge_last, real now);
    return (edge_next - now < 0.0035) || (now - edge_last < 0.0005);
  endfunction

  // Move to an even picosecond with no clock edge within 3 ps
  task automatic align_quiet();
    for (int tries = 0; tries < 1000; tries++) begin
      real now;
      longint picoseconds;
      now = $realtime;
      picoseconds = longint'(now * 1000.0 + 0.25);
      if (picoseconds % 2 == 0 && !near_edge(core_next, core_last, now) && !near_edge(fab_next, fab_last, now) &&
          !near_edge(sns_next, sns_last, now))
        return;
      #0.001;
    end
  endtask

  // AHB-Lite master
  task automatic ahb_access(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [2:0] size,
                            output bit [31:0] read_data);
    // Inputs change a little after the edge, so that no simulator can let
    // the slave sample the new values at the edge that launches them.
    @(posedge clk_fab);
    #0.1;
    hsel <= 1'b1;
    haddr <= address;
    htrans <= 2'b10;
    hwrite <= write;
    hsize <= size;
    do @(posedge clk_fab); while (hreadyout !== 1'b1);
    #0.1;
    hsel <= 1'b0;
    htrans <= 2'b00;
    hwrite <= 1'b0;
    haddr <= 12'(random32());
    hwdata <= write ? data : random32();
    do @(posedge clk_fab); while (hreadyout !== 1'b1);
    read_data = hrdata;
  endtask

  task automatic ahb_write(input bit [11:0] address, input bit [31:0] data);
    bit [31:0] ignored;
    ahb_access(1'b1, address, data, 3'd2, ignored);
  endtask

  task automatic ahb_read(input bit [11:0] address, output bit [31:0] data);
    ahb_access(1'b0, address, 32'd0, 3'd2, data);
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] mask, input bit [31:0] value,
                                 input string what);
    bit [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", what, address, data, value, mask));
  endtask

  // Poll a register until it shows the value, and fail after the limit
  task automatic poll_register(input bit [11:0] address, input bit [31:0] mask, input bit [31:0] value,
                               input real limit_ns, input string what);
    bit [31:0] data;
    real start;
    start = $realtime;
    forever begin
      ahb_read(address, data);
      if ((data & mask) === (value & mask))
        return;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("%s: register %h still reads %h after %0.0f ns, expected %h under mask %h", what, address,
                       data, limit_ns, value, mask));
        return;
      end
    end
  endtask

  // CTRL as written
  bit [31:0] ctrl_value = CTRL_RESET;

  function automatic bit core_quiet();
    return quad_queue.size() == 0 && !quad_valid && board.idle() && board.cache.pending() == 0 && !fill_rsp_valid;
  endfunction

  // Write CTRL with nothing in flight, then let it reach the lanes
  task automatic write_ctrl(input bit [31:0] value);
    if (!core_quiet())
      fail("bench: CTRL written with pixels in flight");
    ahb_write(ADDR_CTRL, value);
    ctrl_value = value;
    fab_cycles(SETTLE_FAB_CYCLES);
    board.cfg = ctrl_config(value);
  endtask

  task automatic invalidate();
    ahb_write(ADDR_INVALIDATE, 32'd1);
    board.cache.invalidate_written(core_cycle);
    board.admission.stop();
  endtask

  task automatic wait_invalidated();
    poll_register(ADDR_INVALIDATE, 32'd1, 32'd0, 4000.0, "invalidate never reached the core");
    board.cache.invalidate_settled(core_cycle + 4);
  endtask

  task automatic wait_configured();
    poll_register(ADDR_STATUS, 32'h3, 32'h1, 4000.0, "core not configured after its reset");
  endtask

  // resets
  function automatic bit [6:0] core_outputs();
    return {quad_ready, tap_valid, fill_req_valid, fill_rsp_ready};
  endfunction

  function automatic bit [1:0] fab_outputs();
    return {hreadyout, pm_trip};
  endfunction

  // Change resets between edges, where port outputs must not follow them
  task automatic drive_resets(input bit core, input bit fab, input bit sns, input bit level);
    bit [6:0] core_before;
    bit [1:0] fab_before;
    align_quiet();
    core_before = core_outputs();
    fab_before = fab_outputs();
    if (core)
      rst_core_n = level;
    if (fab)
      rst_fab_n = level;
    if (sns)
      rst_sns_n = level;
    #0.002;
    if (core_judged && core_outputs() !== core_before)
      fail($sformatf("core port outputs changed from %b to %b with a reset input, between clock edges", core_before,
                     core_outputs()));
    if (fab_judged && fab_outputs() !== fab_before)
      fail($sformatf("fabric port outputs changed from %b to %b with a reset input, between clock edges", fab_before,
                     fab_outputs()));
    if (fab && !level)
      ctrl_value = CTRL_RESET;
  endtask

  task automatic pulse_resets(input bit core, input bit fab, input bit sns, input real length_ns);
    real start;
    drive_resets(core, fab, sns, 1'b0);
    start = $realtime - 0.002;
    #(length_ns - ($realtime - start));
    drive_resets(core, fab, sns, 1'b1);
  endtask

  task automatic start_up(input real reset_ns);
    #(reset_ns - $realtime);
    drive_resets(1'b1, 1'b0, 1'b0, 1'b1);
    #0.317;
    drive_resets(1'b0, 1'b1, 1'b0, 1'b1);
    #0.771;
    drive_resets(1'b0, 1'b0, 1'b1, 1'b1);
    wait_configured();
    expect_register(ADDR_ID, '1, ID_VALUE, "ID after reset");
    expect_register(ADDR_CTRL, CTRL_FIELDS, CTRL_RESET, "CTRL after reset");
  endtask

  // Wait until every pixel is resolved and every fill written, then let
  // the lanes release their MSHRs
  task automatic wait_quiet(input int limit = 30000);
    int quiet_for;
    quiet_for = 0;
    for (int i = 0; i < limit; i++) begin
      @(posedge clk_core);
      if (core_quiet())
        quiet_for++;
      else
        quiet_for = 0;
      if (quiet_for >= 64) begin
        board.cache.quiet(core_cycle);
        board.admission.start();
        board.decode.start();
        return;
      end
    end
    fail($sformatf("not quiet after %0d cycles:%s %0d fills pending, %0d quads queued", limit, board.state_text(),
                   board.cache.pending(), quad_queue.size()));
  endtask

  task automatic wait_sent(input int limit = 30000);
    for (int i = 0; i < limit; i++) begin
      @(posedge clk_core);
      if (quad_queue.size() == 0 && !quad_valid)
        return;
    end
    fail($sformatf("%0d quads still queued after %0d cycles", quad_queue.size(), limit));
  endtask

  // Added to the model's fill count by a directed test that presets the
  // FILLS counter in RTL simulation. It stays 0 in every run of this bench.
  longint fills_preload = 0;

  // Event counters follow the core within a few microseconds
  task automatic check_counters();
    bit [11:0] address[5];
    longint expected[5];
    string name[5];
    address = '{ADDR_QUADS, ADDR_MISSES, ADDR_FILLS, ADDR_REPLAYS, ADDR_CONFIRMS};
    expected = '{board.quads, board.cache.requests, board.cache.responses + fills_preload, board.replays, board.confirms};
    name = '{"QUADS", "MISSES", "FILLS", "REPLAYS", "CONFIRMS"};
    for (int i = 0; i < 5; i++)
      poll_register(address[i], '1, 32'(expected[i]), 5000.0, $sformatf("counter %s", name[i]));
  endtask

  // stimulus
  function automatic bit [QUAD_BITS-1:0] pack_quad(pixel_t pixels[LANES]);
    bit [QUAD_BITS-1:0] quad;
    for (int lane = 0; lane < LANES; lane++)
      quad[lane * PIXEL_BITS +: PIXEL_BITS] = pack_pixel(pixels[lane]);
    return quad;
  endfunction

  function automatic pixel_t random_pixel(bit [LINE_ADDR_BITS-1:0] line, int aniso_low, int aniso_high);
    pixel_t p;
    p.u = 16'(random32());
    p.v = 16'(random32());
    if (chance(80)) begin
      p.du = 16'(random_range(-640, 640));
      p.dv = 16'(random_range(-640, 640));
    end else begin
      p.du = 16'(random32());
      p.dv = 16'(random32());
    end
    p.lod = 8'(random_range(0, 200));
    p.aniso = 3'(random_range(aniso_low, aniso_high));
    p.trilinear = chance(85);
    p.reserved = 20'(random32());
    p.region = {line, 3'(random32())};
    return p;
  endfunction

  task automatic send_quad(pixel_t pixels[LANES]);
    quad_queue.push_back(pack_quad(pixels));
  endtask

  // one quad with each lane on the given line
  task automatic send_lines(bit [LINE_ADDR_BITS-1:0] lines[LANES], input int aniso_high = 1);
    pixel_t pixels[LANES];
    for (int lane = 0; lane < LANES; lane++)
      pixels[lane] = random_pixel(lines[lane], 0, aniso_high);
    send_quad(pixels);
  endtask

  // lines that no earlier part of the run has used
  int fresh_count = 0;

  function automatic bit [LINE_ADDR_BITS-1:0] fresh_line();
    fresh_count++;
    return 29'(29'h0100_0000 + fresh_count * 29'd613);
  endfunction

  function automatic bit [LINE_ADDR_BITS-1:0] fresh_line_at(bit [1:0] bank, bit [7:0] index);
    fresh_count++;
    return make_line(19'(19'h2_0000 + fresh_count), index, bank);
  endfunction

  task automatic warm(bit [LINE_ADDR_BITS-1:0] lines[$]);
    for (int i = 0; i < lines.size(); i += LANES) begin
      bit [LINE_ADDR_BITS-1:0] group[LANES];
      for (int lane = 0; lane < LANES; lane++)
        group[lane] = lines[(i + lane) % lines.size()];
      send_lines(group);
    end
    wait_sent();
    wait_quiet();
  endtask

  function automatic bit [LINE_ADDR_BITS-1:0] pick(bit [LINE_ADDR_BITS-1:0] lines[$]);
    int index;
    index = random_range(0, lines.size() - 1);
    return lines[index];
  endfunction

  // random traffic of hits on warm lines and misses on fresh ones
  task automatic send_mix(int quads, bit [LINE_ADDR_BITS-1:0] warm_lines[$], int miss_percent, int aniso_high);
    bit [LINE_ADDR_BITS-1:0] recent[$];
    for (int q = 0; q < quads; q++) begin
      pixel_t pixels[LANES];
      for (int lane = 0; lane < LANES; lane++) begin
        bit [LINE_ADDR_BITS-1:0] line;
        if (lane > 0 && chance(25))
          line = line_of(pixels[lane - 1].region);
        else if (chance(miss_percent)) begin
          if (recent.size() > 0 && chance(40))
            line = pick(recent);
          else begin
            line = fresh_line();
            recent.push_back(line);
            if (recent.size() > 12)
              void'(recent.pop_front());
          end
        end else
          line = pick(warm_lines);
        pixels[lane] = random_pixel(line, 0, aniso_high);
      end
      send_quad(pixels);
    end
  endtask

  // Lines of a 32 x 32 region residency map of a 2048 x 2048 texture
  localparam bit [31:0] TEXTURE_REGION = 32'h0004_0000;

  function automatic bit [31:0] texture_region(int u, int v);
    return TEXTURE_REGION + 32'((((v >> 10) & 31) * 32) + ((u >> 10) & 31));
  endfunction

  function automatic void texture_lines(ref bit [LINE_ADDR_BITS-1:0] lines[$]);
    lines = {};
    for (int row = 0; row < 32; row++)
      for (int column = 0; column < 4; column++)
        lines.push_back(line_of(TEXTURE_REGION + 32'(row * 32 + column * 8)));
  endfunction

  // A screen-space walk of 2x2 quads over the texture, trilinear and 2:1
  // anisotropic. Quads whose distinct lines share a bank are skipped, so
  // that the block can take one quad every cycle.
  function automatic bit walk_quad(int column, int row, int frame, output bit [QUAD_BITS-1:0] quad);
    pixel_t pixels[LANES];
    int lod;
    int step;
    int u0;
    int v0;
    lod = 8'h11 + ((column / 4 + row / 4 + frame) % 14);
    step = 32 + 2 * (lod & 15);
    u0 = (column * 2 * step + frame * 1999 + row * 5) & 16'h7fff;
    v0 = (row * 2 * step + frame * 1031) & 16'h7fff;
    for (int lane = 0; lane < LANES; lane++) begin
      pixel_t p;
      p.u = 16'((u0 + (lane & 1) * step) & 16'h7fff);
      p.v = 16'((v0 + (lane >> 1) * step) & 16'h7fff);
      p.du = 16'(step / 2 + (row & 3));
      p.dv = 16'((column & 7) - 3);
      p.lod = 8'(lod);
      p.aniso = 3'd1;
      p.trilinear = 1'b1;
      p.reserved = 20'(random32());
      p.region = texture_region(int'(p.u), int'(p.v));
      pixels[lane] = p;
    end
    for (int i = 0; i < LANES; i++)
      for (int j = i + 1; j < LANES; j++)
        if (line_of(pixels[i].region) != line_of(pixels[j].region) &&
            bank_of(line_of(pixels[i].region)) == bank_of(line_of(pixels[j].region)))
          return 1'b0;
    quad = pack_quad(pixels);
    return 1'b1;
  endfunction

  // With no fill outstanding, no replay pending, tap ports ready, pixels
  // at most 2:1 and the lines of each quad in distinct banks, quad_ready
  // must stay 1 over the watched cycles.
  task automatic watch_ready(longint start, longint stop);
    ready_lows = 0;
    ready_watch_start = start;
    ready_watch_end = stop;
  endtask

  task automatic check_ready(string what);
    if (ready_lows > 0)
      fail($sformatf("quad_ready was 0 in %0d of %0d cycles under %s", ready_lows, ready_watch_end - ready_watch_start,
                     what));
    ready_watch_start = NEVER;
    ready_watch_end = NEVER;
  endtask

  // sustained workload and its throughput window
  task automatic test_workload();
    bit [LINE_ADDR_BITS-1:0] lines[$];
    int column;
    int row;
    int frame;
    int made;

    // the map keeps most of the texture resident near the sampled levels
    map_ceiling = 48;
    texture_lines(lines);
    warm(lines);

    column = 0;
    row = 0;
    frame = 0;
    made = 0;
    while (made < 4800) begin
      bit [QUAD_BITS-1:0] quad;
      if (walk_quad(column, row, frame, quad)) begin
        quad_queue.push_back(quad);
        made++;
      end
      column++;
      if (column == 64) begin
        column = 0;
        row++;
        if (row == 32) begin
          row = 0;
          frame++;
        end
      end
    end
    @(posedge clk_core);
    window_start = core_cycle + 256;
    window_end = window_start + 4096;
    watch_ready(window_start, window_end);
    wait_sent();
    wait_quiet();
    check_ready("a stream of all-hit quads");
    if (window_quads != window_end - window_start)
      fail($sformatf("%0d quads accepted in a window of %0d cycles of all-hit quads, expected one a cycle", window_quads,
                     window_end - window_start));

    // Gaps in the stream must not close the link either. The returns of
    // quads whose pixels share a line are then counted in idle cycles.
    quad_gap_percent = 30;
    for (int q = 0; q < 1200; ) begin
      bit [QUAD_BITS-1:0] quad;
      if (walk_quad(column, row, frame, quad)) begin
        quad_queue.push_back(quad);
        q++;
      end
      column = (column + 3) % 64;
      row = column < 3 ? (row + 1) % 32 : row;
    end
    @(posedge clk_core);
    watch_ready(core_cycle + 16, core_cycle + 1200);
    wait_sent();
    wait_quiet();
    check_ready("a stream of all-hit quads with gaps");
    quad_gap_percent = 0;

    check_counters();
    $display("FIGURE pixels_per_kcycle %0.1f", real'(window_quads * 4) * 1000.0 / real'(window_end - window_start));
    $display("workload: %0d quads in a window of %0d cycles, %0d all-hit quads checked against the bound",
             window_quads, window_end - window_start, board.bounded_quads);
  endtask

  // misses, merges, joins, fill back-pressure and exhaustion
  task automatic test_misses();
    bit [LINE_ADDR_BITS-1:0] pool[$];
    bit [LINE_ADDR_BITS-1:0] spread_lines[$];
    bit [LINE_ADDR_BITS-1:0] warm_lines[$];
    longint quads_before;

    for (int i = 0; i < 16; i++)
      warm_lines.push_back(fresh_line());
    warm(warm_lines);

    for (int round = 0; round < 3; round++) begin
      pool = {};
      // merges within quads and joins across them, slow responder
      fill_latency_min = 20;
      fill_latency_max = 90;
      fill_req_ready_percent = 70;
      for (int i = 0; i < 24; i++)
        pool.push_back(fresh_line());
      for (int q = 0; q < 300; q++) begin
        pixel_t pixels[LANES];
        for (int lane = 0; lane < LANES; lane++) begin
          bit [LINE_ADDR_BITS-1:0] line;
          if (lane > 0 && chance(40))
            line = line_of(pixels[lane - 1].region);
          else if (chance(20))
            line = pick(warm_lines);
          else
            line = pool[(q / 8 + random_range(0, 5)) % pool.size()];
          pixels[lane] = random_pixel(line, 0, 2);
        end
        send_quad(pixels);
      end
      quad_gap_percent = 20;
      wait_sent();
      wait_quiet();
      quad_gap_percent = 0;
      fill_req_ready_percent = 100;

      // With responses held, four quads of four new lines each take every
      // MSHR and the fifth must wait.
      fill_credit = 0;
      quads_before = board.quads;
      for (int q = 0; q < 10; q++) begin
        bit [LINE_ADDR_BITS-1:0] lines[LANES];
        for (int lane = 0; lane < LANES; lane++)
          lines[lane] = fresh_line();
        send_lines(lines);
      end
      for (int q = 0; q < 20; q++) begin
        bit [LINE_ADDR_BITS-1:0] lines[LANES];
        for (int lane = 0; lane < LANES; lane++)
          lines[lane] = pick(warm_lines);
        send_lines(lines);
      end
      core_cycles(400);
      if (board.cache.pending() != MSHRS)
        fail($sformatf("with responses held, %0d fill requests are pending, expected all %0d MSHRs", board.cache.pending(),
                       MSHRS));
      if (board.quads - quads_before != 4)
        fail($sformatf("with 16 MSHRs and four new lines a quad, %0d quads were accepted, expected 4", board.quads - quads_before));
      fill_credit = -1;
      fill_latency_min = 0;
      fill_latency_max = 2;
      wait_sent();
      wait_quiet();

      // with the fills held, 128 quads take every replay credit
      fill_credit = 0;
      pool = {};
      for (int i = 0; i < 4; i++)
        pool.push_back(fresh_line());
      quads_before = board.quads;
      for (int q = 0; q < 160; q++) begin
        bit [LINE_ADDR_BITS-1:0] lines[LANES];
        for (int lane = 0; lane < LANES; lane++)
          lines[lane] = pick(pool);
        send_lines(lines);
      end
      core_cycles(1200);
      if (board.quads - quads_before != QUEUE_ENTRIES)
        fail($sformatf("with every pixel missing and fills held, %0d quads were accepted, expected %0d",
                       board.quads - quads_before, QUEUE_ENTRIES));
      for (int lane = 0; lane < LANES; lane++)
        if (board.unresolved[lane].size() != QUEUE_ENTRIES)
          fail($sformatf("lane %0d holds %0d provisional pixels with credits exhausted, expected %0d", lane,
                         board.unresolved[lane].size(), QUEUE_ENTRIES));
      fill_credit = -1;
      fill_latency_min = 30;
      fill_latency_max = 60;
      fill_req_ready_percent = 50;
      wait_sent();
      wait_quiet();

      // both at once under fill back-pressure, with hits in between
      fill_credit = 0;
      pool = {};
      for (int i = 0; i < 20; i++)
        pool.push_back(fresh_line());
      for (int q = 0; q < 200; q++) begin
        pixel_t pixels[LANES];
        for (int lane = 0; lane < LANES; lane++)
          pixels[lane] = random_pixel(chance(15) ? pick(warm_lines) : pool[(q + lane * 5) % pool.size()], 0, 1);
        send_quad(pixels);
      end
      core_cycles(600);
      fill_credit = -1;
      fill_latency_min = 10;
      fill_latency_max = 40;
      fill_req_ready_percent = 60;
      wait_sent();
      wait_quiet();
    end
    fill_req_ready_percent = 100;

    // Hits and new lines, offered back to back with the fills held. Hits
    // return their reservations while later quads are accepted, and still
    // no quad may take a seventeenth MSHR. The stream stops with at most
    // three MSHRs unreserved.
    spread_lines = {};
    for (int i = 0; i < 16; i++)
      spread_lines.push_back(fresh_line_at(2'(i % BANKS), 8'(8'h30 + i)));
    warm(spread_lines);
    for (int round = 0; round < 12; round++) begin
      fill_credit = 0;
      for (int q = 0; q < 40; q++) begin
        bit [LINE_ADDR_BITS-1:0] lines[LANES];
        int new_percent;
        int shift;
        new_percent = chance(30) ? 100 : chance(50) ? 0 : 30;
        shift = random_range(0, BANKS - 1);
        for (int lane = 0; lane < LANES; lane++) begin
          int bank;
          bank = round % 2 == 0 ? (lane + shift) % BANKS : random_range(0, BANKS - 1);
          if (lane > 0 && chance(25))
            lines[lane] = lines[lane - 1];
          else if (chance(new_percent))
            lines[lane] = fresh_line_at(2'(bank), 8'(8'h80 + random_range(0, 127)));
          else
            lines[lane] = spread_lines[bank + BANKS * random_range(0, 3)];
        end
        send_lines(lines);
      end
      core_cycles(300);
      if (board.cache.pending() > MSHRS || board.cache.pending() < MSHRS - 3)
        fail($sformatf("with responses held under hits and misses, %0d fill requests are pending, expected %0d to %0d",
                       board.cache.pending(), MSHRS - 3, MSHRS));
      fill_credit = -1;
      fill_latency_min = 0;
      fill_latency_max = 4;
      wait_sent();
      wait_quiet();
    end

    // A quad that hits two or three of its lines, followed at once by quads
    // of new lines, with the fills held. Its returns arrive while the next
    // quads are accepted, with few MSHRs left.
    for (int setup = 0; setup < 12; setup++) begin
      bit [LINE_ADDR_BITS-1:0] lines[LANES];
      int shift;
      fill_credit = 0;
      repeat (setup % 3) send_new_lines();
      if (setup % 3 > 0) begin
        wait_sent();
        core_cycles(40);
      end
      repeat (setup / 6) send_new_lines();
      shift = random_range(0, BANKS - 1);
      for (int lane = 0; lane < LANES; lane++) begin
        int bank;
        bank = (lane + shift) % BANKS;
        if (lane < 2 + (setup / 3) % 2)
          lines[lane] = spread_lines[bank + BANKS * random_range(0, 3)];
        else
          lines[lane] = fresh_line_at(2'(bank), 8'(8'h80 + random_range(0, 127)));
      end
      send_lines(lines);
      repeat (5) send_new_lines();
      core_cycles(200);
      if (board.cache.pending() > MSHRS || board.cache.pending() < MSHRS - 3)
        fail($sformatf("with responses held after a partly hitting quad, %0d fill requests are pending, expected %0d to %0d",
                       board.cache.pending(), MSHRS - 3, MSHRS));
      fill_credit = -1;
      wait_sent();
      wait_quiet();
    end

    for (int round = 0; round < 2 * BANKS; round++)
      reservation_return(round % BANKS);
    check_counters();
  endtask

  // Nine MSHRs taken with the fills held, then a quad with one hit and three
  // new lines. Its hit returns the reservation that lets the next quad in,
  // and quad_ready must rise in the cycle that the MSHR count gives.
  task automatic reservation_return(int hit_lane);
    bit [LINE_ADDR_BITS-1:0] hit_lines[LANES];
    bit [LINE_ADDR_BITS-1:0] lines[LANES];

    for (int lane = 0; lane < LANES; lane++)
      hit_lines[lane] = fresh_line_at(2'(lane), 8'(8'h70 + lane));
    warm('{hit_lines[0], hit_lines[1], hit_lines[2], hit_lines[3]});

    fill_credit = 0;
    repeat (2) send_new_lines();
    for (int lane = 0; lane < LANES; lane++)
      lines[lane] = lane == 0 ? fresh_line_at(2'd0, 8'(8'h80 + random_range(0, 127))) : hit_lines[lane];
    send_lines(lines);
    wait_sent();
    core_cycles(20);

    for (int lane = 0; lane < LANES; lane++)
      lines[lane] = lane == hit_lane ? hit_lines[lane] : fresh_line_at(2'(lane), 8'(8'h80 + random_range(0, 127)));
    send_lines(lines);
    send_lines(hit_lines);
    wait_sent();
    core_cycles(20);
    fill_credit = -1;
    wait_quiet();
  endtask

  // one quad of four new lines in four banks
  task automatic send_new_lines();
    bit [LINE_ADDR_BITS-1:0] lines[LANES];
    int shift;
    shift = random_range(0, BANKS - 1);
    for (int lane = 0; lane < LANES; lane++)
      lines[lane] = fresh_line_at(2'((lane + shift) % BANKS), 8'(8'h80 + random_range(0, 127)));
    send_lines(lines);
  endtask

  // One quad with the pixels of a chosen set on distinct lines of one bank.
  // Each other pixel repeats one of those lines or takes a line of
  // another bank. Beside three such lines it always takes another bank, so
  // that exactly three lines of the quad share the bank.
  task automatic send_bank_pattern(bit [LINE_ADDR_BITS-1:0] bank_lines[$], bit [LINE_ADDR_BITS-1:0] other_lines[$]);
    bit [LINE_ADDR_BITS-1:0] lines[LANES];
    bit [LANES-1:0] apart;
    int first;
    int choice;
    choice = random_range(0, 19);
    if (choice < 5)
      apart = 4'b1110;
    else if (choice < 10)
      apart = 4'b1101;
    else if (choice < 13)
      apart = 4'b1111;
    else if (choice < 15)
      apart = chance(50) ? 4'b1011 : 4'b0111;
    else if (choice < 17)
      apart = 4'(3 << random_range(0, 2));
    else
      apart = 4'(1 << random_range(0, 3));
    first = random_range(0, bank_lines.size() - 1);
    for (int lane = 0, k = 0; lane < LANES; lane++)
      if (apart[lane]) begin
        lines[lane] = bank_lines[(first + k) % bank_lines.size()];
        k++;
      end
    for (int lane = 0; lane < LANES; lane++)
      if (!apart[lane]) begin
        if ($countones(apart) == 3 || chance(50))
          lines[lane] = pick(other_lines);
        else
          for (int other = 0; other < LANES; other++)
            if (apart[other])
              lines[lane] = lines[other];
      end
    send_lines(lines);
  endtask

  // four lines of one bank in every quad, with fills arriving
  task automatic test_conflicts();
    bit [LINE_ADDR_BITS-1:0] bank_lines[$];

    for (int round = 0; round < 3; round++) begin
      bit [1:0] bank;
      bank = 2'(round + 1);
      bank_lines = {};
      fill_latency_min = 4;
      fill_latency_max = 12;
      for (int i = 0; i < 16; i++)
        bank_lines.push_back(fresh_line_at(bank, 8'(8'h10 + i)));
      warm(bank_lines);

      // back-to-back four-way conflicts, all hits
      for (int q = 0; q < 200; q++) begin
        bit [LINE_ADDR_BITS-1:0] lines[LANES];
        int first;
        first = random_range(0, 12);
        for (int lane = 0; lane < LANES; lane++)
          lines[lane] = bank_lines[first + lane];
        send_lines(lines);
      end
      wait_sent();

      // misses of other lines of the bank between them, fast responder
      fill_latency_min = 1;
      fill_latency_max = 6;
      for (int q = 0; q < 300; q++) begin
        bit [LINE_ADDR_BITS-1:0] lines[LANES];
        for (int lane = 0; lane < LANES; lane++)
          if (q % 3 == 2)
            lines[lane] = fresh_line_at(bank, 8'(8'h40 + random_range(0, 127)));
          else
            lines[lane] = bank_lines[(q + lane * 4) % 16];
        send_lines(lines);
      end
      wait_sent();
      wait_quiet();

      // a burst of held fills for the bank, released under conflicting hits
      fill_credit = 0;
      for (int q = 0; q < 4; q++) begin
        bit [LINE_ADDR_BITS-1:0] lines[LANES];
        for (int lane = 0; lane < LANES; lane++)
          lines[lane] = fresh_line_at(bank, 8'(8'hc0 + q * 4 + lane));
        send_lines(lines);
      end
      wait_sent();
      core_cycles(100);
      fill_latency_min = 0;
      fill_latency_max = 0;
      for (int q = 0; q < 120; q++) begin
        bit [LINE_ADDR_BITS-1:0] lines[LANES];
        for (int lane = 0; lane < LANES; lane++)
          lines[lane] = bank_lines[(q * 3 + lane * 4) % 16];
        send_lines(lines);
      end
      core_cycles(20);
      fill_credit = -1;
      wait_sent();
      wait_quiet();
    end

    // Held fills of one bank are released under a mix of quads with one to
    // four lines in that bank, so forced writes meet every decode depth.
    for (int round = 0; round < 2 * BANKS; round++) begin
      bit [1:0] bank;
      bit [LINE_ADDR_BITS-1:0] other_lines[$];
      bank = 2'(round % BANKS);
      bank_lines = {};
      other_lines = {};
      for (int i = 0; i < 12; i++)
        bank_lines.push_back(fresh_line_at(bank, 8'(8'h50 + i)));
      for (int i = 0; i < 6; i++)
        other_lines.push_back(fresh_line_at(bank + 2'(1 + i % 3), 8'(8'h50 + i)));
      warm(bank_lines);
      warm(other_lines);
      for (int burst = 0; burst < 8; burst++) begin
        fill_credit = 0;
        fill_latency_min = 0;
        fill_latency_max = 0;
        for (int q = 0; q < 2; q++) begin
          bit [LINE_ADDR_BITS-1:0] lines[LANES];
          for (int lane = 0; lane < LANES; lane++)
            lines[lane] = fresh_line_at(bank, 8'(8'ha0 + q * 4 + lane));
          send_lines(lines);
        end
        for (int q = 0; q < 60; q++)
          send_bank_pattern(bank_lines, other_lines);
        core_cycles(random_range(8, 40));
        fill_credit = -1;
        wait_sent();
        wait_quiet();
      end
    end

    for (int round = 0; round < BANKS; round++)
      steal_under_decode(2'(round));

    // all-hit quads with two-, three- and four-way conflicts in any bank,
    // some with 4:1 pixels, back to back
    bank_lines = {};
    for (int i = 0; i < 48; i++)
      bank_lines.push_back(fresh_line_at(2'(i % 4), 8'(8'h20 + i)));
    warm(bank_lines);
    for (int q = 0; q < 800; q++) begin
      pixel_t pixels[LANES];
      for (int lane = 0; lane < LANES; lane++)
        pixels[lane] = random_pixel(pick(bank_lines), 0, q % 3 == 0 ? 2 : 1);
      send_quad(pixels);
    end
    wait_sent();
    wait_quiet();
    check_counters();
  endtask

  // Fill responses of one bank wait behind heads that need it: a quad with
  // one line there, then one with three, then two quads of one line a bank.
  // A forced write can then fall while the three-line quad still decodes and
  // the next quad is already taken, where quad_ready must follow the decode
  // backlog limit.
  task automatic steal_under_decode(bit [1:0] bank);
    bit [LINE_ADDR_BITS-1:0] bank_lines[$];
    bit [LINE_ADDR_BITS-1:0] other_lines[BANKS][$];
    bit [LINE_ADDR_BITS-1:0] warm_lines[$];

    for (int i = 0; i < 8; i++)
      bank_lines.push_back(fresh_line_at(bank, 8'(8'h30 + i)));
    warm_lines = bank_lines;
    for (int other = 0; other < BANKS; other++)
      if (2'(other) != bank)
        for (int i = 0; i < 4; i++) begin
          other_lines[other].push_back(fresh_line_at(2'(other), 8'(8'h30 + i)));
          warm_lines.push_back(other_lines[other][i]);
        end
    warm(warm_lines);

    for (int burst = 0; burst < 12; burst++) begin
      fill_credit = 0;
      fill_latency_min = 0;
      fill_latency_max = 0;
      for (int q = 0; q < 2; q++) begin
        bit [LINE_ADDR_BITS-1:0] lines[LANES];
        for (int lane = 0; lane < LANES; lane++)
          lines[lane] = lane == 0 ? fresh_line_at(bank, 8'(8'hb0 + 2 * random_range(0, 31) + q))
                                  : pick(other_lines[(int'(bank) + lane) % BANKS]);
        send_lines(lines);
      end
      wait_sent();
      core_cycles(30);

      for (int group = 0; group < 10; group++) begin
        bit [LINE_ADDR_BITS-1:0] lines[LANES];
        int first;
        for (int lane = 0; lane < LANES; lane++)
          lines[lane] = lane == 0 ? pick(bank_lines) : pick(other_lines[(int'(bank) + lane) % BANKS]);
        send_lines(lines);
        first = random_range(0, 5);
        for (int lane = 0; lane < LANES; lane++)
          lines[lane] = lane < 3 ? bank_lines[first + lane] : pick(other_lines[(int'(bank) + 1) % BANKS]);
        send_lines(lines);
        repeat (2) begin
          for (int lane = 0; lane < LANES; lane++)
            lines[lane] = lane == 0 ? pick(bank_lines) : pick(other_lines[(int'(bank) + lane) % BANKS]);
          send_lines(lines);
        end
      end
      core_cycles(burst % 6);
      fill_credit = -1;
      wait_sent();
      wait_quiet();
    end
  endtask

  // back-to-back 16:1 pixels in every lane, with misses
  task automatic test_aniso16();
    bit [LINE_ADDR_BITS-1:0] warm_lines[$];
    for (int i = 0; i < 24; i++)
      warm_lines.push_back(fresh_line());
    warm(warm_lines);
    fill_latency_min = 10;
    fill_latency_max = 60;
    for (int q = 0; q < 600; q++) begin
      pixel_t pixels[LANES];
      for (int lane = 0; lane < LANES; lane++) begin
        pixels[lane] = random_pixel(chance(q < 150 ? 0 : 30) ? fresh_line() : pick(warm_lines), 4, 7);
        if (q % 5 == 4)
          pixels[lane].aniso = 3'(random_range(2, 3));
      end
      send_quad(pixels);
    end
    wait_sent();
    wait_quiet();

    // the lanes clip the probe count to CTRL.max_aniso
    write_ctrl(32'h0000_0031);
    send_mix(60, warm_lines, 20, 7);
    wait_sent();
    wait_quiet();
    write_ctrl(CTRL_RESET);
    check_counters();
  endtask

  // random tap back-pressure per lane, with misses
  task automatic test_backpressure();
    bit [LINE_ADDR_BITS-1:0] warm_lines[$];
    for (int i = 0; i < 32; i++)
      warm_lines.push_back(fresh_line());
    warm(warm_lines);
    fill_latency_min = 5;
    fill_latency_max = 80;
    for (int phase = 0; phase < 24; phase++) begin
      for (int lane = 0; lane < LANES; lane++)
        tap_ready_percent[lane] = phase % 4 == 3 ? 100 : random_range(20, 95);
      if (phase % 6 == 5)
        tap_block = 4'(1 << (phase / 6));
      send_mix(120, warm_lines, 20, phase % 2 == 0 ? 2 : 4);
      core_cycles(300);
      tap_block = '0;
    end
    wait_sent();
    for (int lane = 0; lane < LANES; lane++)
      tap_ready_percent[lane] = 100;
    wait_quiet();

    // One slow lane with short fills, so the other lanes release each MSHR
    // long before it does
    fill_latency_min = 0;
    fill_latency_max = 2;
    for (int round = 0; round < 2 * LANES; round++) begin
      for (int lane = 0; lane < LANES; lane++)
        tap_ready_percent[lane] = lane == round % LANES ? 10 : 100;
      send_mix(250, warm_lines, 75, 1);
      wait_sent();
      for (int lane = 0; lane < LANES; lane++)
        tap_ready_percent[lane] = 100;
      wait_quiet();
    end

    for (int stuffing = 0; stuffing <= 12; stuffing++)
      release_against_reuse(stuffing, 14);
    // With 5 to 11 hits in front, an early reuse of MSHR 6 reaches lane 2
    // before its old table entry is cleared
    for (int stuffing = 5; stuffing <= 11; stuffing += 2)
      release_against_reuse(stuffing, 6);
    check_counters();
  endtask

  // Lane 2 holds MSHR held (6 or 14) after its fill, while the other lanes
  // have released it and only three other MSHRs are free. Lane 2 is stalled
  // behind a number of hits, so its FILL waits in the cmap, and a quad that
  // needs new MSHRs must wait until lane 2 has released MSHR held as well. A
  // quad let in earlier hands lane 2 a reused MSHR whose table entry still
  // holds the old line.
  task automatic release_against_reuse(int stuffing, int held);
    bit [LINE_ADDR_BITS-1:0] hit_lines[LANES];
    bit [LINE_ADDR_BITS-1:0] lines[LANES];

    for (int lane = 0; lane < LANES; lane++)
      hit_lines[lane] = fresh_line_at(2'(lane), 8'(8'h60 + lane));
    warm('{hit_lines[0], hit_lines[1], hit_lines[2], hit_lines[3]});
    fill_latency_min = 0;
    fill_latency_max = 0;

    // MSHRs 0 to held - 3, then held - 2 to held for lanes 0 to 2
    fill_credit = 0;
    repeat (held / LANES) send_new_lines();
    for (int lane = 0; lane < LANES; lane++)
      lines[lane] = lane < 3 ? fresh_line_at(2'(lane), 8'(8'h80 + random_range(0, 127))) : hit_lines[lane];
    send_lines(lines);
    wait_sent();
    core_cycles(40);

    // every fill before MSHR held's, then the twelve lowest others taken
    // again behind lane 2
    fill_credit = held;
    core_cycles(300);
    tap_block[2] = 1'b1;
    for (int q = 0; q < stuffing; q++)
      send_lines(hit_lines);
    repeat (3) send_new_lines();
    core_cycles(80);

    // MSHR held's fill, then lane 2 drains. The last quad's first new line
    // is lane 2's, so that MSHR held, the lowest free one, would go to lane 2.
    fill_credit = 1;
    if (held == 14) begin
      send_new_lines();
    end else begin
      for (int lane = 0; lane < LANES; lane++)
        lines[lane] = lane < 2 ? hit_lines[lane] : fresh_line_at(2'(lane), 8'(8'h80 + random_range(0, 127)));
      send_lines(lines);
    end
    core_cycles(60);
    tap_block[2] = 1'b0;
    core_cycles(200);

    // the fills of the twelve, then those of the last quad
    fill_credit = 3 * LANES;
    core_cycles(300);
    fill_credit = -1;
    wait_sent();
    wait_quiet();
  endtask

  // invalidate against fills in flight, lookups in flight and idle
  task automatic test_invalidate();
    bit [LINE_ADDR_BITS-1:0] warm_lines[$];
    bit [LINE_ADDR_BITS-1:0] line;
    bit [LINE_ADDR_BITS-1:0] lines[LANES];
    bit [63:0] old_value;
    int requests_before;

    for (int i = 0; i < 16; i++)
      warm_lines.push_back(fresh_line());
    warm(warm_lines);

    // A fill in flight carries the old map value. After the map changes
    // and the cache is invalidated, lookups must get the new value.
    for (int round = 0; round < 10; round++) begin
      line = fresh_line();
      old_value = map_value(line);
      fill_credit = 0;
      lines = '{line, line, pick(warm_lines), line};
      send_lines(lines);
      wait_sent();
      core_cycles(40);
      map_override[line] = changed_value(old_value);
      invalidate();
      if (round % 2 == 1)
        invalidate();
      wait_invalidated();
      requests_before = requests_seen.size();
      lines = '{pick(warm_lines), line, line, pick(warm_lines)};
      send_lines(lines);
      wait_sent();
      core_cycles(60);
      if (requests_seen.size() == requests_before)
        fail($sformatf("a miss of line %h after an invalidate took no new MSHR", line));

      // the stale fill is written, but the line must stay invalid
      fill_credit = 1;
      core_cycles(40);
      lines = '{line, pick(warm_lines), line, line};
      send_lines(lines);
      wait_sent();
      core_cycles(30);
      fill_credit = -1;
      wait_quiet();
      lines = '{line, line, line, line};
      send_lines(lines);
      wait_sent();
      wait_quiet();
    end

    // invalidate while hits and misses stream
    for (int round = 0; round < 8; round++) begin
      send_mix(300, warm_lines, 10, 1);
      core_cycles(80 + 40 * round);
      invalidate();
      wait_invalidated();
      wait_sent();
      wait_quiet();
    end

    // every line misses after an idle invalidate
    warm(warm_lines);
    invalidate();
    wait_invalidated();
    send_mix(40, warm_lines, 0, 1);
    wait_sent();
    wait_quiet();

    // a write of 0 invalidates nothing
    ahb_write(ADDR_INVALIDATE, 32'd0);
    core_cycles(200);
    send_mix(40, warm_lines, 0, 1);
    wait_sent();
    wait_quiet();
    check_counters();
  endtask

  // sensor helpers
  task automatic set_sensor(input bit [11:0] temperature, input bit [7:0] droop);
    ktex_sensor_stim::temp_code = temperature;
    ktex_sensor_stim::droop_code = droop;
  endtask

  // A disable clears the reading at once, and pm_trip follows it a cycle later
  task automatic write_sns_ctrl(input bit [31:0] value);
    if (value[0])
      trip_must_be_low = 1'b0;
    ahb_write(ADDR_SNS_CTRL, value);
    if (!value[0]) begin
      fab_cycles(1);
      trip_must_be_low = 1'b1;
    end
  endtask

  // The reading must show the code within a microsecond
  task automatic expect_reading(input bit [11:0] temperature, input bit [7:0] droop);
    poll_register(ADDR_SNS_TEMP, 32'h8000_0fff, {1'b1, 19'd0, temperature}, 1500.0, "temperature reading");
    poll_register(ADDR_SNS_DROOP, 32'h8000_00ff, {1'b1, 23'd0, droop}, 1500.0, "droop reading");
    trip_must_be_low = 1'b0;
  endtask

  task automatic expect_trip(input bit level, input string what);
    fab_cycles(4);
    if (pm_trip !== level)
      fail($sformatf("%s: pm_trip is %b, expected %b", what, pm_trip, level));
    expect_register(ADDR_STATUS, 32'h10, {27'd0, level, 4'd0}, {what, " (STATUS trip)"});
  endtask

  // every register over AHB-Lite, the sensor and pm_trip
  task automatic test_registers();
    bit [31:0] data;
    bit [LINE_ADDR_BITS-1:0] warm_lines[$];
    bit [11:0] read_only[$];

    // reset values
    expect_register(ADDR_ID, '1, ID_VALUE, "ID");
    expect_register(ADDR_CTRL, CTRL_FIELDS, CTRL_RESET, "CTRL reset");
    expect_register(ADDR_INVALIDATE, 32'h1, 32'h0, "INVALIDATE reset");
    expect_register(ADDR_STATUS, 32'h1f, 32'h01, "STATUS after reset");
    expect_register(ADDR_SNS_CTRL, SNS_CTRL_FIELDS, SNS_CTRL_RESET, "SNS_CTRL reset");
    expect_register(ADDR_SNS_TEMP, '1, 32'h0, "SNS_TEMP reset");
    expect_register(ADDR_SNS_DROOP, '1, 32'h0, "SNS_DROOP reset");
    expect_register(ADDR_TRIP_LEVEL, 32'hfff, TRIP_RESET, "TRIP_LEVEL reset");
    check_counters();

    // read-write fields
    ahb_write(ADDR_CTRL, 32'hffff_ffff);
    expect_register(ADDR_CTRL, CTRL_FIELDS, 32'hffff_ffff, "CTRL all ones");
    ahb_write(ADDR_CTRL, 32'h0000_a530);
    expect_register(ADDR_CTRL, CTRL_FIELDS, 32'h0000_a530, "CTRL pattern");
    ahb_write(ADDR_TRIP_LEVEL, 32'hffff_f5a5);
    expect_register(ADDR_TRIP_LEVEL, 32'hfff, 32'h5a5, "TRIP_LEVEL pattern");
    ahb_write(ADDR_SNS_CTRL, 32'hffff_2a00);
    expect_register(ADDR_SNS_CTRL, SNS_CTRL_FIELDS, 32'h2a00, "SNS_CTRL trim");
    ahb_write(ADDR_SNS_CTRL, 32'h0000_1500);
    expect_register(ADDR_SNS_CTRL, SNS_CTRL_FIELDS, 32'h1500, "SNS_CTRL trim");

    // a byte-sized write sets the whole word
    ahb_access(1'b1, ADDR_CTRL, 32'h0000_e851, 3'd0, data);
    expect_register(ADDR_CTRL, CTRL_FIELDS, 32'h0000_e851, "CTRL after a byte-sized write");
    ahb_write(ADDR_CTRL, CTRL_RESET);
    expect_register(ADDR_CTRL, CTRL_FIELDS, CTRL_RESET, "CTRL restored");
    fab_cycles(SETTLE_FAB_CYCLES);

    // writes to read-only and unmapped addresses, which read as before or 0
    read_only = '{ADDR_ID, ADDR_STATUS, ADDR_SNS_TEMP, ADDR_SNS_DROOP, ADDR_QUADS, ADDR_MISSES, ADDR_FILLS,
                  ADDR_REPLAYS, ADDR_CONFIRMS};
    foreach (read_only[i])
      ahb_write(read_only[i], 32'hffff_ffff);
    expect_register(ADDR_ID, '1, ID_VALUE, "ID after a write");
    expect_register(ADDR_SNS_TEMP, 32'h8000_0000, 32'h0, "SNS_TEMP after a write");
    for (int address = 'h034; address < 'h1000; address += (address < 'h080 ? 4 : 'h1f4)) begin
      ahb_write(12'(address), 32'hffff_ffff);
      expect_register(12'(address), '1, 32'h0, "unmapped address");
    end
    expect_register(ADDR_CTRL, CTRL_FIELDS, CTRL_RESET, "CTRL after writes elsewhere");
    expect_register(ADDR_TRIP_LEVEL, 32'hfff, 32'h5a5, "TRIP_LEVEL after writes elsewhere");
    check_counters();

    // CTRL bias, anisotropy limit and clamp enable in the lanes
    for (int i = 0; i < 16; i++)
      warm_lines.push_back(fresh_line());
    warm(warm_lines);
    write_ctrl(32'h0000_1020);
    send_mix(40, warm_lines, 25, 7);
    wait_sent();
    wait_quiet();
    write_ctrl(32'h0000_e011);
    send_mix(40, warm_lines, 25, 7);
    wait_sent();
    wait_quiet();
    write_ctrl(32'h0000_7f71);
    send_mix(40, warm_lines, 25, 7);
    wait_sent();
    wait_quiet();
    write_ctrl(32'h0000_8041);
    send_mix(40, warm_lines, 25, 7);
    wait_sent();
    wait_quiet();

    // writes closer together than the crossing, of which the last reaches the core
    for (int round = 0; round < 4; round++) begin
      ahb_write(ADDR_CTRL, 32'h0000_3061);
      if (round > 1)
        ahb_write(ADDR_CTRL, 32'h0000_c000);
      ahb_write(ADDR_CTRL, round % 2 == 0 ? 32'h0000_0821 : 32'h0000_f841);
      write_ctrl(round % 2 == 0 ? 32'h0000_0821 : 32'h0000_f841);
      send_mix(30, warm_lines, 25, 7);
      wait_sent();
      wait_quiet();
    end
    write_ctrl(CTRL_RESET);
    check_counters();

    // sensor readings, trip level and pm_trip
    set_sensor(12'h7a5, 8'h3c);
    expect_register(ADDR_STATUS, 32'h1c, 32'h0, "STATUS with the sensor off");
    write_sns_ctrl(32'h0000_2501);
    expect_reading(12'h7a5, 8'h3c);
    expect_register(ADDR_SNS_CTRL, SNS_CTRL_FIELDS, 32'h2501, "SNS_CTRL enabled");
    expect_register(ADDR_STATUS, 32'h1c, 32'h18, "STATUS with a valid reading above the trip level");
    ahb_write(ADDR_TRIP_LEVEL, 32'h800);
    expect_trip(1'b0, "temperature below the trip level");
    set_sensor(12'h900, 8'hc3);
    expect_reading(12'h900, 8'hc3);
    expect_trip(1'b1, "temperature above the trip level");
    ahb_write(ADDR_TRIP_LEVEL, 32'h901);
    expect_trip(1'b0, "temperature one code below the trip level");
    ahb_write(ADDR_TRIP_LEVEL, 32'h900);
    expect_trip(1'b1, "temperature at the trip level");
    set_sensor(12'h8ff, 8'h01);
    expect_reading(12'h8ff, 8'h01);
    expect_trip(1'b0, "temperature fell below the trip level");
    set_sensor(12'hffe, 8'hff);
    expect_reading(12'hffe, 8'hff);
    expect_trip(1'b1, "temperature near full scale");

    // disable clears the reading at once, and pm_trip with it
    write_sns_ctrl(32'h0000_2500);
    expect_register(ADDR_SNS_TEMP, 32'h8000_0fff, 32'h0000_0ffe, "SNS_TEMP after disable (last code held)");
    expect_register(ADDR_SNS_DROOP, 32'h8000_0000, 32'h0, "SNS_DROOP valid after disable");
    expect_register(ADDR_STATUS, 32'h18, 32'h0, "STATUS after disable");
    #300;
    expect_register(ADDR_SNS_TEMP, 32'h8000_0000, 32'h0, "SNS_TEMP valid long after disable");
    expect_register(ADDR_STATUS, 32'h18, 32'h0, "STATUS long after disable");

    // a fresh reading after enabling again with another trim
    set_sensor(12'h123, 8'h45);
    write_sns_ctrl(32'h0000_3f01);
    expect_reading(12'h123, 8'h45);
    expect_trip(1'b0, "cool reading after enable");
    write_sns_ctrl(32'h0000_0000);
    expect_register(ADDR_SNS_CTRL, SNS_CTRL_FIELDS, 32'h0, "SNS_CTRL cleared");
    expect_register(ADDR_SNS_TEMP, 32'h8000_0000, 32'h0, "SNS_TEMP after the last disable");

    // enable and disable closer together than the crossing, where the last wins
    set_sensor(12'h9ab, 8'h21);
    ahb_write(ADDR_SNS_CTRL, 32'h0000_0101);
    write_sns_ctrl(32'h0000_0100);
    #400;
    expect_register(ADDR_SNS_TEMP, 32'h8000_0000, 32'h0, "reading after an enable overtaken by a disable");
    expect_register(ADDR_STATUS, 32'h08, 32'h0, "STATUS after an enable overtaken by a disable");
    ahb_write(ADDR_SNS_CTRL, 32'h0000_0200);
    write_sns_ctrl(32'h0000_0201);
    expect_reading(12'h9ab, 8'h21);
    write_sns_ctrl(32'h0000_0200);
  endtask

  // each reset alone in mid-traffic
  task automatic test_resets();
    bit [LINE_ADDR_BITS-1:0] warm_lines[$];
    bit [31:0] data;

    for (int i = 0; i < 24; i++)
      warm_lines.push_back(fresh_line());
    warm(warm_lines);
    set_sensor(12'h345, 8'h67);
    write_sns_ctrl(32'h0000_2001);
    expect_reading(12'h345, 8'h67);

    // Core reset with fills outstanding and a programmed CTRL. The quad
    // link stays offered through the reset, so a quad waits in the first
    // cycle after it and must be taken with the programmed CTRL.
    write_ctrl(32'h0000_1821);
    fill_latency_min = 150;
    fill_latency_max = 300;
    send_mix(400, warm_lines, 40, 2);
    for (int i = 0; i < 3000 && board.cache.pending() < 8; i++)
      @(posedge clk_core);
    if (board.cache.pending() < 8)
      fail($sformatf("bench: only %0d fills outstanding before the core reset", board.cache.pending()));
    core_cycles(7);
    drive_resets(1'b1, 1'b0, 1'b0, 1'b0);
    #60;
    expect_register(ADDR_STATUS, 32'h3, 32'h2, "STATUS during a core reset");
    #60;
    drive_resets(1'b1, 1'b0, 1'b0, 1'b1);
    fill_latency_min = 4;
    fill_latency_max = 30;
    wait_configured();
    wait_sent();
    wait_quiet();
    expect_register(ADDR_CTRL, CTRL_FIELDS, 32'h0000_1821, "CTRL kept through a core reset");
    check_counters();
    warm(warm_lines);

    // In a fabric reset alone the core keeps its cache, and the reset CTRL
    // it is sent is the one it already runs with. An access waits in the
    // first cycle after the reset.
    write_ctrl(CTRL_RESET);
    send_mix(600, warm_lines, 10, 1);
    core_cycles(200);
    fork
      begin
        pulse_resets(1'b0, 1'b1, 1'b0, 60.0);
      end
      begin
        @(negedge rst_fab_n);
        @(posedge rst_fab_n);
        ahb_access(1'b0, ADDR_ID, 32'd0, 3'd2, data);
        if (data !== ID_VALUE)
          fail($sformatf("ID read in the first cycle after a fabric reset gives %h", data));
      end
    join
    trip_must_be_low = 1'b1;
    expect_register(ADDR_SNS_CTRL, SNS_CTRL_FIELDS, SNS_CTRL_RESET, "SNS_CTRL after a fabric reset");
    expect_register(ADDR_TRIP_LEVEL, 32'hfff, TRIP_RESET, "TRIP_LEVEL after a fabric reset");
    expect_register(ADDR_CTRL, CTRL_FIELDS, CTRL_RESET, "CTRL after a fabric reset");
    wait_sent();
    wait_quiet();
    check_counters();
    #200;
    expect_register(ADDR_SNS_TEMP, 32'h8000_0000, 32'h0, "SNS_TEMP after a fabric reset");
    expect_register(ADDR_SNS_DROOP, 32'h8000_0000, 32'h0, "SNS_DROOP after a fabric reset");

    // A fabric reset in the data phase of a read and of a write. The sensor
    // is off by now, so the reset leaves both readings at 0.
    ahb_read(ADDR_SNS_TEMP, data);
    if (data[11:0] == 12'h000)
      fail("bench: no temperature code held before the fabric resets");
    for (int round = 0; round < 2; round++) begin
      fork
        begin
          bit [31:0] ignored;
          ahb_access(round == 1, ADDR_TRIP_LEVEL, 32'h0000_0123, 3'd2, ignored);
        end
        begin
          @(posedge clk_fab);
          @(posedge clk_fab);
          #0.3;
          pulse_resets(1'b0, 1'b1, 1'b0, RESET_MIN_NS);
        end
      join
      trip_must_be_low = 1'b1;
      expect_register(ADDR_TRIP_LEVEL, 32'hfff, TRIP_RESET, "TRIP_LEVEL after a reset cut its transfer");
      expect_register(ADDR_ID, '1, ID_VALUE, "ID after a reset cut a transfer");
      expect_register(ADDR_SNS_TEMP, '1, 32'h0, "SNS_TEMP after a fabric reset with the sensor off");
      expect_register(ADDR_SNS_DROOP, '1, 32'h0, "SNS_DROOP after a fabric reset with the sensor off");
    end

    // A sensor reset alone clears the reading, which comes back once the
    // fabric side has sent the sensor its configuration again.
    set_sensor(12'h456, 8'h78);
    write_sns_ctrl(32'h0000_1101);
    expect_reading(12'h456, 8'h78);
    send_mix(600, warm_lines, 10, 1);
    core_cycles(150);
    drive_resets(1'b0, 1'b0, 1'b1, 1'b0);
    trip_must_be_low = 1'b1;
    #60;
    expect_register(ADDR_STATUS, 32'h0c, 32'h04, "STATUS during a sensor reset");
    expect_register(ADDR_SNS_TEMP, 32'h8000_0000, 32'h0, "SNS_TEMP during a sensor reset");
    #40;
    drive_resets(1'b0, 1'b0, 1'b1, 1'b1);
    ahb_read(ADDR_STATUS, data);
    set_sensor(12'h567, 8'h89);
    expect_reading(12'h567, 8'h89);
    expect_register(ADDR_SNS_CTRL, SNS_CTRL_FIELDS, 32'h1101, "SNS_CTRL after a sensor reset");
    expect_register(ADDR_STATUS, 32'h04, 32'h0, "STATUS after a sensor reset");
    wait_sent();
    wait_quiet();

    // a core reset with a quad taken in its first edge, and back-pressure
    write_ctrl(32'h0000_f831);
    for (int lane = 0; lane < LANES; lane++)
      tap_ready_percent[lane] = 60;
    send_mix(300, warm_lines, 30, 3);
    core_cycles(300);
    drive_resets(1'b1, 1'b0, 1'b0, 1'b0);
    #RESET_MIN_NS;
    drive_resets(1'b1, 1'b0, 1'b0, 1'b1);
    wait_configured();
    wait_sent();
    for (int lane = 0; lane < LANES; lane++)
      tap_ready_percent[lane] = 100;
    wait_quiet();
    write_ctrl(CTRL_RESET);
    check_counters();
  endtask

  // a few quads of hits and misses, checked against the expected CTRL
  task automatic probe_config(bit [LINE_ADDR_BITS-1:0] warm_lines[$]);
    send_mix(6, warm_lines, 30, 7);
    wait_sent();
    wait_quiet();
  endtask

  // resets at their minimum length, in each cycle of a crossing
  task automatic test_reset_min();
    bit [LINE_ADDR_BITS-1:0] warm_lines[$];
    bit [31:0] values[2];

    for (int i = 0; i < 8; i++)
      warm_lines.push_back(fresh_line());
    fill_latency_min = 1;
    fill_latency_max = 3;
    values = '{32'h0000_2841, 32'h0000_f020};

    // all three together
    pulse_resets(1'b1, 1'b1, 1'b1, RESET_MIN_NS);
    wait_configured();
    board.cfg = ctrl_config(CTRL_RESET);
    probe_config(warm_lines);

    // a CTRL write crossing to the core, with each reset landing in each cycle
    for (int which = 0; which < 4; which++)
      for (int offset = 0; offset < 14; offset++) begin
        bit [31:0] value;
        bit core;
        bit fab;
        bit sns;
        value = values[offset % 2];
        core = which == 0 || which == 3;
        fab = which == 1 || which == 3;
        sns = which == 2 || which == 3;
        ahb_write(ADDR_CTRL, value);
        ctrl_value = value;
        fab_cycles(offset);
        #(0.1 * (offset % 5));
        pulse_resets(core, fab, sns, RESET_MIN_NS);
        wait_configured();
        fab_cycles(SETTLE_FAB_CYCLES);
        expect_register(ADDR_CTRL, CTRL_FIELDS, ctrl_value, "CTRL after a reset during its crossing");
        board.cfg = ctrl_config(ctrl_value);
        probe_config(warm_lines);
      end

    // an SNS_CTRL write crossing to the sensor, the same way
    set_sensor(12'h3c3, 8'h5a);
    for (int which = 0; which < 3; which++)
      for (int offset = 0; offset < 40; offset++) begin
        bit fab;
        bit sns;
        fab = which == 1 || which == 2;
        sns = which == 0 || which == 2;
        write_sns_ctrl(32'h0000_1c01);
        fab_cycles(offset);
        #(0.1 * (offset % 7));
        pulse_resets(1'b0, fab, sns, RESET_MIN_NS);
        if (fab) begin
          trip_must_be_low = 1'b1;
          fab_cycles(SETTLE_FAB_CYCLES);
          expect_register(ADDR_SNS_CTRL, SNS_CTRL_FIELDS, SNS_CTRL_RESET, "SNS_CTRL after a fabric reset");
          expect_register(ADDR_SNS_TEMP, 32'h8000_0000, 32'h0, "reading after a fabric reset");
          wait_configured();
        end else begin
          expect_reading(12'h3c3, 8'h5a);
          write_sns_ctrl(32'h0000_1c00);
          expect_register(ADDR_SNS_TEMP, 32'h8000_0000, 32'h0, "reading after disable");
        end
        board.cfg = ctrl_config(ctrl_value);
        probe_config(warm_lines);
      end
    check_counters();
  endtask

  // scan shift, then reset, then traffic
  task automatic test_scan();
    bit [LINE_ADDR_BITS-1:0] warm_lines[$];
    for (int i = 0; i < 16; i++)
      warm_lines.push_back(fresh_line());
    warm(warm_lines);
    send_mix(100, warm_lines, 20, 2);
    wait_sent();
    wait_quiet();

    // shift with every clock at 100 MHz and nothing at the ports judged
    shifting = 1'b1;
    core_judged = 1'b0;
    fab_judged = 1'b0;
    core_cycles(2);
    core_period = 10.0;
    fab_period = 10.0;
    sns_period = 10.0;
    #20;
    scan_mode = 1'b1;
    scan_en = 1'b1;
    repeat (200) begin
      @(posedge clk_core);
      scan_in <= 24'(random32());
    end
    scan_en = 1'b0;
    #20;
    scan_mode = 1'b0;

    // reset every domain, then back to functional clocks
    drive_resets(1'b1, 1'b1, 1'b1, 1'b0);
    shifting = 1'b0;
    #50;
    core_period = 0.888;
    void'($value$plusargs("period_ns=%f", core_period));
    fab_period = 2.0;
    sns_period = 10.0;
    #60;
    drive_resets(1'b1, 1'b1, 1'b1, 1'b1);
    wait_configured();
    board.cfg = ctrl_config(CTRL_RESET);
    expect_register(ADDR_ID, '1, ID_VALUE, "ID after scan");
    expect_register(ADDR_CTRL, CTRL_FIELDS, CTRL_RESET, "CTRL after scan");
    expect_register(ADDR_SNS_CTRL, SNS_CTRL_FIELDS, SNS_CTRL_RESET, "SNS_CTRL after scan");
    expect_register(ADDR_SNS_TEMP, '1, 32'h0, "SNS_TEMP after scan");
    expect_register(ADDR_SNS_DROOP, '1, 32'h0, "SNS_DROOP after scan");
    expect_register(ADDR_TRIP_LEVEL, '1, TRIP_RESET, "TRIP_LEVEL after scan");
    check_counters();

    // the cache is empty, so the first lookups miss
    send_mix(300, warm_lines, 20, 2);
    wait_sent();
    wait_quiet();
    check_counters();
  endtask

  // replay and confirm order, resolution under hits, release races
  task automatic test_replay();
    bit [LINE_ADDR_BITS-1:0] warm_lines[$];
    bit [LINE_ADDR_BITS-1:0] lines[LANES];
    bit [LINE_ADDR_BITS-1:0] line;
    bit [LINE_ADDR_BITS-1:0] other;
    longint released;
    int resolved_before;

    for (int i = 0; i < 16; i++)
      warm_lines.push_back(fresh_line());
    warm(warm_lines);

    // A lane's later pixel gets its fill first and must still wait for the
    // older one, because lane 1's line is requested before lane 0's.
    for (int round = 0; round < 40; round++) begin
      bit [LINE_ADDR_BITS-1:0] first_line;
      bit [LINE_ADDR_BITS-1:0] second_line;
      first_line = fresh_line();
      second_line = fresh_line();
      fill_latency_min = 20;
      fill_latency_max = 20;
      lines = '{pick(warm_lines), second_line, pick(warm_lines), pick(warm_lines)};
      send_lines(lines);
      lines = '{first_line, pick(warm_lines), first_line, pick(warm_lines)};
      send_lines(lines);
      lines = '{second_line, first_line, second_line, second_line};
      send_lines(lines);
      send_mix(3, warm_lines, 0, 2);
    end
    wait_sent();
    wait_quiet();

    // under a hit every cycle, a resolved pixel still resolves soon
    for (int round = 0; round < 4; round++) begin
      fill_credit = 0;
      fill_latency_min = 0;
      fill_latency_max = 0;
      line = fresh_line();
      lines = '{pick(warm_lines), pick(warm_lines), pick(warm_lines), pick(warm_lines)};
      lines[round] = line;
      send_lines(lines);
      send_mix(1500, warm_lines, 0, 1);
      core_cycles(200);
      resolved_before = board.resolved_at[round].size();
      released = core_cycle;
      fill_credit = -1;
      for (int i = 0; i < RESOLVE_BOUND + 20 && board.resolved_at[round].size() == resolved_before; i++)
        @(posedge clk_core);
      if (board.resolved_at[round].size() == resolved_before)
        fail($sformatf("lane %0d pixel not resolved within %0d cycles of its fill under a stream of hits", round,
                       RESOLVE_BOUND));
      else if (board.resolved_at[round][resolved_before] - released > RESOLVE_BOUND)
        fail($sformatf("lane %0d pixel resolved %0d cycles after its fill, bound %0d", round,
                       board.resolved_at[round][resolved_before] - released, RESOLVE_BOUND));
      else
        $display("ktex_tb: lane %0d pixel resolved %0d cycles after its fill was released under a stream of hits",
                 round, board.resolved_at[round][resolved_before] - released);
      if (quad_queue.size() < 100)
        fail("bench: the hit stream ran out during the resolution check");
      wait_sent();
      wait_quiet();
    end

    // many pixels waiting on one line, with one request
    line = fresh_line();
    fill_credit = 0;
    for (int q = 0; q < 100; q++) begin
      lines = '{line, line, chance(50) ? line : pick(warm_lines), line};
      send_lines(lines, 2);
    end
    wait_sent();
    core_cycles(100);
    fill_credit = -1;
    wait_quiet();

    // In release races the responses follow requests at once, so FILL often
    // overtakes a missing pixel still in the lane pipeline and MSHRs are
    // reused quickly.
    fill_latency_min = 0;
    fill_latency_max = 1;
    send_mix(1500, warm_lines, 60, 1);
    wait_sent();
    wait_quiet();

    // Eviction or invalidate between a fill and a later lookup, with the
    // map changed in between, so the later lookup must get the new value.
    for (int round = 0; round < 48; round++) begin
      line = fresh_line_at(2'(round), 8'(8'h80 + round));
      other = fresh_line_at(2'(round), 8'(8'h80 + round));
      lines = '{line, line, pick(warm_lines), line};
      send_lines(lines);
      if (round % 2 == 0) begin
        lines = '{other, pick(warm_lines), other, other};
        send_lines(lines);
        send_mix(2, warm_lines, 0, 1);
        core_cycles(12);
        map_override[line] = changed_value(map_value(line));
      end else begin
        wait_sent();
        core_cycles(8);
        map_override[line] = changed_value(map_value(line));
        invalidate();
        wait_invalidated();
      end
      lines = '{pick(warm_lines), line, line, line};
      send_lines(lines);
      send_mix(4, warm_lines, 10, 1);
      wait_sent();
      wait_quiet();
    end
    check_counters();
  endtask

  // long random mix of everything
  // Lane 0's tap port is held while its expander is idle and a 16:1 pixel
  // waits in its input register, with a 1:1 pixel behind it in the cmap. The
  // port opens at the edge that takes an all-hit quad, whose admission saw
  // the nine expander cycles ahead of it but not the held port.
  task automatic test_stall_backlog();
    bit [LINE_ADDR_BITS-1:0] line;
    pixel_t pixels[LANES];
    line = fresh_line();
    warm('{line, line, line, line});
    for (int round = 0; round < 4; round++) begin
      tap_block[0] = 1'b1;

      // two one-beat pixels fill the output register and its skid
      repeat (2) begin
        for (int lane = 0; lane < LANES; lane++)
          pixels[lane] = random_pixel(line, 0, 0);
        send_quad(pixels);
      end
      wait_sent();
      core_cycles(16);

      // 8 expander cycles, then 1
      for (int lane = 0; lane < LANES; lane++)
        pixels[lane] = random_pixel(line, 0, 0);
      pixels[0].aniso = 3'd4;
      send_quad(pixels);
      for (int lane = 0; lane < LANES; lane++)
        pixels[lane] = random_pixel(line, 0, 0);
      send_quad(pixels);
      wait_sent();
      core_cycles(20 + round);

      // the timed quad, offered at the edge that reopens the port
      for (int lane = 0; lane < LANES; lane++)
        pixels[lane] = random_pixel(line, 0, 0);
      send_quad(pixels);
      tap_block[0] = 1'b0;
      wait_sent();
      wait_quiet();
    end
    check_counters();
  endtask

  // As stall_backlog with the 16:1 pixel alone: its 8 expander cycles are
  // exactly the admission limit, so the timed quad is still taken at the edge
  // that reopens the port, and its lane 0 pixel meets the bound with no cycle
  // to spare.
  task automatic test_stall_limit();
    bit [LINE_ADDR_BITS-1:0] line;
    pixel_t pixels[LANES];
    line = fresh_line();
    warm('{line, line, line, line});
    for (int round = 0; round < 4; round++) begin
      tap_block[0] = 1'b1;

      repeat (2) begin
        for (int lane = 0; lane < LANES; lane++)
          pixels[lane] = random_pixel(line, 0, 0);
        send_quad(pixels);
      end
      wait_sent();
      core_cycles(16);

      for (int lane = 0; lane < LANES; lane++)
        pixels[lane] = random_pixel(line, 0, 0);
      pixels[0].aniso = 3'd4;
      send_quad(pixels);
      wait_sent();
      core_cycles(20 + round);

      for (int lane = 0; lane < LANES; lane++)
        pixels[lane] = random_pixel(line, 0, 0);
      send_quad(pixels);
      tap_block[0] = 1'b0;
      wait_sent();
      wait_quiet();
    end
    check_counters();
  endtask

  task automatic test_mixed();
    bit [LINE_ADDR_BITS-1:0] warm_lines[$];
    bit [31:0] data;
    for (int i = 0; i < 48; i++)
      warm_lines.push_back(fresh_line());
    warm(warm_lines);
    set_sensor(12'h2a0, 8'h11);
    write_sns_ctrl(32'h0000_2001);
    expect_reading(12'h2a0, 8'h11);

    for (int phase = 0; phase < 30; phase++) begin
      int quads;
      quads = random_range(100, 400);
      quad_gap_percent = chance(50) ? 0 : random_range(5, 60);
      for (int lane = 0; lane < LANES; lane++)
        tap_ready_percent[lane] = chance(50) ? 100 : random_range(30, 100);
      fill_req_ready_percent = chance(60) ? 100 : random_range(30, 90);
      fill_latency_min = random_range(0, 40);
      fill_latency_max = fill_latency_min + random_range(0, 200);
      send_mix(quads, warm_lines, random_range(0, 50), random_range(0, 7));

      // registers and invalidates while the traffic runs
      for (int i = 0; i < 6; i++) begin
        core_cycles(random_range(20, 200));
        case (random_range(0, 5))
          0: begin
            invalidate();
            wait_invalidated();
          end
          1: expect_register(ADDR_ID, '1, ID_VALUE, "ID under traffic");
          2: expect_register(ADDR_CTRL, CTRL_FIELDS, ctrl_value, "CTRL under traffic");
          3: expect_register(ADDR_STATUS, 32'h0f, 32'h09, "STATUS under traffic");
          4: begin
            set_sensor(12'(random32()), 8'(random32()));
            ahb_read(ADDR_SNS_TEMP, data);
            if (!data[31])
              fail("reading lost its valid bit under traffic");
          end
          default: begin
            fill_credit = 0;
            core_cycles(random_range(50, 400));
            fill_credit = -1;
          end
        endcase
      end
      wait_sent();
      for (int lane = 0; lane < LANES; lane++)
        tap_ready_percent[lane] = 100;
      wait_quiet();
      if (phase % 4 == 3) begin
        write_ctrl(chance(50) ? CTRL_RESET : {16'd0, 8'(random_range(-48, 48)), 1'b0, 3'(random_range(0, 7)), 3'd0,
                                               1'(random_range(0, 1))});
        check_counters();
      end
    end
    write_ctrl(CTRL_RESET);
    check_counters();
  endtask

  // watchdog
  initial begin
    #400us;
    fail("watchdog: the run did not finish in 400 us of simulated time");
    $fatal(1);
  end

  // run
  initial begin
    string test;
    int seed;

    if (!$value$plusargs("test=%s", test))
      test = "workload";
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = mix64(64'(seed) ^ 64'h2545_f491_4f6c_dd1d);
    map_salt = mix64(64'(seed) * 64'd31);
    set_sensor(12'h000, 8'h00);
    $display("ktex_tb: test %s seed %0d, clk_core period %0.3f ns", test, seed, core_period);

    start_up(test == "reset_min" ? RESET_MIN_NS : 60.0);
    case (test)
      "workload": test_workload();
      "misses": test_misses();
      "conflicts": test_conflicts();
      "aniso16": test_aniso16();
      "backpressure": test_backpressure();
      "invalidate": test_invalidate();
      "registers": test_registers();
      "resets": test_resets();
      "reset_min": test_reset_min();
      "scan": test_scan();
      "replay": test_replay();
      "mixed": test_mixed();
      "stall_backlog": test_stall_backlog();
      "stall_limit": test_stall_limit();
      default: fail($sformatf("unknown test %s", test));
    endcase

    wait_quiet();
    $display("ktex_tb: %0d cycles, %0d quads since the last core reset, %0d fills, %0d replays, %0d confirms, %0d all-hit quads, largest hit latency %0d",
             core_cycle, board.quads, board.cache.responses, board.replays, board.confirms, board.all_hit_quads,
             board.max_hit_latency);
    $display("ktex_tb: %0d beats checked, %0d lookups required to hit, %0d required to miss, %0d fill requests",
             board.beats_checked, board.hits_required, board.misses_required, requests_seen.size());
    $display("ktex_tb: quad_ready predicted from the MSHR count in %0d cycles, with %0d rises",
             board.admission.edges_checked, board.admission.ready_rises_checked);
    $display("ktex_tb: quad_ready held to the decode backlog in %0d cycles, %0d of them over the limit",
             board.decode.edges_checked, board.decode.edges_over);
    $display("FIGURE cycles %0d", core_cycle);

    // worst hit latency of every run that timed an all-hit quad
    if (board.bounded_quads > 0)
      $display("FIGURE hit_latency %0d", board.max_hit_latency);
    if (failures == 0)
      $display("BENCH PASS");
    else begin
      $display("BENCH FAIL with %0d failures", failures);
      $fatal(1);
    end
    $finish;
  end

endmodule
