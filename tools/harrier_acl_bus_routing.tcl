# Bus wires of the top on M7 alone, for the router's estimates and its routes: they
# cross the slices, which leave no other layer free
set_net_routing -layers M7 [get_nets {bus_in_wire_* bus_out_wire_*}]
