# kulan_ddrc: limits of the specification

kind = "block"
kit = "ihp-sg13g2"
cells = 62000                  # ceiling: twice the first estimate of 31,000 cells as placed

[limits]
ir_drop_pct = 3.0              # static drop on each rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # TopMetal2 belongs to the chip

# Clocks. Uncertainty holds in every mode; each period names its mode.

[[timing.clock]]
name = ["*"]
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 7.2727

[[timing.clock]]
name = ["ck_out", "dqs_out*"]
modes = ["func"]
period_ns = 29.0909

[[timing.clock]]
name = ["dqs_in*"]
modes = ["func"]
period_ns = 29.0909

[[timing.clock]]
name = ["clk_reg"]
modes = ["func", "shift"]
period_ns = 40.0

[[timing.clock]]
name = ["clk_core", "dqs_in*"]
modes = ["shift"]
period_ns = 40.0

[[timing.clock]]
name = ["ck_out", "dqs_out*"]
modes = ["shift"]
period_ns = 160.0
optional = true

# Ports in func

[[timing.port]]
name = ["core*"]
modes = ["func"]
input_ns = [0.0, 3.3]
output_ns = [0.0, 3.3]

[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

# Command and address: valid 10 ns before and after each ck_out rising edge
[[timing.port]]
name = ["ddr_*"]
modes = ["func"]
output_ns = [-10.0, 10.0]
against = "pin"

# Write lanes: DQ, DM and enables within 0.4 ns of their lane's strobe,
# with the quarter-cycle offset removed, so the lane spread is 0.8 ns at most
[[timing.port]]
name = ["dq_out*", "dm_out*", "dq_oe*", "dqs_oe*"]
modes = ["func"]
output_ns = [0.4, -0.4]
against = "pin"
both_edges = true

# Read lanes: DQ valid from 2.2 ns before to 2.2 ns after each strobe edge,
# stated against the opposite edge half a period earlier
[[timing.port]]
name = ["dq_in*"]
modes = ["func"]
input_ns = [2.2, 12.345]
against = "pin"
both_edges = true

# Scan ports in both modes, a quarter of the clock's period
[[timing.port]]
name = ["scan_*"]
modes = ["func", "shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Functional ports while shifting
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 25.0]
output_pct = [0.0, 25.0]

# Drivers and loads in every mode: pad ring on the south edge, fabric elsewhere
[[timing.port]]
name = ["ck_out", "ddr_*", "dq_*", "dm_*", "dqs_*"]
driver = "sg13g2_buf_4"
load_ff = 30.0

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 10.0

# Throughput with all four ranks loaded, for every read/write mix,
# and the read return from the last strobe edge to the last word
[[goal]]
figure = "bench_max_burst_interval_cycles"
max = 20

[[goal]]
figure = "bench_max_read_return_cycles"
max = 11

# Outline at RTL freeze: the core that 53% starting utilization gives
# (2100.48 x 1402.38 um) inside its pin margins, 2120.64 x 1425.06 um
[[goal]]
figure = "die_area_um2"
max = 3022100
