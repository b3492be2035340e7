# ----------------------------------------------------------------------
# resize.tcl    second routed repair of the top, one pass, judged on the
#               extraction of the stage before it
# ----------------------------------------------------------------------

# The first routed repair (eco.tcl) splits long nets with buffers sized
# for estimated wires. In run 013 the new nets lay on the upper layers,
# and still a BUFx2 drove 55.4 fF at 363 ps of slew on an exchange path
# that missed setup by 161 ps in flat timing, while that repair's own
# estimate gave +8.7 ps. This repair reads an extraction and sizes
# drivers, so that most nets keep their extracted wire; only where the
# widest driver or a long wire misses slew does it split a net.
#
# resize.sh runs it in passes (RESIZE_PASS): pass 1 reads the first
# routed repair, each later pass the pass before it, since every net a
# pass touches is routed again. In run 014 those new wires had up to 36%
# more resistance than the ones judged, and four load pins ended 5 to 26
# ps over the slew limit that the single pass had met by its own figures.

set flow_corners {SS FF}
source flow/setup.tcl

set pass $::env(RESIZE_PASS)
set input [expr {$pass == 1 ? "5_4_eco" : "5_5_resize"}]
read_db $build_dir/$input.odb
set block [ord::get_db_block]
set spef $build_dir/$input.spef
proc read_extraction {} {
    foreach corner $::flow_corners {
        read_spef -corner $corner $::spef
    }
}

# The SDC follows the extraction, because the port budgets take their
# reference register from the extracted tree's clock arrivals.
read_extraction
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
set_flow_rc
set_dont_use $dont_use_cells
hold_test_pins

# The specification's slew limit, less the margin that repair keeps
set slew_limit  320
set slew_margin 10
set max_rounds  8
proc repair_slew_limit {} {
    set_max_transition [expr {$::slew_limit - $::slew_margin}] [current_design]
}
repair_slew_limit

set report [open $reports/5_5_resize.txt [expr {$pass == 1 ? "w" : "a"}]]
puts $report "pass $pass, on $input and its extraction"
# Each line names its step; the pass's worst slacks are returned. After
# the sizing, incremental timing read a worst setup slack of -987.6 ps at
# SS where a full report gave +17.4 ps (run 015), so each summary, and
# each round of the slew repair, starts from a full update.
proc slack_lines {label} {
    sta::delays_invalid
    set worst {}
    foreach corner $::flow_corners {
        set scene [sta::find_scene $corner]
        set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
        set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
        puts $::report [format "  %-40s %.1f ps" ${label}_setup_slack_$corner $setup]
        puts $::report [format "  %-40s %.1f ps" ${label}_hold_slack_$corner $hold]
        lappend worst $setup $hold
    }
    set violators [llength [slew_violators]]
    set view [llength [view_violators]]
    puts $::report [format "  %-40s %d" ${label}_slew_violations $violators]
    puts $::report [format "  %-40s %d" ${label}_bank_input_slew $view]
    incr violators $view
    flush $::report
    return [list [tcl::mathfunc::min {*}$worst] $violators]
}

# Load pins over the design's slew limit, from the checker's report. A
# line of another form stops the stage.
proc slew_violators {} {
    set file $::build_dir/5_5_resize_slew.rpt
    report_check_types -max_slew -violators > $file
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    set pins {}
    foreach line $lines {
        if {[regexp {^\s*$} $line] || $line eq "max slew" || [regexp {^-+$} $line]
            || [regexp {^Pin\s+Limit\s+Slew\s+Slack$} $line]} {
            continue
        }
        if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)$} $line -> pin]} {
            error "$file: unparsed line '$line'"
        }
        lappend pins $pin
    }
    return [lsort -unique $pins]
}

# The bank's timing view holds one setup value a pin, taken behind the
# BUFx4 that the bank's constraints drive its inputs with (some 15 ps of
# slew). A slower edge delays the bank's first cell beyond the view: in
# run 014 u_bank3/trc_data[28] arrived at 188 ps, and flat timing read the
# path 45.5 ps worse than the view. Bank inputs within reach of setup are
# held to a slew near the view's, as load pins of the slew repair.
set view_slew  80
set view_slack 60
proc view_violators {} {
    set pins {}
    foreach pin [get_pins u_bank*/* -filter "direction == input"] {
        set slack [get_property $pin slack_max]
        set slew [get_property $pin slew_max]
        if {[string is double -strict $slack] && [string is double -strict $slew]
            && $slack < $::view_slack && $slew > $::view_slew} {
            lappend pins [get_full_name $pin]
        }
    }
    return $pins
}

# Cells of one function in the platform's names (BUFx2, BUFx12f, AO22x1
# and so on), by width, in every threshold flavour and free to use
proc same_function {master} {
    if {![regexp {^(.+?)x[0-9p]+f?_ASAP7_75t_(R|L|SL)$} [$master getName] -> function flavor]} {
        return {}
    }
    set cells {}
    foreach lib [[ord::get_db] getLibs] {
        foreach other [$lib getMasters] {
            set name [$other getName]
            if {![regexp "^${function}x\[0-9p\]+f?_ASAP7_75t_(R|L|SL)\$" $name -> other_flavor]} {
                continue
            }
            set used 1
            foreach pattern $::dont_use_cells {
                if {[string match $pattern $name]} {
                    set used 0
                }
            }
            if {$used} {
                lappend cells [list $other [$other getWidth] $other_flavor]
            }
        }
    }
    return [list $flavor [lsort -integer -index 1 $cells]]
}

# One step up for a driver: the next wider cell of its flavour, or at the
# widest, the next faster flavour of the same cell
set faster {R L L SL SL {}}
proc step_up {inst} {
    set master [$inst getMaster]
    lassign [same_function $master] flavor cells
    if {$flavor eq ""} {
        return {}
    }
    foreach cell $cells {
        lassign $cell other width other_flavor
        if {$other_flavor eq $flavor && $width > [$master getWidth]} {
            return [$other getName]
        }
    }
    set next [dict get $::faster $flavor]
    if {$next eq ""} {
        return {}
    }
    return [regsub {_(R|L|SL)$} [$master getName] _$next]
}

# The combinational top cell that drives a pin's net, or none for a bank
# pin, a port, a flop or a clock net
proc top_driver {pin_name} {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
        set inst_name [get_full_name [get_cells -of_objects $driver]]
        set inst [$::block findInst $inst_name]
        if {$inst eq "NULL" || [[$inst getMaster] isBlock] || [[$inst getMaster] isSequential]} {
            return {}
        }
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
                return {}
            }
        }
        return $inst
    }
    return {}
}

# A later pass whose input meets setup, hold, the slew limit itself and
# the bank inputs' slew changes nothing: no net is routed again.
set_max_transition $slew_limit [current_design]
lassign [slack_lines before] worst_slack violators
repair_slew_limit
if {$pass > 1 && $worst_slack >= 0 && $violators == 0} {
    puts $report "  clean: nothing to repair"
    close $report
    exit 4
}

# ----------------------------------------------------------------------
# Setup by sizing alone
# ----------------------------------------------------------------------

# The changed nets are routed with the global-route stage's settings.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
source flow/${design}_route.tcl
set_global_routing_layer_adjustment {*}$upper_layer_adjustment
source flow/reroute.tcl
remove_fillers
set snapshot [layout_snapshot]
global_route -start_incremental

# The resizer may estimate the wires of the nets it touches, so the
# extraction is read again before the result is judged. The margin covers
# flat timing, which read the exchange 14 ps (run 013) and 16 ps (run 014)
# worse than the bank's timing view does; the reroute of the cells that
# the upsizing moves is judged by the next pass.
repair_timing -setup -setup_margin 20 -skip_buffering -skip_gate_cloning -skip_pin_swap \
    -skip_buffer_removal -skip_last_gasp -repair_tns 100
read_extraction
slack_lines after_setup_sizing

# ----------------------------------------------------------------------
# Slew by sizing drivers
# ----------------------------------------------------------------------

# Where a driver's own output slew is under this share of its worst
# load's, the wire makes the slew rather than the driver, and a wider
# driver barely helps (run 014: a BUFx10 at 40 ps on its output, its load
# 160 um away at 346 ps). Such loads are moved behind a buffer halfway
# along the wire instead, after the sizing.
set wire_share 0.5
proc wire_bound {inst pins} {
    set worst 0.0
    foreach pin $pins {
        set worst [expr {max($worst, [get_property [get_pins $pin] slew_max])}]
    }
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]
    return [expr {[get_property $output slew_max] < $::wire_share * $worst}]
}

set left {}
set widest {}
set long {}
for {set round 1} {$round <= $max_rounds} {incr round} {
    sta::delays_invalid
    set pins [lsort -unique [concat [slew_violators] [view_violators]]]
    set widest {}
    set long {}
    if {![llength $pins]} {
        break
    }
    set drivers {}
    set loads {}
    set left {}
    foreach pin $pins {
        set inst [top_driver $pin]
        if {$inst eq ""} {
            lappend left $pin
            continue
        }
        dict set drivers [$inst getName] $inst
        dict lappend loads [$inst getName] $pin
    }
    set resized 0
    dict for {name inst} $drivers {
        if {[wire_bound $inst [dict get $loads $name]]} {
            dict set long $name [list $inst [dict get $loads $name]]
            continue
        }
        set next [step_up $inst]
        if {$next eq ""} {
            lappend left "$name at [[$inst getMaster] getName]"
            dict set widest $name $inst
            continue
        }
        replace_cell $name [lindex [get_lib_cells */$next] 0]
        incr resized
    }
    puts $report [format "  %-40s %d pins, %d drivers resized" slew_round_$round [llength $pins] $resized]
    if {!$resized} {
        break
    }
}
slack_lines after_slew_sizing
foreach item $left {
    puts $report "  slew left after sizing: $item"
}
dict for {name item} $long {
    puts $report "  slew left on a long wire: $name, [llength [lindex $item 1]] loads"
}

# ----------------------------------------------------------------------
# Slew by splitting nets
# ----------------------------------------------------------------------

# repair_design is not used here: it stopped on a net whose global route
# it could not rebuild (RSZ-0074) after the sizing above. The new nets are
# judged on the next pass's extraction.

# The split buffer is the driver's own cell where that is a buffer, else
# a BUFx4f of its flavour.
proc split_cell {inst} {
    set name [[$inst getMaster] getName]
    if {[string match BUF* $name]} {
        return $name
    }
    regexp {_(R|L|SL)$} $name -> flavor
    return BUFx4f_ASAP7_75t_$flavor
}

proc pin_xy {pin} {
    lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
    return [list $x $y]
}

# Moves load pins of a driver's net behind a new buffer at (x, y), in
# database units.
proc split_loads {inst pins x y} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            set net [$iterm getNet]
        }
    }
    set units [[ord::get_db_tech] getDbUnitsPerMicron]
    # Without its names the command crashes (26Q2).
    set name split${::pass}_[$inst getName]
    insert_buffer -buffer_cell [lindex [get_lib_cells */[split_cell $inst]] 0] -net [get_nets [$net getName]] \
        -load_pins $pins -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
        -buffer_name $name -net_name ${name}_net
    return [llength $pins]
}

proc driver_xy {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            lassign [$iterm getAvgXY] found x y
            return [list $x $y]
        }
    }
}

# Where the widest driver still misses, as on the exchange selects with
# some 30 to 116 loads, the half of its loads farthest from it is moved
# behind a buffer at their centroid.
proc split_far_half {inst} {
    lassign [driver_xy $inst] driver_x driver_y
    set net [get_nets -of_objects [get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"]]
    set loads {}
    foreach pin [get_pins -of_objects $net -filter "direction == input"] {
        lassign [pin_xy $pin] x y
        lappend loads [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $pin]
    }
    set loads [lsort -real -decreasing -index 0 $loads]
    set moved [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
    set sum_x 0
    set sum_y 0
    set pins {}
    foreach load $moved {
        lassign $load distance x y pin
        incr sum_x $x
        incr sum_y $y
        lappend pins $pin
    }
    return [split_loads $inst $pins [expr {$sum_x / [llength $moved]}] [expr {$sum_y / [llength $moved]}]]
}

# On a long wire the loads over the limit are moved behind a buffer
# halfway from the driver to their centroid.
proc split_long {inst pins} {
    lassign [driver_xy $inst] driver_x driver_y
    set sum_x 0
    set sum_y 0
    set moved {}
    foreach name $pins {
        set pin [get_pins $name]
        lassign [pin_xy $pin] x y
        incr sum_x $x
        incr sum_y $y
        lappend moved $pin
    }
    set x [expr {($driver_x + $sum_x / [llength $moved]) / 2}]
    set y [expr {($driver_y + $sum_y / [llength $moved]) / 2}]
    return [split_loads $inst $moved $x $y]
}

dict for {name inst} $widest {
    puts $report [format "  %-40s %d of its loads moved" "split_$name" [split_far_half $inst]]
}
dict for {name item} $long {
    lassign $item inst pins
    puts $report [format "  %-40s %d of its loads moved halfway" "split_$name" [split_long $inst $pins]]
}
if {[dict size $widest] || [dict size $long]} {
    slack_lines after_split
}

# ----------------------------------------------------------------------
# Hold in both modes
# ----------------------------------------------------------------------

# Faster drivers can take hold below its margin; hold buffers add short
# nets next to their loads.
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 2
set mode shift
set sdc_file constraints/${design}_shift.sdc
read_constraints
set_propagated_clock [all_clocks]
hold_test_pins
repair_timing -hold -hold_margin $hold_margin -setup_margin 0 -max_buffer_percent 2

# ----------------------------------------------------------------------
# Legalization and routing of the changed nets
# ----------------------------------------------------------------------

legalize_changed $snapshot
lassign [reroute_changed $snapshot $build_dir/5_5_resize_stuck.txt $reports/5_5_resize_drc.rpt \
             {-resistance_aware -allow_congestion}] cells nets stuck steps seconds
puts $report [format "  %-40s %d" cells_resized_or_added $cells]
puts $report [format "  %-40s %d" nets_rerouted $nets]
puts $report [format "  %-40s %d" stuck_cells_rerouted $stuck]
puts $report [format "  %-40s %s" detailed_route_violations $steps]
puts $report [format "  %-40s %d s" detailed_route_time $seconds]

# ----------------------------------------------------------------------
# Filler
# ----------------------------------------------------------------------

set fillers {}
foreach flavor {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose
global_connect
close $report

write_stage 5_5_resize
