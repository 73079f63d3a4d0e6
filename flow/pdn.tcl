set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

add_global_connection -net $power_net -pin_pattern {^VPWR$} -power
add_global_connection -net $power_net -pin_pattern {^VPB$}
add_global_connection -net $power_net -pin_pattern {^vccd1$}
add_global_connection -net $ground_net -pin_pattern {^VGND$} -ground
add_global_connection -net $ground_net -pin_pattern {^VNB$}
add_global_connection -net $ground_net -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power $power_net -ground $ground_net

# core grid: met1 rails, met4 north-south, met5 east-west as the block's supply pins
set strap_width 1.6
set met4_pitch 27.6
set met5_pitch 27.2
set met5_pair_spacing [expr {$met5_pitch / 2 - $strap_width}]
define_pdn_grid -name core -voltage_domains CORE -pins met5
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width $strap_width -pitch $met4_pitch -offset [expr {$met4_pitch / 4}] \
    -spacing [expr {$met4_pitch / 2 - $strap_width}]

# a turned bank has its met4 ring bars east-west at both ends: a met5 pair runs along each end of the row over
# them, and the regular met5 pairs fill the space between and above
set bank_insts [lsearch -all -inline -exact -index 1 [lmap inst [$block getInsts] {list $inst [[$inst getMaster] getName]}] \
    $bank_master]
set bank [lindex $bank_insts 0 0]
set bank_box [$bank getBBox]
set bank_y0 [expr {[$bank_box yMin] / double($dbu)}]
set bank_y1 [expr {[$bank_box yMax] / double($dbu)}]
set core_box [$block getCoreArea]
set core_y0 [expr {[$core_box yMin] / double($dbu)}]
set core_y1 [expr {[$core_box yMax] / double($dbu)}]
proc ring_bar {inst net_name} {
    global dbu
    set bars {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $net_name} continue
        foreach shape [$iterm getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] eq "met4" && [$rect dx] > [$rect dy]} {
                lappend bars [expr {([$rect yMin] + [$rect yMax]) / 2.0 / $dbu}]
            }
        }
    }
    return [lsort -real $bars]
}
lassign [ring_bar $bank $power_net] power_low power_high
lassign [ring_bar $bank $ground_net] ground_low ground_high
if {![info exists ground_high]} {
    puts "ERROR: no east-west met4 ring bars on [$bank getName]"
    exit 1
}
proc met5_pair {first second} {
    global strap_width core_y0 power_net
    set low [expr {min($first, $second)}]
    set starts [expr {$low == $first ? "POWER" : "GROUND"}]
    add_pdn_stripe -grid core -layer met5 -width $strap_width -offset [expr {$low - $core_y0}] \
        -spacing [expr {abs($second - $first) - $strap_width}] -pitch [expr {2 * abs($second - $first) + 10}] \
        -number_of_straps 2 -starts_with $starts
}
met5_pair $power_low $ground_low
met5_pair $power_high $ground_high
proc met5_fill {from to} {
    global strap_width met5_pitch met5_pair_spacing core_y0
    set pairs [expr {int(($to - $from - $strap_width - $met5_pair_spacing) / $met5_pitch) + 1}]
    set used [expr {($pairs - 1) * $met5_pitch + 2 * $strap_width + $met5_pair_spacing}]
    set start [expr {$from + ($to - $from - $used + $strap_width) / 2 - $core_y0}]
    add_pdn_stripe -grid core -layer met5 -width $strap_width -pitch $met5_pitch -spacing $met5_pair_spacing \
        -offset $start -number_of_straps [expr {2 * $pairs}]
}
set clear [expr {$met5_pair_spacing}]
met5_fill [expr {max($power_low, $ground_low) + $strap_width / 2 + $clear}] \
    [expr {min($power_high, $ground_high) - $strap_width / 2 - $clear}]
met5_fill [expr {max($power_high, $ground_high) + $strap_width / 2 + $clear}] [expr {$core_y1 - 1}]
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# macros join the core met5 over their met4 rings
define_pdn_grid -name macros -macro -cells [list $bank_master $buffer_master] -voltage_domains CORE \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] -grid_over_pg_pins
add_pdn_connect -grid macros -layers {met4 met5}

pdngen
