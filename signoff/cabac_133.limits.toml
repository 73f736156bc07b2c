# Brookite CABAC decoder: the specification's limits for the 133 MHz speed grade of level cabac (top module
# cabac_top), in the outline and pins of the tapeout part; every other target of the outline revision stands
kind = "block"
kit = "ihp-sg13g2"
cells = 60000                  # ceiling: twice the planned 30,000 placed cells at four threads

[limits]
ir_drop_pct = 2.5              # static drop per rail

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1; TopMetal2 belongs to the chip

[timing]
max_delay_ns = 7.5             # longest bound on a crossing or an asynchronous input: one core period

# clocks: core 133 MHz, AHB-Lite fabric 75 MHz, scan shift 25 MHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 7.5
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["func"]
period_ns = 13.333
uncertainty_ns = [0.05, 0.4]

[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = ["hclk"]
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.4]

# port budgets, from the mean clock arrival at the registers
[[timing.port]]
name = ["s_axis_*"]
modes = ["func"]
input_ns = [0.0, 3.3]          # slice-data stream, DMA across the die
output_ns = [0.0, 3.3]
driver = "sg13g2_buf_4"
load_ff = 50

[[timing.port]]
name = ["se_*"]
modes = ["func"]
input_ns = [0.0, 2.9]          # syntax-element link, abutting neighbour
output_ns = [0.0, 2.9]
driver = "sg13g2_buf_4"
load_ff = 15

[[timing.port]]
name = ["ahb_*"]
modes = ["func"]
input_ns = [0.0, 7.3]          # AHB-Lite on hclk
output_ns = [0.0, 7.3]
driver = "sg13g2_buf_4"
load_ff = 30

# hresetn is the bus reset of AHB-Lite, released on an hclk edge
[[timing.port]]
name = ["hresetn"]
modes = ["func"]
input_ns = [0.0, 7.3]
driver = "sg13g2_buf_4"

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 10.0]         # tester, a quarter of the 40 ns shift period
output_ns = [0.0, 10.0]

[[timing.port]]
name = ["*"]
driver = "sg13g2_buf_4"
load_ff = 30

# throughput: bins decoded per 1,000 slots of threads with a slice in progress, over the sustained
# workload run (FIGURE bin_slots_per_mille); at four threads and 133 MHz, 950 bins per 1,000 core cycles
[[goal]]
figure = "bench_bin_slots_per_mille"
min = 950

# outline of the tapeout part: the base width, and 6% of the base height given to the block to the north
# (2,211.84 x 1,301.26 um at most, about 56% utilization)
[[goal]]
figure = "die_area_um2"
max = 2878200
