# Placement picture: cells coloured by unit, SRAMs named, clock drivers marked (openroad -gui)
#   PICTURE_DB   database
#   PICTURE_PNG  output file

set database $::env(PICTURE_DB)
set picture [file normalize $::env(PICTURE_PNG)]

# A failure raises an error, because the GUI drops the code given to exit and
# returns 1 only on an error
proc fail {message} {
    puts "PLACEMENT PICTURE FAIL: $message"
    error $message
}

if {![file exists $database]} {
    fail "no database $database"
}
read_db $database
source scripts/units.tcl

set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set die_width [expr {[$die dx] / $dbu}]
set die_height [expr {[$die dy] / $dbu}]

# Cells and macros only
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Labels" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Highlight groups 0 to 7 draw in these colours
set colours {green yellow cyan magenta red dark_green dark_magenta blue}
set legend {
    0 {g_port}                              "ports (north band)"
    1 {u_queue}                             "queue manager (central band)"
    2 {g_rank u_scheduler}                  "rank engines, scheduler (central)"
    4 {u_line u_encode u_decode}            "line store, ECC (line band)"
    7 {g_lane u_command u_read}             "lanes, command, read (south band)"
    5 {u_register u_core_reset u_reg_reset} "register port, resets (east column)"
}
set group_of [dict create]
foreach {group units text} $legend {
    foreach unit $units {
        dict set group_of $unit $group
    }
}

# Units
set labels [unit_labels $block]
set coloured 0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || ![$inst isPlaced]} {
        continue
    }
    incr cells
    set unit [dict get $labels $inst]
    if {$unit ne "" && [dict exists $group_of [unit_group $unit]]} {
        gui::highlight_inst [$inst getName] [dict get $group_of [unit_group $unit]]
        incr coloured
    }
}
if {$cells == 0 || $coloured == 0} {
    fail "$cells placed cells, $coloured of them in a known unit"
}

proc mark {inst colour size symbol} {
    set box [$inst getBBox]
    add_label -position [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
        [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]] -color $colour -size $size $symbol
}

# Clock spine and lane clock drivers. The cells are too small to see at this
# scale, so each gets a marker, and the trunk and branch wires are drawn.
set spine 0
set lanes 0
set gates 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
        gui::highlight_inst $name 3
        mark $inst white 14 "\u25cf"
        incr gates
    } elseif {[regexp {^clk_core_(root$|spine_|branch_|group_|tap_)} $name]} {
        gui::highlight_inst $name 3
        mark $inst white 10 "\u25c6"
        incr spine
    } elseif {[string match clk_core_lane_* $name]} {
        gui::highlight_inst $name 3
        mark $inst orange 16 "\u25b2"
        incr lanes
    }
}
foreach net [$block getNets] {
    if {[regexp {^clk_core_(root|spine_|branch_)} [$net getName]]} {
        gui::highlight_net [$net getName] 3
    }
}
puts "Cells: $cells placed, $coloured coloured by unit"
puts "Clock spine cells: $spine"
puts "Lane clock drivers: $lanes"
puts "Clock gates: $gates"

# Spare clusters, one marker each at the middle of its cells
set clusters [dict create]
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> cluster]} {
        gui::highlight_inst [$inst getName] 6
        set box [$inst getBBox]
        dict lappend clusters $cluster [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
            [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
}
dict for {cluster points} $clusters {
    set x 0.0
    set y 0.0
    foreach point $points {
        set x [expr {$x + [lindex $point 0] / [llength $points]}]
        set y [expr {$y + [lindex $point 1] / [llength $points]}]
    }
    add_label -position [list $x $y] -color white -size 9 "+"
}
puts "Spare clusters: [dict size $clusters]"

# SRAM names
set srams 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        mark $inst white 28 [sram_label $inst]
        incr srams
    }
}
puts "SRAMs: $srams"

# Legend in a strip below the die
set step [expr {$die_width / 3.0}]
set row_height [expr {0.03 * $die_height}]
set entries {}
foreach {group units text} $legend {
    lappend entries [lindex $colours $group] "\u25a0" $text
}
lappend entries white "\u25c6" "clk_core spine, branch and tap cells ($spine)"
lappend entries orange "\u25b2" "lane clock drivers ([expr {$lanes ? $lanes : "none"}])"
lappend entries white "\u25cf" "clock gates, read gates included ([expr {$gates ? $gates : "none"}])"
lappend entries magenta "\u2014" "clk_core trunk and branch wires"
lappend entries white "+" "spare cell clusters ([dict size $clusters])"
set index 0
foreach {colour symbol text} $entries {
    set x [expr {[$die xMin] / $dbu + 10.0 + ($index % 3) * $step}]
    set y [expr {[$die yMin] / $dbu - (1 + $index / 3) * $row_height}]
    add_label -position [list $x $y] -anchor "left center" -color $colour -size 15 $symbol
    add_label -position [list [expr {$x + 0.018 * $die_width}] $y] -anchor "left center" -color white -size 15 $text
    incr index
}
set legend_bottom [expr {[$die yMin] / $dbu - (1 + ($index + 2) / 3) * $row_height - 0.5 * $row_height}]

file delete -force $picture
save_image -area [list [expr {[$die xMin] / $dbu}] $legend_bottom [expr {[$die xMax] / $dbu}] \
    [expr {[$die yMax] / $dbu}]] -width 1600 $picture
if {![file exists $picture]} {
    fail "$picture not written"
}
puts "PLACEMENT PICTURE written to $picture"
