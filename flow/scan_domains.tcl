# Scan flops, their clock domains and synchronizer first stages, traced in the database

set ::scan_twins {
    sg13g2_dfrbp_1 sg13g2_sdfrbp_1
    sg13g2_dfrbp_2 sg13g2_sdfrbp_2
    sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
    sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

proc is_scan_flop {inst} {
    expr {[[$inst getMaster] getName] in [dict values $::scan_twins]}
}

proc is_flop {inst} {
    set name [[$inst getMaster] getName]
    expr {[dict exists $::scan_twins $name] || $name in [dict values $::scan_twins]}
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port that reaches a clock pin, and whether it arrives inverted: {port inverted}
proc clock_root {iterm} {
    set inverted 0
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [list [$bterm getName] $inverted]
            }
        }
        set driver [net_driver $net]
        if {$driver eq "NULL"} {
            break
        }
        set master [[[$driver getInst] getMaster] getName]
        switch -glob $master {
            sg13g2_inv_* {
                set inverted [expr {!$inverted}]
                set pin A
            }
            sg13g2_buf_* - sg13g2_dlygate* {
                set pin A
            }
            sg13g2_slgcp_* - sg13g2_lgcp_* {
                set pin CLK
            }
            default {
                utl::error FLW 920 "clock of [[$iterm getInst] getName] passes through $master"
            }
        }
        set net [[[$driver getInst] findITerm $pin] getNet]
    }
    utl::error FLW 921 "clock of [[$iterm getInst] getName] reaches no port"
}

# The net behind a chain of buffers
proc unbuffered {net} {
    while {$net ne "NULL"} {
        set driver [net_driver $net]
        if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Input pins behind a net and any buffers on it
proc loads_through_buffers {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend found {*}[loads_through_buffers $output]
            }
        } else {
            lappend found $iterm
        }
    }
    return $found
}

# A flop that may be the first stage of a synchronizer: its data comes from a port, a
# constant or another domain, and its output feeds the data pin of one flop alone. A
# chain must not end on one, because the scan output would then load it too.
proc is_first_stage {inst} {
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL" || [llength [$q getBTerms]]} {
        return 0
    }
    set loads [lsearch -all -inline -not [lmap iterm [loads_through_buffers $q] {
        list [[$iterm getMTerm] getName] [$iterm getInst]
    }] {SCD *}]
    if {[llength $loads] != 1 || [lindex $loads 0 0] ne "D" || ![is_flop [lindex $loads 0 1]]} {
        return 0
    }
    set d [unbuffered [[$inst findITerm D] getNet]]
    if {$d eq "NULL" || [llength [$d getBTerms]]} {
        return 1
    }
    set driver [net_driver $d]
    if {$driver eq "NULL"} {
        return 1
    }
    set source [$driver getInst]
    if {[string match sg13g2_tie* [[$source getMaster] getName]]} {
        return 1
    }
    if {![is_flop $source]} {
        return 0
    }
    expr {[lindex [clock_root [$source findITerm CLK]] 0] ne [lindex [clock_root [$inst findITerm CLK]] 0]}
}

# Chain index of each domain: 0 to 7 clk_core, 8 clk_reg, 9 to 13 the lane strobes
proc chain_domain {chain} {
    if {$chain < 8} {
        return clk_core
    }
    if {$chain == 8} {
        return clk_reg
    }
    return "dqs_in\[[expr {$chain - 9}]\]"
}
