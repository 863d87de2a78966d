# Register port ECO: the logic change on release 2.1's layout, from spare cells

proc eco_plain {name} {
    string map {\\ {}} $name
}

proc eco_fail {message} {
    utl::error FLW 940 "register ECO: $message"
}

# Instance by its plain name (the database keeps backslashes before brackets)
proc eco_inst {block name} {
    set inst [$block findInst $name]
    if {$inst ne "NULL"} {
        return $inst
    }
    foreach inst [$block getInsts] {
        if {[eco_plain [$inst getName]] eq $name} {
            return $inst
        }
    }
    eco_fail "no instance $name"
}

proc eco_net_of {inst pin} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
        eco_fail "[eco_plain [$inst getName]]/$pin is not connected"
    }
    $iterm getNet
}

proc eco_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The net behind any buffers that drive this one
proc eco_source {net} {
    while {1} {
        set driver [eco_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [eco_net_of [$driver getInst] A]
    }
}

# Input pins reached from a net through buffers
proc eco_loads {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            lappend loads {*}[eco_loads [eco_net_of $inst X]]
        } else {
            lappend loads $iterm
        }
    }
    return $loads
}

proc eco_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc eco_distance {a b} {
    lassign [eco_center $a] ax ay
    lassign [eco_center $b] bx by
    expr {abs($ax - $bx) + abs($ay - $by)}
}

# Shapes of a routed wire: layer or via, box, and a via's origin
proc eco_wire_shapes {wire} {
    set shapes {}
    set itr [odb::new_dbWirePathItr]
    set path [odb::new_dbWirePath]
    set item [odb::new_dbWirePathShape]
    $itr begin $wire
    while {[$itr getNextPath $path]} {
        while {[$itr getNextShape $item]} {
            set shape [odb::dbWirePathShape_shape_get $item]
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                set point [odb::dbWirePathShape_point_get $item]
                lappend shapes [list $via [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] [$point getX] [$point getY]]
            } else {
                lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
            }
        }
    }
    odb::delete_dbWirePathItr $itr

    # The path iterator leaves out the patches (RECT codes), so they are
    # decoded here, each an offset box from the last point on the current layer
    set rects [eco_wire_rects $wire]
    set decoder [odb::new_dbWireDecoder]
    $decoder begin $wire
    set layer {}
    while {[set op [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        switch -- $op {
            0 - 1 - 2 - 3 {
                set layer [$decoder getLayer]
            }
            4 {
                lassign [$decoder getPoint] x y
            }
            5 {
                lassign [$decoder getPoint_ext] x y
            }
            6 - 7 {
                set via [expr {$op == 6 ? [$decoder getVia] : [$decoder getTechVia]}]
                set layer [expr {[[$via getBottomLayer] getName] eq [$layer getName] ? [$via getTopLayer] : [$via getBottomLayer]}]
            }
            8 {
                lassign [lindex $rects 0] x1 y1 x2 y2
                set rects [lrange $rects 1 end]
                lappend shapes [list $layer [expr {$x + min($x1, $x2)}] [expr {$y + min($y1, $y2)}] \
                    [expr {$x + max($x1, $x2)}] [expr {$y + max($y1, $y2)}]]
            }
        }
    }
    odb::delete_dbWireDecoder $decoder
    return $shapes
}

# Offsets of a wire's patches, from its own data: the decoder's getRect has
# no Tcl binding. Each RECT code (14) holds the first offset and the three
# operands after it hold the others.
proc eco_wire_rects {wire} {
    set rects {}
    for {set index 0} {$index < [$wire length]} {incr index} {
        if {([$wire getOpcode $index] & 0x1f) == 14} {
            lappend rects [list [$wire getData $index] [$wire getData [expr {$index + 1}]] \
                [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
        }
    }
    return $rects
}

proc eco_loads_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Unused spare of a kind nearest a cell
proc eco_spare {block kind anchor} {
    set best {}
    foreach inst [$block getInsts] {
        if {![regexp "^spare_\\d+_${kind}_\\d+\$" [$inst getName]] || [info exists ::eco_taken($inst)]} {
            continue
        }
        set used 0
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set used 1
            }
        }
        set distance [eco_distance $inst $anchor]
        if {!$used && ($best eq {} || $distance < [lindex $best 0])} {
            set best [list $distance $inst]
        }
    }
    if {$best eq {}} {
        eco_fail "no unused spare $kind"
    }
    set ::eco_taken([lindex $best 1]) 1
    lindex $best 1
}

# Net of a buffer tree with room for one more load, nearest a cell
proc eco_tap {root anchor} {
    set best {}
    set frontier [list $root]
    while {$frontier ne {}} {
        set net [lindex $frontier 0]
        set frontier [lrange $frontier 1 end]
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                lappend frontier [eco_net_of $inst X]
            }
        }
        set driver [eco_driver $net]
        if {$driver eq "NULL" || [eco_loads_count $net] >= 8} {
            continue
        }
        set distance [eco_distance [$driver getInst] $anchor]
        if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $net]
        }
    }
    if {$best eq {}} {
        eco_fail "no net of the tree of [$root getName] has room for a load"
    }
    lindex $best 1
}

proc eco_connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Makes the change on a block read from the routed database or from its DEF,
# and returns the names of the nets whose pins changed, new nets included.
# The patched RTL gives held_next = ~clear & (valid | held) and the ECC
# address clock gate enable = valid & ~held & ~clear, so one o21ai serves both:
# inverted it is held_next, and NORed with held it is the enable.
proc register_eco_edit {block} {
    set dbu [$block getDbUnitsPerMicron]

    # The logic that the change joins
    set gate [eco_inst $block u_register/u_gate_ecc_address.u_cell]
    set sticky [eco_inst $block {u_register/parity_sticky$_DFF_PN0_}]
    set read3 [eco_inst $block {u_register/read_data[3]$_SDFF_PN0_}]
    foreach {inst master} [list $gate sg13g2_slgcp_1 $sticky sg13g2_sdfrbpq_1 $read3 sg13g2_sdfrbpq_1] {
        if {[[$inst getMaster] getName] ne $master} {
            eco_fail "[eco_plain [$inst getName]] is [[$inst getMaster] getName], not $master"
        }
    }
    set valid [eco_net_of $gate GATE]
    set sticky_q [eco_net_of $sticky Q]
    set clock [eco_net_of $sticky CLK]
    set reset [eco_net_of $sticky RESET_B]
    set scan_enable [eco_net_of $sticky SCE]
    set old_read [eco_net_of $read3 D]

    # ~clear_errors: the parity sticky bit's next state is an a21o of its own
    # Q (A2), ~clear_errors (A1) and the parity error (B1)
    set next [eco_driver [eco_net_of $sticky D]]
    if {$next eq "NULL" || ![string match sg13g2_a21o_* [[[$next getInst] getMaster] getName]]} {
        eco_fail "the parity sticky flop's D is not driven by an a21o"
    }
    set next [$next getInst]
    if {[eco_source [eco_net_of $next A2]] ne $sticky_q} {
        eco_fail "A2 of [eco_plain [$next getName]] is not the parity sticky flop's Q"
    }
    set not_clear_root [eco_source [eco_net_of $next A1]]

    # The STATUS decode: the other input of the nand2 that puts parity_sticky
    # on STATUS[2]
    set status {}
    foreach iterm [eco_loads $sticky_q] {
        set inst [$iterm getInst]
        if {[string match sg13g2_nand2_* [[$inst getMaster] getName]]} {
            set other [expr {[[$iterm getMTerm] getName] eq "A" ? "B" : "A"}]
            lappend status [eco_net_of $inst $other]
        }
    }
    if {[llength $status] != 1} {
        eco_fail "[llength $status] nand2 gates read parity_sticky, not one"
    }
    set status [lindex $status 0]

    # Chain: the new flop goes right behind the parity sticky flop, ahead of
    # any hold delay cells on the way to the next flop's SCD, so that the
    # delay still sits in front of the flop on the later leaf. The pin where
    # that way leaves the Q net moves to the new flop's Q.
    set successor {}
    foreach start [$sticky_q getITerms] {
        if {![$start isInputSignal]} {
            continue
        }
        set iterm $start
        while {[[$iterm getMTerm] getName] ne "SCD"} {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![string match sg13g2_buf_* $master] && ![string match sg13g2_dlygate* $master]} {
                break
            }
            set next [[eco_net_of $inst X] getITerms]
            set loads [lsearch -all -inline -not [lmap item $next {expr {[$item isInputSignal] ? $item : {}}}] {}]
            if {[llength $loads] != 1} {
                break
            }
            set iterm [lindex $loads 0]
        }
        if {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend successor $start
        }
    }
    if {[llength $successor] != 1} {
        eco_fail "[llength $successor] scan paths leave the parity sticky flop's Q, not one"
    }
    set successor [lindex $successor 0]
    set chain $sticky_q

    # Clock: the parity sticky flop's leaf, an ungated clk_core net, must take
    # one more sink within the fanout limit of eight
    set sinks 0
    foreach iterm [$clock getITerms] {
        if {[$iterm isInputSignal]} {
            incr sinks
        }
    }
    if {$sinks >= 8} {
        eco_fail "clock net [$clock getName] has $sinks sinks already"
    }
    set leaf_driver [eco_driver $clock]
    if {$leaf_driver eq "NULL"} {
        eco_fail "clock net [$clock getName] has no driver"
    }

    # Spares: each from the cluster nearest the cell that it joins. The
    # flag's flop and its next-state gates sit by the parity sticky flop,
    # whose clock, reset and chain it shares, the enable's NOR2 by the clock
    # gate, and the read mux by read_data[3].
    set spare(flop) [eco_spare $block flop $sticky]
    set spare(o21ai) [eco_spare $block o21ai $spare(flop)]
    set spare(inv) [eco_spare $block inv $spare(flop)]
    set spare(nor2) [eco_spare $block nor2 $gate]
    set spare(mux2) [eco_spare $block mux2 $read3]
    foreach {kind anchor} [list flop $sticky o21ai $sticky inv $sticky nor2 $gate mux2 $read3] {
        utl::info FLW 941 [format "register ECO: %s, %.1f um from %s" [$spare($kind) getName] \
            [expr {[eco_distance $spare($kind) $anchor] / double($dbu)}] [eco_plain [$anchor getName]]]
    }

    # Reset, scan enable and ~clear_errors: the net of each one's buffer tree
    # nearest its new load with room for it
    set reset [eco_tap [eco_source $reset] $spare(flop)]
    set scan_enable [eco_tap [eco_source $scan_enable] $spare(flop)]
    set not_clear [eco_tap $not_clear_root $spare(o21ai)]

    # Changed nets: every net that loses or gains a pin
    set changed [dict create]
    foreach net [list $valid $not_clear $clock $reset $scan_enable $status $old_read $chain] {
        dict set changed [$net getName] 1
    }
    foreach kind [array names spare] {
        foreach iterm [$spare($kind) getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL"} {
                dict set changed [$net getName] 1
            }
        }
    }

    # Edits need dont_touch off on the cells and nets that they touch;
    # their flags are put back afterwards
    set flags {}
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        lappend flags $net [$net isDoNotTouch]
        $net setDoNotTouch 0
    }
    set cells [list $gate $read3 [$successor getInst]]
    foreach kind [array names spare] {
        lappend cells $spare($kind)
    }
    foreach inst $cells {
        lappend flags $inst [$inst isDoNotTouch]
        $inst setDoNotTouch 0
    }

    # Spare inputs come off their ties
    foreach kind [array names spare] {
        foreach iterm [$spare($kind) getITerms] {
            if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
        }
    }

    set nets {}
    foreach name {eco_ecc_address_held eco_held_or eco_held_next eco_ecc_address_load eco_read_value_3} {
        if {[$block findNet $name] ne "NULL"} {
            eco_fail "net $name exists already"
        }
        set new($name) [odb::dbNet_create $block $name]
        dict set changed $name 1
    }
    set held $new(eco_ecc_address_held)

    # Held flag: held_next = ~(~clear & (valid | held)) inverted
    eco_connect $spare(o21ai) A1 $valid
    eco_connect $spare(o21ai) A2 $held
    eco_connect $spare(o21ai) B1 $not_clear
    eco_connect $spare(o21ai) Y $new(eco_held_or)
    eco_connect $spare(inv) A $new(eco_held_or)
    eco_connect $spare(inv) Y $new(eco_held_next)
    eco_connect $spare(flop) D $new(eco_held_next)
    eco_connect $spare(flop) CLK $clock
    eco_connect $spare(flop) RESET_B $reset
    eco_connect $spare(flop) SCE $scan_enable
    eco_connect $spare(flop) SCD $chain
    eco_connect $spare(flop) Q $held
    eco_connect [$successor getInst] [[$successor getMTerm] getName] $held

    # ECC_ADDRESS loads only while nothing is held and no clear is written
    eco_connect $spare(nor2) A $new(eco_held_or)
    eco_connect $spare(nor2) B $held
    eco_connect $spare(nor2) Y $new(eco_ecc_address_load)
    eco_connect $gate GATE $new(eco_ecc_address_load)

    # STATUS[3] reads the held flag; every other address reads bit 3 as before
    eco_connect $spare(mux2) A0 $old_read
    eco_connect $spare(mux2) A1 $held
    eco_connect $spare(mux2) S $status
    eco_connect $spare(mux2) X $new(eco_read_value_3)
    eco_connect $read3 D $new(eco_read_value_3)

    foreach {object flag} $flags {
        $object setDoNotTouch $flag
    }

    foreach name [dict keys $changed] {
        set loads 0
        foreach iterm [[$block findNet $name] getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 8} {
            eco_fail "$name has $loads loads, over the fanout limit of eight"
        }
    }

    # A tie net left with its tie cell alone is taken away with its wire,
    # and the tie cell stays with its output open
    foreach name [dict keys $changed] {
        set net [$block findNet $name]
        if {[llength [$net getITerms]] < 2 && [llength [$net getBTerms]] == 0} {
            utl::info FLW 942 "register ECO: $name has no load left and is removed"
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            odb::dbNet_destroy $net
            dict unset changed $name
        }
    }
    return [lsort [dict keys $changed]]
}
