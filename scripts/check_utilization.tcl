# Partition utilization: standard cells over the core less macros and their
# halos, at least 56% for die cost
#
# Run from the project root in openroad, with CHECK_LEVEL, CHECK_DEF and
# CHECK_LEFS (the macros' LEFs) set. Exits with 1 below the target.

source scripts/flow_settings.tcl

set target 0.56
set level $::env(CHECK_LEVEL)
set settings [flow_settings $level]
set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set core [$block getCoreArea]
set free_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set cell_area 0.0
set macros 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    if {[$master isBlock]} {
        set free_area [expr {$free_area - ($width + 2 * $halo_x) * ($height + 2 * $halo_y)}]
        incr macros
    } elseif {![string match FILLER* [$master getName]] && ![string match DECAP* [$master getName]]} {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
set utilization [expr {$cell_area / $free_area}]
puts [format "%s: cells %.1f um2 over %.1f um2 (core less %d macros with %.1f x %.1f um halos): %.1f%%" \
    $level $cell_area $free_area $macros $halo_x $halo_y [expr {100 * $utilization}]]
if {$utilization < $target} {
    puts [format "FAULT: %s is used to %.1f%%, below the target of %.0f%%" $level [expr {100 * $utilization}] [expr {100 * $target}]]
    exit 1
}
puts "utilization check of $level: passed"
