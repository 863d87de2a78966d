# kulan_ddrc timing constraints, modes func and shift

set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
    error "kulan_ddrc.sdc: unknown mode $mode"
}

# The flow's own runs leave the forwarded clocks out, because the resizer cannot trace
# a clock that is also data, and leave scan_enable free, so that hold repair covers
# the shift paths. Sign-off reads the file without FLOW_TIMING.
set flow [info exists ::env(FLOW_TIMING)]

set core_period 7.2727
set lanes {0 1 2 3 4}

proc byte_ports {bus lane} {
    set names {}
    for {set bit [expr {8 * $lane}]} {$bit < 8 * $lane + 8} {incr bit} {
        lappend names "$bus\[$bit\]"
    }
    return $names
}

# Clocks
if {$mode eq "func"} {
    create_clock -name clk_core -period $core_period [get_ports clk_core]
    create_clock -name clk_reg -period 40.0 [get_ports clk_reg]
    foreach lane $lanes {
        create_clock -name dqs_in_$lane -period [expr {4 * $core_period}] [get_ports "dqs_in\[$lane\]"]
    }

    # The DRAM clock and the write strobes are clk_core / 4 from registers beside their pins.
    # Each strobe is defined on the edges of its lane's data, which removes the designed
    # quarter-cycle offset from every lane check below.
    if {!$flow} {
        create_generated_clock -name ck_out -source [get_ports clk_core] -divide_by 4 [get_ports ck_out]
        foreach lane $lanes {
            create_generated_clock -name dqs_out_$lane -source [get_ports clk_core] -divide_by 4 \
                [get_ports "dqs_out\[$lane\]"]
        }
    }
} else {
    # Every domain shifts on its own port; the forwarded clocks are plain outputs here
    foreach clock {clk_core clk_reg} {
        create_clock -name $clock -period 40.0 [get_ports $clock]
    }
    foreach lane $lanes {
        create_clock -name dqs_in_$lane -period 40.0 [get_ports "dqs_in\[$lane\]"]
    }
}

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Test control
if {$mode eq "func"} {
    # Functional mode: scan_mode low keeps the reset synchronizers and the read gates in use
    set_case_analysis 0 [get_ports scan_mode]

    if {!$flow} {
        # Functional mode: scan_enable low selects the functional data of every flop
        set_case_analysis 0 [get_ports scan_enable]
    } else {
        # scan_enable changes only between shifts at 25 MHz, so the flow repairs its hold alone
        set_false_path -setup -from [get_ports scan_enable]
    }
} else {
    # Shift mode: scan_mode and scan_enable are held high by the tester
    set_case_analysis 1 [get_ports {scan_mode scan_enable}]

    # The tester holds both resets inactive while it shifts
    set_case_analysis 1 [get_ports {rst_core_n rst_reg_n}]
}

# Margins
set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]
set_load 0.030 [get_ports {ck_out ddr_* dq_out* dq_oe* dm_out* dqs_out* dqs_oe*}]

source /opt/signoff/sdc.tcl

set core_inputs [get_ports {core*_req_valid core*_req_write core*_req_addr* core*_req_id*
    core*_wr_valid core*_wr_data* core*_rd_ready}]
set core_outputs [get_ports {core*_req_ready core*_wr_ready core*_rd_valid core*_rd_last
    core*_rd_error core*_rd_data* core*_rd_id*}]
set reg_inputs [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set reg_outputs [get_ports {reg_ack reg_rdata*}]
set command_outputs [get_ports ddr_*]

# Requestor ports
if {$mode eq "func"} {
    set core_budget 3.3
} else {
    set core_budget 10.0
}
set core_clock [at_mean_arrival clk_core]
set_input_delay {*}$core_clock -max $core_budget $core_inputs
set_input_delay {*}$core_clock -min 0.0 $core_inputs
set_output_delay {*}$core_clock -max $core_budget $core_outputs
set_output_delay {*}$core_clock -min 0.0 $core_outputs

# Register port
set reg_clock [at_mean_arrival clk_reg]
if {$mode eq "func"} {
    set reg_budget 20.0
} else {
    set reg_budget 10.0
}
set_input_delay {*}$reg_clock -max $reg_budget $reg_inputs
set_input_delay {*}$reg_clock -min 0.0 $reg_inputs
set_output_delay {*}$reg_clock -max $reg_budget $reg_outputs
set_output_delay {*}$reg_clock -min 0.0 $reg_outputs

# DRAM command, address and write lanes
if {$mode eq "shift" || $flow} {
    # Plain clk_core outputs. Shift gives them a quarter of its period; the flow gives
    # them the 4.5 ns that a command launch leaves before its ck_out window opens.
    set pad_budget [expr {$mode eq "shift" ? 10.0 : $core_period - 4.5}]
    set pad_outputs [get_ports {ck_out ddr_* dq_out* dm_out* dq_oe* dqs_out* dqs_oe*}]
    set_output_delay {*}$core_clock -max $pad_budget $pad_outputs
    set_output_delay {*}$core_clock -min 0.0 $pad_outputs
} else {
    set_output_delay -clock ck_out -max 10.0 $command_outputs
    set_output_delay -clock ck_out -min -10.0 $command_outputs

    # Command, address, CS and CKE registers load only on the clk_core edge that starts
    # phase 2, two core cycles ahead of the ck_out rising edge that samples them, and hold
    # for the next four core cycles. The testbench asserts this phase.
    set_multicycle_path 2 -setup -start -from [get_clocks clk_core] -to $command_outputs
    # Hold is checked against the next phase-2 launch, four core cycles after the setup launch
    set_multicycle_path 3 -hold -start -from [get_clocks clk_core] -to $command_outputs

    foreach lane $lanes {
        set lane_outputs [get_ports [concat [byte_ports dq_out $lane] \
            "dm_out\[$lane\] dq_oe\[$lane\] dqs_oe\[$lane\]"]]
        set strobe dqs_out_$lane
        set_output_delay -clock $strobe -max -0.4 $lane_outputs
        set_output_delay -clock $strobe -min 0.4 $lane_outputs
        set_output_delay -clock $strobe -clock_fall -max -0.4 -add_delay $lane_outputs
        set_output_delay -clock $strobe -clock_fall -min 0.4 -add_delay $lane_outputs

        # Data, mask and enables are compared with their strobe on the same clk_core edge.
        # The strobe register toggles one core cycle later, which the strobe clock's
        # edges already leave out. The testbench asserts this offset.
        set_multicycle_path 0 -setup -start -from [get_clocks clk_core] -to $lane_outputs
        # Hold on the same edge as setup
        set_multicycle_path -1 -hold -start -from [get_clocks clk_core] -to $lane_outputs
    }
}

# Read lanes
foreach lane $lanes {
    set lane_inputs [get_ports [byte_ports dq_in $lane]]
    set strobe dqs_in_$lane
    if {$mode eq "func"} {
        set_input_delay -clock $strobe -max 12.345 $lane_inputs
        set_input_delay -clock $strobe -min 2.2 $lane_inputs
        set_input_delay -clock $strobe -clock_fall -max 12.345 -add_delay $lane_inputs
        set_input_delay -clock $strobe -clock_fall -min 2.2 -add_delay $lane_inputs
    } else {
        set strobe_clock [at_mean_arrival $strobe]
        set_input_delay {*}$strobe_clock -max 10.0 $lane_inputs
        set_input_delay {*}$strobe_clock -min 0.0 $lane_inputs
    }
}

# Scan
# Chains 0 to 7 shift on clk_core, chain 8 on clk_reg, chains 9 to 13 on the strobes of lanes 0 to 4
set scan_enable_clock [at_mean_arrival clk_core]
set_input_delay {*}$scan_enable_clock -max [expr {0.25 * [get_property [get_clocks clk_core] period]}] \
    [get_ports {scan_enable scan_mode}]
set_input_delay {*}$scan_enable_clock -min 0.0 [get_ports {scan_enable scan_mode}]
for {set chain 0} {$chain < 14} {incr chain} {
    if {$chain < 8} {
        set clock clk_core
    } elseif {$chain == 8} {
        set clock clk_reg
    } else {
        set clock dqs_in_[expr {$chain - 9}]
    }
    set quarter [expr {0.25 * [get_property [get_clocks $clock] period]}]
    set chain_clock [at_mean_arrival $clock]
    set_input_delay {*}$chain_clock -max $quarter [get_ports "scan_in\[$chain\]"]
    set_input_delay {*}$chain_clock -min 0.0 [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$chain_clock -max $quarter [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$chain_clock -min 0.0 [get_ports "scan_out\[$chain\]"]
}

# Crossings
# Every crossing is synchronized: the register port by a four-phase req/ack with held data,
# the strobe FIFOs by Gray pointers. The core opens and clears each read gate while its
# strobe is idle. Each path between the domains is bounded to one core period, which keeps
# pointer bits and held data well inside the two synchronizer stages.
set crossing_bound $core_period
set strobe_clocks [lmap lane $lanes {get_clocks dqs_in_$lane}]
foreach far [concat [list [get_clocks clk_reg]] $strobe_clocks] {
    # Asynchronous pair, bounded by the synchronizer scheme above
    set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_core] -to $far
    # Asynchronous pair, bounded by the synchronizer scheme above
    set_max_delay $crossing_bound -ignore_clock_latency -from $far -to [get_clocks clk_core]
    # No hold relation between asynchronous clocks
    set_false_path -hold -from [get_clocks clk_core] -to $far
    # No hold relation between asynchronous clocks
    set_false_path -hold -from $far -to [get_clocks clk_core]
}

# Resets
# Both resets are asynchronous and enter through reset synchronizers
set_max_delay $crossing_bound -from [get_ports {rst_core_n rst_reg_n}]
# No hold relation for an asynchronous reset input
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]
