include = "signoff/harrier_acl.limits.toml"
design = "designs/harrier_acl.json"
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/harrier_acl/synth/harrier_acl.v"
def = "build/harrier_acl/final.def"
gds = "build/harrier_acl/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/harrier_acl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harrier_acl.shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[[macro]]
name = "acl_slice"
lef = "build/acl_slice/abstract/acl_slice.lef"
gds = "build/acl_slice/final.gds"
lib = { slow = "build/acl_slice/abstract/acl_slice_SS.lib", fast = "build/acl_slice/abstract/acl_slice_FF.lib" }

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and reach only two-flop synchronizers"
