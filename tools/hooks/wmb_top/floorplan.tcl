# Router setting kept in the top's database from the floorplan on

# The router's repairs add buffers against crosstalk by default: on nets into the partitions or over them,
# and ahead of reset pins. No limit of the specification asks for them, and signoff's timing does not
# count crosstalk. At the top they took 12,397 buffers on the global routes. Turn these cures off; slew,
# load and fanout limits are still repaired.
set_signoff_parts -noise_cures 0

# Keep a buffer on every port. Without it the router's logic rebuilding absorbed the buffers of three
# ports (noc_req_ready, noc_rsp_ready, ring_out_valid), which then met logic directly.
set_opt_config -keep_port_buffers 1
