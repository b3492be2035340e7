# ----------------------------------------------------------------------
# trim.tcl    port-skew and flat-hold trim of the top on the routed
#             database, after the threshold-flavour repair
# ----------------------------------------------------------------------

# The clock tree is balanced on estimated wires, and extraction moves
# whole regions of it. In run 024 the south region, which clocks the
# trace port registers, arrived 58.9 ps before the mean at SS against
# the specification's 47.2 ps (5% of the period), and flat timing read
# hold at -8.3 ps on three scan enable pins next to the scan_en port,
# which the top's own views, whose mean leaves the banks' registers out,
# read as met. This stage mends both on the routed database.
#
# TRIM_STEP selects the step, each a session of its own:
#   clock  SS, TT and FF on the flavour repair's database and the second
#          routed repair's extraction (the flavour repair changes no
#          wire): clock buffers above port registers that arrive early
#          are swapped to a slower threshold flavour of the same
#          footprint, one step at a time, while the worst port register's
#          distance from the mean falls at some corner. The swaps go to
#          TRIM_CLOCK_SWAPS and the netlist to 5_7_trim_in.v, for flat
#          timing (trim_paths.tcl).
#   route  applies the swaps again, puts delay buffers in front of the
#          top's pins that flat timing lists in TRIM_HOLD_PINS under the
#          hold floor, legalizes them, routes the changed nets and writes
#          5_7_trim.

set flow_corners {SS TT FF}
source flow/setup.tcl

# The specification's port skew limit is 5% of the period. The clock step
# stops after this many swaps, or where no swap brings the worst port
# register nearer the mean.
set trim_port_skew_share 0.05
set trim_max_clock_swaps 40

# The hold floor is the flavour repair's, which covers the few ps by which
# extraction of the new wires and sign-off's own reading may differ. The
# delay buffer is the smallest RVT buffer the flow may use; a chain longer
# than trim_max_chain stops the stage.
set trim_hold_floor  10.0
set trim_hold_buffer BUFx2_ASAP7_75t_R
set trim_max_chain   4

set step $::env(TRIM_STEP)
if {$step ni {clock route}} {
    error "TRIM_STEP is $step, not clock or route"
}
read_db $build_dir/5_6_flavour.odb
set block [ord::get_db_block]
set db [ord::get_db]

# The flavours from fast to slow, and the one a step slower
set flavours {SL L R}
proc slower_master {master} {
    if {![regexp {^(.*)_ASAP7_75t_(SL|L|R)$} [$master getName] -> base flavour]} {
        return NULL
    }
    set index [lsearch $::flavours $flavour]
    if {$index == [llength $::flavours] - 1} {
        return NULL
    }
    return [$::db findMaster ${base}_ASAP7_75t_[lindex $::flavours $index+1]]
}

proc swap_master {name old new} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "instance $name not found"
    }
    if {[[$inst getMaster] getName] ne $old} {
        error "$name is [[$inst getMaster] getName], not $old"
    }
    set to [$::db findMaster $new]
    if {$to eq "NULL"} {
        error "master $new not found"
    }
    set from [$inst getMaster]
    if {[$to getWidth] != [$from getWidth] || [$to getHeight] != [$from getHeight]} {
        error "$new has another footprint than $old"
    }
    $inst swapMaster $to
}

# A pin by its full name, brackets and all
proc pin_named {name} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        error "no pin $name"
    }
    return $pin
}

proc read_swaps {file} {
    set swaps {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^(\S+) (\S+) (\S+)$} $line -> name old new]} {
            close $channel
            error "unparsed line in $file: $line"
        }
        lappend swaps $name $old $new
    }
    close $channel
    return $swaps
}

foreach corner $flow_corners {
    read_spef -corner $corner $build_dir/5_5_resize.spef
}
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
hold_test_pins

# ======================================================================
# Clock step
# ======================================================================

if {$step eq "clock"} {
    set report [open $reports/5_7_trim_clock.txt w]

    # Port registers: the clock pins of registers that an input port
    # reaches or an output port is reached from, through logic alone
    set port_registers {}
    foreach port [all_inputs] {
        if {[sta::is_clock [sta::get_port_pin $port]]} {
            continue
        }
        foreach pin [get_fanout -from $port -flat -endpoints_only] {
            foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_register_clock==1"] {
                dict set port_registers [get_full_name $clock_pin] 1
            }
        }
    }
    foreach port [all_outputs] {
        foreach pin [get_fanin -to $port -flat -startpoints_only] {
            if {[$pin is_top_level_port]} {
                continue
            }
            foreach clock_pin [get_pins -of_objects [$pin instance] -filter "is_register_clock==1"] {
                dict set port_registers [get_full_name $clock_pin] 1
            }
        }
    }
    puts $report [format "%-32s %d" port_registers [dict size $port_registers]]

    # The clock's mean arrival at each corner, with its registers' offsets
    # from it in ps (the mean of early and late arrival, as the port
    # budgets count it), and the port register furthest from the mean:
    # {offset_ps corner pin_name}
    proc measure_clock {clock} {
        lassign [::clock_arrival::measure $clock] name pins means
        set ::offsets {}
        set worst {0 {} {}}
        dict for {pin corners} $pins {
            set pin_name [get_full_name $pin]
            dict for {corner time} $corners {
                set offset [expr {($time - [dict get $means $corner]) * 1e12}]
                dict set ::offsets $pin_name $corner $offset
                if {[dict exists $::port_registers $pin_name] && abs($offset) > abs([lindex $worst 0])} {
                    set worst [list $offset $corner $pin_name]
                }
            }
        }
        return $worst
    }

    proc is_buffer {inst} {
        set cell [get_cells -quiet [$inst getName]]
        if {$cell eq ""} {
            return 0
        }
        set view [$cell liberty_cell]
        return [expr {$view ne "NULL" && [$view is_buffer]}]
    }

    proc output_net {inst} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} {
                return [$iterm getNet]
            }
        }
        return NULL
    }

    # The register clock pins below a clock buffer, as {pins leaf}: leaf
    # is 1 where the buffer drives a register itself. Pins is {} where the
    # tree below also reaches a macro, a clock gate or other logic. The
    # tree builder's dummy loads, whose outputs drive nothing, count as
    # no sink.
    proc buffer_sinks {inst} {
        set sinks {}
        set leaf 0
        set net [output_net $inst]
        if {$net eq "NULL"} {
            return {{} 0}
        }
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set load [$iterm getInst]
            set pin [get_pins -quiet [$load getName]/[[$iterm getMTerm] getName]]
            set load_net [output_net $load]
            if {$pin ne "" && [get_property $pin is_register_clock]} {
                lappend sinks [get_full_name $pin]
                set leaf 1
            } elseif {$load_net eq "NULL" || [llength [$load_net getITerms]] + [llength [$load_net getBTerms]] < 2} {
                continue
            } elseif {[is_buffer $load]} {
                lassign [buffer_sinks $load] below
                if {![llength $below]} {
                    return {{} 0}
                }
                lappend sinks {*}$below
            } else {
                return {{} 0}
            }
        }
        return [list $sinks $leaf]
    }

    # The clock buffers above a register clock pin, from the root down,
    # each with the register clock pins below it
    proc clock_path {pin_name} {
        set path {}
        set iterm [sta::sta_to_db_pin [pin_named $pin_name]]
        while 1 {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                break
            }
            set driver NULL
            foreach candidate [$net getITerms] {
                if {[$candidate isOutputSignal]} {
                    set driver $candidate
                }
            }
            if {$driver eq "NULL"} {
                break
            }
            set inst [$driver getInst]
            if {![is_buffer $inst]} {
                break
            }
            set path [linsert $path 0 $inst]
            set iterm NULL
            foreach candidate [$inst getITerms] {
                if {[$candidate isInputSignal]} {
                    set iterm $candidate
                }
            }
            if {$iterm eq "NULL"} {
                break
            }
        }
        return $path
    }

    # A buffer may be slowed where every register below it arrives at
    # least half the limit before the mean at every corner, so that no
    # register below it can end late. Buffers that drive registers
    # themselves are left alone, since a slower flavour there would slow
    # the clock edge at the registers, which sign-off limits.
    proc early_subtree {inst limit} {
        set name [$inst getName]
        if {![dict exists $::subtrees $name]} {
            dict set ::subtrees $name [buffer_sinks $inst]
        }
        lassign [dict get $::subtrees $name] sinks leaf
        if {![llength $sinks] || $leaf} {
            return 0
        }
        foreach pin_name $sinks {
            if {![dict exists $::offsets $pin_name]} {
                return 0
            }
            dict for {corner offset} [dict get $::offsets $pin_name] {
                if {$offset > -$limit / 2} {
                    return 0
                }
            }
        }
        return 1
    }

    set ::subtrees {}
    set swaps {}
    set exhausted {}
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        set limit [expr {$trim_port_skew_share * [sta::time_sta_ui [$clock period]]}]
        set worst [measure_clock $clock_name]
        puts $report [format "%-32s %.1f ps at %s, %s (limit %.1f ps)" ${clock_name}_port_skew_before \
                          [lindex $worst 0] [lindex $worst 1] [lindex $worst 2] $limit]
        for {set round 1} {$round <= $trim_max_clock_swaps} {incr round} {
            lassign $worst offset corner pin_name
            if {$offset >= 0} {
                break
            }
            set chosen NULL
            foreach inst [clock_path $pin_name] {
                if {![dict exists $exhausted [$inst getName]] && [slower_master [$inst getMaster]] ne "NULL"
                    && [early_subtree $inst $limit]} {
                    set chosen $inst
                    break
                }
            }
            if {$chosen eq "NULL"} {
                break
            }
            set old [$chosen getMaster]
            set new [slower_master $old]
            $chosen swapMaster $new
            set after [measure_clock $clock_name]
            if {abs([lindex $after 0]) < abs($offset) - 0.1} {
                lappend swaps [$chosen getName] [$old getName] [$new getName]
                puts $report [format "  %-44s %s -> %s: %.1f ps at %s" [$chosen getName] \
                                  [$old getName] [$new getName] [lindex $after 0] [lindex $after 1]]
                set worst $after
            } else {
                $chosen swapMaster $old
                dict set exhausted [$chosen getName] 1
                set worst [measure_clock $clock_name]
            }
        }
        puts $report [format "%-32s %.1f ps at %s, %s" ${clock_name}_port_skew_after \
                          [lindex $worst 0] [lindex $worst 1] [lindex $worst 2]]
    }

    # Swaps that a later one on the same buffer overtook are kept in
    # order, so that each line names the master it finds.
    set channel [open $::env(TRIM_CLOCK_SWAPS) w]
    puts $channel "# instance old-cell new-cell, written by flow/trim.tcl"
    foreach {name old new} $swaps {
        puts $channel "$name $old $new"
    }
    close $channel
    puts $report [format "%-32s %d" clock_swaps [expr {[llength $swaps] / 3}]]
    foreach corner $flow_corners {
        set scene [sta::find_scene $corner]
        puts $report [format "%-32s %.1f ps" setup_slack_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
        puts $report [format "%-32s %.1f ps" hold_slack_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
    }
    close $report

    set physical_cells {}
    foreach lib [$db getLibs] {
        foreach master [$lib getMasters] {
            if {[string match FILLER* [$master getName]] || [string match TAPCELL* [$master getName]]} {
                lappend physical_cells [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical_cells $build_dir/5_7_trim_in.v
    exit 0
}

# ======================================================================
# Route step
# ======================================================================

set report [open $reports/5_7_trim.txt w]
set clock_swaps [read_swaps $::env(TRIM_CLOCK_SWAPS)]
foreach {name old new} $clock_swaps {
    swap_master $name $old $new
}
puts $report [format "%-32s %d" clock_swaps [expr {[llength $clock_swaps] / 3}]]

# Pins under the hold floor in flat timing: "pin slack_ps", one a line
set hold_pins {}
set channel [open $::env(TRIM_HOLD_PINS)]
while {[gets $channel line] >= 0} {
    if {[regexp {^\s*(#|$)} $line]} {
        continue
    }
    if {![regexp {^(\S+) (-?[0-9.]+)$} $line -> pin_name slack]} {
        close $channel
        error "unparsed line in $::env(TRIM_HOLD_PINS): $line"
    }
    if {![dict exists $hold_pins $pin_name] || $slack < [dict get $hold_pins $pin_name]} {
        dict set hold_pins $pin_name $slack
    }
}
close $channel

# The changed nets are routed with the global-route stage's settings.
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
source flow/${design}_route.tcl
set_global_routing_layer_adjustment {*}$upper_layer_adjustment
source flow/reroute.tcl
remove_fillers
set snapshot [layout_snapshot]
global_route -start_incremental

# Both modes' paths reach the pins with the test pins free. Each driver
# net gets one chain for the pins listed on it, long enough to cover the
# worst pin's shortfall under the floor: the top's own hold slack at the
# pins, whose clock side the chain leaves alone, must rise by that much.
# New nets carry no parasitics yet, so the chain's wires come on top when
# extracted.
free_test_pins
proc hold_slack {pin} {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e6} {
        error "no hold slack at [get_full_name $pin]"
    }
    return $slack
}

set groups {}
dict for {pin_name slack} $hold_pins {
    set pin [pin_named $pin_name]
    set net [get_full_name [get_nets -of_objects $pin]]
    dict lappend groups $net $pin_name
}
set buffer_index 0
set buffers 0
dict for {net pin_names} $groups {
    set pins [lmap pin_name $pin_names {pin_named $pin_name}]
    set need [tcl::mathfunc::max {*}[lmap pin_name $pin_names {expr {$trim_hold_floor - [dict get $hold_pins $pin_name]}}]]
    sta::delays_invalid
    set before [tcl::mathfunc::min {*}[lmap pin $pins {hold_slack $pin}]]
    set x 0
    set y 0
    foreach pin $pins {
        set box [[sta::sta_to_db_pin $pin] getBBox]
        set x [expr {$x + [$box xCenter]}]
        set y [expr {$y + [$box yCenter]}]
    }
    set dbu [$block getDbUnitsPerMicron]
    set location [list [expr {double($x) / [llength $pins] / $dbu}] [expr {double($y) / [llength $pins] / $dbu}]]
    set added 0
    set chain 0
    while {$added < $need} {
        if {$chain == $trim_max_chain} {
            error "net $net: $trim_max_chain delay buffers add $added ps, $need ps needed"
        }
        incr buffer_index
        insert_buffer -buffer_cell $trim_hold_buffer -load_pins $pins -location $location \
            -buffer_name trim_hold_$buffer_index -net_name trim_hold_net_$buffer_index
        incr chain
        sta::delays_invalid
        set added [expr {[tcl::mathfunc::min {*}[lmap pin $pins {hold_slack $pin}]] - $before}]
    }
    incr buffers $chain
    puts $report [format "  %-44s %2d pins, %.1f ps needed, %d buffers add %.1f ps" $net [llength $pins] $need $chain $added]
}
puts $report [format "%-32s %d" hold_pins [dict size $hold_pins]]
puts $report [format "%-32s %d" hold_buffers $buffers]

legalize_changed $snapshot
lassign [reroute_changed $snapshot $build_dir/5_7_trim_stuck.txt $reports/5_7_trim_drc.rpt \
             {-resistance_aware -allow_congestion}] cells nets stuck steps seconds
puts $report [format "%-32s %d" cells_added_or_moved $cells]
puts $report [format "%-32s %d" nets_rerouted $nets]
puts $report [format "%-32s %d" stuck_cells_rerouted $stuck]
puts $report [format "%-32s %s" detailed_route_violations $steps]
puts $report [format "%-32s %d s" detailed_route_time $seconds]

set fillers {}
foreach flavor {R L SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
filler_placement $fillers
check_placement -verbose
global_connect

hold_test_pins
foreach corner $flow_corners {
    set scene [sta::find_scene $corner]
    puts $report [format "%-32s %.1f ps" setup_slack_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene max]]]
    puts $report [format "%-32s %.1f ps" hold_slack_$corner [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
close $report

write_stage 5_7_trim
