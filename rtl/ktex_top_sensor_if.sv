// Sensor interface on clk_sns.
// Enable and trim come from the configuration that the fabric side sends and
// are launched on the falling edge, half a cycle ahead of the sensor's edge.
// A strobed reading is captured on the next rising edge, and its valid bit is
// cleared while the sensor is disabled and by a restart from the fabric side.
module ktex_top_sensor_if (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_open,
  input  logic [8:0]  config_word,
  input  logic        config_update,
  output logic        sensor_en,
  output logic [5:0]  sensor_trim,
  input  logic [11:0] sensor_temp,
  input  logic [7:0]  sensor_droop,
  input  logic        sensor_strobe,
  output logic [21:0] reading
);

  logic config_sequence;
  logic config_restart;
  logic config_en;
  logic [5:0] config_trim;
  logic capture;
  logic reading_sequence;
  logic reading_valid;
  logic [11:0] reading_temp;
  logic [7:0] reading_droop;

  assign config_sequence = config_word[8];
  assign config_restart = config_word[7];
  assign config_en = config_word[6];
  assign config_trim = config_word[5:0];

  // launch on the falling edge
  always_ff @(negedge clk) begin
    sensor_en <= config_en;
    sensor_trim <= config_trim;
  end

  assign capture = sensor_strobe & config_en & port_open;

  // The sequence bit is taken in the same edge as the valid bit is cleared,
  // so that no copy to the fabric pairs the new sequence with the old valid.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_sequence <= 1'b0;
      reading_valid <= 1'b0;
    end else begin
      if (config_update) begin
        reading_sequence <= config_sequence;
      end
      if ((config_update && config_restart) || !config_en) begin
        reading_valid <= 1'b0;
      end else if (capture) begin
        reading_valid <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reading_temp <= 12'd0;
      reading_droop <= 8'd0;
    end else if (capture) begin
      reading_temp <= sensor_temp;
      reading_droop <= sensor_droop;
    end
  end

  assign reading = {reading_sequence, reading_valid, reading_temp, reading_droop};

endmodule
