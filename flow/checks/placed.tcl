# Placed design checks
source flow/open.tcl

set database $build/placed.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
puts "check: reading $database"
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Count every warning raised while the constraints are read, so that a
# pattern that matches nothing fails here instead of scrolling past
rename ::sta::sta_warn ::sta::sta_warn_reported
set ::sdc_warnings {}
proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_reported $id $message
}
foreach sdc $sdc_files {
    read_sdc $sdc
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn
foreach warning $::sdc_warnings {
    lappend failures "constraints: $warning"
}
puts "check: [llength $::sdc_warnings] warnings while reading the constraints"

# Find unconstrained endpoints. In shift mode OpenSTA passes no clock edge
# through a clock gate whose SE is held at 1, so the registers behind the
# gates look unclocked there; the flow and functional modes judge them.
source $rc_script
estimate_parasitics -placement
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode eq "shift"} {
    puts "check: unconstrained endpoints not judged in shift mode"
} else {
    tee -variable unconstrained -quiet {check_setup -verbose -unconstrained_endpoints}
    set unconstrained [string trim $unconstrained]
    if {$unconstrained ne ""} {
        lappend failures "timing: [lindex [split $unconstrained \n] 0] ..."
    }
    puts "check: unconstrained endpoints in $mode mode: [expr {$unconstrained eq "" ? "none" : "found"}]"
}

# Check macros: inside the core, on the manufacturing grid, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro: $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid != 0 || $y % $grid != 0} {
        lappend failures "macro: $name is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set first [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set second [[lindex $macros $j] getBBox]
        if {[$first xMin] < [$second xMax] && [$second xMin] < [$first xMax] &&
            [$first yMin] < [$second yMax] && [$second yMin] < [$first yMax]} {
            lappend failures "macro: [[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
puts "check: [llength $macros] macros"

# Check standard cell legality
if {[catch {check_placement} message]} {
    lappend failures "placement: $message"
}

# Check that every supply pin is on a supply net
set supply_pins 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        incr supply_pins
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend failures "supply: $net grid: $message"
    }
}
puts "check: $supply_pins supply pins"

# Keep SLVT to its share of the cells
set cells 0
set slvt 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set share [expr {100.0 * $slvt / max($cells, 1)}]
puts [format "check: %d of %d cells in SLVT (%.1f%%)" $slvt $cells $share]
if {$share > $slvt_share_limit} {
    lappend failures [format "threshold: %.1f%% of the cells are SLVT, at most %d%%" $share $slvt_share_limit]
}

# Verdict
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "check: placed design FAILED with [llength $failures] findings"
    exit 1
}
puts "check: placed design passed"
