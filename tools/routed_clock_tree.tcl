# Evens out the routed clock tree of the top (repair_clock_tree, a command of laypnr's
# own), which reroutes and extracts what it changes, with skew as the judge. Sourced by
# the top's ECO with routed_clock_max_skew (ps) set, on the routed database before the
# timing repairs.
repair_clock_tree -max_skew $routed_clock_max_skew -no_timing \
  -extract_args [list -ext_model_file $::env(RCX_RULES)]
utl::info FLW 936 "routed clock tree evened out to at most $routed_clock_max_skew ps"
