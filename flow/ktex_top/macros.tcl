# Partitions and sensor: places, keep-outs and the sensor halo
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set origins [::ktex_top::origins]

# partitions and sensor, all upright
dict for {name origin} $origins {
    lassign $origin x y
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    [$block findInst $name] setPlacementStatus FIRM
    puts "floorplan: $name at [format {%.3f %.3f} $x $y]"
}

proc ::ktex_top::blockage {x0 y0 x1 y1} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
    odb::dbBlockage_create $block {*}$box
}

# sensor halo, free of standard cells
set sensor [lindex [::ktex_top::instances_of tdsensor] 0]
set halo $::ktex_top::sensor_halo
lassign [dict get $origins [$sensor getName]] sensor_x sensor_y
lassign [::ktex_top::size_of $sensor] sensor_w sensor_h
::ktex_top::blockage [expr {$sensor_x - $halo}] [expr {$sensor_y - $halo}] \
    [expr {$sensor_x + $sensor_w + $halo}] [expr {$sensor_y + $sensor_h + $halo}]

# The channels between lanes and the slivers beside them carry only wires.
# Rows there would be shorter than the 14 um that gets taps, so any gap that
# narrow beside the lanes stays empty.
set lanes [::ktex_top::instances_of ktex_lane]
lassign [::ktex_top::size_of [lindex $lanes 0]] lane_w lane_h
set die [$block getDieArea]
set edges [list [::ktex_top::um [$die xMin]]]
foreach lane $lanes {
    lassign [dict get $origins [$lane getName]] x lane_y
    lappend edges $x [expr {$x + $lane_w}]
}
lappend edges [::ktex_top::um [$die xMax]]
foreach {gap_x0 gap_x1} $edges {
    if {$gap_x1 > $gap_x0 && $gap_x1 - $gap_x0 < 14.0} {
        ::ktex_top::blockage $gap_x0 $lane_y $gap_x1 [expr {$lane_y + $lane_h}]
    }
}
