# Flat timing of a level with the partitions' routed netlists and parasitics

set level [expr {[info exists env(KTEX_LEVEL)] ? $env(KTEX_LEVEL) : "ktex_top"}]
set mode $env(KTEX_MODE)
# One corner a session, as in sign-off, because the port budgets count from
# a reference register that the constraints choose over every corner read.
set corner $env(KTEX_CORNER)
set extraction [dict get {slow SS fast FF} $corner]
set build [expr {[info exists env(KTEX_BUILD)] ? $env(KTEX_BUILD) : "build"}]
set out $env(KTEX_OUT)
file mkdir $out

# partitions of the top and the instances they are placed as
if {$level eq "ktex_top"} {
    set placements {ktex_lane {u_lane0 u_lane1 u_lane2 u_lane3} ktex_cmap {u_cmap}}
} else {
    set placements {}
}

# inputs, all checked before any is read
set missing {}
set netlists {}
foreach level_name [concat [dict keys $placements] $level] {
    lappend netlists $build/$level_name/final.v
}
foreach path [concat $netlists constraints/${level}_$mode.sdc] {
    if {![file exists $path]} { lappend missing $path }
}
foreach level_name [concat [dict keys $placements] $level] {
    set path $build/signoff/$level_name/parasitics/$extraction.spef
    if {![file exists $path]} { lappend missing $path }
}
if {[llength $missing]} {
    puts "FAIL: missing inputs of the flat timing of $level ($mode, $corner):"
    foreach path $missing { puts "  $path" }
    exit 1
}

# Libraries: every Vt and the sensor's own view at the corner. The SRAMs
# have a typical view only, which serves both corners.
set nldm $env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {RVT LVT SLVT} {
    foreach group {AO INVBUF OA SIMPLE} {
        read_liberty [lindex [lsort [glob $nldm/asap7sc7p5t_${group}_${vt}_${extraction}_nldm_*.lib.gz]] 0]
    }
    read_liberty [glob $nldm/asap7sc7p5t_SEQ_${vt}_${extraction}_nldm_*.lib]
}
read_liberty macros/tdsensor/tdsensor_[string tolower $extraction].lib
foreach name {fakeram_256x64 fakeram7_256x32 fakeregfile_128x64} {
    read_liberty $nldm/$name.lib
}

# netlists, the partitions' real ones rather than their abstracts
foreach path $netlists {
    read_verilog $path
}
link_design $level

# parasitics of each level, the partitions' once for every instance
dict for {level_name instances} $placements {
    foreach instance $instances {
        read_spef -path $instance $build/signoff/$level_name/parasitics/$extraction.spef
    }
}
read_spef $build/signoff/$level/parasitics/$extraction.spef

# The constraints' port budgets count from the mean arrival of the built tree.
set clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]
report_parasitic_annotation

# Worst slack of a group of paths on one side, as a number or "none" where
# the group holds no constrained path.
proc worst {side arguments} {
    set ends [find_timing_paths {*}$arguments -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} { return none }
    return [format %.1f [get_property [lindex $ends 0] slack]]
}

# groups of paths: name, whether it must hold paths, and the path options
set groups [list overall 1 {}]
if {$level eq "ktex_top"} {
    foreach lane {0 1 2 3} {
        lappend groups cmap_to_lane$lane 1 [list -through [get_pins u_lane$lane/pix_*]]
        lappend groups lane${lane}_to_cmap 1 [list -through [get_pins u_cmap/lane${lane}_rel_*]]
        set cells [get_cells u_lane$lane/*]
        lappend groups inside_lane$lane 1 [list -from $cells -to $cells]
    }
    set cells [get_cells u_cmap/*]
    lappend groups inside_cmap 1 [list -from $cells -to $cells]
    lappend groups tap_outputs 1 [list -to [get_ports {tap*_valid tap*_data[*]}]]
    lappend groups tap_inputs 1 [list -from [get_ports tap*_ready]]
    lappend groups clk_sns 1 [list -to [get_clocks clk_sns]]
    lappend groups from_clk_sns 1 [list -from [get_clocks clk_sns]]
    set sensor [get_cells -filter "ref_name == tdsensor" *]
    lappend groups sensor_inputs 1 [list -to [get_pins -of_objects $sensor -filter "direction == input"]]
    lappend groups sensor_outputs 1 [list -through [get_pins -of_objects $sensor -filter "direction == output"]]
}

set faults 0
set table [open $out/slack.txt w]
puts $table [format "%-18s %10s %10s" group setup hold]
foreach {name needed arguments} $groups {
    set slack {}
    foreach side {max min} {
        set value [worst $side $arguments]
        lappend slack $value
        if {$value eq "none" && $needed} {
            puts "FAIL: $name holds no $side path"
            incr faults
        } elseif {$value ne "none" && $value < 0} {
            puts "FAIL: $name $side slack $value ps"
            incr faults
            report_checks {*}$arguments -path_delay $side -group_path_count 5 \
                -fields {slew capacitance} -digits 1 >> $out/failing_paths.txt
        }
    }
    puts $table [format "%-18s %10s %10s" $name {*}$slack]
}
close $table
puts [read [open $out/slack.txt]]

puts "flat timing of $level ($mode, $corner): [expr {$faults ? {FAIL} : {PASS}}]"
exit [expr {$faults ? 1 : 0}]
