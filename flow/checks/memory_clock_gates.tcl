# Memory clock gates
source flow/open.tcl

set database $build/cts.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
puts "check: reading $database"
read_db $database
set block [ord::get_db_block]
set failures {}

# Trace a net back through buffers to the output that drives it
proc driver_behind_buffers {net} {
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            if {[llength [$net getBTerms]]} {
                return [list port [[lindex [$net getBTerms] 0] getName]]
            }
            return [list undriven [$net getName]]
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return [list pin $driver]
        }
        set net [[$inst findITerm A] getNet]
    }
    return [list undriven NULL]
}

# Check each macro clock pin against its entry
set used {}
set pins 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $sram_masters} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {![string match *clk $pin_name]} {
            continue
        }
        incr pins
        set name "[$inst getName]/$pin_name"
        set expected ""
        foreach entry $memory_clock_gates {
            lassign $entry inst_pattern pin_pattern gate_pattern
            if {[string match $inst_pattern [$inst getName]] && [string match $pin_pattern $pin_name]} {
                set expected $gate_pattern
                dict set used $entry 1
                break
            }
        }
        if {$expected eq ""} {
            lappend failures "$name has no entry in memory_clock_gates"
            continue
        }
        lassign [driver_behind_buffers [$iterm getNet]] kind driver
        if {$kind ne "pin"} {
            lappend failures "$name is driven by $kind $driver, not by $expected"
            continue
        }
        set gate [$driver getInst]
        set gate_name [$gate getName]
        if {![string match ICG* [[$gate getMaster] getName]] || [[$driver getMTerm] getName] ne "GCLK"} {
            lappend failures "$name is driven by $gate_name/[[$driver getMTerm] getName], not by a clock gate"
            continue
        }
        if {![string match $expected $gate_name]} {
            lappend failures "$name is driven by $gate_name, not by $expected"
            continue
        }

        # The gate takes the clock from the port and its enable from logic
        lassign [driver_behind_buffers [[$gate findITerm CLK] getNet]] kind source
        if {$kind ne "port" || $source ne "clk"} {
            lappend failures "$gate_name takes its clock from $kind $source, not from the clk port"
            continue
        }
        lassign [driver_behind_buffers [[$gate findITerm ENA] getNet]] kind source
        if {$kind ne "pin" || [string match TIE* [[[$source getInst] getMaster] getName]]} {
            lappend failures "$gate_name has its enable on $kind $source"
            continue
        }
        puts [format "check: %-24s %-6s through %s" [$inst getName] $pin_name $gate_name]
    }
}

# Every entry serves some pin
foreach entry $memory_clock_gates {
    if {![dict exists $used $entry]} {
        lappend failures "entry {$entry} matches no macro clock pin"
    }
}
if {$pins == 0} {
    lappend failures "no macro clock pin of $sram_masters in $database"
}

foreach failure $failures {
    puts "check: FAIL $failure"
}
if {[llength $failures] > 0} {
    puts "check: memory clock gates FAIL, [llength $failures] of $pins pins"
    exit 1
}
puts "check: memory clock gates PASS, $pins macro clock pins each behind their own gate"
