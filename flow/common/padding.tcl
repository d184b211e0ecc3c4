# Placement hook: product-rule padding before legalization
source [file join [file dirname [info script]] product_rules.tcl]
product_padding
