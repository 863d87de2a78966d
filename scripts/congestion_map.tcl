# Global route congestion map and the use of the vertical tracks beside each macro row (openroad -gui)
#   CONGESTION_DB   database with global routes (5_1_grt.odb)
#   CONGESTION_PNG  picture to write
#   CONGESTION_RST  figures to write

set database $::env(CONGESTION_DB)
set picture [file normalize $::env(CONGESTION_PNG)]
set output $::env(CONGESTION_RST)

# A failure raises an error, because the GUI drops the code given to exit and
# returns 1 only on an error
proc fail {message} {
    puts "CONGESTION FAIL: $message"
    error $message
}

if {![file exists $database]} {
    fail "no database $database"
}
read_db $database
source scripts/units.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
    fail "$database has no global route grid"
}
set grid_x [$grid getGridX]
set grid_y [$grid getGridY]
set die [$block getDieArea]
lappend grid_x [$die xMax]
lappend grid_y [$die yMax]

set layers {}
foreach layer [$tech getLayers] {
    if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] >= 1} {
        lappend layers $layer
    }
}

# Totals and overflow per layer. Usage includes blocked tracks and the share
# of each layer that the global route reserves.
set lines {}
set used 0.0
set routed_layers {}
foreach layer $layers {
    set capacity 0.0
    set usage 0.0
    set over 0
    for {set i 0} {$i < [llength $grid_x] - 1} {incr i} {
        for {set j 0} {$j < [llength $grid_y] - 1} {incr j} {
            set cell_capacity [$grid getCapacity $layer $i $j]
            set cell_usage [$grid getUsage $layer $i $j]
            set capacity [expr {$capacity + $cell_capacity}]
            set usage [expr {$usage + $cell_usage}]
            if {$cell_usage > $cell_capacity} {
                incr over
            }
        }
    }
    if {$capacity == 0} {
        continue
    }
    lappend routed_layers $layer
    set used [expr {$used + $usage}]
    lappend lines [list [$layer getName] [string tolower [$layer getDirection]] \
        [format %.0f $capacity] [format %.0f $usage] [format %.1f [expr {100.0 * $usage / $capacity}]] $over]
}
if {$used == 0.0} {
    fail "the global route grid of $database holds no usage"
}

# Vertical tracks beside each macro row: the gaps between its macros and the
# east column, on the gcells that lie wholly inside the row's height
proc gcell_range {edges low high} {
    set first -1
    set last -1
    for {set index 0} {$index < [llength $edges] - 1} {incr index} {
        if {[lindex $edges $index] >= $low && [lindex $edges [expr {$index + 1}]] <= $high} {
            if {$first < 0} {
                set first $index
            }
            set last $index
        }
    }
    return [list $first $last]
}

set rows [macro_rows $block]
if {![llength $rows]} {
    fail "no macro rows in $database"
}
set core [$block getCoreArea]
set vertical [lmap layer $routed_layers {expr {[$layer getDirection] eq "VERTICAL" ? $layer : [continue]}}]
set row_lines {}
foreach row $rows {
    lassign $row name bottom top spans
    lassign [gcell_range $grid_y [expr {round($bottom * $dbu)}] [expr {round($top * $dbu)}]] y_first y_last
    set gaps {}
    for {set index 1} {$index < [llength $spans] - 1} {incr index 2} {
        lappend gaps channel [lindex $spans $index] [lindex $spans [expr {$index + 1}]]
    }
    lappend gaps "east column" [lindex $spans end] [expr {[$core xMax] / $dbu}]
    foreach {gap left right} $gaps {
        lassign [gcell_range $grid_x [expr {round($left * $dbu)}] [expr {round($right * $dbu)}]] x_first x_last
        if {$x_first < 0 || $y_first < 0} {
            continue
        }
        set capacity 0.0
        set usage 0.0
        set peak 0.0
        for {set i $x_first} {$i <= $x_last} {incr i} {
            for {set j $y_first} {$j <= $y_last} {incr j} {
                set cell_capacity 0.0
                set cell_usage 0.0
                foreach layer $vertical {
                    set cell_capacity [expr {$cell_capacity + [$grid getCapacity $layer $i $j]}]
                    set cell_usage [expr {$cell_usage + [$grid getUsage $layer $i $j]}]
                }
                set capacity [expr {$capacity + $cell_capacity}]
                set usage [expr {$usage + $cell_usage}]
                if {$cell_capacity > 0} {
                    set peak [expr {max($peak, 100.0 * $cell_usage / $cell_capacity)}]
                }
            }
        }
        if {$capacity == 0} {
            continue
        }
        lappend row_lines [list $name $gap [format %.0f [expr {$right - $left}]] \
            [format %.1f [expr {100.0 * $usage / $capacity}]] [format %.1f $peak]]
    }
}

# Map: macros, heat map of usage over capacity on the vertical layers, which
# carry the crossings of the macro rows
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible false
gui::set_display_controls "Instances/Macro" visible true
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Scale bar" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing Layer All
gui::set_heatmap Routing Direction Vertical
gui::set_heatmap Routing ShowLegend 1
gui::set_heatmap Routing rebuild
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]] -color white -size 28 [sram_label $inst]
    }
}
set caption_y [expr {[$die yMin] / $dbu - 0.02 * [$die dy] / $dbu}]
add_label -position [list [expr {[$die xMin] / $dbu + 10.0}] $caption_y] -anchor "left center" -color white -size 15 \
    "Global route usage over capacity on [join [lmap layer $vertical {$layer getName}] " and "],\
reserved share and blocked tracks included"
file delete -force $picture
save_image -area [list [expr {[$die xMin] / $dbu}] [expr {$caption_y - 0.02 * [$die dy] / $dbu}] \
    [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]] -width 1600 $picture
if {![file exists $picture]} {
    fail "$picture not written"
}

# Figures
set layer_table [rst_table [concat [list {layer direction capacity usage "usage (%)" "gcells over capacity"}] $lines]]
set row_table [rst_table [concat [list {"macro row" "vertical tracks" "width (um)" "usage (%)" "worst gcell (%)"}] $row_lines]]
set channel [open $output w]
puts $channel "Global route of [file normalize $database], in gcells of\
[format %.1f [expr {([lindex $grid_x 1] - [lindex $grid_x 0]) / $dbu}]] um.\
Usage counts blocked tracks and the share of each layer that the global route reserves\
as used, so an SRAM reads as full and an empty gcell as partly used.\
The map ([file tail $picture]) shows the vertical layers.\n"
puts $channel "$layer_table\n"
puts $channel "Vertical tracks beside each macro row, on [join [lmap layer $vertical {$layer getName}] " and "]:\n"
puts $channel $row_table
close $channel

puts $layer_table
puts $row_table
puts "CONGESTION written to $picture and $output"
