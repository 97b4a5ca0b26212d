# Macro pin timing report
source flow/open.tcl
set database $build/final.odb
if {[info exists ::env(REPORT_DB)]} {
    set database $::env(REPORT_DB)
}
read_db $database
set block [ord::get_db_block]

# Time the flow's mode on the final wires, one corner a session
if {![file readable $build/final.spef]} {
    error "macro_pins: no $build/final.spef"
}
read_spef $build/final.spef
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
set corner [lindex $session_corners 0]

# Collect the macros' data pins by direction
set inputs {}
set outputs {}
set clock_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL"} {
            continue
        }
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        if {[string match *clk [[$iterm getMTerm] getName]]} {
            lappend clock_pins $name
        } elseif {[$iterm isInputSignal]} {
            lappend inputs $name
        } else {
            lappend outputs $name
        }
    }
}
if {[llength $inputs] == 0 || [llength $outputs] == 0} {
    error "macro_pins: no macro pins of $sram_masters in $database"
}

# Worst slack into the macros, out of them, and at the memory gates' enables
proc worst {kind args} {
    set path [lindex [find_timing_paths -path_delay $kind {*}$args] 0]
    if {$path eq ""} {
        return "none"
    }
    return [format "%.2f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
set gate_enables {}
foreach entry $memory_clock_gates {
    foreach inst [$block getInsts] {
        if {[string match [lindex $entry 2] [$inst getName]]} {
            lappend gate_enables "[$inst getName]/ENA"
        }
    }
}
set gate_enables [lsort -unique $gate_enables]
puts "macro_pins: $corner, [llength $inputs] macro inputs, [llength $outputs] macro outputs, [llength $gate_enables] gate enables"
puts "macro_pins: $corner setup into macros    [worst max -to [get_pins $inputs]]"
puts "macro_pins: $corner hold into macros     [worst min -to [get_pins $inputs]]"
puts "macro_pins: $corner setup out of macros  [worst max -through [get_pins $outputs]]"
puts "macro_pins: $corner hold out of macros   [worst min -through [get_pins $outputs]]"
puts "macro_pins: $corner setup at gate enables [worst max -to [get_pins $gate_enables]]"
puts "macro_pins: $corner hold at gate enables  [worst min -to [get_pins $gate_enables]]"

# Clock arrival at the macro pins against the whole tree
set arrivals [lmap pin $clock_pins {get_property [get_pins $pin] arrival_max_rise}]
puts [format "macro_pins: %s macro clock pins %.1f to %.1f ps" $corner \
    [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
