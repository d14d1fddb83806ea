# After the grid: signal pins clear of the grid's vias, the grid again, then
# the supply pins
#
# The grid generator leaves out the rail vias that an M5 pin would touch, so
# the rail along the south edge lost most of its vias and dropped 2.3%. Once
# the pins have moved off the straps, the grid is built anew.
source flow/ktex_top/pin_clearance.tcl
pdngen -ripup
pdngen -reset
source $::env(PDN_TCL)
pdngen
source flow/ktex_top/supply_pins.tcl

# spare cells
source flow/common/spares.tcl
