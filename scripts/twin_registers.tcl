# Writes the design after coarse synthesis with every flip-flop kept from merging, for scripts/twin_registers.py,
# which lists the flip-flops that merging would join (the twin_registers of flow/settings.tcl).
# usage, from the project's root:
#   BUILD_DIR=build/sic RTL_FILES="..." TWIN_JSON=build/twins.json yosys -c scripts/twin_registers.tcl
#   python3 scripts/twin_registers.py build/twins.json
yosys -import
set flow_dir flow
source $flow_dir/settings.tcl
read_liberty -lib $slow_lib
foreach lib $sram_libs {
    read_liberty -lib $lib
}
read_slang --threads $threads --keep-hierarchy --top $design_top -G LANES=$lanes {*}$::env(RTL_FILES)
hierarchy -check -top $design_top
# as flow/synth.tcl, with keep on every flip-flop
yosys proc
memory_collect
memory_map
setattr -set keep 1 {t:$*dff*}
setundef -zero -init {t:$dff} {t:$dffe}
synth -top $design_top -booth -noabc -nofsm
opt -purge
write_json $::env(TWIN_JSON)
