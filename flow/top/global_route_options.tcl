# With M7 free over the partitions in the router's model
# (flow/top/routing_abstract.tcl) and the taller strip, the top's route is
# taken without overflow, as the partition's is.
set global_route_options {-congestion_iterations 50}

# a fresh route ahead of each timing repair (flow/global_route.tcl says why)
set route_before_timing_repair 1
