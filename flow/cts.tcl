# Clock tree synthesis
source flow/open.tcl
read_db $build/placed.odb
foreach sdc $sdc_files {
    read_sdc $sdc
}
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set started [clock seconds]

# Estimate clock wires on the clock layer. The platform's default of 51
# ohm/um is that of the thin layers.
set_wire_rc -clock -layer $min_clock_layer

# Take the memory clock gates off the tree. The tree builder would hang
# each gate on a register leaf and add its own delay in series, which puts
# the macro pins some 50 ps after their registers. The gates are tapped
# into the built tree afterwards, at the latency that lands the macro pins
# on their registers. The macro pins stay on their gates throughout.
proc clock_driver {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match BUF* $master] || [string match CLKBUF* $master]} {
            set net [[[$driver getInst] findITerm A] getNet]
            continue
        }
        return $driver
    }
    return ""
}

set memory_gates {}
foreach master $sram_masters {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne $master} {
            continue
        }
        foreach iterm [$inst getITerms] {
            if {![string match *clk [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
                continue
            }
            set driver [clock_driver $iterm]
            if {$driver eq "" || ![string match ICG* [[[$driver getInst] getMaster] getName]]} {
                error "cts: [$inst getName]/[[$iterm getMTerm] getName] is not driven by a clock gate"
            }
            dict lappend memory_gates [$driver getInst] $iterm
        }
    }
}
set memory_clock_root ""
dict for {gate pins} $memory_gates {
    set clock_pin [$gate findITerm CLK]
    if {[$clock_pin getNet] ne "NULL"} {
        set memory_clock_root [$clock_pin getNet]
        $clock_pin disconnect
    }
}
puts "cts: [dict size $memory_gates] memory clock gates taken off the tree"

# Take the partitions' clock pins off the tree as well. The tree builder
# counts their internal latency, but it then leaves the clock gates'
# branches some 240 ps ahead of the registers that it delays to match.
set block_clock_pins {}
if {[info exists block_masters]} {
    foreach master $block_masters {
        foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"]] {
            if {![get_property $pin is_clock]} {
                continue
            }
            set iterm [sta::sta_to_db_pin $pin]
            if {[$iterm getNet] ne "NULL"} {
                set block_root [$iterm getNet]
                lappend block_clock_pins $iterm
                $iterm disconnect
            }
        }
    }
    puts "cts: clock pins of [llength $block_clock_pins] partitions taken off the tree"
}

# Build the register tree in LVT, dummy loads included
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
clock_tree_synthesis \
    -root_buf $clock_root_buffer \
    -buf_list $clock_buffers \
    -sink_clustering_enable \
    -sink_clustering_size $clock_cluster_size \
    -sink_clustering_max_diameter $clock_cluster_diameter \
    -balance_levels \
    -repair_clock_nets
puts "cts: tree built after [expr {[clock seconds] - $started}] s"
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $dont_use_cells

# Find the buffers of the tree that lie more than a distance from the
# middle of their loads, each with its dummy loads and that middle. Leaves
# (buffers that drive registers alone) come first, then the levels from
# the deepest up, so that a buffer is judged after its loads have moved.
# Only leaves are taken unless every level is asked for.
proc far_clock_buffers {limit every_level} {
    set block [ord::get_db_block]
    set limit [expr {$limit * [$block getDbUnitsPerMicron]}]
    set ranked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[regexp {^clkbuf_leaf_} $name]} {
            lappend ranked [list 1000 $inst]
        } elseif {[regexp {^clkbuf_([0-9]+)_} $name -> level]} {
            lappend ranked [list $level $inst]
        }
    }
    set found {}
    foreach entry [lsort -integer -decreasing -index 0 $ranked] {
        set inst [lindex $entry 1]
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} {
            continue
        }
        set xs {}
        set ys {}
        set dummies {}
        set leaf 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set sink [$iterm getInst]
            set master [[$sink getMaster] getName]
            if {[string match clkload* [$sink getName]]} {
                lappend dummies $sink
                continue
            }
            if {![string match SDF* $master] && ![string match DFF* $master]} {
                set leaf 0
            }
            lassign [$iterm getAvgXY] valid x y
            lappend xs $x
            lappend ys $y
        }
        if {(!$leaf && !$every_level) || [llength $xs] == 0} {
            continue
        }
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
        set box [$inst getBBox]
        set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
        if {$distance > $limit} {
            lappend found [list $inst $dummies $x $y]
            if {$every_level} {
                foreach cell [concat [list $inst] $dummies] {
                    $cell setLocation [expr {int($x)}] [expr {int($y)}]
                }
            }
        }
    }
    return $found
}

# Move every leaf buffer that lies far from its registers to their middle,
# with its dummy loads. The builder set some leaves over the banks, and
# legalization took them up to 46 um away into the wrong pin gap, so the
# routed clock reached the load registers up to 110 ps after the mean. At
# the top, whose tree the builder spreads over the L's bounding box, the
# notch included, every level is moved, because branches there were set
# 40 to 65 um from their loads.
set moved 0
foreach entry [far_clock_buffers 10 $clock_recentre_every_level] {
    lassign $entry inst dummies x y
    foreach cell [concat [list $inst] $dummies] {
        $cell setLocation [expr {int($x)}] [expr {int($y)}]
        $cell setPlacementStatus PLACED
    }
    incr moved
}
puts "cts: $moved clock buffers moved to their loads"

# Move each register that the builder hung on a branch buffer beside its
# leaf buffers onto the nearest of those leaves. Such a register is a level
# early: a ring input register of the partition came 94 ps ahead of the
# mean arrival, and its path missed setup by 11.9 ps at global route.
set rehung 0
foreach inst [$block getInsts] {
    if {![regexp {^clkbuf_[0-9]+_} [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
        continue
    }
    set registers {}
    set leaves {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set sink [$iterm getInst]
        set master [[$sink getMaster] getName]
        if {[string match SDF* $master] || [string match DFF* $master]} {
            lappend registers $iterm
        } elseif {[string match clkbuf_leaf_* [$sink getName]]} {
            lappend leaves $sink
        }
    }
    if {[llength $registers] == 0 || [llength $leaves] == 0} {
        continue
    }
    foreach iterm $registers {
        lassign [$iterm getAvgXY] valid x y
        set nearest {}
        foreach leaf $leaves {
            set box [$leaf getBBox]
            set distance [expr {abs($x - ([$box xMin] + [$box xMax]) / 2) + abs($y - ([$box yMin] + [$box yMax]) / 2)}]
            if {$nearest eq {} || $distance < $best} {
                set nearest $leaf
                set best $distance
            }
        }
        $iterm disconnect
        $iterm connect [[$nearest findITerm Y] getNet]
        incr rehung
    }
}
puts "cts: $rehung registers moved from branch buffers onto leaves"

# Hang each named group of clock gates on one net of the tree, the one
# that clocks most of the group. The builder clusters gates by location
# alone and split the decoder's value stage gates over both halves of the
# gate tree, so the shifts between stages lost about 5 ps of clock
# reconvergence credit at FF and took hold buffers (decoder-hold).
if {[info exists shared_leaf_gates]} {
    foreach pattern $shared_leaf_gates {
        set gates {}
        foreach inst [$block getInsts] {
            if {[string match ICG* [[$inst getMaster] getName]] && [string match $pattern [$inst getName]]} {
                lappend gates $inst
            }
        }
        if {[llength $gates] == 0} {
            error "cts: shared_leaf_gates pattern $pattern matches no clock gate"
        }

        # Count the gates on each net and take the busiest, the first by
        # name on a tie
        set counts {}
        foreach gate $gates {
            set net [[$gate findITerm CLK] getNet]
            if {$net eq "NULL"} {
                error "cts: [$gate getName] has no clock"
            }
            dict incr counts [$net getName]
        }
        set ranked [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 -index 0 $counts]]
        set shared [$block findNet [lindex $ranked 0]]

        # Move the others
        set moved 0
        foreach gate $gates {
            set clock_pin [$gate findITerm CLK]
            set old [$clock_pin getNet]
            if {$old eq $shared} {
                continue
            }
            $clock_pin disconnect
            $clock_pin connect $shared
            incr moved
            puts "cts: [$gate getName] moved from [$old getName] onto [$shared getName]"

            # Drop a tree buffer that the move left without loads
            set loads 0
            set driver ""
            foreach iterm [$old getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                } elseif {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$loads == 0 && $driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
                puts "cts: [$driver getName] left without loads, removed"
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $old
            }
        }
        puts "cts: $pattern, [llength $gates] clock gates on [$shared getName], $moved moved"
    }
}

# Find the leaf nets of a tree: nets below a root, through clock buffers,
# that clock at least one register
proc clock_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set master [[$iterm getInst] getMaster]
            set name [$master getName]
            if {[string match BUF* $name] || [string match CLKBUF* $name]} {
                foreach output [[$iterm getInst] getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            } elseif {[string match SDF* $name] || [string match DFF* $name]} {
                incr registers
            }
        }
        if {$registers > 0} {
            lappend leaves $net
        }
    }
    return $leaves
}

# Put a buffer in front of some loads of a net, at a given place, and
# return it
proc buffer_loads {net loads master name x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $output
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return $buffer
}

# Give each child buffer that lies far from its branch buffer a branch
# buffer of its own, driven from the branch's input. At the top, the leaf of
# the APB and reset registers on the south edge hung 129 um below a branch
# whose other loads stand in the short arm and the band. That wire made the
# branch 77 fF, the leaf came 40 ps after its siblings, and the APB address
# register missed the port skew limit by 34 ps (release-run-3).
if {[info exists clock_split_distance]} {
    set limit [expr {$clock_split_distance * [$block getDbUnitsPerMicron]}]
    set split 0
    foreach inst [$block getInsts] {
        if {![regexp {^clkbuf_[0-9]+_} [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set branch_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set branch_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set far {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal] || ![string match clkbuf_* [[$iterm getInst] getName]]} {
                continue
            }
            lassign [$iterm getAvgXY] found x y
            if {abs($x - $branch_x) + abs($y - $branch_y) > $limit} {
                lappend far $iterm
            }
        }
        foreach iterm $far {
            set name "clkbuf_split_$split"
            buffer_loads [[$inst findITerm A] getNet] [list $iterm] [[$inst getMaster] getName] $name $branch_x $branch_y
            puts "cts: [[$iterm getInst] getName] taken off [$inst getName] onto $name"
            incr split
        }
    }
    puts "cts: $split far children given branch buffers of their own"
}

# Mean slow-corner clock arrival over a list of pin names
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property [get_pins $pin] arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Delay the register leaves that come early, one buffer a step, until each
# clock's leaves lie within a window below its latest leaf. The top's
# branches reach their leaves over 2 to 129 um of wire, so its leaves
# spread over 100 ps after the tree was built, and the port registers came
# 62 ps either side of their mean (release-run-3). The memory clock gates
# are tapped in below, so they follow their leaves.
if {[info exists clock_leaf_window]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set leaves {}
    foreach inst [$block getInsts] {
        if {![string match clkbuf_leaf_* [$inst getName]]} {
            continue
        }
        set pins {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            set master [[[$iterm getInst] getMaster] getName]
            if {[$iterm isInputSignal] && ([string match SDF* $master] || [string match DFF* $master])} {
                lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {[llength $pins] > 0} {
            set clock [get_name [lindex [get_property [get_pins [lindex $pins 0]] clocks] 0]]
            dict set leaves $inst [list $clock $pins]
        }
    }
    # Keep the first latest leaf of each clock as the target, because a
    # delayed leaf can end up to a buffer's delay above it
    set latest {}
    dict for {inst entry} $leaves {
        lassign $entry clock pins
        set arrival [mean_arrival $pins]
        if {![dict exists $latest $clock] || $arrival > [dict get $latest $clock]} {
            dict set latest $clock $arrival
        }
    }
    set leaf_buffers 0
    for {set step 0} {$step < 8} {incr step} {
        set arrivals {}
        dict for {inst entry} $leaves {
            dict set arrivals $inst [mean_arrival [lindex $entry 1]]
        }
        set early 0
        dict for {inst entry} $leaves {
            set clock [lindex $entry 0]
            if {[dict get $arrivals $inst] < [dict get $latest $clock] - $clock_leaf_window} {
                set input [$inst findITerm A]
                lassign [$input getAvgXY] found x y
                buffer_loads [$input getNet] [list $input] $clock_delay_buffer clkbuf_leaf_delay_$leaf_buffers $x $y
                incr leaf_buffers
                incr early
            }
        }
        puts "cts: step $step, target [join [lmap {clock arrival} $latest {format {%s %.1f ps} $clock $arrival}] {, }], $early leaves delayed"
        if {$early == 0} {
            break
        }
        estimate_parasitics -placement
    }
    puts "cts: $leaf_buffers delay buffers in front of early leaves"
}

# Find the clock pins of the registers that drive a macro's inputs or take
# its outputs, on the side of the macro that one clock pin serves
proc macro_registers {pins} {
    set registers {}
    foreach clock_pin $pins {
        set clock_name [[$clock_pin getMTerm] getName]
        foreach pin [get_pins -of_objects [get_cells [[$clock_pin getInst] getName]]] {
            set name [get_property $pin lib_pin_name]
            if {[string match *clk $name]} {
                continue
            }

            # rclk times the read port and wclk the write port, clk both
            if {($clock_name eq "rclk" && ![regexp {^r} $name]) || ($clock_name eq "wclk" && ![regexp {^w} $name])} {
                continue
            }
            if {[get_property $pin direction] eq "input"} {
                set ends [get_fanin -to $pin -startpoints_only -flat]
            } else {
                set ends [get_fanout -from $pin -endpoints_only -flat]
            }
            foreach end $ends {
                # Skip ports, whose names have no pin part
                if {[string first / [get_full_name $end]] < 0} {
                    continue
                }
                set cell [get_cells -of_objects $end]
                set master [get_property $cell ref_name]
                if {[string match SDF* $master] || [string match DFF* $master]} {
                    foreach register_pin [get_pins -of_objects $cell] {
                        if {[get_property $register_pin lib_pin_name] eq "CLK"} {
                            lappend registers $register_pin
                        }
                    }
                }
            }
        }
    }
    return [lsort -unique $registers]
}

# Mean slow-corner arrival over a list of pins, as objects
proc mean_pin_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

# Mean slow-corner arrival at a list of macro clock pins
proc mean_macro_arrival {pins} {
    return [mean_arrival [lmap iterm $pins {expr {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"}}]]
}

# Tap each memory clock gate into the register tree. A gate starts on the
# input net of the register leaf nearest its macros. It moves up a level
# while its macro pins come later than their registers, and takes delay
# buffers in front while they come early. A gate drives its pins through a
# buffer for each gap. ICGx5 alone gave the two 25 fF pins of a gap 145 ps
# of slew at SS, and BUFx16f gives them under 60 ps.
if {[dict size $memory_gates] > 0} {
    set register_leaves [clock_leaves $memory_clock_root]
    if {[llength $register_leaves] == 0} {
        error "cts: no register leaf below [$memory_clock_root getName]"
    }
    set_propagated_clock [all_clocks]
    set gate_delay_buffers 0
    dict for {gate pins} $memory_gates {
        $gate swapMaster [[ord::get_db] findMaster $memory_gate_cell]

        # Group the pins by gap, one group within a gap width
        set groups {}
        foreach iterm $pins {
            lassign [$iterm getAvgXY] found x y
            set placed 0
            set index 0
            foreach group $groups {
                lassign [lindex $group 0] group_x
                if {abs($x - $group_x) < $memory_gap_width * [$block getDbUnitsPerMicron]} {
                    lset groups $index 1 [concat [lindex $group 1] [list $iterm]]
                    set placed 1
                    break
                }
                incr index
            }
            if {!$placed} {
                lappend groups [list [list $x $y] [list $iterm]]
            }
        }

        # Place the gate amid its pins, and a buffer amid each gap's pins
        set gate_net [[$gate findITerm GCLK] getNet]
        set all_xs {}
        set all_ys {}
        set group_index 0
        foreach group $groups {
            set xs {}
            set ys {}
            foreach iterm [lindex $group 1] {
                lassign [$iterm getAvgXY] found x y
                lappend xs $x
                lappend ys $y
            }
            lappend all_xs {*}$xs
            lappend all_ys {*}$ys
            set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
            set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
            buffer_loads $gate_net [lindex $group 1] $memory_gate_buffer \
                "clkbuf_memory_[$gate getId]_$group_index" $x $y
            incr group_index
        }
        $gate setLocation [expr {int([tcl::mathop::+ {*}$all_xs] / [llength $all_xs])}] \
            [expr {int([tcl::mathop::+ {*}$all_ys] / [llength $all_ys])}]
        $gate setPlacementStatus PLACED

        # Start on the input net of the nearest register leaf
        lassign [[$gate findITerm CLK] getAvgXY] found gate_x gate_y
        set best ""
        foreach leaf $register_leaves {
            foreach driver [$leaf getITerms] {
                if {[$driver isOutputSignal]} {
                    lassign [$driver getAvgXY] found x y
                    set distance [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
                    if {$best eq "" || $distance < $best_distance} {
                        set best [$driver getInst]
                        set best_distance $distance
                    }
                }
            }
        }
        set tap [[$best findITerm A] getNet]
        [$gate findITerm CLK] connect $tap
        set registers [macro_registers $pins]
        if {[llength $registers] == 0} {
            error "cts: no register drives or takes the macros of [$gate getName]"
        }

        # Move up while late, then delay while early
        estimate_parasitics -placement
        set target [mean_pin_arrival $registers]
        set arrival [mean_macro_arrival $pins]
        puts [format "cts: %s on leaf input %s, macro pins %.1f ps, registers %.1f ps" \
            [$gate getName] [$tap getName] $arrival $target]
        set level 0
        while {$arrival > $target + $memory_gate_window} {
            set upper ""
            foreach iterm [$tap getITerms] {
                if {[$iterm isOutputSignal]} {
                    set upper [[$iterm getInst] findITerm A]
                }
            }
            if {$upper eq "" || $upper eq "NULL" || [$upper getNet] eq "NULL"} {
                break
            }
            [$gate findITerm CLK] disconnect
            [$gate findITerm CLK] connect [$upper getNet]
            estimate_parasitics -placement
            set upper_arrival [mean_macro_arrival $pins]
            puts [format "cts: %s one level up on %s, macro pins %.1f ps, registers %.1f ps" \
                [$gate getName] [[$upper getNet] getName] $upper_arrival $target]

            # Stay below where the level above overshoots by more
            if {$target - $upper_arrival > $arrival - $target} {
                [$gate findITerm CLK] disconnect
                [$gate findITerm CLK] connect $tap
                estimate_parasitics -placement
                break
            }
            set tap [$upper getNet]
            set arrival $upper_arrival
            incr level
        }
        set delays 0
        while {$arrival < $target - $memory_gate_window && $delays < 8} {
            set clock_pin [$gate findITerm CLK]
            set tap_net [$clock_pin getNet]
            lassign [$clock_pin getAvgXY] found x y
            set buffer [buffer_loads $tap_net [list $clock_pin] $memory_gate_delay_buffer \
                clkbuf_memory_delay_$gate_delay_buffers $x $y]
            estimate_parasitics -placement
            set delayed [mean_macro_arrival $pins]

            # Take the buffer out again where it overshoots by more
            if {abs($delayed - $target) > abs($arrival - $target)} {
                set buffer_net [[$buffer findITerm Y] getNet]
                $clock_pin disconnect
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $buffer_net
                $clock_pin connect $tap_net
                estimate_parasitics -placement
                break
            }
            set arrival $delayed
            incr gate_delay_buffers
            incr delays
        }
        puts [format "cts: %-40s %d pins in %d gaps, tap %d levels up, %d delay buffers, macro pins %.1f ps, %d registers %.1f ps" \
            [$gate getName] [llength $pins] [llength $groups] $level $delays $arrival [llength $registers] $target]
    }
    puts "cts: [dict size $memory_gates] memory clock gates tapped, $gate_delay_buffers delay buffers in front"
}

# Find the mean latency of the registers on one clock at the slow corner
proc register_latency {clock} {
    set total 0.0
    set count 0
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[get_property [get_cells -of_objects $pin] ref_name] in $::block_masters} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            set total [expr {$total + $arrival}]
            incr count
        }
    }
    return [expr {$total / $count}]
}

# Read a partition's internal clock latency, midway between the shortest
# and the longest clock tree path of its slow view
proc block_latency {lib_file} {
    set channel [open $lib_file]
    set text [read $channel]
    close $channel
    foreach kind {min max} {
        if {![regexp "timing_type : ${kind}_clock_tree_path;\\s*cell_rise\\(scalar\\)\\s*.\\s*values\\(\"(\[0-9.\]+)\"\\)" $text -> $kind]} {
            error "cts: no ${kind}_clock_tree_path in $lib_file"
        }
    }
    return [expr {($min + $max) / 2.0}]
}

# Find the registers below a clock gate's output, through clock buffers
proc gated_registers {gate} {
    set registers {}
    set pending [list [[$gate findITerm GCLK] getNet]]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match BUF* $name]} {
                lappend pending [[$inst findITerm Y] getNet]
            } elseif {[string match SDF* $name] || [string match DFF* $name]} {
                lappend registers "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    return $registers
}

# Delay the gated branches that come early. The tree builder gives each
# clock gate a tree of its own and balances them only coarsely, so gated
# registers came up to 30 ps ahead of the ungated ones, and the ungated
# port registers up to 70 ps behind the mean arrival after routing. A
# buffer in front of an early gate moves its whole branch later, towards
# the mean of the ungated registers, which also cuts the hold repair of
# paths from ungated to gated registers.
if {[info exists gate_balance_buffer]} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set gates {}
    set gated {}
    foreach inst [$block getInsts] {
        if {[string match ICG* [[$inst getMaster] getName]]} {
            set registers [gated_registers $inst]
            if {[llength $registers] > 0} {
                dict set gates $inst $registers
                lappend gated {*}$registers
            }
        }
    }
    set gated [lsort -unique $gated]

    # Name the ungated registers as the database does. The timer drops the
    # escapes of bus indices (command_mode[0] for command_mode\[0\]), and
    # a match on its names missed 3,506 of the 3,507 gated registers,
    # so the target was the mean of every register and rose with each
    # branch that was delayed.
    set ungated {}
    foreach pin [all_registers -clock_pins -edge_triggered] {
        set iterm [sta::sta_to_db_pin $pin]
        set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        set master [[[$iterm getInst] getMaster] getName]
        if {[lsearch -sorted -exact $gated $name] < 0 && $master ni $sram_masters} {
            lappend ungated $name
        }
    }
    puts "cts: [llength $gated] registers behind [dict size $gates] clock gates, [llength $ungated] ungated"
    set balance_buffers 0
    for {set step 0} {$step < 12} {incr step} {
        set target [mean_arrival $ungated]
        set early 0
        dict for {gate registers} $gates {
            set arrival [mean_arrival $registers]
            if {$arrival < $target - $gate_balance_tolerance} {
                set clock_pin [$gate findITerm CLK]
                lassign [$clock_pin getAvgXY] found x y
                buffer_loads [$clock_pin getNet] [list $clock_pin] $gate_balance_buffer \
                    clkbuf_gate_delay_$balance_buffers $x $y
                incr balance_buffers
                incr early
            }
        }
        puts [format "cts: step %d, ungated registers at %.1f ps, %d gated branches delayed" $step $target $early]
        if {$early == 0} {
            break
        }
        estimate_parasitics -placement
    }
    dict for {gate registers} $gates {
        puts [format "cts: %-55s %4d registers at %.1f ps" [$gate getName] [llength $registers] [mean_arrival $registers]]
    }
    puts "cts: $balance_buffers delay buffers in front of [dict size $gates] clock gates"
}

# Delay the leaves of the ring input registers that come early. Their
# budget counts from the mean arrival, but after global routing the leaf
# of ring_write_valid and ring_write_enable came 23 ps ahead of it, and
# those inputs missed setup by 4.0 ps. The paths that these registers
# launch into the register files keep over 300 ps.
if {[info exists port_leaf_registers]} {
    if {![info exists ungated]} {
        error "cts: port_leaf_registers needs the gate balance, which finds the ungated registers"
    }
    set leaves [dict create]
    foreach cell [get_cells $port_leaf_registers] {
        set clock_pin [[sta::sta_to_db_inst $cell] findITerm CLK]
        foreach iterm [[$clock_pin getNet] getITerms] {
            if {[$iterm isOutputSignal]} {
                dict lappend leaves [$iterm getInst] "[get_full_name $cell]/CLK"
            }
        }
    }
    set port_buffers 0
    for {set step 0} {$step < 6} {incr step} {
        set target [mean_arrival $ungated]
        set early 0
        dict for {leaf pins} $leaves {
            if {[mean_arrival $pins] < $target - $gate_balance_tolerance} {
                set input [$leaf findITerm A]
                if {$input eq "NULL"} {
                    set input [$leaf findITerm CLK]
                }
                lassign [$input getAvgXY] found x y
                buffer_loads [$input getNet] [list $input] $gate_balance_buffer clkbuf_port_delay_$port_buffers $x $y
                incr port_buffers
                incr early
            }
        }
        if {$early == 0} {
            break
        }
        estimate_parasitics -placement
    }
    dict for {leaf pins} $leaves {
        puts [format "cts: leaf %-30s %3d ring input registers at %.1f ps" [$leaf getName] [llength $pins] [mean_arrival $pins]]
    }
    puts [format "cts: %d delay buffers in front of %d leaves of ring input registers, ungated registers at %.1f ps" \
        $port_buffers [dict size $leaves] [mean_arrival $ungated]]
}

# Find the pins on a net and behind its buffers that satisfy a test
proc pins_behind {net test} {
    set found {}
    set pending [list $net]
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[{*}$test $iterm]} {
                lappend found $iterm
            } elseif {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                set output [[[$iterm getInst] findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend pending $output
                }
            }
        }
    }
    return $found
}
proc is_scan_input {iterm} {
    return [expr {[[$iterm getMTerm] getName] eq "SI"}]
}

# Order each scan chain by clock leaf. Placement stitched the chains by
# location alone, so most shift paths joined registers on different
# leaves, and 1,770 of the tree's 4,124 hold buffers sat on scan inputs.
# Each chain keeps its registers and its order of first visits, and takes
# every register of a leaf at its first visit.
if {[info exists scan_regroup_by_leaf] && $scan_regroup_by_leaf} {
    # Start each chain at its scan input port, or where the level names
    # another start (the top's chains 0 to 7 leave P3 and then run through
    # the top's registers)
    set chain_heads {}
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        lappend chain_heads "scan_in\[$chain\]"
    }
    if {[info exists scan_regroup_heads]} {
        set chain_heads $scan_regroup_heads
    }
    for {set chain 0} {$chain < [llength $chain_heads]} {incr chain} {
        set start [lindex $chain_heads $chain]
        if {[string first / $start] >= 0} {
            lassign [split $start /] inst_name pin_name
            set head [[[$block findInst $inst_name] findITerm $pin_name] getNet]
        } else {
            set head [[$block findBTerm $start] getNet]
        }
        set tail_port [$block findBTerm "scan_out\[$chain\]"]
        set flops {}
        set net $head
        while 1 {
            set inputs [pins_behind $net is_scan_input]
            if {[llength $inputs] == 0} {
                break
            }
            if {[llength $inputs] > 1} {
                error "cts: chain $chain branches after [llength $flops] registers"
            }
            set inst [[lindex $inputs 0] getInst]
            if {[llength $flops] == 0} {
                set head [[lindex $inputs 0] getNet]
            }
            lappend flops $inst
            set net [[$inst findITerm QN] getNet]
        }

        # Find the input of the buffer that drives scan_out. The top's
        # chains reach it through repeaters that also drive other loads, so
        # the chain's new end joins that buffer and the repeaters keep
        # their other loads.
        set tail ""
        set reached 0
        set stage_net [$tail_port getNet]
        for {set depth 0} {$depth < 6 && !$reached} {incr depth} {
            set driver ""
            foreach iterm [$stage_net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            if {$tail eq ""} {
                set tail [$driver findITerm A]
            }
            set stage_net [[$driver findITerm A] getNet]
            set reached [expr {$stage_net eq $net}]
        }
        if {!$reached} {
            error "cts: chain $chain does not reach scan_out\[$chain\] through buffers"
        }

        # Take the registers of each leaf at its first visit
        set leaves {}
        foreach inst $flops {
            dict lappend leaves [[$inst findITerm CLK] getNet] $inst
        }
        set order {}
        set visited {}
        foreach inst $flops {
            set leaf [[$inst findITerm CLK] getNet]
            if {![dict exists $visited $leaf]} {
                dict set visited $leaf 1
                lappend order {*}[dict get $leaves $leaf]
            }
        }

        # Stitch the new order
        set previous $head
        foreach inst $order {
            set scan_input [$inst findITerm SI]
            $scan_input disconnect
            $scan_input connect $previous
            set previous [[$inst findITerm QN] getNet]
        }
        $tail disconnect
        $tail connect $previous
        puts "cts: scan chain $chain, [llength $order] registers on [dict size $leaves] leaves"
    }

    # Drop the buffers that no longer drive anything
    set removed 1
    set dropped 0
    while {$removed > 0} {
        set removed 0
        foreach inst [$block getInsts] {
            if {![string match BUF* [[$inst getMaster] getName]] || [$inst isFixed]} {
                continue
            }
            set output [[$inst findITerm Y] getNet]
            if {$output eq "NULL"} {
                continue
            }
            set loads [llength [$output getBTerms]]
            foreach iterm [$output getITerms] {
                if {[$iterm isInputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                odb::dbInst_destroy $inst
                odb::dbNet_destroy $output
                incr removed
            }
        }
        incr dropped $removed
    }
    puts "cts: $dropped buffers left without loads removed"
}

# Feed the partitions from the clock root, each by a buffer of its own,
# and delay the partitions or the top's own tree until every partition's
# registers see the mean latency of the top's registers. The wrap link,
# the load bus and the drain bus cross between the levels in one cycle.
if {[llength $block_clock_pins] > 0} {
    set clock_net [[lindex [$block_root getBTerms] 0] getName]
    set internal [block_latency [lindex [dict get $block_libs slow] 0]]
    puts [format "cts: partition internal clock latency %.1f ps" $internal]
    set root_loads [$block_root getITerms]
    set port_box [[lindex [$block_root getBTerms] 0] getBBox]
    set port_x [$port_box xMin]
    set port_y [$port_box yMin]
    set trunk [buffer_loads $block_root {} $clock_root_buffer clkbuf_partitions $port_x $port_y]
    set trunk_net [[$trunk findITerm Y] getNet]
    set feeds {}
    foreach iterm $block_clock_pins {
        lassign [$iterm getAvgXY] found x y
        set index [llength $feeds]
        $iterm connect $trunk_net
        lappend feeds [buffer_loads $trunk_net [list $iterm] $clock_root_buffer clkbuf_partition_$index $x $y]
    }

    # Legalize the trunk and the feeds before they are balanced. The clock
    # pins lie on the blocks' south edges, where no row stands, and the
    # legalization after the tree took each feed about 50 um into a channel
    # after its delay had been matched.
    if {[info exists legalize_displacement]} {
        detailed_placement -max_displacement $legalize_displacement
    } else {
        detailed_placement
    }
    set tree_loads $root_loads
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    repair_clock_nets
    estimate_parasitics -placement

    # Balance one delay buffer at a time
    set delay_buffers 0
    for {set step 0} {$step < 60} {incr step} {
        set target [expr {[register_latency $clock_net] - $internal}]
        set arrivals {}
        foreach iterm $block_clock_pins {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            lappend arrivals [get_property $pin arrival_max_rise]
        }
        set latest [tcl::mathfunc::max {*}$arrivals]
        set earliest [tcl::mathfunc::min {*}$arrivals]
        puts [format "cts: step %d, partition pins %.1f to %.1f ps, target %.1f ps" $step $earliest $latest $target]
        if {$latest > $target + 15.0} {
            # Delay the top's own tree
            set first [lindex $tree_loads 0]
            lassign [$first getAvgXY] found x y
            set buffer [buffer_loads $block_root $tree_loads $clock_delay_buffer clkbuf_delay_top_$delay_buffers $x $y]
            set tree_loads [list [$buffer findITerm A]]
        } elseif {$earliest < $target - 15.0} {
            # Delay the earliest partition
            set index [lsearch -exact -real $arrivals $earliest]
            set feed [lindex $feeds $index]
            set input [$feed findITerm A]
            lassign [$input getAvgXY] found x y
            buffer_loads [$input getNet] [list $input] $clock_delay_buffer clkbuf_delay_partition_${index}_$delay_buffers $x $y
        } else {
            break
        }
        incr delay_buffers
        if {[info exists legalize_displacement]} {
            detailed_placement -max_displacement $legalize_displacement
        } else {
            detailed_placement
        }
        estimate_parasitics -placement
    }
    puts "cts: $delay_buffers delay buffers balance the partitions against the top"
}

# Report the spread of the register latencies of each clock
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach clock [all_clocks] {
    set arrivals {}
    foreach pin [all_registers -clock $clock -clock_pins -edge_triggered] {
        if {[info exists block_masters] && [get_property [get_cells -of_objects $pin] ref_name] in $block_masters} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {[string is double -strict $arrival] && abs($arrival) < 1e6} {
            lappend arrivals $arrival
        }
    }
    set count [llength $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    puts [format "cts: %s register latency %.1f to %.1f ps, mean %.1f ps, over %d registers" \
        [get_name $clock] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] $mean $count]
}

# Read the constraints again on the built tree, so that port delays count
# from the registers' mean clock arrival
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_skew
report_clock_latency -include_internal_latency

# Legalize the clock buffers. Repeaters on the top's clock nets across the
# partitions land over the blocks and need the top's larger displacement.
if {[info exists legalize_displacement]} {
    detailed_placement -max_displacement $legalize_displacement
} else {
    detailed_placement
}
estimate_parasitics -placement

# Repair setup, then hold at both corners with a margin for routing
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
puts "cts: repair done after [expr {[clock seconds] - $started}] s"
if {[info exists legalize_displacement]} {
    detailed_placement -max_displacement $legalize_displacement
} else {
    detailed_placement
}
check_placement
global_connect
estimate_parasitics -placement
puts "cts: [llength [far_clock_buffers 10 0]] leaf buffers lie over 10 um from their registers after legalization"

# Report
set reports $build/reports
report_clock_skew > $reports/cts_skew.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/cts_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $reports/cts_hold.rpt
report_design_area
set buffers 0
foreach inst [$block getInsts] {
    if {[string match clkbuf* [$inst getName]]} {
        incr buffers
    }
}
puts [format "cts: %d clock buffers" $buffers]
puts [format "cts: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

write_db $build/cts.odb
