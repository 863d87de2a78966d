# Register port ECO: the change on release 2.1's database, with the scratch copy's new wires

source $::env(FLOW_DIR)/register_eco_edit.tcl

read_db $::env(ECO_START)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

set changed [register_eco_edit $block]
set file [open $::env(ECO_NETS)]
set routed [split [string trim [read $file]] "\n"]
close $file
if {$changed ne $routed} {
    utl::error FLW 950 "register ECO: the changed nets differ from the scratch copy's: $changed against $routed"
}

set scratch_db [odb::dbDatabase_create]
odb::read_db $scratch_db $::env(ECO_SCRATCH)
set scratch [[$scratch_db getChip] getBlock]

proc eco_layer {layer} {
    set found [$::tech findLayer [$layer getName]]
    if {$found eq "NULL"} {
        eco_fail "no layer [$layer getName]"
    }
    return $found
}

proc eco_rule {rule} {
    set ndr [$rule getNonDefaultRule]
    set found [$::block findNonDefaultRule [$ndr getName]]
    if {$found eq "NULL"} {
        set found [$::tech findNonDefaultRule [$ndr getName]]
    }
    if {$found eq "NULL"} {
        eco_fail "no non-default rule [$ndr getName]"
    }
    set layer_rule [$found getLayerRule [eco_layer [$rule getLayer]]]
    if {$layer_rule eq "NULL"} {
        eco_fail "rule [$ndr getName] has no [[$rule getLayer] getName] entry"
    }
    return $layer_rule
}

# Wire of one net, decoded from the scratch copy and encoded in the database;
# junctions refer to earlier points, so their numbers are mapped
proc eco_copy_wire {source target} {
    set decoder [odb::new_dbWireDecoder]
    set encoder [odb::new_dbWireEncoder]
    $decoder begin $source
    $encoder begin $target
    set ids [dict create]

    set rects [eco_wire_rects $source]

    while {1} {
        set op [$decoder next]
        switch -- $op {
            0 - 1 - 2 - 3 {
                set type [$decoder getWireType]
                set rule {}
                if {[$decoder peek] == $::odb::dbWireDecoder_RULE} {
                    $decoder next
                    set rule [eco_rule [$decoder getRule]]
                }
                if {$op == $::odb::dbWireDecoder_PATH} {
                    $encoder newPath [eco_layer [$decoder getLayer]] $type {*}$rule
                } else {
                    set junction [dict get $ids [$decoder getJunctionValue]]
                    if {$op == $::odb::dbWireDecoder_JUNCTION} {
                        $encoder newPath $junction $type {*}$rule
                    } elseif {$op == $::odb::dbWireDecoder_SHORT} {
                        $encoder newPathShort $junction [eco_layer [$decoder getLayer]] $type {*}$rule
                    } else {
                        $encoder newPathVirtualWire $junction [eco_layer [$decoder getLayer]] $type {*}$rule
                    }
                }
            }
            4 {
                lassign [$decoder getPoint] x y
                dict set ids [$decoder getJunctionId] [$encoder addPoint $x $y]
            }
            5 {
                lassign [$decoder getPoint_ext] x y ext
                dict set ids [$decoder getJunctionId] [$encoder addPoint $x $y $ext]
            }
            6 {
                set via [$decoder getVia]
                set found [$::block findVia [$via getName]]
                if {$found eq "NULL"} {
                    eco_fail "no via [$via getName] in the database"
                }
                dict set ids [$decoder getJunctionId] [$encoder addVia $found]
            }
            7 {
                set via [$decoder getTechVia]
                set found [$::tech findVia [$via getName]]
                if {$found eq "NULL"} {
                    eco_fail "no technology via [$via getName]"
                }
                dict set ids [$decoder getJunctionId] [$encoder addTechVia $found]
            }
            8 {
                if {$rects eq {}} {
                    eco_fail "more patches than RECT opcodes in [[$source getNet] getName]"
                }
                lassign [lindex $rects 0] x1 y1 x2 y2
                set rects [lrange $rects 1 end]
                $encoder addRect $x1 $y1 $x2 $y2
            }
            9 {
                set iterm [$decoder getITerm]
                set inst [$::block findInst [[$iterm getInst] getName]]
                $encoder addITerm [$inst findITerm [[$iterm getMTerm] getName]]
            }
            10 {
                $encoder addBTerm [$::block findBTerm [[$decoder getBTerm] getName]]
            }
            12 {
                break
            }
            default {
                eco_fail "wire code $op of [[$source getNet] getName] not copied"
            }
        }
    }
    $encoder end
}

# Shapes of a wire by layer or via name, for the comparison
proc eco_shapes {wire} {
    set shapes {}
    foreach shape [eco_wire_shapes $wire] {
        lappend shapes [lreplace $shape 0 0 [[lindex $shape 0] getName]]
    }
    lsort $shapes
}

set total 0
foreach name $changed {
    set net [$block findNet $name]
    set from [$scratch findNet $name]
    if {$from eq "NULL"} {
        eco_fail "no net $name in the scratch copy"
    }
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    set source [$from getWire]
    if {$source eq "NULL"} {
        eco_fail "net $name has no wire in the scratch copy"
    }
    set wire [odb::dbWire_create $net]
    eco_copy_wire $source $wire
    set before [eco_shapes $source]
    set after [eco_shapes $wire]
    if {$before ne $after} {
        eco_fail "net $name: [llength $after] shapes copied differ from the [llength $before] routed"
    }
    incr total [llength $after]
    utl::info FLW 951 [format "register ECO: %s, %d shapes copied" $name [llength $after]]
}
utl::info FLW 952 "register ECO: [llength $changed] nets with $total shapes copied"

write_db $::env(ECO_OUTPUT)
file copy -force $::env(ECO_SDC) [file rootname $::env(ECO_OUTPUT)].sdc
