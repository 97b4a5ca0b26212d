# Placed netlist for flat timing

# Check the environment
foreach name {LEVEL PLACED_DB OUT_DIR} {
    if {![info exists ::env($name)]} {
        puts "export: $name is not set"
        exit 1
    }
}
set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
source flow/platform.tcl
source flow/$level/settings.tcl

# Read one corner, enough to estimate the parasitics
define_corners slow
foreach lib [concat [cell_libs slow L] [cell_libs slow SL] [dict get $macro_libs slow]] {
    read_liberty -corner slow $lib
}
if {[dict exists $block_libs slow]} {
    foreach lib [dict get $block_libs slow] {
        read_liberty -corner slow $lib
    }
}

# Read the abstracts and the placed database
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
    read_lef $lef
}
if {[info exists ::env(BLOCK_LEF)]} {
    read_lef $::env(BLOCK_LEF)
} else {
    foreach lef $block_lefs {
        read_lef $lef
    }
}
read_db $::env(PLACED_DB)
set block [ord::get_db_block]
puts "export: read [$block getName] from $::env(PLACED_DB)"

# Leave out cells without signal pins (taps and fill)
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {!$signals} {
            lappend physical [$master getName]
        }
    }
}
file mkdir $out_dir
write_verilog -remove_cells $physical $out_dir/final.v
puts "export: wrote $out_dir/final.v"

# Write the placement estimate of the parasitics on request. It stands in
# for extracted parasitics only to exercise the flat timing before routing.
if {[info exists ::env(ESTIMATE_SPEF)] && $::env(ESTIMATE_SPEF)} {
    source $rc_script
    estimate_parasitics -placement -spef_file $out_dir/estimate.spef
    puts "export: wrote $out_dir/estimate.spef"
}
