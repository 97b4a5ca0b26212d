# Wrap link repeaters

set block [ord::get_db_block]

# BUFx6f gave the best wrap slack at SS of BUFx4, BUFx6f, BUFx8 and
# BUFx12, with about 100 um of M6 a stage at 55 to 62 ps
set repeater_master BUFx6f_ASAP7_75t_L
set repeater_reach 10.0
set repeater_columns 3
set repeater_clearance 1.08

# Two nets share a row, so that the repeaters keep clear of the strip below
# the partitions and of the north band. At one net a row the outermost nets
# stood 9 to 15 um from them, and the global router took those stages there
# on M2 and M3. Where a GCell row over a partition is full, the router
# moves a stage to a free row beside it on M7.
set repeater_nets_per_row 2

# Find the partitions from west to east
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] in $block_masters} {
        lappend partitions [list $inst [[$inst getBBox] xMin]]
    }
}
set partitions [lmap entry [lsort -integer -index 1 $partitions] {lindex $entry 0}]
if {[llength $partitions] < 2} {
    error "repeaters: [llength $partitions] partitions found, at least 2 needed"
}
set west_end [lindex $partitions 0]
set east_end [lindex $partitions end]
foreach inst $partitions {
    if {[[$inst getBBox] yMin] != [[$west_end getBBox] yMin]} {
        error "repeaters: [$inst getName] is not in line with [$west_end getName]"
    }
}

# Find the wrap nets, which join exactly one pin of each end partition
set wrap_nets {}
foreach iterm [$east_end getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 2} {
        continue
    }
    set other [lindex $iterms [expr {[lindex $iterms 0] eq $iterm ? 1 : 0}]]
    if {[$other getInst] ne $west_end} {
        continue
    }
    if {[$iterm isOutputSignal]} {
        set driver $iterm
        set load $other
    } elseif {[$other isOutputSignal]} {
        set driver $other
        set load $iterm
    } else {
        error "repeaters: wrap net [$net getName] has no driver"
    }
    lassign [$driver getAvgXY] found x y
    lappend wrap_nets [list $net $driver $load $y]
}
if {[llength $wrap_nets] == 0} {
    error "repeaters: no nets join [$east_end getName] and [$west_end getName]"
}
set eastward 0
foreach entry $wrap_nets {
    if {[[lindex $entry 1] getInst] eq $west_end} {
        incr eastward
    }
}
puts "repeaters: [llength $wrap_nets] wrap nets, [expr {[llength $wrap_nets] - $eastward}] from [$east_end getName] west and $eastward from [$west_end getName] east"

# Grow an instance's outline by its halo
proc halo_box {inst} {
    set box [$inst getBBox]
    set halo [$inst getHalo]
    if {$halo eq "NULL"} {
        return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    return [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
        [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
}
# Measure the channels between neighbours, inside the halos
set channels {}
for {set index 0} {$index < [llength $partitions] - 1} {incr index} {
    set west [lindex $partitions $index]
    set east [lindex $partitions [expr {$index + 1}]]
    set left [lindex [halo_box $west] 2]
    set right [lindex [halo_box $east] 0]
    if {$right <= $left} {
        error "repeaters: no room between the halos of [$west getName] and [$east getName]"
    }
    set centre [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]
    lappend channels [dict create name "[$west getName]/[$east getName]" \
        left $left right $right centre $centre]
}

# Find the heights at which the neighbour hops cross the channels. A
# repeater at those heights cannot drop its via stack through the hops'
# M4 wires, and the router then took its stages up the channel on M2 and
# M3 to the north band instead of over the partitions on M6.
set units [$block getDbUnitsPerMicron]
set edge_reach [expr {$units / 2}]
set hop_heights {}
for {set index 0} {$index < [llength $partitions] - 1} {incr index} {
    set west [lindex $partitions $index]
    set east [lindex $partitions [expr {$index + 1}]]
    foreach iterm [$east getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set iterms [$net getITerms]
        if {[llength $iterms] != 2 || [lsearch -exact [lmap other $iterms {$other getInst}] $west] < 0} {
            continue
        }
        lassign [$iterm getAvgXY] found x y
        if {$x - [[$east getBBox] xMin] < $edge_reach} {
            lappend hop_heights $y
        }
    }
}
if {[llength $hop_heights] == 0} {
    error "repeaters: no neighbour hops found between the partitions"
}
set hop_low [tcl::mathfunc::min {*}$hop_heights {*}[lmap entry $wrap_nets {lindex $entry 3}]]
set hop_high [tcl::mathfunc::max {*}$hop_heights {*}[lmap entry $wrap_nets {lindex $entry 3}]]
puts [format "repeaters: %d hop wires cross the channels from %.3f to %.3f um" \
    [llength $hop_heights] [expr {double($hop_low) / $units}] [expr {double($hop_high) / $units}]]

# Plan a spot for each net's repeaters. The nets below the middle of the
# band take rows below it and the others rows above it, in the order of
# their pins. Neighbouring nets take turns over the columns to keep their
# via stacks apart, so two nets in one row stand in different columns.
set clearance [expr {int($repeater_clearance * $units)}]
set row_height [[[ord::get_db] findMaster $repeater_master] getHeight]
set middle [expr {($hop_low + $hop_high) / 2}]
set lower {}
set upper {}
foreach entry [lsort -integer -index 3 $wrap_nets] {
    if {[lindex $entry 3] < $middle} {
        lappend lower $entry
    } else {
        lappend upper $entry
    }
}
set planned {}
set jogs {}
set top [expr {$hop_low - $clearance - $row_height / 2}]
set count [llength $lower]
for {set index 0} {$index < $count} {incr index} {
    set entry [lindex $lower $index]
    set y [expr {$top - int(($count - 1 - $index) / $repeater_nets_per_row) * $row_height}]
    lappend planned [concat $entry $y [expr {$index % $repeater_columns}]]
    lappend jogs [expr {abs([lindex $entry 3] - $y)}]
}
set bottom [expr {$hop_high + $clearance + $row_height / 2}]
set count [llength $upper]
for {set index 0} {$index < $count} {incr index} {
    set entry [lindex $upper $index]
    set y [expr {$bottom + int($index / $repeater_nets_per_row) * $row_height}]
    lappend planned [concat $entry $y [expr {$index % $repeater_columns}]]
    lappend jogs [expr {abs([lindex $entry 3] - $y)}]
}
puts [format "repeaters: %d nets below the hops and %d above, %.3f to %.3f um from their pins" \
    [llength $lower] [llength $upper] [expr {double([tcl::mathfunc::min {*}$jogs]) / $units}] \
    [expr {double([tcl::mathfunc::max {*}$jogs]) / $units}]]

# Collect the rows of one site in one channel
proc channel_rows {channel site} {
    set rows {}
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[[$row getSite] getName] ne $site} {
            continue
        }
        if {[$box xMax] > [dict get $channel left] && [$box xMin] < [dict get $channel right]} {
            lappend rows $row
        }
    }
    return $rows
}

# Collect the placed cells and the blockages in one channel, row by row
proc channel_obstacles {channel rows} {
    set block [ord::get_db_block]
    set boxes {}
    foreach inst [$block getInsts] {
        if {[$inst isPlaced]} {
            lappend boxes [$inst getBBox]
        }
    }
    lappend boxes {*}[lmap blockage [$block getBlockages] {$blockage getBBox}]
    set obstacles [dict create]
    set spans {}
    foreach row $rows {
        dict set obstacles $row {}
        lappend spans [list $row [[$row getBBox] yMin] [[$row getBBox] yMax]]
    }
    foreach box $boxes {
        if {[$box xMax] <= [dict get $channel left] || [$box xMin] >= [dict get $channel right]} {
            continue
        }
        set low [$box yMin]
        set high [$box yMax]
        foreach span $spans {
            lassign $span row bottom top
            if {$low < $top && $high > $bottom} {
                dict lappend obstacles $row [list [$box xMin] [$box xMax]]
            }
        }
    }
    return $obstacles
}

# Find the free site nearest to a point in one row, or an empty list. The
# search walks out from the point one site at a time on either side.
proc nearest_site {row channel spans width x} {
    set box [$row getBBox]
    set step [[$row getSite] getWidth]
    set low [expr {max([$box xMin], [dict get $channel left])}]
    set high [expr {min([$box xMax], [dict get $channel right]) - $width}]
    set first [expr {[$box xMin] + int(ceil(double($low - [$box xMin]) / $step)) * $step}]
    set last [expr {[$box xMin] + int(floor(double($high - [$box xMin]) / $step)) * $step}]
    if {$last < $first} {
        return {}
    }
    set start [expr {[$box xMin] + int(round(double($x - [$box xMin]) / $step)) * $step}]
    set start [expr {min(max($start, $first), $last)}]
    set sites [expr {($last - $first) / $step}]
    for {set offset 0} {$offset <= $sites} {incr offset} {
        foreach candidate [list [expr {$start - $offset * $step}] [expr {$start + $offset * $step}]] {
            if {$candidate < $first || $candidate > $last} {
                continue
            }
            set free 1
            foreach span $spans {
                if {$candidate < [lindex $span 1] && [lindex $span 0] < $candidate + $width} {
                    set free 0
                    break
                }
            }
            if {$free} {
                return $candidate
            }
        }
    }
    return {}
}

# Place one buffer at the free site nearest to a point, counting the
# distance in x and y alike, and take the site from the channel. A buffer
# with no free site within the reach stops the script, because the
# channel is then blocked or full.
proc place_repeater {buffer channel rows obstacles_name x y reach} {
    upvar $obstacles_name obstacles
    set width [[$buffer getMaster] getWidth]
    set height [[$buffer getMaster] getHeight]
    set ideal_x [expr {$x - $width / 2}]
    set ideal_y [expr {$y - $height / 2}]
    set ranked {}
    foreach row $rows {
        set distance [expr {abs([[$row getBBox] yMin] - $ideal_y)}]
        if {$distance <= $reach} {
            lappend ranked [list $row $distance]
        }
    }
    set best {}
    set best_cost 0
    foreach entry [lsort -integer -index 1 $ranked] {
        lassign $entry row distance
        if {$best ne {} && $distance >= $best_cost} {
            break
        }
        set site_x [nearest_site $row $channel [dict get $obstacles $row] $width $ideal_x]
        if {$site_x eq {}} {
            continue
        }
        set cost [expr {$distance + abs($site_x - $ideal_x)}]
        if {$cost <= $reach && ($best eq {} || $cost < $best_cost)} {
            set best [list $row $site_x]
            set best_cost $cost
        }
    }
    if {$best eq {}} {
        set units [[ord::get_db_block] getDbUnitsPerMicron]
        error [format "repeaters: no free site for %s in channel %s within %.1f um of its spot" \
            [$buffer getName] [dict get $channel name] [expr {double($reach) / $units}]]
    }
    lassign $best row site_x
    $buffer setOrient [$row getOrient]
    $buffer setLocation $site_x [[$row getBBox] yMin]
    $buffer setPlacementStatus FIRM
    dict lappend obstacles $row [list $site_x [expr {$site_x + $width}]]
    return $best_cost
}

# Build the chains. A net driven from the east end passes the channels
# from east to west, and one from the west end from west to east.
set repeater_cell [[ord::get_db] findMaster $repeater_master]
if {$repeater_cell eq "NULL"} {
    error "repeaters: no master $repeater_master"
}
set chains {}
foreach entry $planned {
    lassign $entry net driver load pin_y y column
    set base [string map {\\ {} [ _ ] {}} [$net getName]]
    set order [expr {[$driver getInst] eq $east_end ? [lreverse $channels] : $channels}]
    set buffers {}
    set previous $net
    $load disconnect
    for {set stage 1} {$stage <= [llength $order]} {incr stage} {
        set name ${base}_repeater_$stage
        if {[$block findInst $name] ne "NULL"} {
            error "repeaters: $name exists already"
        }
        set buffer [odb::dbInst_create $block $repeater_cell $name]
        set output [odb::dbNet_create $block ${name}_net]
        [$buffer findITerm A] connect $previous
        [$buffer findITerm Y] connect $output
        lappend buffers [list $buffer [lindex $order [expr {$stage - 1}]]]
        set previous $output
    }
    $load connect $previous
    lappend chains [list $net $y $column $buffers]
}

# Place the buffers channel by channel, nets from south to north, and
# note the box of the buffers on each side of the hop band. The box ends
# with the channel's rows, because a region that reaches over a partition
# reduces edges that its obstruction has already emptied, and their
# capacity wraps round to 65,535 tracks (GRT-0113).
set reach [expr {int($repeater_reach * $units)}]
set zones {}
foreach channel $channels {
    set rows [channel_rows $channel [[$repeater_cell getSite] getName]]
    set obstacles [channel_obstacles $channel $rows]
    set pitch [expr {([dict get $channel right] - [dict get $channel left]) / $repeater_columns}]
    set placed 0
    set worst 0
    set used_rows {}
    set sides [dict create below {} above {}]
    foreach chain $chains {
        lassign $chain net y column buffers
        set x [expr {[dict get $channel left] + int(($column + 0.5) * $pitch)}]
        foreach pair $buffers {
            lassign $pair buffer buffer_channel
            if {[dict get $buffer_channel name] ne [dict get $channel name]} {
                continue
            }
            set offset [place_repeater $buffer $channel $rows obstacles $x $y $reach]
            set worst [expr {max($worst, $offset)}]
            set box [$buffer getBBox]
            if {[$box yMax] > $hop_low && [$box yMin] < $hop_high} {
                error "repeaters: [$buffer getName] stands among the hop wires"
            }
            dict lappend sides [expr {[$box yMin] < $middle ? "below" : "above"}] [$box yMin] [$box yMax]
            dict set used_rows [$box yMin] 1
            incr placed
        }
    }
    dict for {side heights} $sides {
        if {[llength $heights] == 0} {
            continue
        }
        set low [tcl::mathfunc::min {*}$heights]
        set high [tcl::mathfunc::max {*}$heights]
        set lefts {}
        set rights {}
        foreach row $rows {
            set box [$row getBBox]
            if {[$box yMin] >= $low && [$box yMax] <= $high} {
                lappend lefts [$box xMin]
                lappend rights [$box xMax]
            }
        }
        lappend zones [list [tcl::mathfunc::max [dict get $channel left] {*}$lefts] $low \
            [tcl::mathfunc::min [dict get $channel right] {*}$rights] $high]
    }
    puts [format "repeaters: channel %s at x %.3f um, %d buffers on %d rows, at most %.3f um from its spot" \
        [dict get $channel name] [expr {double([dict get $channel centre]) / $units}] \
        $placed [dict size $used_rows] [expr {double($worst) / $units}]]
}

# Record the repeater zones for the global router, which takes the thin
# layers out of them
odb::dbStringProperty_create $block wrap_repeater_zones $zones
foreach zone $zones {
    puts [format "repeaters: zone %.3f %.3f %.3f %.3f um" {*}[lmap value $zone {expr {double($value) / $units}}]]
}

# Keep repair and legalization off the chains
set repeater_pins {}
foreach chain $chains {
    foreach pair [lindex $chain 3] {
        set name [[lindex $pair 0] getName]
        lappend repeater_pins $name/A $name/Y
    }
}
set repeater_cells [lsort -unique [get_cells -of_objects [get_pins $repeater_pins]]]
set repeater_nets [lsort -unique [get_nets -of_objects [get_pins $repeater_pins]]]
# Connect the repeaters' supply pins first, because global_connect skips
# cells marked dont_touch (ODB-0383) and left all 780 of them unconnected
global_connect
set_dont_touch $repeater_cells
set_dont_touch $repeater_nets
puts "repeaters: [llength $repeater_cells] $repeater_master fixed, [llength $repeater_nets] nets kept from repair"
