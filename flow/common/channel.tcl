# Where the lanes and the sensor stand over the cmap, from the lane's width
#
# At the top the lanes stand in a row at a pitch of their width plus the
# 10 um channel, on a 0.432 um step, and lane 3's east edge lines up with the
# cmap's. The sensor is centred under the channel between lanes 1 and 2.

# The lane's width from its abstract once it exists, else the plan's 51 um
proc lane_width {} {
  set lef $::env(KTEX_BUILD)/ktex_lane/views/ktex_lane.lef
  if {![file exists $lef]} {
    return 51.0
  }
  set stream [open $lef]
  regexp {SIZE\s+([0-9.]+)\s+BY} [read $stream] -> width
  close $stream
  return $width
}

proc lane_pitch {lane_width} {
  expr {0.432 * floor(($lane_width + 10) / 0.432 + 1e-6)}
}

# Centre of lane N in the cmap's x
proc lane_centre {cmap_width lane_width lane} {
  expr {$cmap_width - $lane_width / 2 - (3 - $lane) * [lane_pitch $lane_width]}
}

# Centre of the sensor in the cmap's x
proc sensor_centre {cmap_width lane_width} {
  expr {$cmap_width - (3 * [lane_pitch $lane_width] + $lane_width) / 2}
}
