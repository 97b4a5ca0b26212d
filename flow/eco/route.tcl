# ECO detailed routing, fill and final database
source flow/open.tcl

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

# Route the nets without wires. A pin without an access point (DRT-1231)
# has stopped such a run on nets that the ECO did not touch, so their
# wires are taken off too and the route is run again.
set route_options {}
if {[info exists detail_route_end_iteration]} {
    lappend route_options -droute_end_iter $detail_route_end_iteration
}
for {set attempt 1} {1} {incr attempt} {
    # Keep the router's messages, because the error itself carries only its
    # code and the pin is named in the message before it
    utl::teeStringBegin
    set failed [catch {detailed_route -output_drc $reports/eco_drc.rpt -drc_report_iter_step 1 -verbose 1 {*}$route_options} message]
    set text [utl::teeStringEnd]
    if {!$failed} {
        break
    }
    puts "eco: detailed route stopped: $message"
    set nets {}
    foreach {line pin_name} [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text] {
        if {[regexp {^(.*)/([^/]+)$} $pin_name -> inst_name pin] && [$block findInst $inst_name] ne "NULL"} {
            set iterm [[$block findInst $inst_name] findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                dict set nets [[$iterm getNet] getName] 1
            }
        }
    }
    if {$attempt >= 3 || [dict size $nets] == 0 || ![string match *DRT-1231* $message]} {
        puts "eco: ERROR detailed route failed"
        exit 1
    }
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
    puts "eco: wires of [dict size $nets] more nets taken off: [dict keys $nets]"
    global_route -start_incremental
    global_route -end_incremental
}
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
