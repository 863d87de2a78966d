# Clock buffers within the fanout limit
#
# The tree builder leaves the root buffer of each strobe tree driving 16 loads,
# against Liberty's limit of 8. Such a net is split by location into groups of
# eight, each behind a copy of the driver, so that every sink gains the same stage.

set block [ord::get_db_block]
set fanout_limit 8
set split_nets 0
foreach driver [$block getInsts] {
    if {![string match clkbuf_* [$driver getName]]} {
        continue
    }
    set output [$driver findITerm X]
    set net [$output getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lassign [[$iterm getInst] getLocation] x y
            lappend loads [list $x $y $iterm]
        }
    }
    if {[llength $loads] <= $fanout_limit} {
        continue
    }

    set loads [lsort -integer -index 0 $loads]
    set groups [expr {int(ceil([llength $loads] / double($fanout_limit)))}]
    set size [expr {int(ceil([llength $loads] / double($groups)))}]
    for {set group 0} {$group < $groups} {incr group} {
        set members [lrange $loads [expr {$group * $size}] [expr {($group + 1) * $size - 1}]]
        set name "[$driver getName]_split_$group"
        set branch [odb::dbNet_create $block $name]
        $branch setSigType CLOCK
        set x 0
        set y 0
        foreach member $members {
            lassign $member load_x load_y iterm
            $iterm disconnect
            $iterm connect $branch
            incr x $load_x
            incr y $load_y
        }
        set buffer [odb::dbInst_create $block [$driver getMaster] "${name}_buffer"]
        [$buffer findITerm A] connect $net
        [$buffer findITerm X] connect $branch
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
    }
    incr split_nets
}
utl::info FLW 950 "clock nets split to the fanout limit: $split_nets"
global_connect
estimate_parasitics -placement

source $::env(PROJECT_DIR)/flow/clock_balance.tcl

# Spare flops are kept from repair now that the tree is built
foreach inst [$block getInsts] {
    if {[string match spare_*_flop_* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}

# Port budgets follow the tree, so the constraints are read again once it is built
set ::clock_tree_built 1
read_sdc $::env(PROJECT_DIR)/constraints/kulan_ddrc.sdc
repair_timing_helper
detailed_placement
