# ----------------------------------------------------------------------
# final.tcl    hand-off database, netlist and parasitics of one level
# ----------------------------------------------------------------------

source flow/setup.tcl

# The top's last repair is its second round (resize.tcl).
set final_source [expr {[info exists ::env(FINAL_SOURCE)] ? $::env(FINAL_SOURCE) : "5_4_eco"}]
read_db $build_dir/$final_source.odb

# ----------------------------------------------------------------------
# Database, DEF and netlist
# ----------------------------------------------------------------------

# Written ahead of extraction, which drops the router's patches.
write_db $build_dir/6_final.odb
write_def $build_dir/6_final.def
set physical_cells {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
            lappend physical_cells [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_cells $build_dir/6_final.v

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build_dir/6_final.spef

# ----------------------------------------------------------------------
# Timing
# ----------------------------------------------------------------------

# extract_parasitics leaves the timer without parasitics, so the SPEF is
# read back. The SDC follows it, because the port budgets take their
# reference register from the clock arrivals of the extracted tree.
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
hold_test_pins

# ----------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------

set report [open $reports/6_final.txt w]
puts $report [format "%-24s %.1f ps" setup_slack_SS [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "%-24s %.1f ps" hold_slack_SS [sta::time_sta_ui [sta::worst_slack_cmd min]]]
puts $report [format "%-24s %.1f ps" setup_tns_SS [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $report
report_checks -path_delay max -group_path_count 10 -digits 1 -fields {slew cap fanout} > $reports/6_final_timing.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 >> $reports/6_final_timing.rpt
report_clock_skew >> $reports/6_final_timing.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_final_electrical.rpt
