# Top pins by side, each bus bit facing the partition pin that it serves
source [file join [file dirname [info script]] geometry.tcl]

set block [ord::get_db_block]
set origins [::ktex_top::origins]
set die [$block getDieArea]
set die_x0 [::ktex_top::um [$die xMin]]
set die_y0 [::ktex_top::um [$die yMin]]

proc ::ktex_top::ports {pattern} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
        if {[string match $pattern [$bterm getName]]} {
            lappend found [$bterm getName]
        }
    }
    return [lsort -dictionary $found]
}

proc ::ktex_top::put {port layer x y} {
    if {$layer in {M5 M7}} {
        set size {0.024 0.4}
    } else {
        set size {0.4 0.024}
    }
    place_pin -pin_name $port -layer $layer -location [list $x $y] -pin_size $size -force_to_die_boundary
}

# Spread ports evenly along one edge between two coordinates
proc ::ktex_top::spread {ports edge from to} {
    set die [[ord::get_db_block] getDieArea]
    set count [llength $ports]
    set step [expr {($to - $from) / double($count + 1)}]
    set index 1
    foreach port $ports {
        set along [expr {$from + $index * $step}]
        switch $edge {
            south { put $port M5 $along [um [$die yMin]] }
            north { put $port M5 $along [um [$die yMax]] }
            west  { put $port M4 [um [$die xMin]] $along }
        }
        incr index
    }
}

# Put each port straight across the die edge from the partition pin it
# reaches. Ports whose pin the abstract lacks are spread over the span.
proc ::ktex_top::facing {ports inst_name x0 prefix replacement edge from to} {
    set block [ord::get_db_block]
    set master [[$block findInst $inst_name] getMaster]
    set die [$block getDieArea]
    set y [um [expr {$edge eq "south" ? [$die yMin] : [$die yMax]}]]
    set left {}
    foreach port $ports {
        set pin [string replace $port 0 [expr {[string length $prefix] - 1}] $replacement]
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL"} {
            lappend left $port
            continue
        }
        set box [$mterm getBBox]
        put $port M5 [expr {$x0 + [um [expr {([$box xMin] + [$box xMax]) / 2}]]}] $y
    }
    if {[llength $left]} {
        puts "pins: [llength $left] ports without a partition pin in $inst_name, spread over the span"
        spread $left $edge $from $to
    }
}

set cmap [[lindex [::ktex_top::instances_of ktex_cmap] 0] getName]
lassign [dict get $origins $cmap] cmap_x cmap_y
lassign [::ktex_top::size_of [$block findInst $cmap]] cmap_w cmap_h
set lanes [lmap lane [::ktex_top::instances_of ktex_lane] {$lane getName}]
lassign [::ktex_top::size_of [$block findInst [lindex $lanes 0]]] lane_w lane_h
set lane_y [lindex [dict get $origins [lindex $lanes 0]] 1]

# south: quad link under the cmap's input register
::ktex_top::facing [::ktex_top::ports quad_*] $cmap $cmap_x quad_ quad_ south $cmap_x [expr {$cmap_x + $cmap_w}]

# south: clk_core just west of the cmap, so that its trunk climbs through the
# top's west region to the horizontal channel
::ktex_top::put clk_core M5 [expr {$cmap_x - 2.0}] $die_y0

# south, west end: scan
::ktex_top::spread [concat [::ktex_top::ports scan_en] [::ktex_top::ports scan_mode] \
    [::ktex_top::ports scan_in*] [::ktex_top::ports scan_out*]] south [expr {$die_x0 + 1.0}] [expr {$cmap_x - 4.0}]

# north: tap port N above lane N
set index 0
foreach lane $lanes {
    set lane_x [lindex [dict get $origins $lane] 0]
    ::ktex_top::facing [::ktex_top::ports tap${index}_*] $lane $lane_x tap${index}_ tap_ north $lane_x [expr {$lane_x + $lane_w}]
    incr index
}

# west: fill path low, beside the cmap; fabric, sensor clock and resets
# above it, up to the top of the horizontal channel
set west [concat [::ktex_top::ports fill_req*] [::ktex_top::ports fill_rsp*]]
foreach pattern {h* pm_trip rst_* clk_fab clk_sns} {
    lappend west {*}[::ktex_top::ports $pattern]
}
::ktex_top::spread $west west [expr {$die_y0 + 1.0}] [expr {$lane_y - 1.0}]
