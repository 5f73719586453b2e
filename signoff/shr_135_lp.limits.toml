# Strip hit reconstructor, low-power layout of the 135 MHz grade: the limits of level shr with clk_core at
# 7.40 ns, and full-load power at least 10% below the 135 MHz grade's release 1.3 layout (45.05 mW in
# sign-off's power check). Same outline, pins, layers, grid, ports and scan as the 117.5 MHz block.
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
max_delay_ns = 7.40

# Functional clocks, 135 MHz and 25 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 7.40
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

# Full load in cycles, as at 117.5 MHz: back-to-back events of 144 hit strips
[[goal]]
figure = "bench_cycles_per_event"
max = 2304

# Fit latency at four lanes: 64 / 4 + 10
[[goal]]
figure = "bench_fit_latency_cycles"
max = 26

# The 117.5 MHz outline, so that the grades are interchangeable at the top level
[[goal]]
figure = "die_area_um2"
min = 2700700
max = 2700800

# Full-load power in sign-off's power check, on the same workload window and corner as release 1.3
[[goal]]
figure = "power_mw"
max = 40.54
