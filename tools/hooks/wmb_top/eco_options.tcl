# Router setting for the ECO's setup repair

# By default the router stops resizing where the slack it gains costs more area than its price of 1% of
# the period; the ECO has only a few ends to mend, in a core with room, so it pays more for slack.
set_opt_config -area_per_period 20

# Hold repair pads only the ends that miss its margin. Without this option the router also pads every end
# that meets hold narrowly, against coupling and variation that sign-off's timing does not model: about
# 1,300 cells at the top, which cannot help the data-array ports that decide the worst hold slack.
lappend late_hold_options -hold_missed_only
