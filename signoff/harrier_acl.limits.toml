# HARRIER-ACL top level: the specification's limits
kind = "block"
kit = "asap7"

# planned 30,000 cells of the top's own logic
cells = 30000

# 3% static drop per rail, shared 1.5% slice and 1.5% top
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M7"

[power]
macro_mw.fakeram7_2048x39 = 1.0

# functional mode, slow corner SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# aclk is clk divided by two, edge-aligned
[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.043]

# scan shift at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# port budgets, from the mean clock arrival at the port registers
[[timing.port]]
name = "hdr_*"
modes = ["func"]
input_ns = [0.0, 0.321]
output_ns = [0.0, 0.286]

[[timing.port]]
name = "res_*"
modes = ["func"]
output_ns = [0.0, 0.357]

[[timing.port]]
name = "pkt_wr_*"
modes = ["func"]
input_ns = [0.0, 0.393]
output_ns = [0.0, 0.393]

[[timing.port]]
name = "s_axi_*"
modes = ["func"]
input_ns = [0.0, 0.571]
output_ns = [0.0, 0.571]

# one key a cycle with no chains and no table traffic
[[goal]]
figure = "bench_lookup_rate_pct"
min = 100.0

# key accepted to result registered, unchained
[[goal]]
figure = "bench_latency_cycles"
max = 22

# outline from four slices at 56% (396.6 x 336.4 um), the spine, the bus strips and the channel
[[goal]]
figure = "die_area_um2"
max = 720000
