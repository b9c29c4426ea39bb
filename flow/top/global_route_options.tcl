# With M7 free over the partitions in the router's model
# (flow/top/routing_abstract.tcl) and the taller strip, the top's route is
# taken without overflow, as the partition's is.
set global_route_options {-congestion_iterations 50}
