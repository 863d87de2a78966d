# Hand-off views of the final database
#
# make runs this script once for each corner and once for each mode. With
# several corners loaded, a timing model takes the slow corner's clock-to-output
# at the fast corner too, which hides hold misses at the top.
#   VIEW_DB      final database
#   VIEW_SPEF    its extracted parasitics
#   VIEW_CORNER  slow, typ or fast
#   VIEW_MODE    func or shift: write that mode's constraints only
#   VIEW_DIR     output folder

set corner $::env(VIEW_CORNER)
set directory $::env(VIEW_DIR)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_liberty ${sram}_$sram_suffix.lib
read_db $::env(VIEW_DB)
set ::clock_tree_built 1

# Flat constraints of one mode
if {[info exists ::env(VIEW_MODE)]} {
    set ::env(SIGNOFF_MODE) $::env(VIEW_MODE)
    read_sdc $::env(PROJECT_DIR)/constraints/kulan_ddrc.sdc
    write_sdc -no_timestamp $directory/kulan_ddrc_$::env(VIEW_MODE).sdc
    exit
}

# Timing model of the functional mode
#
# The input driving cell is left out, since a timing model would count it into
# every arc from an input.
read_spef $::env(VIEW_SPEF)
set source [open $::env(PROJECT_DIR)/constraints/kulan_ddrc.sdc]
set constraints [read $source]
close $source
regsub -all -line {^set_driving_cell .*$} $constraints {} constraints
set copy $directory/model_$corner.sdc
set target [open $copy w]
puts $target $constraints
close $target
read_sdc $copy
file delete $copy

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name kulan_ddrc_$corner $directory/kulan_ddrc_$corner.lib

if {$corner eq "typ"} {
    write_abstract_lef -bloat_occupied_layers $directory/kulan_ddrc.lef
}
