# Inputs of the ECO netlist difference
set level $::env(LEVEL)
if {![info exists ::env(FLOW_HOME)]} {
    set ::env(FLOW_HOME) /opt/orfs/flow
}
source flow/platform.tcl
source flow/$level/settings.tcl

switch [lindex $argv 0] {
    lefs {
        puts [concat $cell_lefs $macro_lefs $block_lefs]
    }
    liberty {
        puts [concat [cell_libs slow L] [cell_libs slow SL]]
    }
}
