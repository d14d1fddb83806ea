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
foreach level_name [dict keys $placements] {
    lappend netlists $build/$level_name/final.v
}
# The released top may be an ECO of the built one, in a folder of its own.
if {$level eq "ktex_top" && [info exists env(KTEX_TOP_LAYOUT)]} {
    lappend netlists $env(KTEX_TOP_LAYOUT)/final.v
} else {
    lappend netlists $build/$level/final.v
}
foreach path [concat $netlists constraints/${level}_$mode.sdc] {
    if {![file exists $path]} { lappend missing $path }
}
if {![info exists env(KTEX_SPEF)] || ![file exists $env(KTEX_SPEF)]} {
    lappend missing "stitched parasitics (KTEX_SPEF)"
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

# Parasitics of every level, joined into one file at the partitions' edges
# (stitch_spef.py), so that a net across an edge keeps both of its parts.
read_spef $env(KTEX_SPEF)

# The constraints' port budgets count from the mean arrival of the built tree.
set clock_tree_built 1
read_sdc constraints/${level}_$mode.sdc
set_propagated_clock [all_clocks]

# The SRAMs' views are typical-only, so they take 10% each way, as in the
# partitions' own constraints. The top's constraints cannot name them,
# because the top alone sees the partitions as abstracts.
set srams [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32 */fakeregfile_128x64}]
if {[llength $srams] != 3} {
    puts "FAIL: [llength $srams] of the 3 SRAM cells found for their derate"
    exit 1
}
set_timing_derate -early 0.90 -cell_delay $srams
set_timing_derate -late 1.10 -cell_delay $srams

# Every net with a load must carry its extracted wire, or the run is no flat
# timing. Drivers with no load at all (unread ports, unused SRAM and adder
# outputs) have no wire to extract.
set faults 0
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set kind ""
set open_drivers 0
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (.*) drivers} $line -> count kind]} {
        puts $line
        continue
    }
    set name [string trim $line]
    if {$name eq "" || $kind eq ""} continue
    set driver [get_pins -quiet $name]
    if {[llength $driver]} {
        set net [get_nets -quiet -of_objects $driver]
    } elseif {[llength [get_ports -quiet $name]]} {
        set net [get_nets -quiet $name]
    } else {
        puts "FAIL: annotation report names $name, which is neither pin nor port"
        incr faults
        continue
    }
    set loads [expr {[llength $net] ? [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] - 1 : 0}]
    if {$loads > 0} {
        puts "FAIL: $kind driver $name has loads but no extracted wire"
        incr faults
    } else {
        incr open_drivers
    }
}
puts "drivers without a load, so without a wire: $open_drivers"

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
    lappend groups quad_inputs 1 [list -from [get_ports {quad_valid quad_data[*]}]]
    lappend groups quad_ready 1 [list -to [get_ports quad_ready]]
    lappend groups fill_inputs 1 [list -from [get_ports {fill_req_ready fill_rsp_valid fill_rsp_data[*]}]]
    lappend groups fill_outputs 1 [list -to [get_ports {fill_req_valid fill_req_data[*] fill_rsp_ready}]]
    lappend groups ahb_inputs 1 [list -from [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]]
    lappend groups ahb_outputs 1 [list -to [get_ports {hreadyout hresp hrdata[*] pm_trip}]]
    lappend groups tap_outputs 1 [list -to [get_ports {tap*_valid tap*_data[*]}]]
    lappend groups tap_inputs 1 [list -from [get_ports tap*_ready]]
    lappend groups clk_sns 1 [list -to [get_clocks clk_sns]]
    lappend groups from_clk_sns 1 [list -from [get_clocks clk_sns]]
    set sensor [get_cells -filter "ref_name == tdsensor" *]
    lappend groups sensor_inputs 1 [list -to [get_pins -of_objects $sensor -filter "direction == input"]]
    lappend groups sensor_outputs 1 [list -through [get_pins -of_objects $sensor -filter "direction == output"]]
}

# Clock arrival of the registers on each port group against the flat mean of
# their clock, the mean over every register of the flat design. The ASAP7
# rule for port registers at sign-off is 30 ps, and it is the limit here too.
set port_limit [expr {[info exists env(KTEX_PORT_LIMIT_PS)] ? $env(KTEX_PORT_LIMIT_PS) : 30.0}]
proc arrival {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    expr {($early + $late) / 2.0}
}

proc clock_pins {cells} {
    set pins {}
    foreach cell $cells {
        foreach pin [get_pins -of_objects $cell -filter "is_clock == 1 && direction == input"] {
            lappend pins $pin
        }
    }
    return $pins
}

# Registers on the paths of a port group: what captures from its inputs,
# launches to its outputs, or sits at either end of a path through its pins.
proc port_registers {ends} {
    set cells {}
    foreach {side pins} $ends {
        if {![llength $pins]} continue
        foreach path [find_timing_paths $side $pins -path_delay max -group_path_count 100000 \
                          -endpoint_path_count 1 -unique_paths_to_endpoint] {
            set points [dict get {-from endpoint -to startpoint -through {startpoint endpoint}} $side]
            foreach point $points {
                set pin [get_property $path $point]
                if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
                lappend cells $cell
            }
        }
    }
    return [lsort -unique $cells]
}

set port_groups {}
if {$level eq "ktex_top"} {
    lappend port_groups quad clk_core [list -from [get_ports {quad_valid quad_data[*]}] -to [get_ports quad_ready]]
    foreach lane {0 1 2 3} {
        lappend port_groups tap$lane clk_core [list -from [get_ports tap${lane}_ready] \
            -to [get_ports "tap${lane}_valid tap${lane}_data[*]"]]
    }
    lappend port_groups fill clk_core [list -from [get_ports {fill_req_ready fill_rsp_valid fill_rsp_data[*]}] \
        -to [get_ports {fill_req_valid fill_req_data[*] fill_rsp_ready}]]
    lappend port_groups ahb clk_fab [list -from [get_ports {hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}] \
        -to [get_ports {hreadyout hresp hrdata[*] pm_trip}]]
    foreach lane {0 1 2 3} {
        lappend port_groups cmap_lane$lane clk_core [list -through [get_pins u_lane$lane/pix_*]]
        lappend port_groups lane${lane}_cmap clk_core [list -through [get_pins u_cmap/lane${lane}_rel_*]]
    }
}

set skew [open $out/clock_arrival.txt w]
puts $skew "flat mean clock arrival ($mode, $corner), ps"
foreach clock {clk_core clk_fab} {
    set mean($clock) [mean_clock_arrival $clock]
    puts $skew [format "%-10s %8.1f" $clock $mean($clock)]
}
puts $skew ""

# each level's own registers against the flat mean, since the top's tree
# places each partition's clock by its pin
set core_pins [all_registers -clock clk_core -edge_triggered -clock_pins]
set levels [list top {}]
dict for {level_name instances} $placements {
    foreach instance $instances { lappend levels $instance $instance/ }
}
puts $skew [format "%-12s %6s %8s %8s %8s" level count earliest mean latest]
foreach {label prefix} $levels {
    set offsets {}
    foreach pin $core_pins {
        set name [get_full_name [get_cells -of_objects $pin]]
        set inside [expr {$prefix eq "" ? [string first / $name] < 0 : [string match $prefix* $name]}]
        if {!$inside || [get_property [get_cells -of_objects $pin] is_macro]} continue
        lappend offsets [expr {[arrival $pin] - $mean(clk_core)}]
    }
    if {![llength $offsets]} continue
    puts $skew [format "%-12s %6d %8.1f %8.1f %8.1f" $label [llength $offsets] [tcl::mathfunc::min {*}$offsets] \
        [expr {[tcl::mathop::+ {*}$offsets] / [llength $offsets]}] [tcl::mathfunc::max {*}$offsets]]
}
puts $skew ""
puts $skew "port registers against their clock's flat mean, ps"
puts $skew [format "%-12s %-9s %6s %8s %8s %8s %8s" group clock count earliest mean latest gates]
foreach {name clock ends} $port_groups {
    set cells [port_registers $ends]
    set offsets {}
    set gates {}
    foreach pin [clock_pins $cells] {
        set cell [get_cells -of_objects $pin]
        if {[get_property $cell is_macro]} continue
        set offset [expr {[arrival $pin] - $mean($clock)}]
        if {[string match ICG* [get_property $cell ref_name]]} {
            lappend gates $offset
        } else {
            lappend offsets $offset
        }
    }
    if {![llength $offsets]} {
        puts "FAIL: port group $name reaches no register"
        puts $skew [format "%-12s %-9s %6s" $name $clock 0]
        incr faults
        continue
    }
    set farthest [lindex [lsort -real -decreasing [lmap offset $offsets { expr {abs($offset)} }]] 0]
    if {$farthest > $port_limit} {
        puts [format "FAIL: port group %s has registers up to %.1f ps from the flat mean of %s (limit %.1f)" \
            $name $farthest $clock $port_limit]
        incr faults
    }
    set sum [tcl::mathop::+ {*}$offsets]
    set gate [expr {[llength $gates] ? [format %.1f [tcl::mathfunc::min {*}$gates]] : "none"}]
    puts $skew [format "%-12s %-9s %6d %8.1f %8.1f %8.1f %8s" $name $clock [llength $offsets] \
        [tcl::mathfunc::min {*}$offsets] [expr {$sum / [llength $offsets]}] [tcl::mathfunc::max {*}$offsets] $gate]
}
close $skew
puts [read [open $out/clock_arrival.txt]]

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

# the worst path of each side, passing or not
report_checks -path_delay max -fields {slew capacitance} -digits 1 > $out/worst_paths.txt
report_checks -path_delay min -fields {slew capacitance} -digits 1 >> $out/worst_paths.txt

puts "flat timing of $level ($mode, $corner): [expr {$faults ? {FAIL} : {PASS}}]"
exit [expr {$faults ? 1 : 0}]
