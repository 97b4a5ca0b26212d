# Synthesis
yosys -import

set level $::env(LEVEL)
set out $::env(OUT)
set rtl_files $::env(RTL_FILES)
source flow/platform.tcl
source flow/$level/settings.tcl

# Read cells and macros as black boxes
set slow_libs [cell_libs slow L]
foreach lib $slow_libs {
    read_liberty -lib -overwrite $lib
}
foreach lib [dict get $macro_libs slow] {
    read_liberty -lib -overwrite $lib
}

# Read the RTL, clock gates and hardened blocks left as boxes
set box_args {--blackboxed-module stc_clock_gate}
foreach box $black_boxes {
    lappend box_args --blackboxed-module $box
}
read_slang --top $design --ignore-assertions --keep-hierarchy {*}$box_args {*}$rtl_files
hierarchy -check -top $design

# Drop the parameters that the reader puts on hardened blocks, whose
# views have none
foreach box $black_boxes {
    set text [tee -q -s result.string dump t:$box]
    foreach {match parameter} [regexp -all -inline {parameter \\(\S+)} $text] {
        setparam -unset $parameter t:$box
    }
}

# Map clock gates to the library's integrated gate
techmap -map flow/clock_gate_map.v

# Keep the counted modules apart until they are counted
foreach module $counted_modules {
    setattr -mod -set keep_hierarchy 1 ${module}*
}
synth -top $design -flatten -noabc
opt_clean -purge

# Name flops after the registers they hold. The command goes through
# yosys because Tcl has a rename of its own.
splitnets
yosys rename -wire {t:$_*DFF*}

# Map flops. The reset hold registers, the only ones with an asynchronous
# clear, take the one flop that has it.
set flop_dont_use_args {}
foreach cell $synth_dont_use_cells {
    if {![string match $cell $reset_hold_cell]} {
        lappend flop_dont_use_args -dont_use $cell
    }
}
dfflibmap -liberty [lindex $slow_libs end] {*}$flop_dont_use_args
opt

# Map logic
set dont_use_args {}
foreach cell $synth_dont_use_cells {
    lappend dont_use_args -dont_use $cell
}

set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell $buffer_cell"
puts $constraints "set_load 3.9"
close $constraints

set lib_args {}
foreach lib $slow_libs {
    lappend lib_args -liberty $lib
}
abc -D $abc_delay_target {*}$lib_args {*}$dont_use_args -constr $out/abc.constr
setundef -zero
opt_clean -purge

# Count the kept modules, then flatten
set stat_libs $lib_args
foreach lib [dict get $macro_libs slow] {
    lappend stat_libs -liberty $lib
}
tee -o $out/reports/synth_stat_hier.txt stat {*}$stat_libs
foreach module $counted_modules {
    setattr -mod -unset keep_hierarchy ${module}*
}
flatten
opt_clean -purge

# Tie constants and buffer feedthroughs
hilomap -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf {*}$buffer_cell A Y
opt_clean -purge

tee -o $out/reports/synth_check.txt check -assert -mapped

# Check that only the reset hold registers have an asynchronous clear
set hold_count 0
foreach cell [split [string trim [tee -q -s result.string select -list t:$reset_hold_cell]] "\n"] {
    if {$cell eq ""} {
        continue
    }
    set name [lindex [split $cell /] end]
    set allowed 0
    foreach pattern $reset_hold_registers {
        if {[string match $pattern $name]} {
            set allowed 1
        }
    }
    if {!$allowed} {
        error "synth: $name is a $reset_hold_cell but not a reset hold register"
    }
    incr hold_count
}
yosys log "synth: $hold_count reset hold registers mapped to $reset_hold_cell"

tee -o $out/reports/synth_stat.txt stat {*}$stat_libs
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
