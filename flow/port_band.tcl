# Requestor port paths in the north band
#
# Run 8's worst setup path ran from a core's request pins to its port register
# through a gate that the global placer had put south of the Q0/Q1 row, next
# to the queue. Every cell between a requestor pin and its first or last
# register, the registers included, is moved back into the band above that
# row, at its own x, ahead of legalization. Holding all port cells there, by
# a region or by moving them, crowded the band's routing (run 9), and the
# global placer diverged with a region on this floorplan (GPL-0307).

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set macro_halo 10.0

set row_top 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set row_top [expr {max($row_top, [[$inst getBBox] yMax])}]
    }
}
set band_bottom [expr {$row_top + round($macro_halo * $dbu)}]
set band_height [expr {[$core yMax] - $band_bottom}]

proc is_register {inst} {
    expr {[$inst findITerm CLK] ne "NULL" || [[$inst getMaster] isBlock]}
}

# Cells from the requestor pins to the first registers, or back from them to
# the last ones
proc port_cone {nets direction} {
    set cone [dict create]
    set seen [dict create]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
                continue
            }
            dict set seen [$net getName] 1
            foreach iterm [$net getITerms] {
                set load [$iterm isInputSignal]
                if {!($direction eq "forward" ? $load : [$iterm isOutputSignal])} {
                    continue
                }
                set inst [$iterm getInst]
                if {[dict exists $cone [$inst getName]]} {
                    continue
                }
                dict set cone [$inst getName] $inst
                if {[is_register $inst]} {
                    continue
                }
                foreach pin [$inst getITerms] {
                    set onward [expr {$direction eq "forward" ? [$pin isOutputSignal] : [$pin isInputSignal]}]
                    if {$onward && [$pin getNet] ne "NULL"} {
                        lappend next [$pin getNet]
                    }
                }
            }
        }
        set nets $next
    }
    return $cone
}

set inputs {}
set outputs {}
foreach bterm [$block getBTerms] {
    if {![regexp {^core\d_} [$bterm getName]]} {
        continue
    }
    if {[$bterm getIoType] eq "INPUT"} {
        lappend inputs [$bterm getNet]
    } else {
        lappend outputs [$bterm getNet]
    }
}
set cells [dict merge [port_cone $inputs forward] [port_cone $outputs backward]]
if {![dict size $cells]} {
    utl::error FLW 915 "no cell found on the requestor port paths"
}

set outside {}
dict for {name inst} $cells {
    if {[[$inst getMaster] isBlock]} {
        continue
    }
    lassign [$inst getLocation] x y
    if {$y < $band_bottom} {
        lappend outside [list [expr {$band_bottom - $y}] $inst]
    }
}
set deepest [tcl::mathfunc::max 1 {*}[lmap entry $outside {lindex $entry 0}]]
set spread [expr {0.25 * $band_height}]
foreach entry $outside {
    lassign $entry depth inst
    lassign [$inst getLocation] x y
    $inst setLocation $x [expr {$band_bottom + round((1.0 - double($depth) / $deepest) * $spread)}]
}
utl::info FLW 916 [format "north band: %d cells on requestor port paths, %d moved above y = %.2f um" \
    [dict size $cells] [llength $outside] [expr {double($band_bottom) / $dbu}]]
