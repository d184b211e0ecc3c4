include = "signoff/harrier_acl.limits.toml"
design = "designs/harrier_acl.json"

# clk and aclk come from one clock unit, aclk = clk / 2, edge-aligned
related_clocks = [["clk", "aclk"]]

# the slice views the top is timed by; integration points this at the placed slice's
[vars]
slice_views = "build/acl_slice/abstract"

[[mode]]
name = "func"
sdc = ["constraints/harrier_acl.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/harrier_acl.shift.sdc"]

# Drivers and loads of every port, as the SDCs set them, and the shift mode's port
# delays (40% of 5 ns), which the limits leave open
[[timing.port]]
name = "*"
driver = "BUFx4f_ASAP7_75t_R"
load_ff = 2.0

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

# Scan: the top's eight chains are stitched in layout after global placement, scan_en
# is held low in the functional comparison, and scan_out[7:0] are rewired from their
# ties. Clock gates' SE pins are tied to scan_en in the RTL (acl_clock_gate).
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains of the top are stitched by location after the first global placement"

# BRESP and RRESP answer OKAY (0) or SLVERR (2), so their bit 0 is tied low
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the AXI4-Lite slave answers only OKAY or SLVERR, whose low bit is 0"

# Registers are whole 32-bit words, so the byte offset and the write strobes are not read
[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]", "s_axi_wstrb"]
reason = "the interface specification ignores address bits [1:0] and s_axi_wstrb: every access is a full 32-bit word"

# Scan inputs are static in functional mode. The slices' chain inputs reach the slice
# pins, whose views don't show the scan muxes behind them, so the check takes them for
# crossings.
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "the tester holds scan_in while scan_en is low, and the testbench checks that scan_en stays low in every functional run"

# The merge's register arrays come out of synthesis under names that the rtl check cannot
# pair with the RTL's (u_merge.addr[10][0] in the netlist, u_merge.kind[22] in the RTL).
# The equivalence check of the top proves the synthesized netlist equal to the RTL with
# its registers free, and the routed netlist equal to it register by register.
[[retimed]]
registers = ["u_merge.*"]
reason = "synthesis renames and regroups the merge's register arrays; the top's equivalence check proves the netlist equal to the RTL"

# both resets are outside pins, synchronized in both clock domains by acl_sync
[[crossing]]
scheme = "synchroniser"
from = ["rst_n", "aresetn"]
modes = ["func"]
reason = "asynchronous reset pins, released through two-flop synchronizers in each domain"

# The slice, hardened; its views come from the slice build, one view a corner,
# each written in a session of its own
[[macro]]
name = "acl_slice"
lef = "$slice_views/acl_slice.lef"
gds = "build/acl_slice/final.gds"
lib = { slow = "$slice_views/acl_slice_SS.lib", typical = "$slice_views/acl_slice_TT.lib", fast = "$slice_views/acl_slice_FF.lib" }

# index and action tables: the kit's macro with the project's own model
[[macro]]
name = "fakeram7_2048x39"
model = ["models/fakeram7_2048x39.sv"]

# the slice's entry and metadata SRAMs, simulated inside the slice's RTL
[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.sv"]

[files]
synth = "build/harrier_acl/synth/harrier_acl.v"
def = "build/harrier_acl/final.def"
gds = "build/harrier_acl/final.gds"

# Feed points for the drop analysis: one a 50 um bump pitch on each rail, on the M9
# strap nearest the bump, so the grid is fed only where the top has straps
[power]
sources.VDD = [["M9", 20.000, 25.0], ["M9", 20.000, 75.0], ["M9", 20.000, 125.0], ["M9", 20.000, 175.0], ["M9", 20.000, 225.0], ["M9", 20.000, 275.0], ["M9", 20.000, 325.0], ["M9", 20.000, 375.0], ["M9", 20.000, 425.0], ["M9", 20.000, 475.0], ["M9", 20.000, 525.0], ["M9", 20.000, 575.0], ["M9", 20.000, 625.0], ["M9", 20.000, 675.0], ["M9", 20.000, 725.0], ["M9", 20.000, 775.0], ["M9", 20.000, 825.0], ["M9", 20.000, 875.0], ["M9", 77.600, 25.0], ["M9", 77.600, 75.0], ["M9", 77.600, 125.0], ["M9", 77.600, 175.0], ["M9", 77.600, 225.0], ["M9", 77.600, 275.0], ["M9", 77.600, 325.0], ["M9", 77.600, 375.0], ["M9", 77.600, 425.0], ["M9", 77.600, 475.0], ["M9", 77.600, 525.0], ["M9", 77.600, 575.0], ["M9", 77.600, 625.0], ["M9", 77.600, 675.0], ["M9", 77.600, 725.0], ["M9", 77.600, 775.0], ["M9", 77.600, 825.0], ["M9", 77.600, 875.0], ["M9", 120.800, 25.0], ["M9", 120.800, 75.0], ["M9", 120.800, 125.0], ["M9", 120.800, 175.0], ["M9", 120.800, 225.0], ["M9", 120.800, 275.0], ["M9", 120.800, 325.0], ["M9", 120.800, 375.0], ["M9", 120.800, 425.0], ["M9", 120.800, 475.0], ["M9", 120.800, 525.0], ["M9", 120.800, 575.0], ["M9", 120.800, 625.0], ["M9", 120.800, 675.0], ["M9", 120.800, 725.0], ["M9", 120.800, 775.0], ["M9", 120.800, 825.0], ["M9", 120.800, 875.0], ["M9", 178.400, 25.0], ["M9", 178.400, 75.0], ["M9", 178.400, 125.0], ["M9", 178.400, 175.0], ["M9", 178.400, 225.0], ["M9", 178.400, 275.0], ["M9", 178.400, 325.0], ["M9", 178.400, 375.0], ["M9", 178.400, 425.0], ["M9", 178.400, 475.0], ["M9", 178.400, 525.0], ["M9", 178.400, 575.0], ["M9", 178.400, 625.0], ["M9", 178.400, 675.0], ["M9", 178.400, 725.0], ["M9", 178.400, 775.0], ["M9", 178.400, 825.0], ["M9", 178.400, 875.0], ["M9", 221.600, 25.0], ["M9", 221.600, 75.0], ["M9", 221.600, 125.0], ["M9", 221.600, 175.0], ["M9", 221.600, 225.0], ["M9", 221.600, 275.0], ["M9", 221.600, 325.0], ["M9", 221.600, 375.0], ["M9", 221.600, 425.0], ["M9", 221.600, 475.0], ["M9", 221.600, 525.0], ["M9", 221.600, 575.0], ["M9", 221.600, 625.0], ["M9", 221.600, 675.0], ["M9", 221.600, 725.0], ["M9", 221.600, 775.0], ["M9", 221.600, 825.0], ["M9", 221.600, 875.0], ["M9", 279.200, 25.0], ["M9", 279.200, 75.0], ["M9", 279.200, 125.0], ["M9", 279.200, 175.0], ["M9", 279.200, 225.0], ["M9", 279.200, 275.0], ["M9", 279.200, 325.0], ["M9", 279.200, 375.0], ["M9", 279.200, 425.0], ["M9", 279.200, 475.0], ["M9", 279.200, 525.0], ["M9", 279.200, 575.0], ["M9", 279.200, 625.0], ["M9", 279.200, 675.0], ["M9", 279.200, 725.0], ["M9", 279.200, 775.0], ["M9", 279.200, 825.0], ["M9", 279.200, 875.0], ["M9", 322.400, 25.0], ["M9", 322.400, 75.0], ["M9", 322.400, 125.0], ["M9", 322.400, 175.0], ["M9", 322.400, 225.0], ["M9", 322.400, 275.0], ["M9", 322.400, 325.0], ["M9", 322.400, 375.0], ["M9", 322.400, 425.0], ["M9", 322.400, 475.0], ["M9", 322.400, 525.0], ["M9", 322.400, 575.0], ["M9", 322.400, 625.0], ["M9", 322.400, 675.0], ["M9", 322.400, 725.0], ["M9", 322.400, 775.0], ["M9", 322.400, 825.0], ["M9", 322.400, 875.0], ["M9", 380.000, 25.0], ["M9", 380.000, 75.0], ["M9", 380.000, 125.0], ["M9", 380.000, 175.0], ["M9", 380.000, 225.0], ["M9", 380.000, 275.0], ["M9", 380.000, 325.0], ["M9", 380.000, 375.0], ["M9", 380.000, 425.0], ["M9", 380.000, 475.0], ["M9", 380.000, 525.0], ["M9", 380.000, 575.0], ["M9", 380.000, 625.0], ["M9", 380.000, 675.0], ["M9", 380.000, 725.0], ["M9", 380.000, 775.0], ["M9", 380.000, 825.0], ["M9", 380.000, 875.0], ["M9", 423.200, 25.0], ["M9", 423.200, 75.0], ["M9", 423.200, 125.0], ["M9", 423.200, 175.0], ["M9", 423.200, 225.0], ["M9", 423.200, 275.0], ["M9", 423.200, 325.0], ["M9", 423.200, 375.0], ["M9", 423.200, 425.0], ["M9", 423.200, 475.0], ["M9", 423.200, 525.0], ["M9", 423.200, 575.0], ["M9", 423.200, 625.0], ["M9", 423.200, 675.0], ["M9", 423.200, 725.0], ["M9", 423.200, 775.0], ["M9", 423.200, 825.0], ["M9", 423.200, 875.0], ["M9", 480.800, 25.0], ["M9", 480.800, 75.0], ["M9", 480.800, 125.0], ["M9", 480.800, 175.0], ["M9", 480.800, 225.0], ["M9", 480.800, 275.0], ["M9", 480.800, 325.0], ["M9", 480.800, 375.0], ["M9", 480.800, 425.0], ["M9", 480.800, 475.0], ["M9", 480.800, 525.0], ["M9", 480.800, 575.0], ["M9", 480.800, 625.0], ["M9", 480.800, 675.0], ["M9", 480.800, 725.0], ["M9", 480.800, 775.0], ["M9", 480.800, 825.0], ["M9", 480.800, 875.0], ["M9", 524.000, 25.0], ["M9", 524.000, 75.0], ["M9", 524.000, 125.0], ["M9", 524.000, 175.0], ["M9", 524.000, 225.0], ["M9", 524.000, 275.0], ["M9", 524.000, 325.0], ["M9", 524.000, 375.0], ["M9", 524.000, 425.0], ["M9", 524.000, 475.0], ["M9", 524.000, 525.0], ["M9", 524.000, 575.0], ["M9", 524.000, 625.0], ["M9", 524.000, 675.0], ["M9", 524.000, 725.0], ["M9", 524.000, 775.0], ["M9", 524.000, 825.0], ["M9", 524.000, 875.0], ["M9", 581.600, 25.0], ["M9", 581.600, 75.0], ["M9", 581.600, 125.0], ["M9", 581.600, 175.0], ["M9", 581.600, 225.0], ["M9", 581.600, 275.0], ["M9", 581.600, 325.0], ["M9", 581.600, 375.0], ["M9", 581.600, 425.0], ["M9", 581.600, 475.0], ["M9", 581.600, 525.0], ["M9", 581.600, 575.0], ["M9", 581.600, 625.0], ["M9", 581.600, 675.0], ["M9", 581.600, 725.0], ["M9", 581.600, 775.0], ["M9", 581.600, 825.0], ["M9", 581.600, 875.0], ["M9", 624.800, 25.0], ["M9", 624.800, 75.0], ["M9", 624.800, 125.0], ["M9", 624.800, 175.0], ["M9", 624.800, 225.0], ["M9", 624.800, 275.0], ["M9", 624.800, 325.0], ["M9", 624.800, 375.0], ["M9", 624.800, 425.0], ["M9", 624.800, 475.0], ["M9", 624.800, 525.0], ["M9", 624.800, 575.0], ["M9", 624.800, 625.0], ["M9", 624.800, 675.0], ["M9", 624.800, 725.0], ["M9", 624.800, 775.0], ["M9", 624.800, 825.0], ["M9", 624.800, 875.0], ["M9", 668.000, 25.0], ["M9", 668.000, 75.0], ["M9", 668.000, 125.0], ["M9", 668.000, 175.0], ["M9", 668.000, 225.0], ["M9", 668.000, 275.0], ["M9", 668.000, 325.0], ["M9", 668.000, 375.0], ["M9", 668.000, 425.0], ["M9", 668.000, 475.0], ["M9", 668.000, 525.0], ["M9", 668.000, 575.0], ["M9", 668.000, 625.0], ["M9", 668.000, 675.0], ["M9", 668.000, 725.0], ["M9", 668.000, 775.0], ["M9", 668.000, 825.0], ["M9", 668.000, 875.0], ["M9", 725.600, 25.0], ["M9", 725.600, 75.0], ["M9", 725.600, 125.0], ["M9", 725.600, 175.0], ["M9", 725.600, 225.0], ["M9", 725.600, 275.0], ["M9", 725.600, 325.0], ["M9", 725.600, 375.0], ["M9", 725.600, 425.0], ["M9", 725.600, 475.0], ["M9", 725.600, 525.0], ["M9", 725.600, 575.0], ["M9", 725.600, 625.0], ["M9", 725.600, 675.0], ["M9", 725.600, 725.0], ["M9", 725.600, 775.0], ["M9", 725.600, 825.0], ["M9", 725.600, 875.0], ["M9", 768.800, 25.0], ["M9", 768.800, 75.0], ["M9", 768.800, 125.0], ["M9", 768.800, 175.0], ["M9", 768.800, 225.0], ["M9", 768.800, 275.0], ["M9", 768.800, 325.0], ["M9", 768.800, 375.0], ["M9", 768.800, 425.0], ["M9", 768.800, 475.0], ["M9", 768.800, 525.0], ["M9", 768.800, 575.0], ["M9", 768.800, 625.0], ["M9", 768.800, 675.0], ["M9", 768.800, 725.0], ["M9", 768.800, 775.0], ["M9", 768.800, 825.0], ["M9", 768.800, 875.0]]
sources.VSS = [["M9", 30.800, 25.0], ["M9", 30.800, 75.0], ["M9", 30.800, 125.0], ["M9", 30.800, 175.0], ["M9", 30.800, 225.0], ["M9", 30.800, 275.0], ["M9", 30.800, 325.0], ["M9", 30.800, 375.0], ["M9", 30.800, 425.0], ["M9", 30.800, 475.0], ["M9", 30.800, 525.0], ["M9", 30.800, 575.0], ["M9", 30.800, 625.0], ["M9", 30.800, 675.0], ["M9", 30.800, 725.0], ["M9", 30.800, 775.0], ["M9", 30.800, 825.0], ["M9", 30.800, 875.0], ["M9", 74.000, 25.0], ["M9", 74.000, 75.0], ["M9", 74.000, 125.0], ["M9", 74.000, 175.0], ["M9", 74.000, 225.0], ["M9", 74.000, 275.0], ["M9", 74.000, 325.0], ["M9", 74.000, 375.0], ["M9", 74.000, 425.0], ["M9", 74.000, 475.0], ["M9", 74.000, 525.0], ["M9", 74.000, 575.0], ["M9", 74.000, 625.0], ["M9", 74.000, 675.0], ["M9", 74.000, 725.0], ["M9", 74.000, 775.0], ["M9", 74.000, 825.0], ["M9", 74.000, 875.0], ["M9", 131.600, 25.0], ["M9", 131.600, 75.0], ["M9", 131.600, 125.0], ["M9", 131.600, 175.0], ["M9", 131.600, 225.0], ["M9", 131.600, 275.0], ["M9", 131.600, 325.0], ["M9", 131.600, 375.0], ["M9", 131.600, 425.0], ["M9", 131.600, 475.0], ["M9", 131.600, 525.0], ["M9", 131.600, 575.0], ["M9", 131.600, 625.0], ["M9", 131.600, 675.0], ["M9", 131.600, 725.0], ["M9", 131.600, 775.0], ["M9", 131.600, 825.0], ["M9", 131.600, 875.0], ["M9", 174.800, 25.0], ["M9", 174.800, 75.0], ["M9", 174.800, 125.0], ["M9", 174.800, 175.0], ["M9", 174.800, 225.0], ["M9", 174.800, 275.0], ["M9", 174.800, 325.0], ["M9", 174.800, 375.0], ["M9", 174.800, 425.0], ["M9", 174.800, 475.0], ["M9", 174.800, 525.0], ["M9", 174.800, 575.0], ["M9", 174.800, 625.0], ["M9", 174.800, 675.0], ["M9", 174.800, 725.0], ["M9", 174.800, 775.0], ["M9", 174.800, 825.0], ["M9", 174.800, 875.0], ["M9", 218.000, 25.0], ["M9", 218.000, 75.0], ["M9", 218.000, 125.0], ["M9", 218.000, 175.0], ["M9", 218.000, 225.0], ["M9", 218.000, 275.0], ["M9", 218.000, 325.0], ["M9", 218.000, 375.0], ["M9", 218.000, 425.0], ["M9", 218.000, 475.0], ["M9", 218.000, 525.0], ["M9", 218.000, 575.0], ["M9", 218.000, 625.0], ["M9", 218.000, 675.0], ["M9", 218.000, 725.0], ["M9", 218.000, 775.0], ["M9", 218.000, 825.0], ["M9", 218.000, 875.0], ["M9", 275.600, 25.0], ["M9", 275.600, 75.0], ["M9", 275.600, 125.0], ["M9", 275.600, 175.0], ["M9", 275.600, 225.0], ["M9", 275.600, 275.0], ["M9", 275.600, 325.0], ["M9", 275.600, 375.0], ["M9", 275.600, 425.0], ["M9", 275.600, 475.0], ["M9", 275.600, 525.0], ["M9", 275.600, 575.0], ["M9", 275.600, 625.0], ["M9", 275.600, 675.0], ["M9", 275.600, 725.0], ["M9", 275.600, 775.0], ["M9", 275.600, 825.0], ["M9", 275.600, 875.0], ["M9", 318.800, 25.0], ["M9", 318.800, 75.0], ["M9", 318.800, 125.0], ["M9", 318.800, 175.0], ["M9", 318.800, 225.0], ["M9", 318.800, 275.0], ["M9", 318.800, 325.0], ["M9", 318.800, 375.0], ["M9", 318.800, 425.0], ["M9", 318.800, 475.0], ["M9", 318.800, 525.0], ["M9", 318.800, 575.0], ["M9", 318.800, 625.0], ["M9", 318.800, 675.0], ["M9", 318.800, 725.0], ["M9", 318.800, 775.0], ["M9", 318.800, 825.0], ["M9", 318.800, 875.0], ["M9", 376.400, 25.0], ["M9", 376.400, 75.0], ["M9", 376.400, 125.0], ["M9", 376.400, 175.0], ["M9", 376.400, 225.0], ["M9", 376.400, 275.0], ["M9", 376.400, 325.0], ["M9", 376.400, 375.0], ["M9", 376.400, 425.0], ["M9", 376.400, 475.0], ["M9", 376.400, 525.0], ["M9", 376.400, 575.0], ["M9", 376.400, 625.0], ["M9", 376.400, 675.0], ["M9", 376.400, 725.0], ["M9", 376.400, 775.0], ["M9", 376.400, 825.0], ["M9", 376.400, 875.0], ["M9", 419.600, 25.0], ["M9", 419.600, 75.0], ["M9", 419.600, 125.0], ["M9", 419.600, 175.0], ["M9", 419.600, 225.0], ["M9", 419.600, 275.0], ["M9", 419.600, 325.0], ["M9", 419.600, 375.0], ["M9", 419.600, 425.0], ["M9", 419.600, 475.0], ["M9", 419.600, 525.0], ["M9", 419.600, 575.0], ["M9", 419.600, 625.0], ["M9", 419.600, 675.0], ["M9", 419.600, 725.0], ["M9", 419.600, 775.0], ["M9", 419.600, 825.0], ["M9", 419.600, 875.0], ["M9", 477.200, 25.0], ["M9", 477.200, 75.0], ["M9", 477.200, 125.0], ["M9", 477.200, 175.0], ["M9", 477.200, 225.0], ["M9", 477.200, 275.0], ["M9", 477.200, 325.0], ["M9", 477.200, 375.0], ["M9", 477.200, 425.0], ["M9", 477.200, 475.0], ["M9", 477.200, 525.0], ["M9", 477.200, 575.0], ["M9", 477.200, 625.0], ["M9", 477.200, 675.0], ["M9", 477.200, 725.0], ["M9", 477.200, 775.0], ["M9", 477.200, 825.0], ["M9", 477.200, 875.0], ["M9", 520.400, 25.0], ["M9", 520.400, 75.0], ["M9", 520.400, 125.0], ["M9", 520.400, 175.0], ["M9", 520.400, 225.0], ["M9", 520.400, 275.0], ["M9", 520.400, 325.0], ["M9", 520.400, 375.0], ["M9", 520.400, 425.0], ["M9", 520.400, 475.0], ["M9", 520.400, 525.0], ["M9", 520.400, 575.0], ["M9", 520.400, 625.0], ["M9", 520.400, 675.0], ["M9", 520.400, 725.0], ["M9", 520.400, 775.0], ["M9", 520.400, 825.0], ["M9", 520.400, 875.0], ["M9", 578.000, 25.0], ["M9", 578.000, 75.0], ["M9", 578.000, 125.0], ["M9", 578.000, 175.0], ["M9", 578.000, 225.0], ["M9", 578.000, 275.0], ["M9", 578.000, 325.0], ["M9", 578.000, 375.0], ["M9", 578.000, 425.0], ["M9", 578.000, 475.0], ["M9", 578.000, 525.0], ["M9", 578.000, 575.0], ["M9", 578.000, 625.0], ["M9", 578.000, 675.0], ["M9", 578.000, 725.0], ["M9", 578.000, 775.0], ["M9", 578.000, 825.0], ["M9", 578.000, 875.0], ["M9", 621.200, 25.0], ["M9", 621.200, 75.0], ["M9", 621.200, 125.0], ["M9", 621.200, 175.0], ["M9", 621.200, 225.0], ["M9", 621.200, 275.0], ["M9", 621.200, 325.0], ["M9", 621.200, 375.0], ["M9", 621.200, 425.0], ["M9", 621.200, 475.0], ["M9", 621.200, 525.0], ["M9", 621.200, 575.0], ["M9", 621.200, 625.0], ["M9", 621.200, 675.0], ["M9", 621.200, 725.0], ["M9", 621.200, 775.0], ["M9", 621.200, 825.0], ["M9", 621.200, 875.0], ["M9", 678.800, 25.0], ["M9", 678.800, 75.0], ["M9", 678.800, 125.0], ["M9", 678.800, 175.0], ["M9", 678.800, 225.0], ["M9", 678.800, 275.0], ["M9", 678.800, 325.0], ["M9", 678.800, 375.0], ["M9", 678.800, 425.0], ["M9", 678.800, 475.0], ["M9", 678.800, 525.0], ["M9", 678.800, 575.0], ["M9", 678.800, 625.0], ["M9", 678.800, 675.0], ["M9", 678.800, 725.0], ["M9", 678.800, 775.0], ["M9", 678.800, 825.0], ["M9", 678.800, 875.0], ["M9", 722.000, 25.0], ["M9", 722.000, 75.0], ["M9", 722.000, 125.0], ["M9", 722.000, 175.0], ["M9", 722.000, 225.0], ["M9", 722.000, 275.0], ["M9", 722.000, 325.0], ["M9", 722.000, 375.0], ["M9", 722.000, 425.0], ["M9", 722.000, 475.0], ["M9", 722.000, 525.0], ["M9", 722.000, 575.0], ["M9", 722.000, 625.0], ["M9", 722.000, 675.0], ["M9", 722.000, 725.0], ["M9", 722.000, 775.0], ["M9", 722.000, 825.0], ["M9", 722.000, 875.0], ["M9", 779.600, 25.0], ["M9", 779.600, 75.0], ["M9", 779.600, 125.0], ["M9", 779.600, 175.0], ["M9", 779.600, 225.0], ["M9", 779.600, 275.0], ["M9", 779.600, 325.0], ["M9", 779.600, 375.0], ["M9", 779.600, 425.0], ["M9", 779.600, 475.0], ["M9", 779.600, 525.0], ["M9", 779.600, 575.0], ["M9", 779.600, 625.0], ["M9", 779.600, 675.0], ["M9", 779.600, 725.0], ["M9", 779.600, 775.0], ["M9", 779.600, 825.0], ["M9", 779.600, 875.0]]
