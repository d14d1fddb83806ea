# Scan chains by location, and the scan enable's buffer tree
#
# The flops are cut into four groups of equal size in strips across the edge
# that holds the scan ports, and each chain runs away from that edge in the
# first half of its strip and back in the second, so that it starts and ends
# near its ports. The swapped flops have only QN, so the chains invert.

set db [ord::get_db]
set block [ord::get_db_block]
set chains 4
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set tree_buffer [$db findMaster BUFx4f_ASAP7_75t_R]
set tree_fanout 16
set band [ord::microns_to_dbu 1.08]
set die [$block getDieArea]

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc port_centre {name} {
  set box [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_pin {inst} {
  foreach name {Q QN Y} {
    set iterm [$inst findITerm $name]
    if {$iterm ne "NULL"} {
      return $iterm
    }
  }
  error "scan: [$inst getName] has no output pin"
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

proc add_buffer {master name x y input_net output_net} {
  set inst [odb::dbInst_create [ord::get_db_block] $master $name]
  $inst setOrient R0
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  [$inst findITerm Y] connect $output_net
  return $inst
}

# scan flops, by depth from the ports' edge and position along it
set flops {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && [$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
    lappend flops $inst
  }
}
lassign [port_centre {scan_in[0]}] port_x port_y
set edges [list \
  [expr {$port_y - [$die yMin]}] south \
  [expr {[$die yMax] - $port_y}] north \
  [expr {$port_x - [$die xMin]}] west \
  [expr {[$die xMax] - $port_x}] east]
set edge [lindex [lsort -integer -stride 2 -index 0 $edges] 1]
proc place_key {edge x y} {
  set die [[ord::get_db_block] getDieArea]
  switch $edge {
    south { list $x [expr {$y - [$die yMin]}] }
    north { list $x [expr {[$die yMax] - $y}] }
    west { list $y [expr {$x - [$die xMin]}] }
    east { list $y [expr {[$die xMax] - $x}] }
  }
}
set keyed [lmap inst $flops {
  lassign [centre $inst] x y
  list $inst {*}[place_key $edge $x $y]
}]
set keyed [lsort -integer -index 1 $keyed]

# ports in order along the edge
set ports {}
for {set k 0} {$k < $chains} {incr k} {
  lappend ports [list $k [lindex [place_key $edge {*}[port_centre "scan_in\[$k\]"]] 0]]
}
set ports [lsort -integer -index 1 $ports]

set count [llength $keyed]
set lengths {}
for {set group 0} {$group < $chains} {incr group} {
  set chain [lindex $ports $group 0]
  set members [lrange $keyed [expr {$group * $count / $chains}] [expr {($group + 1) * $count / $chains - 1}]]

  # out along the first half of the strip, back along the second
  set half [expr {[llength $members] / 2}]
  set order {}
  foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] direction {1 -1} {
    set banded [lmap item $part {
      lassign $item inst along depth
      set row [expr {$depth / $band}]
      set across [expr {$row % 2 ? -$along : $along}]
      list $inst [expr {$direction * $row}] $across
    }]
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $banded]] {
      lappend order [lindex $item 0]
    }
  }

  # A chain must not end on a synchronizer's first stage.
  while {[string match *first_stage* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  # scan_in[k] through a port buffer to the first flop
  set port_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    [$block findBTerm "scan_in\[$chain\]"] connect $port_net
  }
  lassign [centre [lindex $order 0]] x y
  set head [odb::dbNet_create $block scan_chain${chain}_head]
  add_buffer $buffer scan_in_buffer_$chain {*}[port_centre "scan_in\[$chain\]"] $port_net $head
  set previous $head
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [net_of [output_pin $flop] scan_chain${chain}_[$flop getName]]
  }

  # last flop through a port buffer to scan_out[k], in place of the tie
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          foreach source [[$input getNet] getITerms] {
            if {[$source isOutputSignal] && [string match TIE* [[[$source getInst] getMaster] getName]]} {
              set tie_net [$input getNet]
              odb::dbInst_destroy [$source getInst]
              $input disconnect
              odb::dbNet_destroy $tie_net
              break
            }
          }
        }
      }
      odb::dbInst_destroy $driver
    }
  }
  add_buffer $buffer scan_out_buffer_$chain {*}[port_centre "scan_out\[$chain\]"] $previous $port_net
  lappend lengths [llength $order]
}
puts "Scan: [llength $lengths] chains of $lengths flops, from the [string map {south "south edge" north "north edge" west "west edge" east "east edge"} $edge]"

# Scan enable tree. Timing-driven placement has buffered scan_en already, in
# chains of uneven depth, so those buffers and inverters go. Each level of
# the new tree groups its loads in columns and rows of at most the fanout,
# driven from a buffer at their centre. Loads that placement gave an
# inverted copy get their own tree behind one inverter.
proc build_tree {net iterms master fanout prefix} {
  set block [ord::get_db_block]
  set loads [lmap iterm $iterms {
    lassign [centre [$iterm getInst]] x y
    list $iterm $x $y
  }]
  set level 0
  set buffers 0
  while {[llength $loads] > 1} {
    set columns [expr {int(ceil(sqrt(double([llength $loads]) / $fanout)))}]
    set per_column [expr {int(ceil(double([llength $loads]) / $columns))}]
    set sorted [lsort -integer -index 1 $loads]
    set next {}
    for {set column 0} {$column < $columns} {incr column} {
      set members [lsort -integer -index 2 [lrange $sorted [expr {$column * $per_column}] [expr {($column + 1) * $per_column - 1}]]]
      for {set first 0} {$first < [llength $members]} {incr first $fanout} {
        set group [lrange $members $first [expr {$first + $fanout - 1}]]
        set x [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 1}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap item $group {lindex $item 2}]] / double([llength $group]))}]
        set suffix ${level}_[llength $next]
        set output [odb::dbNet_create $block ${prefix}_$suffix]
        foreach item $group {
          set iterm [lindex $item 0]
          $iterm disconnect
          $iterm connect $output
        }
        set inst [add_buffer $master ${prefix}_buffer_$suffix $x $y $net $output]
        lappend next [list [$inst findITerm A] $x $y]
        incr buffers
      }
    }
    set loads $next
    incr level
  }
  return [list $buffers $level]
}

set net [[$block findBTerm scan_en] getNet]
set repeaters {}
set upright {}
set inverted {}
set pending [list [list $net 0]]
while {[llength $pending]} {
  set pending [lassign $pending item]
  lassign $item branch parity
  foreach iterm [$branch getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $name]} {
      lappend repeaters $inst
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$parity ^ [string match INV* $name]}]]
    } elseif {$parity} {
      lappend inverted $iterm
    } else {
      lappend upright $iterm
    }
  }
}
foreach inst $repeaters {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL"} {
    odb::dbNet_destroy $output
  }
}
foreach iterm $upright {
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}
lassign [build_tree $net $upright $tree_buffer $tree_fanout scan_en] buffers levels
puts "Scan enable: [llength $repeaters] placement buffers removed, $buffers buffers in $levels levels"

if {[llength $inverted]} {
  set inverted_net [odb::dbNet_create $block scan_en_inverted]
  foreach iterm $inverted {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $inverted_net
  }
  lassign [centre [[lindex $inverted 0] getInst]] x y
  set inverter [odb::dbInst_create $block [$db findMaster INVx2_ASAP7_75t_R] scan_en_inverter]
  $inverter setOrient R0
  $inverter setLocation $x $y
  $inverter setPlacementStatus PLACED
  [$inverter findITerm A] connect $net
  [$inverter findITerm Y] connect $inverted_net
  lassign [build_tree $inverted_net $inverted $tree_buffer $tree_fanout scan_en_inverted] buffers levels
  puts "Scan enable: [llength $inverted] loads take it inverted, through $buffers more buffers"
}

# supplies of the new cells
global_connect
