# Setup repair of the placed design, after the design rules are repaired and before the
# legalization. Hold waits for the clock tree.
estimate_parasitics -placement
repair_timing -setup -repair_tns 100
