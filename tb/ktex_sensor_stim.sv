// Readings returned by the sensor model, set by the testbench
package ktex_sensor_stim;

  logic [11:0] temp_code = 12'h400;
  logic [7:0] droop_code = 8'h10;

endpackage
