# Global route hook: product-rule padding, and the layer adjustments. The stock 25% on
# every layer overflows the channel mouths, where each SRAM's 520 pins escape on M4
# beside about 480 signals that run down the channel. Only M2 and M3 serve pin access,
# so the upper layers keep a small reserve.
source [file join [file dirname [info script]] .. common product_rules.tcl]
product_padding
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3 0.20
set_global_routing_layer_adjustment M4 0.05
set_global_routing_layer_adjustment M5-M6 0.0
