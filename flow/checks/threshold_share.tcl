# SLVT share of the final layout
set level $::env(LEVEL)
set database build/$level/final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set partition_database build/stc_partition/final.odb
if {[info exists ::env(CHECK_PARTITION_DB)]} {
    set partition_database $::env(CHECK_PARTITION_DB)
}
set share_limit 28.0
set failures {}

# Open a database of its own for each level
proc open_block {path} {
    if {![file exists $path]} {
        puts "FAIL no database at $path"
        puts "check: SLVT share FAILED, nothing to count"
        exit 1
    }
    puts "check: reading $path"
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

# Count the standard cells and those in SLVT. Taps, fill and decap
# (CORE_WELLTAP and CORE_SPACER) are left out, and so are macros and
# hardened blocks.
proc count_cells {block} {
    set cells 0
    set slvt 0
    set partitions 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master getName] eq "stc_partition"} {
            incr partitions
        }
        if {[$master isBlock] || ![string match CORE* [$master getType]] ||
            [$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
            continue
        }
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    return [list $cells $slvt $partitions]
}

# Judge one share against the limit
proc judge {label cells slvt} {
    if {$cells == 0} {
        lappend ::failures "$label: no standard cells found"
        return
    }
    set share [expr {100.0 * $slvt / $cells}]
    puts [format "check: %s has %d of %d cells in SLVT (%.2f%%)" $label $slvt $cells $share]
    if {$share > $::share_limit} {
        lappend ::failures [format "%s: %.2f%% of the cells are SLVT, limit %.0f%%" $label $share $::share_limit]
    }
}

set_thread_count 2
lassign [count_cells [open_block $database]] cells slvt partitions
judge $level $cells $slvt

# Count the slice as built: the top's own cells and four partitions
if {$level eq "stc_slice"} {
    if {$partitions != 4} {
        lappend failures "stc_slice: $partitions partition instances, expected 4"
    }
    lassign [count_cells [open_block $partition_database]] partition_cells partition_slvt
    judge stc_partition $partition_cells $partition_slvt
    judge "whole slice (top and $partitions partitions)" \
        [expr {$cells + $partitions * $partition_cells}] [expr {$slvt + $partitions * $partition_slvt}]
}

# Verdict
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "check: SLVT share of $level FAILED with [llength $failures] findings"
    exit 1
}
puts "check: SLVT share of $level PASS"
