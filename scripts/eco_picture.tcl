# Picture of the ECO's nets over the register port (openroad -gui, headless)
#   PICTURE_DB   database
#   PICTURE_NETS file with the changed nets, one a line
#   PICTURE_PNG  output file

read_db $::env(PICTURE_DB)

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set names [split [string trim [read [open $::env(PICTURE_NETS)]]] "\n"]

# Area: the pins of the new nets and the spares' ties, with a margin
set x1 {}
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [string match clknet* $name] || [$net getWire] eq "NULL"} {
        continue
    }
    if {![string match eco_* $name] && ![string match spare_* $name]} {
        continue
    }
    set box [$net getTermBBox]
    if {$x1 eq {}} {
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    } else {
        set x1 [expr {min($x1, [$box xMin])}]
        set y1 [expr {min($y1, [$box yMin])}]
        set x2 [expr {max($x2, [$box xMax])}]
        set y2 [expr {max($y2, [$box yMax])}]
    }
}
set margin [expr {20 * $dbu}]
set area [list [expr {($x1 - $margin) / $dbu}] [expr {($y1 - $margin) / $dbu}] \
    [expr {($x2 + $margin) / $dbu}] [expr {($y2 + $margin) / $dbu}]]

# Supply straps and every other net's wires would hide the change, so they
# are taken out in memory
set shown [dict create]
foreach name $names {
    dict set shown $name 1
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        foreach wire [$net getSWires] {
            odb::dbSWire_destroy $wire
        }
    } elseif {![dict exists $shown [$net getName]] && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}

foreach name $names {
    if {[$block findNet $name] ne "NULL"} {
        select -type Net -name $name -highlight 0
    }
}
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match *tie* [$inst getName]]} {
                select -type Inst -name [$inst getName] -highlight 1
            }
        }
    }
}
puts "PICTURE area $area"
save_image -area $area -width 1000 $::env(PICTURE_PNG)
