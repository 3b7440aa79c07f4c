name = "rce_pipe_narrow"
include = "signoff/rce_pipe.limits.toml"
design = "designs/rce_pipe.json"

[files]
synth = "build/synth/rce_pipe/rce_pipe.v"
def = "build/narrow/rce_pipe/results/asap7/rce_pipe/narrow/6_final.def"
gds = "build/narrow/rce_pipe/results/asap7/rce_pipe/narrow/6_final.gds"

# The narrow revision is an ECO of the base's final layout: placement,
# buffering, sizing, scan order and the partition's pins may change, the logic
# may not
[frozen]
start = "build/rce_pipe/results/asap7/rce_pipe/base/6_final.def"
keep = ["logic"]

# Narrow outline, the partition at 58% starting utilization
[[goal]]
figure = "die_height_um"
max = 142.29

[[goal]]
figure = "die_area_um2"
max = 47762

# Partition budgets. Every port is registered next to its pin on both sides
# of the boundary, so each side gets half the period.
[[timing.port]]
name = "*"
input_ns = [0.0, 0.35]
output_ns = [0.0, 0.35]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 4

[[mode]]
name = "func"
sdc = ["constraints/rce_pipe.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_pipe.shift.sdc"]

# rule ways, two a way
[[macro]]
name = "fakeram7_64x256"
model = ["tb/models/fakeram7_64x256.sv"]

# flow banks, two a bank
[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flow swaps every flop for its scan twin and stitches the chains after placement"

# Descriptor bits that no pipe reads
[[allow]]
what = "unread_input"
names = ["in_desc[328]", "in_desc[329]", "in_desc[330]", "in_desc[331]", "in_desc[332]", "in_desc[333]", "in_desc[334]", "in_desc[335]", "in_desc[336]", "in_desc[337]", "in_desc[338]", "in_desc[339]", "in_desc[340]", "in_desc[341]", "in_desc[342]", "in_desc[343]", "in_desc[344]", "in_desc[345]", "in_desc[346]", "in_desc[347]", "in_desc[348]", "in_desc[349]", "in_desc[356]", "in_desc[357]", "in_desc[358]", "in_desc[359]"]
reason = "the NSH base header's fields other than its TTL (descriptor bits 349:328 and 359:356) take no part in the lookup or the rewrite"
