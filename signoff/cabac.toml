include = "signoff/cabac.limits.toml"
name = "cabac-$variant"
design = "design.json"
patience = 3

[vars]
variant = "base"
flow = "flow"

[files]
synth = "build/$flow/synth/cabac_top.v"
def = "build/$flow/results/ihp-sg13g2/cabac/$variant/6_final.def"
gds = "build/$flow/results/ihp-sg13g2/cabac/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cabac.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cabac.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted at any time and released through reset_sync in the core domain; hresetn is released on an hclk edge as AHB-Lite requires and is timed as an input of the bus"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request", "u_crossing.linked", "u_crossing.ack", "u_crossing.armed", "u_crossing.link_echo", "u_core_regs.irq_level"]
reason = "request, link, acknowledge, armed and link echo levels of the hclk/clk handshake, and the interrupt level, through sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.hold_addr", "u_crossing.hold_wdata", "u_crossing.hold_write", "u_crossing.resp_rdata", "u_crossing.resp_error"]
reason = "handshake data held stable in registers without reset until the synchronized request or acknowledge takes it"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "s_axis_tkeep[3]"]
reason = "the slave treats SEQ like NONSEQ, so only htrans[1] is read; the first byte of every stream word is valid by the interface's rule, so tkeep[3] carries no information"

[power]
workload = "test=workload"

[decks]
extra_rules = false
