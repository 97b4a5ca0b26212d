# Timing view of one corner
set session_corners [list $::env(HANDOFF_CORNER)]
source flow/handoff/session.tcl

# Read the constraints on the wires in the flow's own mode, as the
# partition's views are, so that the port delays count from the mean
# clock arrival. With writing_views set, the constraints drop the port
# drivers whose delay write_timing_model would add to every arc.
unset -nocomplain ::env(SIGNOFF_MODE)
set ::writing_views 1
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The model would otherwise hold the source latency
set_clock_latency -source 0 [all_clocks]

set corner [lindex $session_corners 0]
write_timing_model -library_name ${design}_$corner -cell_name $design $out_dir/${design}_$corner.lib
puts "handoff: wrote the $corner timing view of $design"
