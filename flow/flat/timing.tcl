# Flat timing of the slice

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

proc fail {message} {
    lappend ::failures $message
    puts "flat: FAIL $message"
}

proc gap {message} {
    lappend ::gaps $message
    puts "flat: INCOMPLETE $message"
}

# Print the verdict and leave
proc finish {} {
    puts "flat: $::session ended after [expr {[clock seconds] - $::started}] s"
    if {[llength $::failures]} {
        puts "flat: [llength $::failures] failures in $::session"
        foreach message $::failures {
            puts "flat:   $message"
        }
        puts "FLAT FAIL"
        exit 1
    }
    if {[llength $::gaps]} {
        foreach message $::gaps {
            puts "flat:   not judged: $message"
        }
        puts "FLAT INCOMPLETE"
        exit 2
    }
    puts "FLAT PASS"
    exit 0
}

set failures {}
set gaps {}
set started [clock seconds]

# Session settings
set corner [setting FLAT_CORNER slow]
set mode [setting FLAT_MODE func]
if {$corner ni {slow fast} || $mode ni {func shift}} {
    puts "flat: FLAT_CORNER must be slow or fast and FLAT_MODE func or shift"
    puts "FLAT FAIL"
    exit 1
}
set session "$mode/$corner"
set corner_tag [dict get {slow SS fast FF} $corner]
set no_spef [setting FLAT_NO_SPEF 0]
set ideal_clocks [setting FLAT_IDEAL_CLOCKS 0]
set signoff_dir [setting FLAT_SIGNOFF_DIR build/signoff]
set partition_netlist [setting FLAT_PARTITION_NETLIST $signoff_dir/stc_partition/layout/final.v]
set slice_netlist [setting FLAT_SLICE_NETLIST $signoff_dir/stc_slice/layout/final.v]
set partition_spef [setting FLAT_PARTITION_SPEF $signoff_dir/stc_partition/parasitics/$corner_tag.spef]
set slice_spef [setting FLAT_SLICE_SPEF $signoff_dir/stc_slice/parasitics/$corner_tag.spef]
set sdc_file [setting FLAT_SDC constraints/stc_slice.sdc]
set out_dir [setting FLAT_OUT build/flat]/${mode}_$corner
file mkdir $out_dir
set partitions {0 1 2 3}
puts "flat: session $session, reports in $out_dir"

source flow/platform.tcl
source flow/stc_slice/settings.tcl

# Check the inputs
set inputs [list $partition_netlist $slice_netlist $sdc_file]
if {$no_spef} {
    gap "parasitics, FLAT_NO_SPEF=1: every net is timed without wire load"
} else {
    lappend inputs $partition_spef $slice_spef
}
set libs [concat [cell_libs $corner L] [cell_libs $corner SL] [dict get $macro_libs $corner]]
foreach file [concat $inputs $libs] {
    if {![file readable $file]} {
        fail "missing input $file"
    }
}
if {[llength $failures]} {
    finish
}

# Copy the register Liberty without the condition on the clock gate arcs.
# With it, OpenSTA passes no clock edge through an ICG whose SE is held at
# 1, and every register behind a gate would be untimed in shift.
set gate_condition {when : "(ENA) + (!ENA * SE)";}
set lib_dir_out $out_dir/liberty
file mkdir $lib_dir_out
set read_libs {}
foreach lib $libs {
    if {![string match *_SEQ_* [file tail $lib]]} {
        lappend read_libs $lib
        continue
    }
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set count [regsub -all -- [string map {( \\( ) \\) * \\* + \\+} $gate_condition] $text {} text]
    if {$count == 0} {
        fail "no clock gate condition found in $lib"
    }
    set copy $lib_dir_out/[file tail $lib]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    puts "flat: $count clock gate conditions removed from [file tail $lib]"
    lappend read_libs $copy
}

# Read the Liberty of the corner
suppress_msg 1212
foreach lib $read_libs {
    if {[catch {read_liberty $lib} message]} {
        fail "read_liberty $lib: $message"
    }
}
if {[llength $failures]} {
    finish
}
puts "flat: read [llength $read_libs] Liberty files for $corner ($corner_tag)"

# Link the slice with the partition netlist as module stc_partition
set link_ok [expr {![catch {
    read_verilog $partition_netlist
    read_verilog $slice_netlist
    link_design stc_slice
} message]}]
if {!$link_ok} {
    fail "link: $message"
    finish
}
foreach n $partitions {
    set cell [get_cells -quiet u_partition_$n]
    if {$cell eq "" || ![get_property $cell is_hierarchical]} {
        fail "u_partition_$n is not linked to the partition netlist"
    }
}
set unbound {}
foreach instance [sta::network_leaf_instances] {
    if {[[$instance cell] liberty_cell] eq "NULL"} {
        lappend unbound [get_full_name $instance]
    }
}
if {[llength $unbound]} {
    fail "[llength $unbound] instances without a Liberty cell, first [lindex $unbound 0]"
}
if {[llength $failures]} {
    finish
}
puts "flat: linked stc_slice, [llength [sta::network_leaf_instances]] leaf instances"

# Read the parasitics of the slice and of each partition copy
proc spef_header {file key} {
    set channel [open $file]
    set value ""
    for {set line 0} {$line < 40 && [gets $channel text] >= 0} {incr line} {
        if {[regexp "^\\*$key\\s+\"?(\[^\"\]+)\"?" $text -> value]} {
            break
        }
    }
    close $channel
    return [string trim $value]
}

proc read_parasitics {file design args} {
    set found [spef_header $file DESIGN]
    if {$found ne $design} {
        fail "$file is of design '$found', not $design"
        return
    }
    set divider [spef_header $file DIVIDER]
    if {$divider ne ""} {
        sta::set_path_divider $divider
    }
    sta::redirect_string_begin
    set status [catch {read_spef {*}$args $file} message]
    set text [sta::redirect_string_end]
    sta::set_path_divider /
    set warnings [regexp -all -line {^Warning} $text]
    if {$status} {
        fail "read_spef $args $file: $message"
    }
    puts "flat: read_spef $args [file tail $file]: $warnings warnings"
    if {$warnings} {
        set first [lindex [regexp -all -inline -line {^Warning.*$} $text] 0]
        puts "flat:   first: $first"
        set channel [open $::out_dir/spef_warnings.log a]
        puts -nonewline $channel $text
        close $channel
    }
}

if {!$no_spef} {
    file delete $out_dir/spef_warnings.log
    read_parasitics $slice_spef stc_slice
    foreach n $partitions {
        read_parasitics $partition_spef stc_partition -path u_partition_$n
    }
    if {[llength $failures]} {
        finish
    }

    # Count the loaded nets without parasitics. A driver whose net has no
    # load (an unused input port) is left out.
    sta::redirect_string_begin
    report_parasitic_annotation -report_unannotated
    set text [sta::redirect_string_end]
    set section ""
    set unannotated {}
    set partial {}
    foreach line [split $text \n] {
        if {[regexp {^Found (\d+) unannotated} $line]} {
            set section whole
        } elseif {[regexp {^Found (\d+) partially} $line]} {
            set section partial
        } elseif {[regexp {^ (\S+)$} $line -> name]} {
            if {$section eq "whole"} {
                set object [get_ports -quiet $name]
                if {$object eq ""} {
                    set object [get_pins -quiet $name]
                }
                if {$object eq "" || [llength [get_fanout -from $object -flat -levels 1]] > 1} {
                    lappend unannotated $name
                }
            } elseif {$section eq "partial"} {
                lappend partial $name
            }
        }
    }
    if {[regexp -all {Found \d+} $text] != 2} {
        fail "report_parasitic_annotation could not be read"
    }
    puts "flat: unannotated loaded drivers [llength $unannotated], partially annotated [llength $partial]"
    set channel [open $out_dir/unannotated.txt w]
    puts $channel [join [concat $unannotated $partial] \n]
    close $channel
    set count [expr {[llength $unannotated] + [llength $partial]}]
    if {$count} {
        fail "$count drivers with unannotated nets, first [lindex [concat $unannotated $partial] 0]"
    }
}

# Choose the register that the slice constraints count the port budgets
# from, as sign-off does at the top, where the partitions are blocks: the
# register nearest the mean clock arrival of the top's own registers
proc top_reference_register {clock} {
    if {$::ideal_clocks} {
        return [list -clock $clock]
    }
    foreach other [all_clocks] {
        set_propagated_clock $other
    }
    set own {}
    set times {}
    dict for {pin corners} [dict get [::clock_arrival::latencies] $clock] {
        if {[string match u_partition_* [get_full_name $pin]]} {
            continue
        }
        dict set own $pin $corners
        dict for {corner time} $corners {
            dict lappend times $corner $time
        }
    }
    if {[dict size $own] == 0} {
        error "no register of the top on $clock"
    }
    set means [dict map {corner values} $times {
        expr {[tcl::mathop::+ {*}$values] / [llength $values]}
    }]
    set ranked {}
    dict for {pin corners} $own {
        set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
        if {![dict exists $rising $clock]} {
            continue
        }
        set off 0
        dict for {corner time} [dict get $rising $clock] {
            set off [expr {max($off, abs($time - [dict get $means $corner]))}]
        }
        lappend ranked [list $off [get_full_name $pin] $pin]
    }
    lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin
    puts [format "flat: %s budgets count from %s, %d top registers, mean %.1f ps" $clock $name \
        [dict size $own] [expr {[lindex [dict values $means] 0] * 1e12}]]
    return [list -clock $clock -reference_pin $pin]
}

# Read the slice constraints in the session's mode. The constraints set
# the port budgets against the mean arrival of the tree, so the tree is
# declared built first.
set ::env(SIGNOFF_MODE) $mode
if {!$ideal_clocks} {
    set ::clock_tree_built 1
}
if {[catch {source $sdc_file} message]} {
    fail "constraints $sdc_file: $message"
    finish
}
if {$ideal_clocks} {
    gap "clock latency and skew, FLAT_IDEAL_CLOCKS=1: clocks are ideal"
} else {
    foreach clock [all_clocks] {
        set_propagated_clock $clock
    }
}
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# Silence the note on clk and pclk, which repeats at every path search.
# The crossing is bounded by its own delay constraints.
suppress_msg 1010

# Derate the register files as the partition constraints do. The slice
# constraints name only their own SRAMs, because at the slice the register
# files lie inside the hardened partition.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]
puts "flat: constraints read in $mode mode after [expr {[clock seconds] - $started}] s"

# Whole design
set setup_wns [sta::worst_slack -max]
set hold_wns [sta::worst_slack -min]
set setup_tns [sta::total_negative_slack -max]
set hold_tns [sta::total_negative_slack -min]
set setup_count [llength [find_timing_paths -path_delay max -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
set hold_count [llength [find_timing_paths -path_delay min -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
puts [format "flat: setup WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $setup_wns $setup_tns $setup_count]
puts [format "flat: hold  WNS %.1f ps, TNS %.1f ps, %d failing endpoints" $hold_wns $hold_tns $hold_count]
if {$setup_wns < 0} {
    fail [format "setup slack %.1f ps" $setup_wns]
}
if {$hold_wns < 0} {
    fail [format "hold slack %.1f ps" $hold_wns]
}
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/setup.rpt
report_checks -path_delay min -group_path_count 20 -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/hold.rpt

# Name an endpoint or startpoint by its instance
proc short {pin} {
    if {$pin eq ""} {
        return "-"
    }
    set name [get_full_name $pin]
    if {![$pin is_top_level_port]} {
        regsub {/[^/]+$} $name {} name
    }
    return $name
}

# Slack, startpoint and endpoint of the worst path to each endpoint. The
# timer frees its path ends at the next search, so they are read at once.
proc worst_paths {side count args} {
    set paths {}
    foreach end [find_timing_paths -path_delay $side -group_path_count $count -endpoint_path_count 1 -sort_by_slack {*}$args] {
        lappend paths [list [get_property $end slack] [get_property $end startpoint] [get_property $end endpoint]]
    }
    return [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]]
}

proc print_worst {side count} {
    foreach path [worst_paths $side $count] {
        lassign $path slack start end
        puts [format "flat:   %8.1f  %s -> %s" $slack [short $start] [short $end]]
    }
}

puts "flat: worst setup paths"
print_worst max 5
puts "flat: worst hold paths"
print_worst min 5

# Clock arrival at a pin, midway between early and late
proc latency {pin} {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e9} {
        return ""
    }
    return [expr {($early + $late) / 2.0}]
}

# Find registers with no clock at their clock pin
set unclocked {}
foreach pin [all_registers -clock_pins] {
    if {[latency $pin] eq ""} {
        lappend unclocked [get_full_name $pin]
    }
}
puts "flat: registers without a clock arrival: [llength $unclocked]"
if {[llength $unclocked]} {
    fail "[llength $unclocked] registers without a clock arrival, first [lindex $unclocked 0]"
}

# Hops across the partition boundaries, named sender>receiver
set hops {}
foreach n $partitions {
    set next [expr {($n + 1) % 4}]
    set wrap [expr {$n == 3 ? " wrap" : ""}]
    lappend hops [list "ring read P$n>P$next$wrap" "u_partition_$next/ring_prev_rd_*"]
    lappend hops [list "ring writeback P$next>P$n$wrap" "u_partition_$n/ring_next_wb_*"]
}
foreach n $partitions {
    lappend hops [list "control top>P$n" "u_partition_$n/ctrl_* u_partition_$n/rst_n"]
    lappend hops [list "load top>P$n" "u_partition_$n/load_*"]
    lappend hops [list "drain P$n>top" "u_partition_$n/drain_*"]
    lappend hops [list "flips P$n>top" "u_partition_$n/stat_*"]
    lappend hops [list "scan into P$n" "u_partition_$n/scan_in*"]
    lappend hops [list "scan out of P$n" "u_partition_$n/scan_out*"]
}

# Clock pin of the register that owns a pin
proc clock_pin {pin} {
    if {$pin eq "" || [$pin is_top_level_port]} {
        return ""
    }
    set instance [$pin instance]
    set name [get_full_name $instance]
    if {![info exists ::clock_pins($name)]} {
        set ::clock_pins($name) ""
        foreach candidate [get_pins -of_objects $instance] {
            if {[get_property $candidate is_register_clock]} {
                set ::clock_pins($name) $candidate
                break
            }
        }
    }
    return $::clock_pins($name)
}

puts "flat: paths across the partition boundaries (ps)"
puts [format "flat:   %-26s %5s %8s %8s  %s" hop paths setup hold "worst setup path"]
set hop_skews {}
foreach hop $hops {
    lassign $hop name patterns
    set pins [get_pins -quiet $patterns]
    if {![llength $pins]} {
        fail "no pins match $patterns"
        continue
    }
    set setup_paths [worst_paths max 10000 -through $pins]
    set hold_paths [worst_paths min 10000 -through $pins]
    if {![llength $setup_paths]} {
        puts [format "flat:   %-26s %5d %8s %8s" $name 0 - -]
        continue
    }
    lassign [lindex $setup_paths 0] setup worst_start worst_end
    lassign [lindex $hold_paths 0] hold hold_start hold_end
    puts [format "flat:   %-26s %5d %8.1f %8.1f  %s -> %s" $name [llength $setup_paths] $setup $hold \
        [short $worst_start] [short $worst_end]]
    if {$hold < 0} {
        puts [format "flat:   %-26s %5s %8s %8s  hold: %s -> %s" "" "" "" "" [short $hold_start] [short $hold_end]]
    }

    # Skew of each register pair, capture minus launch
    if {$ideal_clocks} {
        continue
    }
    set skews {}
    foreach path $setup_paths {
        lassign $path slack start end
        set launch [clock_pin $start]
        set capture [clock_pin $end]
        if {$launch eq "" || $capture eq ""} {
            continue
        }
        set launch_latency [latency $launch]
        set capture_latency [latency $capture]
        if {$launch_latency eq "" || $capture_latency eq ""} {
            continue
        }
        lappend skews [list [expr {$capture_latency - $launch_latency}] [get_full_name $launch] [get_full_name $capture]]
    }
    if {[llength $skews]} {
        lappend hop_skews [list $name {*}[lindex [lsort -real -index 0 $skews] 0] {*}[lindex [lsort -real -index 0 $skews] end] [llength $skews]]
    }
}
report_checks -through [get_pins u_partition_0/ring_prev_rd_*] -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/wrap_read_setup.rpt
report_checks -through [get_pins u_partition_0/ring_prev_rd_*] -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/wrap_read_hold.rpt
report_checks -through [get_pins u_partition_3/ring_next_wb_*] -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/wrap_writeback_setup.rpt
report_checks -through [get_pins u_partition_3/ring_next_wb_*] -path_delay min -format full_clock_expanded -fields {slew cap fanout} -digits 1 > $out_dir/wrap_writeback_hold.rpt

if {$ideal_clocks} {
    finish
}

# Port registers at both levels: the partition's boundary registers in
# each copy, and the top's registers that send to or take from a partition
proc summary {pins} {
    set values {}
    foreach pin $pins {
        set value [latency $pin]
        if {$value ne ""} {
            lappend values $value
        }
    }
    if {![llength $values]} {
        return [list 0 0 0 0]
    }
    set values [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    return [list [llength $values] [lindex $values 0] $mean [lindex $values end]]
}

set groups {}
set top_sending {}
set top_receiving {}
set latency_file [open $out_dir/port_register_latency.tsv w]
foreach n $partitions {
    set inputs {}
    set outputs {}
    foreach pin [get_pins u_partition_$n/*] {
        set port [lindex [split [get_full_name $pin] /] end]
        if {[regexp {^(clk|scan_en)$} $port]} {
            continue
        }
        if {[get_property $pin direction] eq "input"} {
            lappend inputs $pin
        } else {
            lappend outputs $pin
        }
    }

    # Registers behind the output pins, inside this copy or in the top
    set sending {}
    foreach start [get_fanin -to $outputs -flat -startpoints_only] {
        if {[$start is_top_level_port] || ![get_property $start is_register_clock]} {
            continue
        }
        if {[string match u_partition_$n/* [get_full_name $start]]} {
            lappend sending $start
        }
    }

    # Registers that take the input pins, and the top's registers that drive them
    set receiving {}
    foreach end [get_fanout -from $inputs -flat -endpoints_only] {
        set clock [clock_pin $end]
        if {$clock ne "" && [string match u_partition_$n/* [get_full_name $clock]]} {
            lappend receiving $clock
        }
    }
    foreach start [get_fanin -to $inputs -flat -startpoints_only] {
        if {![$start is_top_level_port] && [get_property $start is_register_clock] && ![string match u_partition_* [get_full_name $start]]} {
            lappend top_sending $start
        }
    }
    foreach end [get_fanout -from $outputs -flat -endpoints_only] {
        set clock [clock_pin $end]
        if {$clock ne "" && ![string match u_partition_* [get_full_name $clock]]} {
            lappend top_receiving $clock
        }
    }
    set sending [lsort -unique $sending]
    set receiving [lsort -unique $receiving]
    lappend groups [list "P$n sending" $sending] [list "P$n receiving" $receiving]
    foreach {role pins} [list sending $sending receiving $receiving] {
        foreach pin $pins {
            puts $latency_file "P$n\t$role\t[get_full_name $pin]\t[latency $pin]"
        }
    }
}
set top_sending [lsort -unique $top_sending]
set top_receiving [lsort -unique $top_receiving]
lappend groups [list "top sending" $top_sending] [list "top receiving" $top_receiving]
foreach {role pins} [list sending $top_sending receiving $top_receiving] {
    foreach pin $pins {
        puts $latency_file "top\t$role\t[get_full_name $pin]\t[latency $pin]"
    }
}
close $latency_file

# Report every register for reference, then the port registers
set all_clock_pins [all_registers -clock_pins]
lassign [summary $all_clock_pins] count minimum mean maximum
puts [format "flat: clock insertion delay at $corner, mean of early and late, %d registers: %.1f to %.1f ps, mean %.1f" $count $minimum $maximum $mean]
puts "flat: insertion delay of the port registers (ps)"
puts [format "flat:   %-16s %6s %8s %8s %8s" group count min mean max]
foreach group $groups {
    lassign $group name pins
    lassign [summary $pins] count minimum mean maximum
    puts [format "flat:   %-16s %6d %8.1f %8.1f %8.1f" $name $count $minimum $mean $maximum]
    if {$count == 0} {
        fail "no port registers found for $name"
    }
}

puts "flat: skew of the hops, capture minus launch, over the worst path to each endpoint (ps)"
puts [format "flat:   %-26s %5s %8s %8s  %s" hop pairs min max "pair at the largest magnitude"]
foreach entry $hop_skews {
    lassign $entry name low low_launch low_capture high high_launch high_capture pairs
    if {abs($low) > abs($high)} {
        set pair "$low_launch -> $low_capture"
    } else {
        set pair "$high_launch -> $high_capture"
    }
    puts [format "flat:   %-26s %5d %8.1f %8.1f  %s" $name $pairs $low $high $pair]
}
finish
