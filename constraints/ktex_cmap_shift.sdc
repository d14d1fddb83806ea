# Decoder and cache partition, scan shift mode

# clk_core shifts at 100 MHz
set period 10000
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 300 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Shift mode holds both scan controls at 1.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

source constraints/ktex_cmap_common.tcl

# Ports get half of the shift cycle outside. Only scan_in and scan_out carry
# data in this mode, and the others are bounded alike so that no path is left
# untimed.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set half [expr {0.50 * $period}]
set inputs [get_ports {rst_core_n quad_valid quad_data[*] lane*_pix_ready lane*_rel_* fill_req_ready fill_rsp_valid fill_rsp_data[*] cfg_* scan_in*}]
set outputs [all_outputs]
set_input_delay {*}$core -max $half $inputs
set_input_delay {*}$core -min 0 $inputs
set_output_delay {*}$core -max $half $outputs
set_output_delay {*}$core -min 0 $outputs
