# Scan chains by domain, stitched in placement order after global placement

source $::env(FLOW_DIR)/scan_domains.tcl
source $::env(FLOW_DIR)/port_band.tcl
source $::env(FLOW_DIR)/lane_place.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::stitch_stripe [expr {round(40.0 * $dbu)}]

# Flops of each clock port, on the inverted strobe or upright
set flops [dict create]
foreach inst [$block getInsts] {
    if {![is_scan_flop $inst]} {
        continue
    }
    lassign [clock_root [$inst findITerm CLK]] port inverted
    dict lappend flops "$port $inverted" $inst
}
set domains {clk_core clk_reg dqs_in[0] dqs_in[1] dqs_in[2] dqs_in[3] dqs_in[4]}
foreach key [dict keys $flops] {
    if {[lindex $key 0] ni $domains} {
        utl::error FLW 930 "flops on clock port [lindex $key 0] belong to no scan domain"
    }
}

# Rows of 40 um, walked east and west in turn
proc serpentine {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set stripe [expr {$y / $::stitch_stripe}]
        lappend keyed [list $stripe [expr {$stripe % 2 ? -$x : $x}] $inst]
    }
    set sorted [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
    return [lmap entry $sorted {lindex $entry 2}]
}

proc flops_of {flops port inverted} {
    if {[dict exists $flops "$port $inverted"]} {
        return [dict get $flops "$port $inverted"]
    }
    return {}
}

# Chain contents
set core [serpentine [concat [flops_of $flops clk_core 0] [flops_of $flops clk_core 1]]]
set length [expr {int(ceil([llength $core] / 8.0))}]
set chains [dict create]
for {set chain 0} {$chain < 8} {incr chain} {
    dict set chains $chain [lrange $core [expr {$chain * $length}] [expr {($chain + 1) * $length - 1}]]
}
dict set chains 8 [serpentine [concat [flops_of $flops clk_reg 0] [flops_of $flops clk_reg 1]]]
for {set lane 0} {$lane < 5} {incr lane} {
    set port "dqs_in\[$lane\]"
    dict set chains [expr {9 + $lane}] [concat [serpentine [flops_of $flops $port 1]] \
        [serpentine [flops_of $flops $port 0]]]
}

# A chain that would end on a synchronizer's first stage ends on the nearest other flop
dict for {chain members} $chains {
    if {![llength $members]} {
        utl::error FLW 931 "scan chain $chain has no flops"
    }
    for {set index [expr {[llength $members] - 1}]} {$index >= 0} {incr index -1} {
        if {![is_first_stage [lindex $members $index]]} {
            break
        }
    }
    if {$index < 0} {
        utl::error FLW 932 "every flop of scan chain $chain is a synchronizer stage"
    }
    dict set chains $chain [concat [lreplace $members $index $index] [list [lindex $members $index]]]
}

proc port_buffer {name input output near} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_2] $name]
    [$buffer findITerm A] connect $input
    [$buffer findITerm X] connect $output
    $buffer setLocation {*}[$near getLocation]
    $buffer setPlacementStatus PLACED
}

proc drop_idle_tie {output} {
    set net [$output getNet]
    if {$net ne "NULL"} {
        if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]]} {
            return
        }
        $output disconnect
        odb::dbNet_destroy $net
    }
    odb::dbInst_destroy [$output getInst]
}

# Stitch
dict for {chain members} $chains {
    set scan_in [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set previous [odb::dbNet_create $block "scan_in_buffered_$chain"]
    port_buffer "scan_in_buffer_$chain" $scan_in $previous [lindex $members 0]
    foreach inst $members {
        [$inst findITerm SCD] connect $previous
        set q [$inst findITerm Q]
        if {[$q getNet] eq "NULL"} {
            $q connect [odb::dbNet_create $block "[$inst getName]_scan_q"]
        }
        set previous [$q getNet]
    }

    # The RTL ties each scan output low, possibly through a port buffer
    set last [lindex $members end]
    set scan_out [[$block findBTerm "scan_out\[$chain\]"] getNet]
    set driver [net_driver $scan_out]
    if {$driver ne "NULL" && [string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        set input [[$driver getInst] findITerm A]
        set tie [net_driver [$input getNet]]
        $input disconnect
        $input connect $previous
    } else {
        set tie $driver
        if {$tie ne "NULL"} {
            $tie disconnect
        }
        port_buffer "scan_out_buffer_$chain" $previous $scan_out $last
    }
    if {$tie ne "NULL"} {
        if {![string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
            utl::error FLW 933 "scan_out\[$chain\] was driven by [[$tie getInst] getName], not a tie cell"
        }
        drop_idle_tie $tie
    }
    puts "Scan: chain $chain of [llength $members] flops, ends on [$last getName]"
}

lane_seal

# Spares go on the sites that the lane cones left free, before legalization
source $::env(FLOW_DIR)/spare_cells.tcl
