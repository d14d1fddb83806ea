# Timing of the ECO's cells on the extracted layout: clock arrival at the new
# register and at the registers it talks to, and the worst paths through
# each rewired cell

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set report [open $::env(KTEX_ECO_TIMING) w]

# cells and register of the ECO, from its change log
set cells {}
set channel [open $::env(KTEX_ECO_LOG)]
gets $channel
while {[gets $channel line] >= 0} {
  set instance [lindex [split $line \t] 0]
  if {[string match spare_* $instance] && $instance ni $cells} { lappend cells $instance }
}
close $channel
set flop ""
foreach instance $cells {
  if {[get_property [get_cells $instance] is_sequential]} { set flop $instance }
}
if {$flop eq ""} { error "ECO report: the change log names no register" }

# Clock arrival, the latest at SS and the earliest at FF
puts $report "clock arrival (ps)\tSS latest\tFF earliest\tSS skew to $flop\tFF skew to $flop"
set own_max [get_property [get_pins $flop/CLK] arrival_max_rise]
set own_min [get_property [get_pins $flop/CLK] arrival_min_rise]
set neighbours [list $flop {u_regs.pm_trip$_SDFF_PP0_} {u_regs.read_hold[5]$_SDFFE_PP0P_} \
  {u_regs.write_phase$_SDFFE_PP0P_} {u_regs.phase_addr[0]$_SDFFE_PP0P_} {u_regs.phase_addr[1]$_SDFFE_PP0P_}]
foreach instance $neighbours {
  set pin [get_pins $instance/CLK]
  set latest [get_property $pin arrival_max_rise]
  set earliest [get_property $pin arrival_min_rise]
  puts $report [format "%s\t%.1f\t%.1f\t%+.1f\t%+.1f" $instance $latest $earliest \
    [expr {$latest - $own_max}] [expr {$earliest - $own_min}]]
}

proc worst_slack {direction corner args} {
  set path [lindex [find_timing_paths {*}$args -path_delay $direction -corner $corner] 0]
  format %.1f [expr {[$path slack] * 1e12}]
}

# Worst setup at SS and hold at FF through each rewired cell's output
puts $report "\nworst slack through (ps)\tsetup SS\thold FF"
foreach instance $cells {
  set output [expr {$instance eq $flop ? "QN" : "Y"}]
  set pin [get_pins $instance/$output]
  puts $report "$instance/$output\t[worst_slack max slow -through $pin]\t[worst_slack min fast -through $pin]"
}
foreach {label pin} [list "$flop/D" [get_pins $flop/D] "hrdata\[5\]" [get_ports {hrdata[5]}] \
    "u_regs.read_hold\[5\]/D" [get_pins {u_regs.read_hold[5]$_SDFFE_PP0P_/D}]] {
  puts $report "to $label\t[worst_slack max slow -to $pin]\t[worst_slack min fast -to $pin]"
}
close $report
puts [exec cat $::env(KTEX_ECO_TIMING)]
