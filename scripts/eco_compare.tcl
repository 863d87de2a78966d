# Wiring of the ECO layout against its start: supply grid, held nets, masks

set start_db [odb::dbDatabase_create]
odb::read_db $start_db $::env(COMPARE_START)
read_db $::env(COMPARE_ECO)
set start [[$start_db getChip] getBlock]
set block [ord::get_db_block]
set changed [split [string trim [read [open $::env(COMPARE_NETS)]]] "\n"]
if {[info exists ::env(COMPARE_FAULT)]} {
    puts "FAULT $::env(COMPARE_FAULT)"
    source $::env(COMPARE_FAULT)
}

source [file dirname [info script]]/../flow/register_eco_edit.tcl

# Shapes of a net's wire: via or layer name, bottom and top layers, box
proc wire_shapes {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set shapes {}
    foreach shape [eco_wire_shapes $wire] {
        lassign $shape object x1 y1 x2 y2
        if {[string match *dbTechLayer $object]} {
            set bottom [$object getName]
            set top $bottom
        } else {
            set bottom [[$object getBottomLayer] getName]
            set top [[$object getTopLayer] getName]
        }
        lappend shapes [list [$object getName] $bottom $top $x1 $y1 $x2 $y2]
    }
    lsort $shapes
}

proc special_shapes {net} {
    set shapes {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set name [$via getName]
            } else {
                set name [[$box getTechLayer] getName]
            }
            lappend shapes [list $name [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    lsort $shapes
}

# Layers that a set of wire shapes touches, cut layers named by their via
proc shape_layers {shapes} {
    set layers {}
    foreach shape $shapes {
        lassign $shape name bottom top
        if {$bottom eq $top} {
            lappend layers $bottom
        } else {
            set cut [[[$::block getTech] findLayer $bottom] getUpperLayer]
            lappend layers $bottom [$cut getName] $top
        }
    }
    lsort -unique $layers
}

set misses 0
proc miss {message} {
    puts "MISS $message"
    incr ::misses
}

# Supply grid: every special shape as it was
set grid_shapes 0
foreach net [$start getNets] {
    if {![$net isSpecial]} {
        continue
    }
    set other [$block findNet [$net getName]]
    if {$other eq "NULL"} {
        miss "supply net [$net getName] is gone"
        continue
    }
    set before [special_shapes $net]
    set after [special_shapes $other]
    incr grid_shapes [llength $before]
    if {$before ne $after} {
        miss "supply net [$net getName]: [llength $after] special shapes, [llength $before] at the start"
    }
}
puts "GRID $grid_shapes special shapes compared"

# Every other net keeps its wire shape for shape
set held 0
set keep [dict create]
foreach name $changed {
    dict set keep $name 1
}
foreach net [$start getNets] {
    if {[$net isSpecial] || [dict exists $keep [$net getName]]} {
        continue
    }
    set other [$block findNet [$net getName]]
    if {$other eq "NULL"} {
        if {[$net getWire] ne "NULL"} {
            puts "REMOVED [$net getName] with its wire"
        }
        continue
    }
    if {[wire_shapes $net] ne [wire_shapes $other]} {
        miss "net [$net getName] is not among the changed nets, and its wire differs"
    }
    incr held
}
puts "HELD $held nets with their wires unchanged"

# Changed nets and the mask layers where their shapes differ
set masks {}
foreach name $changed {
    set net [$block findNet $name]
    set old [$start findNet $name]
    set before [expr {$old eq "NULL" ? {} : [wire_shapes $old]}]
    set after [wire_shapes $net]
    set removed [lmap shape $before {expr {$shape in $after ? [continue] : $shape}}]
    set added [lmap shape $after {expr {$shape in $before ? [continue] : $shape}}]
    set layers [shape_layers [concat $removed $added]]
    lappend masks {*}$layers
    puts [format "CHANGED %-40s %4d shapes before %4d after, %4d removed %4d added  %s" $name [llength $before] \
        [llength $after] [llength $removed] [llength $added] [join $layers " "]]
}
puts "MASKS [join [lsort -unique $masks] { }]"

if {$misses} {
    puts "ECO COMPARE FAIL ($misses misses)"
    exit 1
}
puts "ECO COMPARE PASS"
