# Port buffers
#
# Every signal port must meet a buffer of its own. The stock port buffering
# skips some inputs (the cmap's quad_valid met an AND gate directly), and
# timing repair may take a port buffer out again, so each port without one
# gets a BUFx2 here, kept from later repair by dont_touch.

set block [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set inside [lmap iterm [$net getITerms] {list $iterm [[[$iterm getInst] getMaster] getName]}]
  if {![llength $inside]} continue
  if {[$bterm getIoType] eq "INPUT"} {
    if {[llength $inside] == 1 && [string match BUF* [lindex $inside 0 1]]} continue
    if {[$bterm getName] eq "clk_core"} continue
  } else {
    if {[llength $inside] == 1 && [string match BUF* [lindex $inside 0 1]]} continue
  }

  set name [$bterm getName]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set inner [odb::dbNet_create $block port_[string map {[ _ ] {}} $name]]
  foreach pair $inside {
    set iterm [lindex $pair 0]
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $master port_buffer_[string map {[ _ ] {}} $name]]
  $buffer setOrient R0
  $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
  $buffer setPlacementStatus PLACED
  if {[$bterm getIoType] eq "INPUT"} {
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    [$buffer findITerm A] connect $inner
    [$buffer findITerm Y] connect $net
  }
  $buffer setDoNotTouch 1
  incr added
}
global_connect
puts "Port buffers: $added added"
