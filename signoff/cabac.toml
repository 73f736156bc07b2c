include = "signoff/cabac.limits.toml"
name = "cabac-$variant"
design = "design.json"
patience = 3

[vars]
variant = "base"

[files]
synth = "build/flow/synth/cabac_top.v"
def = "build/flow/results/ihp-sg13g2/cabac/$variant/6_final.def"
gds = "build/flow/results/ihp-sg13g2/cabac/$variant/6_final.gds"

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
from = ["rst_n", "hresetn"]
modes = ["func"]
reason = "asynchronous assertion, release through reset_sync in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_crossing.*"]
reason = "request and acknowledge of the hclk/clk handshake through sync_cell"

[power]
workload = "test=workload"
