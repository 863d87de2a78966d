# Hand-off views of the final database
#
# make runs the parasitics step first, then the model step once for each
# corner and the constraints step once for each mode and corner. With several corners
# loaded, a timing model takes the slow corner's clock-to-output at the fast
# corner too, which hides hold misses at the top.
#   VIEW_DB      final database
#   VIEW_STEP    parasitics, model or constraints
#   VIEW_CORNER  slow, typ or fast
#   VIEW_MODE    func or shift
#   VIEW_DIR     output folder
#   VIEW_WORK    folder for the written model and its arc table

set step $::env(VIEW_STEP)
set directory $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

# Parasitics at the three corners
#
# The flow's extraction rules hold a single (nominal) corner. The slow and
# fast files scale every capacitance of that extraction by 1.12 and 0.88 and
# keep its resistance, as sign-off does for those corners. adjust_rc scales
# the extracted values each time, not the last scaled ones.
if {$step eq "parasitics"} {
    read_db $::env(VIEW_DB)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $directory/kulan_ddrc_typ.spef
    adjust_rc -res_factor 1.0 -cc_factor 1.12 -gndc_factor 1.12
    write_spef $directory/kulan_ddrc_slow.spef
    adjust_rc -res_factor 1.0 -cc_factor 0.88 -gndc_factor 0.88
    write_spef $directory/kulan_ddrc_fast.spef
    exit
}

set corner $::env(VIEW_CORNER)
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_liberty ${sram}_$sram_suffix.lib
read_db $::env(VIEW_DB)
set ::clock_tree_built 1

# Flat constraints of one mode at one corner
#
# The port budgets count from the register nearest the mean clock arrival,
# which the constraints find on the timed tree at each corner, as sign-off
# does. On the gated tree the register chosen at the typical corner sat 30 ps
# off the slow corner's choice, and one without parasitics 40 ps.
if {$step eq "constraints"} {
    set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
    read_spef $directory/kulan_ddrc_$corner.spef
    read_sdc $::env(PROJECT_DIR)/constraints/kulan_ddrc.sdc
    write_sdc -no_timestamp $directory/kulan_ddrc_$::env(VIEW_MODE)_$corner.sdc
    exit
}

# Timing models of the functional mode
#
# write_timing_model gives the list of arcs and the shape of each output
# table, from constraints without the input driving cell, which it would count
# into every arc from an input. model_arcs.tcl then times every arc again with
# the driving cells and derates of sign-off, and model_libs.py writes the late
# and the early model from the two.
read_spef $directory/kulan_ddrc_$corner.spef
set source [open $::env(PROJECT_DIR)/constraints/kulan_ddrc.sdc]
set constraints [read $source]
close $source
set drivers [regexp -all -inline -line {^set_driving_cell .*$} $constraints]
set derates [regexp -all -inline -line {^set_timing_derate .*$} $constraints]
set target [open $::env(VIEW_WORK)/kulan_ddrc_${corner}_drivers.sdc w]
puts $target [join [concat $drivers $derates] \n]
close $target
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set copy $directory/model_$corner.sdc
set target [open $copy w]
puts $target $constraints
close $target
read_sdc $copy
file delete $copy

# The forwarded clocks go before the model is written. Defined on their own
# output ports, they give ck_out and dqs_out arcs from those ports instead of
# from clk_core, and the top could not trace them back to clk_core.
delete_generated_clock [get_clocks {ck_out dqs_out_*}]

set_clock_latency -source 0 [all_clocks]
set model_skeleton $::env(VIEW_WORK)/kulan_ddrc_${corner}_written.lib
write_timing_model -library_name kulan_ddrc_$corner $model_skeleton

foreach driver $drivers {
    eval $driver
}
set model_arcs $::env(VIEW_WORK)/kulan_ddrc_${corner}_arcs.tsv
source $::env(PROJECT_DIR)/flow/model_arcs.tcl

# Netlist for timing at the top
#
# It keeps every cell with a signal pin, the antenna diodes too, since the
# SPEF names their pins. Without them (the stock netlist of the final stage),
# OpenSTA timed the diodes' nets without their wire delay, and fast-corner
# hold read 43 ps worse than sign-off on run 10. Fill and decap cells, which
# have only supply pins, are left out.
if {$corner eq "typ"} {
    set supply_only {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    set signal 1
                    break
                }
            }
            if {!$signal} {
                lappend supply_only [$master getName]
            }
        }
    }
    write_verilog -remove_cells $supply_only $directory/kulan_ddrc.v
}

# Abstract, with the supply straps as the TopMetal1 pins
#
# write_abstract_lef blocks every layer that holds a shape, TopMetal1 too,
# over the bounding box of the shapes. The TopMetal1 obstruction would cover
# the supply pins, and the straps are the only TopMetal1 shapes, so it is
# dropped. The other obstructions are widened to the whole outline.
if {$corner eq "typ"} {
    set abstract $directory/kulan_ddrc.lef
    write_abstract_lef -bloat_occupied_layers $abstract
    set source [open $abstract]
    set lines [split [read -nonewline $source] \n]
    close $source
    set kept {}
    set section ""
    set skip 0
    foreach line $lines {
        set words [regexp -inline -all {\S+} $line]
        switch -- [lindex $words 0] {
            SIZE {
                set outline [list 0 0 [lindex $words 1] [lindex $words 3]]
            }
            OBS {
                set section obstruction
            }
            END {
                set section ""
                set skip 0
            }
            LAYER {
                if {$section eq "obstruction"} {
                    set skip [expr {[lindex $words 1] eq "TopMetal1"}]
                }
            }
            RECT {
                if {$section eq "obstruction"} {
                    set line "      RECT  [join $outline] ;"
                }
            }
        }
        if {!$skip} {
            lappend kept $line
        }
    }
    set target [open $abstract w]
    puts $target [join $kept \n]
    close $target
}
