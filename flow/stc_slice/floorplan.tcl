# Slice macros and pins
source flow/pins.tcl

set block [ord::get_db_block]
set core_left [lindex $core_area 0]
set core_top [expr {$die_height - $core_margin}]

# Every macro origin is kept on a multiple of 2.16 um in y (rows of 0.27
# and M4 tracks of 0.048) and of 0.432 um in x (sites of 0.054 and M5
# tracks of 0.048), so that the pins of the blocks stay on the tracks
proc grid_x {x} {
    return [expr {round($x / 0.432) * 0.432}]
}
proc grid_y {y} {
    return [expr {round($y / 2.16) * 2.16}]
}

# Check that the outline is the L and not its bounding box
set corners [expr {[[[$block getDieAreaPolygon] getPoints] size] - 1}]
if {$corners != 6} {
    error "floorplan: the die outline has $corners corners, not the 6 of the L"
}
puts "floorplan: die outline is an L"

# Partitions along the south edge, P0 west to P3 east
for {set index 0} {$index < 4} {incr index} {
    set x [grid_x [expr {$partition_margin + $index * $partition_pitch}]]
    place_macro -macro_name u_partition_$index -location [list $x [grid_y $partition_margin]] -orientation R0
}

# Find the SRAM of one wrapper instance
proc sram {name} {
    set inst [[ord::get_db_block] findInst "$name.u_macro"]
    if {$inst eq "NULL"} {
        error "floorplan: no SRAM under $name"
    }
    return [$inst getName]
}

# Intake SRAMs stacked on the west edge, mirrored so that their pins face
# the logic. A gap of 3.24 um to the die edge leaves room for the llr_
# pins to rise over them.
set sram_width 16.72
set sram_height 21.6
set sram_gap 2.16
set sram_bottom [grid_y [expr {$arm_height + 0.5}]]
set sram_pitch [expr {$sram_height + $sram_gap}]
set llr_x [grid_x [expr {$core_left + 3.24}]]
for {set index 0} {$index < 4} {incr index} {
    set y [expr {$sram_bottom + $index * $sram_pitch}]
    place_macro -macro_name [sram u_llr_ram_$index] -location [list $llr_x $y] -orientation MY
}
set llr_top [expr {$sram_bottom + 4 * $sram_pitch - $sram_gap}]
if {$llr_top > $core_top + 0.001} {
    error "floorplan: intake SRAMs reach $llr_top, above the core top $core_top"
}

# Output SRAMs at the inner corner, stacked against the notch, with their
# pins facing the logic to the west
set hd_x [expr {floor(($short_width - $core_margin - $sram_width) / 0.432) * 0.432}]
for {set index 0} {$index < 2} {incr index} {
    set y [expr {$sram_bottom + $index * $sram_pitch}]
    place_macro -macro_name [sram u_hd_ram_$index] -location [list $hd_x $y] -orientation R0
}
set hd_top [expr {$sram_bottom + 2 * $sram_pitch - $sram_gap}]

# Channel values on the west edge of the short arm, centred on the stack
set llr_pins [concat llr_valid llr_ready llr_last [bus_bits llr_data 128]]
set y [expr {($sram_bottom + $llr_top) / 2 - ([llength $llr_pins] - 1) * $side_pin_pitch / 2}]
foreach pin $llr_pins {
    set y [expr {[place_edge_pin $pin west $y] + $side_pin_pitch}]
}

# Hard decisions on the notch's west edge, just above the output SRAMs
set hd_pins [concat hd_valid hd_ready hd_last [bus_bits hd_data 64]]
set y [expr {$hd_top + 2.16}]
foreach pin $hd_pins {
    set y [expr {[place_edge_pin $pin east $y $short_width] + $side_pin_pitch}]
}
if {$y > $core_top} {
    error "floorplan: hd_ pins reach $y, above the core top $core_top"
}

# APB, clocks, resets and scan on the south edge under P0
set south_pins [concat \
    apb_psel apb_penable apb_pwrite [bus_bits apb_paddr 12] [bus_bits apb_pwdata 32] \
    [bus_bits apb_prdata 32] apb_pready apb_pslverr \
    pclk presetn rst_n clk scan_en [bus_bits scan_in 9] [bus_bits scan_out 9]]
set p0_centre [expr {[grid_x $partition_margin] + $partition_width / 2}]
set x [expr {$p0_centre - [llength $south_pins] * $edge_pin_pitch / 2}]
foreach pin $south_pins {
    set x [expr {[place_edge_pin $pin south $x] + $edge_pin_pitch}]
}

# Keep every port placed
foreach bterm [$block getBTerms] {
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        error "floorplan: port [$bterm getName] has no place"
    }
}
