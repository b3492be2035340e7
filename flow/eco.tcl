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
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
remove_fillers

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

set added {}
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set footprint [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
    if {[dict exists $before $name] && [regsub {_ASAP7_75t_(R|L|SL)$} [dict get $before $name] {}] eq $footprint} {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    } else {
        lappend added $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# The nets of every new or resized cell lose their old wires and are
# routed again. A change of threshold flavour keeps the footprint. So do
# the nets of cells whose pins the router found without an access point
# in an earlier attempt (eco.sh).
set stuck_file $build_dir/5_4_eco_stuck.txt
set stuck {}
if {[file exists $stuck_file]} {
    set channel [open $stuck_file]
    set stuck [split [string trim [read $channel]] "\n"]
    close $channel
}
set touched {}
foreach name $stuck {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        error "$stuck_file: no cell $name"
    }
    lappend added $inst
}
foreach inst $added {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
puts $report [format "%-28s %d" cells_added_or_resized [expr {[llength $added] - [llength $stuck]}]]
puts $report [format "%-28s %d" nets_rerouted [dict size $touched]]
global_route -end_incremental {*}$route_options

# A detailed route of an unchanged layout can stop on a pin without an
# access point (DRT-1231), so it runs only when buffers were added. The
# pin is often on an untouched net beside a new buffer. Its cell is then
# noted and the stage ends with status 3, so that eco.sh runs it again
# with that cell's nets rerouted too: a second detailed route in the same
# session reroutes the whole layout.
if {[llength $added]} {
    utl::teeStringBegin
    set stopped [catch {detailed_route -output_drc $reports/5_4_eco_drc.rpt -verbose 1} message]
    set output [utl::teeStringEnd]
    if {$stopped} {
        if {![regexp {Pin (\S+)/[^/\s]+ does not have access point} $output -> inst_name]} {
            error "detailed route stopped: $message"
        }
        set channel [open $stuck_file a]
        puts $channel $inst_name
        close $channel
        puts "detailed route stopped at $inst_name; the stage runs again"
        exit 3
    }
}
puts $report [format "%-28s %d" stuck_cells_rerouted [llength $stuck]]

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
