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
