# Price of cell area against clock period in the router's repairs (set_opt_config
# -area_per_period, an option of laypnr's own). Sourced by the top's ECO with
# repair_area_per_period set (percent of area that 1% of the period is worth).
set_opt_config -area_per_period $repair_area_per_period
utl::info FLW 938 "repairs price 1% of the period at $repair_area_per_period% of cell area"
