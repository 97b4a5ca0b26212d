# Slice settings

set design stc_slice
set design_json design.json
set sdc_files {constraints/stc_slice.sdc}

# Macros and the hardened partition
set macro_lefs [list $platform_dir/lef/fakeram7_128x64.lef]

# The register file is used only inside the partition, but its Liberty
# must be read so that the wrapper in the source list elaborates
set macro_libs [dict create \
    slow [list $lib_dir/fakeram7_128x64.lib $lib_dir/fakeregfile_64x64.lib] \
    fast [list $lib_dir/fakeram7_128x64.lib $lib_dir/fakeregfile_64x64.lib]]
set partition_views build/stc_partition/views
if {[info exists ::env(PARTITION_VIEWS)]} {
    set partition_views $::env(PARTITION_VIEWS)
}
set block_lefs [list $partition_views/stc_partition.lef]
set block_libs [dict create \
    slow [list $partition_views/stc_partition_slow.lib] \
    fast [list $partition_views/stc_partition_fast.lib]]
set black_boxes {stc_partition}

# Synthesis
set abc_delay_target 600
set counted_modules {}

# Partition and channel
set partition_width 97.2
set partition_height 133.38
set channel_width 9.504
set partition_pitch [expr {$partition_width + $channel_width}]
set partition_margin 2.16

# Long arm: four partitions, three channels and a margin at each end. A
# band of 17.28 um above the partitions holds the halo, rows for the
# feedthrough buffers and tie cells on the partitions' north pins, and
# horizontal tracks on M2 and M4. Over the partitions M6 is the only
# horizontal layer, and the wrap link, the drain buses and the load bus
# turning north at the inner corner overflowed it by up to 85 tracks with
# a band of 6.48 um.
set north_band 17.28
set die_width [expr {2 * $partition_margin + 4 * $partition_width + 3 * $channel_width}]
set arm_height [expr {$partition_margin + $partition_height + $north_band}]

# Short arm above P0, as wide as P0 with its margins (2.16 + 97.2 + 2.16).
# Its height is set by the stack of four intake SRAMs on the west edge:
# 4 x 21.6 + 3 x 2.16 = 92.88 um, 0.54 um above the arm on the 2.16 um
# macro grid and 1.08 um below the die edge, which gives 94.5 um. That
# holds the six SRAMs (2,064 um2) and about 2,000 um2 of cells after scan
# and repair in 9,594 um2, at about 42%.
set short_width 101.52
set short_height 94.5
set die_height [expr {$arm_height + $short_height}]

# Outline as an L, counter-clockwise from the origin
set core_margin 1.08
set die_area [list \
    0 0 \
    $die_width 0 \
    $die_width $arm_height \
    $short_width $arm_height \
    $short_width $die_height \
    0 $die_height]
set core_area [list \
    $core_margin $core_margin \
    [expr {$die_width - $core_margin}] $core_margin \
    [expr {$die_width - $core_margin}] [expr {$arm_height - $core_margin}] \
    [expr {$short_width - $core_margin}] [expr {$arm_height - $core_margin}] \
    [expr {$short_width - $core_margin}] [expr {$die_height - $core_margin}] \
    $core_margin [expr {$die_height - $core_margin}]]
set macro_halo 2.0

# Pins
set horizontal_pin_layer M4
set vertical_pin_layer M5
set edge_pin_pitch 0.288
set side_pin_pitch 0.192

# Power grid
set rail_width 0.018
set rail_pitch 0.54
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 5.4
set strap_offset 0.3
# The top's drop analysis draws each partition's whole current at one
# point in the middle of the block (at 68.85 um), and from there it spreads
# through the partition's M5 straps to the top's M6 and M7. With M6 straps
# of 0.288 um every 5.4 um, the nearest 1.97 um below the middle, and M7
# every 10.8 um, that point dropped 3.33% (slice-route-5). An M6 pair
# centred on the middle (VSS 68.26 to 68.80 um, VDD 68.90 to 69.44 um), M6
# at the widest width of the table and M7 every 2.7 um gave 1.18% on VSS and
# 1.27% on VDD on the same floorplan. M7 carried 1.3% of the top's signal
# demand, so its straps cost little.
set m6_strap_width 0.544
set m6_strap_spacing 0.096
set m6_strap_pitch 5.4
set m6_strap_offset 2.65
set m7_strap_width 0.544
set m7_strap_spacing 0.128
set m7_strap_pitch 2.7
set m7_strap_offset 2.0

# Placement
set slew_margin 15
set cap_margin 10
set scan_chains 0
set place_density 0.60
set min_routing_layer M2
set max_routing_layer M7
set min_clock_layer M4
set thread_count 8

# Legalization after placement. Repeaters on the wires across the
# partitions land over the blocks, up to 53 um from a channel and 65 um
# below the north band.
set legalize_displacement {120 130}

# Clock tree
set sram_masters {fakeram7_128x64}
set clock_root_buffer BUFx12_ASAP7_75t_L
# Memory clock gates, each with a buffer for each gap of macro clock
# pins. The gate is tapped into the register tree where its macro pins
# land within the window of their registers' mean latency.
set memory_clock_gates {
    {u_llr_ram_0.u_macro clk g_llr_gate*0*.u_gate.u_icg}
    {u_llr_ram_1.u_macro clk g_llr_gate*0*.u_gate.u_icg}
    {u_llr_ram_2.u_macro clk g_llr_gate*1*.u_gate.u_icg}
    {u_llr_ram_3.u_macro clk g_llr_gate*1*.u_gate.u_icg}
    {u_hd_ram_0.u_macro clk g_hd_gate*0*.u_gate.u_icg}
    {u_hd_ram_1.u_macro clk g_hd_gate*1*.u_gate.u_icg}
}
set memory_gate_cell ICGx2_ASAP7_75t_L
set memory_gate_buffer BUFx16f_ASAP7_75t_L
set memory_gate_delay_buffer BUFx2_ASAP7_75t_L
set memory_gate_window 5.0
set memory_gap_width 30.0
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
set block_masters {stc_partition}
set clock_delay_buffer BUFx4_ASAP7_75t_L
set clock_cluster_diameter 40
set clock_recentre_every_level 1
# A child buffer more than 75 um from its branch gets a branch buffer of
# its own. The branches of the top's four level-2 buffers reach 20 to 70 um,
# and only the leaves on the south edge and at the band's east end lie
# farther.
set clock_split_distance 75
# Early leaves are delayed until every leaf of a clock lies within 20 ps
# below its latest, about one delay buffer (BUFx4, 23 ps at the slow
# corner). The port skew limit is 44.4 ps either side of the mean.
set clock_leaf_window 20
# Stitch each scan chain's top registers leaf by leaf. Placement threads
# them in serpentine bands, and every shift path into a register of
# another leaf took hold buffers at the tree: 514 of the top's hold misses
# at FF before repair were such shifts, 37 ps of clock apart on average
# (hold-buffers-1).
set scan_regroup_by_leaf 1
set scan_regroup_heads {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend scan_regroup_heads "u_partition_3/scan_out\[$chain\]"
}
lappend scan_regroup_heads "scan_in\[8\]"
set hold_margin 5.0

# Routing
set global_route_hold_repair 1
# Repair slew and hold on the routed wires. slice-route-5 missed hold by
# 16.5 ps at P0's scan inputs and slew on 23 long control nets across the
# partitions, both after routing.
set eco_repair 1
set eco_hold_margin 3.0
# The routed repair judges slew before its reroute, which at the top can
# route every net again. In the first gated top a load bus net came out of
# that reroute at 326.1 ps against 320 ps, after a repair to 15% under the
# limit (slice-gates), so the top repairs to 30% under.
set eco_slew_margin 30
# After a stop on a pin without access, the top routes every net again.
# Taking off only the nets beside the pin left 649 violations on
# release-run-3's top (467 shorts on the load bus and the partitions' pins,
# stuck for 40 passes), where routing every net again had ended at 88 in
# release-run-2, none of which sign-off found. Cleanup routes are left out,
# since each takes a whole pass over the top.
set route_stop_reroute_all 1
set route_cleanups 0
# The top keeps its tree's non-default rules. Without them its reroute
# stuck at 649 violations, 467 of them shorts on M2, M4 and M6, and the
# rerouted clock put an APB port register 81 ps after the mean
# (release-run-3), where the same reroute with the rules ended at 88
# violations and 43.1 ps of port skew (release-run-2).
set route_keep_rules 1
# M6 and M7 carry no cell pins, so they keep less in reserve. M6 keeps
# none, because over a partition the global router already counts only 4 of
# its 9 tracks a GCell, and a 10% reserve took the wrap stages down to 3.
set layer_adjustments {M2 0.2 M3 0.2 M4 0.2 M5 0.2 M6 0.0 M7 0.1}
# Share of each layer taken out of the channels where the wrap repeaters
# stand
set wrap_zone_adjustments {M2 0.9 M3 0.9 M4 0.5 M5 0.5}
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# Wrap link guides (flow/stc_slice/wrap_guides.tcl): the share of a
# GCell's free M6 or M7 tracks that wrap trunks and jogs may take, the
# rows a trunk may move from its repeater's row, the columns that a pin
# end's jog may stand from the pin, and the rows that an M5 jog may span
# where an M6 strap covers an end's row
set wrap_guide_share 0.9
set wrap_guide_row_reach 60
set wrap_guide_jog_reach 60
set wrap_guide_m5_reach 3
