# Partition power from simulated activity

foreach name {POWER_NETLIST POWER_SPEF POWER_VCD POWER_SCOPE} {
    if {![info exists ::env($name)]} {
        puts "power: Error: $name is not set"
        exit 1
    }
}
foreach name {POWER_NETLIST POWER_SPEF POWER_VCD} {
    if {![file readable $::env($name)]} {
        puts "power: Error: no file $::env($name)"
        exit 1
    }
}
set level stc_partition
if {[info exists ::env(LEVEL)]} {
    set level $::env(LEVEL)
}

# Pins or ports that a report lists, one a line
proc listed_pins {command file} {
    set listing [file join [file dirname $::env(POWER_VCD)] $file]
    $command -report_unannotated > $listing
    set names {}
    set handle [open $listing]
    foreach line [split [read $handle] \n] {
        if {[string match " *" $line]} {
            lappend names [string trim $line]
        }
    }
    close $handle
    return $names
}

# Net of a pin or a port, or nothing
proc pin_net {name} {
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set net [get_nets -quiet -of_objects $pin]
    } elseif {[get_ports -quiet $name] ne ""} {
        set net [get_nets -quiet $name]
    } else {
        error "listed pin $name not found"
    }
    if {$net eq "NULL"} {
        return ""
    }
    return $net
}

if {[catch {
    # Read the typical corner, LVT and SLVT, with the macros' Liberty
    source flow/platform.tcl
    source flow/$level/settings.tcl
    foreach lib [concat [cell_libs typical L] [cell_libs typical SL] [dict get $macro_libs typical]] {
        read_liberty $lib
    }

    # Link the routed netlist and read its parasitics
    read_verilog $::env(POWER_NETLIST)
    link_design $design
    read_spef $::env(POWER_SPEF)

    # Count the drivers without parasitics that have loads
    set unloaded 0
    set loaded {}
    foreach name [listed_pins report_parasitic_annotation unannotated_drivers.txt] {
        set net [pin_net $name]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
            + [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] > 0} {
            lappend loaded $name
        } else {
            incr unloaded
        }
    }
    puts "power: drivers without parasitics: $unloaded without loads, [llength $loaded] with loads [lrange $loaded 0 4]"
    puts "power: [llength [get_cells *]] instances, [llength [get_cells -filter "ref_name == [lindex $sram_masters 0]"]] [lindex $sram_masters 0]"

    # Take the functional mode, with scan_en held low
    set ::env(SIGNOFF_MODE) func
    foreach sdc $sdc_files {
        read_sdc $sdc
    }
    set_propagated_clock [all_clocks]

    # Annotate every pin from the dump of the partition instance
    read_vcd -scope $::env(POWER_SCOPE) $::env(POWER_VCD)
    report_activity_annotation
    set unconnected 0
    set connected {}
    foreach name [listed_pins report_activity_annotation unannotated_pins.txt] {
        if {[pin_net $name] eq ""} {
            incr unconnected
        } else {
            lappend connected $name
        }
    }
    puts "power: pins without activity: $unconnected unconnected, [llength $connected] connected [lrange $connected 0 4]"

    report_power -digits 6
} message]} {
    puts "power: Error: $message"
    exit 1
}
puts "power: report done"
