# Outline and band heights from the synthesized netlist

# Targets
set ::target_utilization 0.53
# Core frozen at RTL freeze, as 53% starting utilization gave it. A later
# synthesis only reports its utilization against this core.
set ::frozen_core {2100.48 1402.38}
set ::aspect_ratio 1.5
set ::channel_width 150.0
set ::back_to_back_gap 30.0
set ::pin_margin 10.0
set ::sram_master RM_IHPSG13_2P_256x32_c2_bm_bist

# Bands from south to north, with the units that each one holds. The east column
# holds the rest (register port, register file, init sequence) beside every band.
set ::band_order {south line central north}
set ::band_units {
    south   {g_lane* u_command u_read}
    line    {u_line u_encode u_decode}
    central {u_queue g_rank* u_scheduler}
    north   {g_port*}
}
# First guess of the band heights in um, kept in proportion when no unit is found by name
set ::band_first_guess {south 170 line 210 central 290 north 142}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc master_area {master dbu} {
    expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}
}

# Cell, scan and macro areas
source $::env(FLOW_DIR)/scan_domains.tcl
set db [ord::get_db]
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set macro_width 0.0
set macro_height 0.0
set sram_count 0
set unit_area [dict create]
set unit_flops [dict create]
set unnamed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [master_area $master $dbu]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        if {[$master getName] eq $::sram_master} {
            incr sram_count
            set macro_width [expr {double([$master getWidth]) / $dbu}]
            set macro_height [expr {double([$master getHeight]) / $dbu}]
        }
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[dict exists $::scan_twins [$master getName]]} {
        set twin [$db findMaster [dict get $::scan_twins [$master getName]]]
        set scan_area [expr {$scan_area + [master_area $twin $dbu] - $area}]
    }
    set unit [lindex [split [$inst getName] "./"] 0]
    if {[string match _* $unit]} {
        set unnamed_area [expr {$unnamed_area + $area}]
        continue
    }
    if {![dict exists $unit_area $unit]} {
        dict set unit_area $unit 0.0
        dict set unit_flops $unit 0.0
    }
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $area}]
    if {[dict exists $::scan_twins [$master getName]]} {
        dict set unit_flops $unit [expr {[dict get $unit_flops $unit] + $area}]
    }
}

# Yosys names the gates of a flattened unit anonymously, and keeps only its register
# names. Those units are the ones made almost wholly of named flops, and they take the
# anonymous area in proportion to their flops.
set flattened [dict filter $unit_flops script {unit flops} {
    expr {$flops > 0.9 * [dict get $unit_area $unit]}
}]
set flattened_flops [tcl::mathop::+ 0.0 {*}[dict values $flattened]]
dict for {unit flops} $flattened {
    dict set unit_area $unit [expr {[dict get $unit_area $unit] + $unnamed_area * $flops / $flattened_flops}]
}
if {$sram_count != 8} {
    utl::error FLW 901 "expected 8 instances of $::sram_master, found $sram_count"
}

# Core of 3:2 at the target utilization, and the frozen core
set core_area [expr {($cell_area + $scan_area + $macro_area) / $::target_utilization}]
set core_width [expr {sqrt($::aspect_ratio * $core_area)}]
set core_height [expr {$core_area / $core_width}]
set core_width [expr {0.48 * ceil($core_width / 0.48)}]
set core_height [expr {3.78 * ceil($core_height / 3.78)}]
puts [format "Outline: %.2f x %.2f um at %.0f%% utilization" $core_width $core_height [expr {100 * $::target_utilization}]]
lassign $::frozen_core core_width core_height
puts [format "Outline: frozen core %.2f x %.2f um, %.1f%% utilization" $core_width $core_height \
    [expr {100 * ($cell_area + $scan_area + $macro_area) / ($core_width * $core_height)}]]
set ::east_column [expr {$core_width - 2 * $macro_width - $::channel_width}]
if {$::east_column < 300.0} {
    utl::error FLW 902 "east column of [format %.1f $::east_column] um leaves no room for the clock spine"
}

# Band heights in proportion to the area of their units
set band_area [dict create]
foreach band $::band_order {
    dict set band_area $band 0.0
}
dict for {unit area} $unit_area {
    foreach band $::band_order {
        foreach pattern [dict get $::band_units $band] {
            if {[string match $pattern $unit]} {
                dict set band_area $band [expr {[dict get $band_area $band] + $area}]
            }
        }
    }
}
set matched [tcl::mathop::+ {*}[dict values $band_area]]
if {$matched == 0.0} {
    utl::warn FLW 903 "no unit matched a band by name, band heights keep the first guess"
    set band_area $::band_first_guess
    set matched [tcl::mathop::+ {*}[dict values $band_area]]
}
set free_height [expr {$core_height - 4 * $macro_height - $::back_to_back_gap}]
# A band keeps room for its pins and the macro halos even when its units are small
set minimum_band 60.0
set ::band_height [dict create]
foreach band $::band_order {
    set height [expr {max($minimum_band, $free_height * [dict get $band_area $band] / $matched)}]
    dict set ::band_height $band [expr {3.78 * round($height / 3.78)}]
}
set rounding [expr {$free_height - [tcl::mathop::+ {*}[dict values $::band_height]]}]
dict set ::band_height central [expr {[dict get $::band_height central] + $rounding}]

puts [format "Outline: cells %.0f um2, scan %.0f um2, macros %.0f um2" $cell_area $scan_area $macro_area]
puts [format "Outline: core %.2f x %.2f um, east column %.2f um" $core_width $core_height $::east_column]
foreach band $::band_order {
    puts [format "Outline: %-8s band %7.2f um (%.0f um2 of units)" $band \
        [dict get $::band_height $band] [dict get $band_area $band]]
}

# The core starts on the site grid, so that the floorplan keeps it as it is
set margin_x [expr {0.48 * ceil($::pin_margin / 0.48)}]
set margin_y [expr {3.78 * ceil($::pin_margin / 3.78)}]
set ::env(DIE_AREA) [format "0 0 %.3f %.3f" [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y [expr {$margin_x + $core_width}] \
    [expr {$margin_y + $core_height}]]
