# Routing check of the final database
source flow/open.tcl

# Read the level's final database, or the one that CHECK_DB names
set database $build/final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
read_db $database
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Clear the reports of an earlier check
set reports $build/reports
set windows_dir $reports/route_check
file delete -force $windows_dir $reports/route_check.rpt
file mkdir $windows_dir
set started [clock seconds]
puts "check_route: $database"

# Read the markers of a router report as type, sources, layer and box
proc read_markers {report dbu} {
    if {![file readable $report]} {
        error "check_route: no report $report"
    }
    set channel [open $report]
    set lines [split [string trimright [read $channel]] \n]
    close $channel
    if {$lines eq {{}}} {
        set lines {}
    }
    set markers {}
    for {set index 0} {$index < [llength $lines]} {incr index 3} {
        set number {(-?[0-9.]+)}
        if {![regexp {^violation type: (.+)$} [lindex $lines $index] -> type] ||
            ![regexp {^\s*srcs: (.*)$} [lindex $lines $index+1] -> sources] ||
            ![regexp "^\\s*bbox = \\($number, $number\\) - \\($number, $number\\) on Layer (\\S+)\$" \
                [lindex $lines $index+2] -> x0 y0 x1 y1 layer]} {
            error "check_route: line [expr {$index + 1}] of $report not read: [lindex $lines $index]"
        }
        set box [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}]
        lappend markers [list $type $sources $layer $box]
    }
    return $markers
}

# Check one box of the die into its own report
proc check_box {box report dbu} {
    file delete $report
    if {[catch {drt::check_drc -box $box -output_file $report} message]} {
        error "check_route: check of box $box failed: $message"
    }
    return [read_markers $report $dbu]
}

# Sweep the die in windows of 40 um, each checked with a margin of 2 um,
# and count a marker in the window that holds its centre. The checker
# took 34.5 GB to check the whole partition in one box.
set die [$block getDieArea]
set window [expr {40 * $dbu}]
set margin [expr {2 * $dbu}]
set found {}
set count 0
for {set y [$die yMin]} {$y < [$die yMax]} {incr y $window} {
    for {set x [$die xMin]} {$x < [$die xMax]} {incr x $window} {
        set core [list $x $y [expr {min($x + $window, [$die xMax])}] [expr {min($y + $window, [$die yMax])}]]
        lassign $core x0 y0 x1 y1
        set box [list [expr {max($x0 - $margin, [$die xMin])}] [expr {max($y0 - $margin, [$die yMin])}] \
            [expr {min($x1 + $margin, [$die xMax])}] [expr {min($y1 + $margin, [$die yMax])}]]
        set markers [check_box $box $windows_dir/window_${count}.rpt $dbu]
        set kept 0
        foreach marker $markers {
            lassign [lindex $marker 3] mx0 my0 mx1 my1
            set cx [expr {($mx0 + $mx1) / 2}]
            set cy [expr {($my0 + $my1) / 2}]
            if {$cx >= $x0 && $cx < $x1 && $cy >= $y0 && $cy < $y1} {
                lappend found $marker
                incr kept
            }
        }
        puts [format "check_route: window %d at (%.1f, %.1f) um, %d markers, %d so far" $count \
            [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] $kept [llength $found]]
        incr count
    }
}
puts "check_route: $count windows checked in [expr {[clock seconds] - $started}] s, [llength $found] markers"

# Check the markers again in windows centred on groups of them. The
# checker splits a box into tiles of 7 GCells and reports false markers
# where a wire crosses a tile's edge, so a marker counts only if a window
# smaller than a tile, with the marker in its middle, reports it too.
set groups {}
foreach marker [lsort -integer -index {3 0} $found] {
    lassign [lindex $marker 3] mx0 my0 mx1 my1
    set placed 0
    for {set group 0} {$group < [llength $groups]} {incr group} {
        lassign [lindex $groups $group 0] gx0 gy0 gx1 gy1
        set box [list [expr {min($gx0, $mx0)}] [expr {min($gy0, $my0)}] [expr {max($gx1, $mx1)}] [expr {max($gy1, $my1)}]]
        if {[lindex $box 2] - [lindex $box 0] <= $dbu && [lindex $box 3] - [lindex $box 1] <= $dbu} {
            lset groups $group [list $box [concat [lindex $groups $group 1] [list $marker]]]
            set placed 1
            break
        }
    }
    if {!$placed} {
        lappend groups [list [list $mx0 $my0 $mx1 $my1] [list $marker]]
    }
}
set reach [expr {$dbu * 7 / 5}]
set violations {}
set index 0
foreach group $groups {
    lassign $group box markers
    lassign $box gx0 gy0 gx1 gy1
    set around [list [expr {$gx0 - $reach}] [expr {$gy0 - $reach}] [expr {$gx1 + $reach}] [expr {$gy1 + $reach}]]
    set again [check_box $around $windows_dir/group_${index}.rpt $dbu]
    foreach marker $markers {
        lassign $marker type sources layer marker_box
        lassign $marker_box mx0 my0 mx1 my1
        foreach repeat $again {
            lassign [lindex $repeat 3] ax0 ay0 ax1 ay1
            if {[lindex $repeat 0] eq $type && [lindex $repeat 2] eq $layer &&
                $ax0 <= $mx1 && $ax1 >= $mx0 && $ay0 <= $my1 && $ay1 >= $my0} {
                lappend violations $marker
                break
            }
        }
    }
    incr index
    if {$index % 20 == 0 || $index == [llength $groups]} {
        puts "check_route: $index of [llength $groups] marker groups checked again, [llength $violations] markers repeated"
    }
}

# Write the violations in the router's own format
set channel [open $reports/route_check.rpt w]
puts $channel "database: $database"
puts $channel "windows: $count, markers: [llength $found], violations: [llength $violations]"
foreach marker $violations {
    lassign $marker type sources layer box
    puts $channel "violation type: $type"
    puts $channel "\tsrcs: $sources"
    puts $channel [format "\tbbox = (%.4f, %.4f) - (%.4f, %.4f) on Layer %s" \
        {*}[lmap value $box {expr {double($value) / $dbu}}] $layer]
}
close $channel
puts "check_route: [llength $violations] violations, [expr {[llength $found] - [llength $violations]}] markers not repeated, after [expr {[clock seconds] - $started}] s"
if {[llength $violations] > 0} {
    foreach marker [lrange $violations 0 9] {
        puts "check_route: [lindex $marker 0] on [lindex $marker 2] at [lmap value [lindex $marker 3] {expr {double($value) / $dbu}}]: [lindex $marker 1]"
    }
    error "check_route: [llength $violations] routing violations in $database"
}
