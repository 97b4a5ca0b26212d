# Floorplan
source flow/open.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $block_lefs] {
    read_lef $lef
}
read_verilog $build/synth.v
link_design $design
foreach sdc $sdc_files {
    read_sdc $sdc
}
source $rc_script

# Outline and rows
initialize_floorplan -site $site -die_area $die_area -core_area $core_area
source $tracks_script

# Swap every flop for its scan twin. scan_replace fails on ASAP7, so the
# instance is rebuilt under its own name with SE on scan_en and SI open
# until placement stitches the chains.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|SL)$} $master_name -> size flavour]} {
        continue
    }
    set scan_master [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $connections {
        [$scan_inst findITerm $pin] connect $net
    }
    [$scan_inst findITerm SE] connect $scan_enable
    incr swapped
}
puts "floorplan: $swapped flops swapped for scan flops"

# Check that no plain flop is left but the reset hold registers
set holds 0
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![string match DFF* $master_name]} {
        continue
    }
    set hold 0
    foreach pattern $reset_hold_registers {
        if {$master_name eq $reset_hold_cell && [string match $pattern [$inst getName]]} {
            set hold 1
        }
    }
    if {!$hold} {
        error "floorplan: [$inst getName] is still a $master_name"
    }
    incr holds
}
puts "floorplan: $holds reset hold registers kept out of scan"

# Place macros and pins
source flow/$level/floorplan.tcl

# Cut rows around macros and add taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

report_design_area
write_db $build/floorplan.odb
