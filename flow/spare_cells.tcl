# Spare cell clusters on the sites left free by the fixed cells

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Every logic cell must lie within 100 um (Manhattan) of a spare of each
# kind. The grid aims 20 um short of that: a cluster spreads up to 10 um from
# its point, and cells in the mouths of the channels lie up to 10 um outside
# the bands.
set grid_distance 80.0
set cells_per_cluster 200

# Contents of one cluster
set spare_kinds {
    sg13g2_sdfrbpq_1 flop 1
    sg13g2_mux2_1 mux2 1
    sg13g2_xor2_1 xor2 1
    sg13g2_buf_4 buf 1
    sg13g2_a21oi_1 a21oi 1
    sg13g2_o21ai_1 o21ai 1
    sg13g2_nand2_1 nand2 2
    sg13g2_nor2_1 nor2 2
    sg13g2_inv_1 inv 2
}

# Tie-high takes the flop's reset and the NAND inputs, the tie-lows the rest,
# each tie cell at most eight inputs (the Liberty fanout limit)
set tie_fanout 8
proc spare_tie_value {kind pin} {
    expr {$pin eq "RESET_B" || $kind eq "nand2" ? 1 : 0}
}

# Free space: rows less hard and soft blockages, fixed cells and lane cones
set macro_rows {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macro_rows [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getBBox] xMax]]
    }
}
set macro_rows [lsort -unique -integer -index 0 $macro_rows]
set macro_east 0
foreach row $macro_rows {
    set macro_east [expr {max($macro_east, [lindex $row 2])}]
}

# Lane cones are the only fixed standard cells at this point. Each lane's
# cells, merged where they lie within 20 um, keep their box free of spares.
set lane_cells {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
        lappend lane_cells [$inst getBBox]
    }
}
set lane_boxes {}
set merge [expr {round(20.0 * $dbu)}]
foreach box [lsort -command {apply {{a b} {expr {[$a xMin] - [$b xMin]}}}} $lane_cells] {
    set last [lindex $lane_boxes end]
    if {$last ne {} && [$box xMin] <= [lindex $last 2] + $merge} {
        lassign $last x1 y1 x2 y2
        lset lane_boxes end [list $x1 [expr {min($y1, [$box yMin])}] [expr {max($x2, [$box xMax])}] \
            [expr {max($y2, [$box yMax])}]]
    } else {
        lappend lane_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set ::spare_lane_boxes $lane_boxes

set ::spare_rows [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend ::spare_rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}
set occupied [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
        continue
    }
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
        dict lappend occupied $y [list [$box xMin] [$box xMax]]
    }
}
set keepouts $lane_boxes
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# Free gaps of each row as sorted starts and ends
set ::spare_gaps [dict create]
dict for {y segments} $::spare_rows {
    set spans [expr {[dict exists $occupied $y] ? [dict get $occupied $y] : {}}]
    foreach keepout $keepouts {
        lassign $keepout x1 y1 x2 y2
        if {$y1 < $y + $row_height && $y2 > $y} {
            lappend spans [list $x1 $x2]
        }
    }
    set spans [lsort -integer -index 0 $spans]
    set starts {}
    set ends {}
    foreach segment $segments {
        lassign $segment x0 x1 site
        set cursor $x0
        foreach span $spans {
            lassign $span a b
            if {$b <= $cursor || $a >= $x1} {
                continue
            }
            if {$a > $cursor} {
                lappend starts $cursor
                lappend ends $a
            }
            set cursor [expr {max($cursor, $b)}]
        }
        if {$cursor < $x1} {
            lappend starts $cursor
            lappend ends $x1
        }
    }
    dict set ::spare_gaps $y [list $starts $ends $segments]
}

# Nearest site-aligned left edge in one row for a cell of the given width
proc spare_row_slot {y left width} {
    lassign [dict get $::spare_gaps $y] starts ends segments
    set best {}
    set index [lsearch -sorted -integer -bisect $starts $left]
    for {set step 0} {$step < 2} {incr step} {
        set direction [expr {$step ? 1 : -1}]
        for {set gap [expr {$step ? $index + 1 : $index}]} {$gap >= 0 && $gap < [llength $starts]} {incr gap $direction} {
            set a [lindex $starts $gap]
            set b [lindex $ends $gap]
            if {$best ne {} && ($direction > 0 ? $a - $left : $left - $b) > abs([lindex $best 0] - $left)} {
                break
            }
            foreach segment $segments {
                lassign $segment x0 x1 site
                if {$a < $x0 || $b > $x1} {
                    continue
                }
                set first [expr {$x0 + int(ceil(($a - $x0) / double($site))) * $site}]
                set last [expr {$x0 + int(floor(($b - $width - $x0) / double($site))) * $site}]
                if {$last < $first} {
                    continue
                }
                set x [expr {$x0 + int(round(($left - $x0) / double($site))) * $site}]
                set x [expr {min(max($x, $first), $last)}]
                if {$best eq {} || abs($x - $left) < abs([lindex $best 0] - $left)} {
                    set best [list $x $gap [lindex $segment 3]]
                }
            }
        }
    }
    return $best
}

# One cell at the free site nearest its cluster's point, up to eight rows away
proc spare_put {inst x y} {
    set width [[$inst getMaster] getWidth]
    set left [expr {$x - $width / 2}]
    set ys [lsort -integer [dict keys $::spare_gaps]]
    set home [lsearch -sorted -integer -bisect $ys $y]
    set best {}
    for {set row [expr {max(0, $home - 8)}]} {$row <= $home + 8 && $row < [llength $ys]} {incr row} {
        set row_y [lindex $ys $row]
        set slot [spare_row_slot $row_y $left $width]
        if {$slot eq {}} {
            continue
        }
        set cost [expr {abs([lindex $slot 0] - $left) + abs($row_y - $y)}]
        if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost [lindex $slot 0] $row_y [lindex $slot 1]]
        }
    }
    if {$best eq {}} {
        utl::error FLW 960 "no free site for [$inst getName] within eight rows"
    }
    lassign $best cost x row_y gap
    set orient {}
    foreach segment [dict get $::spare_rows $row_y] {
        if {$x >= [lindex $segment 0] && $x < [lindex $segment 1]} {
            set orient [lindex $segment 3]
        }
    }
    $inst setOrient $orient
    $inst setLocation $x $row_y
    $inst setPlacementStatus FIRM

    # The gap loses the cell's sites
    lassign [dict get $::spare_gaps $row_y] starts ends segments
    set a [lindex $starts $gap]
    set b [lindex $ends $gap]
    set new_starts {}
    set new_ends {}
    if {$x > $a} {
        lappend new_starts $a
        lappend new_ends $x
    }
    if {$x + $width < $b} {
        lappend new_starts [expr {$x + $width}]
        lappend new_ends $b
    }
    set starts [lreplace $starts $gap $gap {*}$new_starts]
    set ends [lreplace $ends $gap $gap {*}$new_ends]
    dict set ::spare_gaps $row_y [list $starts $ends $segments]
    return $cost
}

# Logic regions: the four bands across the core, and the east column beside
# each macro row. The channels between the SRAMs carry the row crossings and
# get no spares.
# The 10 um left between WL and Q2 beside their halos is no band.
set halo [expr {round(10.0 * $dbu)}]
set bands {}
set bottom [$core yMin]
foreach row $macro_rows {
    lassign $row y1 y2
    if {$y1 - $halo - $bottom > round(40.0 * $dbu)} {
        lappend bands [list [$core xMin] $bottom [$core xMax] [expr {$y1 - $halo}]]
    }
    set bottom [expr {$y2 + $halo}]
}
lappend bands [list [$core xMin] $bottom [$core xMax] [$core yMax]]
set regions {}
for {set index 0} {$index < [llength $bands] - 1} {incr index} {
    lappend regions [list [lindex $bands $index] band]
    lappend regions [list [list [expr {$macro_east + $halo}] [lindex $bands $index 3] [$core xMax] \
        [lindex $bands [expr {$index + 1}] 1]] column]
}
lappend regions [list [lindex $bands end] band]

# Logic cells of each region
set logic [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match sg13g2_fill* [$master getName]] || [string match *tap* [$master getName]]} {
        continue
    }
    lassign [$inst getLocation] x y
    for {set index 0} {$index < [llength $regions]} {incr index} {
        lassign [lindex $regions $index 0] x1 y1 x2 y2
        if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
            dict lappend logic $index [list $x $y]
            break
        }
    }
}

# Grid of each region: the fewest clusters whose grid cells are small enough
# for the distance, and one cluster for every cells_per_cluster logic cells.
# A grid cell without logic gets no cluster.
set points {}
for {set index 0} {$index < [llength $regions]} {incr index} {
    lassign [lindex $regions $index] box kind
    lassign $box x1 y1 x2 y2
    set width [expr {($x2 - $x1) / double($dbu)}]
    set height [expr {($y2 - $y1) / double($dbu)}]
    set members [expr {[dict exists $logic $index] ? [dict get $logic $index] : {}}]
    set count [llength $members]
    set needed [expr {int(ceil($count / double($cells_per_cluster)))}]
    set best {}
    for {set rows 1} {$rows <= 12} {incr rows} {
        set reach [expr {$grid_distance - $height / $rows / 2.0}]
        if {$reach <= 0} {
            continue
        }
        set columns [expr {max(1, int(ceil($width / (2.0 * $reach))))}]
        while {$rows * $columns < $needed} {
            incr columns
        }
        if {$best eq {} || $rows * $columns < [lindex $best 0] * [lindex $best 1]} {
            set best [list $rows $columns]
        }
    }
    lassign $best rows columns
    set used [dict create]
    foreach member $members {
        lassign $member x y
        set i [expr {min($columns - 1, int(($x - $x1) * $columns / double($x2 - $x1)))}]
        set j [expr {min($rows - 1, int(($y - $y1) * $rows / double($y2 - $y1)))}]
        dict set used "$i $j" 1
    }
    for {set j 0} {$j < $rows} {incr j} {
        for {set i 0} {$i < $columns} {incr i} {
            if {[dict exists $used "$i $j"]} {
                lappend points [list [expr {round($x1 + ($i + 0.5) * ($x2 - $x1) / $columns)}] \
                    [expr {round($y1 + ($j + 0.5) * ($y2 - $y1) / $rows)}]]
            }
        }
    }
    utl::info FLW 961 [format "spares: %s %.0f x %.0f um, %d logic cells, %d x %d grid, %d clusters" \
        $kind $width $height $count $columns $rows [dict size $used]]
}

# Clusters
set db [ord::get_db]
set worst 0
set cluster 0
set ::spare_insts {}
set ::spare_nets {}
foreach point $points {
    lassign $point x y
    set prefix [format "spare_%03d" $cluster]
    set inputs {}
    set cells {}
    foreach {master kind count} $spare_kinds {
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block [$db findMaster $master] "${prefix}_${kind}_$k"]
            set worst [expr {max($worst, [spare_put $inst $x $y])}]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    lappend inputs [list [spare_tie_value $kind [[$iterm getMTerm] getName]] $iterm]
                }
            }
            lappend cells $inst
        }
    }

    # Tie cells, each beside its cluster and at most tie_fanout inputs
    foreach value {0 1} master {sg13g2_tielo sg13g2_tiehi} name {tielo tiehi} pin {L_LO L_HI} {
        set loads [lsearch -all -inline -index 0 $inputs $value]
        for {set k 0} {$k * $tie_fanout < [llength $loads]} {incr k} {
            set tie [odb::dbInst_create $block [$db findMaster $master] "${prefix}_${name}_$k"]
            set worst [expr {max($worst, [spare_put $tie $x $y])}]
            set net [odb::dbNet_create $block "${prefix}_${name}_${k}_net"]
            [$tie findITerm $pin] connect $net
            foreach load [lrange $loads [expr {$k * $tie_fanout}] [expr {($k + 1) * $tie_fanout - 1}]] {
                [lindex $load 1] connect $net
            }
            lappend cells $tie
            lappend ::spare_nets $net
        }
    }
    lappend ::spare_insts {*}$cells
    incr cluster
}

# Supplies first, since global_connect skips cells kept from repair. A flop
# kept from repair stops the clock tree builder (ODB-0370), so the flops are
# kept only once the tree is built.
global_connect
foreach net $::spare_nets {
    $net setDoNotTouch 1
}
foreach inst $::spare_insts {
    if {![string match *_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

set spare_area 0.0
set spare_cells 0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
        incr spare_cells
    }
}
utl::info FLW 962 [format "spares: %d clusters, %d cells, %.0f um2, the farthest cell %.1f um from its point" \
    $cluster $spare_cells $spare_area [expr {$worst / double($dbu)}]]
