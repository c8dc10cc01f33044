# Router setting kept in the top's database from the floorplan on

# The router's repairs add buffers against crosstalk by default: on nets into the partitions or over them,
# and ahead of reset pins. No limit of the specification asks for them, and signoff's timing does not
# count crosstalk. At the top they took 12,397 buffers on the global routes. Turn these cures off; slew,
# load and fanout limits are still repaired.
set_signoff_parts -noise_cures 0
