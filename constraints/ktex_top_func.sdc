# Kariba-TEX top level, functional mode (ps, fF)

# clocks
create_clock -name clk_core -period 888 [get_ports clk_core]
create_clock -name clk_fab -period 2000 [get_ports clk_fab]
create_clock -name clk_sns -period 10000 [get_ports clk_sns]

set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]
set_clock_uncertainty -setup 60 [get_clocks clk_fab]
set_clock_uncertainty -hold 10 [get_clocks clk_fab]
set_clock_uncertainty -setup 300 [get_clocks clk_sns]
set_clock_uncertainty -hold 10 [get_clocks clk_sns]

# mode
# Scan is off in functional operation, so scan_en is held at 0.
set_case_analysis 0 [get_ports scan_en]
# scan_mode is held at 0 too, which keeps the reset synchronizers in use.
set_case_analysis 0 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The sensor's three views all assume its own 0.7 V supply, so they count
# as typical-only and take the 10% derate. The partitions have true corners.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */tdsensor]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */tdsensor]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports *]

# port budgets, counted from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fab_edge [at_mean_arrival clk_fab]
set sns_edge [at_mean_arrival clk_sns]

# quad link
set_input_delay {*}$core_edge -max 355 [get_ports {quad_valid quad_data[*]}]
set_input_delay {*}$core_edge -min 0 [get_ports {quad_valid quad_data[*]}]
set_output_delay {*}$core_edge -max 355 [get_ports quad_ready]
set_output_delay {*}$core_edge -min 0 [get_ports quad_ready]

# tap ports
set_input_delay {*}$core_edge -max 490 [get_ports {tap*_ready}]
set_input_delay {*}$core_edge -min 0 [get_ports {tap*_ready}]
set_output_delay {*}$core_edge -max 490 [get_ports {tap*_valid tap*_data[*]}]
set_output_delay {*}$core_edge -min 0 [get_ports {tap*_valid tap*_data[*]}]

# fill
set fill_inputs [get_ports {fill_req_ready fill_rsp_valid fill_rsp_data[*]}]
set fill_outputs [get_ports {fill_req_valid fill_req_data[*] fill_rsp_ready}]
set_input_delay {*}$core_edge -max 445 $fill_inputs
set_input_delay {*}$core_edge -min 0 $fill_inputs
set_output_delay {*}$core_edge -max 445 $fill_outputs
set_output_delay {*}$core_edge -min 0 $fill_outputs

# AHB-Lite and trip flag
set ahb_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set ahb_outputs [get_ports {hreadyout hresp hrdata[*] pm_trip}]
set_input_delay {*}$fab_edge -max 900 $ahb_inputs
set_input_delay {*}$fab_edge -min 0 $ahb_inputs
set_output_delay {*}$fab_edge -max 900 $ahb_outputs
set_output_delay {*}$fab_edge -min 0 $ahb_outputs

# scan chains: 0 to 21 on clk_core, 22 on clk_fab, 23 on clk_sns
# The scan ports have no functional budget. Each is timed against its chain's
# clock with a quarter of the period outside, so that their paths stay timed.
for {set chain 0} {$chain < 22} {incr chain} {
    set_input_delay {*}$core_edge -max 222 [get_ports scan_in[$chain]]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$core_edge -max 222 [get_ports scan_out[$chain]]
    set_output_delay {*}$core_edge -min 0 [get_ports scan_out[$chain]]
}
set_input_delay {*}$fab_edge -max 500 [get_ports scan_in[22]]
set_input_delay {*}$fab_edge -min 0 [get_ports scan_in[22]]
set_output_delay {*}$fab_edge -max 500 [get_ports scan_out[22]]
set_output_delay {*}$fab_edge -min 0 [get_ports scan_out[22]]
set_input_delay {*}$sns_edge -max 2500 [get_ports scan_in[23]]
set_input_delay {*}$sns_edge -min 0 [get_ports scan_in[23]]
set_output_delay {*}$sns_edge -max 2500 [get_ports scan_out[23]]
set_output_delay {*}$sns_edge -min 0 [get_ports scan_out[23]]

# sensor
# The sensor's clock-to-output (400 ps) and its trim and enable setup and hold
# (200 and 100 ps) come from its Liberty. Trim and enable leave falling-edge
# registers, so each side of the check has half a sensor cycle.

# resets
# Each reset input is asynchronous and only feeds the first stage of its
# two-stage synchronizer. One period of the receiving clock bounds that wire.
set_max_delay -ignore_clock_latency 888 -from [get_ports rst_core_n]
# The synchronizer takes the reset at any time, so it has no hold check.
set_false_path -hold -from [get_ports rst_core_n]
# Fabric reset into its synchronizer, bounded by one fabric period.
set_max_delay -ignore_clock_latency 2000 -from [get_ports rst_fab_n]
# The synchronizer takes the reset at any time, so it has no hold check.
set_false_path -hold -from [get_ports rst_fab_n]
# Sensor reset into its synchronizer, bounded by one sensor period.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_sns_n]
# The synchronizer takes the reset at any time, so it has no hold check.
set_false_path -hold -from [get_ports rst_sns_n]

# clock crossings
# Fabric to core (configuration, invalidate) and back (counters, status) go
# through handshake synchronizers. The data is held for the whole handshake
# and its request takes at least two receiving edges to be seen, so a bound
# of one core period lets every data bit settle before that.
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Held handshake data and synchronizer inputs have no hold check.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Core to fabric, the same handshake, bounded by one core period.
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Held handshake data and synchronizer inputs have no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Sensor to fabric (readings) and fabric to sensor (trim, enable) use the same
# handshake, bounded by one fabric period.
set_max_delay -ignore_clock_latency 2000 -from [get_clocks clk_sns] -to [get_clocks clk_fab]
# Held handshake data and synchronizer inputs have no hold check.
set_false_path -hold -from [get_clocks clk_sns] -to [get_clocks clk_fab]
# Fabric to sensor, bounded by one fabric period.
set_max_delay -ignore_clock_latency 2000 -from [get_clocks clk_fab] -to [get_clocks clk_sns]
# Held handshake data and synchronizer inputs have no hold check.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_sns]
