# The router's own options for the layout scripts' repair steps. Another router gives its own equivalents here, or
# empty lists where it has none.

# hold repair pads only the ends under the margin, and keeps nothing in hand at ends that meet it
set hold_repair_options {-hold_missed_only}

# setup repair of the lane's tree stage: high effort, the slack past the margin spent on area and power, and
# speed priced at 20% of area for 1% of the period, which the loop needs to close
set setup_effort_settings {set_opt_config -effort high -spend_slack 1 -area_per_period 20}
