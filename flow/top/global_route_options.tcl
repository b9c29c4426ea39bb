# With M7 free over the partitions in the router's model
# (flow/top/routing_abstract.tcl) and the taller strip, the top's route is
# taken without overflow, as the partition's is.
set global_route_options {-congestion_iterations 50}

# a fresh route ahead of each timing repair (flow/global_route.tcl says why)
set route_before_timing_repair 1

# Each electrical repair at the top finds 235 to 363 wires over 120 um,
# since legalization moves their repeaters off the partitions again, and
# inserts as many buffers. The last one, after the last timing repair,
# left -70.4 ps of setup with them, so it repairs slew and capacitance only.
set final_repair_design_options {-slew_margin 15 -cap_margin 15}

# Long wires with neighbours on both sides extracted 1.3 to 1.4 times the
# kit's average capacitance at the top (runs/top-closure.rst): the last
# electrical repair sees every wire so (flow/global_route.tcl).
set electrical_repair_capacitance_scale 1.4

