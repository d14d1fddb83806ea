# Worst setup and hold slack of each port group of the placed top, and of the
# paths that stay inside the top

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_6_place_repair.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

proc worst {kind args} {
    set paths [find_timing_paths -path_delay $kind -sort_by_slack -group_path_count 1 -endpoint_path_count 1 {*}$args]
    if {![llength $paths]} {
        return "-"
    }
    format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]
}

set groups {
    quad_in {-from {quad_valid quad_data[*]}}
    quad_out {-to quad_ready}
    tap_in {-from {tap*_ready}}
    tap_out {-to {tap*_valid tap*_data[*]}}
    fill_in {-from {fill_req_ready fill_rsp_valid fill_rsp_data[*]}}
    fill_out {-to {fill_req_valid fill_req_data[*] fill_rsp_ready}}
    ahb_in {-from {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}}
    ahb_out {-to {hreadyout hresp hrdata[*] pm_trip}}
}
set out [open $::env(KTEX_REPORT) w]
puts $out [format "%-10s %10s %10s" group setup_ps hold_ps]
foreach {name selection} $groups {
    lassign $selection direction ports
    set found [get_ports $ports]
    puts $out [format "%-10s %10s %10s" $name [worst max $direction $found] [worst min $direction $found]]
}
foreach clock {clk_core clk_fab clk_sns} {
    set registers [all_registers -clock $clock]
    puts $out [format "%-10s %10s %10s" "$clock regs" \
        [worst max -from $registers -to [all_registers]] [worst min -from $registers -to [all_registers]]]
}
close $out
puts [exec cat $::env(KTEX_REPORT)]
