# Spare cell islands for metal-only ECOs
#
# Placed once the grid is built and before global placement, so that the
# placer works around them. Islands are spread over the level's rows by
# farthest-point selection: the first goes to the row point nearest the
# middle of all rows, each next to the row point farthest from those already
# chosen. Each island's cells are packed around its point on free sites.
# Every input is tied through the island's own tie cells, so an ECO cuts and
# adds only metal, and outputs stay open. The spare flops' clock pins are on
# the core clock (plan, Spare cells). All spares are fixed and dont_touch.

set db [ord::get_db]
set block [ord::get_db_block]
set islands $::env(KTEX_SPARE_ISLANDS)
set mix $::env(KTEX_SPARE_MIX)
set clock [[$block findBTerm $::env(KTEX_SPARE_CLOCK)] getNet]

proc in_box {x y box} {
  lassign $box x0 y0 x1 y1
  expr {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1}
}

# keep-outs: hard blockages, and macros with their halos
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
set keepouts {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set partitions {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  if {[[$inst getMaster] getName] in {ktex_lane ktex_cmap}} {
    lappend partitions [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# Repeater space: at the top, the channel between a partition and those
# above it (the horizontal channel east of the west region) is left to the
# clock trunk and the partitions' crossing.
set channel [ord::microns_to_dbu 10.5]
foreach lower $partitions {
  lassign $lower lx0 ly0 lx1 ly1
  set above {}
  foreach upper $partitions {
    lassign $upper ux0 uy0 ux1 uy1
    if {$uy0 < $ly1 || $uy0 - $ly1 > $channel || min($lx1, $ux1) <= max($lx0, $ux0)} continue
    lappend above $upper
  }
  if {![llength $above]} continue
  set x0 [tcl::mathfunc::min {*}[lmap box $above {lindex $box 0}]]
  set x1 [tcl::mathfunc::max {*}[lmap box $above {lindex $box 2}]]
  set y1 [tcl::mathfunc::min {*}[lmap box $above {lindex $box 1}]]
  lappend keepouts [list [expr {max($lx0, $x0)}] $ly1 [expr {min($lx1, $x1)}] $y1]
}

# Rows of 8 um and more, and the sites taken in them by placed cells (taps and end caps by now), row by row
set ::spare_rows {}
set shortest [ord::microns_to_dbu 8.0]
foreach row [$block getRows] {
  set box [$row getBBox]
  set taken {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "NONE" || [$inst getPlacementStatus] eq "UNPLACED"} continue
    set ibox [$inst getBBox]
    if {[$ibox yMax] <= [$box yMin] || [$ibox yMin] >= [$box yMax]} continue
    if {[$ibox xMax] <= [$box xMin] || [$ibox xMin] >= [$box xMax]} continue
    lappend taken [list [$ibox xMin] [$ibox xMax]]
  }
  foreach keepout $keepouts {
    lassign $keepout x0 y0 x1 y1
    if {$y1 <= [$box yMin] || $y0 >= [$box yMax] || $x1 <= [$box xMin] || $x0 >= [$box xMax]} continue
    lappend taken [list $x0 $x1]
  }
  if {[$box dx] < $shortest} continue
  lappend ::spare_rows [dict create row $row x0 [$box xMin] x1 [$box xMax] y0 [$box yMin] \
    y1 [$box yMax] site [[$row getSite] getWidth] taken $taken]
}
if {![llength $::spare_rows]} {
  error "spares: the level has no rows"
}

# Sample points, every 2 um along every fourth row. At the top, rows above
# or below every partition are port rows, which hold the port buffers and
# no register, so their islands take a mix without flops.
set step [ord::microns_to_dbu 2.0]
set points {core {} port {}}
set span {}
if {[llength $partitions]} {
  set span [list [tcl::mathfunc::min {*}[lmap box $partitions {lindex $box 1}]] \
    [tcl::mathfunc::max {*}[lmap box $partitions {lindex $box 3}]]]
}
set index 0
foreach entry $::spare_rows {
  if {[incr index] % 4} continue
  set y [expr {([dict get $entry y0] + [dict get $entry y1]) / 2}]
  set kind core
  if {[llength $span] && ([dict get $entry y0] >= [lindex $span 1] || [dict get $entry y1] <= [lindex $span 0])} {
    set kind port
  }
  for {set x [expr {[dict get $entry x0] + $step / 2}]} {$x < [dict get $entry x1]} {incr x $step} {
    set clear 1
    foreach keepout $keepouts {
      if {[in_box $x $y $keepout]} { set clear 0 }
    }
    if {$clear} {
      dict lappend points $kind [list $x $y]
    }
  }
}

proc nearest_centre {x y centres} {
  set best 0
  set best_gap ""
  set index 0
  foreach centre $centres {
    set gap [expr {hypot($x - [lindex $centre 0], $y - [lindex $centre 1])}]
    if {$best_gap eq "" || $gap < $best_gap} {
      set best $index
      set best_gap $gap
    }
    incr index
  }
  list $best $best_gap
}

# Farthest-point selection gives the first centres: the point nearest the
# middle, then each time the point farthest from all centres so far. Lloyd's
# iterations then share the rows out by area, so that large regions get more
# islands than narrow strips. Each centre stays on a sample point.
proc choose_centres {points islands} {
  if {!$islands} {
    return {}
  }
  if {![llength $points]} {
    error "spares: no rows for $islands islands"
  }
  set sum_x 0.0
  set sum_y 0.0
  foreach point $points {
    set sum_x [expr {$sum_x + [lindex $point 0]}]
    set sum_y [expr {$sum_y + [lindex $point 1]}]
  }
  set middle [list [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]]
  set gaps [lmap point $points {lindex [nearest_centre {*}$point $middle] 1}]
  set centres [list [lindex $points [lindex [lsort -real -indices $gaps] 0]]]
  while {[llength $centres] < $islands} {
    set gaps [lmap point $points {lindex [nearest_centre {*}$point $centres] 1}]
    lappend centres [lindex $points [lindex [lsort -real -decreasing -indices $gaps] 0]]
  }

  for {set round 0} {$round < 20} {incr round} {
    set sums [lrepeat $islands {0.0 0.0 0}]
    foreach point $points {
      set owner [lindex [nearest_centre {*}$point $centres] 0]
      lassign [lindex $sums $owner] sx sy count
      lset sums $owner [list [expr {$sx + [lindex $point 0]}] [expr {$sy + [lindex $point 1]}] [incr count]]
    }
    set moved {}
    foreach sum $sums centre $centres {
      lassign $sum sx sy count
      if {!$count} {
        lappend moved $centre
        continue
      }
      set mean [list [list [expr {$sx / $count}] [expr {$sy / $count}]]]
      set gaps [lmap point $points {lindex [nearest_centre {*}$point $mean] 1}]
      lappend moved [lindex $points [lindex [lsort -real -indices $gaps] 0]]
    }
    if {$moved eq $centres} break
    set centres $moved
  }
  return $centres
}

# The free site nearest a point for a cell of the given width, as
# {cost row_index x}
proc free_site {target_x target_y width} {
  set best {}
  set index 0
  foreach entry $::spare_rows {
    set row_y [expr {([dict get $entry y0] + [dict get $entry y1]) / 2}]
    set dy [expr {abs($row_y - $target_y)}]
    if {$best ne "" && $dy >= [lindex $best 0]} {
      incr index
      continue
    }
    set site [dict get $entry site]
    set origin [dict get $entry x0]
    set gaps {}
    set start $origin
    foreach span [lsort -integer -index 0 [dict get $entry taken]] {
      lassign $span x0 x1
      if {$x0 > $start} {
        lappend gaps [list $start $x0]
      }
      set start [expr {max($start, $x1)}]
    }
    if {$start < [dict get $entry x1]} {
      lappend gaps [list $start [dict get $entry x1]]
    }
    foreach gap $gaps {
      lassign $gap low high
      set low [expr {$origin + $site * (($low - $origin + $site - 1) / $site)}]
      set high [expr {$origin + $site * (($high - $origin) / $site) - $width}]
      if {$high < $low} continue
      set x [expr {$origin + $site * round(($target_x - $width / 2.0 - $origin) / double($site))}]
      set x [expr {min(max($x, $low), $high)}]
      set cost [expr {abs($x + $width / 2.0 - $target_x) + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $index $x]
      }
    }
    incr index
  }
  return $best
}

# Cells of one island, flops first and then wide cells, so that each island
# stays compact
proc island_cells {mix} {
  set cells {}
  foreach {name count} $mix {
    set master [[ord::get_db] findMaster ${name}_ASAP7_75t_R]
    if {$master eq "NULL"} {
      error "spares: no cell ${name}_ASAP7_75t_R"
    }
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells [list $master [string tolower $name] $copy]
    }
  }
  lsort -integer -decreasing -command {apply {{a b} {
    expr {[[lindex $a 0] getWidth] - [[lindex $b 0] getWidth]}
  }}} $cells
}

set port_islands [expr {[info exists ::env(KTEX_SPARE_PORT_ISLANDS)] ? $::env(KTEX_SPARE_PORT_ISLANDS) : 0}]
set groups [list spare_%02d [choose_centres [dict get $points core] $islands] [island_cells $mix]]
if {$port_islands} {
  lappend groups spare_p%02d [choose_centres [dict get $points port] $port_islands] \
    [island_cells $::env(KTEX_SPARE_PORT_MIX)]
}

set spares {}
set nets {}
foreach {form centres cells} $groups {
  set island 0
  foreach centre $centres {
    lassign $centre target_x target_y
    set prefix [format $form $island]
    set ties {}
    foreach cell $cells {
      lassign $cell master name copy
      set found [free_site $target_x $target_y [$master getWidth]]
      if {$found eq ""} {
        error "spares: no free site for $name in island $prefix"
      }
      lassign $found cost index x
      if {$cost > [ord::microns_to_dbu 8.0]} {
        error "spares: island $prefix spreads more than 8 um from its point"
      }
      set entry [lindex $::spare_rows $index]
      set inst [odb::dbInst_create $block $master ${prefix}_${name}_$copy]
      $inst setOrient [[dict get $entry row] getOrient]
      $inst setLocation $x [dict get $entry y0]
      $inst setPlacementStatus FIRM
      lappend spares $inst
      dict lappend entry taken [list $x [expr {$x + [$master getWidth]}]]
      lset ::spare_rows $index $entry
      switch -glob $name {
        tielo* { dict set ties low [odb::dbNet_create $block ${prefix}_tie_low]; [$inst findITerm L] connect [dict get $ties low] }
        tiehi* { dict set ties high [odb::dbNet_create $block ${prefix}_tie_high]; [$inst findITerm H] connect [dict get $ties high] }
      }
    }

    # The flops' clock pins join the core clock's tree, asynchronous set and
    # reset stay inactive, and every other input is low.
    foreach inst [lsearch -all -inline -glob [lmap inst $spares {$inst getName}] ${prefix}_*] {
      set inst [$block findInst $inst]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        if {[$mterm getSigType] ni {SIGNAL CLOCK} || [$mterm getIoType] ne "INPUT"} continue
        set pin [$mterm getName]
        if {$pin eq "CLK"} {
          $iterm connect $clock
        } elseif {$pin in {SETN RESETN}} {
          $iterm connect [dict get $ties high]
        } else {
          $iterm connect [dict get $ties low]
        }
      }
    }
    lappend nets {*}[dict values $ties]
    incr island
  }
}

# dont_touch only once every pin is connected, supplies too
global_connect
foreach object [concat $spares $nets] {
  $object setDoNotTouch 1
}
puts "Spares: [llength $spares] cells in [expr {$islands + $port_islands}] islands"
