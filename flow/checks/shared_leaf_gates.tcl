# Shared clock gate nets
source flow/open.tcl

set database $build/cts.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
puts "check: reading $database"
read_db $database
set block [ord::get_db_block]
set failures {}

# Trace a clock pin back through delay buffers in series, each driving
# nothing else, to the tree net that it branches from
proc tree_net {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        set driver ""
        set loads 0
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            } elseif {[$candidate isInputSignal]} {
                incr loads
            }
        }
        if {$driver eq "" || $loads != 1 || ![string match BUF* [[$driver getMaster] getName]]} {
            return $net
        }
        set net [[$driver findITerm A] getNet]
    }
    return NULL
}

if {![info exists shared_leaf_gates] || [llength $shared_leaf_gates] == 0} {
    lappend failures "$level names no shared_leaf_gates"
    set shared_leaf_gates {}
}

# Check each group
set checked 0
foreach pattern $shared_leaf_gates {
    set nets {}
    foreach inst [$block getInsts] {
        if {![string match ICG* [[$inst getMaster] getName]] || ![string match $pattern [$inst getName]]} {
            continue
        }
        set clock_pin [$inst findITerm CLK]
        set net [tree_net $clock_pin]
        if {$net eq "NULL"} {
            lappend failures "[$inst getName] has no clock"
            continue
        }
        dict lappend nets [$net getName] [$inst getName]
        incr checked
        puts [format "check: %-45s %-28s from %s" [$inst getName] [[$clock_pin getNet] getName] [$net getName]]
    }
    if {[dict size $nets] == 0} {
        lappend failures "$pattern matches no clock gate"
    } elseif {[dict size $nets] > 1} {
        dict for {net gates} $nets {
            lappend failures "$pattern: [llength $gates] on $net ([join $gates {, }])"
        }
    } else {
        puts "check: $pattern, [llength [lindex $nets 1]] clock gates from [lindex $nets 0]"
    }
}

foreach failure $failures {
    puts "check: FAIL $failure"
}
if {[llength $failures] > 0} {
    puts "check: shared clock gate nets FAIL, [llength $failures] findings over $checked gates"
    exit 1
}
puts "check: shared clock gate nets PASS, $checked gates in [llength $shared_leaf_gates] groups"
