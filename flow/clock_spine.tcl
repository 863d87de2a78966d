# Placed clk_core spine, band branches and taps, ahead of the leaf trees

set ::spine_block [ord::get_db_block]
set ::spine_dbu [$::spine_block getDbUnitsPerMicron]
set ::spine_trunk_buffer sg13g2_buf_16
set ::spine_tap_buffer sg13g2_buf_8

# Spacing of trunk repeaters and of tap points along a branch (um), and sinks per
# tap. The tool's tree under a tap of more than 56 sinks gets a root buffer of more
# than eight loads, which post_cts.tcl then splits into a level of its own.
set repeater_step 480.0
set tap_pitch 260.0
set tap_size 48

# A gate's own tree follows its tap, so a tap drives at most eight gates itself
# and the tool adds no level above them
set gate_tap_size 8
set macro_halo 10.0
set minimum_band 60.0

proc spine_um {value} {
    expr {$value / double($::spine_dbu)}
}

proc spine_buffer {master name x y} {
    set inst [odb::dbInst_create $::spine_block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $::spine_dbu)}] [expr {round($y * $::spine_dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A net never takes its driver's name, since the netlist cannot hold both
proc spine_net {name} {
    set net [odb::dbNet_create $::spine_block ${name}_net]
    $net setSigType CLOCK
    return $net
}

# A buffer at (x, y) driven from net, with a new net on its output
proc spine_stage {master name net x y} {
    set inst [spine_buffer $master $name $x $y]
    [$inst findITerm A] connect $net
    set output [spine_net $name]
    [$inst findITerm X] connect $output
    return $output
}

# Repeated line from net, whose driver sits at (x0, y0), to (x1, y1). Each drop
# {distance iterm} joins the segment that passes it.
proc spine_line {name net x0 y0 x1 y1 drops step} {
    set length [expr {hypot($x1 - $x0, $y1 - $y0)}]
    set repeaters [expr {max(0, int(ceil($length / $step)) - 1)}]
    set spacing [expr {$length / ($repeaters + 1)}]
    set drops [lsort -real -index 0 $drops]
    for {set index 0} {$index <= $repeaters} {incr index} {
        set end [expr {($index + 1) * $spacing}]
        while {[llength $drops] && ([lindex $drops 0 0] <= $end + 1.0 || $index == $repeaters)} {
            [lindex $drops 0 1] connect $net
            set drops [lrange $drops 1 end]
        }
        if {$index < $repeaters} {
            set fraction [expr {$end / $length}]
            set net [spine_stage $::spine_trunk_buffer ${name}_$index $net \
                [expr {$x0 + $fraction * ($x1 - $x0)}] [expr {$y0 + $fraction * ($y1 - $y0)}]]
        }
    }
}

# Sinks split into parts of nearly equal count, across the longer side each time
proc spine_split {sinks parts} {
    if {$parts <= 1} {
        return [list $sinks]
    }
    set xs [lmap sink $sinks {lindex $sink 0}]
    set ys [lmap sink $sinks {lindex $sink 1}]
    set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
    set sinks [lsort -real -index $axis $sinks]
    set left [expr {$parts / 2}]
    set cut [expr {round([llength $sinks] * double($left) / $parts)}]
    return [concat [spine_split [lrange $sinks 0 [expr {$cut - 1}]] $left] \
        [spine_split [lrange $sinks $cut end] [expr {$parts - $left}]]]
}

# Clock port and its sinks. A clock gate is a sink like a flop, and the
# flops behind it count for its own tree.
set clock_port [lindex [get_property [get_clocks clk_core] sources] 0]
set clock_bterm [$::spine_block findBTerm [get_full_name $clock_port]]
set clock_net [$clock_bterm getNet]
set sinks {}
set ::gate_loads [dict create]
foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] found x y
        set inst [$iterm getInst]
        set gated 0
        if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            set gated_net [[$inst findITerm GCLK] getNet]
            set loads [llength [lmap load [$gated_net getITerms] {expr {[$load isInputSignal] ? 1 : [continue]}}]]
            dict set ::gate_loads [$inst getName] [list [$gated_net getName] $loads]
            set gated 1
        }
        lappend sinks [list [spine_um $x] [spine_um $y] $iterm $gated]
    }
}

# Write lanes: the launch flops of each lane's outputs, strobe flop included,
# come off the taps and get a clock driver of their own below
proc lane_flop {net} {
    for {set depth 0} {$depth < 4} {incr depth} {
        set driver NULL
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "NULL"} {
            return NULL
        }
        if {[$driver findITerm CLK] ne "NULL"} {
            return $driver
        }
        set next NULL
        foreach iterm [$driver getITerms] {
            if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
                continue
            }
            foreach load [[$iterm getNet] getITerms] {
                if {[$load isOutputSignal] && [[$load getInst] findITerm CLK] ne "NULL"} {
                    return [$load getInst]
                }
            }
            if {$next eq "NULL" && [llength [[$iterm getNet] getITerms]] > 1} {
                set next [$iterm getNet]
            }
        }
        if {$next eq "NULL"} {
            return NULL
        }
        set net $next
    }
    return NULL
}

set lanes {0 1 2 3 4}
set lane_sinks [dict create]
foreach lane $lanes {
    set ports [list "dm_out\[$lane\]" "dq_oe\[$lane\]" "dqs_oe\[$lane\]" "dqs_out\[$lane\]"]
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
        lappend ports "dq_out\[$bit\]"
    }
    foreach port $ports {
        set flop [lane_flop [[$::spine_block findBTerm $port] getNet]]
        if {$flop eq "NULL"} {
            utl::error FLW 967 "no launch flop found behind $port"
        }
        dict lappend lane_sinks $lane [$flop findITerm CLK]
    }
}
set lane_clock_pins [concat {*}[dict values $lane_sinks]]
set sinks [lmap sink $sinks {expr {[lindex $sink 2] in $lane_clock_pins ? [continue] : $sink}}]

set pin_box [$clock_bterm getBBox]
set pin_y [spine_um [$pin_box yCenter]]

# Core, macro rows, bands between them and the east column
set core [$::spine_block getCoreArea]
set core_left [spine_um [$core xMin]]
set core_right [spine_um [$core xMax]]
set core_bottom [spine_um [$core yMin]]
set core_top [spine_um [$core yMax]]
set rows {}
set macro_right $core_left
foreach inst [$::spine_block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend rows [list [spine_um [$box yMin]] [spine_um [$box yMax]]]
        set macro_right [expr {max($macro_right, [spine_um [$box xMax]])}]
    }
}
set rows [lsort -real -index 0 -unique $rows]
set bands {}
set bottom $core_bottom
foreach row [concat $rows [list [list $core_top $core_top]]] {
    lassign $row row_bottom row_top
    if {$row_bottom - $bottom >= $minimum_band} {
        lappend bands [list $bottom $row_bottom]
    }
    set bottom [expr {max($bottom, $row_top)}]
}
set band_names {south line central north}
if {[llength $bands] != 4} {
    set band_names [lmap band $bands {format band%d [incr band_index]}]
}
set spine_x [expr {0.5 * ($macro_right + $macro_halo + $core_right)}]

# Tap points: along each band, and on the spine beside each macro row
set points {}
set count [expr {max(1, round(($core_right - $core_left) / $tap_pitch))}]
set pitch [expr {($core_right - $core_left) / $count}]
foreach band $bands name $band_names {
    set y [expr {0.5 * ([lindex $band 0] + [lindex $band 1])}]
    for {set index 0} {$index < $count} {incr index} {
        lappend points [list $name [expr {$core_left + ($index + 0.5) * $pitch}] $y]
    }
}
set row_index 0
foreach row $rows {
    lappend points [list row$row_index $spine_x [expr {0.5 * ([lindex $row 0] + [lindex $row 1])}]]
    incr row_index
}

# Every sink joins its nearest tap point
set members [lrepeat [llength $points] {}]
foreach sink $sinks {
    lassign $sink x y
    set best 0
    set best_distance Inf
    set index 0
    foreach point $points {
        set distance [expr {hypot($x - [lindex $point 1], $y - [lindex $point 2])}]
        if {$distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
        incr index
    }
    lset members $best [concat [lindex $members $best] [list $sink]]
}

# Root beside the pin, then the spine north and south from the pin's height
foreach sink $sinks {
    [lindex $sink 2] disconnect
}
foreach pin $lane_clock_pins {
    $pin disconnect
}
set root_net [spine_stage $::spine_trunk_buffer clk_core_root $clock_net [expr {$core_right - 5.0}] $pin_y]
set north_driver [spine_buffer $::spine_trunk_buffer clk_core_spine_north $spine_x $pin_y]
set south_driver [spine_buffer $::spine_trunk_buffer clk_core_spine_south $spine_x $pin_y]
foreach driver [list $north_driver $south_driver] {
    [$driver findITerm A] connect $root_net
}

# Tap groups: an entry buffer on the branch or spine for up to eight taps, and each
# tap at the centre of its sinks. The clock gates of a point get groups of their
# own, so that their later flops can be balanced apart from the ungated ones.
set groups {}
set tap_nets {}
set north_drops {}
set south_drops {}
set branch_drops [dict create]
set index 0
foreach point $points point_sinks $members {
    incr index
    lassign $point name x y
    foreach kind {flops gates} {
        set kind_sinks [lmap sink $point_sinks {expr {[lindex $sink 3] == ($kind eq "gates") ? $sink : [continue]}}]
        if {![llength $kind_sinks]} {
            continue
        }
        set size [expr {$kind eq "gates" ? $gate_tap_size : $tap_size}]
        set parts [spine_split $kind_sinks [expr {int(ceil([llength $kind_sinks] / double($size)))}]]
        for {set first 0} {$first < [llength $parts]} {incr first 8} {
            set group_name clk_core_group_${name}_${index}_[expr {$first / 8}]
            set entry_x [expr {$x + $first / 2}]
            if {$kind eq "gates"} {
                set group_name clk_core_group_${name}_${index}_gates_[expr {$first / 8}]
                set entry_x [expr {$entry_x + 4.0}]
            }
            set entry [spine_buffer $::spine_tap_buffer $group_name $entry_x $y]
            set group_net [spine_net $group_name]
            [$entry findITerm X] connect $group_net
            set taps {}
            foreach tap_sinks [lrange $parts $first [expr {$first + 7}]] {
                set tap_name clk_core_tap_${name}_${index}_[llength $tap_nets]
                set count [llength $tap_sinks]
                set tap [spine_buffer $::spine_tap_buffer $tap_name \
                    [expr {[tcl::mathop::+ {*}[lmap sink $tap_sinks {lindex $sink 0}]] / $count}] \
                    [expr {[tcl::mathop::+ {*}[lmap sink $tap_sinks {lindex $sink 1}]] / $count}]]
                [$tap findITerm A] connect $group_net
                set tap_net [spine_net $tap_name]
                [$tap findITerm X] connect $tap_net
                set gate_loads 0
                foreach sink $tap_sinks {
                    [lindex $sink 2] connect $tap_net
                    if {[lindex $sink 3]} {
                        set gate_loads [expr {max($gate_loads, [lindex [dict get $::gate_loads [[[lindex $sink 2] getInst] getName]] 1])}]
                    }
                }
                lappend tap_nets ${tap_name}_net
                lappend taps [list $tap $count $gate_loads]
            }
            lappend groups [list $group_name $entry $group_net $taps {}]
            if {![string match row* $name]} {
                dict lappend branch_drops $name [list [expr {abs($x - $spine_x)}] [$entry findITerm A]]
            } elseif {$y >= $pin_y} {
                lappend north_drops [list [expr {$y - $pin_y}] [$entry findITerm A]]
            } else {
                lappend south_drops [list [expr {$pin_y - $y}] [$entry findITerm A]]
            }
        }
    }
}

# Lane clocks: a root at the lane's centre and two matched leaves of six
# flops each, since Liberty allows eight loads. The tool builds no tree here,
# and the lane's cells and nets are kept from repair. The lane's group entry
# hangs on the branch of the band that holds its flops.
set ::lane_root_sinks [dict create]
set ::lane_kept {}
set lane_leaf_count 0
foreach lane $lanes {
    set lane_points {}
    foreach pin [dict get $lane_sinks $lane] {
        lassign [$pin getAvgXY] found x y
        lappend lane_points [list [spine_um $x] [spine_um $y] $pin]
    }
    set count [llength $lane_points]
    set x [expr {[tcl::mathop::+ {*}[lmap point $lane_points {lindex $point 0}]] / $count}]
    set y [expr {[tcl::mathop::+ {*}[lmap point $lane_points {lindex $point 1}]] / $count}]
    set root [spine_buffer $::spine_tap_buffer clk_core_lane_$lane $x $y]
    set root_net [spine_net clk_core_lane_$lane]
    [$root findITerm X] connect $root_net
    set kept [list $root $root_net]
    foreach half [spine_split $lane_points 2] index {0 1} {
        set half_count [llength $half]
        set leaf [spine_buffer $::spine_tap_buffer clk_core_lane_${lane}_leaf_$index \
            [expr {[tcl::mathop::+ {*}[lmap point $half {lindex $point 0}]] / $half_count}] \
            [expr {[tcl::mathop::+ {*}[lmap point $half {lindex $point 1}]] / $half_count}]]
        [$leaf findITerm A] connect $root_net
        set leaf_net [spine_net clk_core_lane_${lane}_leaf_$index]
        [$leaf findITerm X] connect $leaf_net
        foreach point $half {
            [lindex $point 2] connect $leaf_net
        }
        lappend kept $leaf $leaf_net
        incr lane_leaf_count
    }
    lappend ::lane_kept {*}$kept
    dict set ::lane_root_sinks [$root getName] [lmap point $lane_points {lindex $point 2}]

    set band_name [lindex $band_names 0]
    set band_y [expr {0.5 * ([lindex $bands 0 0] + [lindex $bands 0 1])}]
    foreach band $bands name $band_names {
        if {$y >= [lindex $band 0] && $y <= [lindex $band 1]} {
            set band_name $name
            set band_y [expr {0.5 * ([lindex $band 0] + [lindex $band 1])}]
        }
    }
    set group_name clk_core_group_lane_$lane
    set entry [spine_buffer $::spine_tap_buffer $group_name $x $band_y]
    set group_net [spine_net $group_name]
    [$entry findITerm X] connect $group_net
    [$root findITerm A] connect $group_net
    lappend groups [list $group_name $entry $group_net [list [list $root $count 0]] {}]
    dict lappend branch_drops $band_name [list [expr {abs($x - $spine_x)}] [$entry findITerm A]]
}
utl::info FLW 968 "clk_core lanes: [llength $lanes] roots, $lane_leaf_count leaves, [llength $lane_clock_pins] launch flops"

# One branch per band, from the spine to its west end
foreach band $bands name $band_names {
    if {![dict exists $branch_drops $name]} {
        continue
    }
    set y [expr {0.5 * ([lindex $band 0] + [lindex $band 1])}]
    set driver [spine_buffer $::spine_trunk_buffer clk_core_branch_$name $spine_x $y]
    set net [spine_net clk_core_branch_$name]
    [$driver findITerm X] connect $net
    set drops [dict get $branch_drops $name]
    set west_end [expr {$spine_x - [tcl::mathfunc::max {*}[lmap drop $drops {lindex $drop 0}]]}]
    spine_line clk_core_branch_${name}_repeater $net $spine_x $y $west_end $y $drops $repeater_step
    if {$y >= $pin_y} {
        lappend north_drops [list [expr {$y - $pin_y}] [$driver findITerm A]]
    } else {
        lappend south_drops [list [expr {$pin_y - $y}] [$driver findITerm A]]
    }
}

foreach side {north south} {
    set driver [set ${side}_driver]
    set net [spine_net clk_core_spine_$side]
    [$driver findITerm X] connect $net
    set drops [set ${side}_drops]
    set reach [tcl::mathfunc::max {*}[lmap drop $drops {lindex $drop 0}]]
    set end_y [expr {$side eq "north" ? $pin_y + $reach : $pin_y - $reach}]
    spine_line clk_core_spine_${side}_repeater $net $spine_x $pin_y $spine_x $end_y $drops $repeater_step
}

# Balance at the slow corner on the arrival at each tap plus an allowance for the
# tree that the tool will build under it. A tap of one cluster of eight sinks gets a
# leaf tree about 0.13 ns shorter than one of seven. Behind a tap of clock gates
# come the gate and the tree below it, one level for each eight-fold of the most
# flops behind one of the tap's gates.
proc spine_leaf {count} {
    expr {0.30 + 0.022 * ceil($count / 8.0)}
}

proc spine_gate_tree {loads} {
    expr {0.15 + 0.14 * max(1, ceil(log($loads) / log(8.0)))}
}

proc spine_tap_arrival {tap} {
    lassign $tap inst count gate_loads
    if {![dict exists $::lane_root_sinks [$inst getName]]} {
        set allowance [spine_leaf $count]
        if {$gate_loads > 0} {
            set allowance [expr {$allowance + [spine_gate_tree $gate_loads]}]
        }
        return [expr {[get_property [get_pins [$inst getName]/A] arrival_max_rise] + $allowance}]
    }
    set pins [dict get $::lane_root_sinks [$inst getName]]
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property [sta::find_pin [$pin getName /]] arrival_max_rise]}]
    }
    expr {$sum / [llength $pins]}
}

proc spine_group_arrival {group} {
    set sum 0.0
    foreach tap [lindex $group 3] {
        set sum [expr {$sum + [spine_tap_arrival $tap]}]
    }
    expr {$sum / [llength [lindex $group 3]]}
}

# Early groups get pad stages between entry and taps: up to three of the smaller
# buffer (about 0.13 ns each) and then the tap buffer (about 0.1 ns), which together
# come within about 0.03 ns of the shortfall. The last stage drives the taps, so it
# is always the stronger one. Later rounds add whole stages only.
set_propagated_clock [get_clocks clk_core]
set pad_masters [list sg13g2_buf_4 0.129 $::spine_tap_buffer 0.098]
estimate_parasitics -placement
set target [tcl::mathfunc::max {*}[lmap group $groups {spine_group_arrival $group}]]
for {set round 0} {$round < 3} {incr round} {
    set changed 0
    set index 0
    foreach group $groups {
        lassign $group group_name entry net taps pads
        set short [expr {$target - [spine_group_arrival $group]}]
        set best {0 0}
        set best_error [expr {abs($short)}]
        foreach small {0 1 2 3} {
            if {$round > 0 && $small > 0} {
                break
            }
            set rest [expr {$short - $small * [lindex $pad_masters 1]}]
            set large [expr {max($small > 0, round($rest / [lindex $pad_masters 3]))}]
            set error [expr {abs($rest - $large * [lindex $pad_masters 3])}]
            if {$error < $best_error - 0.005} {
                set best [list $small $large]
                set best_error $error
            }
        }
        lassign $best small large
        if {$small + $large == 0} {
            incr index
            continue
        }
        lassign [$entry getLocation] x y
        set masters [concat [lrepeat $small [lindex $pad_masters 0]] [lrepeat $large [lindex $pad_masters 2]]]
        foreach master $masters {
            set pad_name ${group_name}_pad_[llength $pads]
            set net [spine_stage $master $pad_name $net \
                [expr {[spine_um $x] + 3.0 * ([llength $pads] + 1)}] [spine_um $y]]
            lappend pads $pad_name
        }
        foreach tap $taps {
            set input [[lindex $tap 0] findITerm A]
            $input disconnect
            $input connect $net
        }
        lset groups $index [list $group_name $entry $net $taps $pads]
        incr changed
        incr index
    }
    if {!$changed} {
        break
    }
    estimate_parasitics -placement
}

set arrivals {}
set pad_count 0
foreach group $groups {
    lassign $group group_name entry net taps pads
    set arrival [spine_group_arrival $group]
    lappend arrivals $arrival
    incr pad_count [llength $pads]
    utl::info FLW 965 [format "clk_core %s: %d taps of %s sinks, %d pad stages, tap %.3f ns, with leaf %.3f ns" \
        $group_name [llength $taps] [join [lmap tap $taps {lindex $tap 1}] /] [llength $pads] \
        [expr {[tcl::mathop::+ {*}[lmap tap $taps {get_property [get_pins [[lindex $tap 0] getName]/A] arrival_max_rise}]] \
            / [llength $taps]}] \
        $arrival]
}
utl::info FLW 966 [format "clk_core taps: %d in %d groups, %d pad stages, with leaf %.3f to %.3f ns" \
    [llength $tap_nets] [llength $groups] $pad_count [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals]]

# Supplies first: global_connect skips cells kept from repair
global_connect
foreach object $::lane_kept {
    $object setDoNotTouch 1
}

# The tool builds only the trees below the taps and the clock gates, and the stock trees of the other
# clocks. A clock's tree starts at the first net past its port, through the strobe
# gate, that has more than one load: a net behind a gate that is not listed gets no
# tree. CTS_ARGS replaces CTS_CLUSTER_SIZE and CTS_BUF_DISTANCE, so they are repeated.
# SRAM clock pins join the register trees as plain sinks (-no_insertion_delay).
set root_nets $tap_nets
foreach gate [dict keys $::gate_loads] {
    lappend root_nets [lindex [dict get $::gate_loads $gate] 0]
}
utl::info FLW 964 "clk_core gates: [dict size $::gate_loads], each with a tree of its own"
foreach clock [all_clocks] {
    if {[get_name $clock] eq "clk_core" || [get_property $clock is_generated]} {
        continue
    }
    foreach source [get_property $clock sources] {
        set net [[$::spine_block findBTerm [get_full_name $source]] getNet]
        while {1} {
            set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
            if {[llength $loads] != 1} {
                break
            }
            set output [[[lindex $loads 0] getInst] getFirstOutput]
            if {$output eq "NULL" || [$output getNet] eq "NULL"} {
                break
            }
            set net [$output getNet]
        }
        lappend root_nets [$net getName]
    }
}
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -no_insertion_delay \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -clk_nets [join $root_nets " "]]
