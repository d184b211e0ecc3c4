# Placement hook before setup repair: the stock step sets no cell list of its own, so
# the flow's list is applied here, with the product-rule padding for legalization
source [file join [file dirname [info script]] product_rules.tcl]
set_dont_use $::env(DONT_USE_CELLS)
product_padding
