# Deliberate fault for check_floorplan: RL0 turned back to R0, its pins away from the line band

foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {u_line[./]u_read_sram_0[./]u_memory$} [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
    }
}
