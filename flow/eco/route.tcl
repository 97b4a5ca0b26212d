# ECO detailed routing, fill and final database
source flow/open.tcl
source flow/route_changes.tcl

# The router's result depends on the thread count, so the ECO runs at a
# fixed count (4 unless ECO_THREADS is set) to repeat exactly
set eco_threads 4
if {[info exists ::env(ECO_THREADS)]} {
    set eco_threads $::env(ECO_THREADS)
}
set_thread_count $eco_threads
read_db $build/eco_grt.odb
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set reports $build/reports
set started [clock seconds]

# Route the nets without wires
set route_options {}
if {[info exists detail_route_end_iteration]} {
    lappend route_options -droute_end_iter $detail_route_end_iteration
}
route_changes $block $reports/eco_drc.rpt $route_options
puts "eco: routed after [expr {[clock seconds] - $started}] s"

# Fill and connect the supplies again
filler_placement $filler_cells
global_connect
check_placement

# Save before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Report on extracted parasitics, one corner after the other
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
foreach corner $session_corners {
    read_spef -corner $corner $build/final.spef
}
set ::clock_tree_built 1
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
puts [format "eco: setup TNS %.1f ps" [sta::total_negative_slack -max]]

# Report the worst paths through the ECO's own nets at each corner
set eco_nets [get_nets eco_*]
foreach corner $session_corners {
    report_checks -path_delay max -through $eco_nets -corner $corner -group_path_count 5 -format end
    report_checks -path_delay min -through $eco_nets -corner $corner -group_path_count 5 -format end
}
report_checks -path_delay max -through $eco_nets -group_path_count 5 -fields {slew capacitance fanout} > $reports/eco_paths_setup.rpt
report_checks -path_delay min -through $eco_nets -group_path_count 5 -fields {slew capacitance fanout} > $reports/eco_paths_hold.rpt
report_check_types -max_slew -max_capacitance -violators > $reports/eco_electrical.rpt
