# Wrap link route guides
#
# Sourced by the global route stage after the last global route, before
# the database is written. The global router took about one wrap stage in
# five up a channel on M2 and M3 to the north band and back (release-run-4:
# 155 of 780 repeater-to-repeater and repeater-to-pin stages with more
# than 20 um of M2 and M3, the worst with 180 um), and the slowest of them
# reached 337.9 ps of slew at the next repeater. This step gives every wrap
# stage planned guides instead: a via stack at each end up to M6, an M6
# trunk over the partition in a GCell row with free M6 tracks, and M7 jogs
# where the trunk row differs from an end's row. It counts the M6 and M7
# tracks that the supply straps leave in each GCell and the guides of the
# other nets, and keeps each GCell's wrap trunks within a share of the
# free tracks. The detailed router routes on these guides.

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set trunk_layer [$tech findLayer M6]
set jog_layer [$tech findLayer M7]
if {$trunk_layer eq "NULL" || $jog_layer eq "NULL"} {
    error "wrap_guides: no M6 or M7 layer"
}

# The GCell grid of the global route
set gcell_grid [$block getGCellGrid]
if {$gcell_grid eq "NULL"} {
    error "wrap_guides: the database holds no GCell grid"
}
set grid_x [$gcell_grid getGridX]
set grid_y [$gcell_grid getGridY]
set die [$block getDieArea]
set columns [llength $grid_x]
set rows [llength $grid_y]
proc wrap_cell_index {lines value} {
    set index [lsearch -sorted -integer -bisect $lines $value]
    return [expr {max($index, 0)}]
}
proc wrap_cell_box {lines index high} {
    set low [lindex $lines $index]
    if {$index + 1 < [llength $lines]} {
        return [list $low [lindex $lines [expr {$index + 1}]]]
    }
    return [list $low $high]
}

# Count the free tracks of a layer in each GCell: tracks of the layer's
# grid inside the GCell, less those that a supply wire, grown by the
# layer's spacing and half its width, covers there
proc wrap_free_tracks {layer horizontal} {
    global block grid_x grid_y die columns rows
    set tracks [$block findTrackGrid $layer]
    if {$tracks eq "NULL"} {
        error "wrap_guides: no track grid on [$layer getName]"
    }
    set positions [lsort -integer [expr {$horizontal ? [$tracks getGridY] : [$tracks getGridX]}]]
    set lines [expr {$horizontal ? $grid_y : $grid_x}]
    set across [expr {$horizontal ? $grid_x : $grid_y}]
    set high [expr {$horizontal ? [$die yMax] : [$die xMax]}]
    set far [expr {$horizontal ? [$die xMax] : [$die yMax]}]
    # Tracks in each band of GCells along the layer's direction
    set per_band {}
    for {set band 0} {$band < [llength $lines]} {incr band} {
        lassign [wrap_cell_box $lines $band $high] low top
        set count 0
        foreach position $positions {
            if {$position >= $low && $position < $top} {
                incr count
            }
        }
        lappend per_band $count
    }
    # Blocked tracks, per band and GCell across
    array set blocked {}
    set grow [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    foreach net [$block getNets] {
        if {![$net isSpecial]} {
            continue
        }
        foreach swire [$net getSWires] {
            foreach wire [$swire getWires] {
                if {[$wire isVia] || [$wire getTechLayer] ne $layer} {
                    continue
                }
                if {$horizontal} {
                    set low [expr {[$wire yMin] - $grow}]
                    set top [expr {[$wire yMax] + $grow}]
                    set start [expr {[$wire xMin] - $grow}]
                    set end [expr {[$wire xMax] + $grow}]
                } else {
                    set low [expr {[$wire xMin] - $grow}]
                    set top [expr {[$wire xMax] + $grow}]
                    set start [expr {[$wire yMin] - $grow}]
                    set end [expr {[$wire yMax] + $grow}]
                }
                set first [wrap_cell_index $across $start]
                set last [wrap_cell_index $across $end]
                foreach position $positions {
                    if {$position < $low || $position > $top} {
                        continue
                    }
                    set band [wrap_cell_index $lines $position]
                    for {set cell $first} {$cell <= $last} {incr cell} {
                        set blocked($position,$cell) $band
                    }
                }
            }
        }
    }
    array set free {}
    foreach key [array names blocked] {
        set cell [lindex [split $key ,] 1]
        set band $blocked($key)
        set index [expr {$horizontal ? "$band,$cell" : "$cell,$band"}]
        if {![info exists free($index)]} {
            set free($index) [lindex $per_band $band]
        }
        incr free($index) -1
    }
    return [list $per_band [array get free]]
}

# Free tracks in GCell (row, column) of a layer
proc wrap_capacity {name row column} {
    upvar #0 $name table
    if {[info exists table(free,$row,$column)]} {
        return $table(free,$row,$column)
    }
    return [lindex $table(bands) [expr {$table(horizontal) ? $row : $column}]]
}

foreach {name layer horizontal} [list wrap_m6 $trunk_layer 1 wrap_m7 $jog_layer 0] {
    lassign [wrap_free_tracks $layer $horizontal] bands free
    array unset $name
    array set $name [list bands $bands horizontal $horizontal]
    foreach {key value} $free {
        set ${name}(free,$key) $value
    }
}

# Find the wrap stages: the nets on the repeaters' pins, each with one
# driver and one load
set stage_nets {}
foreach inst [$block getInsts] {
    if {![regexp {_repeater_[0-9]+$} [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            dict set stage_nets [$net getName] $net
        }
    }
}
if {[dict size $stage_nets] == 0} {
    error "wrap_guides: no wrap repeaters found"
}

# Demand of the other nets on M6 and M7, from their guides
array set demand {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [dict exists $stage_nets [$net getName]]} {
        continue
    }
    foreach guide [$net getGuides] {
        set layer [$guide getLayer]
        if {$layer ne $trunk_layer && $layer ne $jog_layer} {
            continue
        }
        set box [$guide getBox]
        set c0 [wrap_cell_index $grid_x [$box xMin]]
        set c1 [wrap_cell_index $grid_x [expr {[$box xMax] - 1}]]
        set r0 [wrap_cell_index $grid_y [$box yMin]]
        set r1 [wrap_cell_index $grid_y [expr {[$box yMax] - 1}]]
        set tag [expr {$layer eq $trunk_layer ? 6 : 7}]
        if {$tag == 6 && $c1 > $c0} {
            for {set column $c0} {$column <= $c1} {incr column} {
                incr demand(6,$r0,$column)
            }
        } elseif {$tag == 7 && $r1 > $r0} {
            for {set row $r0} {$row <= $r1} {incr row} {
                incr demand(7,$row,$c0)
            }
        }
    }
}

# Room left for one more wire in a GCell
proc wrap_room {tag row column} {
    global wrap_guide_share demand
    set name [expr {$tag == 6 ? "wrap_m6" : "wrap_m7"}]
    set limit [expr {int(floor([wrap_capacity $name $row $column] * $wrap_guide_share))}]
    set used [expr {[info exists demand($tag,$row,$column)] ? $demand($tag,$row,$column) : 0}]
    return [expr {$used < $limit}]
}
proc wrap_span_free {tag fixed from to} {
    set low [expr {min($from, $to)}]
    set high [expr {max($from, $to)}]
    for {set index $low} {$index <= $high} {incr index} {
        if {$tag == 6 ? ![wrap_room 6 $fixed $index] : ![wrap_room 7 $index $fixed]} {
            return 0
        }
    }
    return 1
}
proc wrap_take {tag fixed from to} {
    global demand
    set low [expr {min($from, $to)}]
    set high [expr {max($from, $to)}]
    for {set index $low} {$index <= $high} {incr index} {
        if {$tag == 6} {
            incr demand(6,$fixed,$index)
        } else {
            incr demand(7,$index,$fixed)
        }
    }
}

# An end of a stage: GCell, lowest pin layer and whether it is a repeater
proc wrap_end {iterm} {
    global grid_x grid_y
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        error "wrap_guides: no pin shape for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    set level 99
    foreach mpin [[$iterm getMTerm] getMPins] {
        foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getType] eq "ROUTING"} {
                set level [expr {min($level, [$layer getRoutingLevel])}]
            }
        }
    }
    if {$level == 99} {
        error "wrap_guides: no routing layer on [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    return [dict create column [wrap_cell_index $grid_x $x] row [wrap_cell_index $grid_y $y] \
        level $level repeater [regexp {_repeater_[0-9]+$} [[$iterm getInst] getName]]]
}

# Leave an end's GCell on M6: in the end's own row where M6 has room, or
# else by an M5 jog of at most a few rows, where an M6 strap covers the
# end's row. M5 jogs stand in channels or beside a partition and are not
# counted. Gives the row and the segments, or NONE.
proc wrap_escape {column row} {
    global wrap_guide_m5_reach rows
    if {[wrap_room 6 $row $column]} {
        return [list $row {}]
    }
    for {set distance 1} {$distance <= $wrap_guide_m5_reach} {incr distance} {
        foreach other [list [expr {$row - $distance}] [expr {$row + $distance}]] {
            if {$other >= 0 && $other < $rows && [wrap_room 6 $other $column]} {
                return [list $other [list [list 5 $column $row $other]]]
            }
        }
    }
    return NONE
}

# Reach a trunk row from an end that has left its GCell in a row: along
# that row on M6 toward the other end, then up or down on M7 in the first
# column where M7 has room. Gives the jog column and the segments, or NONE.
proc wrap_reach {column row trunk step} {
    global wrap_guide_jog_reach
    if {$row == $trunk} {
        return [list $column {}]
    }
    for {set jog $column} {abs($jog - $column) <= $wrap_guide_jog_reach} {incr jog $step} {
        if {![wrap_room 6 $row $jog]} {
            return NONE
        }
        if {[wrap_span_free 7 $jog $row $trunk]} {
            return [list $jog [list [list 6 $row $column $jog] [list 7 $jog $row $trunk]]]
        }
    }
    return NONE
}

# Plan each stage. The trunk row is searched outward from the row of the
# repeater end, or of the first end where both ends are repeaters.
set plans {}
set unplanned {}
set ordered {}
dict for {name net} $stage_nets {
    set iterms [$net getITerms]
    if {[llength $iterms] != 2 || [llength [$net getBTerms]] > 0} {
        error "wrap_guides: stage $name has [llength $iterms] pins and [llength [$net getBTerms]] ports"
    }
    set ends [lmap iterm $iterms {wrap_end $iterm}]
    set pins [expr {![dict get [lindex $ends 0] repeater] + ![dict get [lindex $ends 1] repeater]}]
    if {$pins == 2} {
        error "wrap_guides: stage $name has no repeater"
    }
    if {![dict get [lindex $ends 0] repeater]} {
        set ends [lreverse $ends]
    }
    lappend ordered [list $pins $name $net $ends]
}
# Stages between repeaters first, since their ends cannot move
foreach entry [lsort -integer -index 0 [lsort -index 1 $ordered]] {
    lassign $entry pins name net ends
    lassign $ends near far
    set nc [dict get $near column]
    set fc [dict get $far column]
    set step [expr {$fc >= $nc ? 1 : -1}]
    set plan {}
    set near_escape [wrap_escape $nc [dict get $near row]]
    set far_escape [wrap_escape $fc [dict get $far row]]
    if {$near_escape ne "NONE" && $far_escape ne "NONE"} {
        lassign $near_escape nr near_segments
        lassign $far_escape fr far_segments
        for {set offset 0} {$offset <= $wrap_guide_row_reach && $plan eq {}} {incr offset} {
            foreach trunk [lsort -unique -integer [list [expr {$nr - $offset}] [expr {$nr + $offset}]]] {
                if {$trunk < 0 || $trunk >= $rows} {
                    continue
                }
                set near_reach [wrap_reach $nc $nr $trunk $step]
                set far_reach [wrap_reach $fc $fr $trunk [expr {-$step}]]
                if {$near_reach eq "NONE" || $far_reach eq "NONE"} {
                    continue
                }
                lassign $near_reach near_jog near_climb
                lassign $far_reach far_jog far_climb
                if {($far_jog - $near_jog) * $step < 0 || ![wrap_span_free 6 $trunk $near_jog $far_jog]} {
                    continue
                }
                set plan [concat $near_segments $near_climb [list [list 6 $trunk $near_jog $far_jog]] \
                    $far_climb $far_segments]
                break
            }
        }
    }
    if {$plan eq {}} {
        lappend unplanned $name
        continue
    }
    foreach segment $plan {
        if {[lindex $segment 0] != 5} {
            wrap_take {*}$segment
        }
    }
    lappend plans [list $net $ends $plan]
}

# Write the guides of the planned stages
proc wrap_guide {net layer c0 r0 c1 r1} {
    global grid_x grid_y die
    lassign [wrap_cell_box $grid_x [expr {min($c0, $c1)}] [$die xMax]] x0 unused
    lassign [wrap_cell_box $grid_x [expr {max($c0, $c1)}] [$die xMax]] unused x1
    lassign [wrap_cell_box $grid_y [expr {min($r0, $r1)}] [$die yMax]] y0 unused
    lassign [wrap_cell_box $grid_y [expr {max($r0, $r1)}] [$die yMax]] unused y1
    odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
}
set top_level [$trunk_layer getRoutingLevel]
foreach entry $plans {
    lassign $entry net ends plan
    $net clearGuides
    foreach end $ends {
        for {set level [dict get $end level]} {$level <= $top_level} {incr level} {
            set column [dict get $end column]
            set row [dict get $end row]
            wrap_guide $net [$tech findRoutingLayer $level] $column $row $column $row
        }
    }
    foreach segment $plan {
        lassign $segment tag fixed from to
        if {$tag == 6} {
            wrap_guide $net $trunk_layer $from $fixed $to $fixed
        } else {
            wrap_guide $net [$tech findLayer M$tag] $fixed $from $fixed $to
        }
    }
}
puts "wrap_guides: [llength $plans] of [dict size $stage_nets] wrap stages given M6 and M7 guides, share $wrap_guide_share of the free tracks"
if {[llength $unplanned] > 0} {
    puts "wrap_guides: [llength $unplanned] stages keep the global router's guides: $unplanned"
}
