# Figures of the placed partition, its worst paths, and placed.def

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
# The partitions' own repair writes 3_6_place_repair.odb, the stock step
# 3_6_place_repair_timing.odb.
foreach stage {3_6_place_repair 3_6_place_repair_timing} {
  if {[file exists $::env(RESULTS_DIR)/$stage.odb]} {
    break
  }
}
read_db $::env(RESULTS_DIR)/$stage.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set halo [expr {[info exists ::env(KTEX_MACRO_HALO)] ? $::env(KTEX_MACRO_HALO) : 0}]

# cells, taps and macros
set cells 0
set cell_area 0.0
set tap_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set width [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
  } elseif {[string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die [$block getDieArea]
set utilization [expr {100 * ($cell_area + $tap_area) / ($core_area - $macro_area)}]

# overflow at the end of global placement, from its log
set log [open $::env(LOG_DIR)/3_3_place_gp.log]
set overflow [lindex [regexp -all -inline {Final overflow: ([0-9.]+)} [read $log]] end]
close $log

set figures [dict create \
  stage placed \
  cells $cells \
  cell_area_um2 [format %.1f $cell_area] \
  die_um [format "%.2f x %.2f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] \
  utilization_pct [format %.1f $utilization] \
  overflow $overflow \
  setup_wns_ps [format %.1f [worst_slack -max]] \
  setup_tns_ps [format %.1f [total_negative_slack -max]] \
  hold_wns_ps [format %.1f [worst_slack -min]]]
set out [open [file dirname $::env(KTEX_DEF)]/place_figures.txt w]
dict for {key value} $figures {
  puts $out "$key: $value"
  puts "$key: $value"
}
close $out

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > [file dirname $::env(KTEX_DEF)]/place_paths.txt
report_checks -path_delay min -group_path_count 5 -digits 1 >> [file dirname $::env(KTEX_DEF)]/place_paths.txt

write_def $::env(KTEX_DEF)
