# Kariba-TEX top level, scan shift mode (ps, fF)

# clocks
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_fab -period 10000 [get_ports clk_fab]
create_clock -name clk_sns -period 10000 [get_ports clk_sns]

set_clock_uncertainty -setup 300 [get_clocks {clk_core clk_fab clk_sns}]
set_clock_uncertainty -hold 10 [get_clocks {clk_core clk_fab clk_sns}]

# mode
# scan_mode is held at 1, which bypasses the reset synchronizers. scan_en
# stays free, so that the moves between shift and capture are timed too.
set_case_analysis 1 [get_ports scan_mode]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The sensor's three views all assume its own 0.7 V supply, so they count
# as typical-only and take the 10% derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */tdsensor]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */tdsensor]

# drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [get_ports *]

# ports, counted from the mean clock arrival at the registers
# No port has a shift budget of its own. The tester gets a quarter of the
# shift period on every port, against the clock of the logic behind it. In
# scan mode the resets act on their domains directly, so they are timed as
# data too.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk_core]
set fab_edge [at_mean_arrival clk_fab]
set sns_edge [at_mean_arrival clk_sns]

set core_inputs [get_ports {quad_valid quad_data[*] tap*_ready fill_req_ready fill_rsp_valid fill_rsp_data[*] rst_core_n}]
set core_outputs [get_ports {quad_ready tap*_valid tap*_data[*] fill_req_valid fill_req_data[*] fill_rsp_ready}]
set fab_inputs [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready rst_fab_n}]
set fab_outputs [get_ports {hreadyout hresp hrdata[*] pm_trip}]

set_input_delay {*}$core_edge -max 2500 $core_inputs
set_input_delay {*}$core_edge -min 0 $core_inputs
set_output_delay {*}$core_edge -max 2500 $core_outputs
set_output_delay {*}$core_edge -min 0 $core_outputs
set_input_delay {*}$fab_edge -max 2500 $fab_inputs
set_input_delay {*}$fab_edge -min 0 $fab_inputs
set_output_delay {*}$fab_edge -max 2500 $fab_outputs
set_output_delay {*}$fab_edge -min 0 $fab_outputs
set_input_delay {*}$sns_edge -max 2500 [get_ports rst_sns_n]
set_input_delay {*}$sns_edge -min 0 [get_ports rst_sns_n]

# scan chains: 0 to 21 on clk_core, 22 on clk_fab, 23 on clk_sns
for {set chain 0} {$chain < 22} {incr chain} {
    set_input_delay {*}$core_edge -max 2500 [get_ports scan_in[$chain]]
    set_input_delay {*}$core_edge -min 0 [get_ports scan_in[$chain]]
    set_output_delay {*}$core_edge -max 2500 [get_ports scan_out[$chain]]
    set_output_delay {*}$core_edge -min 0 [get_ports scan_out[$chain]]
}
set_input_delay {*}$fab_edge -max 2500 [get_ports scan_in[22]]
set_input_delay {*}$fab_edge -min 0 [get_ports scan_in[22]]
set_output_delay {*}$fab_edge -max 2500 [get_ports scan_out[22]]
set_output_delay {*}$fab_edge -min 0 [get_ports scan_out[22]]
set_input_delay {*}$sns_edge -max 2500 [get_ports scan_in[23]]
set_input_delay {*}$sns_edge -min 0 [get_ports scan_in[23]]
set_output_delay {*}$sns_edge -max 2500 [get_ports scan_out[23]]
set_output_delay {*}$sns_edge -min 0 [get_ports scan_out[23]]

# scan_en reaches registers of all three clocks. It is timed against
# clk_core, whose tree is balanced to the partitions and so arrives about
# 300 ps after the other two. Taken against the fabric or sensor clock as
# well, an enable that changes just after their edge would have to be held
# 300 ps longer for every clk_core register. Its hold into the clk_fab
# registers falls under the crossing's hold exception below, and it reaches
# them that much after their own edge.
set_input_delay {*}$core_edge -max 2500 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]

# clock crossings
# The functional crossings stay in the netlist during shift. They go through
# handshake synchronizers whose data is held for the whole handshake, so one
# shift period bounds each of them. No chain crosses a clock domain.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Held handshake data and synchronizer inputs have no hold check.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_core]
# Core to fabric, the same handshake, bounded by one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Held handshake data and synchronizer inputs have no hold check.
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fab]
# Sensor to fabric, the same handshake, bounded by one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_sns] -to [get_clocks clk_fab]
# Held handshake data and synchronizer inputs have no hold check.
set_false_path -hold -from [get_clocks clk_sns] -to [get_clocks clk_fab]
# Fabric to sensor, the same handshake, bounded by one shift period.
set_max_delay -ignore_clock_latency 10000 -from [get_clocks clk_fab] -to [get_clocks clk_sns]
# Held handshake data and synchronizer inputs have no hold check.
set_false_path -hold -from [get_clocks clk_fab] -to [get_clocks clk_sns]
