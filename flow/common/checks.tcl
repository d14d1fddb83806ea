# Checks of CI after global placement, in one mode (KTEX_MODE)

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb
set level $::env(DESIGN_NAME)
set mode $::env(KTEX_MODE)
set faults {}

# Every query of the constraints must find something. The queries are
# wrapped while the mode's own file is read, so that the flattened copy of
# the flow, which drops what matched nothing, is not what gets checked.
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $query ::ktex_$query
  proc $query {args} [string map [list QUERY $query] {
    set found [::ktex_QUERY {*}$args]
    if {![llength $found] && "-quiet" ni $args} {
      lappend ::faults "constraint matches nothing: QUERY $args"
    }
    return $found
  }]
}
read_sdc constraints/${level}_${mode}.sdc
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins} {
  rename $query {}
  rename ::ktex_$query $query
}

# OpenSTA passes no rising edge through a clock gate whose test enable is
# held at 1, and so leaves every register behind the gates untimed in shift
# mode, which sign-off does time. The check holds the scan flops' own SE pins
# at 1 instead of the scan_en port, so that clocks pass the gates. The freed
# port then feeds the gates' test enables and gets half the cycle like the
# other inputs.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set_input_delay -clock clk_core [expr {0.50 * [get_property [get_clocks clk_core] period]}] [get_ports scan_en]
  set scan_flops [get_cells -filter "ref_name =~ SDF*" *]
  set_case_analysis 1 [get_pins -of_objects $scan_flops -filter "lib_pin_name == SE"]
}

# unconstrained endpoints, unclocked registers and loops
foreach check {-unconstrained_endpoints -no_clock -loops} {
  with_output_to_variable text {check_setup -verbose $check}
  foreach line [split $text \n] {
    if {[regexp {^Warning: There (?:is|are) ([0-9]+) (.*)\.$} $line -> count what]} {
      lappend faults "$count $what in $mode mode"
      puts $text
    }
  }
}

if {$mode eq "func"} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]

  # Macros: fixed, upright, on the grid, inside the core, apart, and with
  # their pin edge facing the logic rather than the core's edge.
  set macros {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "macro $name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MY}} {
      lappend faults "macro $name is turned to [$inst getOrient]"
    }
    lassign [$inst getLocation] x y
    if {$x % $grid || $y % $grid} {
      lappend faults "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "macro $name lies outside the core"
    }
    foreach other $macros {
      if {$other eq $inst} continue
      set obox [$other getBBox]
      if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
        lappend faults "macro $name overlaps [$other getName]"
      }
    }
    set pin_x {}
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] ne "NULL"} {
        lassign [$iterm getAvgXY] found px py
        if {$found} {
          lappend pin_x $px
        }
      }
    }
    if {[llength $pin_x]} {
      set middle [expr {([$box xMin] + [$box xMax]) / 2}]
      set west [expr {[tcl::mathfunc::max {*}$pin_x] < $middle}]
      set room [expr {$west ? [$box xMin] - [$core xMin] : [$core xMax] - [$box xMax]}]
      if {$room < [ord::microns_to_dbu 5]} {
        lappend faults "macro $name has its pins towards the core's edge"
      }
    }
  }

  # Supplies: every supply pin on its net, and each net's grid whole
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend faults "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      }
    }
  }
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning} message]} {
      lappend faults "grid of $net: $message"
    }
  }

  # netlist for the equivalence check, without the taps
  write_verilog -remove_cells $::env(TAP_CELL_NAME) $::env(RESULTS_DIR)/3_3_place_gp.v
}

# verdict
foreach fault [lrange $faults 0 49] {
  puts "FAULT: $fault"
}
puts "Checks of $level in $mode mode: [llength $faults] faults"
if {[llength $faults]} {
  exit 1
}
