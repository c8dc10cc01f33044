# Router setting for the ECO's setup repair

# By default the router stops resizing where the slack it gains costs more area than its price of 1% of
# the period; the ECO has only a few ends to mend, in a core with room, so it pays more for slack.
set_opt_config -area_per_period 20
