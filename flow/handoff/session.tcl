# Hand-off session setup

set level $::env(LEVEL)
set source_dir $::env(HANDOFF_SOURCE)
set out_dir $::env(HANDOFF_OUT)
source flow/platform.tcl
source flow/$level/settings.tcl
set_thread_count $::env(HANDOFF_THREADS)
if {![info exists session_corners]} {
    set session_corners $corners
}

# Read the cell, SRAM and partition libraries of each corner. The SRAM
# models have one typical view, which the slice's settings list at slow
# and fast only, so a corner without an entry reads the same files. The
# partition's view of every corner comes from the revision's own
# hand-off folder.
define_corners {*}$session_corners
foreach corner $session_corners {
    set libs [concat [cell_libs $corner L] [cell_libs $corner SL]]
    if {[dict exists $macro_libs $corner]} {
        lappend libs {*}[dict get $macro_libs $corner]
    } else {
        lappend libs {*}[dict get $macro_libs slow]
    }
    foreach block $black_boxes {
        lappend libs $partition_views/${block}_$corner.lib
    }
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}

# Read the final database and its one extraction
read_db $source_dir/final.odb
read_spef $out_dir/$design.spef
puts "handoff: read $source_dir/final.odb and $design.spef at [join $session_corners {, }]"
