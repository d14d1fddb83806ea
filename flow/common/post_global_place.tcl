# After global placement: scan chains, then port buffers
source flow/common/scan_stitch.tcl
source flow/common/port_buffers.tcl
