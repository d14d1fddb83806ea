# Decoder and cache partition, functional mode

# clk_core
set period 888
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Scan is off in functional operation, so both scan controls are held at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/ktex_cmap_common.tcl

# Port budgets count from the mean clock arrival at the cmap's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Quad link. The top allows 355 ps outside the die and puts only its port
# buffers between the die edge and the cmap's south edge. At the slow corner
# an input takes about 70 ps to the cmap's pin: the outside driver into the
# die port's 10 fF (38 ps) and the top's port buffer with that slow edge
# (35 ps), less the few ps of the driving cell that this SDC sets at the
# pin. An output takes about 50 ps in its port buffer into the 10 fF. At the
# fast corner the same input path takes at least 25 ps, of which 10 ps are
# counted here as the least input delay. The other 15 ps cover the flat
# design's longer tree, whose on-chip variation and later mean move the
# cmap's registers against the reference.
set_input_delay {*}$core -max [expr {355 + 70}] [get_ports {quad_valid quad_data[*]}]
set_input_delay {*}$core -min 10 [get_ports {quad_valid quad_data[*]}]
set_output_delay {*}$core -max [expr {355 + 50}] [get_ports quad_ready]
set_output_delay {*}$core -min 0 [get_ports quad_ready]

# Channels to the lanes. Both partitions register pix_data and pix_valid,
# and the cycle is split 45% cmap output, 20% channel and 35% lane input.
# pix_ready leaves two lane registers through one gate and feeds the 88-bit
# output register load here, so it is split 33% lane, 17% channel and 50%
# cmap. The releases are registers at both ends and take 40%, 20% and 40%.
# Each delay below is the share outside the cmap.
set lane_outputs [get_ports {lane*_pix_valid lane*_pix_data[*]}]
set_output_delay {*}$core -max [expr {0.55 * $period}] $lane_outputs
set_output_delay {*}$core -min 0 $lane_outputs
set_input_delay {*}$core -max [expr {0.50 * $period}] [get_ports lane*_pix_ready]
set_input_delay {*}$core -min 0 [get_ports lane*_pix_ready]
set_input_delay {*}$core -max [expr {0.60 * $period}] [get_ports lane*_rel_*]
set_input_delay {*}$core -min 0 [get_ports lane*_rel_*]

# Fill. The top takes the fill ports' 445 ps budget into registers in its
# west region, beside the cmap's west edge, and the cycle between those
# registers and the cmap is split in half.
set fill_inputs [get_ports {fill_req_ready fill_rsp_valid fill_rsp_data[*]}]
set fill_outputs [get_ports {fill_req_valid fill_req_data[*] fill_rsp_ready}]
set_input_delay {*}$core -max [expr {0.50 * $period}] $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max [expr {0.50 * $period}] $fill_outputs
set_output_delay {*}$core -min 0 $fill_outputs

# Reset. The top registers the synchronized reset beside the cmap, and the
# cmap keeps 60% of the cycle for its own reset buffer tree.
set_input_delay {*}$core -max [expr {0.40 * $period}] [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]

# Configuration and events. These come from and go to the top's registers in
# its west region, so the cmap and the top's wiring each get half the cycle.
set_input_delay {*}$core -max [expr {0.50 * $period}] [get_ports cfg_*]
set_input_delay {*}$core -min 0 [get_ports cfg_*]
set_output_delay {*}$core -max [expr {0.50 * $period}] [get_ports evt_*]
set_output_delay {*}$core -min 0 [get_ports evt_*]

# Scan data
set_input_delay {*}$core -max [expr {0.50 * $period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.50 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
