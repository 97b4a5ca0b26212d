# Placement
source flow/open.tcl
read_db $build/pdn.odb
foreach sdc $sdc_files {
    read_sdc $sdc
}
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set started [clock seconds]

# Global placement
if {$level eq "stc_slice"} {
    source flow/stc_slice/repeaters.tcl

    # The top's congestion lies in the wires over the partitions, which
    # cell inflation cannot relieve, and the routability loop only stops
    # the placement from converging there
    global_placement -density $place_density -timing_driven
} else {
    global_placement -density $place_density -timing_driven -routability_driven \
        -pad_left $placement_padding -pad_right $placement_padding
}
puts "place: global placement done after [expr {[clock seconds] - $started}] s"

# Drop the partial blockages, which guide global placement only. The
# detailed placer takes them as hard and could not legalize cells there.
set partial_blockages 0
foreach blockage [$block getBlockages] {
    if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
        odb::dbBlockage_destroy $blockage
        incr partial_blockages
    }
}
puts "place: $partial_blockages partial blockages removed"

# Stitch the scan chains by location. The flops are cut into vertical
# bands of equal count, one a chain, and each chain runs up the left half
# of its band and back down the right half, so that both ends lie near
# the south edge where its pins are.
set flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        set box [$inst getBBox]
        lappend flops [list $inst [expr {[$box xMin] + [$box xMax]}] [expr {[$box yMin] + [$box yMax]}]]
    }
}
set flops [lsort -integer -index 1 $flops]
set flop_count [llength $flops]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band [lrange $flops [expr {$chain * $flop_count / $scan_chains}] [expr {($chain + 1) * $flop_count / $scan_chains - 1}]]
    set half [expr {[llength $band] / 2}]
    set order [concat \
        [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]] \
        [lsort -integer -decreasing -index 2 [lrange $band $half end]]]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set previous [$scan_in getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $previous
    }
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

    # Move the scan output off its tie cell, and drop the tie and its buffer
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set net [$scan_out getNet]
    $scan_out disconnect
    $scan_out connect $previous
    while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
        set driver [[lindex [$net getITerms] 0] getInst]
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
    puts "place: scan chain $chain holds [llength $order] flops"
}

# The slice threads its chains through the partitions
if {$level eq "stc_slice"} {
    source flow/stc_slice/scan.tcl
}

# Buffer the ports and repair slew, capacitance and fanout in LVT
estimate_parasitics -placement
buffer_ports

# Size the port buffers of the outputs that carry a large load in the
# constraints. The resizer left a BUFx3 on the ring outputs' 40 fF, whose
# 152 ps transition cost those paths setup at global route.
if {[info exists large_load_ports]} {
    set large_load_buffer_master [[ord::get_db] findMaster $large_load_buffer]
    set sized 0
    foreach bterm [$block getBTerms] {
        set name [$bterm getName]
        if {[lsearch -exact [lmap pattern $large_load_ports {string match $pattern $name}] 1] < 0} {
            continue
        }
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
                [$iterm getInst] swapMaster $large_load_buffer_master
                incr sized
            }
        }
    }
    puts "place: $sized port buffers sized to $large_load_buffer"
}
set_dont_use [get_lib_cells */*_ASAP7_75t_SL]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
puts "place: repair_design done after [expr {[clock seconds] - $started}] s"

# Repair setup, with SLVT allowed where LVT falls short
unset_dont_use [get_lib_cells */*_ASAP7_75t_SL]
set_dont_use $dont_use_cells
repair_timing -setup -setup_margin 0 -repair_tns 100
puts "place: repair_timing done after [expr {[clock seconds] - $started}] s"

# Legalize and connect the supply pins of new cells
if {$level eq "stc_slice"} {
    detailed_placement -max_displacement $legalize_displacement

    # Those moves cost up to 140 ps, so setup is repaired once more on the
    # legal places
    estimate_parasitics -placement
    repair_timing -setup -setup_margin 0 -repair_tns 100
    detailed_placement
} else {
    detailed_placement
}
check_placement
global_connect
estimate_parasitics -placement

# Report
set reports $build/reports
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 2000 -endpoint_path_count 1 -format end > $reports/place_endpoints.rpt
report_design_area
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
puts [format "place: %d cells, %d SLVT (%.1f%%)" $cells $slvt [expr {100.0 * $slvt / $cells}]]
puts [format "place: WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]

write_db $build/placed.odb
