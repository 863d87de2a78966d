include = "signoff/kulan_ddrc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/ihp-sg13g2/kulan_ddrc/base/1_2_yosys.v"
odb = "build/flow/results/ihp-sg13g2/kulan_ddrc/base/6_final.odb"
gds = "build/flow/results/ihp-sg13g2/kulan_ddrc/base/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/kulan_ddrc.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kulan_ddrc.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Scan is stitched after synthesis; the RTL ties scan_out low
[[inserted]]
hold = { scan_enable = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched in the flow after placement"
