// AHB-Lite slave and register file on clk_fab.
// Every transfer completes with zero wait states. Writes take effect at the
// end of the data phase, and reads are driven from the registers during it.
// We also run the fabric side of the crossings here. CTRL and invalidate go to
// the core and SNS_CTRL to the sensor domain whenever they are written or the
// far domain leaves reset, and a sensor reading is taken only if the sensor
// domain made it after the last enable or disable had reached it.
module ktex_top_regs (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,

  input  logic        hsel,
  input  logic [11:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        pm_trip,

  input  logic        core_running,
  input  logic        core_configured,
  input  logic [31:0] quads,
  input  logic [31:0] misses,
  input  logic [31:0] fills,
  input  logic [31:0] replays,
  input  logic [31:0] confirms,
  output logic        core_send,
  output logic [12:0] core_config,
  input  logic        core_start,
  input  logic        core_done,

  input  logic        sensor_running,
  output logic        sensor_send,
  output logic [8:0]  sensor_config,
  input  logic        sensor_start,
  input  logic [21:0] sensor_reading,
  input  logic        sensor_update
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_CTRL = 10'h001;
  localparam logic [9:0] ADDR_INVALIDATE = 10'h002;
  localparam logic [9:0] ADDR_STATUS = 10'h003;
  localparam logic [9:0] ADDR_SNS_CTRL = 10'h004;
  localparam logic [9:0] ADDR_SNS_TEMP = 10'h005;
  localparam logic [9:0] ADDR_SNS_DROOP = 10'h006;
  localparam logic [9:0] ADDR_TRIP_LEVEL = 10'h007;
  localparam logic [9:0] ADDR_QUADS = 10'h008;
  localparam logic [9:0] ADDR_MISSES = 10'h009;
  localparam logic [9:0] ADDR_FILLS = 10'h00A;
  localparam logic [9:0] ADDR_REPLAYS = 10'h00B;
  localparam logic [9:0] ADDR_CONFIRMS = 10'h00C;
  localparam logic [31:0] ID_VALUE = 32'h4B54_4558;

  logic accept;
  logic write_phase;
  logic read_phase;
  logic [9:0] phase_addr;
  logic write_now;
  logic ctrl_write;
  logic invalidate_write;
  logic sns_ctrl_write;
  logic trip_level_write;
  logic disable_write;

  logic clamp_en;
  logic [2:0] max_aniso;
  logic [7:0] lod_bias;
  logic sns_en;
  logic [5:0] sns_trim;
  logic [11:0] trip_level;

  logic core_running_before;
  logic sensor_running_before;
  logic core_pending;
  logic invalidate_pending;
  logic invalidate_in_flight;
  logic sensor_pending;
  logic restart_pending;
  logic sent_sequence;

  logic reading_accept;
  logic reading_valid;
  logic [11:0] reading_temp;
  logic [7:0] reading_droop;
  logic reading_valid_next;
  logic [11:0] reading_temp_next;
  logic [7:0] reading_droop_next;
  logic [11:0] trip_level_next;
  logic [31:0] read_value;
  logic [31:0] read_hold;

  // address phase
  assign accept = hsel & hready & htrans[1] & port_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_phase <= 1'b0;
      read_phase <= 1'b0;
      phase_addr <= 10'd0;
    end else if (hready) begin
      write_phase <= accept & hwrite;
      read_phase <= accept & ~hwrite;
      phase_addr <= haddr[11:2];
    end
  end

  // data phase writes
  assign write_now = write_phase & hready;
  assign ctrl_write = write_now & (phase_addr == ADDR_CTRL);
  assign invalidate_write = write_now & (phase_addr == ADDR_INVALIDATE) & hwdata[0];
  assign sns_ctrl_write = write_now & (phase_addr == ADDR_SNS_CTRL);
  assign trip_level_write = write_now & (phase_addr == ADDR_TRIP_LEVEL);
  assign disable_write = sns_ctrl_write & ~hwdata[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clamp_en <= 1'b1;
      max_aniso <= 3'd4;
      lod_bias <= 8'd0;
    end else if (ctrl_write) begin
      clamp_en <= hwdata[0];
      max_aniso <= hwdata[6:4];
      lod_bias <= hwdata[15:8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sns_en <= 1'b0;
      sns_trim <= 6'h20;
    end else if (sns_ctrl_write) begin
      sns_en <= hwdata[0];
      sns_trim <= hwdata[13:8];
    end
  end

  assign trip_level_next = trip_level_write ? hwdata[11:0] : trip_level;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trip_level <= 12'hFFF;
    end else begin
      trip_level <= trip_level_next;
    end
  end

  // CTRL and invalidate toward the core. Pending starts at 1 to send the
  // reset configuration. A write in the cycle a transfer starts keeps it
  // pending, because that transfer carries the value from before the write.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_running_before <= 1'b0;
      core_pending <= 1'b1;
      invalidate_pending <= 1'b0;
      invalidate_in_flight <= 1'b0;
    end else begin
      core_running_before <= core_running;
      core_pending <= (core_pending & ~core_start) | ctrl_write | invalidate_write | (core_running & ~core_running_before);
      invalidate_pending <= (invalidate_pending & ~core_start) | invalidate_write;
      if (core_start) begin
        invalidate_in_flight <= invalidate_pending;
      end else if (core_done) begin
        invalidate_in_flight <= 1'b0;
      end
    end
  end

  assign core_send = core_pending;
  assign core_config = {invalidate_pending, lod_bias, max_aniso, clamp_en};

  // SNS_CTRL toward the sensor domain. Each transfer carries a new sequence
  // bit, which the sensor domain returns with its readings. A disable also
  // marks the next transfer as a restart, after which the sensor domain
  // holds no valid reading until its next strobe.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sensor_running_before <= 1'b0;
      sensor_pending <= 1'b1;
      restart_pending <= 1'b1;
      sent_sequence <= 1'b0;
    end else begin
      sensor_running_before <= sensor_running;
      sensor_pending <= (sensor_pending & ~sensor_start) | sns_ctrl_write | (sensor_running & ~sensor_running_before);
      restart_pending <= (restart_pending & ~sensor_start) | disable_write;
      if (sensor_start) begin
        sent_sequence <= ~sent_sequence;
      end
    end
  end

  assign sensor_send = sensor_pending;
  assign sensor_config = {~sent_sequence, restart_pending, sns_en, sns_trim};

  // readings from the sensor domain
  assign reading_accept = sensor_update & (sensor_reading[21] == sent_sequence) & ~restart_pending;

  always_comb begin
    reading_valid_next = reading_valid;
    reading_temp_next = reading_temp;
    reading_droop_next = reading_droop;
    if (!sensor_running || disable_write) begin
      reading_valid_next = 1'b0;
    end else if (reading_accept) begin
      reading_valid_next = sensor_reading[20];
      if (sensor_reading[20]) begin
        reading_temp_next = sensor_reading[19:8];
        reading_droop_next = sensor_reading[7:0];
      end
    end
  end

  // pm_trip is computed from the next reading and level, to change in the
  // same edge as the registers that STATUS and SNS_TEMP show
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_valid <= 1'b0;
      reading_temp <= 12'd0;
      reading_droop <= 8'd0;
      pm_trip <= 1'b0;
    end else begin
      reading_valid <= reading_valid_next;
      reading_temp <= reading_temp_next;
      reading_droop <= reading_droop_next;
      pm_trip <= reading_valid_next & (reading_temp_next >= trip_level_next);
    end
  end

  // read data
  always_comb begin
    read_value = 32'd0;
    case (phase_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CTRL: read_value = {16'd0, lod_bias, 1'b0, max_aniso, 3'd0, clamp_en};
      ADDR_INVALIDATE: read_value = {31'd0, invalidate_pending | invalidate_in_flight};
      ADDR_STATUS: read_value = {27'd0, pm_trip, reading_valid, ~sensor_running, ~core_running, core_configured};
      ADDR_SNS_CTRL: read_value = {18'd0, sns_trim, 7'd0, sns_en};
      ADDR_SNS_TEMP: read_value = {reading_valid, 19'd0, reading_temp};
      ADDR_SNS_DROOP: read_value = {reading_valid, 23'd0, reading_droop};
      ADDR_TRIP_LEVEL: read_value = {20'd0, trip_level};
      ADDR_QUADS: read_value = quads;
      ADDR_MISSES: read_value = misses;
      ADDR_FILLS: read_value = fills;
      ADDR_REPLAYS: read_value = replays;
      ADDR_CONFIRMS: read_value = confirms;
      default: read_value = 32'd0;
    endcase
  end

  // hrdata keeps the last word read after its data phase, so that a master
  // sampling just after the closing edge still sees the word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_hold <= 32'd0;
    end else if (read_phase && hready) begin
      read_hold <= read_value;
    end
  end

  assign hrdata = read_phase ? read_value : read_hold;
  assign hreadyout = port_open;
  assign hresp = 1'b0;

endmodule
