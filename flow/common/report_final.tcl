# Figures of the routed partition and its worst paths, with the extracted
# parasitics of the final report at each corner

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

set block [ord::get_db_block]
set halo $::env(KTEX_MACRO_HALO)

# cells, fillers, taps and macros
set cells 0
set cell_area 0.0
set fixed_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set width [ord::dbu_to_microns [$master getWidth]]
  set height [ord::dbu_to_microns [$master getHeight]]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + ($width + 2 * $halo) * ($height + 2 * $halo)}]
  } elseif {[regexp {^(FILLER|DECAP)} [$master getName]]} {
    continue
  } elseif {[string match TAPCELL* [$master getName]]} {
    set fixed_area [expr {$fixed_area + $width * $height}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $width * $height}]
  }
}
set core [$block getCoreArea]
set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
set die [$block getDieArea]
set utilization [expr {100 * ($cell_area + $fixed_area) / ($core_area - $macro_area)}]

# router's violations, from its last report
set violations 0
set report $::env(REPORTS_DIR)/5_route_drc.rpt
if {[file exists $report]} {
  set stream [open $report]
  set violations [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
}

set figures [dict create \
  stage routed \
  cells $cells \
  cell_area_um2 [format %.1f $cell_area] \
  die_um [format "%.3f x %.3f" [ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]] \
  utilization_pct [format %.1f $utilization] \
  route_violations $violations \
  setup_wns_ps [format %.1f [worst_slack -max]] \
  setup_tns_ps [format %.1f [total_negative_slack -max]] \
  hold_wns_ps [format %.1f [worst_slack -min]] \
  hold_tns_ps [format %.1f [total_negative_slack -min]]]
set out [open $::env(KTEX_FIGURES) w]
dict for {key value} $figures {
  puts $out "$key: $value"
  puts "$key: $value"
}
close $out

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 > $::env(KTEX_PATHS)
report_checks -path_delay min -group_path_count 10 -digits 1 >> $::env(KTEX_PATHS)
report_clock_skew >> $::env(KTEX_PATHS)
