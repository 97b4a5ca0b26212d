# Power grid
source flow/open.tcl
read_db $build/floorplan.odb

source flow/$level/grid.tcl
pdngen

# Check that every supply pin reaches a net
global_connect
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            error "pdn: [$inst getName]/[[$iterm getMTerm] getName] is not connected"
        }
    }
}
foreach net {VDD VSS} {
    check_power_grid -net $net
}

write_db $build/pdn.odb
