# Timing repair on the routed database
source flow/open.tcl
read_db $build/routed.odb
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set started [clock seconds]
set reports $build/reports

# Extract the routed wires
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
puts [format "eco_timing: routed setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Lock the placed cells, so that only new buffers move
remove_fillers
set existing {}
set locked {}
foreach inst [$block getInsts] {
    dict set existing [$inst getName] 1
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}

# Repair hold and slew on the extracted wires
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Take the wires off every net of a new cell and route them again
set changed {}
foreach inst [$block getInsts] {
    if {[dict exists $existing [$inst getName]]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        dict set changed [$net getName] 1
    }
}
puts "eco_timing: [expr {[llength [$block getInsts]] - [dict size $existing]}] cells added, [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
set route_options {}
if {[info exists detail_route_end_iteration]} {
    lappend route_options -droute_end_iter $detail_route_end_iteration
}
detailed_route -output_drc $reports/eco_drc.rpt -verbose 1 {*}$route_options
puts "eco_timing: routed after [expr {[clock seconds] - $started}] s"

# Fill and connect the supplies again
filler_placement $filler_cells
global_connect
check_placement

# Save before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Report on extracted parasitics
extract_parasitics -ext_model_file $rcx_rules
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $reports/eco_hold.rpt
puts [format "eco_timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (extracted)" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
