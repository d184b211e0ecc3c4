# HARRIER-ACL slice partition: the specification's limits
kind = "block"
kit = "asap7"

# planned 60,000 cells at 40 entries
cells = 60000

# 3% static drop per rail, shared 1.5% slice and 1.5% top
[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M6"

[power]
macro_mw.fakeram7_64x256 = 1.5

# functional mode, slow corner SS 0.63 V 100 C
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

# scan shift at 200 MHz
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# outline at 56% utilization: 74,680 um2 of cells, taps and SRAMs as routed at RTL freeze
[[goal]]
figure = "die_area_um2"
max = 133400
