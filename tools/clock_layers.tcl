# Non-leaf clock nets on the clock layers alone, in the estimates, both routers and
# the repairs that follow (set_net_routing, a command of laypnr's own). Sourced by the
# product rule with trunk_nets and clock_layers set.
set trunk_objects [get_nets [lmap name $trunk_nets {string map {[ \\[ ] \\]} $name}]]
set_net_routing -layers $clock_layers $trunk_objects
utl::info FLW 934 "clock trunks held to $clock_layers: [llength $trunk_nets] nets"
