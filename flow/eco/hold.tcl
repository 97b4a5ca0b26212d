# ECO hold repair on the routed ECO database
source flow/open.tcl
source flow/route_changes.tcl

set eco_threads 4
if {[info exists ::env(ECO_THREADS)]} {
    set eco_threads $::env(ECO_THREADS)
}
set_thread_count $eco_threads
read_db $build/final.odb
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set reports $build/reports
set started [clock seconds]

# Time the routed ECO from its own extraction
foreach corner $session_corners {
    read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts [format "eco: before hold repair, setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Stop here when hold is met, so that the routed ECO stays as it is
if {[sta::worst_slack -min] >= 0} {
    puts "eco: hold met, no buffers added"
    exit
}

# Repair hold with buffers. New registers join the chain ahead of a flop
# on their own clock leaf, so this step is a safety net for short paths
# that the patch's placement makes.
remove_fillers
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
global_route -start_incremental
repair_timing -hold -hold_margin 0 -allow_setup_violations

# Legalize only the new buffers, so that no other cell moves
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
puts "eco: [llength $added] hold buffers added"
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $before [$inst getName]]} {
        $inst setPlacementStatus PLACED
    }
}

# Route the nets of the new buffers
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}
global_route -end_incremental
route_changes $block $reports/eco_hold_drc.rpt {}
puts "eco: hold buffers routed after [expr {[clock seconds] - $started}] s"

# Fill, write and report again
filler_placement $filler_cells
global_connect
check_placement
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
foreach corner $session_corners {
    read_spef -corner $corner $build/final.spef
}
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $reports/eco_hold.rpt
foreach corner $session_corners {
    puts [format "eco: %s setup WNS %.1f ps, hold WNS %.1f ps (extracted)" $corner \
        [sta::worst_slack -corner $corner -max] \
        [sta::worst_slack -corner $corner -min]]
}
