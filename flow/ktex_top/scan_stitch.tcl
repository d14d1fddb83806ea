# Top scan chains by clock and location, and the scan enable's buffer tree
#
# Chains 20 and 21 take the top's clk_core flops, 22 its clk_fab flops and 23
# its clk_sns flops, so that no chain crosses a clock. The partitions' chains
# 0 to 19 only pass through the top, by the port buffers that follow. The
# swapped flops have only QN, so the chains invert.

set db [ord::get_db]
set block [ord::get_db_block]
set buffer [$db findMaster BUFx2_ASAP7_75t_R]
set tree_buffer [$db findMaster BUFx4f_ASAP7_75t_R]
set tree_fanout 16
set ::scan_band [ord::microns_to_dbu 1.08]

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

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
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

# The clock port behind a flop, through buffers and inverters
proc clock_port {inst} {
  set net [[$inst findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL" || [[$driver findITerm A] eq "NULL"]} break
    set net [[$driver findITerm A] getNet]
  }
  error "scan: the clock of [$inst getName] comes from no port"
}

# Out along the first half of a strip of flops (sorted by x) and back along
# the second, in bands of two rows, so that a chain starts and ends near its
# ports on the south edge
proc out_and_back {members} {
  set half [expr {[llength $members] / 2}]
  set order {}
  foreach part [list [lrange $members 0 [expr {$half - 1}]] [lrange $members $half end]] direction {1 -1} {
    set banded [lmap item $part {
      lassign $item inst x y
      set row [expr {$y / $::scan_band}]
      set across [expr {$row % 2 ? -$x : $x}]
      list $inst [expr {$direction * $row}] $across
    }]
    foreach item [lsort -integer -index 1 [lsort -integer -index 2 $banded]] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# scan flops by clock
set domains [dict create clk_core {} clk_fab {} clk_sns {}]
set falling {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master findMTerm SI] eq "NULL" || [$master findMTerm SE] eq "NULL"} continue
  lassign [centre $inst] x y
  set port [clock_port $inst]
  if {[string match SDFL* [$master getName]]} {
    lappend falling [list $inst $x $y]
  } else {
    dict lappend domains $port [list $inst $x $y]
  }
  if {$port ne "clk_sns" && [string match SDFL* [$master getName]]} {
    error "scan: falling-edge flop [$inst getName] on $port"
  }
}

# two core chains, split across the die in the order of their ports
set core [lsort -integer -index 1 [dict get $domains clk_core]]
set half [expr {[llength $core] / 2}]
set core_ports [lsort -integer -index 1 [lmap chain {20 21} {list $chain [lindex [port_centre "scan_in\[$chain\]"] 0]}]]
set chains [dict create]
dict set chains [lindex $core_ports 0 0] [out_and_back [lrange $core 0 [expr {$half - 1}]]]
dict set chains [lindex $core_ports 1 0] [out_and_back [lrange $core $half end]]
dict set chains 22 [out_and_back [lsort -integer -index 1 [dict get $domains clk_fab]]]

# A falling-edge flop behind a rising-edge one would take its neighbour's
# new bit in the same shift cycle, and the neighbour's captured bit would be
# lost. So the sensor chain starts with its falling-edge flops, nearest to
# the port first, and the rising-edge ones follow.
lassign [port_centre {scan_in[23]}] port_x port_y
set falling [lsort -integer -index 3 [lmap item $falling {
  lassign $item inst x y
  list $inst $x $y [expr {abs($x - $port_x) + abs($y - $port_y)}]
}]]
dict set chains 23 [concat [lmap item $falling {lindex $item 0}] \
  [out_and_back [lsort -integer -index 1 [dict get $domains clk_sns]]]]

set lengths {}
dict for {chain order} $chains {
  if {![llength $order]} {
    error "scan: chain $chain has no flops"
  }

  # A chain must not end on a synchronizer's first stage.
  while {[string match *first_stage* [[lindex $order end] getName]]} {
    set order [linsert [lrange $order 0 end-1] end-1 [lindex $order end]]
  }

  # scan_in[k] through a port buffer to the first flop
  set port_term [$block findBTerm "scan_in\[$chain\]"]
  set port_net [$port_term getNet]
  if {$port_net eq "NULL"} {
    set port_net [odb::dbNet_create $block "scan_in\[$chain\]"]
    $port_term connect $port_net
  }
  set head [odb::dbNet_create $block scan_chain${chain}_head]
  add_buffer $buffer scan_in_buffer_$chain {*}[port_centre "scan_in\[$chain\]"] $port_net $head
  set previous $head
  foreach flop $order {
    set scan_input [$flop findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [net_of [output_pin $flop] scan_chain${chain}_[$flop getName]]
  }

  # Last flop through a port buffer to scan_out[k]. The port's driver goes,
  # and its tie too unless the tie serves other ports.
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL"} {
    set inputs [lmap iterm [$driver getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      $iterm getNet
    }]
    odb::dbInst_destroy $driver
    foreach net $inputs {
      set tie [driver_of $net]
      if {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]] && $tie ne "NULL"
          && [string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $net
      }
    }
  }
  add_buffer $buffer scan_out_buffer_$chain {*}[port_centre "scan_out\[$chain\]"] $previous $port_net
  lappend lengths "$chain:[llength $order]"
}
puts "Scan: top chains of $lengths flops, [llength $falling] falling-edge flops at the head of chain 23"

# Scan enable tree. Timing-driven placement has buffered scan_en already, in
# chains of uneven depth, so those buffers and inverters go. Each level of
# the new tree groups its loads in columns and rows of at most the fanout,
# driven from a buffer at their centre. Loads that placement gave an
# inverted copy get their own tree behind one inverter.
# A partition's scan enable pin lies on its south edge, so a partition load
# counts at its pin rather than at its centre.
proc load_place {iterm} {
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock]} {
    return [centre $inst]
  }
  set box [$iterm getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc build_tree {net iterms master fanout prefix} {
  set block [ord::get_db_block]
  set loads [lmap iterm $iterms {
    lassign [load_place $iterm] x y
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
