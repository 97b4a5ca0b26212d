# Pin placement helpers

# Track pitch and offset of the pin layers, from the platform's make_tracks
set pin_tracks {M4 {0.012 0.048} M5 {0.012 0.048}}

# Snap a coordinate to the next track of a layer at or above it
proc snap_to_track {layer coordinate} {
    global pin_tracks
    lassign [dict get $pin_tracks $layer] offset pitch
    return [expr {$offset + ceil(($coordinate - $offset) / $pitch - 1e-6) * $pitch}]
}

# Move a vertical pin off the supply straps of its layer. The straps start
# at the core's left edge plus the offset and take two widths and a
# spacing; a pin keeps 0.1 um clear of them.
proc clear_of_straps {x} {
    global vertical_pin_layer strap_layer strap_offset strap_pitch strap_width strap_spacing core_area
    set x [snap_to_track $vertical_pin_layer $x]
    if {$vertical_pin_layer ne $strap_layer} {
        return $x
    }
    set first [expr {[lindex $core_area 0] + $strap_offset}]
    set span [expr {2 * $strap_width + $strap_spacing}]
    while 1 {
        set phase [expr {fmod($x - $first + 0.1, $strap_pitch)}]
        if {$phase < 0} {
            set phase [expr {$phase + $strap_pitch}]
        }
        if {$phase > $span + 0.2} {
            return $x
        }
        set x [snap_to_track $vertical_pin_layer [expr {$x + 0.048}]]
    }
}

# Place one pin on a die edge, at a position along that edge. The
# location is the pin's centre, half its length inside the die. An edge
# other than the outline's own (the inner edges of an L) is given by its
# coordinate.
proc place_edge_pin {name edge position {line ""}} {
    global horizontal_pin_layer vertical_pin_layer die_width die_height
    if {$line eq ""} {
        set line [dict get [list west 0 east $die_width south 0 north $die_height] $edge]
    }
    set inward [dict get {west 0.096 east -0.096 south 0.096 north -0.096} $edge]
    if {$edge in {west east}} {
        set location [list [expr {$line + $inward}] [snap_to_track $horizontal_pin_layer $position]]
        set layer $horizontal_pin_layer
        set size {0.192 0.024}
    } else {
        set location [list [clear_of_straps $position] [expr {$line + $inward}]]
        set layer $vertical_pin_layer
        set size {0.024 0.192}
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    return [lindex $location [expr {$edge in {west east} ? 1 : 0}]]
}

# Bits of a bus port, least significant first
proc bus_bits {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}
