# Helpers of the macro placement scripts

# Macro instances of one master, sorted by name
proc macros_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [list [$inst getName] $inst]
    }
  }
  return [lmap pair [lsort -dictionary -index 0 $found] {lindex $pair 1}]
}

# Width and height of a macro's master in microns
proc macro_size {inst} {
  set master [$inst getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# Snaps down or up to a grid. Macros go on 0.432 um in x (sites and M5
# tracks) and 2.16 um in y (rows and the M4 tracks of their pins).
proc snap {value grid} {
  expr {$grid * floor($value / $grid + 1e-6)}
}

proc snap_up {value grid} {
  expr {$grid * ceil($value / $grid - 1e-6)}
}

# Core area as {llx lly urx ury} in microns
proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {ord::dbu_to_microns $value}
}
