include = "signoff/rce_pipe.limits.toml"
design = "designs/rce_pipe.json"

[files]
synth = "build/synth/rce_pipe/rce_pipe.v"
def = "build/rce_pipe/results/asap7/rce_pipe/base/6_final.def"
gds = "build/rce_pipe/results/asap7/rce_pipe/base/6_final.gds"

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
