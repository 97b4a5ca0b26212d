# Partition floorplan targets
source flow/open.tcl

set database $build/placed.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
puts "check: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

proc fail {message} {
    lappend ::failures $message
}

# Targets of the partition floorplan
set utilization_target 50.0
set utilization_margin 8.0
set routing_top M5
set pin_sides {
    ring_prev_* west M4
    ring_next_* east M4
    ctrl_* north M5
    load_* north M5
    drain_* north M5
    stat_* north M5
    clk south M5
    rst_n south M5
    scan_* south M5
}
set bank_gap 24.0

# Hold the settings to the targets
if {$target_utilization != $utilization_target} {
    fail "settings: target utilization $target_utilization, expected $utilization_target"
}
if {$max_routing_layer ne $routing_top || $strap_layer ne $routing_top} {
    fail "settings: routing ends on $max_routing_layer with straps on $strap_layer, expected $routing_top"
}
if {$horizontal_pin_layer ne "M4" || $vertical_pin_layer ne "M5"} {
    fail "settings: pins on $horizontal_pin_layer and $vertical_pin_layer, expected M4 and M5"
}

# Measure utilization: cells, taps and macros over the core
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set used [expr {$used + [$master getWidth] * [$master getHeight] / $dbu / $dbu}]
}
set utilization [expr {100.0 * $used / $core_area}]
puts [format "check: utilization %.1f%% of %.0f um2" $utilization $core_area]
if {abs($utilization - $utilization_target) > $utilization_margin} {
    fail [format "utilization: %.1f%%, target %.0f%% within %.0f points" $utilization $utilization_target $utilization_margin]
}

# Check pin sides and layers
set die [$block getDieArea]
set ring_heights {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set expected {}
    foreach {pattern side layer} $pin_sides {
        if {[string match $pattern $name]} {
            set expected [list $side $layer]
            break
        }
    }
    if {$expected eq {}} {
        fail "pins: $name has no side"
        continue
    }
    lassign $expected side layer
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            set found [dict get {1 west 2 east 3 south 4 north} [expr {
                [$box xMin] == [$die xMin] ? 1 : [$box xMax] == [$die xMax] ? 2 :
                [$box yMin] == [$die yMin] ? 3 : [$box yMax] == [$die yMax] ? 4 : 0}] ]
            set pin_layer [[$box getTechLayer] getName]
            if {$found ne $side || $pin_layer ne $layer} {
                fail "pins: $name is on the $found edge on $pin_layer, expected $side on $layer"
            }
            if {[string match ring_* $name]} {
                dict set ring_heights $name [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
    }
}
if {[catch {dict size $ring_heights}] || [dict size $ring_heights] == 0} {
    fail "pins: no ring pins found"
}
dict for {name height} $ring_heights {
    if {![string match ring_prev_* $name]} {
        continue
    }
    set partner [string map {ring_prev_ ring_next_} $name]
    if {![dict exists $ring_heights $partner] || [dict get $ring_heights $partner] != $height} {
        fail "pins: $name and $partner are not at one height"
    }
}
puts "check: [llength [$block getBTerms]] pins, [dict size $ring_heights] ring pins"

# Check the banks: slot A on the north edge, slot B on the south edge, in
# facing pairs (MY then R0) with the pin gap between them
set core_top [expr {[$core yMax] / $dbu}]
set core_bottom [expr {[$core yMin] / $dbu}]
foreach slot {a b} {
    set banks {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [string match u_bank_${slot}* [$inst getName]]} {
            lappend banks [list [$inst getName] $inst]
        }
    }
    if {[llength $banks] != 4} {
        fail "banks: slot $slot has [llength $banks] banks"
        continue
    }
    set banks [lsort -index 0 $banks]
    for {set index 0} {$index < 4} {incr index} {
        set inst [lindex $banks $index 1]
        set box [$inst getBBox]
        set expected_orientation [expr {$index % 2 ? "R0" : "MY"}]
        if {[$inst getOrient] ne $expected_orientation} {
            fail "banks: [$inst getName] is [$inst getOrient], expected $expected_orientation"
        }
        set top_gap [expr {$core_top - [$box yMax] / $dbu}]
        set bottom_gap [expr {[$box yMin] / $dbu - $core_bottom}]
        if {($slot eq "a" && $top_gap > 0.3) || ($slot eq "b" && $bottom_gap > 0.3)} {
            fail "banks: [$inst getName] does not stand on the [expr {$slot eq "a" ? "north" : "south"}] edge"
        }
        if {$index % 2} {
            set left [[lindex $banks [expr {$index - 1}] 1] getBBox]
            set gap [expr {([$box xMin] - [$left xMax]) / $dbu}]
            if {abs($gap - $bank_gap) > 0.5} {
                fail [format "banks: gap of %.2f um before [$inst getName], expected %.0f" $gap $bank_gap]
            }
        }
    }
}

# Check keep-outs: no row, and so no logic cell, within the halo of a macro
set halo [expr {round($macro_halo * $dbu)}]
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set box [$inst getBBox]
    foreach row [$block getRows] {
        set rows [$row getBBox]
        if {[$rows xMin] < [$box xMax] + $halo && [$box xMin] - $halo < [$rows xMax] &&
            [$rows yMin] < [$box yMax] + $halo && [$box yMin] - $halo < [$rows yMax]} {
            fail "keep-out: row [$row getName] enters the halo of [$inst getName]"
        }
    }
}

# Check that no wire or pin lies above the top routing layer
set top_level [[[[ord::get_db] getTech] findLayer $routing_top] getRoutingLevel]
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {[$wire isVia]} {
                continue
            }
            set layer [$wire getTechLayer]
            if {[$layer getRoutingLevel] > $top_level} {
                fail "layers: [$net getName] has a supply wire on [$layer getName]"
                break
            }
        }
    }
}

# Verdict
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "check: floorplan targets FAILED with [llength $failures] findings"
    exit 1
}
puts "check: floorplan targets passed"
