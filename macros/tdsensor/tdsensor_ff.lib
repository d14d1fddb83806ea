library (tdsensor_ff) {
  comment : "Thermal and droop sensor, timing as given by its designers at every corner";
  delay_model : table_lookup;
  capacitive_load_unit (1,ff);
  current_unit : "1mA";
  leakage_power_unit : "1pW";
  pulling_resistance_unit : "1kohm";
  time_unit : "1ps";
  voltage_unit : "1V";
  voltage_map (VDD_SNS, 0.7);
  voltage_map (VSS, 0);
  default_cell_leakage_power : 0;
  default_fanout_load : 1;
  default_max_transition : 320;
  default_output_pin_cap : 0;
  input_threshold_pct_fall : 50;
  input_threshold_pct_rise : 50;
  nom_process : 1;
  nom_temperature : 0;
  nom_voltage : 0.7;
  output_threshold_pct_fall : 50;
  output_threshold_pct_rise : 50;
  slew_derate_from_library : 1;
  slew_lower_threshold_pct_fall : 10;
  slew_lower_threshold_pct_rise : 10;
  slew_upper_threshold_pct_fall : 90;
  slew_upper_threshold_pct_rise : 90;
  operating_conditions (PVT_0P7V_0C) {
    process : 1;
    temperature : 0;
    voltage : 0.7;
  }
  default_operating_conditions : PVT_0P7V_0C;
  lu_table_template (tdsensor_constraint_template) {
    variable_1 : constrained_pin_transition;
    variable_2 : related_pin_transition;
    index_1 ("5, 20, 80, 320");
    index_2 ("5, 20, 80, 320");
  }
  lu_table_template (tdsensor_delay_template) {
    variable_1 : input_net_transition;
    variable_2 : total_output_net_capacitance;
    index_1 ("5, 20, 80, 320");
    index_2 ("0.72, 2.88, 11.52, 46.08");
  }
  type (tdsensor_trim) {
    base_type : array;
    data_type : bit;
    bit_width : 6;
    bit_from : 5;
    bit_to : 0;
    downto : true;
  }
  type (tdsensor_temp) {
    base_type : array;
    data_type : bit;
    bit_width : 12;
    bit_from : 11;
    bit_to : 0;
    downto : true;
  }
  type (tdsensor_droop) {
    base_type : array;
    data_type : bit;
    bit_width : 8;
    bit_from : 7;
    bit_to : 0;
    downto : true;
  }
  cell (tdsensor) {
    area : 140;
    is_macro_cell : true;
    dont_touch : true;
    dont_use : true;
    interface_timing : true;
    cell_leakage_power : 1050000000;
    pg_pin (VDD_SNS) {
      voltage_name : VDD_SNS;
      pg_type : primary_power;
    }
    pg_pin (VSS) {
      voltage_name : VSS;
      pg_type : primary_ground;
    }
    leakage_power () {
      related_pg_pin : VDD_SNS;
      value : 1050000000;
    }
    pin (clk) {
      direction : input;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      capacitance : 1;
      clock : true;
    }
    pin (en) {
      direction : input;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      capacitance : 1;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (tdsensor_constraint_template) {
          values ( \
          "200, 200, 200, 200" \
          "200, 200, 200, 200" \
          "200, 200, 200, 200" \
          "200, 200, 200, 200" \
          );
        }
        fall_constraint (tdsensor_constraint_template) {
          values ( \
          "200, 200, 200, 200" \
          "200, 200, 200, 200" \
          "200, 200, 200, 200" \
          "200, 200, 200, 200" \
          );
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (tdsensor_constraint_template) {
          values ( \
          "100, 100, 100, 100" \
          "100, 100, 100, 100" \
          "100, 100, 100, 100" \
          "100, 100, 100, 100" \
          );
        }
        fall_constraint (tdsensor_constraint_template) {
          values ( \
          "100, 100, 100, 100" \
          "100, 100, 100, 100" \
          "100, 100, 100, 100" \
          "100, 100, 100, 100" \
          );
        }
      }
    }
    bus (trim) {
      bus_type : tdsensor_trim;
      direction : input;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      capacitance : 1;
      timing () {
        related_pin : "clk";
        timing_type : setup_rising;
        rise_constraint (tdsensor_constraint_template) {
          values ( \
          "200, 200, 200, 200" \
          "200, 200, 200, 200" \
          "200, 200, 200, 200" \
          "200, 200, 200, 200" \
          );
        }
        fall_constraint (tdsensor_constraint_template) {
          values ( \
          "200, 200, 200, 200" \
          "200, 200, 200, 200" \
          "200, 200, 200, 200" \
          "200, 200, 200, 200" \
          );
        }
      }
      timing () {
        related_pin : "clk";
        timing_type : hold_rising;
        rise_constraint (tdsensor_constraint_template) {
          values ( \
          "100, 100, 100, 100" \
          "100, 100, 100, 100" \
          "100, 100, 100, 100" \
          "100, 100, 100, 100" \
          );
        }
        fall_constraint (tdsensor_constraint_template) {
          values ( \
          "100, 100, 100, 100" \
          "100, 100, 100, 100" \
          "100, 100, 100, 100" \
          "100, 100, 100, 100" \
          );
        }
      }
    }
    bus (temp) {
      bus_type : tdsensor_temp;
      direction : output;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      max_capacitance : 46.08;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (tdsensor_delay_template) {
          values ( \
          "400, 400, 400, 400" \
          "400, 400, 400, 400" \
          "400, 400, 400, 400" \
          "400, 400, 400, 400" \
          );
        }
        cell_fall (tdsensor_delay_template) {
          values ( \
          "400, 400, 400, 400" \
          "400, 400, 400, 400" \
          "400, 400, 400, 400" \
          "400, 400, 400, 400" \
          );
        }
        rise_transition (tdsensor_delay_template) {
          values ( \
          "8, 14, 36, 128" \
          "8, 14, 36, 128" \
          "8, 14, 36, 128" \
          "8, 14, 36, 128" \
          );
        }
        fall_transition (tdsensor_delay_template) {
          values ( \
          "8, 14, 36, 128" \
          "8, 14, 36, 128" \
          "8, 14, 36, 128" \
          "8, 14, 36, 128" \
          );
        }
      }
    }
    bus (droop) {
      bus_type : tdsensor_droop;
      direction : output;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      max_capacitance : 46.08;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (tdsensor_delay_template) {
          values ( \
          "400, 400, 400, 400" \
          "400, 400, 400, 400" \
          "400, 400, 400, 400" \
          "400, 400, 400, 400" \
          );
        }
        cell_fall (tdsensor_delay_template) {
          values ( \
          "400, 400, 400, 400" \
          "400, 400, 400, 400" \
          "400, 400, 400, 400" \
          "400, 400, 400, 400" \
          );
        }
        rise_transition (tdsensor_delay_template) {
          values ( \
          "8, 14, 36, 128" \
          "8, 14, 36, 128" \
          "8, 14, 36, 128" \
          "8, 14, 36, 128" \
          );
        }
        fall_transition (tdsensor_delay_template) {
          values ( \
          "8, 14, 36, 128" \
          "8, 14, 36, 128" \
          "8, 14, 36, 128" \
          "8, 14, 36, 128" \
          );
        }
      }
    }
    pin (strobe) {
      direction : output;
      related_power_pin : VDD_SNS;
      related_ground_pin : VSS;
      max_capacitance : 46.08;
      timing () {
        related_pin : "clk";
        timing_type : rising_edge;
        timing_sense : non_unate;
        cell_rise (tdsensor_delay_template) {
          values ( \
          "400, 400, 400, 400" \
          "400, 400, 400, 400" \
          "400, 400, 400, 400" \
          "400, 400, 400, 400" \
          );
        }
        cell_fall (tdsensor_delay_template) {
          values ( \
          "400, 400, 400, 400" \
          "400, 400, 400, 400" \
          "400, 400, 400, 400" \
          "400, 400, 400, 400" \
          );
        }
        rise_transition (tdsensor_delay_template) {
          values ( \
          "8, 14, 36, 128" \
          "8, 14, 36, 128" \
          "8, 14, 36, 128" \
          "8, 14, 36, 128" \
          );
        }
        fall_transition (tdsensor_delay_template) {
          values ( \
          "8, 14, 36, 128" \
          "8, 14, 36, 128" \
          "8, 14, 36, 128" \
          "8, 14, 36, 128" \
          );
        }
      }
    }
  }
}
