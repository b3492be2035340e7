# ----------------------------------------------------------------------
# mcs_top_route.tcl    global-route settings of the engine top
# ----------------------------------------------------------------------

# In run 011 the first global route left 11 edges over capacity in the
# spine, on M2, M4 and M6, after 30 rounds and two hours, while M7 carried
# 4% of its tracks and M6 17%. The layers from M4 up lend the router more
# of their tracks, and the first route, like the second, is let through
# after 10 rounds with its report kept.
set upper_layer_adjustment {M4-M7 0.15}
set first_route_iterations 10

# In run 021 the incremental router stopped in repair_design (GRT-0228,
# an edge at 100 times its capacity) right after it had taken the clock
# trunk's non-default rule off a net, where the first route had no
# overflow. The top is therefore routed again from the start after its
# repairs.
set full_reroute_after_repair 1

# On the fill stage's extraction of run 024 the trunk, laid on M4 and M5,
# reached the bank pins at 261 to 274 ps against 187 ps estimated, 50 ps
# of it on each split-to-branch net (150 ps of slew). Those nets read
# 32 ohm a micron of guide on the extraction, against 20 on the leaf nets
# at the default rule, so the rule's width did not lower it. The tree's
# nets between buffers therefore take M6 and M7, whose resistance a
# micron is about 40% lower.
set_routing_layers -signal $signal_layers -clock M6-M7
