# Top floorplan geometry, shared by the pin and macro placement hooks

source [file join [file dirname [info script]] .. common channel.tcl]

namespace eval ::ktex_top {
    variable channel 10.0
    variable north_strip 4.0
    variable south_strip 4.0
    variable side 1.0
    variable sensor_halo 4.0
    # The top's west region holds its own logic, about 900 um2 of cells after
    # the scan swap, and 24 um beside the cmap hold that at half density.
    variable west_region 24.0
    # Partitions go on a 0.432 um step in x, a whole number of M5 tracks
    # (0.048) and of sites (0.054), so that their pins land on the top's
    # tracks. The sensor fills the horizontal channel, so the channel is
    # exactly its height. The sensor's M4 pins put it on the 0.048 um grid in
    # y, and the lanes, whose pins are all on their north and south edges,
    # take their y from it.
    variable x_step 0.432
    variable track 0.048
}

proc ::ktex_top::um {value} {
    return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc ::ktex_top::snap_down {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# Instances of one master, in name order
proc ::ktex_top::instances_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} {
            lappend found [list [$inst getName] $inst]
        }
    }
    return [lmap pair [lsort -index 0 -dictionary $found] {lindex $pair 1}]
}

proc ::ktex_top::size_of {inst} {
    set master [$inst getMaster]
    return [list [um [$master getWidth]] [um [$master getHeight]]]
}

# Lower-left corner of each partition and of the sensor, in um
proc ::ktex_top::origins {} {
    variable channel
    variable north_strip
    variable south_strip
    variable side
    variable west_region
    variable x_step
    variable track

    set die [[ord::get_db_block] getDieArea]
    set die_x0 [um [$die xMin]]
    set die_y0 [um [$die yMin]]
    set die_x1 [um [$die xMax]]
    set die_y1 [um [$die yMax]]

    set lanes [instances_of ktex_lane]
    set cmap [lindex [instances_of ktex_cmap] 0]
    set sensor [lindex [instances_of tdsensor] 0]
    if {[llength $lanes] != 4 || $cmap eq "" || $sensor eq ""} {
        error "floorplan: expected four ktex_lane, one ktex_cmap and one tdsensor instance"
    }
    lassign [size_of [lindex $lanes 0]] lane_w lane_h
    lassign [size_of $cmap] cmap_w cmap_h
    lassign [size_of $sensor] sensor_w sensor_h
    if {$sensor_h > $channel} {
        error "floorplan: the sensor ($sensor_h um) is taller than the $channel um channel"
    }

    # sensor row first, then the lanes above it and the cmap below
    set sensor_y [snap_down [expr {$die_y1 - $north_strip - $lane_h - $sensor_h}] $track]
    set lane_y [expr {$sensor_y + $sensor_h}]
    set cmap_y [expr {$sensor_y - $cmap_h}]
    if {$cmap_y < $die_y0 + $south_strip - $track} {
        error "floorplan: the cmap ends [expr {$cmap_y - $die_y0}] um above the south edge, too close for the quad port buffers"
    }

    # The cmap takes the east side, and the lanes and the sensor stand over it
    # where its own pins and keep-outs expect them.
    set east [expr {$die_x1 - $side}]
    set cmap_x [snap_down [expr {$east - $cmap_w}] $x_step]
    set lane0_x [expr {$cmap_x + [lane_centre $cmap_w $lane_w 0] - $lane_w / 2}]
    if {$lane0_x < $die_x0 || $cmap_x < $die_x0 + $west_region} {
        error "floorplan: the lanes or the cmap and the west region do not fit the die's width"
    }
    set origins {}
    set index 0
    foreach lane $lanes {
        dict set origins [$lane getName] [list [expr {$cmap_x + [lane_centre $cmap_w $lane_w $index] - $lane_w / 2}] $lane_y]
        incr index
    }
    dict set origins [$cmap getName] [list $cmap_x $cmap_y]

    # The sensor snaps to the track grid, which the cmap's and the lanes'
    # keep-outs allow for.
    set middle [expr {$cmap_x + [sensor_centre $cmap_w $lane_w]}]
    set sensor_x [expr {$track * round(($middle - $sensor_w / 2) / $track)}]
    dict set origins [$sensor getName] [list $sensor_x $sensor_y]

    return $origins
}
