# rce_pipe: one pipe, a hardened partition placed eight times

kind = "block"
kit = "asap7"

# twice the planned 36,000 cells
cells = 72000

[limits]
# 3% static drop per rail, shared: 1.0% in the partition, 2.0% at the top
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power.macro_mw]
fakeram7_64x256 = 4.0
fakeregfile_128x64 = 1.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# 5 of 6 cycles at 700 ps
[[goal]]
figure = "bench_pipe_gdesc_per_s"
min = 1.19

[[goal]]
figure = "bench_latency_cycles"
max = 11

# Outline at 56% starting utilization of the frozen netlist's cells and
# macros (3,574 um2 and 24,032 um2), with room for the placement grid
[[goal]]
figure = "die_area_um2"
max = 50300
