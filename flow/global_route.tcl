# Global routing and repair
source flow/open.tcl
read_db $build/cts.odb
source $rc_script

# Set the level's own layer RC for the routed estimate
if {[info exists global_route_layer_rc]} {
    foreach {layer resistance capacitance} $global_route_layer_rc {
        set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
    }
}

set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set started [clock seconds]
set reports $build/reports

# Keep part of each layer's tracks for the detailed router's pin access
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}

# Take the thin layers out of the channels where the wrap repeaters stand,
# so that each stage rises from its repeater straight to M6 and M7. With
# those layers free the router ran the stages up the channels to the north
# band and back, at 195 to 293 ps a stage.
if {$level eq "stc_slice"} {
    set zones [odb::dbStringProperty_find $block wrap_repeater_zones]
    if {$zones eq "NULL"} {
        error "global_route: the database holds no wrap repeater zones"
    }
    set units [$block getDbUnitsPerMicron]
    foreach zone [$zones getValue] {
        set region [lmap value $zone {expr {double($value) / $units}}]
        foreach {layer adjustment} $wrap_zone_adjustments {
            set_global_routing_region_adjustment $region -layer $layer -adjustment $adjustment
        }
    }
    puts "global_route: [llength [$zones getValue]] wrap repeater zones, adjusted $wrap_zone_adjustments"
}

# Route
global_route -congestion_report_file $reports/congestion.rpt -verbose
puts "global_route: routed after [expr {[clock seconds] - $started}] s"

# Repair on the routed parasitics, then route the changes. The
# constraints are read on those parasitics, because the port delays count
# from the register nearest the mean clock arrival. Read before them, on
# bare cell delays, they chose a register that the routed clock wires put
# about 80 ps early, and hold repair put chains of 20 buffers on the load
# inputs.
estimate_parasitics -global_routing
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin 0 -repair_tns 100

# Repair hold on the routed clock wires. On the first partition, before
# its gated branches were balanced, this repair had not ended after 85
# minutes with 1,067 misses, so a level can leave it to the routed
# database.
if {$global_route_hold_repair} {
    repair_timing -hold -hold_margin $hold_margin -allow_setup_violations
    puts "global_route: hold repaired after [expr {[clock seconds] - $started}] s"
}
global_route -start_incremental
if {[info exists legalize_displacement]} {
    detailed_placement -max_displacement $legalize_displacement
} else {
    detailed_placement
}
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
puts "global_route: repaired after [expr {[clock seconds] - $started}] s"

# Report
check_placement
global_connect
estimate_parasitics -global_routing
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/grt_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $reports/grt_hold.rpt
report_design_area
puts [format "global_route: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]

# Give the wrap link's stages planned guides on M6 and M7, where the level
# has a wrap link
if {[file exists flow/$level/wrap_guides.tcl]} {
    source flow/$level/wrap_guides.tcl
}

write_db $build/grt.odb
