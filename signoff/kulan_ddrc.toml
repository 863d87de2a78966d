include = "signoff/kulan_ddrc.limits.toml"
design = "build/bench_source/design.json"

# The final layout is the eco variant's; -D results=... judges another one
[vars]
results = "build/flow/results/ihp-sg13g2/kulan_ddrc/eco"

[files]
synth = "build/flow/results/ihp-sg13g2/kulan_ddrc/base/1_2_yosys.v"
odb = "$results/6_final.odb"
gds = "$results/6_final.gds"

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

# A request names a 32-byte line, and the memory decodes 28 address bits
[[allow]]
what = "unread_input"
names = ["core*_req_addr[0]", "core*_req_addr[1]", "core*_req_addr[2]", "core*_req_addr[3]",
         "core*_req_addr[4]", "core*_req_addr[28]", "core*_req_addr[29]", "core*_req_addr[30]",
         "core*_req_addr[31]"]
reason = "address bits [4:0] select a byte inside the line and bits [31:28] are above the memory"

# Clock-domain crossings

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_core_reset.stage"]
modes = ["func"]
reason = "asynchronous assertion, release through two clk_core stages"

[[crossing]]
scheme = "reset"
from = ["rst_reg_n"]
to = ["u_reg_reset.stage"]
modes = ["func"]
reason = "asynchronous assertion, release through two clk_reg stages"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.stage"]
to = ["u_register.u_done_sync.stage"]
modes = ["func"]
reason = "the synchronized core reset also clears the two clk_reg stages of the register acknowledge, whose input is held low during the core reset and for several core cycles after it, so the stages hold 0 when the reset is released"

[[crossing]]
scheme = "synchroniser"
from = ["g_lane[*].u_lane.write_pointer"]
reason = "three-bit Gray write pointer of each lane FIFO into clk_core"

[[crossing]]
scheme = "synchroniser"
from = ["u_register.request", "u_register.done"]
reason = "request and done levels of the register handshake, each held until the other side answers"

[[crossing]]
scheme = "qualified"
from = ["g_lane[*].u_lane.g_entry[*].beat_pair"]
to = ["u_read.pair"]
reason = "FIFO words, read only once the synchronised write pointer has passed them"

[[crossing]]
scheme = "qualified"
from = ["u_register.request_write", "u_register.request_address", "u_register.request_data"]
to = ["u_register.command_write", "u_register.command_address", "u_register.command_data"]
reason = "held from before the request rises until done is seen, and taken on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_register.read_data"]
to = ["u_register.reg_rdata"]
reason = "held from before done rises until the request falls, and taken on the synchronised done"

[[crossing]]
scheme = "other"
from = ["u_read.gate_open_reg"]
to = ["g_lane[*].u_lane.u_read_gate.u_cell.GATE"]
reason = "the read gate opens inside the one-tCK read preamble, while the strobe is held low, at the rank's gate offset, and the bench's strobe runs sweep the strobe across that window"

[[crossing]]
scheme = "other"
from = ["u_read.gate_open_reg"]
to = ["g_lane[*].u_lane.fall_count"]
reason = "the fall counter is held clear while the read gate is closed, and the clear is released as the gate opens, inside the read preamble, when the strobe has no edge"

[[crossing]]
scheme = "other"
from = ["u_core_reset.stage"]
to = ["g_lane[*].u_lane.fall_count", "g_lane[*].u_lane.g_entry[*].beat_pair", "g_lane[*].u_lane.rise_data", "g_lane[*].u_lane.write_pointer"]
reason = "the strobe registers take the core reset, and the same reset holds every read gate's enable low, so no strobe edge reaches them at the release (a gate latch that powers up open is review case R3-4)"

# Over 10,000 cells a release leaves the kit's extra rules out, and so does every run
[decks]
extra_rules = false
