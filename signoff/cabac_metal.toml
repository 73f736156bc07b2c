# Release 1.3 of level cabac: a metal-only change on release 1.2's routed database through its spare cells (the
# crossing's re-arming after a core reset, and the tapeout outline's ID), made by flow/metal.tcl (make metal). The
# design is the twice-patched copy (make metal-source) with its own synthesis (make metal-synth), and every target
# of the outline revision stands.
include = "signoff/cabac_eco.limits.toml"
name = "cabac-metal"
design = "build/metal/source/design.json"
patience = 3

[vars]
flow = "flow"

[files]
synth = "build/metal/synth/cabac_top.v"
def = "build/$flow/results/ihp-sg13g2/cabac/metal/6_final.def"
gds = "build/$flow/results/ihp-sg13g2/cabac/metal/6_final.gds"

# release 1.2's routed database, as the DEF that sign-off reads
[frozen]
start = "build/$flow/results/ihp-sg13g2/cabac/spares/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
except = ["spare_18_flop", "spare_18_buf", "spare_15_flop", "spare_00_flop"]
reason = "the three spare registers that the change uses become sinks of the clock tree: the two of clk on the leaf of the link synchronizer, the one of hclk on a spare buffer that becomes a leaf of its own, since every hclk leaf near the crossing drives eight registers (Liberty's fanout limit); no cell of the tree is added, moved or resized"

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
scheme = "synchroniser"
from = ["spare_18_flop"]
reason = "the fabric half's unarmed level (u_crossing.unarmed of the RTL, a spare register of release 1.2) reaches the core half through two spare registers of clk in series, u_crossing.u_unarmed_sync of the RTL"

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

# Goals written before the stage's first run (runs/metal.rst, Plan): a metal-only change adds, removes, moves and
# resizes no cell.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The 35 nets whose pins change (make metal-plan, written before the stage's first run), and the routed nets
# with a pin within 9 um of the 16 cells that gain or lose a connection (343): release 1.2's router moved only nets
# within 9 um of a new cell, and its bound, which allowed 50 such neighbours, was missed at 187.
[[goal]]
figure = "nets_rerouted"
max = 378

# functional setup at the slow corner and hold at the fast corner: no worse than the sign-off figures of the
# revision in release 1.0 (+0.149303 and +0.108421 ns) by more than 10 ps
[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.139303

[[goal]]
figure = "hold_slack_func_fast_1p32V_m40C_ns"
min = 0.098421

# the bench of the twice-patched copy against release 1.2's crossing and against each term of the new
# re-arming logic and of the ID
[[fault]]
name = "release_1_2_crossing"
build = "patch -s -R -p1 -d build/metal/source < metal/rtl.patch && sed -i 's/32.h43414201;/32'\\''h43414202;/' build/metal/source/rtl/ahb_slave.v"
fails = "bench"

[[fault]]
name = "unarmed_stuck_at_1"
build = "sed -i 's/unarmed             <= .*;/unarmed             <= 1'\\''b1;/' build/metal/source/rtl/cdc_handshake.v"
fails = "bench"

[[fault]]
name = "armed_without_unarmed_seen"
build = "sed -i 's/(armed | (~request_seen & unarmed_seen))/(armed | ~request_seen)/' build/metal/source/rtl/cdc_handshake.v"
fails = "bench"

# request and unarmed change at the same hclk edge, so only a synchronizer that resolves late shows this term:
# the crossing's own bench injects that
[[fault]]
name = "armed_without_request_seen_low"
build = "sed -i 's/(armed | (~request_seen & unarmed_seen))/(armed | unarmed_seen)/' build/metal/source/rtl/cdc_handshake.v"
command = "tools/crossing_inject.sh"
says = "crossing_inject: FAIL"

[[fault]]
name = "id_of_release_1_2"
build = "sed -i 's/32.h43414202;/32'\\''h43414201;/' build/metal/source/rtl/ahb_slave.v"
fails = "bench"

[[fault]]
name = "id_low_byte_03"
build = "sed -i 's/32.h43414202;/32'\\''h43414203;/' build/metal/source/rtl/ahb_slave.v"
fails = "bench"

[[fault]]
name = "id_low_byte_00"
build = "sed -i 's/32.h43414202;/32'\\''h43414200;/' build/metal/source/rtl/ahb_slave.v"
fails = "bench"
