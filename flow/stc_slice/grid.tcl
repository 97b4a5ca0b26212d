# Slice power grid

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name Core -power VDD -ground VSS

# Rails and M5 straps for the top's own rows as in a partition, under M6
# and M7 straps that cover the whole L. The M7 straps are the supply pins.
define_pdn_grid -name core -voltage_domains Core -pins M7
add_pdn_stripe -grid core -layer M1 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch -offset $strap_offset
add_pdn_stripe -grid core -layer M6 -width $m6_strap_width -spacing $m6_strap_spacing \
    -pitch $m6_strap_pitch -offset $m6_strap_offset
add_pdn_stripe -grid core -layer M7 -width $m7_strap_width -spacing $m7_strap_spacing \
    -pitch $m7_strap_pitch -offset $m7_strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 cuts to the deck's 45 nm, which the default array breaks
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}

# Drop the M5 straps onto the SRAMs' M4 supply pins
define_pdn_grid -name srams -voltage_domains Core -macro -cells fakeram7_128x64
add_pdn_connect -grid srams -layers {M4 M5}

# Join the M6 straps to each partition's M5 supply straps
define_pdn_grid -name partitions -voltage_domains Core -macro -cells stc_partition
add_pdn_connect -grid partitions -layers {M5 M6}
