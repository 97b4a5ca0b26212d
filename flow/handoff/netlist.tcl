# Final netlist
set level $::env(LEVEL)
source flow/platform.tcl
source flow/$level/settings.tcl
read_db $::env(HANDOFF_SOURCE)/final.odb

# Leave out cells without signal pins (taps and fill)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(HANDOFF_OUT)/$design.v
puts "handoff: wrote the netlist of $design without [llength $physical] physical-only masters"
