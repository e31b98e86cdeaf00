# Burst timing aligner sign-off configuration

include = "signoff/bta.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/results/asap7/bta/base/1_2_yosys.v"
odb = "build/flow/results/asap7/bta/base/6_final.odb"
gds = "build/flow/results/asap7/bta/base/6_final.gds"

# Functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

# Scan shift through every chain on scan_clk
[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# Kit macros with the project's own simulation models
[[macro]]
name = "fakeram7_256x32"
model = ["tb/macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_64x28"
model = ["tb/macros/fakeram7_64x28.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/macros/fakeregfile_128x64.sv"]

# Scan added after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis; the RTL ties scan_out low"

# Scan shift budgets: the functional ports are quiet in shift mode and are
# given a tester budget of 3 ns on scan_clk.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
