# ----------------------------------------------------------------------
# views.tcl    abstract and timing view of a hardened level
# ----------------------------------------------------------------------

# One corner a session, because with several loaded every view would
# take the slow corner's clock-to-output.
set flow_corners [string toupper $::env(VIEW_CORNER)]
source flow/setup.tcl
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef

# The view is written from the functional SDC as sign-off reads it, with
# the tree built and without a driver on clk, which would be counted into
# every arc.
set flow_clock_undriven 1
set ::clock_tree_built 1
read_sdc constraints/${design}_func.sdc
set_propagated_clock [all_clocks]

# The model adds the load on each output to its arcs, so the parasitics
# are read again without the SDC's output load, which they would
# otherwise carry as well (12 ps on the bank's scan_out[15] at SS).
set_load 0 [all_outputs]
read_spef $build_dir/6_final.spef

set corner [string tolower $flow_corners]
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/${design}_$corner.lib

# The top balances its own registers against the mean register arrival
# inside the block at SS.
if {$corner eq "ss"} {
    write_abstract_lef -bloat_occupied_layers $build_dir/$design.lef
    set latency [open $build_dir/${design}_clock.txt w]
    puts $latency [format %.1f [mean_clock_arrival clk]]
    close $latency
}
