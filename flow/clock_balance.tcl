# clk_core balance on the built trees (sourced by post_cts.tcl)
#
# The spine pads its groups on estimates made before the tool's trees exist,
# and a gate's own tree is the part those estimates know least. Here the
# arrival of every clk_core sink is measured at the slow corner, each group's
# pad stages are cut back until its latest part meets the target, and each
# gate that is then still early gets buffers of its own in front of its clock
# pin. The target is the latest group with all its pads removed.

set ::balance_block [ord::get_db_block]
set balance_tolerance 0.04

proc balance_arrival {pin} {
    get_property [get_pins $pin] arrival_max_rise
}

proc balance_output {inst} {
    set output [$inst getFirstOutput]
    if {$output eq "NULL"} {
        return NULL
    }
    return [$output getNet]
}

# Sinks below a net, through buffers, inverters and gates, each with the gate
# it sits behind
proc balance_sinks {net} {
    set found {}
    set stack [list [list $net ""]]
    while {[llength $stack]} {
        lassign [lindex $stack end] net gate
        set stack [lrange $stack 0 end-1]
        if {$net eq "NULL"} {
            continue
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match sg13g2_slgcp_* $master]} {
                lappend stack [list [[$inst findITerm GCLK] getNet] [$inst getName]]
            } elseif {[regexp {^sg13g2_(buf|inv)_} $master]} {
                lappend stack [list [balance_output $inst] $gate]
            } else {
                lappend found [list "[$inst getName]/[[$iterm getMTerm] getName]" $gate]
            }
        }
    }
    return $found
}

proc balance_mean {values} {
    expr {[tcl::mathop::+ {*}$values] / double([llength $values])}
}

# Groups: the entry buffer, its chain of pad stages and the net that feeds the taps
proc balance_groups {} {
    set groups {}
    foreach entry [$::balance_block getInsts] {
        set name [$entry getName]
        if {![string match clk_core_group_* $name] || [string match *_pad_* $name]} {
            continue
        }
        set chain [list $entry]
        set net [balance_output $entry]
        while {1} {
            set next ""
            foreach iterm [$net getITerms] {
                if {[$iterm isInputSignal] && [string match ${name}_pad_* [[$iterm getInst] getName]]} {
                    set next [$iterm getInst]
                }
            }
            if {$next eq ""} {
                break
            }
            lappend chain $next
            set net [balance_output $next]
        }
        lappend groups [list $name $chain $net]
    }
    return $groups
}

# Latest part of a group: the mean of its ungated sinks, or of its latest gate
proc balance_parts {net} {
    set parts [dict create]
    foreach sink [balance_sinks $net] {
        lassign $sink pin gate
        dict lappend parts $gate [balance_arrival $pin]
    }
    set means [dict create]
    dict for {gate values} $parts {
        dict set means $gate [balance_mean $values]
    }
    return $means
}

proc balance_latest {means} {
    tcl::mathfunc::max {*}[dict values $means]
}

# A lane root is kept from repair, so it is released while its input moves
proc balance_move {iterm net} {
    set inst [$iterm getInst]
    set kept [$inst isDoNotTouch]
    $inst setDoNotTouch 0
    $iterm disconnect
    $iterm connect $net
    $inst setDoNotTouch $kept
}

# Latest part of the whole tree with every pad removed: its arrival, and the
# gate it sits behind ("" for ungated sinks)
proc balance_target {groups} {
    set target 0.0
    set gate ""
    foreach group $groups {
        lassign $group name chain net
        set means [balance_parts $net]
        if {![dict size $means]} {
            continue
        }
        set saving [expr {[balance_arrival "[[lindex $chain end] getName]/X"] - [balance_arrival "[[lindex $chain 0] getName]/X"]}]
        dict for {part mean} $means {
            if {$mean - $saving > $target} {
                set target [expr {$mean - $saving}]
                set gate $part
            }
        }
    }
    return [list $target $gate]
}

# Buffers of the tool's tree between a gate's clock pin and its spine tap,
# nearest the gate first; empty if the pin is not below a tap
proc balance_tap_path {gate} {
    set net [[$gate findITerm CLK] getNet]
    set path {}
    while {$net ne "NULL"} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {[string match clk_core_tap_* [$driver getName]]} {
            return [list $path $net]
        }
        if {![string match clkbuf_* [$driver getName]]} {
            return {}
        }
        lappend path $driver
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

# Late gates
# A gate with a wide tree of its own can set the target for the whole tree
# (run 24: port 0's output queue, 210 flops, 0.1 ns after the next part). The
# clock pin of the gate that sets it moves from the tool's buffers below its
# tap onto the tap's own net, which saves two stages, and a buffer left
# without a load is removed. Each move loads the tap a little more, so the
# moves stop once one gains less than 10 ps.
estimate_parasitics -placement
set groups [balance_groups]
set bypassed 0
for {set round 0} {$round < 8} {incr round} {
    lassign [balance_target $groups] target gate_name
    if {$gate_name eq ""} {
        break
    }
    set gate [$::balance_block findInst $gate_name]
    set found [balance_tap_path $gate]
    if {![llength $found] || ![llength [lindex $found 0]]} {
        break
    }
    lassign $found path tap_net
    balance_move [$gate findITerm CLK] $tap_net
    foreach buffer $path {
        set output [balance_output $buffer]
        set loads [lmap iterm [$output getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        if {[llength $loads]} {
            break
        }
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $output
    }
    estimate_parasitics -placement
    set after [lindex [balance_target $groups] 0]
    utl::info FLW 963 [format "clk_core balance: %s onto its tap, target %.3f to %.3f ns" $gate_name $target $after]
    incr bypassed
    if {$after > $target - 0.010} {
        break
    }
}

# Target
lassign [balance_target $groups] target gate_name
utl::info FLW 960 [format "clk_core balance target %.3f ns at the slow corner, %d gates onto their taps" $target $bypassed]

# Pads cut back: the last stages go while the group's latest part stays at the
# target. A group that is early gets more stages of the tap buffer (about 0.1 ns).
set removed 0
set added 0
foreach group $groups {
    lassign $group name chain net
    set means [balance_parts $net]
    if {![dict size $means]} {
        continue
    }
    set latest [balance_latest $means]
    if {$latest < $target - $balance_tolerance} {
        set count [expr {int(round(($target - $latest) / 0.10))}]
        lassign [[lindex $chain end] getLocation] x y
        set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
        set feed $net
        for {set stage 0} {$stage < $count} {incr stage} {
            set pad_name ${name}_pad_balance_$stage
            set pad [odb::dbInst_create $::balance_block [[ord::get_db] findMaster sg13g2_buf_8] $pad_name]
            $pad setLocation [expr {$x + 3000 * ($stage + 1)}] $y
            $pad setPlacementStatus PLACED
            [$pad findITerm A] connect $feed
            set feed [odb::dbNet_create $::balance_block ${pad_name}_net]
            $feed setSigType CLOCK
            [$pad findITerm X] connect $feed
            incr added
        }
        foreach iterm $loads {
            balance_move $iterm $feed
        }
        continue
    }
    if {[llength $chain] < 2} {
        continue
    }
    set last [balance_arrival "[[lindex $chain end] getName]/X"]
    set keep [llength $chain]
    while {$keep > 1} {
        set earlier [balance_arrival "[[lindex $chain [expr {$keep - 2}]] getName]/X"]
        if {$latest - ($last - $earlier) < $target - $balance_tolerance} {
            break
        }
        incr keep -1
    }
    if {$keep == [llength $chain]} {
        continue
    }
    set feed [balance_output [lindex $chain [expr {$keep - 1}]]]
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            balance_move $iterm $feed
        }
    }
    foreach pad [lrange $chain $keep end] {
        set output [balance_output $pad]
        odb::dbInst_destroy $pad
        if {$output ne "NULL" && $output ne $feed} {
            odb::dbNet_destroy $output
        }
        incr removed
    }
}
utl::info FLW 961 "clk_core balance: $removed pad stages removed, $added added"

# Gates that are early get buffers in front of their clock pins, in two rounds
set gate_buffers 0
for {set round 0} {$round < 2} {incr round} {
    estimate_parasitics -placement
    foreach inst [$::balance_block getInsts] {
        if {![string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
            continue
        }
        set clock [$inst findITerm CLK]
        if {[string match g_lane* [$inst getName]]} {
            continue
        }
        set means [balance_parts [[$inst findITerm GCLK] getNet]]
        if {![dict size $means]} {
            continue
        }
        set short [expr {$target - [balance_latest $means]}]
        set count [expr {int(round($short / 0.11))}]
        if {$short < $balance_tolerance || $count < 1} {
            continue
        }
        lassign [$inst getLocation] x y
        set net [$clock getNet]
        $clock disconnect
        for {set stage 0} {$stage < $count} {incr stage} {
            set buffer_name "[$inst getName]_delay_${round}_$stage"
            set buffer [odb::dbInst_create $::balance_block [[ord::get_db] findMaster sg13g2_buf_2] $buffer_name]
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            [$buffer findITerm A] connect $net
            set net [odb::dbNet_create $::balance_block ${buffer_name}_net]
            $net setSigType CLOCK
            [$buffer findITerm X] connect $net
            incr gate_buffers
        }
        $clock connect $net
    }
}
global_connect
estimate_parasitics -placement
utl::info FLW 962 "clk_core balance: $gate_buffers buffers in front of clock gates"
