# Release 1.3, metal only: STATUS.trip_seen from the spare cells of the
# routed top
#
# Every cell keeps its master and place. Spare inputs are taken off their
# island's tie nets and joined to nets of the register block, a spare flop
# moves from clk_core to a clk_fab leaf, and the two loads of the read data's
# bit 5 move to the new read gate. Only the nets whose pins changed are
# routed again. The gates and the nets they tap are derived in the plan,
# section Metal-only ECO 1.3.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_base.odb 6_0_base.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set log [open $::env(KTEX_ECO_LOG) w]
puts $log "instance\tpin\told net\tnew net"

proc net_at {instance pin} {
  set inst [$::block findInst $instance]
  if {$inst eq "NULL"} { error "ECO: no instance $instance" }
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} { error "ECO: $instance/$pin is not connected" }
  return $net
}

proc cell_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  error "ECO: net [$net getName] has no driving cell"
}

# Pins are moved with their net's and cell's dont_touch lifted, and every
# move is logged. The touched nets are routed again at the end.
set touched {}
proc move_pin {instance pin net} {
  set inst [$::block findInst $instance]
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set old_name [expr {$old eq "NULL" ? "-" : [$old getName]}]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
    lappend ::touched $old
  }
  $iterm connect $net
  lappend ::touched $net
  puts $::log "$instance\t$pin\t$old_name\t[$net getName]"
}

# Nets tapped in the register block
# Each is the net at a pin whose function the plan derives from the 1.2
# netlist: bit 5 of the read data, inverted, is the AND3 into the read mux
# and the hold register; the STATUS address decode, inverted, is the NAND2
# that the read mux uses; write_now is the AND2 of write_phase and hready.
set read_data_n [net_at _04192_ A1]
set status_select_n [net_at _04139_ Y]
set write_now [net_at _04964_ Y]
set write_data [net_at input96 Y]
set trip_n [net_at {u_regs.pm_trip$_SDFF_PP0_} QN]
set fabric_reset_n [net_at rebuffer1764 Y]
if {[$read_data_n getName] ne [[net_at _05091_ A2] getName]} {
  error "ECO: the read mux and the hold register no longer share bit 5 of the read data"
}
foreach {net name} [list $read_data_n read_data_n $status_select_n status_select_n $write_now write_now \
    $write_data hwdata5 $trip_n pm_trip_n $fabric_reset_n fabric_reset_n] {
  puts "tap $name: [$net getName], driven by [[driver_of $net] getName]"
}

# Island
# The island with the least wire to the tapped drivers and the two moved
# loads; every island has the same mix.
set taps [list [driver_of $read_data_n] [driver_of $status_select_n] [driver_of $write_now] \
  [driver_of $write_data] [driver_of $trip_n] [driver_of $fabric_reset_n] \
  [$block findInst _04192_] [$block findInst _05091_]]
set best ""
foreach inst [$block getInsts] {
  if {![regexp {^(spare_[0-9]+)_dffhqnx1_0$} [$inst getName] -> island]} { continue }
  set length 0
  foreach tap $taps { incr length [distance [cell_centre $inst] [cell_centre $tap]] }
  puts [format "island %s: %.1f um to the taps" $island [expr {$length / 1000.0}]]
  if {$best eq "" || $length < $best_length} {
    set best $island
    set best_length $length
  }
}
puts "island used: $best"

# Cells of the island, each still spare: inputs on the island's ties,
# output open
set tie_high [$block findNet ${best}_tie_high]
set tie_low [$block findNet ${best}_tie_low]
proc spare_cell {island kind} {
  foreach inst [$::block getInsts] {
    if {![string match "${island}_${kind}_*" [$inst getName]]} { continue }
    set free 1
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND}} { continue }
      set net [$iterm getNet]
      if {[$iterm isOutputSignal]} {
        if {$net ne "NULL"} { set free 0 }
      } elseif {[$iterm isClocked]} {
        continue
      } elseif {$net ne $::tie_high && $net ne $::tie_low} {
        set free 0
      }
    }
    if {$free} { return [$inst getName] }
  }
  error "ECO: no spare $kind left in $island"
}

# New nets
foreach name {status_clear_n status_clear trip_seen_next trip_seen_d_n trip_seen_d trip_seen_n read_data_n_eco} {
  set net_$name [odb::dbNet_create $block eco_$name]
}

global_route -start_incremental

# Clear: write_now, STATUS selected and hwdata[5]
set nand_clear [spare_cell $best nand2x1]
move_pin $nand_clear A $write_now
move_pin $nand_clear B $write_data
move_pin $nand_clear Y $net_status_clear_n
set nor_clear [spare_cell $best nor2x1]
move_pin $nor_clear A $status_select_n
move_pin $nor_clear B $net_status_clear_n
move_pin $nor_clear Y $net_status_clear

# Set and hold: pm_trip | (trip_seen & ~clear), with B2 left on the tie low
set next [spare_cell $best oai22x1]
move_pin $next A1 $net_trip_seen_n
move_pin $next A2 $net_status_clear
move_pin $next B1 $trip_n
move_pin $next Y $net_trip_seen_next

# Synchronous reset from the fabric domain, as in the rest of the block
set reset_gate [spare_cell $best nand2x1]
move_pin $reset_gate A $fabric_reset_n
move_pin $reset_gate B $net_trip_seen_next
move_pin $reset_gate Y $net_trip_seen_d_n
set reset_invert [spare_cell $best invx2]
move_pin $reset_invert A $net_trip_seen_d_n
move_pin $reset_invert Y $net_trip_seen_d

# Register, clocked from the nearest clk_fab leaf
set flop [spare_cell $best dffhqnx1]
set leaf ""
foreach net [$block getNets] {
  if {![string match clknet_leaf_*_port_clk_fab [$net getName]]} { continue }
  set length [distance [cell_centre [driver_of $net]] [cell_centre [$block findInst $flop]]]
  if {$leaf eq "" || $length < $leaf_length} {
    set leaf $net
    set leaf_length $length
  }
}
puts [format "clock leaf: %s, its buffer %.1f um from %s" [$leaf getName] [expr {$leaf_length / 1000.0}] $flop]
$leaf setDoNotTouch 0
move_pin $flop CLK $leaf
move_pin $flop D $net_trip_seen_d
move_pin $flop QN $net_trip_seen_n

# Read data bit 5: ~(read_value[5] | (STATUS selected & trip_seen))
set read_gate [spare_cell $best ao22x1]
move_pin $read_gate A1 $read_data_n
move_pin $read_gate A2 $status_select_n
move_pin $read_gate B1 $read_data_n
move_pin $read_gate B2 $net_trip_seen_n
move_pin $read_gate Y $net_read_data_n_eco
move_pin _04192_ A1 $net_read_data_n_eco
move_pin _05091_ A2 $net_read_data_n_eco

# Every input of a used cell is now driven by the logic, but the OAI22's B2,
# which stays on the tie low on purpose.
set used [list $nand_clear $nor_clear $next $reset_gate $reset_invert $flop $read_gate]
foreach tie [list $tie_low $tie_high] {
  foreach iterm [$tie getITerms] {
    set name [[$iterm getInst] getName]
    if {$name in $used && "$name/[[$iterm getMTerm] getName]" ne "$next/B2"} {
      error "ECO: $name/[[$iterm getMTerm] getName] is still on [$tie getName]"
    }
  }
}
foreach name $used {
  [$block findInst $name] setDoNotTouch 1
}
close $log

# Routing of the touched nets
set rerouted {}
foreach net [lsort -unique $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  lappend rerouted [$net getName]
}
puts "nets routed again: [llength $rerouted]: [join [lsort $rerouted] {, }]"
global_route -end_incremental

# DRT-1231 (a pin with no access point) can stop the router on a net that the
# ECO did not touch. Its wires are then taken up too and the route is run
# again.
set route_args [list -bottom_routing_layer $::env(MIN_ROUTING_LAYER) -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt -verbose 1]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} { break }
  if {$attempt == 3 || ![regexp {DRT-1231} $message]} { error "ECO: detailed route failed: $message" }
  set freed 0
  foreach {- instance pin} [regexp -all -inline {(\S+)/(\S+) } $message] {
    set inst [$block findInst $instance]
    if {$inst eq "NULL"} { continue }
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr freed
    }
  }
  if {$freed == 0} { error "ECO: DRT-1231 named no net to free: $message" }
  puts "DRT-1231: $freed more nets taken up, attempt [expr {$attempt + 1}]"
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb
