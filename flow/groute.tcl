# ----------------------------------------------------------------------
# groute.tcl    global routing and repair of one level
# ----------------------------------------------------------------------

set flow_corners {SS FF}
source flow/setup.tcl

read_db $build_dir/5_cts.odb
set_flow_rc

# The tree is built, so the port budgets count from the registers' mean
# clock arrival. The SDC follows the placement estimate, so that its
# reference register is picked on the tree's wired arrivals.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers -clock $clock_layers
# A level's own global-route settings, where it has them
if {[file exists flow/${design}_route.tcl]} {
    source flow/${design}_route.tcl
}
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
if {[info exists upper_layer_adjustment]} {
    set_global_routing_layer_adjustment {*}$upper_layer_adjustment
}
set_propagated_clock [all_clocks]
hold_test_pins

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# The top's long exchange nets stay on M2 and M4 unless the router
# weighs layer resistance for its critical nets.
set route_options {}
if {[info exists resistance_aware_routing] && $resistance_aware_routing} {
    lappend route_options -resistance_aware
}
set first_route_options [list -congestion_iterations 30]
if {[info exists first_route_iterations]} {
    set first_route_options [list -congestion_iterations $first_route_iterations -allow_congestion]
}
global_route -guide_file $build_dir/route.guide {*}$first_route_options \
    -congestion_report_file $reports/5_1_groute_congestion.rpt -verbose {*}$route_options
estimate_parasitics -global_routing
set report [open $reports/5_1_groute.txt w]
foreach corner $flow_corners {
    set scene [sta::find_scene $corner]
    puts $report [format "%-24s %.1f ps" before_setup_slack_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $report [format "%-24s %.1f ps" before_hold_slack_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}

# ----------------------------------------------------------------------
# Repair on routed estimates
# ----------------------------------------------------------------------

# Routed wires came out longer than the global route's, and a buffer with
# 36 loads then missed the slew limit by 4% at sign-off, so repair keeps a
# fifth of the limit in hand.
#
# At the top the incremental router stopped in repair_design (GRT-0228,
# an edge at 100 times its capacity) right after it had taken the clock
# trunk's non-default rule off a net to relieve congestion, in run 021,
# whose first route had no overflow. There the repairs are made on the
# first route's estimate, with changed nets estimated from placement,
# and the level is then routed again from the start.
set incremental [expr {![info exists full_reroute_after_repair] || !$full_reroute_after_repair}]
if {$incremental} {
    global_route -start_incremental
}
repair_design -slew_margin 20 -cap_margin 10
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 20
detailed_placement

# At the top the incremental route after repair ended in overflow in run
# 008 where the first route had none. It is let through to detailed
# routing, which has the real tracks, and its report is kept.
if {$incremental} {
    global_route -end_incremental -congestion_report_file $reports/5_1_groute_congestion_final.rpt \
        -allow_congestion {*}$route_options
} else {
    global_route -guide_file $build_dir/route.guide -congestion_iterations 30 -allow_congestion \
        -congestion_report_file $reports/5_1_groute_congestion_final.rpt -verbose {*}$route_options
}
global_connect
estimate_parasitics -global_routing

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

foreach corner $flow_corners {
    set scene [sta::find_scene $corner]
    puts $report [format "%-24s %.1f ps" setup_slack_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $report [format "%-24s %.1f ps" hold_slack_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    puts $report [format "%-24s %.1f ps" setup_tns_$corner [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]]]
}
close $report
report_checks -path_delay max -group_path_count 10 -corner SS -digits 1 -fields {slew cap fanout} > $reports/5_1_groute_timing.rpt
report_checks -path_delay min -group_path_count 10 -corner FF -digits 1 >> $reports/5_1_groute_timing.rpt

write_stage 5_1_groute
