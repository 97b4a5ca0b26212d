# Abstract and timing views
source flow/open.tcl
read_db $build/placed.odb

# Read the constraints without a driver on the clock port, so that the
# view's arcs do not carry that driver's delay
set ::writing_views 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
source $rc_script
estimate_parasitics -placement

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
