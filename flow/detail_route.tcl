# Detailed routing, fill and final database
source flow/open.tcl
read_db $build/grt.odb
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set started [clock seconds]
set reports $build/reports

# Route on the guides that the global route left in the database
set route_options {}
if {[info exists detail_route_end_iteration]} {
    lappend route_options -droute_end_iter $detail_route_end_iteration
}
detailed_route \
    -output_drc $reports/route_drc.rpt \
    -drc_report_iter_step 1 \
    -verbose 1 \
    {*}$route_options
puts "detail_route: routed after [expr {[clock seconds] - $started}] s"

# Check antennas. The technology LEF has no antenna rules, so this reports
# what the rules allow and repairs nothing.
check_antennas -report_file $reports/antenna.rpt

# Fill every row and connect the supplies of the fill
filler_placement $filler_cells
global_connect
check_placement

# Save before extraction, which drops the router's patches
write_db $build/routed.odb

# Report on extracted parasitics, which timing sees only through a SPEF.
# The constraints are read on those wires, so that the port delays count
# from the mean clock arrival that they give.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/routed.spef
read_spef $build/routed.spef
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $reports/route_hold.rpt
puts [format "detail_route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (extracted)" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
