# Router setting for the top's hold repair on the extracted routes

# Hold repair pads only the ends that miss its margin. Without this option the router also pads every end
# that meets hold narrowly, against coupling and variation that sign-off's timing does not model: about
# 1,400 cells at the top.
lappend late_hold_options -hold_missed_only
