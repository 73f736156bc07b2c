# The outline revision of level cabac: the reduced outline, built from the base outline's scan-inserted netlist
# unchanged. Every target of the base outline stands, so the block's configuration is included too. Its variable
# variant cannot be overridden here: run with -D variant=reduced.
include = ["signoff/cabac_revision.limits.toml", "signoff/cabac.toml"]

# the base outline's database right after its scan chains were stitched, before any repair (flow/scan_netlist.tcl)
[frozen]
start = "build/$flow/results/ihp-sg13g2/cabac/base/3_scan.def"
keep = ["ports", "logic", "pin_order"]
