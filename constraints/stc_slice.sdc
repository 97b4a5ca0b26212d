# Staircase slice constraints

set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
# Mode shift_free has the clocks and scan delays of shift but leaves
# scan_en free. OpenSTA passes no clock edge through a clock gate whose
# SE is held at 1, so the shift timing check uses this mode to time the
# registers behind the gates. Sign-off never reads it.
if {$mode ni {func shift shift_free flow}} {
    error "stc_slice.sdc: unknown mode $mode"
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

# APB clock
create_clock -name pclk -period 10000.0 [get_ports pclk]
set_clock_uncertainty -setup 25.0 [get_clocks pclk]
set_clock_uncertainty -hold 10.0 [get_clocks pclk]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The buffer SRAMs have only a typical view, so their own arcs carry 10% each way
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_128x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_128x64]

# Scan enable is held in the sign-off modes and left free in the flow, so
# that repair sees both the functional and the shift paths
if {$mode eq "func"} {
    # Functional mode, in which every clock gate follows its enable and every flop its D input
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode eq "shift"} {
    # Shift mode, in which every clock gate is open and every flop takes its scan input
    set_case_analysis 1 [get_ports scan_en]
}

# Port drivers and loads
set_load 8.0 [all_outputs]

# Leave the ports undriven while timing views are written, because
# write_timing_model would add the driver's delay to every arc of the view
if {![info exists ::writing_views] || !$::writing_views} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}

# Count the port budgets from the register nearest the mean clock arrival
# of the top's own registers. Flat timing also sees the partitions'
# registers, which come about 20 ps later, so it supplies that register
# through top_reference_register.
if {[info commands ::top_reference_register] ne ""} {
    set core_outside [::top_reference_register clk]
    set apb_outside [::top_reference_register pclk]
} else {
    set core_outside [at_mean_arrival clk]
    set apb_outside [at_mean_arrival pclk]
}

# Channel values from the demapper
set_input_delay {*}$core_outside -max 400.0 [get_ports {llr_valid llr_data* llr_last}]
set_input_delay {*}$core_outside -min 0.0 [get_ports {llr_valid llr_data* llr_last}]
set_output_delay {*}$core_outside -max 400.0 [get_ports llr_ready]
set_output_delay {*}$core_outside -min 0.0 [get_ports llr_ready]

# Hard decisions to the outer decoder
set_input_delay {*}$core_outside -max 310.0 [get_ports hd_ready]
set_input_delay {*}$core_outside -min 0.0 [get_ports hd_ready]
set_output_delay {*}$core_outside -max 310.0 [get_ports {hd_valid hd_data* hd_last}]
set_output_delay {*}$core_outside -min 0.0 [get_ports {hd_valid hd_data* hd_last}]

# APB target
set_input_delay {*}$apb_outside -max 4000.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_input_delay {*}$apb_outside -min 0.0 [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata*}]
set_output_delay {*}$apb_outside -max 4000.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_output_delay {*}$apb_outside -min 0.0 [get_ports {apb_prdata* apb_pready apb_pslverr}]

# Scan chains 0 to 7 run on clk and chain 8 on pclk, at 4.0 ns each way
# in shift and at the channel budget of 400 ps in functional mode
set core_scan_delay 400.0
if {$mode in {shift shift_free}} {
    set core_scan_delay 4000.0
}
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 8} {incr chain} {
    lappend core_scan_inputs "scan_in\[$chain\]"
    lappend core_scan_outputs "scan_out\[$chain\]"
}
set_input_delay {*}$core_outside -max $core_scan_delay [get_ports $core_scan_inputs]
set_input_delay {*}$core_outside -min 0.0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_outside -max $core_scan_delay [get_ports $core_scan_outputs]
set_output_delay {*}$core_outside -min 0.0 [get_ports $core_scan_outputs]
set_input_delay {*}$apb_outside -max 4000.0 [get_ports "scan_in\[8\]"]
set_input_delay {*}$apb_outside -min 0.0 [get_ports "scan_in\[8\]"]
set_output_delay {*}$apb_outside -max 4000.0 [get_ports "scan_out\[8\]"]
set_output_delay {*}$apb_outside -min 0.0 [get_ports "scan_out\[8\]"]

# Scan enable is held in both sign-off modes. The flow gives its tree two
# cycles, so that the tree is built and the shift paths repaired without
# taking effort from the functional paths.
set scan_enable_delay $core_scan_delay
if {$mode eq "flow"} {
    set scan_enable_delay 0.0
}
set_input_delay {*}$core_outside -max $scan_enable_delay [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]
if {$mode eq "flow"} {
    # Flow view only: scan enable settles over two cycles, one for its tree
    set_multicycle_path 2 -setup -from [get_ports scan_en]
    # Flow view only: keep the hold check of scan enable at the launch edge
    set_multicycle_path 1 -hold -from [get_ports scan_en]

    # Flow view only: time scan enable into the pclk registers from a pclk
    # arrival of its own. Its clk arrival would reach them through the APB
    # crossing's bound, which counts the core tree's 530 ps against them.
    set_input_delay {*}$apb_outside -max 0.0 -add_delay [get_ports scan_en]
    set_input_delay {*}$apb_outside -min 0.0 -add_delay [get_ports scan_en]
    # Flow view only: scan enable against pclk registers, timed by the line above
    set_false_path -from [get_clocks clk] -through [get_ports scan_en] -to [get_clocks pclk]
    # Flow view only: scan enable against clk registers, timed by its clk arrival
    set_false_path -from [get_clocks pclk] -through [get_ports scan_en] -to [get_clocks clk]
}

# Flow view only: raise the partition views' hold times by 12%. A view's
# hold time at an input leaves out the partition's on-chip variation, and
# flat timing read the load, control and reset pins 12.5 ps worse in hold
# at FF than the views (flat-view-1). Their hold times in the fast view are
# 113 to 146 ps (release-run-6), so 12% keeps 1.1 to 5.0 ps over that
# difference. rst_n, at 97 ps, gets 11.7 ps, and scan_in, where the views
# read 7.7 ps worse than flat timing, keeps the whole raise.
if {$mode eq "flow"} {
    set_timing_derate -cell_check -early 1.12 [get_lib_cells */stc_partition]
}

# Both resets are asynchronous and pass two synchronizer registers in
# their own domain, so the first register needs the value within one core
# cycle and has no hold check. rst_n also clears the reset hold register
# without a clock edge, and the bound takes its recovery check, and the gate
# after that register, through to the partitions and the SRAM enables.
set_max_delay 888.9 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# Same reset inputs: no hold check towards their synchronizers, and no
# removal check at the hold register, whose input is the synchronized
# level and still low when rst_n rises
set_false_path -hold -from [get_ports {rst_n presetn}]

# The APB request and acknowledge cross between pclk and clk through
# two-register synchronizers, and their data is held stable while the
# handshake is pending. One core cycle bounds every path of the crossing.
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# Same APB crossing, core to APB side: acknowledge and response data
set_max_delay 888.9 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# Same APB crossing in both directions: the synchronizers make hold meaningless
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]
# Same APB crossing, core to APB side
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
