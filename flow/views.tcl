# Abstract and timing views
source flow/open.tcl
set database $build/final.odb
if {[info exists ::env(VIEW_DB)]} {
    set database $::env(VIEW_DB)
}
read_db $database

# Extract the routed parasitics, or estimate them for early views of an
# unrouted database
if {[file tail $database] eq "final.odb"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $rcx_rules

    # Timing sees extracted wires only through a SPEF
    write_spef $build/views/$design.spef
    read_spef $build/views/$design.spef
} else {
    source $rc_script
    estimate_parasitics -placement
    puts "views: early views from $database with estimated parasitics"
}

# Read the constraints on the wires, so that the port delays count from
# the mean clock arrival that those wires give. The ports are left
# undriven, because write_timing_model would add a driver's delay to every
# arc of the view.
set ::writing_views 1
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The model would otherwise hold the source latency
set_clock_latency -source 0 [all_clocks]

set corner [lindex $session_corners 0]
write_timing_model -library_name ${design}_$corner -cell_name $design $build/views/${design}_$corner.lib
puts "views: wrote the $corner timing view"

# The abstract is the same at every corner, so the slow session writes it
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $build/views/$design.lef
    puts "views: wrote the abstract"
}
