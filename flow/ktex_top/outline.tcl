# Outline from the partitions' abstracts
#
# The width is the wider of four lanes with three 10 um channels and of the
# cmap with the top's west region, with 1 um at each side. The height stacks
# the south strip for the quad port buffers, the cmap, the channel with the
# sensor, a lane and the north strip for the tap port buffers. The plan's
# 51 x 114 um lanes and 184 x 64 um cmap give its 236 x 196 um.

source [file join [file dirname [info script]] geometry.tcl]

proc ::ktex_top::master_size {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "outline: no abstract of $name"
    }
    list [::ktex_top::um [$master getWidth]] [::ktex_top::um [$master getHeight]]
}
lassign [::ktex_top::master_size ktex_lane] lane_w lane_h
lassign [::ktex_top::master_size ktex_cmap] cmap_w cmap_h
lassign [::ktex_top::master_size tdsensor] sensor_w sensor_h

set lanes_w [expr {3 * [lane_pitch $lane_w] + $lane_w}]
set cmap_side_w [expr {$::ktex_top::west_region + $cmap_w}]
set width [expr {2 * $::ktex_top::side + $::ktex_top::x_step + max($lanes_w, $cmap_side_w)}]
set height [expr {$::ktex_top::south_strip + $cmap_h + $sensor_h + $lane_h + $::ktex_top::north_strip}]
set width [expr {0.054 * ceil($width / 0.054 - 1e-6)}]
set height [expr {0.27 * ceil($height / 0.27 - 1e-6)}]
set ::env(DIE_AREA) [list 0 0 $width $height]
set ::env(CORE_AREA) [list 0 0 $width $height]
puts [format "Outline: %.3f x %.3f um (%.2f:1) from lanes of %.3f x %.3f um and a cmap of %.3f x %.3f um" \
    $width $height [expr {$width / $height}] $lane_w $lane_h $cmap_w $cmap_h]
