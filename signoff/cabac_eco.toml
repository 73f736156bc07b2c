# The late change of release 1.1 on the outline revision of level cabac: a write of COMMAND with a value other than
# 1 or 2 is answered with ERROR. The design is the patched copy that make builds from eco/ (make eco-source), its
# synthesis is the patched copy's own (make eco-synth), and the layout is the revision's routed database with the
# change made by flow/eco.tcl (make eco). Every target of the outline revision stands.
include = "signoff/cabac_eco.limits.toml"
name = "cabac-eco"
design = "build/eco/source/design.json"
patience = 3

[vars]
flow = "flow"

[files]
synth = "build/eco/synth/cabac_top.v"
def = "build/$flow/results/ihp-sg13g2/cabac/eco/6_final.def"
gds = "build/$flow/results/ihp-sg13g2/cabac/eco/6_final.gds"

# the revision's routed database of release 1.0, as the DEF that sign-off reads
[frozen]
start = "build/$flow/results/ihp-sg13g2/cabac/reduced/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
except = ["u_crossing.hold_undefined*", "u_crossing.undefined*"]
reason = "the two new registers of the change are new sinks of the clock tree, each on the leaf of the register that it follows in its scan chain"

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
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement of the base outline"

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

# The change needs 36 cells, counted by hand from flow/eco.tcl. Fabric half: 18 for the undefined flag (seven nor4, a
# nor2 and two and4 for data bits 31:2 at zero; an xor2 and an and3 for exactly one of bits 1:0; two nor4, a nor2 and
# two and4 for a write of COMMAND; a nor2b), 3 for fabric_start, the held flag's register and its mux, and a nand2
# and two and2 that hold bits 1:0 as 0. Core half: 2 for core_start, the flag's register and its mux. Register block:
# 6 for the response's error (nor4, nor2b and and2 for a table access, two nor2b, an a21o). The two registers take
# the reset tie of the register they follow in the scan chain. Up to 8 more may come from the stage's timing repair.
[[goal]]
figure = "cells_added"
max = 44

# The edit gives 112 nets new or moved pins (flow/eco.tcl prints the count): the 36 outputs of the new cells; 32 data,
# 19 address and 14 other register outputs that the new cells read; the two clock leaves, two reset ties and two scan
# enables that the new registers join; the outputs of the two registers that they follow in their chains; and the 3
# register inputs behind new gates. The detailed router moves neighbours to make room: 24 in the stage's run of this change, 64 in an earlier
# version of it. The bound leaves 68 for them.
[[goal]]
figure = "nets_rerouted"
max = 180

# functional setup at the slow corner and hold at the fast corner: no worse than the sign-off figures of the
# revision in release 1.0 (+0.149303 and +0.108421 ns) by more than 10 ps
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.139303

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.098421

# the bench of the patched copy against faults planted in the patched RTL, and against the RTL of release 1.0
[[fault]]
name = "release_1_0_rtl"
build = "cp rtl/cabac_top.v rtl/cdc_handshake.v rtl/core_regs.v build/eco/source/rtl/"
fails = "bench"

[[fault]]
name = "start_value_ignores_bit_31"
build = "sed -i 's/(fabric_wdata == 32.d1)/(fabric_wdata[30:0] == 31'\\''d1)/' build/eco/source/rtl/cdc_handshake.v"
fails = "bench"

[[fault]]
name = "abort_value_ignores_bit_0"
build = "sed -i 's/(fabric_wdata == 32.d2)/(fabric_wdata[31:1] == 31'\\''d1)/' build/eco/source/rtl/cdc_handshake.v"
fails = "bench"

[[fault]]
name = "undefined_value_reaches_the_thread"
build = "sed -i 's/fabric_wdata\\[1:0\\] & {2{~fabric_undefined}}/fabric_wdata[1:0]/' build/eco/source/rtl/cdc_handshake.v"
fails = "bench"

[[fault]]
name = "undefined_value_answered_okay"
build = "sed -i 's/ | request_undefined;/;/' build/eco/source/rtl/core_regs.v"
fails = "bench"

# each term of the new decode in the fabric half, and the flag's capture in the core half
[[fault]]
name = "reads_of_command_flagged"
build = "sed -i 's/fabric_command   = fabric_write & /fabric_command   = /' build/eco/source/rtl/cdc_handshake.v"
fails = "bench"

[[fault]]
name = "offset_0x0C_flagged_on_every_page"
build = "sed -i 's/ (fabric_addr\\[15:8\\] == 8.h02) &//' build/eco/source/rtl/cdc_handshake.v"
fails = "bench"

[[fault]]
name = "every_thread_register_flagged"
build = "sed -i 's/ & (fabric_addr\\[4:0\\] == 5.h0C)//' build/eco/source/rtl/cdc_handshake.v"
fails = "bench"

[[fault]]
name = "defined_values_flagged"
build = "sed -i 's/~fabric_defined;/fabric_defined;/' build/eco/source/rtl/cdc_handshake.v"
fails = "bench"

[[fault]]
name = "flag_dropped_by_the_core_half"
build = "sed -i 's/ undefined <= hold_undefined;/ undefined <= 1'\\''b0;/' build/eco/source/rtl/cdc_handshake.v"
fails = "bench"
