# Constraints of one mode (KTEX_MODE) written out flat for the hand-off
#
# The project's SDC sources the sign-off helper for its port budgets. The
# file written here holds the budgets as resolved on the routed layout, so
# that it reads without the helper.

set level $::env(DESIGN_NAME)

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(KTEX_SPEF)

set ::clock_tree_built 1
read_sdc constraints/${level}_$::env(KTEX_MODE).sdc
set_propagated_clock [all_clocks]

write_sdc -digits 4 $::env(KTEX_SDC)
