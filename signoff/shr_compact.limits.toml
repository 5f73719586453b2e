# Strip hit reconstructor, 117.5 MHz grade in a compact outline: the limits of level shr at 70% utilization,
# with full-load power no higher than the low-power layout's (34.80 mW in sign-off's power check)
kind = "block"
kit = "ihp-sg13g2"

# Ceiling: twice the planned 32,000 cells
cells = 64000

[limits]
ir_drop_pct = 3.0

# Signals on Metal1 to Metal5, grid up to TopMetal1
[routing]
top_layer = "Metal5"
top_supply_layer = "TopMetal1"

# Crossings and asynchronous inputs: one clk_core period
[timing]
max_delay_ns = 8.51

# Functional clocks, 117.5 MHz and 25 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 8.51
uncertainty_ns = [0.05, 0.255]

[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.255]

# Scan shift at 25 MHz on both clocks
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.255]

# West: input stream from the abutting deserializer
[[timing.port]]
name = "s_axis_*"
modes = ["func"]
input_ns = [0.0, 3.4]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 20

# East: cluster stream to the framer across the spine
[[timing.port]]
name = "m_axis_*"
modes = ["func"]
input_ns = [0.0, 4.3]
output_ns = [0.0, 4.3]
driver = "sg13g2_buf_2"
load_ff = 50

# North: APB on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 18.0]
output_ns = [0.0, 18.0]
driver = "sg13g2_buf_2"
load_ff = 20

# Clock ports
[[timing.port]]
name = "clk_core"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "pclk"
driver = "sg13g2_buf_8"

# Full load: back-to-back events of 144 hit strips
[[goal]]
figure = "bench_cycles_per_event"
max = 2304

# Fit latency at four lanes: 64 / 4 + 10
[[goal]]
figure = "bench_fit_latency_cycles"
max = 26

# Compact outline: 1,729.44 x 1,152.90 um, 3:2, from 70% utilization of the low-power layout's routed
# area (695,124 um2 of cells and 663,324 um2 of macros; core 1,714.08 x 1,137.78 um, 301 rows of 3,571 sites)
[[goal]]
figure = "die_area_um2"
min = 1993800
max = 1993950

# Full-load power in sign-off's power check, on the same workload window and corner as the low-power layout
[[goal]]
figure = "power_mw"
max = 34.80
