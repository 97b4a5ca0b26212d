# Hold buffers by endpoint group
set level $::env(LEVEL)
set database build/$level/final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set failures {}

# Stop on a check that cannot run
proc give_up {message} {
    puts "FAIL $message"
    puts "check: hold buffers FAILED, nothing counted"
    exit 1
}

# Open a database of its own for each stage
proc open_block {path} {
    puts "check: reading $path"
    set db [odb::dbDatabase_create]
    if {[catch {odb::read_db $db $path} message]} {
        give_up "read_db $path: $message"
    }
    return [[$db getChip] getBlock]
}

# Find the hold buffers by the names that repair_timing -hold gives them
proc hold_buffers {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[regexp {^hold[0-9]+$} [$inst getName]]} {
            lappend found $inst
        }
    }
    return $found
}

if {![file exists $database]} {
    give_up "no database at $database"
}
set_thread_count 2
set block [open_block $database]
set buffers [hold_buffers $block]
if {[llength $buffers] == 0} {
    give_up "$database holds no instance named hold<N>, so no hold repair is recorded in it"
}
puts "check: [llength $buffers] hold buffers in $database"

# Date each buffer by the earliest stage database beside this one that
# holds it
set stage_files {cts.odb "CTS" grt.odb "global route"}
set own_stage "routed"
set earlier {}
foreach {file label} $stage_files {
    if {[file tail $database] eq $file} {
        set own_stage $label
        break
    }
    set path [file join [file dirname $database] $file]
    if {[file exists $path]} {
        set names {}
        foreach inst [hold_buffers [open_block $path]] {
            dict set names [$inst getName] 1
        }
        lappend earlier $label $names
    }
}
set stages [concat [dict keys $earlier] [list $own_stage]]

# Sort a cell as a register, a clock gate, a macro or a hardened
# partition, or logic that a trace passes through
proc cell_kind {inst} {
    set master [$inst getMaster]
    set name [$master getName]
    if {$name eq "stc_partition"} {
        return partition
    }
    if {[$master isBlock]} {
        return macro
    }
    if {[string match SDF* $name] || [string match DFF* $name]} {
        return register
    }
    if {[string match ICG* $name]} {
        return gate
    }
    return logic
}

# Follow a net forward through logic to the pins that end timing paths
proc endpoints {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT"} {
                lappend found [list port [$bterm getName] {}]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [cell_kind $inst]
            if {$kind ne "logic"} {
                lappend found [list $kind [$inst getName] [[$iterm getMTerm] getName] [[$inst getMaster] getName]]
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            }
        }
    }
    return $found
}

# Follow a net back through logic to the ports and partition pins that
# start its paths
proc boundary_starts {net} {
    set found {}
    set pending [list $net]
    set seen {}
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set kind [cell_kind $inst]
            if {$kind eq "partition"} {
                lappend found [list partition [[$iterm getMTerm] getName]]
            } elseif {$kind eq "logic"} {
                foreach input [$inst getITerms] {
                    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                        lappend pending [$input getNet]
                    }
                }
            }
        }
    }
    return $found
}

# Name the group of a signal that crosses between the top and a partition
proc crossing_group {name} {
    foreach {group patterns} {
        "load bus" {load_*}
        "control" {ctrl_* rst_n}
        "ring" {ring_*}
        "scan" {scan_*}
        "drain" {drain_* stat_*}
    } {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                return $group
            }
        }
    }
    return ""
}

# Units of the registers that each level holds itself, by the leading
# name of the register. Synthesis flattens both levels and names a
# register after the net it drives, so a unit's output registers carry
# the top's net names.
set units(stc_slice) {
    "LLR intake" {u_llr_intake block_open block_ready block_received frame_error head_buffer llr_*}
    "load engine" {u_load_engine intake_* load_busy load_data load_valid}
    "window sequencer" {u_window_sequencer ctrl_* flush_busy load_start reserve stall_in stall_out}
    "drain collector" {u_drain_collector block_sent buffer_free hd_* drain_merged_*}
    "counters" {u_counters blocks_in blocks_out corrected_* frame_error_seen}
    "APB" {u_apb_target u_apb_core acknowledge apb_prdata apb_pready apb_pslverr clear_error flush_request request* response_*}
    "resets" {u_core_reset_sync u_apb_reset_sync u_apb_core_reset_sync core_rst_n apb_rst_n apb_core_rst_n core_held_n core_hold_n}
}
set units(stc_partition) {
    "decoder" {u_decoder decoder_* flips_*}
    "load and drain" {u_load_drain drain_* fill_*}
    "sequencer" {u_sequencer column_write_allowed command_* data_mode_* decode_read_* mask_mode_* phase_* read_position
                 receive_* ring_next_rd_valid row_write_allowed select_* send_next_* write_select_* writeback_position}
    "tile ports" {g_tile u_tile_port_* pair_values_* read_address_* read_enable_* signs_* write_address_* write_data_*
                  write_enable_* write_mask_*}
    "ring and row exchange" {ring_* row_* local_column_* column_receive_* wb_* send_* stat_* pending_*}
    "resets" {local_rst_n memory_hold_n}
}
if {![info exists units($level)]} {
    give_up "no register units known for level $level"
}

# Find the unit of a register or of one of the level's own ports
proc unit_of {name} {
    set base [lindex [split $name .] 0]
    regexp {^[^\\\[$]+} $base base
    foreach {unit patterns} $::units($::level) {
        foreach pattern $patterns {
            if {[string match $pattern $base]} {
                return $unit
            }
        }
    }
    return ""
}

# Take the unit of a register that synthesis left unnamed (a copy that it
# made of a register with a heavy load) from a named register on the same
# D net
proc register_unit {name} {
    set unit [unit_of $name]
    if {$unit ne "" || ![string match _* $name]} {
        return $unit
    }
    set data [[[$::block findInst $name] findITerm D] getNet]
    if {$data eq "NULL"} {
        return ""
    }
    foreach iterm [$data getITerms] {
        set twin [[$iterm getInst] getName]
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "D" && $twin ne $name} {
            set unit [unit_of $twin]
            if {$unit ne ""} {
                return $unit
            }
        }
    }
    return ""
}

# Group one endpoint, given the boundary starts of the buffer's paths.
# Returns a rank, the group and the unit, or an empty list.
proc endpoint_group {endpoint starts} {
    lassign $endpoint kind name pin master
    switch $kind {
        partition {
            set group [crossing_group $pin]
            return [expr {$group eq "" ? {} : [list 0 $group "partition pins"]}]
        }
        port {
            set group [crossing_group $name]
            if {$group ne "" && ($::level eq "stc_partition" || $group eq "scan")} {
                return [list 0 $group "output ports"]
            }
            set unit [unit_of $name]
            return [expr {$unit eq "" ? {} : [list 3 "own registers" $unit]}]
        }
        macro {
            return [list 1 "SRAM inputs" $master]
        }
        gate -
        register {
            if {$kind eq "gate" && $pin in {ENA SE}} {
                set unit [expr {[regexp {u_(read|write)_gate_|g_(llr|hd)_gate} $name] ? "memory clocks" : "logic clocks"}]
                return [list 1 "gate enables" "$unit, $pin"]
            }
            if {$pin in {SI SE}} {
                set unit [register_unit $name]
                return [expr {$unit eq "" ? {} : [list 2 "scan" $unit]}]
            }
            foreach start $starts {
                lassign $start start_kind start_name
                set group [crossing_group $start_name]
                if {$group ne "" && $start_kind eq "partition"} {
                    return [list 0 $group "from partition pins"]
                }
                if {$group ne "" && $::level eq "stc_partition"} {
                    return [list 0 $group "input ports"]
                }
            }
            set unit [register_unit $name]
            return [expr {$unit eq "" ? {} : [list 3 "own registers" $unit]}]
        }
    }
    return {}
}

# Trace every buffer and keep the group of its most boundary-near
# endpoints. The crossings come first, then the SRAM inputs, the scan
# inputs and the level's own registers. A buffer whose endpoints fall in
# several groups is counted once and marked as shared.
set table {}
set shared {}
set examples {}
foreach inst $buffers {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {![string match BUF* $master]} {
        lappend failures "$name is a $master, not a buffer"
        continue
    }
    set output [[$inst findITerm Y] getNet]
    set input [[$inst findITerm A] getNet]
    if {$output eq "NULL" || $input eq "NULL"} {
        lappend failures "$name is not connected"
        continue
    }
    set ends [endpoints $output]
    if {[llength $ends] == 0} {
        lappend failures "$name reaches no register, macro or port"
        continue
    }
    set starts [boundary_starts $input]
    set ranked {}
    foreach endpoint $ends {
        set grouped [endpoint_group $endpoint $starts]
        if {$grouped eq ""} {
            lappend failures "$name feeds [join [lsearch -all -inline -not -exact [lrange $endpoint 1 2] {}] /], which has no group"
            continue
        }
        lappend ranked [concat $grouped [list $endpoint]]
    }
    if {[llength $ranked] < [llength $ends]} {
        continue
    }
    set ranked [lsort -integer -index 0 $ranked]
    lassign [lindex $ranked 0] rank group unit endpoint
    set key [list $group $unit]
    set stage $own_stage
    foreach {label names} $earlier {
        if {[dict exists $names $name]} {
            set stage $label
            break
        }
    }
    dict incr table [list $key $stage]
    if {[llength [lsort -unique [lmap entry $ranked {lrange $entry 1 2}]]] > 1} {
        dict incr shared $key
    }
    if {![dict exists $examples $key]} {
        dict set examples $key [join [lsearch -all -inline -not -exact [lrange $endpoint 1 2] {}] /]
    }
}

# Print the table, crossings first
set header [format "%-16s %-22s" group unit]
foreach stage $stages {
    append header [format " %12s" $stage]
}
append header [format " %7s %7s  %s" total shared "example endpoint"]
puts "check: hold buffers of $level by endpoint group"
puts $header
set keys [lsort -unique [lmap entry [dict keys $table] {lindex $entry 0}]]
set totals {}
set classified 0
foreach group {"load bus" "control" "ring" "scan" "drain" "SRAM inputs" "gate enables" "own registers"} {
    foreach key [lsort -index 1 [lsearch -all -inline -index 0 -exact $keys $group]] {
        set line [format "%-16s %-22s" $group [lindex $key 1]]
        set sum 0
        foreach stage $stages {
            set count 0
            if {[dict exists $table [list $key $stage]]} {
                set count [dict get $table [list $key $stage]]
            }
            append line [format " %12d" $count]
            incr sum $count
            dict incr totals $stage $count
        }
        set count_shared [expr {[dict exists $shared $key] ? [dict get $shared $key] : 0}]
        puts [format "%s %7d %7d  %s" $line $sum $count_shared [dict get $examples $key]]
        incr classified $sum
    }
}
set line [format "%-16s %-22s" total ""]
foreach stage $stages {
    append line [format " %12d" [expr {[dict exists $totals $stage] ? [dict get $totals $stage] : 0}]]
}
puts [format "%s %7d" $line $classified]

# Verdict
if {$classified < [llength $buffers] && [llength $failures] == 0} {
    lappend failures "[expr {[llength $buffers] - $classified}] of [llength $buffers] hold buffers left out of the table"
}
foreach failure [lrange $failures 0 19] {
    puts "FAIL $failure"
}
if {[llength $failures] > 20} {
    puts "FAIL ... and [expr {[llength $failures] - 20}] more"
}
if {[llength $failures] > 0} {
    puts "check: hold buffers of $level FAILED with [llength $failures] findings"
    exit 1
}
puts "check: hold buffers of $level PASS, $classified of [llength $buffers] classified"
