# Timing read-back of the hand-off views at one corner (sta, run by scripts/views_check.py)
#   CHECK_PART netlist: routed netlist, SPEF and flat constraints of CHECK_MODE
#   CHECK_PART model:   the corner's late and early Liberty inside CHECK_TOP under CHECK_SDC
#   CHECK_PORTS         file of port|check|endpoint items, one a line

set part $::env(CHECK_PART)
set corner $::env(CHECK_CORNER)
set views $::env(CHECK_VIEWS)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m40C} $corner]
set sram_suffix [dict get {slow slow_1p08V_125C typ typ_1p20V_25C fast fast_1p32V_m55C} $corner]

read_liberty $platform/lib/sg13g2_stdcell_$suffix.lib
if {$part eq "netlist"} {
    read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_$sram_suffix.lib
    read_verilog $views/kulan_ddrc.v
    link_design kulan_ddrc
    read_spef $views/kulan_ddrc_$corner.spef
    read_sdc $views/kulan_ddrc_$::env(CHECK_MODE)_$corner.sdc
} else {
    read_liberty -max $views/kulan_ddrc_${corner}_late.lib
    read_liberty -min $views/kulan_ddrc_${corner}_early.lib
    read_verilog $::env(CHECK_TOP)
    link_design kulan_ddrc_top
    read_sdc $::env(CHECK_SDC)
}

# Setup of the constraints
#
# The forwarded clocks leave their ports without a data check, and an
# asynchronous input may go without an input delay where a set_max_delay
# bounds it. The timing model has no arc at such an input, so its pin on the
# block is an unconstrained endpoint at the top. Everything else that
# check_setup finds is a miss.
set forwarded {}
foreach clock [all_clocks] {
    if {[get_property $clock is_generated]} {
        foreach source [get_property $clock sources] {
            lappend forwarded [get_full_name $source]
        }
    }
}
with_output_to_variable report { check_setup -verbose }
set found {}
set heading ""
foreach line [split $report \n] {
    if {[regexp {^Warning: There (?:are|is) \d+ (.*)\.$} $line -> heading]} {
        continue
    }
    if {[regexp {^\s+(\S+)$} $line -> name]} {
        lappend found [list $heading $name]
    } elseif {[string trim $line] ne ""} {
        puts "SETUP $part $corner other $line"
    }
}
set asynchronous {}
foreach entry $found {
    lassign $entry heading name
    if {[string match "*missing set_input_delay*" $heading]
        && [llength [find_timing_paths -from [get_ports $name] -path_delay max]] > 0} {
        lappend asynchronous $name
    }
}
foreach entry $found {
    lassign $entry heading name
    set accepted [expr {$name in $asynchronous || $name in $forwarded}]
    if {[string match "*unconstrained endpoint*" $heading] && [string match u_block/* $name]} {
        set accepted [expr {[string range $name 8 end] in $asynchronous}]
    }

    # A spare flop's clock pin sits on its cluster's tie-low cell until an ECO takes it
    if {[string match "*unclocked*" $heading] && [regexp {^spare_\d+_flop_\d+/CLK$} $name]} {
        set drivers [get_pins -quiet -of_objects [get_nets -of_objects [get_pins $name]] -filter "direction == output"]
        set accepted [expr {[llength $drivers] == 1
            && [get_property [get_cells -of_objects $drivers] ref_name] eq "sg13g2_tielo"}]
    }
    puts "SETUP $part $corner [expr {$accepted ? {accepted} : {miss}}] $name ($heading)"
}

# Clock arrival at each register that the budgets count from, late and early
if {$part eq "netlist"} {
    set source [open $views/kulan_ddrc_$::env(CHECK_MODE)_$corner.sdc]
    set constraints [read $source]
    close $source
    set references {}
    foreach {match name} [regexp -all -inline -- {-reference_pin \[get_pins \{([^\}]+)\}\]} $constraints] {
        if {$name ni $references} {
            lappend references $name
        }
    }
    foreach name $references {
        set pin [get_pins $name]
        puts [format "REFERENCE %s %.5f %.5f" $name [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
    }
}

# Worst slack of the whole view
foreach {delay check} {max setup min hold} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack]
    if {[llength $paths] > 0} {
        puts [format "WORST %s %s %s %.4f" $part $corner $check [get_property [lindex $paths 0] slack]]
    }
}

# Slack at each port that the check asks for, the delay of that path
# between the port and the block's register, and the slack on the path to the
# endpoint that sign-off lists for it
proc path_figures {paths} {
    set path [lindex $paths 0]
    set points [get_property $path points]
    set inside [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
    return [format "%.4f %.4f" [get_property $path slack] $inside]
}

set source [open $::env(CHECK_PORTS)]
set items [split [string trim [read $source]] \n]
close $source
foreach item $items {
    lassign [split $item |] name check endpoint
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set port [get_ports -quiet $name]
    if {[llength $port] == 0} {
        puts "PORT $part $corner $name $check missing"
        continue
    }
    # An input's paths count where a clock captures them. Under case analysis
    # a reset's set_max_delay also ends at gates inside the block, which no
    # model arc describes.
    if {[get_property $port direction] eq "input"} {
        set paths [find_timing_paths -from $port -to [all_clocks] -path_delay $delay]
    } else {
        set paths [find_timing_paths -to $port -path_delay $delay]
    }
    if {[llength $paths] == 0} {
        puts "PORT $part $corner $name $check none"
        continue
    }
    puts "PORT $part $corner $name $check [path_figures $paths]"
    if {$endpoint ne "" && $part eq "netlist"} {
        set slash [string last / $endpoint]
        set instance [string map {/ \\/ [ \\[ ] \\]} [string range $endpoint 0 [expr {$slash - 1}]]]
        set pin [string map {[ \\[ ] \\]} [string range $endpoint [expr {$slash + 1}] end]]
        set paths [find_timing_paths -from $port -to [get_pins -quiet $instance/$pin] -path_delay $delay]
        if {[llength $paths] == 0} {
            puts "LISTED $part $corner $name $check none"
        } else {
            puts "LISTED $part $corner $name $check [path_figures $paths]"
        }
    }
}
puts "DONE $part $corner"
