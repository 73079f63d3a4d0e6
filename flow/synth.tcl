yosys -import
set flow_dir [file dirname [file normalize [info script]]]
source $flow_dir/settings.tcl

set files $::env(RTL_FILES)
set netlist $build_dir/synth.v
set report_dir $build_dir/reports
file mkdir $report_dir

# kit cells and macros as black boxes
read_liberty -lib $slow_lib
foreach lib $sram_libs {
    read_liberty -lib $lib
}

read_slang --threads $threads --keep-hierarchy --top $design_top -G LANES=$lanes {*}$files
hierarchy -check -top $design_top

# Register arrays are mapped to flip-flops word by word ahead of synth, whose memory passes would otherwise widen
# the estimator's and lanes' lines (8 x 50 bits to 2 x 200) and give their bits the names of other words.
yosys proc
memory_collect
memory_map

# Registers that have a twin in the RTL (another register with the same next state) are kept from merging until
# they are scan cells. A merged pair (read_select and issued_valid of the symbol queue, for example) leaves one name
# for two RTL registers, and the netlist's check against the RTL then finds a partner for neither. These are the 67
# flip-flops that merging removed in runs/synthesis.rst (rtl-5). Keeping every flip-flop apart also passes the
# check, but its layout misses the route stage's gate (rc-6, merge-1 in runs/hub.rst).
foreach {module registers} $twin_registers {
    foreach register $registers {
        set flops [list $module/c:\$driver\$$register $module/c:\$driver\$$register\[* %u $module/t:\$*dff* %i]
        set count [lindex [tee -q -s result.string select -count {*}$flops] 0]
        if {![string is integer -strict $count] || $count == 0} {
            error "no flip-flop found for $module/$register"
        }
        setattr -set keep 1 {*}$flops
    }
}

# Registers without a reset start from zero during optimization, as they do in the rtl check. With an unknown
# start, opt_dff turns a bit that is only ever loaded with one value into that constant (next_chip[0] of the
# replica, 1 after every pass start), which then differs from the RTL in the cycles before the first pass.
setundef -zero -init {t:$dff} {t:$dffe}

# coarse and fine synthesis module by module, so that every flip-flop is named after its own register
# the scheduler's state keeps its binary encoding, as a one-hot recoding gives state[0] and state[1] to other bits
synth -top $design_top -booth -noabc -nofsm
opt -purge
splitnets
yosys rename -wire -suffix _reg t:*DFF*

# scan cells have no initial value
setattr -unset init w:*

# every flip-flop becomes a scan flip-flop, holding its own state in shift until the chains are stitched
dfflegalize -cell {$_DFF_P_} x -cell {$_DFF_N_} x -cell {$_DFF_PN0_} x -cell {$_DFF_PN1_} x -cell {$_DFF_NN0_} x \
    -cell {$_DFFSR_PNN_} x -cell {$_DFFSR_NNN_} x
techmap -map $flow_dir/scan_flops.v
setattr -unset keep t:sky130_fd_sc_hd__sdf*

# the gates are flattened for mapping, except for the bank ports: they stay whole through mapping, so that every
# one of their cells keeps its instance path for the channel fences
foreach module $kept_modules {
    setattr -mod -set keep_hierarchy 1 $module
}
flatten
opt -purge

# logic mapping for delay at the core clock
set dont_use_args {}
foreach cell $synth_dont_use {
    lappend dont_use_args -dont_use $cell
}
set constraints $build_dir/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell $abc_driver"
puts $handle "set_load $abc_load_ff"
close $handle
abc -D $clock_period_ps -script $flow_dir/abc.script -liberty $slow_lib {*}$dont_use_args -constr $constraints

# public names before flattening, so that each mapped cell carries its instance path
yosys rename -enumerate -pattern n% t:*
setattr -mod -unset keep_hierarchy
flatten
yosys cd $design_top
set scan_flops [split [string trim [tee -q -s result.string select -list t:sky130_fd_sc_hd__sdf*]] "\n"]
foreach path $scan_flops {
    connect -nomap -port [lindex [split $path /] end] SCE scan_en
}
yosys cd
setundef -zero
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}[lrange $tie_cell 0 1] -locell [lindex $tie_cell 0] [lindex $tie_cell 2]
insbuf -buf {*}$pass_buffer
check -assert -mapped

# reports
tee -q -o $report_dir/synth_stat.txt stat -liberty $slow_lib
proc count_cells {args} {
    set found [string trim [tee -q -s result.string select -list {*}$args]]
    return [expr {$found eq "" ? 0 : [llength [split $found "\n"]]}]
}
yosys cd $design_top
set total [count_cells t:*]
set buffers [count_cells t:sky130_fd_sc_hd__buf_* t:sky130_fd_sc_hd__clkbuf_*]
set ties [count_cells t:sky130_fd_sc_hd__conb_*]
set flops [count_cells t:sky130_fd_sc_hd__sdf* t:sky130_fd_sc_hd__df*]
set macros [count_cells t:sky130_sram_*]
yosys cd
set handle [open $report_dir/synth_stat.txt]
set stat [read $handle]
close $handle
if {![regexp {Chip area for (?:top )?module '[^']*': ([0-9.]+)} $stat -> area]} {
    error "no chip area in $report_dir/synth_stat.txt"
}
set handle [open $report_dir/synth_cells.txt w]
puts $handle "lanes $lanes"
puts $handle "cells [expr {$total - $macros}]"
puts $handle "logic_cells [expr {$total - $macros - $buffers - $ties}]"
puts $handle "buffers $buffers"
puts $handle "ties $ties"
puts $handle "scan_flops $flops"
puts $handle "macros $macros"
puts $handle "cell_area_um2 $area"
close $handle
log [exec cat $report_dir/synth_cells.txt]

write_verilog -noattr -noexpr -nohex -nodec $netlist
