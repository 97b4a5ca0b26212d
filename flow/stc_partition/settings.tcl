# Partition settings

set design stc_partition
set design_json designs/stc_partition.json
set sdc_files {constraints/stc_partition.sdc}

# Macros
set macro_lefs [list $platform_dir/lef/fakeregfile_64x64.lef]
set macro_libs [dict create \
    slow [list $lib_dir/fakeregfile_64x64.lib] \
    typical [list $lib_dir/fakeregfile_64x64.lib] \
    fast [list $lib_dir/fakeregfile_64x64.lib]]
set block_lefs {}
set block_libs {}
set black_boxes {}

# Synthesis
set abc_delay_target 600
set counted_modules {stc_decoder}

# Floorplan. The height holds a bank row (28 um) on each edge and a band
# of about 71 um between them for the decoder and the ring pins. The
# first routed partition, 120.42 um high, reached 57% utilization after
# the tree and its hold repair and left 4,400 routing violations spread
# over the band, so the band was raised by 12.96 um. The 12,470 um2 core
# holds 1,873 um2 of banks and about 4,300 um2 of cells after repair, at
# about 50%. The height keeps the top's short arm on its macro grid.
set die_width 97.2
set die_height 133.38
set core_margin 1.08
set die_area [list 0 0 $die_width $die_height]
set core_area [list $core_margin $core_margin \
    [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
set target_utilization 50
set macro_halo 2.0
# The gaps between facing banks carry 416 macro pins at a 0.096 um pitch
# on M4, and their wires leave the gap on M3 and M5. At 20 um the routed
# partition left its worst violations there, so the gaps take 24 um of the
# strips beside the banks, which have no rows. Placement fills a gap to
# at most 40%.
set macro_pin_gap 24.0
set pin_gap_density 40

# Pins
set horizontal_pin_layer M4
set vertical_pin_layer M5
set ring_pin_pitch 0.192
set edge_pin_pitch 0.288

# Power grid. A register file draws its whole current along its M4
# rails to the straps that cross it, so the pitch is set by the banks. At
# 2.16 um every rail meets four straps of each net, which holds a bank to
# about 2.4 mV. At 5.4 um the worst rail met one and dropped 7.6 mV.
set rail_width 0.018
set rail_pitch 0.54
set strap_layer M5
set strap_width 0.12
set strap_spacing 0.072
set strap_pitch 2.16
set strap_offset 0.3

# Placement
set slew_margin 15
set cap_margin 10
set scan_chains 8
set place_density 0.60
# A site each side of every cell. After three passes the router left
# 1,350 end-of-line violations on M2, mostly between the pins of
# neighbouring cells in the decoder band.
set placement_padding 1
set min_routing_layer M2
set max_routing_layer M5
set min_clock_layer M4
set slvt_share_limit 28
# The ring outputs carry the wrap link's first stage and the drain
# outputs the top's drain bus, 40 fF each in the constraints, so their
# port buffers start as BUFx6f
set large_load_ports {ring_prev_wb_* ring_next_rd_* drain_*}
set large_load_buffer BUFx6f_ASAP7_75t_L
set thread_count 8

# Clock tree
set sram_masters {fakeregfile_64x64}
set clock_root_buffer BUFx12_ASAP7_75t_L
# Memory clock gates, each with a buffer for each gap of macro clock
# pins. The gate is tapped into the register tree where its macro pins
# land within the window of their registers' mean latency.
set memory_clock_gates {
    {u_bank_a[01].u_macro rclk u_read_gate_a01.u_icg}
    {u_bank_a[01].u_macro wclk u_write_gate_a01.u_icg}
    {u_bank_a[23].u_macro rclk u_read_gate_a23.u_icg}
    {u_bank_a[23].u_macro wclk u_write_gate_a23.u_icg}
    {u_bank_b[01].u_macro rclk u_read_gate_b01.u_icg}
    {u_bank_b[01].u_macro wclk u_write_gate_b01.u_icg}
    {u_bank_b[23].u_macro rclk u_read_gate_b23.u_icg}
    {u_bank_b[23].u_macro wclk u_write_gate_b23.u_icg}
}
set memory_gate_cell ICGx2_ASAP7_75t_L
set memory_gate_buffer BUFx16f_ASAP7_75t_L
set memory_gate_delay_buffer BUFx2_ASAP7_75t_L
set memory_gate_window 5.0
set memory_gap_width 30.0
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set clock_cluster_size 24
# Keep a leaf's registers within 20 um. At 40 um one leaf of the load
# registers served x = 30 um and x = 66 um, and its buffer stood 32 um
# from some of them (101 ps of clock slew at TT).
set clock_cluster_diameter 20
set clock_recentre_every_level 0
set hold_margin 5.0
set gate_balance_buffer BUFx2_ASAP7_75t_L
set gate_balance_tolerance 6.0
set port_leaf_registers {ring_write_*}
# Clock gates that share one net of the tree, a group to a pattern. The
# shifts from one value or sign stage to the next are a wire from QN to D,
# and they need the common clock path for hold. With the groups on one net
# the clock tree stage took 1,102 hold buffers instead of 1,607
# (decoder-leaf-1).
set shared_leaf_gates {
    u_decoder.g_value*
    u_decoder.g_sign_delay*
}
set scan_regroup_by_leaf 1

# Routing
set global_route_hold_repair 1
# Slew and hold repair on the routed wires, timed from routing's SPEF.
# The routed partition of release-run-2 missed hold by 7.6 ps at FF on
# one leaf's registers, which stand 40 um from their branch buffer, and
# its routed clock came 11 ps later than global route had estimated.
set eco_repair 1
set eco_hold_margin 3.0
# Paths within 5 ps of setup on the routed database take SLVT twins
set eco_vt_swap_margin 5.0
set layer_adjustments {M2 0.2 M3 0.2 M4 0.2 M5 0.2}
# Layer resistance (kOhm/um) and capacitance (fF/um) of the global route
# estimate, fitted to the extracted routed database of release-run-6
# (grt-match-1). The routed wires carry twice the estimate's vias and
# longer paths to the loads of wide nets, so with the platform's values
# the worst setup was -1.3 ps at global route and -34.1 ps once routed.
# These values give -28.0 ps on the same global route.
set global_route_layer_rc {
    M2 5.687E-02 1.808E-01
    M3 4.703E-02 1.659E-01
    M4 2.375E-02 2.130E-01
    M5 2.063E-02 1.764E-01
}
set filler_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
