# pampas_rce: top level with eight rce_pipe partitions

kind = "block"
kit = "asap7"

# twice the planned 22,000 cells of the top's own logic
cells = 44000

[limits]
# 3% static drop per rail, shared: 2.0% at the top, 1.0% in each partition
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.7
uncertainty_ns = [0.008, 0.021]

# AXI4-Lite, divided from clk by two
[[timing.clock]]
name = "axi_clk"
modes = ["func"]
period_ns = 1.4
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.021]

# parser abuts the west edge
[[timing.port]]
name = "ing*"
modes = ["func"]
input_ns = [0.0, 0.28]

# header editor across a channel on the east edge
[[timing.port]]
name = "egr*"
modes = ["func"]
output_ns = [0.0, 0.315]

# half of the 1,400 ps AXI period each way
[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

# interrupt, registered on axi_clk beside the AXI4-Lite interface
[[timing.port]]
name = "irq"
modes = ["func"]
output_ns = [0.0, 0.7]

# 5 of 6 cycles at 700 ps in each of the eight pipes
[[goal]]
figure = "bench_pipe_gdesc_per_s"
min = 1.19

[[goal]]
figure = "bench_latency_cycles"
max = 11

# Outline at the starting utilization: eight partitions of at most
# 50,300 um2 stacked with their channels and the control strip
[[goal]]
figure = "die_area_um2"
max = 471000

# About 3.5 times as tall as wide; the narrow outline gives up the north 4%
# of the height, so the lower bound also serves it
[[goal]]
figure = "aspect_ratio"
value = "die_height_um / die_width_um"
min = 3.15
max = 3.7
