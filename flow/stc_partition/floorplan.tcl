# Partition macros and pins
source flow/pins.tcl

lassign $core_area core_left core_bottom core_right core_top
set core_width [expr {$core_right - $core_left}]
set row_height 0.27
set site_width 0.054

# Find the bank macros of one slot, in bank order
proc slot_banks {slot} {
    set banks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [string match "u_bank_${slot}*" [$inst getName]]} {
            lappend banks $inst
        }
    }
    if {[llength $banks] != 4} {
        error "floorplan: slot $slot has [llength $banks] banks, expected 4"
    }
    return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $banks]
}

# Stand slot A along the north edge and slot B along the south edge, in
# two facing pairs a row. The left macro of a pair is mirrored (MY) so
# that both pin edges face the logic gap between them. Each pair is
# centred on a quarter of the core width.
set macro_width 8.36
set macro_height 28.0
set north_y [expr {$core_bottom + floor(($core_top - $core_bottom - $macro_height) / $row_height) * $row_height}]
set south_y $core_bottom
foreach {slot y} [list a $north_y b $south_y] {
    set bank_index 0
    foreach inst [slot_banks $slot] {
        set pair [expr {$bank_index / 2}]
        set centre [expr {$core_left + $core_width * (2 * $pair + 1) / 4.0}]
        if {$bank_index % 2 == 0} {
            set x [expr {$centre - $macro_pin_gap / 2 - $macro_width}]
            set orientation MY
        } else {
            set x [expr {$centre + $macro_pin_gap / 2}]
            set orientation R0
        }
        set x [expr {$core_left + round(($x - $core_left) / $site_width) * $site_width}]
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        incr bank_index
    }
}

# Cut the rows of the bank bands beside the pin gaps, with the banks'
# halos, which would leave pieces of row too short for a strap. Wires there can
# leave a pocket only upward, because the banks block M2 and M4 on both
# sides, and the global router overflowed over the banks next to cells
# placed in such pockets. Without rows these strips get no taps either.
proc cut_rows_across {left bottom right top} {
    set block [ord::get_db_block]
    foreach row [$block getRows] {
        set box [$row getBBox]
        if {[$box yMax] <= $bottom || [$box yMin] >= $top || [$box xMax] <= $left || [$box xMin] >= $right} {
            continue
        }
        set site [$row getSite]
        set site_width [$site getWidth]
        set name [$row getName]
        set origin [lindex [$row getOrigin] 0]
        set y [lindex [$row getOrigin] 1]
        set orient [$row getOrient]
        set end [$box xMax]
        odb::dbRow_destroy $row
        set west_sites [expr {($left - $origin) / $site_width}]
        if {$west_sites > 0} {
            odb::dbRow_create $block ${name}_west $site $origin $y $orient HORIZONTAL $west_sites $site_width
        }
        set east_origin [expr {$origin + (($right - $origin + $site_width - 1) / $site_width) * $site_width}]
        set east_sites [expr {($end - $east_origin) / $site_width}]
        if {$east_sites > 0} {
            odb::dbRow_create $block ${name}_east $site $east_origin $y $orient HORIZONTAL $east_sites $site_width
        }
    }
}

set dbu [[ord::get_db_block] getDbUnitsPerMicron]
foreach {slot y} [list a $north_y b $south_y] {
    set edges [list [expr {round($core_left * $dbu)}]]
    foreach inst [slot_banks $slot] {
        set box [$inst getBBox]
        lappend edges [$box xMin] [$box xMax]
    }
    lappend edges [expr {round($core_right * $dbu)}]
    foreach {left right} [list \
        [lindex $edges 0] [lindex $edges 1] \
        [lindex $edges 4] [lindex $edges 5] \
        [lindex $edges 8] [lindex $edges 9]] {
        cut_rows_across $left [expr {round(($y - $macro_halo) * $dbu)}] $right [expr {round(($y + $macro_height + $macro_halo) * $dbu)}]
    }
}

# Cap the cell density in each pin gap, so that mostly the logic that
# serves the banks' pins stands there and other cells keep out of the
# tracks that those pins need
foreach {slot y} [list a $north_y b $south_y] {
    set banks [slot_banks $slot]
    foreach {left right} [list [lindex $banks 0] [lindex $banks 1] [lindex $banks 2] [lindex $banks 3]] {
        set blockage [odb::dbBlockage_create [ord::get_db_block] \
            [[$left getBBox] xMax] [[$left getBBox] yMin] [[$right getBBox] xMin] [[$right getBBox] yMax]]
        $blockage setMaxDensity $pin_gap_density
    }
}

# Ring pins: the previous partition on the west edge, the next one on the
# east edge, each link at one height on both edges so that a hop across
# the channel is a straight M4 wire
set ring_links [concat rd_valid [bus_bits rd_data 128] wb_valid [bus_bits wb_en 2] [bus_bits wb_data 128]]
set centre_y [expr {($core_bottom + $core_top) / 2}]
set y [expr {$centre_y - ([llength $ring_links] - 1) * $ring_pin_pitch / 2}]
foreach link $ring_links {
    place_edge_pin ring_prev_$link west $y
    place_edge_pin ring_next_$link east $y
    set y [expr {$y + $ring_pin_pitch}]
}

# Control, load, drain and flip report on the north edge
set north_pins [concat \
    [bus_bits ctrl_index 2] ctrl_phase_start ctrl_phase_x [bus_bits ctrl_pair_en 4] \
    [bus_bits ctrl_slot_wen 8] ctrl_load_start [bus_bits ctrl_load_slot 3] \
    [bus_bits ctrl_load_mode 2] ctrl_drain_en \
    load_valid [bus_bits load_data 128] \
    drain_valid [bus_bits drain_data 64] \
    stat_valid [bus_bits stat_flips 3]]
set x [expr {($core_left + $core_right) / 2 - [llength $north_pins] * $edge_pin_pitch * 0.55}]
foreach pin $north_pins {
    set x [expr {[place_edge_pin $pin north $x] + $edge_pin_pitch}]
}

# Clock, reset and scan enable at the middle of the south edge, and each
# scan chain's ends under the band of flops that the chain runs through
set centre_x [expr {($core_left + $core_right) / 2}]
place_edge_pin clk south $centre_x
place_edge_pin rst_n south [expr {$centre_x - 1.5}]
place_edge_pin scan_en south [expr {$centre_x + 1.5}]
for {set chain 0} {$chain < 8} {incr chain} {
    set band_x [expr {$core_left + $core_width * ($chain + 0.5) / 8}]
    place_edge_pin "scan_in\[$chain\]" south [expr {$band_x - 1.0}]
    place_edge_pin "scan_out\[$chain\]" south [expr {$band_x + 1.0}]
}
