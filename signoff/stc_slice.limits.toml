# Staircase decoder slice top: limits of the specification

kind = "block"
kit = "asap7"

# Planned size of the top's own logic, as a ceiling twice its estimate of 14,000 cells
cells = 28000

[limits]
# Static drop share of the top; each partition holds the other 0.5% of the 2% per rail
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[power]
macro_mw = { fakeram7_128x64 = 2.5 }

[timing]
# Longest bound on a crossing between clk and pclk or on an asynchronous reset input
max_delay_ns = 0.8889

# Core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.025]

# APB clock, functional
[[timing.clock]]
name = "pclk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# Both clocks in scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

[[timing.clock]]
name = "pclk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# LLR intake from the demapper across a channel
[[timing.port]]
name = "llr_*"
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# Hard decisions to the adjacent outer decoder
[[timing.port]]
name = "hd_*"
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# APB on pclk
[[timing.port]]
name = "apb_*"
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# Scan ports in shift
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 8

# Sustained throughput, one block of 3,584 payload bits per 300 cycles at most
[[goal]]
figure = "bench_cycles_per_block"
max = 300

# Slice outline at RTL freeze: the L within a bounding box of 421.632 x 247.32 um
# (the figure counts the bounding box, the notch included)
[[goal]]
figure = "die_area_um2"
max = 104279
