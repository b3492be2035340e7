# ----------------------------------------------------------------------
# eco.tcl    slew and hold repair on the routed database
# ----------------------------------------------------------------------

set flow_corners {SS FF}
source flow/setup.tcl

read_db $build_dir/5_3_fill.odb
set block [ord::get_db_block]

# Extracted parasitics of the routed layout at both corners; the kit has
# one set of RC rules. The SDC follows them, because the port budgets take
# their reference register from the extracted tree's clock arrivals.
foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/5_3_fill.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_dont_use $dont_use_cells
hold_test_pins

set report [open $reports/5_4_eco.txt w]
proc slack_lines {label} {
    foreach corner $::flow_corners {
        set scene [sta::find_scene $corner]
        puts $::report [format "%-28s %.1f ps" ${label}_setup_slack_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        puts $::report [format "%-28s %.1f ps" ${label}_hold_slack_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}
slack_lines before

# ----------------------------------------------------------------------
# Slew and hold repair
# ----------------------------------------------------------------------

# Only the new buffers may move, so every placed cell is locked while they
# are legalized. The margin covers the few ps by which flat timing reads
# hold inside a block worse than the block alone.
set hold_margin 10
if {![info exists eco_wire_repair]} {
    set eco_wire_repair 0
}
source flow/reroute.tcl
remove_fillers
set snapshot [layout_snapshot]

# At the top, the repair's new nets span the spine. Routed with the
# router's default settings they took M2 and M3 for most of their length
# (run 012: 215 um, half on M2), so they get the global-route stage's
# layer settings and resistance-aware routing here. As in that stage, the
# incremental route is let through with congestion left for the detailed
# route, since the adjustments count against a fully routed layout.
set route_options {}
if {$eco_wire_repair} {
    set_routing_layers -signal $signal_layers -clock $clock_layers
    set_global_routing_layer_adjustment $signal_layers $layer_adjustment
    if {[file exists flow/${design}_route.tcl]} {
        source flow/${design}_route.tcl
    }
    if {[info exists upper_layer_adjustment]} {
        set_global_routing_layer_adjustment {*}$upper_layer_adjustment
    }
    if {[info exists resistance_aware_routing] && $resistance_aware_routing} {
        lappend route_options -resistance_aware
    }
    lappend route_options -allow_congestion
}
global_route -start_incremental

# Global-route parasitics put long spine nets at about half the slew
# that extraction gives them, so slew is repaired again here.
# Without wire RC the repair can only resize, which left the top's long
# select nets at 0.41 ns. The bank signs off with resizing alone.
if {$eco_wire_repair} {
    set_flow_rc
}
repair_design -slew_margin 10 -cap_margin 10

# Extraction also shows setup misses on long spine nets that the global
# route's estimates put on faster layers.
if {$eco_wire_repair} {
    repair_timing -setup -setup_margin 0 -skip_last_gasp -max_buffer_percent 5
    slack_lines after_setup_repair
}

repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 5
set mode shift
set sdc_file constraints/${design}_shift.sdc
read_constraints
set_propagated_clock [all_clocks]
hold_test_pins
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 5

legalize_changed $snapshot
lassign [reroute_changed $snapshot $build_dir/5_4_eco_stuck.txt $reports/5_4_eco_drc.rpt $route_options] \
    cells nets stuck steps seconds
puts $report [format "%-28s %d" cells_added_or_resized $cells]
puts $report [format "%-28s %d" nets_rerouted $nets]
puts $report [format "%-28s %d" stuck_cells_rerouted $stuck]
puts $report [format "%-28s %s" detailed_route_violations $steps]
puts $report [format "%-28s %d s" detailed_route_time $seconds]

# ----------------------------------------------------------------------
# Filler and reports
# ----------------------------------------------------------------------

set fillers {}
foreach flavor {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose
global_connect

set mode func
set sdc_file constraints/${design}_func.sdc
read_constraints
set_propagated_clock [all_clocks]
hold_test_pins
estimate_parasitics -global_routing
slack_lines after_estimated
close $report

write_stage 5_4_eco
