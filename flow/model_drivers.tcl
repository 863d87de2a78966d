# Delay of the input driving cells into the pins of a timing model, at a top (sta, run by model_libs.py)
#   DRIVER_CORNER  slow, typ or fast
#   DRIVER_LATE, DRIVER_EARLY, DRIVER_TOP  models and the top that holds them
#   DRIVER_SDC     driving cells and derates of the block's constraints
#   DRIVER_TABLE   table written here

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $::env(DRIVER_CORNER)]
read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
read_liberty -max $::env(DRIVER_LATE)
read_liberty -min $::env(DRIVER_EARLY)
read_verilog $::env(DRIVER_TOP)
link_design kulan_ddrc_top
source $::env(DRIVER_SDC)

set table [open $::env(DRIVER_TABLE) w]
puts $table [join {port data analysis driver} \t]
foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    foreach data {rise fall} {
        foreach analysis {max min} {
            sta::redirect_string_begin
            report_checks -${data}_from $port -unconstrained -path_delay $analysis -digits 6
            set text [sta::redirect_string_end]
            set pattern "\\n\\s*(-?\[0-9.\]+)\\s+(-?\[0-9.\]+)\\s+\[\\^v\]\\s+[string map {[ \\[ ] \\]} $name] \\(in\\)\\n"
            if {[regexp $pattern $text -> delay]} {
                puts $table [join [list $name $data $analysis $delay] \t]
            }
        }
    }
}
close $table
puts "DONE model_drivers"
