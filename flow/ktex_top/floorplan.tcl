# Top floorplan after the outline: scan flops for the top's own registers
source flow/common/scan_swap.tcl
