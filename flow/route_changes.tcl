# Detailed routing of a changed routed database

# Before the first attempt, the wires that end on a pin of their own net
# on a GCell line, away from the pin's access point, are taken off. A
# routed database keeps each wire split where two of the router's workers
# met, and the reroute's passes put their workers on the same lines. A
# worker beyond such a line takes the pin in through the wire's end, finds
# none of the pin's access points in its box and stops with DRT-1231. The
# M2 shapes of the scan flops' D, SI and SE pins are long enough to cross
# a line.
#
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

    # Take off the wires that end on their pins at a GCell line
    set split [route_split_pin_nets $block]
    foreach net $split {
        odb::dbWire_destroy [$net getWire]
    }
    puts "route: wires of [llength $split] nets taken off that end on their pins at a GCell line:\
        [lmap net $split {$net getName}]"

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

# Find the nets whose wires end on one of their own cell pins on a GCell
# line, at a place that is not the pin's access point
proc route_split_pin_nets {block} {
    set grid [$block getGCellGrid]
    if {$grid eq "NULL"} {
        return {}
    }
    array set line_x {}
    array set line_y {}
    foreach x [$grid getGridX] {
        set line_x($x) 1
    }
    foreach y [$grid getGridY] {
        set line_y($y) 1
    }
    set decoder [odb::dbWireDecoder]
    set nets {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }

        # Collect the pin shapes on routing layers and the access points
        set shapes {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} {
                continue
            }
            lassign [$inst getLocation] left bottom
            set width [$master getWidth]
            set height [$master getHeight]
            set orient [$inst getOrient]
            set points {}
            foreach point [$iterm getPrefAccessPoints] {
                lassign [$point getPoint] x y
                lappend points [list [expr {$left + $x}] [expr {$bottom + $y}]]
            }
            foreach mpin [[$iterm getMTerm] getMPins] {
                foreach box [$mpin getGeometry] {
                    set layer [$box getTechLayer]
                    if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} {
                        continue
                    }
                    set x0 [$box xMin]
                    set x1 [$box xMax]
                    set y0 [$box yMin]
                    set y1 [$box yMax]
                    if {$orient in {MY R180}} {
                        lassign [list [expr {$width - $x1}] [expr {$width - $x0}]] x0 x1
                    }
                    if {$orient in {MX R180}} {
                        lassign [list [expr {$height - $y1}] [expr {$height - $y0}]] y0 y1
                    }
                    lappend shapes [list [$layer getName] [expr {$left + $x0}] [expr {$bottom + $y0}] \
                        [expr {$left + $x1}] [expr {$bottom + $y1}] $points]
                }
            }
        }
        if {[llength $shapes] == 0} {
            continue
        }

        # List the ends of the wire's segments and vias
        set ends {}
        set layer ""
        set previous {}
        $decoder begin [$net getWire]
        while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
                $odb::dbWireDecoder_VWIRE]} {
                set layer [[$decoder getLayer] getName]
                set previous {}
            } elseif {$opcode == $odb::dbWireDecoder_POINT || $opcode == $odb::dbWireDecoder_POINT_EXT} {
                if {$opcode == $odb::dbWireDecoder_POINT} {
                    set point [$decoder getPoint]
                } else {
                    set point [lrange [$decoder getPoint_ext] 0 1]
                }
                if {$previous ne {} && $previous ne $point} {
                    lappend ends $layer $previous $layer $point
                }
                set previous $point
            } elseif {$opcode in [list $odb::dbWireDecoder_TECH_VIA $odb::dbWireDecoder_VIA] && $previous ne {}} {
                if {$opcode == $odb::dbWireDecoder_TECH_VIA} {
                    set via [$decoder getTechVia]
                } else {
                    set via [$decoder getVia]
                }
                set bottom_layer [[$via getBottomLayer] getName]
                set top_layer [[$via getTopLayer] getName]
                lappend ends $bottom_layer $previous $top_layer $previous
                set layer [expr {$layer eq $bottom_layer ? $top_layer : $bottom_layer}]
            }
        }

        # Keep the net where an end on a GCell line lies on a pin, away from
        # its access point
        foreach {layer point} $ends {
            lassign $point x y
            if {![info exists line_x($x)] && ![info exists line_y($y)]} {
                continue
            }
            set split 0
            foreach shape $shapes {
                lassign $shape shape_layer x0 y0 x1 y1 points
                if {$shape_layer eq $layer && $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 &&
                    [lsearch -exact $points [list $x $y]] < 0} {
                    set split 1
                    break
                }
            }
            if {$split} {
                lappend nets $net
                break
            }
        }
    }
    return $nets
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
