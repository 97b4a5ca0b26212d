# Shift timing of the final layout
source flow/open.tcl
set failures {}

# Time with two threads, below the level's build setting
set_thread_count 2

# Stop on a check that cannot run
proc give_up {message} {
    puts "FAIL $message"
    puts "check: shift timing FAILED, nothing timed"
    exit 1
}

# Find the database and the SPEF that extraction wrote beside it
set database $build/final.odb
if {[info exists ::env(CHECK_DB)]} {
    set database $::env(CHECK_DB)
}
set parasitics [file rootname $database].spef
foreach file [list $database $parasitics] {
    if {![file exists $file]} {
        give_up "no file at $file"
    }
}
puts "check: reading $database"
if {[catch {read_db $database} message]} {
    give_up "read_db: $message"
}
puts "check: reading $parasitics"
if {[catch {tee -variable spef_log [list read_spef $parasitics]} message]} {
    give_up "read_spef: $message"
}
set spef_warnings [regexp -all {\[WARNING [A-Z]+-\d+\]} $spef_log]
puts "check: $spef_warnings warnings while reading the parasitics"
if {$spef_warnings > 0} {
    lappend failures "parasitics: $spef_warnings warnings while reading $parasitics"
}

# Count the loads of the net that a driver pin or an input port drives
proc load_count {name} {
    if {[string first / $name] < 0} {
        set net [[ord::get_db_block] findBTerm $name]
    } else {
        set net [sta::sta_to_db_pin [get_pins $name]]
    }
    if {$net eq "NULL" || [set net [$net getNet]] eq "NULL"} {
        return 0
    }
    set loads 0
    foreach iterm [$net getITerms] {
        incr loads [$iterm isInputSignal]
    }
    foreach bterm [$net getBTerms] {
        incr loads [expr {[$bterm getIoType] eq "OUTPUT"}]
    }
    return $loads
}

# Require parasitics on every driver with a load, so that a SPEF of
# another layout fails here instead of timing its nets as ideal wires.
# Unused inputs and the dummy loads of the clock tree drive no net.
tee -variable annotation -quiet {report_parasitic_annotation -report_unannotated}
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} \
        $annotation -> count listed partial]} {
    give_up "no counts in the parasitic annotation report"
}
set unannotated {}
foreach line [split $listed \n] {
    set driver [string trim $line]
    if {$driver ne "" && [load_count $driver] > 0} {
        lappend unannotated $driver
    }
}
puts "check: $count drivers without parasitics, [llength $unannotated] of them with loads, $partial in part"
if {[llength $unannotated] || $partial > 0} {
    lappend failures "parasitics: [llength $unannotated] loaded drivers and $partial in part are not in $parasitics"
}

# Read the constraints in shift with scan_en free, and count every
# warning so that a pattern that matches nothing fails
set ::env(SIGNOFF_MODE) shift_free
set ::clock_tree_built 1
rename ::sta::sta_warn ::sta::sta_warn_reported
set ::sdc_warnings {}
proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::sta_warn_reported $id $message
}
foreach sdc $sdc_files {
    if {[catch {read_sdc $sdc} message]} {
        give_up "read_sdc $sdc: $message"
    }
}
rename ::sta::sta_warn {}
rename ::sta::sta_warn_reported ::sta::sta_warn
foreach warning $::sdc_warnings {
    lappend failures "constraints: $warning"
}
set_propagated_clock [all_clocks]
puts "check: constraints read in mode shift_free with [llength $::sdc_warnings] warnings"

# Collect the shift endpoints: the scan input of every scan register, the
# scan inputs of hardened blocks and the scan outputs
set scan_registers [get_cells -hierarchical -quiet -filter "ref_name =~ SDFH*"]
set scan_inputs [get_pins -quiet -of_objects $scan_registers -filter "lib_pin_name == SI"]
set block_scan_inputs [get_pins -quiet */scan_in*]
set scan_outputs [get_ports -quiet scan_out*]
puts "check: [llength $scan_inputs] scan registers, [llength $block_scan_inputs] block scan inputs, [llength $scan_outputs] scan outputs"
if {[llength $scan_inputs] == 0 || [llength $scan_inputs] != [llength $scan_registers]} {
    give_up "found [llength $scan_registers] scan registers and [llength $scan_inputs] scan inputs"
}
if {[llength $scan_outputs] == 0} {
    give_up "no scan_out port"
}
set endpoints [concat $scan_inputs $block_scan_inputs $scan_outputs]

# Name the first few objects of a list
proc first_names {objects} {
    set names {}
    foreach object [lrange $objects 0 2] {
        lappend names [get_full_name $object]
    }
    return "[join $names {, }][expr {[llength $objects] > 3 ? ", ..." : ""}]"
}

# Time every endpoint at each corner, its worst setup and hold path
foreach corner $session_corners {
    set label [dict get $corner_tags $corner]
    set timed {}
    foreach {delay check} {max setup min hold} {
        if {[catch {find_timing_paths -to $endpoints -path_delay $delay -scenes $corner \
                -group_path_count [expr {[llength $endpoints] + 1}] -endpoint_path_count 1} paths]} {
            give_up "$label $check: $paths"
        }
        set worst {}
        set violations {}
        foreach path $paths {
            set slack [get_property $path slack]
            set endpoint [get_full_name [get_property $path endpoint]]
            dict set timed $check $endpoint 1
            if {$worst eq {} || $slack < [lindex $worst 0]} {
                set worst [list $slack $endpoint [get_full_name [get_property $path startpoint]]]
            }
            if {$slack < 0} {
                lappend violations [list $slack $endpoint]
            }
        }
        if {$worst eq {}} {
            lappend failures "$label $check: no path to any shift endpoint"
            continue
        }
        lassign $worst slack endpoint startpoint
        puts [format "check: %s %s: %d paths, worst slack %.1f ps from %s to %s, %d violations" \
            $label $check [llength $paths] $slack $startpoint $endpoint [llength $violations]]
        if {[llength $violations]} {
            set worst_paths {}
            foreach violation [lrange [lsort -real -index 0 $violations] 0 2] {
                lappend worst_paths [format "%s (%.1f ps)" [lindex $violation 1] [lindex $violation 0]]
            }
            lappend failures "$label $check: [llength $violations] shift paths violate, among them [join $worst_paths {, }]"
        }
    }

    # Count the scan inputs and scan outputs without a timed path
    set untimed {}
    foreach pin $scan_inputs {
        set name [get_full_name $pin]
        if {![dict exists $timed setup $name] || ![dict exists $timed hold $name]} {
            lappend untimed $pin
        }
    }
    puts "check: $label: [llength $untimed] scan registers whose SI has no timed path"
    if {[llength $untimed]} {
        lappend failures "$label: [llength $untimed] scan registers whose SI has no timed path, among them [first_names $untimed]"
    }
    set untimed {}
    foreach port [concat $block_scan_inputs $scan_outputs] {
        set name [get_full_name $port]
        if {![dict exists $timed setup $name] || ![dict exists $timed hold $name]} {
            lappend untimed $port
        }
    }
    if {[llength $untimed]} {
        lappend failures "$label: [llength $untimed] block scan inputs or scan outputs without a timed path, among them [first_names $untimed]"
    }
}

# Verdict
foreach failure $failures {
    puts "FAIL $failure"
}
if {[llength $failures]} {
    puts "check: shift timing FAILED with [llength $failures] findings"
    exit 1
}
puts "check: shift timing passed"
