# Release 2.0 of level cabac: the 133 MHz speed grade, a new all-layer implementation of release 1.3's function in
# the tapeout part's outline and pins (variant grade133). The design is the thrice-patched copy (make
# grade133-source: the patches of eco/, metal/ and grade133/), with its own synthesis at 7.5 ns (make
# grade133-synth), and every target of the specification's limits for the grade stands.
include = "signoff/cabac_133.limits.toml"
name = "cabac-133"
design = "build/grade133/source/design.json"
patience = 3

[vars]
flow = "flow"

[files]
synth = "build/grade133/synth/cabac_top.v"
def = "build/$flow/results/ihp-sg13g2/cabac/grade133/6_final.def"
gds = "build/$flow/results/ihp-sg13g2/cabac/grade133/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/cabac_133.sdc", "constraints/cabac_133_signoff.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cabac_133.sdc"]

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
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement of the grade's own netlist"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted at any time and released through reset_sync in the core domain; hresetn is released on an hclk edge as AHB-Lite requires and is timed as an input of the bus"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.request", "u_crossing.linked", "u_crossing.ack", "u_crossing.armed", "u_crossing.link_echo", "u_crossing.unarmed", "u_core_regs.irq_level"]
reason = "request, link, acknowledge, armed, link echo and unarmed levels of the hclk/clk handshake, and the interrupt level, through sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_crossing.hold_addr", "u_crossing.hold_wdata", "u_crossing.hold_write", "u_crossing.hold_undefined", "u_crossing.resp_rdata", "u_crossing.resp_error"]
reason = "handshake data held stable in registers without reset until the synchronized request or acknowledge takes it"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]", "s_axis_tkeep[3]"]
reason = "the slave treats SEQ like NONSEQ, so only htrans[1] is read; the first byte of every stream word is valid by the interface's rule, so tkeep[3] carries no information"

[power]
workload = "test=workload"

[decks]
extra_rules = false
