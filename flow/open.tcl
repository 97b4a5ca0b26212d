# Session setup

set level $::env(LEVEL)
set build build/$level
if {[info exists ::env(BUILD_DIR)]} {
    set build $::env(BUILD_DIR)
}
source flow/platform.tcl
source flow/$level/settings.tcl
if {[info exists ::env(FLOW_THREADS)]} {
    set thread_count $::env(FLOW_THREADS)
}
set_thread_count $thread_count

# Read both corners, LVT and SLVT, or one corner while views are written
set session_corners $corners
if {[info exists ::env(VIEW_CORNER)]} {
    set session_corners [list $::env(VIEW_CORNER)]
}
define_corners {*}$session_corners
foreach corner $session_corners {
    set libs [concat [cell_libs $corner L] [cell_libs $corner SL] [dict get $macro_libs $corner]]
    if {[dict exists $block_libs $corner]} {
        lappend libs {*}[dict get $block_libs $corner]
    }
    foreach lib $libs {
        read_liberty -corner $corner $lib
    }
}

# Keep sites free beside every cell for pin access
if {[info exists placement_padding]} {
    set_placement_padding -global -left $placement_padding -right $placement_padding
}
