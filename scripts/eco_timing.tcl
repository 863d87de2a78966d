# Worst setup and hold slack on the pins of each net that the ECO changed, at one corner (openroad, from the project root)

set database $::env(REPORT_DB)
set corner $::env(CORNER)
set names [split [string trim [read [open $::env(ECO_NETS)]]] "\n"]

# Libraries of the corner
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
switch $corner {
    slow {
        read_liberty $platform/lib/sg13g2_stdcell_slow_1p08V_125C.lib
        read_liberty ${sram}_slow_1p08V_125C.lib
    }
    typ {
        read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
        read_liberty ${sram}_typ_1p20V_25C.lib
    }
    fast {
        read_liberty $platform/lib/sg13g2_stdcell_fast_1p32V_m40C.lib
        read_liberty ${sram}_fast_1p32V_m55C.lib
    }
    default {
        puts "ECO TIMING FAIL: unknown corner $corner"
        exit 1
    }
}
read_db $database
puts "DATABASE $database"

# Constraints as sign-off reads them in func, with the forwarded clocks
set ::env(SIGNOFF_MODE) func
unset -nocomplain ::env(FLOW_TIMING)
set ::clock_tree_built 1
read_sdc constraints/kulan_ddrc.sdc

# Parasitics from the most complete routing the database holds
#
# Sign-off times the slow and fast corners on the nominal extraction with every
# capacitance scaled by 1.12 and 0.88. The report scales it the same way, so
# that its window slacks are sign-off's.
set block [ord::get_db_block]
set routed 0
set guided 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
        set routed 1
    }
    if {[llength [$net getGuides]] > 0} {
        set guided 1
    }
}
if {$routed} {
    set factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
    puts "PARASITICS $corner extract_parasitics, capacitance x$factor"
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    adjust_rc -res_factor 1.0 -cc_factor $factor -gndc_factor $factor
    set spef build/reports/eco_timing_${corner}_[pid].spef
    file mkdir [file dirname $spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
} elseif {$guided} {
    puts "PARASITICS $corner estimate_parasitics -global_routing"
    source $platform/setRC.tcl
    estimate_parasitics -global_routing
} else {
    puts "PARASITICS $corner estimate_parasitics -placement"
    source $platform/setRC.tcl
    estimate_parasitics -placement
}

set missing 0
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts [format "NET %-44s %s none" $name $corner]
        continue
    }
    set setup {}
    set hold {}
    foreach iterm [$net getITerms] {
        set pin [get_pins -quiet "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq ""} {
            incr missing
            continue
        }
        foreach {list property} {setup slack_max hold slack_min} {
            set value [get_property $pin $property]
            if {[string is double -strict $value] && abs($value) < 1e29} {
                lappend $list $value
            }
        }
    }
    set worst_setup -
    set worst_hold -
    if {$setup ne {}} {
        set worst_setup [format %.3f [tcl::mathfunc::min {*}$setup]]
    }
    if {$hold ne {}} {
        set worst_hold [format %.3f [tcl::mathfunc::min {*}$hold]]
    }
    puts [format "NET %-44s %s setup %8s hold %8s" $name $corner $worst_setup $worst_hold]
}
if {$missing} {
    puts "ECO TIMING FAIL: $missing pins not found in the timing graph"
    exit 1
}
puts "ECO TIMING DONE"
