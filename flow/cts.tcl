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
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
            dict lappend sram_clock_pins $inst [list $iterm $net]
            $iterm disconnect
        }
    }
}
puts "cts: clock pins of [dict size $sram_clock_pins] SRAMs taken off the tree"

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

# Legalize the clock buffers
detailed_placement
estimate_parasitics -placement

# Repair setup, then hold at both corners with a margin for routing
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
puts "cts: repair done after [expr {[clock seconds] - $started}] s"
detailed_placement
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
