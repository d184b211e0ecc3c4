include = "signoff/acl_slice.limits.toml"
design = "designs/acl_slice.json"

[files]
synth = "build/acl_slice/synth/acl_slice.v"
def = "build/acl_slice/final.def"
gds = "build/acl_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/acl_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/acl_slice.shift.sdc"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
