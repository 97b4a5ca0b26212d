# ECO patch and placement
source flow/open.tcl

# The router's result depends on the thread count, so the ECO runs at a
# fixed count (4 unless ECO_THREADS is set) to repeat exactly
set eco_threads 4
if {[info exists ::env(ECO_THREADS)]} {
    set eco_threads $::env(ECO_THREADS)
}
set_thread_count $eco_threads

read_db $::env(ECO_BASE_DB)
source $rc_script
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set db [ord::get_db]
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set started [clock seconds]

proc eco_error {message} {
    puts "eco: ERROR $message"
    exit 1
}

# Escape the brackets of a netlist name, as the database holds it
proc db_name {name} {
    return [string map {[ \\[ ] \\]} $name]
}

proc net_pins {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc inst_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {first second} {
    return [expr {abs([lindex $first 0] - [lindex $second 0]) + abs([lindex $first 1] - [lindex $second 1])}]
}

# Drop the fill, then note every cell's place and master and every net's pins
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
set nets_before {}
foreach net [$block getNets] {
    if {![$net isSpecial]} {
        dict set nets_before [$net getName] [net_pins $net]
    }
}
puts "eco: read $::env(ECO_BASE_DB) with [dict size $cells_before] cells"

# Record the routing changes from here on
set incremental 1
if {[catch {global_route -start_incremental} message]} {
    puts "eco: incremental global route not started ($message), routing globally in full"
    set incremental 0
}

# Read the patch
set patch [open $::env(ECO_PATCH)]
set records {}
while {[gets $patch line] >= 0} {
    if {$line eq "" || [string index $line 0] eq "#"} {
        continue
    }
    lappend records [split $line "\t"]
}
close $patch

# Find or create each net of the patch. A port's loads are read behind
# its input buffer, as the flow's own loads are.
set patch_nets {}
set new_nets {}
foreach record $records {
    if {[lindex $record 0] ne "net"} {
        continue
    }
    lassign $record - name kind first second
    switch $kind {
        new {
            if {[$block findNet $name] ne "NULL"} {
                eco_error "net $name is in the base already"
            }
            set net [odb::dbNet_create $block $name]
            lappend new_nets $net
        }
        port {
            set bterm [$block findBTerm $first]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                eco_error "port $first is not in the base"
            }
            set net [$bterm getNet]
            set iterms [$net getITerms]
            if {[llength $iterms] == 1 && [string match BUF* [[[lindex $iterms 0] getInst] getMaster] getName]]} {
                set net [[[lindex $iterms 0] getInst] findITerm Y] getNet]
            }
        }
        pin {
            set inst [$block findInst [db_name $first]]
            if {$inst eq "NULL" || [$inst findITerm $second] eq "NULL" || [[$inst findITerm $second] getNet] eq "NULL"} {
                eco_error "pin $first/$second is not in the base"
            }
            set net [[$inst findITerm $second] getNet]
        }
        default {
            eco_error "net $name of unknown kind $kind"
        }
    }
    dict set patch_nets $name $net
}

# Create the flops as their scan twins, as the floorplan does, and the gates
set new_insts {}
set new_flops {}
set peers {}
foreach record $records {
    lassign $record kind name master
    switch $kind {
        flop {
            if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master -> size flavour]} {
                eco_error "flop $name is a $master"
            }
            set master SDFHx${size}_ASAP7_75t_$flavour
        }
        cell {}
        peer {
            dict lappend peers [db_name $name] [db_name $master]
            continue
        }
        default {
            continue
        }
    }
    set name [db_name $name]
    if {[$block findInst $name] ne "NULL"} {
        eco_error "instance $name is in the base already"
    }
    set library_cell [$db findMaster $master]
    if {$library_cell eq "NULL"} {
        eco_error "no cell $master"
    }
    set inst [odb::dbInst_create $block $library_cell $name]
    lappend new_insts $inst
    if {$kind eq "flop"} {
        lappend new_flops $inst
    }
}

# Connect the patch and move the changed registers onto their new inputs
set old_nets {}
foreach record $records {
    lassign $record kind name pin net_name
    if {$kind ni {connect reconnect}} {
        continue
    }
    set inst [$block findInst [db_name $name]]
    if {$inst eq "NULL" || [$inst findITerm $pin] eq "NULL"} {
        eco_error "no pin $name/$pin"
    }
    set iterm [$inst findITerm $pin]
    if {$kind eq "reconnect"} {
        if {[$iterm getNet] ne "NULL"} {
            lappend old_nets [[$iterm getNet] getName]
        }
        $iterm disconnect
    }
    $iterm connect [dict get $patch_nets $net_name]
}

# Sweep the gates of the old cones that drive nothing now
proc sweepable {inst} {
    set master [$inst getMaster]
    return [expr {[$master getType] eq "CORE" && ![string match eco_* [$inst getName]]
                  && ![regexp {^(SDF|DFF|ICG|TAP|FILLER|DECAP)} [$master getName]]}]
}
set removed 0
set pending [lsort -unique $old_nets]
while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending 0]]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL"} {
        continue
    }
    set loads [llength [$net getBTerms]]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        continue
    }
    if {$driver ne "" && [sweepable $driver]} {
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                lappend pending [[$iterm getNet] getName]
            }
        }
        puts "eco: swept [$driver getName] ([[$driver getMaster] getName])"
        odb::dbInst_destroy $driver
        incr removed
    }
    if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
    }
}

# Put each new cell at the mean of the pins that it connects to. A base net
# counts with its driver alone, so that a reset or a wide fanout does not
# pull the cell to the middle of the partition.
set placed_new {}
for {set pass 0} {$pass < 10} {incr pass} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net isSpecial]} {
                continue
            }
            set base_net [dict exists $nets_before [$net getName]]
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst || ($base_net && ![$other isOutputSignal])} {
                    continue
                }
                if {[lsearch -exact $new_insts $other_inst] >= 0 && ![dict exists $placed_new [$other_inst getName]]} {
                    continue
                }
                lassign [inst_centre $other_inst] x y
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
        }
        if {[llength $xs] == 0} {
            continue
        }
        set x [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}]
        set y [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        dict set placed_new [$inst getName] 1
    }
}
foreach inst $new_insts {
    if {![dict exists $placed_new [$inst getName]]} {
        eco_error "[$inst getName] connects to nothing placed"
    }
}

# Clock each new flop from the leaf net of the nearest base flop of its domain
foreach flop $new_flops {
    set where [inst_centre $flop]
    set best ""
    foreach name [dict get $peers [$flop getName]] {
        set peer [$block findInst $name]
        if {$peer eq "NULL" || [[$peer findITerm CLK] getNet] eq "NULL"} {
            continue
        }
        set gap [distance $where [inst_centre $peer]]
        if {$best eq "" || $gap < $best_gap} {
            set best $peer
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        eco_error "no base flop shares the clock of [$flop getName]"
    }
    set clock_net [[$best findITerm CLK] getNet]
    [$flop findITerm CLK] connect $clock_net
    puts "eco: [$flop getName] clocked from [$clock_net getName] beside [$best getName]"
}

# Link each new flop into the chain ahead of the nearest base scan flop on
# its own clock leaf, which takes its scan enable. A successor on another
# leaf missed hold by 14 ps at FF in partition-eco-5, because its clock
# came about 35 ps later. Each flop inverts, so a base flop that gets an
# odd number of new flops ahead of it also gets an inverter, which keeps
# the polarity of every chain.
set scan_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $cells_before [$inst getName]]} {
        lappend scan_flops $inst
    }
}
set linked {}
foreach flop $new_flops {
    set where [inst_centre $flop]
    set clock_net [[$flop findITerm CLK] getNet]
    set best ""
    foreach inst $scan_flops {
        if {[[$inst findITerm CLK] getNet] ne $clock_net} {
            continue
        }
        set gap [distance $where [inst_centre $inst]]
        if {$best eq "" || $gap < $best_gap} {
            set best $inst
            set best_gap $gap
        }
    }
    if {$best eq ""} {
        eco_error "no base scan flop on the clock leaf of [$flop getName]"
    }
    set scan_input [$best findITerm SI]
    set upstream [$scan_input getNet]
    [$flop findITerm SI] connect $upstream
    [$flop findITerm SE] connect [[$best findITerm SE] getNet]
    $scan_input disconnect
    $scan_input connect [[$flop findITerm QN] getNet]
    dict lappend linked [$best getName] [$flop getName]
    puts "eco: [$flop getName] linked ahead of [$best getName] on [$clock_net getName]"
}
set inverters 0
dict for {name flops} $linked {
    if {[llength $flops] % 2 == 0} {
        continue
    }
    set successor [$block findInst $name]
    set scan_input [$successor findITerm SI]
    set upstream [$scan_input getNet]
    incr inverters
    set inverter [odb::dbInst_create $block [$db findMaster INVx1_ASAP7_75t_L] eco_scan_inverter_$inverters]
    set net [odb::dbNet_create $block eco_scan_net_$inverters]
    lappend new_nets $net
    [$inverter findITerm A] connect $upstream
    $scan_input disconnect
    $scan_input connect $net
    [$inverter findITerm Y] connect $net
    lassign [inst_centre $successor] x y
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    lappend new_insts $inverter
}
puts "eco: [llength $new_flops] flops linked ahead of [dict size $linked] scan flops, $inverters inverters added"

# Legalize the new cells alone: every other cell is locked while the
# detailed placer runs
set locked {}
foreach inst [$block getInsts] {
    if {[lsearch -exact $new_insts $inst] < 0 && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement

# Count the added, removed and moved cells
set added 0
set moved 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
    } elseif {[lindex [dict get $cells_before $name] 0] ne [$inst getLocation]} {
        incr moved
        puts "eco: moved $name"
    }
}
set report [open $reports/eco_cells.rpt w]
puts $report "added $added"
puts $report "removed $removed"
puts $report "moved $moved"
close $report
puts "eco: $added cells added, $removed removed, $moved moved"
set max_changed_cells 200
if {$added + $moved > $max_changed_cells} {
    eco_error "[expr {$added + $moved}] cells added or moved, more than $max_changed_cells"
}

# Take the wires off every net whose pins changed or moved
set changed {}
foreach inst $new_insts {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set changed [$net getName] 1
        }
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[$net isSpecial] || [dict exists $changed $name]} {
        continue
    }
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne [net_pins $net]} {
        dict set changed $name 1
    }
}
foreach name [dict keys $changed] {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set nets_file [open $reports/eco_nets.rpt w]
puts $nets_file [join [lsort [dict keys $changed]] "\n"]
close $nets_file
puts "eco: [dict size $changed] nets to route"

# Route the changed nets globally, or every net if the incremental route
# did not start
global_connect
foreach {layer adjustment} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
}
if {$incremental && [catch {global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt} message]} {
    puts "eco: incremental global route failed ($message), routing globally in full"
    set incremental 0
}
if {!$incremental} {
    global_route -congestion_report_file $reports/congestion_eco.rpt
}
puts "eco: patched and routed globally after [expr {[clock seconds] - $started}] s"
write_db $build/eco_grt.odb
