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

# cells, register and clock leaves of the ECO, from its change log
set cells {}
set leaves {}
set channel [open $::env(KTEX_ECO_LOG)]
gets $channel
while {[gets $channel line] >= 0} {
  lassign [split $line \t] instance pin old new
  if {[string match spare_* $instance] && $instance ni $cells} { lappend cells $instance }
  if {$pin eq "CLK"} {
    set flop $instance
    set leaves [list $old $new]
  }
}
close $channel
if {![info exists flop]} { error "ECO report: the change log moves no clock pin" }

proc worst_slack {direction corner args} {
  set path [lindex [find_timing_paths {*}$args -path_delay $direction -corner $corner] 0]
  format %.1f [expr {[$path slack] * 1e12}]
}

# Arrival over the other sinks of both clock leaves, and the slack of the
# read data's bit 5, which the base layout has too
puts $report "leaf (ps)\tsinks\tSS latest\tFF earliest"
foreach leaf $leaves {
  set latest 0.0
  set earliest ""
  set sinks 0
  foreach pin [get_pins -of_objects [get_nets $leaf]] {
    if {[get_property $pin direction] ne "input" || [get_full_name [get_cells -of_objects $pin]] eq $flop} continue
    incr sinks
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
    set value [get_property $pin arrival_min_rise]
    if {$earliest eq "" || $value < $earliest} { set earliest $value }
  }
  puts $report [format "%s\t%d\t%.1f\t%.1f" $leaf $sinks $latest $earliest]
}
puts $report "\nworst slack to (ps)\tsetup SS\thold FF"
foreach {label pin} [list "hrdata\[5\]" [get_ports {hrdata[5]}] \
    "u_regs.read_hold\[5\]/D" [get_pins {u_regs.read_hold[5]$_SDFFE_PP0P_/D}]] {
  puts $report "$label\t[worst_slack max slow -to $pin]\t[worst_slack min fast -to $pin]"
}
if {[info exists ::env(KTEX_ECO_BASE)]} {
  close $report
  puts [exec cat $::env(KTEX_ECO_TIMING)]
  exit
}

# Clock arrival, the latest at SS and the earliest at FF
puts $report "\nclock arrival (ps)\tSS latest\tFF earliest\tSS skew to $flop\tFF skew to $flop"
set own_max [get_property [get_pins $flop/CLK] arrival_max_rise]
set own_min [get_property [get_pins $flop/CLK] arrival_min_rise]
set neighbours [list $flop {u_regs.pm_trip$_SDFF_PP0_} {u_regs.read_hold[5]$_SDFFE_PP0P_} \
  {u_regs.write_phase$_SDFFE_PP0P_} {u_regs.phase_addr[0]$_SDFFE_PP0P_} {u_regs.phase_addr[1]$_SDFFE_PP0P_} \
  {u_fab_reset.running$_DFF_P_}]
foreach instance $neighbours {
  set pin [get_pins $instance/CLK]
  set latest [get_property $pin arrival_max_rise]
  set earliest [get_property $pin arrival_min_rise]
  puts $report [format "%s\t%.1f\t%.1f\t%+.1f\t%+.1f" $instance $latest $earliest \
    [expr {$latest - $own_max}] [expr {$earliest - $own_min}]]
}

# Worst setup at SS and hold at FF through each rewired cell's output
puts $report "\nworst slack through (ps)\tsetup SS\thold FF"
foreach instance $cells {
  set output [expr {$instance eq $flop ? "QN" : "Y"}]
  set pin [get_pins $instance/$output]
  puts $report "$instance/$output\t[worst_slack max slow -through $pin]\t[worst_slack min fast -through $pin]"
}
puts $report "to $flop/D\t[worst_slack max slow -to [get_pins $flop/D]]\t[worst_slack min fast -to [get_pins $flop/D]]"
close $report
puts [exec cat $::env(KTEX_ECO_TIMING)]
