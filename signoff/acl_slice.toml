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

# the index and action SRAMs of the top, which the slice's bench runs around it
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# Port budgets of the slice. Its inputs are sampled by the input register at the pin
# edge and its outputs leave from the output register there, so the top's dispatch and
# merge registers get 60% of the cycle outside the slice (428.4 ps at 714 ps, 3 ns in shift).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.4284]
output_ns = [0.0, 0.4284]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10
