# Timing repair on the routed database
source flow/open.tcl
source flow/route_changes.tcl

# Start from the routed database, or from an earlier round's repair
set repair_input routed
if {[info exists ::env(ECO_TIMING_INPUT)]} {
    set repair_input $::env(ECO_TIMING_INPUT)
}
read_db $build/$repair_input.odb
source $rc_script
set_dont_use $dont_use_cells
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set block [ord::get_db_block]
set started [clock seconds]
set reports $build/reports

# Time the routed wires from the SPEF that routing or the last round wrote.
# Extracting here
# would drop the router's patches from the database, which the detailed
# router then found as broken nets (checkConnectivity). The constraints
# are read on the wires so that the port delays count from the mean clock
# arrival that they give.
read_spef $build/$repair_input.spef
set ::clock_tree_built 1
foreach sdc $sdc_files {
    read_sdc $sdc
}
set_propagated_clock [all_clocks]
puts [format "eco_timing: routed setup WNS %.1f ps, hold WNS %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Repair and route the changes, where the level asks for it
if {$eco_repair} {
    # Note every cell's place and master, and every net's pins
    proc net_pins {net} {
        set pins {}
        foreach iterm [$net getITerms] {
            lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        }
        return [lsort $pins]
    }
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

    # Record the routing changes from here on
    set incremental [expr {![catch {global_route -start_incremental} message]}]
    if {!$incremental} {
        puts "eco_timing: incremental global route not started ($message)"
    }

    # Take the hold buffers off the paths that miss setup. Hold repair before
    # routing once put chains of up to 20 buffers on the load inputs, whose
    # registers a misplaced leaf buffer clocked late, and the routed paths then
    # missed setup. The hold repair below puts back what each path needs. The
    # resizer's own buffer removal crashed on that database (in
    # estimateSlewsAfterBufferRemoval).
    set surplus {}
    foreach pin [get_pins -hierarchical */D] {
        set slack [get_property $pin slack_max]
        if {![string is double -strict $slack] || $slack >= 0} {
            continue
        }
        set net [[sta::sta_to_db_pin $pin] getNet]
        while {$net ne "NULL"} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
                break
            }
            if {[string match hold* [$driver getName]]} {
                dict set surplus [$driver getName] 1
            }
            set net [[$driver findITerm A] getNet]
        }
    }
    puts "eco_timing: [dict size $surplus] hold buffers on paths that miss setup"
    if {[dict size $surplus] > 0} {
        remove_buffers {*}[dict keys $surplus]
    }

    # Repair slew and hold on the extracted wires. The resizer's setup repair
    # crashed on this database too (signal 11 in its first pass), so setup
    # is left to the buffer removal above.
    if {[info exists eco_slew_margin]} {
        set slew_margin $eco_slew_margin
    }
    repair_design -slew_margin $slew_margin -cap_margin $cap_margin
    repair_timing -hold -hold_margin $eco_hold_margin -allow_setup_violations

    # Legalize the new and resized cells alone, so that every other cell
    # keeps its place and its wires
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells_before $name] &&
            [dict get $cells_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Take the wires off every net whose pins changed, moved or are new
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $cells_before $name] &&
            [dict get $cells_before $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
            continue
        }
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set changed [$net getName] 1
            }
        }
    }
    foreach net [$block getNets] {
        if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
            continue
        }
        set name [$net getName]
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
    set added [expr {[llength [$block getInsts]] - [dict size $cells_before]}]
    puts "eco_timing: $added cells added in all, [dict size $changed] nets to route again"

    # Route the changed nets globally, the others keep their guides. A
    # global route of every net is the fallback where the incremental one
    # did not start or fails.
    foreach {layer adjustment} $layer_adjustments {
        set_global_routing_layer_adjustment $layer $adjustment
    }
    if {$incremental && [catch {global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt} message]} {
        puts "eco_timing: incremental global route failed ($message)"
        set incremental 0
    }
    if {!$incremental} {
        global_route -congestion_report_file $reports/congestion_eco.rpt
    }
    set route_options {}
    if {[info exists detail_route_end_iteration]} {
        lappend route_options -droute_end_iter $detail_route_end_iteration
    }
    route_changes $block $reports/eco_drc.rpt $route_options
    puts "eco_timing: routed after [expr {[clock seconds] - $started}] s"

    # Fill and connect the supplies again
    filler_placement $filler_cells
    global_connect
    check_placement
}

# Swap the LVT cells of the paths that miss setup, or come within a
# margin of it, for their SLVT twins. The twins have the same outline and
# pins, so the wires stay as they are. The resizer's own swap crashed on
# the routed database (in the global router's callback on swapMaster).
if {[info exists eco_vt_swap_margin]} {
    set db [ord::get_db]
    set swapped {}
    for {set round 0} {$round < 4} {incr round} {
        set paths [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
            -slack_max $eco_vt_swap_margin]
        set before [dict size $swapped]
        foreach path $paths {
            foreach point [get_property $path points] {
                set inst [sta::sta_to_db_inst [get_cells -of_objects [get_property $point pin]]]
                set master [[$inst getMaster] getName]
                set name [$inst getName]
                if {[dict exists $swapped $name] || [string match SDF* $master] || [string match ICG* $master] ||
                    [string match clk* $name] || ![regexp {^(.*)_ASAP7_75t_L$} $master -> base]} {
                    continue
                }
                set twin [$db findMaster ${base}_ASAP7_75t_SL]
                if {$twin ne "NULL"} {
                    $inst swapMaster $twin
                    dict set swapped $name $master
                }
            }
        }
        if {[dict size $swapped] == $before} {
            break
        }
    }
    puts [format "eco_timing: %d cells swapped to SLVT, setup WNS %.1f ps, hold WNS %.1f ps" \
        [dict size $swapped] [sta::worst_slack -max] [sta::worst_slack -min]]
}

# Save before extraction, which drops the router's patches
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v

# Report on extracted parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $build/final.spef
read_spef $build/final.spef
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} > $reports/eco_hold.rpt
puts [format "eco_timing: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps (extracted)" \
    [sta::worst_slack -max] [sta::total_negative_slack -max] [sta::worst_slack -min]]
