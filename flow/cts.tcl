# ----------------------------------------------------------------------
# cts.tcl    clock tree and timing repair of one level
# ----------------------------------------------------------------------

set flow_corners {SS FF}
source flow/setup.tcl
source flow/scan.tcl
source flow/clock.tcl
read_design_db $build_dir/4_place.odb

set_flow_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------

# The tree builder would put the macros on a tree of their own, clocked
# well apart from the registers. Their clock pins are taken off before
# the tree and hung on the register tree after it.
set hung_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_clock_pins $master]} {
        continue
    }
    set iterm [$inst findITerm [dict get $macro_clock_pins $master]]
    lappend hung_pins $iterm
    $iterm disconnect
}

# ----------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------

source flow/${design}_clock.tcl

# ----------------------------------------------------------------------
# Macro clock branch
# ----------------------------------------------------------------------

# The macros take a branch of their own from the clock port: a root
# buffer at the port, repeaters towards the macros' clock pins and one
# buffer beside each pin. Delay at the root then brings their mean
# arrival to the registers' mean, so that the macros are clocked with
# the register tree.
if {[llength $hung_pins]} {
    set dbu [$block getDbUnitsPerMicron]
    set clock_port [$block findBTerm clk]
    set port_box [$clock_port getBBox]
    set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
    set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2.0 / $dbu}]
    set pin_x 0.0
    set pin_y 0.0
    foreach iterm $hung_pins {
        lassign [$iterm getAvgXY] found x y
        set pin_x [expr {$pin_x + double($x) / $dbu / [llength $hung_pins]}]
        set pin_y [expr {$pin_y + double($y) / $dbu / [llength $hung_pins]}]
    }

    set net [clock_buffer clk_macro_root $macro_clock_buffer $port_x [expr {$port_y + 2.0}] [$clock_port getNet]]
    set span [expr {abs($pin_x - $port_x) + abs($pin_y - $port_y)}]
    set steps [expr {int(ceil($span / $macro_branch_span))}]
    for {set step 1} {$step < $steps} {incr step} {
        set fraction [expr {double($step) / $steps}]
        set net [clock_buffer clk_macro_branch$step $macro_clock_buffer \
            [expr {$port_x + $fraction * ($pin_x - $port_x)}] \
            [expr {$port_y + $fraction * ($pin_y - $port_y)}] $net]
    }

    foreach iterm $hung_pins {
        set macro [$iterm getInst]
        set box [$macro getBBox]
        lassign [$iterm getAvgXY] found x y
        set side [expr {$x - [$box xMin] < [$box xMax] - $x ? -1 : 1}]
        set edge [expr {$side < 0 ? [$box xMin] : [$box xMax]}]
        set name clk_macro_[regsub -all {[^A-Za-z0-9]} [$macro getName] _]
        set output [clock_buffer $name $macro_clock_buffer \
            [expr {double($edge) / $dbu + $side * ($macro_halo + 1.0)}] [expr {double($y) / $dbu}] $net]
        $iterm connect $output
    }
    detailed_placement

    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set target [mean_arrival [register_clock_pins]]
    match_arrival clk_macro_root $hung_pins $target $macro_clock_buffer $macro_delay_step $macro_delay_limit
}

# ----------------------------------------------------------------------
# Constraints after the tree
# ----------------------------------------------------------------------

# The port budgets count from the mean clock arrival, which only now
# exists, so the SDC is read again with the tree built, after the
# estimate that gives the tree its wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Setup and hold are repaired in the functional mode with the test pins
# held, then hold again with the scan paths of the shift mode in place.
repair_clock_nets
estimate_parasitics -placement
hold_test_pins
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 20
set mode shift
set sdc_file constraints/${design}_shift.sdc
read_constraints
set_propagated_clock [all_clocks]
hold_test_pins
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 20

set mode func
set sdc_file constraints/${design}_func.sdc
read_constraints
set_propagated_clock [all_clocks]
hold_test_pins
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set report [open $reports/5_cts.txt w]
foreach corner $flow_corners {
    set scene [sta::find_scene $corner]
    puts $report [format "%-24s %.1f ps" setup_slack_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $report [format "%-24s %.1f ps" hold_slack_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $report
report_clock_skew > $reports/5_cts_clock.rpt
report_clock_latency -include_internal_latency >> $reports/5_cts_clock.rpt
report_checks -path_delay max -group_path_count 10 -corner SS -digits 1 -fields {slew cap fanout} > $reports/5_cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -corner FF -digits 1 >> $reports/5_cts_timing.rpt

write_stage 5_cts
