# Strip hit reconstructor, 150 MHz grade: the limits of level shr with clk_core at 6.66 ns, for the
# derivative whose corner-turn banks and pedestal table are built from 256-word macros. Same layers,
# grid, ports, pin order and scan as the 117.5 MHz block. Its outline comes from 52% utilization of its
# own routed design and joins these limits at its RTL freeze.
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
max_delay_ns = 6.66

# Functional clocks, 150 MHz and 25 MHz
[[timing.clock]]
name = "clk_core"
modes = ["func"]
period_ns = 6.66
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
