# Supply pins where the bumps land
#
# VDD and VSS take a 16 um pin on each of their M9 straps at every other M8
# pitch, as a bump pad would. VDD_SNS has one bump, on an M9 strap above the
# sensor.

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set m9 [$tech findLayer M9]

# sensor bump strap
# The grid generator trims an M9 strap that nothing above joins, so the
# strap is drawn here. It lands on the sensor's M8 straps through the same
# M8 to M9 via arrays as the top's straps, which are as wide.
set sensor_net [$block findNet VDD_SNS]
set core_via NULL
foreach swire [[$block findNet VDD] getSWires] {
    foreach sbox [$swire getWires] {
        if {[$sbox isVia] && [$sbox getBlockVia] ne "NULL"} {
            set via [$sbox getBlockVia]
            if {[[$via getBottomLayer] getName] eq "M8" && [[$via getTopLayer] getName] eq "M9"} {
                set core_via $via
            }
        }
    }
}
set strap_width [ord::microns_to_dbu 1.6]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "tdsensor"} continue
    if {$core_via eq "NULL"} {
        error "supply pins: the top grid has no M8 to M9 via to reuse for VDD_SNS"
    }
    set box [$inst getBBox]

    # The top's M9 straps may cross the sensor. The bump strap takes the
    # place nearest the sensor's middle that keeps 1 um from all of them.
    set taken {}
    foreach net_name {VDD VSS} {
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [$sbox getTechLayer] eq $m9 && [$sbox yMax] > [$box yMin] && [$sbox yMin] < [$box yMax]} {
                    lappend taken [list [$sbox xMin] [$sbox xMax]]
                }
            }
        }
    }
    set clearance [ord::microns_to_dbu 1.0]
    set step [ord::microns_to_dbu 0.08]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set middle ""
    for {set offset 0} {$offset < [$box dx] / 2 && $middle eq ""} {incr offset $step} {
        foreach place [list [expr {$centre - $offset}] [expr {$centre + $offset}]] {
            set low [expr {$place - $strap_width / 2}]
            set high [expr {$place + $strap_width / 2}]
            if {$low < [$box xMin] || $high > [$box xMax]} continue
            set free 1
            foreach span $taken {
                if {$low < [lindex $span 1] + $clearance && [lindex $span 0] - $clearance < $high} {
                    set free 0
                }
            }
            if {$free && $middle eq ""} {
                set middle $place
            }
        }
    }
    if {$middle eq ""} {
        error "supply pins: the top's M9 straps leave no room for the VDD_SNS bump strap above [$inst getName]"
    }
    set strap [odb::dbSWire_create $sensor_net ROUTED]
    odb::dbSBox_create $strap $m9 [expr {$middle - $strap_width / 2}] [$box yMin] \
        [expr {$middle + $strap_width / 2}] [$box yMax] STRIPE
    set vias 0
    foreach swire [$sensor_net getSWires] {
        foreach sbox [$swire getWires] {
            if {![$sbox isVia] && [$sbox getTechLayer] eq $m8 && [$sbox xMin] <= $middle && [$sbox xMax] >= $middle} {
                odb::dbSBox_create $strap $core_via $middle [expr {([$sbox yMin] + [$sbox yMax]) / 2}] STRIPE
                incr vias
            }
        }
    }
    puts "supply pins: VDD_SNS strap above [$inst getName] with $vias via arrays of [llength [$core_via getBoxes]] shapes"
}

# pins
set bump_pitch [ord::microns_to_dbu 43.2]
set bump_length [ord::microns_to_dbu 16.0]
foreach net_name {VDD VSS VDD_SNS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} continue
    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT
    set pins 0
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [$sbox getTechLayer] ne $m9} continue
            set x0 [$sbox xMin]
            set x1 [$sbox xMax]
            set y0 [$sbox yMin]
            set y1 [$sbox yMax]
            if {$net_name eq "VDD_SNS"} {
                set spans [list $y0 $y1]
            } else {
                set spans {}
                for {set y [expr {$y0 + $bump_pitch / 2}]} {$y + $bump_length / 2 <= $y1} {incr y $bump_pitch} {
                    lappend spans [expr {$y - $bump_length / 2}] [expr {$y + $bump_length / 2}]
                }
            }
            foreach {low high} $spans {
                set bpin [odb::dbBPin_create $bterm]
                odb::dbBox_create $bpin $m9 $x0 $low $x1 $high
                $bpin setPlacementStatus FIRM
                incr pins
            }
        }
    }
    puts "supply pins: $pins on $net_name"
}
