include = "signoff/pcd_slice.limits.toml"
design = "design.json"
patience = 4

[files]
synth = "build/pcd_slice/synth/pcd_slice.v"
odb = "build/pcd_slice/final/pcd_slice.odb"
gds = "build/pcd_slice/final/pcd_slice.gds"

[[macro]]
name = "fakeram_256x64"

[[mode]]
name = "func"
sdc = ["constraints/pcd_slice.func.sdc", "constraints/pcd_slice.derate.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pcd_slice.shift.sdc", "constraints/pcd_slice.derate.sdc"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by the flow after synthesis"

[power]
mode = "func"
workload = "test=workload"
