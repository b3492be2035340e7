# ----------------------------------------------------------------------
# flavour.tcl    threshold-flavour repair of the top on the routed
#                database: the netlist for flat timing, then the swaps
# ----------------------------------------------------------------------

# FLAVOUR_STEP netlist writes the netlist of the second routed repair
# (5_5_resize) for flavour_paths.tcl; FLAVOUR_STEP swap gives the cells
# in FLAVOUR_SWAPS the master that list names and writes 5_6_flavour.
# Each new master has the old one's footprint and pins, so no wire
# changes and the second repair's extraction still holds.

set flow_corners {SS FF}
source flow/setup.tcl

set step $::env(FLAVOUR_STEP)
read_db $build_dir/5_5_resize.odb
set block [ord::get_db_block]

if {$step eq "netlist"} {
    set physical_cells {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
                lappend physical_cells [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_cells $build_dir/5_6_flavour_in.v
    exit 0
}
if {$step ne "swap"} {
    error "FLAVOUR_STEP is $step, not netlist or swap"
}

# The SDC follows the extraction, because the port budgets take their
# reference register from the extracted tree's clock arrivals.
foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/5_5_resize.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_flow_rc
hold_test_pins

set report [open $reports/5_6_flavour.txt w]
proc slack_lines {label} {
    sta::delays_invalid
    foreach corner $::flow_corners {
        set scene [sta::find_scene $corner]
        puts $::report [format "%-32s %.1f ps" ${label}_setup_slack_$corner \
                            [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        puts $::report [format "%-32s %.1f ps" ${label}_hold_slack_$corner \
                            [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
}
slack_lines before

# The list comes from flavour_paths.tcl; a line of another form, a missing
# instance or master, a master other than the listed one or another
# footprint stops the stage.
set swaps 0
set channel [open $::env(FLAVOUR_SWAPS)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^(\S+) (\S+) (\S+)$} $line -> name old new]} {
        error "unparsed line in $::env(FLAVOUR_SWAPS): $line"
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "instance $name not found"
    }
    set from [$inst getMaster]
    set to [[ord::get_db] findMaster $new]
    if {[$from getName] ne $old} {
        error "$name is [$from getName], not $old"
    }
    if {$to eq "NULL"} {
        error "master $new not found"
    }
    if {[$to getWidth] != [$from getWidth] || [$to getHeight] != [$from getHeight]} {
        error "$new has another footprint than $old"
    }
    $inst swapMaster $to
    incr swaps
}
close $channel
puts $report [format "%-32s %d" cells_swapped $swaps]
slack_lines after
close $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/5_6_flavour_electrical.rpt

write_stage 5_6_flavour
