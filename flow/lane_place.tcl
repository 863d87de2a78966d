# Lane launch flops beside their pins
#
# The write window is 0.8 ns wide for a whole lane, so every flop that launches a
# lane output, and any gate between it and the pin, is moved to its pin before
# the chains are stitched. The global placer left them next to the line band,
# up to a millimetre away.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set core_bottom [[$block getCoreArea] yMin]

proc lane_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return NULL
}

proc is_launch_flop {inst} {
    string match sg13g2_*dfrbp* [[$inst getMaster] getName]
}

# The flop and gates from a lane output port back to its launch flop
proc launch_cone {net} {
    set cone {}
    for {set depth 0} {$depth < 4} {incr depth} {
        set inst [lane_driver $net]
        if {$inst eq "NULL"} {
            return {}
        }
        lappend cone $inst
        if {[is_launch_flop $inst]} {
            return $cone
        }
        set next NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                set source [lane_driver [$iterm getNet]]
                if {$source ne "NULL" && [is_launch_flop $source]} {
                    set next [$iterm getNet]
                    break
                }
                if {$next eq "NULL" && $source ne "NULL"} {
                    set next [$iterm getNet]
                }
            }
        }
        if {$next eq "NULL"} {
            return {}
        }
        set net $next
    }
    return {}
}

# Loads of a cone net outside the cone go behind a buffer beside the driver.
# A launch flop's enable feedback gate sits with the data source, and its wire
# alone put a slope of 1.4 ns on the flop's output at the slow corner.
set ::isolated 0
proc isolate {net cone x y} {
    set far {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [lsearch -exact $cone [$iterm getInst]] < 0} {
            lappend far $iterm
        }
    }
    if {$far eq {}} {
        return
    }
    set block [ord::get_db_block]
    set name "lane_isolation_$::isolated"
    set branch [odb::dbNet_create $block "${name}_net"]
    foreach iterm $far {
        $iterm disconnect
        $iterm connect $branch
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] $name]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $branch
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr ::isolated
}

set moved 0
foreach bterm [$block getBTerms] {
    if {![regexp {^(dq_out|dm_out|dq_oe|dqs_oe|dqs_out)\[} [$bterm getName]]} {
        continue
    }
    set cone [launch_cone [$bterm getNet]]
    if {$cone eq {}} {
        utl::error FLW 940 "no launch flop found behind [$bterm getName]"
    }
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]

    # Gates in the first rows, the flop above them
    set row 1
    foreach inst $cone {
        set width [[$inst getMaster] getWidth]
        $inst setLocation [expr {$x - $width / 2}] [expr {$core_bottom + $row * $row_height}]
        incr row
        incr moved
    }
    foreach inst $cone {
        set output NULL
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                set output [$iterm getNet]
            }
        }
        if {$output ne "NULL"} {
            isolate $output $cone $x [expr {$core_bottom + $row * $row_height}]
        }
    }
}
utl::info FLW 941 "lane outputs: $moved launch cells moved beside their pins"
utl::info FLW 942 "lane outputs: $::isolated other loads put behind a buffer"
global_connect
