# Placement hook after setup repair: the long write-data nets down the channels can
# come out over the slew limit, so slew and capacitance are repaired once more and
# the cells legalized with the product-rule padding
source [file join [file dirname [info script]] product_rules.tcl]
estimate_parasitics -placement
repair_design
product_padding
detailed_placement
check_placement
