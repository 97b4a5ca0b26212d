# Slice scan chains

set block [ord::get_db_block]

# Find the clock port behind a register, through clock gates and buffers
proc clock_port {inst} {
    set net [[$inst findITerm CLK] getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        set net [$input getNet]
    }
    error "scan: no clock port found behind [$inst getName]"
}

# Order a band of registers up its left half and down its right half
proc serpentine {band} {
    set band [lsort -integer -index 1 $band]
    set half [expr {[llength $band] / 2}]
    set order [concat \
        [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $band $half end]]]

    # Keep a synchronizer's first stage off the end of the chain
    set last [lindex $order end]
    if {[string match *sync_first* [[lindex $last 0] getName]] && [llength $order] > 1} {
        set order [lreplace $order end-1 end $last [lindex $order end-1]]
    }
    return $order
}

# Thread a chain from a net through registers and onto a scan output port.
# The net that the port leaves is cut back to its driver, which removes
# the tie cell of a chain that the RTL tied low.
proc thread_chain {head order port_name} {
    set block [ord::get_db_block]
    set previous $head
    foreach entry $order {
        set inst [lindex $entry 0]
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            $output connect $previous
        }
    }
    set port [$block findBTerm $port_name]
    set net [$port getNet]
    $port disconnect
    $port connect $previous
    while {$net ne "NULL" && $net ne $head && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
        if {[[$driver getMaster] isBlock]} {
            break
        }
        set upstream NULL
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} {
                set upstream [$iterm getNet]
            }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $net
        set net $upstream
    }
}

# Sort the registers by clock
set core_flops {}
set apb_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set box [$inst getBBox]
    set entry [list $inst [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
    switch [clock_port $inst] {
        clk {lappend core_flops $entry}
        pclk {lappend apb_flops $entry}
        default {error "scan: [$inst getName] is clocked from [clock_port $inst]"}
    }
}
puts "scan: [llength $core_flops] registers on clk, [llength $apb_flops] on pclk"

# Chains 0 to 7 leave P3 and run through a band of the clk registers
set core_flops [lsort -integer -index 1 $core_flops]
set count [llength $core_flops]
set partition [$block findInst u_partition_3]
for {set chain 0} {$chain < 8} {incr chain} {
    set band [lrange $core_flops [expr {$chain * $count / 8}] [expr {($chain + 1) * $count / 8 - 1}]]
    set head [[$partition findITerm "scan_out\[$chain\]"] getNet]
    if {$head eq "NULL"} {
        error "scan: P3's scan_out\[$chain\] drives no net"
    }
    thread_chain $head [serpentine $band] "scan_out\[$chain\]"
    puts "scan: chain $chain holds four partition chains and [llength $band] registers"
}

# Chain 8 holds the pclk registers
set port [$block findBTerm "scan_in\[8\]"]
set head [$port getNet]
if {$head eq "NULL"} {
    set head [odb::dbNet_create $block "scan_in\[8\]"]
    $port connect $head
}
thread_chain $head [serpentine $apb_flops] "scan_out\[8\]"
puts "scan: chain 8 holds [llength $apb_flops] registers"
