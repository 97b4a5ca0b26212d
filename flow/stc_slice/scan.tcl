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

    # Keep a synchronizer's first stage off both ends of the chain. Several
    # first stages can stand together at either end of a band, so the
    # nearest other register moves to that end.
    set others [lsearch -all -not -glob [lmap entry $order {[lindex $entry 0] getName}] *sync_first*]
    if {[llength $others] < 2} {
        error "scan: a band of [llength $order] registers has fewer than two that are not first stages"
    }
    set first [lindex $others 0]
    set order [concat [list [lindex $order $first]] [lreplace $order $first $first]]
    set last [lindex $others end]
    set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]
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

    # Rename P3's output net, which kept the port's name, because
    # write_verilog would join a net of that name to the port again
    if {[$head getName] eq "scan_out\[$chain\]"} {
        $head rename "partition_3_scan_out_$chain"
    }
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

# Build a two-level scan enable tree over the top's registers and clock
# gates. Left to repair_design, the 2,700 loads end on one chain of about
# 35 buffers from the south edge and the shift paths miss by 1 ns. The
# buffers that timing-driven placement has already put on the net are
# taken out first, and the partitions' scan_en pins stay on the port's net.
proc centroid {iterms} {
    set x 0
    set y 0
    foreach iterm $iterms {
        set box [[$iterm getInst] getBBox]
        set x [expr {$x + ([$box xMin] + [$box xMax]) / 2}]
        set y [expr {$y + ([$box yMin] + [$box yMax]) / 2}]
    }
    set count [llength $iterms]
    return [list [expr {$x / $count}] [expr {$y / $count}]]
}

proc drive_group {iterms master name} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    foreach iterm $iterms {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    lassign [centroid $iterms] x y
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
    return [$buffer findITerm A]
}

# Cut the loads into columns and each column into groups, so that every
# group is a compact patch
proc patches {iterms size} {
    set entries {}
    foreach iterm $iterms {
        lassign [centroid [list $iterm]] x y
        lappend entries [list $iterm $x $y]
    }
    set entries [lsort -real -index 1 $entries]
    set count [llength $entries]
    set groups [expr {($count + $size - 1) / $size}]
    set columns [expr {max(1, int(sqrt($groups)))}]
    set result {}
    for {set column 0} {$column < $columns} {incr column} {
        set slice [lrange $entries [expr {$column * $count / $columns}] [expr {($column + 1) * $count / $columns - 1}]]
        set slice [lsort -real -index 2 $slice]
        for {set first 0} {$first < [llength $slice]} {incr first $size} {
            set group {}
            foreach entry [lrange $slice $first [expr {$first + $size - 1}]] {
                lappend group [lindex $entry 0]
            }
            lappend result $group
        }
    }
    return $result
}

# Collect the sinks behind the buffers of a net, and remove those buffers
proc collect_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            lappend sinks {*}[collect_sinks $output]
            odb::dbInst_destroy $inst
            odb::dbNet_destroy $output
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
foreach iterm [collect_sinks $scan_enable] {
    if {![[[$iterm getInst] getMaster] isBlock]} {
        lappend loads $iterm
    } elseif {[$iterm getNet] eq "NULL"} {
        $iterm connect $scan_enable
    }
}
set leaf_inputs {}
set index 0
foreach group [patches $loads 24] {
    lappend leaf_inputs [drive_group $group [$db findMaster BUFx4f_ASAP7_75t_L] scan_en_leaf_$index]
    incr index
}
set branch_inputs {}
set branch 0
foreach group [patches $leaf_inputs 8] {
    lappend branch_inputs [drive_group $group [$db findMaster BUFx12f_ASAP7_75t_L] scan_en_branch_$branch]
    incr branch
}
foreach iterm $branch_inputs {
    $iterm connect $scan_enable
}
puts "scan: scan_en drives $branch branch buffers, $index leaf buffers and [llength $loads] loads"
