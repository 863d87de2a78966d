# Signal nets that cross each macro row of a routed database, and where they cross (openroad)
#   CROSSING_DB   routed database (6_final.odb)
#   CROSSING_RST  figures to write

set database $::env(CROSSING_DB)
set output $::env(CROSSING_RST)
if {![file exists $database]} {
    puts "ROW CROSSINGS FAIL: no database $database"
    exit 1
}
read_db $database
source scripts/units.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set rows [macro_rows $block]
if {![llength $rows]} {
    puts "ROW CROSSINGS FAIL: no macro rows in $database"
    exit 1
}

# Where a wire at x passes a row: in a channel between two of its macros, in
# the east column, along the west edge (outside the core) or over a macro
proc region {spans x} {
    if {$x < [lindex $spans 0]} {
        return west
    }
    if {$x > [lindex $spans end]} {
        return east
    }
    foreach {left right} $spans {
        if {$x >= $left && $x <= $right} {
            return macro
        }
    }
    return channel
}

set counts [dict create]
foreach row $rows {
    foreach key {pins routing either west channel macro east} {
        dict set counts [lindex $row 0] $key 0
    }
}
set vertical_layers [dict create]
set routed 0
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set iterator [odb::dbWirePathItr]
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} {
        continue
    }

    # Pins
    set pin_ys {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] found x y
        if {!$found} {
            lassign [[$iterm getInst] getLocation] x y
        }
        lappend pin_ys [expr {$y / $dbu}]
    }
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            set box [$pin getBBox]
            lappend pin_ys [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        }
    }

    # Wire segments {layer x0 y0 x1 y1} in um
    set segments {}
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        incr routed
        $iterator begin $wire
        while {[$iterator getNextPath $path]} {
            while {[$iterator getNextShape $path_shape]} {
                set shape [$path_shape cget -shape]
                if {[$shape isVia]} {
                    continue
                }
                set box [$shape getBox]
                lappend segments [list [$shape getTechLayer] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
                    [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
            }
        }
    }
    if {[llength $segments]} {
        set wire_low [tcl::mathfunc::min {*}[lmap segment $segments {lindex $segment 2}]]
        set wire_high [tcl::mathfunc::max {*}[lmap segment $segments {lindex $segment 4}]]
    }

    foreach row $rows {
        lassign $row name bottom top spans
        set by_pins [expr {[llength $pin_ys] && [tcl::mathfunc::min {*}$pin_ys] < $bottom
            && [tcl::mathfunc::max {*}$pin_ys] > $top}]
        set by_routing [expr {[llength $segments] && $wire_low < $bottom && $wire_high > $top}]
        if {!$by_pins && !$by_routing} {
            continue
        }
        dict with counts $name {
            incr pins $by_pins
            incr routing $by_routing
            incr either
        }

        # The vertical segments that pass the row's middle
        set middle [expr {0.5 * ($bottom + $top)}]
        set places [dict create]
        foreach segment $segments {
            lassign $segment layer x0 y0 x1 y1
            if {$y0 <= $middle && $y1 >= $middle && $y1 - $y0 > $x1 - $x0} {
                dict set places [region $spans [expr {0.5 * ($x0 + $x1)}]] 1
                dict set vertical_layers [$layer getName] $layer
            }
        }
        foreach place [dict keys $places] {
            dict with counts $name {
                incr $place
            }
        }
    }
}
if {$routed == 0} {
    puts "ROW CROSSINGS FAIL: no routed signal net in $database"
    exit 1
}

# Vertical tracks beside each row on the layers that the crossings use
set track_layers [lsort [dict keys $vertical_layers]]
proc tracks {width} {
    set count 0
    foreach name $::track_layers {
        set count [expr {$count + int($width / ([[dict get $::vertical_layers $name] getPitch] / $::dbu))}]
    }
    return $count
}

set lines {}
set total 0
set track_notes [dict create]
foreach row $rows {
    lassign $row name bottom top spans
    set channel_width 0.0
    for {set index 1} {$index < [llength $spans] - 1} {incr index 2} {
        set channel_width [expr {$channel_width + [lindex $spans [expr {$index + 1}]] - [lindex $spans $index]}]
    }
    set east_width [expr {[$core xMax] / $dbu - [lindex $spans end]}]
    dict lappend track_notes "[tracks $channel_width] and [tracks $east_width]" $name
    dict with counts $name {
        lappend lines [list $name $either $pins $routing $channel $east $west $macro]
        incr total $either
    }
}
if {$total == 0} {
    puts "ROW CROSSINGS FAIL: no signal net crosses a macro row in $database"
    exit 1
}

set header {"macro row" "nets crossing" "by pins" "by routing" "in the channel" "in the east column" \
    "along the west edge" "over an SRAM"}
set table [rst_table [concat [list $header] $lines]]

set channel [open $output w]
puts $channel "Signal nets of [file normalize $database] that cross each macro row, from south to north.\
A net crosses when it has pins both below and above the row, or when its routing reaches both sides.\
The channel and east column counts are of the nets with a vertical wire past the middle of the row\
there. The channel and the east column hold\
[join [dict keys $track_notes] ", "] tracks of [join $track_layers " and "]\
[expr {[dict size $track_notes] == 1 ? "beside every row" : "beside [join [dict values $track_notes] {, }]"}].\n"
puts $channel $table
close $channel

puts $table
puts "ROW CROSSINGS written to $output"
