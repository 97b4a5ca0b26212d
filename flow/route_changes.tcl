# Detailed routing of a changed routed database

# Route the database, and where the router stops on a pin without an
# access point (DRT-1231), take off the wires of every net whose guides
# come within a micron of that pin's cell, then route again. The pin's own
# net alone was not enough: the same untouched scan enable stopped every
# rerouted partition, and only a route with no wires at all passed it. The
# router names the pin only in the message ahead of the error, so its
# output is kept. Clock nets are kept on the first retry, so that the tree
# keeps its wires wherever that serves. A level that sets
# route_stop_reroute_all takes off the wires of every net instead.
#
# The tree's non-default rules are taken off first, unless the level sets
# route_keep_rules. The router judged its own clock wires at the buffer
# pins against the rails with their doubled spacing once it read them back,
# and the routed repair of release-run-2's partition stuck at 73
# violations, 61 of them such spacings on M1 and M2.
#
# Where violations remain, the wires of the nets that they name are taken
# off and the route is run again, up to twice unless the level sets
# route_cleanups. Their guides are widened by a GCell on every side and
# copied to the layers above and below, because rerouting on the same
# guides gave the same shorts: a new hold buffer's net was led down one
# GCell column of M3 in a pin gap whose tracks were all taken.
proc route_changes {block drc_report options} {
    set rules 0
    foreach net [$block getNets] {
        if {[info exists ::route_keep_rules] && $::route_keep_rules} {
            break
        }
        if {[$net getNonDefaultRule] ne "NULL"} {
            $net setNonDefaultRule NULL
            incr rules
        }
    }
    puts "route: non-default rules taken off $rules nets"
    set cleanups 0
    set cleanup_limit 2
    if {[info exists ::route_cleanups]} {
        set cleanup_limit $::route_cleanups
    }
    set stops 0
    for {set attempt 1} {1} {incr attempt} {
        file delete $drc_report
        utl::teeStringBegin
        set failed [catch {detailed_route -output_drc $drc_report -drc_report_iter_step 1 -verbose 1 {*}$options} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            set nets [route_violation_nets $drc_report]
            if {[llength $nets] == 0 || $cleanups >= $cleanup_limit} {
                puts "route: routed in attempt $attempt, [llength $nets] nets with violations left"
                return $attempt
            }
            incr cleanups
            foreach name $nets {
                set net [$block findNet $name]
                if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    route_widen_guides $block $net
                }
            }
            puts "route: wires of [llength $nets] nets with violations taken off and their guides widened: $nets"
            continue
        }
        puts "route: detailed route stopped: $message"

        # Find the cells of the pins without access
        set cells {}
        foreach {line pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
            if {[regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin]} {
                set inst [$block findInst $inst_name]
                if {$inst ne "NULL"} {
                    lappend cells $inst
                }
            }
        }
        incr stops
        if {$stops >= 3 || [llength $cells] == 0} {
            error "route: detailed route failed in attempt $attempt ($message)"
        }

        # Route every net again where the level asks for it
        if {[info exists ::route_stop_reroute_all] && $::route_stop_reroute_all} {
            set taken 0
            foreach net [$block getNets] {
                if {![$net isSpecial] && [$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr taken
                }
            }
            puts "route: wires of every net ($taken) taken off after a stop on [lmap inst $cells {$inst getName}]"
            continue
        }

        # Take off the wires of the nets around them
        set margin 1000
        set taken 0
        foreach net [$block getNets] {
            if {[$net isSpecial] || [$net getWire] eq "NULL"} {
                continue
            }
            if {$attempt == 1 && [$net getSigType] eq "CLOCK"} {
                continue
            }
            set near 0
            foreach guide [$net getGuides] {
                set box [$guide getBox]
                foreach inst $cells {
                    set cell [$inst getBBox]
                    if {[$box xMax] >= [$cell xMin] - $margin && [$box xMin] <= [$cell xMax] + $margin &&
                        [$box yMax] >= [$cell yMin] - $margin && [$box yMin] <= [$cell yMax] + $margin} {
                        set near 1
                        break
                    }
                }
                if {$near} {
                    break
                }
            }
            if {$near} {
                odb::dbWire_destroy [$net getWire]
                incr taken
            }
        }
        puts "route: wires of $taken nets around [llength $cells] cells taken off: [lmap inst $cells {$inst getName}]"
    }
}

# Name the signal nets in the violations of a router report
proc route_violation_nets {report} {
    if {![file exists $report]} {
        puts "route: no violation report written"
        return {}
    }
    set channel [open $report]
    set text [read $channel]
    close $channel
    set nets {}
    foreach {line name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name ni {VDD VSS} && $name ni $nets} {
            lappend nets $name
        }
    }
    return $nets
}

# Widen a net's guides by a GCell on every side and copy them to the
# routing layers above and below
proc route_widen_guides {block net} {
    global min_routing_layer max_routing_layer
    set tech [[ord::get_db] getTech]
    set lowest [[$tech findLayer $min_routing_layer] getRoutingLevel]
    set highest [[$tech findLayer $max_routing_layer] getRoutingLevel]
    set die [$block getDieArea]
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set step [expr {[$box yMax] - [$box yMin]}]
        if {[$box xMax] - [$box xMin] < $step} {
            set step [expr {[$box xMax] - [$box xMin]}]
        }
        set level [[$guide getLayer] getRoutingLevel]
        lappend boxes [list $level \
            [expr {max([$die xMin], [$box xMin] - $step)}] [expr {max([$die yMin], [$box yMin] - $step)}] \
            [expr {min([$die xMax], [$box xMax] + $step)}] [expr {min([$die yMax], [$box yMax] + $step)}]]
        odb::dbGuide_destroy $guide
    }
    foreach box $boxes {
        lassign $box level x0 y0 x1 y1
        foreach layer_level [list [expr {$level - 1}] $level [expr {$level + 1}]] {
            if {$layer_level != $level && ($layer_level < $lowest || $layer_level > $highest)} {
                continue
            }
            set layer [$tech findRoutingLayer $layer_level]
            odb::dbGuide_create $net $layer $layer [odb::new_Rect $x0 $y0 $x1 $y1] 0
        }
    }
}
