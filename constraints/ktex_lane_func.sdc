# Lane partition, functional mode

# clk_core
set period 888
create_clock -name clk_core -period $period [get_ports clk_core]
set_clock_uncertainty -setup 27 [get_clocks clk_core]
set_clock_uncertainty -hold 10 [get_clocks clk_core]

# Scan is off in functional operation, so both scan controls are held at 0.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

source constraints/ktex_lane_common.tcl

# Port budgets count from the mean clock arrival at the lane's registers.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# Channel from the cmap. Both partitions register pix_data and pix_valid,
# and the cycle is split 45% cmap output, 20% channel and 35% lane input,
# because the cmap's output registers sit far from some of their pins while
# the lane's input register sits at its pins. pix_ready leaves two lane
# registers through one gate and feeds the cmap's 88-bit output register
# load, so it is split 33% lane, 17% channel and 50% cmap. The releases are
# registers at both ends and take 40%, 20% and 40%. Each delay below is the
# share outside the lane.
set_input_delay {*}$core -max [expr {0.65 * $period}] [get_ports {pix_valid pix_data[*]}]
set_input_delay {*}$core -min 0 [get_ports {pix_valid pix_data[*]}]
set_output_delay {*}$core -max [expr {0.67 * $period}] [get_ports pix_ready]
set_output_delay {*}$core -min 0 [get_ports pix_ready]
set_output_delay {*}$core -max [expr {0.60 * $period}] [get_ports rel_*]
set_output_delay {*}$core -min 0 [get_ports rel_*]

# Tap port. The top allows 490 ps outside the die. At the slow corner an
# output takes about 50 ps in the top's port buffer into the 10 fF at the
# die port. tap_ready takes about 90 ps to the lane's pin: the outside
# driver into the die port's 10 fF (38 ps), the top's port buffer with that
# slow edge (33 ps) and the port-open gate (22 ps), less the few ps of the
# driving cell that this SDC sets at the pin.
set_input_delay {*}$core -max [expr {490 + 90}] [get_ports tap_ready]
set_input_delay {*}$core -min 0 [get_ports tap_ready]
set_output_delay {*}$core -max [expr {490 + 50}] [get_ports {tap_valid tap_data[*]}]
set_output_delay {*}$core -min 0 [get_ports {tap_valid tap_data[*]}]

# Reset. The top registers the synchronized reset beside the lane, and the lane
# keeps 60% of the cycle for its own reset buffer tree.
set_input_delay {*}$core -max [expr {0.40 * $period}] [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]

# Configuration and events. These come from and go to the top's registers in
# its west region, so the lane and the top's wiring each get half the cycle.
set_input_delay {*}$core -max [expr {0.50 * $period}] [get_ports cfg_*]
set_input_delay {*}$core -min 0 [get_ports cfg_*]
set_output_delay {*}$core -max [expr {0.50 * $period}] [get_ports evt_*]
set_output_delay {*}$core -min 0 [get_ports evt_*]

# Scan data
set_input_delay {*}$core -max [expr {0.50 * $period}] [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max [expr {0.50 * $period}] [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
