# Every routing-layer obstruction of the given masters takes part in the spacing rules at the given width. An
# SRAM's obstruction teeth between its pins are joined behind to one shape across the macro: the router's design-rule
# check measures that joined shape, while its search measures each tooth alone, so without this the search keeps
# only the narrow spacing from a tooth where the check asks the wide one. Returns the number of obstructions.
proc declare_obstruction_widths {masters width} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set declared 0
    foreach master_name $masters {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} {
            error "no master $master_name"
        }
        foreach obstruction [$master getObstructions] {
            set layer [$obstruction getTechLayer]
            if {$layer eq "NULL" || [$layer getType] ne "ROUTING"} continue
            $obstruction setDesignRuleWidth [expr {round($width * $dbu)}]
            incr declared
        }
    }
    return $declared
}
