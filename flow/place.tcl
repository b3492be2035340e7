# ----------------------------------------------------------------------
# place.tcl    scan stitching, placement and repair of one level
# ----------------------------------------------------------------------

source flow/setup.tcl
source flow/scan.tcl
read_design_db $build_dir/3_pdn.odb

set_flow_rc
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

set port_anchors {}
if {[info exists port_register_groups]} {
    source flow/ports.tcl
    set port_anchors [anchor_port_registers $port_register_groups]
}

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# A quick initial placement gives the flop locations for stitching, so
# that the chains are in the netlist before timing-driven placement.
global_placement -skip_nesterov_place -density $place_density
set chains {}
dict for {clock chain_ids} $scan_domains {
    set flops [scan_flops $clock]
    lappend chains {*}[stitch_scan_chains $flops $chain_ids $scan_edge $scan_max_length \
        scan_in scan_out $scan_keep_off_end]
}
puts "scan chains: $chains"

# ----------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------

# Placement is driven by the timing of the mode as signed off. With the
# test pins free, scan_en's net to every flop would weigh most.
hold_test_pins
global_placement -timing_driven -routability_driven -density $place_density
foreach inst $port_anchors {
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Repair sees the test pins free, so that their nets are repaired too.
free_test_pins
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
foreach tie $tie_cells {
    repair_tie_fanout -separation 5 $tie
}

# ----------------------------------------------------------------------
# Detailed placement
# ----------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cell_area  0.0
set macro_area 0.0
set flavors {R 0 L 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavor] && ![string match TAPCELL* [$master getName]]} {
        dict incr flavors $flavor
        incr cells
    }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set report [open $reports/4_place.txt w]
puts $report [format "%-24s %.1f um2" core_area $core_area]
puts $report [format "%-24s %.1f um2" cell_area $cell_area]
puts $report [format "%-24s %.1f um2" macro_area $macro_area]
puts $report [format "%-24s %.1f %%" utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]]
puts $report [format "%-24s %d" cells $cells]
dict for {flavor count} $flavors {
    puts $report [format "%-24s %d (%.1f%%)" [string tolower $flavor]vt_cells $count [expr {100.0 * $count / $cells}]]
}
puts $report [format "%-24s %s" scan_chains $chains]

# Timing as the flow sees it, with the test pins free
puts $report [format "%-24s %.1f ps" flow_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-24s %.1f ps" flow_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 > $reports/4_place_timing_flow.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/4_place_electrical.rpt

# Timing of the mode as signed off, with the test pins held
hold_test_pins
puts $report [format "%-24s %.1f ps" wns [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-24s %.1f ps" tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
report_wns > $reports/4_place_timing.rpt
report_tns >> $reports/4_place_timing.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 1 >> $reports/4_place_timing.rpt

# Worst failing path into each register group, with its start and depth
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
    regsub -all {\[\d+\]} [get_full_name [$path pin]] {[*]} endpoint
    regsub {/[A-Za-z_]+$} $endpoint {} endpoint
    if {[dict exists $worst $endpoint]} {
        continue
    }
    # Path pins run from the endpoint back to the clock source.
    set start ""
    set levels 0
    foreach pin [lreverse [[$path path] pins]] {
        set name [get_full_name $pin]
        if {$start eq ""} {
            if {[string match */QN $name] || [string match */rd_out* $name] ||
                ([sta::Pin_is_top_level_port $pin] && [get_property $pin direction] eq "input"
                 && ![string match clk* $name])} {
                set start [regsub {/[^/]+$} $name {}]
            }
        } elseif {![sta::Pin_is_top_level_port $pin] && [get_property $pin direction] eq "output"} {
            incr levels
        }
    }
    dict set worst $endpoint [list [sta::time_sta_ui [$path slack]] $start $levels]
}
set summary [open $reports/4_place_endpoints.rpt w]
puts $summary [format "%8s  %-48s  %-48s  %s" slack startpoint endpoints levels]
dict for {endpoint entry} $worst {
    lassign $entry slack start levels
    puts $summary [format "%8.1f  %-48s  %-48s  %d" $slack $start $endpoint $levels]
}
close $summary

write_stage 4_place
