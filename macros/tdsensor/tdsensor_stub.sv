// Sensor ports only, so that synthesis keeps the sensor as a black box
module tdsensor (
  input  logic        clk,
  input  logic        en,
  input  logic [5:0]  trim,
  output logic [11:0] temp,
  output logic [7:0]  droop,
  output logic        strobe
);
endmodule
