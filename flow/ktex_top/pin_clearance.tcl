# Signal pins clear of the supply via stacks
#
# The rails reach the M7 straps through via stacks with M5 landings, and a
# north or south M5 pin under an M7 strap stood too close to one (two
# spacing faults in the first route). Such a pin moves along its edge to the
# nearest free M5 track beside the strap.

namespace eval ::ktex_top {}
set block [ord::get_db_block]
set m5 [[ord::get_db_tech] findLayer M5]
set m7 [[ord::get_db_tech] findLayer M7]
set pitch [$m5 getPitchX]
set clearance [ord::microns_to_dbu 0.1]

set straps {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia] && [$sbox getTechLayer] eq $m7} {
        lappend straps [list [expr {[$sbox xMin] - $clearance}] [expr {[$sbox xMax] + $clearance}]]
      }
    }
  }
}

proc ::ktex_top::in_strap {low high straps} {
  foreach span $straps {
    if {$low < [lindex $span 1] && [lindex $span 0] < $high} {
      return 1
    }
  }
  return 0
}

# M5 pins on each edge, and the tracks that they take
set die [$block getDieArea]
set taken {}
set pins {}
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[$box getTechLayer] ne $m5} continue
      set edge [expr {[$box yMin] <= [$die yMin] ? "south" : "north"}]
      set centre [expr {([$box xMin] + [$box xMax]) / 2}]
      dict set taken $edge $centre 1
      lappend pins [list $bterm $edge $centre [expr {[$box xMax] - [$box xMin]}]]
    }
  }
}

set moved 0
foreach pin $pins {
  lassign $pin bterm edge centre width
  if {![::ktex_top::in_strap [expr {$centre - $width / 2}] [expr {$centre + $width / 2}] $straps]} continue
  set found ""
  for {set step 1} {$step < 40 && $found eq ""} {incr step} {
    foreach place [list [expr {$centre - $step * $pitch}] [expr {$centre + $step * $pitch}]] {
      if {$found eq "" && ![dict exists $taken $edge $place]
          && ![::ktex_top::in_strap [expr {$place - $width / 2}] [expr {$place + $width / 2}] $straps]} {
        set found $place
      }
    }
  }
  if {$found eq ""} {
    error "pins: no free M5 track near [$bterm getName]"
  }
  dict unset taken $edge $centre
  dict set taken $edge $found 1
  set y [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]
  place_pin -pin_name [$bterm getName] -layer M5 -location [list [ord::dbu_to_microns $found] [ord::dbu_to_microns $y]] \
    -pin_size {0.024 0.4} -force_to_die_boundary
  incr moved
}
puts "pins: $moved M5 pins moved clear of the supply via stacks"
