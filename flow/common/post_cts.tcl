# Repair after the tree
#
# Port budgets count from the mean clock arrival, so the constraints are read
# again now that the tree stands. The scan enable is left free here, unlike in
# functional sign-off, so that hold on the shift paths into the scan inputs
# is repaired with the rest. Its own paths are held for hold only, because
# it settles over many cycles before a shift or capture, and timing it at
# the functional clock made the repair swap 2,000 cells to a faster Vt.

set ::clock_tree_built 1
read_sdc $::env(KTEX_SDC)
unset_case_analysis [get_ports scan_en]
set_input_delay {*}[at_mean_arrival clk_core] 0 [get_ports scan_en]
set_false_path -setup -from [get_ports scan_en]

estimate_parasitics -placement
repair_timing_helper

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
