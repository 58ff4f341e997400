include = "signoff/mipgen.limits.toml"
design = "design.json"

# The block is large, so the mutant and equivalence proofs get three times the stock time
patience = 3

[files]
synth = "build/mipgen/1_synth.v"
odb = "build/mipgen/final.odb"
gds = "build/mipgen/final.gds"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement, and function holds the test controls at 0"

# The fabric reset is an hclk input on the AHB-Lite budget
[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 1.0]

# In shift mode every port is timed against its shift clock, at 2.0 ns each way
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]
