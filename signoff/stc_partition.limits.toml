# Staircase decoder partition: limits of the specification

kind = "block"
kit = "asap7"

# Planned size, as a ceiling twice the partition estimate of 27,000 cells
cells = 54000

[limits]
# Static drop share of a partition; the slice top holds the other 1.5% of the 2% per rail
ir_drop_pct = 0.5

[routing]
top_layer = "M5"

[power]
macro_mw = { fakeregfile_64x64 = 2.0 }

# Core clock, functional
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.8889
uncertainty_ns = [0.010, 0.025]

# Core clock, scan shift
[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.025]

# Partition outline at RTL freeze: 97.2 x 133.38 um, which holds the eight
# register files and the logic at 50% utilization
[[goal]]
figure = "die_area_um2"
max = 12965
