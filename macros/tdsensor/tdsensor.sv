// Behavioural model of the thermal and droop sensor
module tdsensor (
  input  logic        clk,
  input  logic        en,
  input  logic [5:0]  trim,
  output logic [11:0] temp,
  output logic [7:0]  droop,
  output logic        strobe
);

  import ktex_sensor_stim::*;

  logic [2:0] edge_count;
  logic [11:0] temp_value;
  logic [7:0] droop_value;
  logic strobe_value;

  initial begin
    edge_count = 3'd0;
    temp_value = 12'd0;
    droop_value = 8'd0;
    strobe_value = 1'b0;
  end

  // While enabled, every eighth rising edge strobes the codes of the
  // stimulus package. The model ignores trim.
  always @(posedge clk) begin
    if (en !== 1'b1) begin
      edge_count <= 3'd0;
      strobe_value <= #400ps 1'b0;
    end else begin
      edge_count <= edge_count + 3'd1;
      strobe_value <= #400ps (edge_count == 3'd7);
      if (edge_count == 3'd7) begin
        temp_value <= #400ps temp_code;
        droop_value <= #400ps droop_code;
      end
    end
  end

  assign temp = temp_value;
  assign droop = droop_value;
  assign strobe = strobe_value;

endmodule
