# Staircase partition constraints

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
# Mode shift_free has the clocks and scan delays of shift but leaves
# scan_en free. OpenSTA passes no clock edge through a clock gate whose
# SE is held at 1, so the shift timing check uses this mode to time the
# registers behind the gates. Sign-off never reads it.
if {$mode ni {func shift shift_free flow}} {
    error "stc_partition.sdc: unknown mode $mode"
}

source /opt/signoff/sdc.tcl

# Core clock
set clk_period 888.9
if {$mode in {shift shift_free}} {
    set clk_period 10000.0
}
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 25.0 [get_clocks clk]
set_clock_uncertainty -hold 10.0 [get_clocks clk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The register file has only a typical view, so its own arcs carry 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeregfile_64x64]

# Hold scan_en in the sign-off modes; the flow leaves it free so that
# both functional and shift paths are timed and repaired
if {$mode eq "func"} {
    # Functional mode: every clock gate follows its enable and every flop its D input
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # Shift mode: every clock gate is open and every flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
}

# Port drivers and loads
set_load 8.0 [all_outputs]

# A ring output may drive the wrap link's first stage: from a pin on the
# west edge across the partition to the first repeater in the channel,
# up to 131 um of M6 and M7 (the pin edge, 97.2 um, the halo and up to
# 26 um along the channel), about 38 fF with the repeater's input. Sized
# for 8 fF, the port buffer (BUFx2) reached 326 ps there in sign-off.
set_load 40.0 [get_ports {ring_prev_wb_* ring_next_rd_*}]

# The drain bus runs along the top's north band to the short arm. From
# P3's pins the first repeater stood 122 um away (28 fF), and the BUFx2
# port buffer sized for 8 fF left 325.8 ps at its input in the top's
# sign-off (release-run-3).
set_load 40.0 [get_ports {drain_*}]

# Flow view only: repair splits nets above 40 loads. Nets of fanout 60
# that met the slew limit at global route reached 375 ps once routed.
if {$mode eq "flow"} {
    set_max_fanout 40 [current_design]
}

# Leave the ports undriven while timing views are written, because
# write_timing_model would add the driver's delay to every arc of the view
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Split a path from the top of 888.9 ps: 350 in the sender, 200 in the
# top's wires and 338.9 in the receiving partition
set outside [at_mean_arrival clk]
set input_delay 550.0
set output_delay 538.9

# Every input is launched by a register in the top or in a neighbour
# partition, whose clock-to-output at FF is at least 50 ps. Hold is
# budgeted from 30 ps, which leaves 20 ps for the skew between the
# sender's and the receiver's registers.
set min_input_delay 30.0

# Reset and control from the top
set control_inputs [get_ports {rst_n ctrl_*}]
set_input_delay {*}$outside -max $input_delay $control_inputs
set_input_delay {*}$outside -min $min_input_delay $control_inputs

# Load, drain and flip counts
set_input_delay {*}$outside -max $input_delay [get_ports {load_*}]
set_input_delay {*}$outside -min $min_input_delay [get_ports {load_*}]
set_output_delay {*}$outside -max $output_delay [get_ports {drain_* stat_*}]
set_output_delay {*}$outside -min 0.0 [get_ports {drain_* stat_*}]

# Ring links to the previous and the next partition. The wrap link from
# P3 to P0 spans the long arm, so a ring output keeps 250 ps for its
# register, inverter and port buffer, a ring input 150 ps for its port
# buffer and register, and the wire between the partitions gets 488.9 ps.
set ring_inputs [get_ports {ring_prev_rd_* ring_next_wb_*}]
set ring_outputs [get_ports {ring_prev_wb_* ring_next_rd_*}]
set ring_input_delay 738.9
set ring_output_delay 638.9
set_input_delay {*}$outside -max $ring_input_delay $ring_inputs
set_output_delay {*}$outside -max $ring_output_delay $ring_outputs

# A ring output leaves its pin at least 55 ps after the mean clock at FF
# (register, inverter and port buffer), and a ring input counts hold from
# 45 ps, which leaves 10 ps for the skew between neighbours. From 30 ps
# the boundary registers took two hold buffers each, which the wrap
# link's setup cannot spare.
set ring_min_output_delay -55.0
set ring_min_input_delay 45.0
set_input_delay {*}$outside -min $ring_min_input_delay $ring_inputs
set_output_delay {*}$outside -min $ring_min_output_delay $ring_outputs

# Scan chains, 4.0 ns each way in shift
set scan_input_delay $input_delay
set scan_output_delay $output_delay
if {$mode in {shift shift_free}} {
    set scan_input_delay 4000.0
    set scan_output_delay 4000.0
}
set_input_delay {*}$outside -max $scan_input_delay [get_ports {scan_in*}]
set_input_delay {*}$outside -min $min_input_delay [get_ports {scan_in*}]
set_output_delay {*}$outside -max $scan_output_delay [get_ports {scan_out*}]
set_output_delay {*}$outside -min 0.0 [get_ports {scan_out*}]

# Scan enable is held in both sign-off modes. The flow gives its tree two
# cycles, so that the tree is built and the shift paths repaired without
# taking effort from the functional paths.
set scan_enable_delay $scan_input_delay
if {$mode eq "flow"} {
    set scan_enable_delay 0.0
}
set_input_delay {*}$outside -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]
if {$mode eq "flow"} {
    # Flow view only: scan enable settles over two cycles, one for its tree
    set_multicycle_path 2 -setup -from [get_ports scan_en]
    # Flow view only: keep the hold check of scan enable at the launch edge
    set_multicycle_path 1 -hold -from [get_ports scan_en]
}
