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

# Take the SRAM clock pins off the tree. The tree builder would give the
# SRAMs a tree of their own with an insertion delay far from that of the
# registers; they are joined to the register tree afterwards.
set sram_clock_pins {}
foreach master $sram_masters {
    foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"]] {
        if {![get_property $pin is_clock]} {
            continue
        }
        set iterm [sta::sta_to_db_pin $pin]
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            dict lappend sram_clock_pins [$iterm getInst] [list $iterm $net]
            $iterm disconnect
        }
    }
}
puts "cts: clock pins of [dict size $sram_clock_pins] SRAMs taken off the tree"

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

# Give each SRAM a buffer of its own beside the nearest register leaf
# buffer, driven from that buffer's input. The SRAM then sees the leaf's
# latency without loading the leaf, whose registers would come late.
set sram_buffer 0
dict for {inst pins} $sram_clock_pins {
    lassign [lindex $pins 0] first_pin root
    set leaves [clock_leaves $root]
    if {[llength $leaves] == 0} {
        error "cts: no register leaf below [$root getName] for [$inst getName]"
    }
    lassign [$first_pin getAvgXY] found pin_x pin_y
    set best ""
    set best_distance 0
    foreach leaf $leaves {
        foreach driver [$leaf getITerms] {
            if {[$driver isOutputSignal]} {
                lassign [$driver getAvgXY] found x y
                set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best [$driver getInst]
                    set best_distance $distance
                }
            }
        }
    }
    set parent [[$best findITerm A] getNet]
    set buffer [odb::dbInst_create $block [$best getMaster] "clkbuf_sram_$sram_buffer"]
    set net [odb::dbNet_create $block "clknet_sram_$sram_buffer"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $parent
    [$buffer findITerm Y] connect $net
    foreach entry $pins {
        [lindex $entry 0] connect $net
    }
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    incr sram_buffer
}
puts "cts: $sram_buffer SRAM clock buffers added beside the register leaves"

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
