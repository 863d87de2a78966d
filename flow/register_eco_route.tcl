# Register port ECO: routing of the changed nets on a scratch copy from DEF

source $::env(FLOW_DIR)/register_eco_edit.tcl

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set_thread_count $::env(NUM_CORES)

set changed [register_eco_edit $block]
set file [open $::env(ECO_NETS) w]
puts $file [join $changed "\n"]
close $file
utl::info FLW 943 "register ECO: [llength $changed] nets changed: [join $changed {, }]"

# Hold every other net
# The router rips up and reroutes neighbouring nets even when their wires are
# fixed or dont_touch, so every net outside the change becomes special, with
# its wire as special shapes, which the router only avoids.
set held 0
set shapes 0
set keep [dict create]
foreach name $changed {
    dict set keep $name 1
}
foreach net [$block getNets] {
    set wire [$net getWire]
    if {[dict exists $keep [$net getName]]} {
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    if {[$net isSpecial]} {
        continue
    }
    $net setSpecial
    if {$wire eq "NULL"} {
        continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach shape [eco_wire_shapes $wire] {
        lassign $shape object x1 y1 x2 y2 x y
        if {$x eq {}} {
            odb::dbSBox_create $swire $object $x1 $y1 $x2 $y2 NONE
        } else {
            odb::dbSBox_create $swire $object $x $y NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    incr held
}
utl::info FLW 944 "register ECO: $held nets held as special wiring ($shapes shapes)"

# Routing of the changed nets, with the flow's layers and adjustments
source $::env(FLOW_DIR)/fastroute.tcl
source $::env(FLOW_DIR)/global_route.tcl
global_route -verbose
detailed_route -output_drc $::env(REPORTS_DIR)/register_eco_route_drc.rpt -verbose 1

# Every changed net must be routed, with no violation left
set unrouted {}
foreach name $changed {
    set net [$block findNet $name]
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
        lappend unrouted $name
    }
}
if {$unrouted ne {}} {
    utl::error FLW 945 "register ECO: not routed: [join $unrouted {, }]"
}
set report $::env(REPORTS_DIR)/register_eco_route_drc.rpt
if {![file exists $report] || [file size $report] > 0} {
    utl::error FLW 946 "register ECO: the router left violations, see $report"
}
if {[check_antennas -report_file $::env(REPORTS_DIR)/register_eco_antennas.log] > 0} {
    utl::error FLW 947 "register ECO: antenna violations on the new wiring"
}
write_db $::env(ECO_SCRATCH)
