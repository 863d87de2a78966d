# Deliberate scan faults: one flop of chain 3 loses scan_enable, and one flop of chain 11 has its scan input tied low

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    error "net [$net getName] has no driver"
}

# The flop that lies a number of places before the end of a chain
proc chain_flop {chain places} {
    set net [[[ord::get_db_block] findBTerm "scan_out\[$chain\]"] getNet]
    while {1} {
        set inst [driver_of $net]
        if {![string match sg13g2_sdfrbp* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm A] getNet]
        } elseif {$places == 0} {
            return $inst
        } else {
            incr places -1
            set net [[$inst findITerm SCD] getNet]
        }
    }
}

proc tie_low {iterm name} {
    set block [ord::get_db_block]
    set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] ${name}_tie]
    set net [odb::dbNet_create $block $name]
    [$tie findITerm L_LO] connect $net
    $iterm disconnect
    $iterm connect $net
}

tie_low [[chain_flop 3 400] findITerm SCE] fault_scan_enable
tie_low [[chain_flop 11 40] findITerm SCD] fault_scan_input
