# one corner's views and a database, for a session that extracts or times at that corner alone
proc read_corner {corner database} {
    global tech_lef cell_lefs sram_lefs sram_libs view_corners flow_corners
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $sram_lefs] {
        read_lef $lef
    }
    set flow_corners [list $corner]
    define_corners $corner
    read_liberty -corner $corner [lindex [dict get $view_corners $corner] 0]
    foreach lib $sram_libs {
        read_liberty -corner $corner $lib
    }
    read_db $database
}
