# Stream-out inputs of a level
set level $::env(LEVEL)
set ::env(FLOW_HOME) [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]
source flow/platform.tcl
source flow/$level/settings.tcl

switch [lindex $argv 0] {
    lefs {
        puts [concat [list $tech_lef] $cell_lefs $macro_lefs $block_lefs]
    }
    gds {
        set files $cell_gds
        if {$level eq "stc_slice"} {
            set partition_gds build/stc_partition/final.gds
            if {[info exists ::env(PARTITION_GDS)]} {
                set partition_gds $::env(PARTITION_GDS)
            }
            lappend files $partition_gds
        }
        puts $files
    }
    tech {
        puts $klayout_tech
    }
}
