# The limits, and the supply sources under the bump array that the
# integration notes state (written by make bump-sources)
name = "pampas_rce_narrow"
include = ["signoff/pampas_rce.limits.toml", "signoff/pampas_rce.narrow.bumps.toml"]
design = "design.json"

# clk and axi_clk come from one clock controller, axi_clk divided by two with
# rising edges aligned
related_clocks = [["clk", "axi_clk"]]

[files]
synth = "build/synth/pampas_rce/pampas_rce.v"
def = "build/narrow/pampas_rce/results/asap7/pampas_rce/narrow/6_final.def"
gds = "build/narrow/pampas_rce/results/asap7/pampas_rce/narrow/6_final.gds"

# The narrow revision is an ECO of the base's final layout: placement,
# buffering, sizing and scan order may change, the logic and the pins may not
[frozen]
start = "build/pampas_rce/results/asap7/pampas_rce/base/6_final.def"
keep = ["logic", "pins"]

# Narrow outline: the base's width, 0.96 of its height
[[goal]]
figure = "die_height_um"
max = 1229.136

[[goal]]
figure = "die_area_um2"
max = 445200

# resets, registered once behind their pins
[[timing.port]]
name = "rst_n"
input_ns = [0.0, 0.35]

[[timing.port]]
name = "axi_rst_n"
input_ns = [0.0, 0.7]

# scan chains, half the shift period on each side
[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 2.5]
output_ns = [0.0, 2.5]

# Scan ports carry nothing in func, so a tenth of the period serves.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 0.07]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 0.07]

# functional ports keep their budgets on the shift clocks
[[timing.port]]
name = "ing*"
modes = ["shift"]
input_ns = [0.0, 0.28]

[[timing.port]]
name = "egr*"
modes = ["shift"]
output_ns = [0.0, 0.315]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_ns = [0.0, 0.7]
output_ns = [0.0, 0.7]

[[timing.port]]
name = "irq"
modes = ["shift"]
output_ns = [0.0, 0.7]

# port environment of the Pampas-RCE specification
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/pampas_rce.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pampas_rce.shift.sdc"]

# The late completion on one pipe, from the same testbench. The bench
# already holds twelve runs, and no other run depends on a pipe's tag phase.
[[extra_bench]]
top = "pampas_rce_tb"
files = ["tb/rce_model.sv", "tb/pampas_rce_tb.sv"]
inc = ["tb"]
timescale = "1ns/1ps"
plusargs = ["+test=late_same_pipe"]

# The partition, placed eight times. Its power at the top is that of its own
# sign-off run, its macros included, so no macro_mw is set here. Its RTL
# stays among the design files.
[[macro]]
name = "rce_pipe"
report = "build/signoff/rce_pipe.narrow/report.json"
lef = "build/narrow/rce_pipe/abstract_6_final/rce_pipe.lef"
gds = "build/narrow/rce_pipe/results/asap7/rce_pipe/narrow/6_final.gds"
lib = { slow = "build/narrow/rce_pipe/abstract_6_final/rce_pipe_slow.lib", typical = "build/narrow/rce_pipe/abstract_6_final/rce_pipe_typical.lib", fast = "build/narrow/rce_pipe/abstract_6_final/rce_pipe_fast.lib" }

# memories inside the partition
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement"

# Descriptor bits that no pipe reads, so the top does not retime them
[[allow]]
what = "unread_input"
names = ["ing*_desc[328]", "ing*_desc[329]", "ing*_desc[330]", "ing*_desc[331]", "ing*_desc[332]", "ing*_desc[333]", "ing*_desc[334]", "ing*_desc[335]", "ing*_desc[336]", "ing*_desc[337]", "ing*_desc[338]", "ing*_desc[339]", "ing*_desc[340]", "ing*_desc[341]", "ing*_desc[342]", "ing*_desc[343]", "ing*_desc[344]", "ing*_desc[345]", "ing*_desc[346]", "ing*_desc[347]", "ing*_desc[348]", "ing*_desc[349]", "ing*_desc[356]", "ing*_desc[357]", "ing*_desc[358]", "ing*_desc[359]"]
reason = "the NSH base header's fields other than its TTL (descriptor bits 349:328 and 359:356) take no part in the lookup or the rewrite"

# AXI4-Lite address bits that select a byte within a word
[[allow]]
what = "unread_input"
names = ["s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_awaddr[0]", "s_axi_awaddr[1]"]
reason = "every register is a 32-bit word at a word address, so address bits 1:0 select nothing; byte lanes of a write are chosen by wstrb"

# The chains' inputs while scan_en is held at 0
[[crossing]]
scheme = "static"
from = ["scan_in*"]
modes = ["func"]
reason = "in func scan_en is held at 0, so no scan flop takes SI and scan_in reaches no state; the chains are timed as synchronous ports in shift"
