# Floorplan check of a placed level against the plan and the flow's settings
#
# Run from the project root in openroad, with CHECK_LEVEL (ktex_lane,
# ktex_cmap or ktex_top), CHECK_DEF and CHECK_LEFS (the macros' LEFs) set.
# Exits with 1 on any fault.

source scripts/flow_settings.tcl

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
set faults {}
set notes {}

proc um {value} {
    ord::dbu_to_microns $value
}

proc box_um {box} {
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

proc overlaps {a b} {
    lassign $a ax0 ay0 ax1 ay1
    lassign $b bx0 by0 bx1 by1
    expr {$ax0 < $bx1 - 1e-4 && $bx0 < $ax1 - 1e-4 && $ay0 < $by1 - 1e-4 && $by0 < $ay1 - 1e-4}
}

proc grow {box dx dy} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $dx}] [expr {$y0 - $dy}] [expr {$x1 + $dx}] [expr {$y1 + $dy}]
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    } else {
        lappend cells $inst
    }
}

# utilization: cells and taps over the core less macros and their halos
set halo_x [dict get $settings MACRO_ROWS_HALO_X]
set halo_y [dict get $settings MACRO_ROWS_HALO_Y]
set core [box_um [$block getCoreArea]]
lassign $core core_x0 core_y0 core_x1 core_y1
set free_area [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]
foreach inst $macros {
    lassign [grow [box_um [$inst getBBox]] $halo_x $halo_y] x0 y0 x1 y1
    set free_area [expr {$free_area - ($x1 - $x0) * ($y1 - $y0)}]
}
set cell_area 0.0
foreach inst $cells {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
}
set utilization [expr {$cell_area / $free_area}]
puts [format "utilization: %.1f%% of %.0f um2" [expr {100 * $utilization}] $free_area]
# A partition is sized for its target. Above 70% the router is expected to
# fail, at any level.
if {$level ne "ktex_top"} {
    set target [dict get $settings KTEX_UTILIZATION]
    if {$utilization < $target - 0.01} {
        lappend faults [format "utilization %.1f%% is below the target of %.0f%%" [expr {100 * $utilization}] [expr {100 * $target}]]
    }
}
if {$utilization > 0.70} {
    lappend faults [format "utilization %.1f%% is above 70%%" [expr {100 * $utilization}]]
}

# keep-outs: placement blockages, macro halos and the sensor's 4 um halo
set keepouts {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSoft]} {
        lappend keepouts [list "placement blockage" [box_um [$blockage getBBox]]]
    }
}
# Rows end on whole sites, so a cell may reach up to one site into a halo.
set site 0.054
foreach inst $macros {
    set box [box_um [$inst getBBox]]
    lappend keepouts [list "[$inst getName] and its halo" [grow $box [expr {$halo_x - $site}] [expr {$halo_y - $site}]]]
    if {[[$inst getMaster] getName] eq "tdsensor"} {
        lappend keepouts [list "the halo of [$inst getName]" [grow $box 4.0 4.0]]
    }
}
set intruders 0
foreach inst $cells {
    set box [box_um [$inst getBBox]]
    foreach keepout $keepouts {
        lassign $keepout what area
        if {[overlaps $box $area]} {
            incr intruders
            if {$intruders <= 10} {
                lappend faults "[$inst getName] lies in $what"
            }
        }
    }
}
if {$intruders > 10} {
    lappend faults "and [expr {$intruders - 10}] more cells in keep-outs"
}

# The sensor halo reaches into the partitions. With their placed DEFs given
# in CHECK_PARTITION_DEFS (master=file ...), their own cells are held to it.
set halos [lmap inst $macros {
    if {[[$inst getMaster] getName] ne "tdsensor"} continue
    grow [box_um [$inst getBBox]] 4.0 4.0
}]
foreach pair [expr {[info exists ::env(CHECK_PARTITION_DEFS)] ? $::env(CHECK_PARTITION_DEFS) : ""}] {
    lassign [split $pair =] master_name def_file
    set channel [open $def_file]
    set text [read $channel]
    close $channel
    set components [string range $text [string first "\nCOMPONENTS" $text] [string first "\nEND COMPONENTS" $text]]
    set units 1000.0
    regexp {UNITS DISTANCE MICRONS ([0-9]+)} $text -> units
    set master [[ord::get_db] findMaster $master_name]
    if {[regexp {DIEAREA \( 0 0 \) \( ([0-9]+) ([0-9]+) \)} $text -> width height]
        && (abs($width / double($units) - [um [$master getWidth]]) > 1e-3
            || abs($height / double($units) - [um [$master getHeight]]) > 1e-3)} {
        lappend faults "$def_file is not the layout that the abstract of $master_name was made from"
        continue
    }
    foreach inst $macros {
        if {[[$inst getMaster] getName] ne $master_name} continue
        lassign [box_um [$inst getBBox]] origin_x origin_y origin_x1
        set mirrored [expr {[$inst getOrient] eq "MY"}]
        set count 0
        foreach {match cell master x y} [regexp -all -inline {\n\s*- (\S+) (\S+) [^;]*?(?:PLACED|FIXED) \( (-?[0-9]+) (-?[0-9]+) \)} $components] {
            set cell_master [[ord::get_db] findMaster $master]
            if {$cell_master eq "NULL" || [$cell_master isBlock]} continue
            set width [um [$cell_master getWidth]]
            set local_x [expr {$x / double($units)}]
            set global_x [expr {$mirrored ? $origin_x1 - $local_x - $width : $origin_x + $local_x}]
            set global_y [expr {$origin_y + $y / double($units)}]
            set box [list $global_x $global_y [expr {$global_x + $width}] [expr {$global_y + [um [$cell_master getHeight]]}]]
            foreach halo $halos {
                if {[overlaps $box $halo]} {
                    incr count
                    if {$count <= 3} {
                        lappend faults "[$inst getName]/$cell lies in the sensor halo"
                    }
                }
            }
        }
        if {$count > 3} {
            lappend faults "and [expr {$count - 3}] more cells of [$inst getName] in the sensor halo"
        }
    }
}

# macros: upright or mirrored about the y axis only, since a turned SRAM's
# M4 supply stripes would run along the M5 straps
foreach inst $macros {
    if {[$inst getOrient] ni {R0 MY}} {
        lappend faults "macro [$inst getName] is [$inst getOrient], only R0 and MY are allowed"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend faults "macro [$inst getName] is not fixed"
    }
}

# pin sides of each level
set sides [dict create \
    ktex_lane {
        south {clk_core rst_core_n pix_* rel_* cfg_* evt_* scan_*}
        north {tap_*}
    } \
    ktex_cmap {
        south {quad_*}
        north {lane*_* clk_core rst_core_n}
        west {fill_* cfg_* evt_* scan_*}
    } \
    ktex_top {
        south {quad_* clk_core scan_*}
        north {tap*}
        west {fill_* h* pm_trip rst_* clk_fab clk_sns}
    }]
lassign [box_um [$block getDieArea]] die_x0 die_y0 die_x1 die_y1
set pins {}
set max_layer [dict get $settings MAX_ROUTING_LAYER]
set max_level [[[ord::get_db_tech] findLayer $max_layer] getRoutingLevel]
foreach bterm [$block getBTerms] {
    if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        lappend faults "port $name has no pin"
        continue
    }
    set box {}
    foreach bpin $bpins {
        foreach shape [$bpin getBoxes] {
            set box [box_um $shape]
            if {[[$shape getTechLayer] getRoutingLevel] > $max_level} {
                lappend faults "port $name is on [[$shape getTechLayer] getName], above $max_layer"
            }
        }
    }
    lassign $box x0 y0 x1 y1
    set side [expr {$y0 <= $die_y0 + 1e-3 ? "south" : $y1 >= $die_y1 - 1e-3 ? "north" : $x0 <= $die_x0 + 1e-3 ? "west" : $x1 >= $die_x1 - 1e-3 ? "east" : "inside"}]
    dict set pins $name [list $side [expr {($x0 + $x1) / 2}]]
    set wanted ""
    dict for {edge patterns} [dict get $sides $level] {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} {
                set wanted $edge
            }
        }
    }
    if {$wanted eq ""} {
        lappend faults "port $name has no side in the plan"
    } elseif {$side ne $wanted} {
        lappend faults "port $name is on the $side side, the plan puts it $wanted"
    }
}

# top: each tap port above its lane, scan at the west end of the south edge
if {$level eq "ktex_top"} {
    set lanes {}
    set cmap ""
    foreach inst $macros {
        switch [[$inst getMaster] getName] {
            ktex_lane { lappend lanes [list [$inst getName] [box_um [$inst getBBox]]] }
            ktex_cmap { set cmap [box_um [$inst getBBox]] }
        }
    }
    set lanes [lsort -dictionary -index 0 $lanes]
    dict for {name pin} $pins {
        lassign $pin side x
        if {[regexp {^tap([0-9])_} $name -> index]} {
            lassign [lindex $lanes $index 1] lane_x0 - lane_x1
            if {$x < $lane_x0 || $x > $lane_x1} {
                lappend faults "port $name is not above lane $index"
            }
        }
        if {[string match scan_* $name] && $cmap ne "" && $x > [lindex $cmap 0]} {
            lappend faults "port $name is east of the cmap's west edge"
        }
    }
}

# channels between partitions: at most 10 um wherever two face each other
set partitions [lmap inst $macros {
    if {[[$inst getMaster] getName] ni {ktex_lane ktex_cmap}} continue
    list [$inst getName] [box_um [$inst getBBox]]
}]
foreach first $partitions {
    lassign $first name_a box_a
    lassign $box_a ax0 ay0 ax1 ay1
    foreach second $partitions {
        lassign $second name_b box_b
        lassign $box_b bx0 by0 bx1 by1
        # b to the east of a, or b above a, facing over a shared span
        set gaps {}
        if {$bx0 >= $ax1 && $ay0 < $by1 && $by0 < $ay1} {
            lappend gaps [expr {$bx0 - $ax1}] [list [expr {$ax1 + 1e-3}] [expr {max($ay0, $by0)}] [expr {$bx0 - 1e-3}] [expr {min($ay1, $by1)}]]
        }
        if {$by0 >= $ay1 && $ax0 < $bx1 && $bx0 < $ax1} {
            lappend gaps [expr {$by0 - $ay1}] [list [expr {max($ax0, $bx0)}] [expr {$ay1 + 1e-3}] [expr {min($ax1, $bx1)}] [expr {$by0 - 1e-3}]]
        }
        foreach {gap between} $gaps {
            set blocked 0
            foreach third $partitions {
                if {[lindex $third 0] ni [list $name_a $name_b] && [overlaps [lindex $third 1] $between]} {
                    set blocked 1
                }
            }
            if {!$blocked && $gap > 10.0 + 1e-3} {
                lappend faults [format "the channel between %s and %s is %.3f um, above 10" $name_a $name_b $gap]
            }
        }
    }
}

# routing layers: partitions end at M6, the top at M7
set wanted_layer [expr {$level eq "ktex_top" ? "M7" : "M6"}]
if {$max_layer ne $wanted_layer} {
    lappend faults "the flow routes $level up to $max_layer, the plan says $wanted_layer"
}
foreach inst $macros {
    set master [$inst getMaster]
    if {[$master getName] ni {ktex_lane ktex_cmap}} continue
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach shape [$mpin getGeometry] {
                set layer [$shape getTechLayer]
                if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > 6} {
                    lappend faults "[$master getName] has pin [$mterm getName] on [$layer getName], above M6"
                }
            }
        }
    }
}

# scan chains: from scan_in[k] through flops and partitions to scan_out[k]
proc scan_flops {block} {
    set flops {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && [$master findMTerm SI] ne "NULL" && [$master findMTerm SE] ne "NULL"} {
            lappend flops $inst
        }
    }
    return $flops
}

proc output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return NULL
}

# Next links of a chain from a net: scan inputs of flops or partitions and
# scan output ports, looking through buffers and inverters
proc chain_links {net} {
    set links {}
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend links [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {$pin eq "SI"} {
                lappend links [list flop $inst]
            } elseif {[$master isBlock] && [string match scan_in* $pin]} {
                lappend links [list block $inst [string map {scan_in scan_out} $pin]]
            } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
                lappend nets [output_net $inst]
            }
        }
    }
    return $links
}

# The clock port that reaches a register, through buffers, inverters and gates
proc clock_root {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set next [$driver findITerm CLK]
        if {$next eq "NULL"} {
            set next [$driver findITerm A]
        }
        if {$next eq "NULL"} break
        set net [$next getNet]
    }
    return "?"
}

# The cell that drives a net, looking back through buffers and inverters
proc source_of {net} {
    for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName]]} {
            return $driver
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Until the chains are stitched, each flop's scan input takes its own output.
set flops [scan_flops $block]
set unstitched 0
foreach flop $flops {
    if {[source_of [[$flop findITerm SI] getNet]] eq $flop} {
        incr unstitched
    }
}
if {![llength $flops]} {
    lappend notes "no scan flops yet"
} elseif {$unstitched == [llength $flops]} {
    lappend notes "scan chains are not stitched yet ($unstitched flops)"
} else {
    set on_chain {}
    set chains 0
    foreach bterm [$block getBTerms] {
        if {![regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} continue
        incr chains
        set net [$bterm getNet]
        set clocks {}
        set length 0
        set end ""
        while {$end eq ""} {
            set links [chain_links $net]
            if {[llength $links] != 1} {
                lappend faults "chain $index forks or stops after $length flops ([llength $links] next links)"
                break
            }
            lassign [lindex $links 0] kind what pin
            switch $kind {
                port {
                    set end $what
                }
                flop {
                    if {[dict exists $on_chain [$what getName]]} {
                        lappend faults "chain $index meets [$what getName] a second time"
                        break
                    }
                    dict set on_chain [$what getName] $index
                    dict set clocks [clock_root $what] 1
                    incr length
                    set net [output_net $what]
                }
                block {
                    set net [[$what findITerm $pin] getNet]
                    incr length
                }
            }
        }
        if {$end ne "" && $end ne "scan_out\[$index\]"} {
            lappend faults "chain $index ends at $end"
        }
        if {[dict size $clocks] > 1} {
            lappend faults "chain $index mixes the clocks [dict keys $clocks]"
        }
    }
    set missing [expr {[llength $flops] - [dict size $on_chain]}]
    if {$missing} {
        lappend faults "$missing scan flops are on no chain"
    }
    puts "scan: $chains chains, [dict size $on_chain] flops"
}

# spare cells: islands, mix, ties, places and reach
proc base_name {master} {
    regsub {_ASAP7_75t_[A-Z]+$} [$master getName] {}
}

set wanted_mixes {}
foreach {kind key} {core KTEX_SPARE_MIX port KTEX_SPARE_PORT_MIX} {
    set wanted {}
    if {[dict exists $settings $key]} {
        foreach {name count} [dict get $settings $key] {
            dict set wanted $name $count
        }
    }
    dict set wanted_mixes $kind $wanted
}
# Spares that an ECO has put to use, from its change log: each of their
# inputs must be driven, and the other rules of a spare no longer apply.
set used_spares {}
if {[info exists env(CHECK_USED_SPARES)]} {
    foreach log $env(CHECK_USED_SPARES) {
        set channel [open $log]
        gets $channel
        while {[gets $channel line] >= 0} {
            set name [lindex [split $line \t] 0]
            if {[string match spare_* $name]} { dict set used_spares $name 1 }
        }
        close $channel
    }
}

set islands {}
set registers {}
foreach inst $cells {
    set name [$inst getName]
    if {[regexp {^spare_(p?[0-9]+)_} $name -> island]} {
        dict lappend islands $island $inst
    } elseif {[regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
        lappend registers $inst
    }
}
set spare_clock [dict get $settings KTEX_SPARE_CLOCK]
set core_islands [llength [lsearch -all -regexp [dict keys $islands] {^[0-9]+$}]]
set port_islands [expr {[dict size $islands] - $core_islands}]
set wanted_port [expr {[dict exists $settings KTEX_SPARE_PORT_ISLANDS] ? [dict get $settings KTEX_SPARE_PORT_ISLANDS] : 0}]
if {$core_islands != [dict get $settings KTEX_SPARE_ISLANDS] || $port_islands != $wanted_port} {
    lappend faults "$core_islands spare islands and $port_islands in port rows, the flow places [dict get $settings KTEX_SPARE_ISLANDS] and $wanted_port"
}

# Repeater space of the top: the channel between a partition and those above it
set channels {}
foreach lower $partitions {
    lassign [lindex $lower 1] lx0 ly0 lx1 ly1
    set above {}
    foreach upper $partitions {
        lassign [lindex $upper 1] ux0 uy0 ux1 uy1
        if {$uy0 < $ly1 || $uy0 - $ly1 > 10.5 || min($lx1, $ux1) <= max($lx0, $ux0)} continue
        lappend above [lindex $upper 1]
    }
    if {![llength $above]} continue
    set x0 [tcl::mathfunc::min {*}[lmap box $above {lindex $box 0}]]
    set x1 [tcl::mathfunc::max {*}[lmap box $above {lindex $box 2}]]
    set y1 [tcl::mathfunc::min {*}[lmap box $above {lindex $box 1}]]
    lappend channels [list [expr {max($lx0, $x0)}] $ly1 [expr {min($lx1, $x1)}] $y1]
}

set centres {}
set spare_count 0
dict for {island members} $islands {
    set mix {}
    set sum_x 0.0
    set sum_y 0.0
    foreach inst $members {
        dict incr mix [base_name [$inst getMaster]]
        lassign [box_um [$inst getBBox]] x0 y0 x1 y1
        set sum_x [expr {$sum_x + ($x0 + $x1) / 2}]
        set sum_y [expr {$sum_y + ($y0 + $y1) / 2}]
        incr spare_count
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            lappend faults "spare [$inst getName] is not fixed"
        }
        foreach area $channels {
            if {[overlaps [list $x0 $y0 $x1 $y1] $area]} {
                lappend faults "spare [$inst getName] lies in the channel between partitions"
            }
        }

        if {[dict exists $used_spares [$inst getName]]} {
            foreach iterm [$inst getITerms] {
                if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || [$iterm isOutputSignal]} continue
                set net [$iterm getNet]
                set driven 0
                if {$net ne "NULL"} {
                    foreach other [$net getITerms] {
                        if {[$other isOutputSignal]} { set driven 1 }
                    }
                    if {[llength [$net getBTerms]]} { set driven 1 }
                }
                if {!$driven} {
                    lappend faults "spare [$inst getName]/[[$iterm getMTerm] getName], used by an ECO, has no driver"
                }
            }
            continue
        }

        # inputs from the island's own tie cells, outputs open
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
            set net [$iterm getNet]
            set pin [$mterm getName]
            if {[$iterm isOutputSignal]} {
                if {[string match TIE* [base_name [$inst getMaster]]]} continue
                if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                    lappend faults "spare [$inst getName]/$pin drives [$net getName]"
                }
                continue
            }
            if {$pin eq "CLK"} {
                if {[clock_root $inst] ne $spare_clock} {
                    lappend faults "spare [$inst getName]/CLK is not on $spare_clock"
                }
                continue
            }
            set tie [expr {$pin in {SETN RESETN} ? "TIEHIx1" : "TIELOx1"}]
            set driver ""
            if {$net ne "NULL"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} {
                        set driver [$other getInst]
                    }
                }
            }
            if {$driver eq "" || [base_name [$driver getMaster]] ne $tie
                || ![string match spare_${island}_* [$driver getName]]} {
                lappend faults "spare [$inst getName]/$pin is not tied by its island's $tie"
            }
        }
    }
    set wanted_mix [dict get $wanted_mixes [expr {[string match p* $island] ? "port" : "core"}]]
    if {[lsort -stride 2 $mix] ne [lsort -stride 2 $wanted_mix]} {
        lappend faults "spare island $island holds [lsort -stride 2 $mix], the flow places [lsort -stride 2 $wanted_mix]"
    }
    set centre_y [expr {$sum_y / [llength $members]}]
    lappend centres [list [expr {$sum_x / [llength $members]}] $centre_y]
    if {[string match p* $island] && [llength $partitions]} {
        set low [tcl::mathfunc::min {*}[lmap item $partitions {lindex $item 1 1}]]
        set high [tcl::mathfunc::max {*}[lmap item $partitions {lindex $item 1 3}]]
        if {$centre_y > $low && $centre_y < $high} {
            lappend faults "spare island $island is not in a port row"
        }
    }
}

# every register of the level within reach of an island
set reach [dict get $settings KTEX_SPARE_REACH]
set farthest 0.0
set farthest_name ""
set beyond 0
foreach inst $registers {
    lassign [box_um [$inst getBBox]] x0 y0 x1 y1
    set nearest ""
    foreach centre $centres {
        set gap [expr {hypot(($x0 + $x1) / 2 - [lindex $centre 0], ($y0 + $y1) / 2 - [lindex $centre 1])}]
        if {$nearest eq "" || $gap < $nearest} {
            set nearest $gap
        }
    }
    if {$nearest eq ""} break
    if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_name [$inst getName]
    }
    if {$nearest > $reach} {
        incr beyond
        if {$beyond <= 3} {
            lappend faults [format "register %s is %.1f um from the nearest spare island, above %s" [$inst getName] $nearest $reach]
        }
    }
}
if {$beyond > 3} {
    lappend faults "and [expr {$beyond - 3}] more registers beyond $reach um of a spare island"
}
puts [format "spares: %d islands, %d cells (%d used by ECOs), farthest register %.1f um from an island (%s), reach %s um" \
    [dict size $islands] $spare_count [dict size $used_spares] $farthest $farthest_name $reach]

foreach note $notes {
    puts "note: $note"
}
foreach fault $faults {
    puts "FAULT: $fault"
}
puts "floorplan check of $level: [llength $faults] faults"
exit [expr {[llength $faults] > 0}]
