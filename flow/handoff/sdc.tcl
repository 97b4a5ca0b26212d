# Constraints of one sign-off mode
source flow/handoff/session.tcl

# Resolve the constraints on the routed wires at the flow's corners, with
# the port drivers in place, in the mode that SIGNOFF_MODE names
set mode $::env(SIGNOFF_MODE)
if {$mode ni {func shift}} {
    error "handoff: no hand-off constraints for mode $mode"
}
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]

write_sdc -no_timestamp $out_dir/${design}_$mode.sdc
puts "handoff: wrote the $mode constraints of $design"
