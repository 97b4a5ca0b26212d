# Netlist from a placed database

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set database $::env(SCAN_DATABASE)
set netlist $::env(SCAN_NETLIST)

# Read the technology, the cells, the macros and any hardened block
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform_dir/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
read_lef $platform_dir/lef/fakeram7_128x64.lef
if {[info exists ::env(SCAN_BLOCK_LEFS)]} {
    foreach lef $::env(SCAN_BLOCK_LEFS) {
        read_lef $lef
    }
}
read_db $database

# Leave out taps and fillers, which have no signal pins
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $netlist
puts "write_netlist: [file tail $database] written to $netlist"
