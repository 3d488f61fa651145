include = "signoff/sbm.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/flow/1_synth.v"
odb = "build/flow/final.odb"
gds = "build/flow/final.gds"

# line buffer, horizon and collocated banks
[[macro]]
name = "fakeram7_256x256"

[[macro]]
name = "fakeram7_64x256"
model = ["views/fakeram7_64x256.v"]

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["flow/sbm_func.sdc"]

[[mode]]
name = "scan"
sdc = ["flow/sbm_scan.sdc"]

# scan chains and the test bypasses come in after synthesis
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched by the flow after synthesis"

# scan ports in functional mode, chain 15 on reg_clk
[[timing.port]]
name = ["scan_in[15]", "scan_out[15]"]
modes = ["func"]
input_ns = [0.0, 1.111]
output_ns = [0.0, 1.111]

# scan ports in functional mode, chains 0 to 14 on clk
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.555]
output_ns = [0.0, 0.555]

# every port in scan mode: the tester takes 3 ns of the 10 ns shift cycle
[[timing.port]]
name = ["*"]
modes = ["scan"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
