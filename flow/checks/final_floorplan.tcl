# Floorplan targets of the final layout
set level $::env(LEVEL)
set database build/$level/final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
if {![file exists $database]} {
    puts "FAIL no database at $database"
    puts "check: final floorplan FAILED, nothing to measure"
    exit 1
}
set_thread_count 2
puts "check: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures {}

proc fail {message} {
    lappend ::failures $message
}

proc um {value} {
    return [expr {$value / $::dbu}]
}

# Collect the outline's edges, each named by the side it faces. An edge
# that faces outward but lies inside the bounding box is an inner edge of
# the notch.
set points {}
set polygon [[$block getDieAreaPolygon] getPoints]
for {set index 0} {$index < [$polygon size]} {incr index} {
    set point [$polygon get $index]
    set corner [list [$point getX] [$point getY]]
    if {$corner ne [lindex $points 0] && $corner ne [lindex $points end]} {
        lappend points $corner
    }
}
set die [$block getDieArea]
set twice_area 0
for {set index 0} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % [llength $points]}]] x1 y1
    set twice_area [expr {$twice_area + $x0 * $y1 - $x1 * $y0}]
}
set turn [expr {$twice_area > 0 ? 1 : -1}]
set edges {}
for {set index 0} {$index < [llength $points]} {incr index} {
    lassign [lindex $points $index] x0 y0
    lassign [lindex $points [expr {($index + 1) % [llength $points]}]] x1 y1
    if {$x0 == $x1} {
        set side [expr {($y1 > $y0) == ($turn > 0) ? "east" : "west"}]
        set outer [expr {$side eq "east" ? $x0 == [$die xMax] : $x0 == [$die xMin]}]
    } else {
        set side [expr {($x1 < $x0) == ($turn > 0) ? "north" : "south"}]
        set outer [expr {$side eq "north" ? $y0 == [$die yMax] : $y0 == [$die yMin]}]
    }
    lappend edges [list [expr {$outer ? $side : "notch"}] \
        [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
}
puts "check: outline of [llength $points] corners"

# Find the die edge that a pin shape stands on
proc pin_edge {box} {
    foreach edge $::edges {
        lassign $edge name x0 y0 x1 y1
        if {$x0 == $x1} {
            if {([$box xMin] == $x0 || [$box xMax] == $x0) && [$box yMin] >= $y0 && [$box yMax] <= $y1} {
                return $name
            }
        } elseif {([$box yMin] == $y0 || [$box yMax] == $y0) && [$box xMin] >= $x0 && [$box xMax] <= $x1} {
            return $name
        }
    }
    return inside
}

# Find the side of a macro that its signal pins stand on
proc macro_pin_side {inst} {
    set box [$inst getBBox]
    set sides {}
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin [$iterm getBBox]
        set distances [list \
            [expr {[$pin xMin] - [$box xMin]}] west \
            [expr {[$box xMax] - [$pin xMax]}] east \
            [expr {[$pin yMin] - [$box yMin]}] south \
            [expr {[$box yMax] - [$pin yMax]}] north]
        set nearest [lindex [lsort -integer -stride 2 -index 0 $distances] 1]
        if {$nearest ni $sides} {
            lappend sides $nearest
        }
    }
    return [expr {[llength $sides] == 1 ? $sides : "mixed"}]
}

# Find the instances of one master, in order from west to east
proc macros_of {master {pattern *}} {
    set found {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] eq $master && [string match $pattern [$inst getName]]} {
            lappend found [list $inst [[$inst getBBox] xMin]]
        }
    }
    set ordered {}
    foreach entry [lsort -integer -index 1 $found] {
        lappend ordered [lindex $entry 0]
    }
    return $ordered
}

# Follow a net through buffers to the block pins that it reaches
proc reached_block_pins {net pattern} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[$master isBlock] && [string match $pattern [[$iterm getMTerm] getName]]} {
            lappend found [$inst getName]
        } elseif {[string match BUF* [$master getName]]} {
            lappend found {*}[reached_block_pins [[$inst findITerm Y] getNet] $pattern]
        }
    }
    return $found
}

# Set the pin sides of each level: port pattern, edge and layer (any
# layer when empty), and the pin count of an edge where the specification
# gives one
if {$level eq "stc_partition"} {
    set pin_sides {
        ring_prev_* west M4
        ring_next_* east M4
        ctrl_* north {}
        load_* north {}
        drain_* north {}
        stat_* north {}
        clk south {}
        rst_n south {}
        scan_* south {}
    }
    set edge_counts {west 260 east 260 north 221}
} else {
    set pin_sides {
        llr_* west {}
        hd_* notch {}
        apb_* south {}
        clk south {}
        rst_n south {}
        pclk south {}
        presetn south {}
        scan_* south {}
    }
    set edge_counts {}
}

# Check every signal port against its side and layer
set found_counts {}
set centres {}
set matched {}
set ports 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr ports
    set name [$bterm getName]
    set rule {}
    foreach {pattern side layer} $pin_sides {
        if {[string match $pattern $name]} {
            set rule [list $side $layer]
            break
        }
    }
    if {$rule eq {}} {
        fail "pins: $name has no side in the specification"
        continue
    }
    lassign $rule side layer
    dict incr matched $pattern
    set shapes 0
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            incr shapes
            set edge [pin_edge $box]
            set box_layer [[$box getTechLayer] getName]
            if {$edge ne $side || ($layer ne {} && $box_layer ne $layer)} {
                fail "pins: $name is on the $edge edge on $box_layer, expected $side[expr {$layer eq {} ? {} : " on $layer"}]"
            }
            dict incr found_counts $edge
            dict set centres $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
    }
    if {$shapes == 0} {
        fail "pins: $name has no pin shape"
    }
}
foreach {pattern side layer} $pin_sides {
    if {![dict exists $matched $pattern]} {
        fail "pins: no port matches $pattern"
    }
}
puts "check: $ports signal ports, by edge: $found_counts"
dict for {edge count} $edge_counts {
    set found 0
    if {[dict exists $found_counts $edge]} {
        set found [dict get $found_counts $edge]
    }
    if {$found != $count} {
        fail "pins: $found pins on the $edge edge, expected $count"
    }
}

if {$level eq "stc_partition"} {

    # Check that each ring link leaves at the height where it enters
    set links 0
    dict for {name centre} $centres {
        if {![string match ring_prev_* $name]} {
            continue
        }
        incr links
        set partner [string map {ring_prev_ ring_next_} $name]
        if {![dict exists $centres $partner]} {
            fail "pins: $name has no partner $partner"
        } elseif {[lindex [dict get $centres $partner] 1] != [lindex $centre 1]} {
            fail [format "pins: %s at %.3f um and %s at %.3f um" $name [um [lindex $centre 1]] \
                $partner [um [lindex [dict get $centres $partner] 1]]]
        }
    }
    puts "check: $links ring links checked for equal heights"

    # Check the banks: slot A along the north edge, slot B along the south
    # edge, each row as two facing pairs (MY, then R0) with their pins
    # facing across the logic gap
    set core [$block getCoreArea]
    set row_height 0.27
    foreach slot {a b} edge {north south} {
        set banks [macros_of fakeregfile_64x64 u_bank_${slot}*]
        if {[llength $banks] != 4} {
            fail "banks: slot [string toupper $slot] has [llength $banks] banks, expected 4"
            continue
        }
        for {set index 0} {$index < 4} {incr index} {
            set inst [lindex $banks $index]
            set box [$inst getBBox]
            set distance [um [expr {$edge eq "north" ? [$core yMax] - [$box yMax] : [$box yMin] - [$core yMin]}]]
            set orientation [expr {$index % 2 ? "R0" : "MY"}]
            set pins [expr {$index % 2 ? "west" : "east"}]
            puts [format "check: %s %s at %.3f um from the %s core edge, pins %s" \
                [$inst getName] [$inst getOrient] $distance $edge [macro_pin_side $inst]]
            if {$distance < 0 || $distance >= $row_height} {
                fail [format "banks: %s stands %.3f um from the %s core edge" [$inst getName] $distance $edge]
            }
            if {[$inst getOrient] ne $orientation} {
                fail "banks: [$inst getName] is [$inst getOrient], expected $orientation"
            }
            if {[macro_pin_side $inst] ne $pins} {
                fail "banks: [$inst getName] has its pins [macro_pin_side $inst], expected $pins"
            }
            if {$index % 2} {
                set gap [um [expr {[$box xMin] - [[[lindex $banks [expr {$index - 1}]] getBBox] xMax]}]]
                puts [format "check: logic gap of %.2f um before %s" $gap [$inst getName]]
                if {$gap <= 0} {
                    fail "banks: [$inst getName] does not face its pair across a gap"
                }
            }
        }
    }

} else {

    # Check the outline: an L whose notch takes the north-east corner
    set notch_edges [lsearch -all -index 0 $edges notch]
    set notch_corner {}
    foreach point $points {
        if {[lindex $point 0] != [$die xMin] && [lindex $point 0] != [$die xMax] &&
            [lindex $point 1] != [$die yMin] && [lindex $point 1] != [$die yMax]} {
            set notch_corner $point
        }
    }
    if {[llength $points] != 6 || [llength $notch_edges] != 2 || $notch_corner eq {} ||
        [list [$die xMax] [$die yMax]] in $points} {
        fail "outline: not an L with its notch in the north-east corner"
        set notch_corner [list [$die xMax] [$die yMax]]
    }
    lassign $notch_corner inner_x inner_y
    puts [format "check: inner corner of the notch at (%.3f, %.3f) um" [um $inner_x] [um $inner_y]]

    # Report how far the hard decisions spread from the inner corner
    set spread 0
    dict for {name centre} $centres {
        if {[string match hd_* $name]} {
            lassign $centre x y
            set spread [expr {max($spread, abs($x - $inner_x) + abs($y - $inner_y))}]
        }
    }
    puts [format "check: hd_ pins lie within %.2f um of the inner corner" [um $spread]]

    # Check the partitions: four in R0 on the long arm, at one height, in
    # ring order from west to east
    set partitions [macros_of stc_partition]
    if {[llength $partitions] != 4} {
        fail "partitions: [llength $partitions] instances, expected 4"
    }
    set names {}
    foreach inst $partitions {
        lappend names "[$inst getName] ([$inst getOrient])"
        set box [$inst getBBox]
        if {[$inst getOrient] ne "R0"} {
            fail "partitions: [$inst getName] is [$inst getOrient], expected R0"
        }
        if {[$box yMax] > $inner_y || [$box yMin] != [[[lindex $partitions 0] getBBox] yMin]} {
            fail "partitions: [$inst getName] is not in line on the long arm"
        }
    }
    puts "check: partitions from west to east: $names"
    set ring {}
    foreach inst $partitions {
        set net [[$inst findITerm ring_next_rd_valid] getNet]
        set next [expr {$net eq "NULL" ? {} : [reached_block_pins $net ring_prev_rd_valid]}]
        lappend ring [$inst getName] $next
        if {[llength $next] != 1} {
            fail "partitions: [$inst getName] reaches [llength $next] ring successors"
        }
    }
    for {set index 0} {$index < [llength $partitions] - 1} {incr index} {
        set west [lindex $partitions $index]
        set east [lindex $partitions [expr {$index + 1}]]
        if {[dict get $ring [$west getName]] ne [$east getName]} {
            fail "partitions: [$east getName] is east of [$west getName] but [dict get $ring [$west getName]] follows it in the ring"
        }
    }
    if {[llength $partitions] == 4 && [dict get $ring [[lindex $partitions end] getName]] ne [[lindex $partitions 0] getName]} {
        fail "partitions: the ring does not wrap from the east end to the west end"
    }

    # Measure the channels between neighbouring partitions. The wrap from
    # the east end back to the west end is a wire, not a channel.
    set channel_limit 10.0
    for {set index 0} {$index < [llength $partitions] - 1} {incr index} {
        set west [lindex $partitions $index]
        set east [lindex $partitions [expr {$index + 1}]]
        set width [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
        puts [format "check: channel %s to %s is %.3f um wide" [$west getName] [$east getName] $width]
        if {$width <= 0 || $width > $channel_limit} {
            fail [format "channels: %.3f um between %s and %s, limit %.0f um" $width [$west getName] [$east getName] $channel_limit]
        }
    }

    # Check the SRAMs: the intake stack on the west edge, the output stack
    # against the notch above the inner corner, every one with its pins
    # facing the logic
    set core [$block getCoreArea]
    set sram_reach 5.0
    set intake [macros_of fakeram7_128x64 u_llr_ram_*]
    set output [macros_of fakeram7_128x64 u_hd_ram_*]
    if {[llength $intake] != 4 || [llength $output] != 2} {
        fail "srams: [llength $intake] intake and [llength $output] output SRAMs, expected 4 and 2"
    }
    foreach inst $intake {
        set box [$inst getBBox]
        set distance [um [expr {[$box xMin] - [$core xMin]}]]
        puts [format "check: %s %s, %.2f um from the west core edge, pins %s" \
            [$inst getName] [$inst getOrient] $distance [macro_pin_side $inst]]
        if {[$inst getOrient] ne "MY" || [macro_pin_side $inst] ne "east"} {
            fail "srams: [$inst getName] is [$inst getOrient] with pins [macro_pin_side $inst], expected MY with pins east"
        }
        if {$distance > $sram_reach || [$box yMin] < $inner_y} {
            fail "srams: [$inst getName] is not on the west edge of the short arm"
        }
    }
    set lowest Inf
    foreach inst $output {
        set box [$inst getBBox]
        set lowest [expr {min($lowest, [um [expr {[$box yMin] - $inner_y}]])}]
        set distance [um [expr {$inner_x - [$box xMax]}]]
        puts [format "check: %s %s, %.2f um from the notch, %.2f um above the inner corner, pins %s" \
            [$inst getName] [$inst getOrient] $distance [um [expr {[$box yMin] - $inner_y}]] [macro_pin_side $inst]]
        if {[$inst getOrient] ne "R0" || [macro_pin_side $inst] ne "west"} {
            fail "srams: [$inst getName] is [$inst getOrient] with pins [macro_pin_side $inst], expected R0 with pins west"
        }
        if {$distance < 0 || $distance > $sram_reach || [$box yMin] < $inner_y} {
            fail "srams: [$inst getName] does not stand against the notch"
        }
    }
    if {[llength $output] && $lowest > $sram_reach} {
        fail [format "srams: the output stack starts %.2f um above the inner corner" $lowest]
    }
}

# Verdict
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "check: final floorplan of $level FAILED with [llength $failures] findings"
    exit 1
}
puts "check: final floorplan of $level PASS"
