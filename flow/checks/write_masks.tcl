# Write mask structure
source flow/open.tcl

set database $build/placed.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
puts "check: reading $database"
read_db $database
set block [ord::get_db_block]
set failures {}

# Trace a net back through buffers to the output that drives it
proc root_driver {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]]} {
                return "port [[lindex [$net getBTerms] 0] getName]"
            }
            return "undriven [$net getName]"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {![string match BUF* [$master getName]]} {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
}

# Every bank has 16 mask drivers, one for each value position, and each
# drives the four mask bits of its position and nothing else in the mask
set banks 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
        continue
    }
    incr banks
    set drivers {}
    for {set position 0} {$position < 16} {incr position} {
        set position_drivers {}
        for {set bit [expr {4 * $position}]} {$bit < 4 * $position + 4} {incr bit} {
            set net [[$inst findITerm "wmask_in\[$bit\]"] getNet]
            if {$net eq "NULL"} {
                lappend failures "[$inst getName]: wmask_in\[$bit\] is open"
                continue
            }
            lappend position_drivers [root_driver $net]
        }
        set position_drivers [lsort -unique $position_drivers]
        if {[llength $position_drivers] != 1} {
            lappend failures "[$inst getName]: position $position has [llength $position_drivers] mask drivers"
        }
        lappend drivers {*}$position_drivers
    }
    set distinct [llength [lsort -unique $drivers]]
    if {$distinct != 16} {
        lappend failures "[$inst getName]: $distinct distinct mask drivers, expected 16"
    }
    puts "check: [$inst getName] has $distinct mask drivers"
}
if {$banks != 8} {
    lappend failures "found $banks banks, expected 8"
}

# Each write path keeps two enable registers of its own, one a codeword
foreach path {row col} {
    set outputs {}
    foreach codeword {a b} {
        set found {}
        foreach inst [$block getInsts] {
            if {[string match "wb_${path}_enable_${codeword}\$*" [$inst getName]]} {
                lappend found $inst
            }
        }
        if {[llength $found] != 1} {
            lappend failures "wb_${path}_enable_$codeword: [llength $found] registers, expected 1"
            continue
        }
        set register [lindex $found 0]
        if {![string match SDFH* [[$register getMaster] getName]]} {
            lappend failures "[$register getName] is a [[$register getMaster] getName], not a scan flop"
        }
        lappend outputs [[$register findITerm QN] getNet]
    }
    if {[llength $outputs] == 2 && [lindex $outputs 0] eq [lindex $outputs 1]} {
        lappend failures "the $path enable registers share one output"
    }
    puts "check: $path write path has [llength $outputs] enable registers"
}

# Verdict
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "check: write mask structure FAILED with [llength $failures] findings"
    exit 1
}
puts "check: write mask structure passed"
