# Scan chains of the final layout
set level $::env(LEVEL)
set database build/$level/final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set partition_database build/stc_partition/final.odb
if {[info exists ::env(CHECK_PARTITION_DB)]} {
    set partition_database $::env(CHECK_PARTITION_DB)
}
set failures {}

# Match the first stage of a synchronizer by name. Both stc_sync and
# stc_reset_sync keep it in the register sync_first of stc_sync.
set first_stage_pattern *sync.sync_first*

proc fail {message} {
    lappend ::failures $message
}

# Open a database of its own for each level
proc open_block {path} {
    if {![file exists $path]} {
        puts "FAIL no database at $path"
        puts "check: scan chains FAILED, nothing to trace"
        exit 1
    }
    puts "check: reading $path"
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    return [[$db getChip] getBlock]
}

proc is_repeater {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc is_scan_register {master} {
    return [string match SDFH* [$master getName]]
}

# Find the scan inputs that a net reaches through buffers and inverters:
# the SI pin of a scan register, a scan_in pin of a hardened block, or a
# scan_out port. Functional loads on the way are passed over.
proc scan_sinks {net} {
    set sinks {}
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
            lappend sinks [list port [$bterm getName] $bterm]
        }
    }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set pin [[$iterm getMTerm] getName]
        if {[is_scan_register $master] && $pin eq "SI"} {
            lappend sinks [list register [$inst getName] $inst]
        } elseif {[$master isBlock] && [string match scan_in* $pin]} {
            lappend sinks [list block [$inst getName]/$pin $iterm]
        } elseif {[is_repeater $master]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend sinks {*}[scan_sinks $output]
            }
        }
    }
    return $sinks
}

# Trace a pin back through buffers, inverters and clock gates to the port
# that drives it
proc root_port {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$net ne "NULL" && $depth < 100} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq "NULL"} {
            return "nothing"
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_repeater $master]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return "[$inst getName]/[[$driver getMTerm] getName]"
        }
    }
    return "nothing"
}

# Follow every chain from its scan_in port to its scan_out port. A chain
# passes a hardened block from its scan_in pin to the scan_out pin of the
# same bit. Returns, for each chain, its register count, its first and
# last register and the blocks it passes.
proc trace_chains {block label block_chains} {
    set ports {}
    foreach bterm [$block getBTerms] {
        if {[regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> bit]} {
            lappend ports $bit
        }
    }
    set ports [lsort -integer $ports]
    set visited [dict create]
    set results [dict create]
    foreach chain $ports {
        set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
        set position "scan_in\[$chain\]"
        set count 0
        set own 0
        set first {}
        set last {}
        set blocks {}
        set domains {}
        set complete 0
        if {$net eq "NULL"} {
            fail "$label chain $chain: scan_in\[$chain\] is open"
        }
        while {$net ne "NULL"} {
            set sinks [scan_sinks $net]
            if {[llength $sinks] == 0} {
                fail "$label chain $chain: broken after $position"
                break
            }
            if {[llength $sinks] > 1} {
                set names {}
                foreach sink $sinks {
                    lappend names [lindex $sink 1]
                }
                fail "$label chain $chain: splits after $position into [join [lrange $names 0 3] {, }]"
                break
            }
            lassign [lindex $sinks 0] kind name object
            if {$kind eq "port"} {
                if {$name ne "scan_out\[$chain\]"} {
                    fail "$label chain $chain: ends on $name"
                }
                set complete 1
                break
            }
            if {[dict exists $visited $name]} {
                fail "$label chain $chain: meets chain [dict get $visited $name] at $name"
                break
            }
            dict set visited $name $chain
            if {$kind eq "register"} {
                incr count
                incr own
                if {$first eq {}} {
                    set first $name
                }
                set last $name
                dict set domains [root_port [$object findITerm CLK]] 1
                set enable [root_port [$object findITerm SE]]
                if {$enable ne "scan_en"} {
                    fail "$label chain $chain: $name takes its scan enable from $enable"
                }
                set net [[$object findITerm QN] getNet]
                if {$net eq "NULL"} {
                    fail "$label chain $chain: broken at the open output of $name"
                }
            } else {
                set inst [$object getInst]
                set pin [[$object getMTerm] getName]
                if {$pin ne "scan_in\[$chain\]"} {
                    fail "$label chain $chain: enters [$inst getName] at $pin"
                    break
                }
                if {![dict exists $block_chains $chain]} {
                    fail "$label chain $chain: [$inst getName] has no chain $chain"
                    break
                }
                lassign [dict get $block_chains $chain] inner inner_first inner_last
                incr count $inner
                if {$first eq {}} {
                    set first [$inst getName].$inner_first
                }
                set last [$inst getName].$inner_last
                lappend blocks [$inst getName]
                dict set domains [root_port [$inst findITerm clk]] 1
                set net [[$inst findITerm "scan_out\[$chain\]"] getNet]
                if {$net eq "NULL"} {
                    fail "$label chain $chain: broken at the open scan_out\[$chain\] of [$inst getName]"
                }
            }
            set position $name
        }
        if {!$complete} {
            continue
        }
        set note [expr {[llength $blocks] ? ", $own own and [expr {$count - $own}] in [join $blocks {, }]" : ""}]
        puts "check: $label chain $chain: $count registers$note, clocked by [join [dict keys $domains] {, }]"
        puts "check: $label chain $chain: from $first to $last"
        dict set results $chain [list $count $first $last $blocks [dict keys $domains]]
    }

    # Check that every scan register is on a chain
    set missing {}
    set registers 0
    foreach inst [$block getInsts] {
        if {[is_scan_register [$inst getMaster]]} {
            incr registers
            if {![dict exists $visited [$inst getName]]} {
                lappend missing [$inst getName]
            }
        }
    }
    puts "check: $label has $registers scan registers in [llength $ports] chains"
    if {[llength $missing]} {
        fail "$label: [llength $missing] scan registers on no chain, among them [join [lrange $missing 0 2] {, }]"
    }
    if {$registers == 0} {
        fail "$label: no scan registers found"
    }
    return $results
}

# Judge the ends of each chain, its clock and, at the top, its path
# through the partitions
proc judge_chains {label results chain_count expected} {
    if {[dict size $results] != $chain_count} {
        fail "$label: [dict size $results] complete chains, expected $chain_count"
    }
    dict for {chain result} $results {
        lassign $result count first last blocks domains
        foreach end [list $first $last] {
            if {[string match $::first_stage_pattern $end]} {
                fail "$label chain $chain: ends on the synchronizer stage $end"
            }
        }
        if {![dict exists $expected $chain]} {
            fail "$label chain $chain: not a chain of the specification"
            continue
        }
        lassign [dict get $expected $chain] want_domain want_blocks
        if {$domains ne $want_domain} {
            fail "$label chain $chain: clocked by [join $domains {, }], expected $want_domain"
        }
        if {$blocks ne $want_blocks} {
            fail "$label chain $chain: passes [expr {$blocks eq {} ? "no partition" : [join $blocks {, }]}], expected [join $want_blocks {, }]"
        }
    }
}

set_thread_count 2
set block [open_block $database]

if {$level eq "stc_partition"} {
    set expected {}
    for {set chain 0} {$chain < 8} {incr chain} {
        dict set expected $chain [list clk {}]
    }
    judge_chains stc_partition [trace_chains $block stc_partition {}] 8 $expected
} else {

    # Trace the partition's chains first, which the top's chains pass
    set partition_block [open_block $partition_database]
    set partition_chains [trace_chains $partition_block stc_partition {}]
    set expected {}
    for {set chain 0} {$chain < 8} {incr chain} {
        dict set expected $chain [list clk {}]
    }
    judge_chains stc_partition $partition_chains 8 $expected

    set expected {}
    for {set chain 0} {$chain < 8} {incr chain} {
        dict set expected $chain [list clk {u_partition_0 u_partition_1 u_partition_2 u_partition_3}]
    }
    dict set expected 8 [list pclk {}]
    judge_chains stc_slice [trace_chains $block stc_slice $partition_chains] 9 $expected

    # List the synchronizer stages that the ends were judged against
    set stages {}
    foreach inst [$block getInsts] {
        if {[string match $first_stage_pattern [$inst getName]]} {
            lappend stages [$inst getName]
        }
    }
    puts "check: [llength $stages] synchronizer first stages: [join $stages {, }]"
    if {[llength $stages] == 0} {
        fail "stc_slice: no register matches $first_stage_pattern"
    }
}

# Verdict
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "check: scan chains of $level FAILED with [llength $failures] findings"
    exit 1
}
puts "check: scan chains of $level PASS"
