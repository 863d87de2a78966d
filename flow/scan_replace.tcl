# Every flop takes its scan twin before the power grid is built

source $::env(FLOW_DIR)/scan_domains.tcl

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_enable] getNet]
set replaced 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![dict exists $::scan_twins $master]} {
        continue
    }
    set name [$inst getName]
    set connections {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            lappend connections [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }

    # The twins differ in their pins, so the flop is made anew under its own name
    odb::dbInst_destroy $inst
    set twin [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $::scan_twins $master]] $name]
    foreach {pin net} $connections {
        [$twin findITerm $pin] connect $net
    }
    [$twin findITerm SCE] connect $scan_enable
    incr replaced
}
puts "Scan: $replaced flops replaced by their scan twins"
