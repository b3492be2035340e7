# ----------------------------------------------------------------------
# flavour_paths.tcl    choice of the top cells that the threshold-flavour
#                      repair swaps, by flat timing in sta
# ----------------------------------------------------------------------

# The top's timing views of the bank have scalar setup values, taken
# behind the driver that the bank's SDC assumes, so the top's own repair
# cannot see how slow a bank input becomes when the top drives it with a
# slow edge. Flat timing can (run 015: -6.3 ps flat where the views read
# +9.5 ps on u_bank3/xo_data[28] to u_bank0). This script reads the
# engine flat and chooses top cells to swap to the fastest threshold
# flavour of the same footprint, which needs no new wire; flavour.tcl
# then swaps them in the database.
#
# FLAVOUR_STEP selects the step, each one mode and one corner a session:
#   setup   func at SS: each round lists the top's RVT and LVT cells on the
#           data paths of endpoints under the setup target and swaps them
#           to SLVT, until none is left under it or no cell is left to swap.
#   hold    FLAVOUR_MODE (func or shift) at FF: applies the swaps and takes
#           back each one whose cell lies on a path under the hold floor,
#           until none does.
#   verify  func at SS: applies the swaps and reports what is left.
# The swap list, one "instance old-cell new-cell" a line, is read from and
# written to FLAVOUR_SWAPS.

if {![info exists ::flavour_body]} {
    set ::flavour_body 1
    if {[catch {source [info script]} error]} {
        puts "flavour_paths: cannot run: $error"
        exit 1
    }
    exit 0
}

set step         $::env(FLAVOUR_STEP)
set swap_file    $::env(FLAVOUR_SWAPS)
set top_netlist  $::env(TOP_NETLIST)
set top_spef     $::env(TOP_SPEF)
set bank_netlist $::env(BANK_NETLIST)
set bank_spef    $::env(BANK_SPEF)
set clocks       propagated
set banks        {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}

# The setup target is the flow's setup margin: the extraction that sign-off
# and flat timing read is made from the same wires, but sign-off's own
# extraction and the views' scalar values differ by a few ps. The hold floor
# is the first routed repair's hold margin, which covers the few ps by which
# hold inside a bank reads worse flat than alone.
set setup_target 10.0
set hold_floor   10.0
set max_rounds   6

switch -- $step {
    setup  { set mode func; set corner ss }
    verify { set mode func; set corner ss }
    hold   { set mode $::env(FLAVOUR_MODE); set corner ff }
    default { error "FLAVOUR_STEP is $step, not setup, hold or verify" }
}
if {$mode ni {func shift}} {
    error "FLAVOUR_MODE is $mode, not func or shift"
}
source scripts/flat_design.tcl

# ----------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------

# instance -> {old-cell new-cell}
set swaps [dict create]
if {$step ne "setup"} {
    set channel [open $swap_file]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\s*(#|$)} $line]} {
            continue
        }
        if {![regexp {^(\S+) (\S+) (\S+)$} $line -> name old new]} {
            close $channel
            error "unparsed line in $swap_file: $line"
        }
        dict set swaps $name [list $old $new]
    }
    close $channel
}

proc swap {name cell} {
    set instance [sta::find_instance $name]
    if {$instance eq "NULL" || $instance eq ""} {
        error "instance $name not found"
    }
    set lib_cell [sta::find_liberty_cell $cell]
    if {$lib_cell eq "NULL" || $lib_cell eq ""} {
        error "cell $cell not found"
    }
    replace_cell $instance $lib_cell
}

proc apply_swaps {} {
    dict for {name cells} $::swaps {
        set current [get_property [sta::find_instance $name] ref_name]
        if {$current ne [lindex $cells 0]} {
            error "$name is $current, not [lindex $cells 0] as the swap list says"
        }
        swap $name [lindex $cells 1]
    }
}

proc write_swaps {} {
    set channel [open $::swap_file w]
    puts $channel "# instance old-cell new-cell, written by flow/flavour_paths.tcl"
    foreach name [lsort [dict keys $::swaps]] {
        puts $channel "$name [join [dict get $::swaps $name]]"
    }
    close $channel
}

# Worst slack, total negative slack and endpoints under a bound, in ps
proc summary {side bound} {
    sta::delays_invalid
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    set count [llength [find_timing_paths -path_delay $side -group_path_count 100000 \
                            -endpoint_path_count 1 -slack_max $bound]]
    return [format "worst %.1f ps, TNS %.1f ps, %d endpoints under %.1f ps" $worst $total $count $bound]
}

# ----------------------------------------------------------------------
# Steps
# ----------------------------------------------------------------------

# Registers are left alone: their flavour moves the clock tree's balance.
set registers [dict create]
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}

# The top's combinational cells on a path's data part that have a faster
# flavour. The path's pins run from the endpoint back to the clock source.
proc path_candidates {path} {
    set start [get_full_name [get_property $path startpoint]]
    set found {}
    foreach pin [[$path path] pins] {
        if {[get_full_name $pin] eq $start} {
            break
        }
        set instance [$pin instance]
        if {$instance eq "NULL" || $instance eq ""} {
            continue
        }
        set name [get_full_name $instance]
        if {$name eq "" || [string first / $name] >= 0 || [dict exists $::registers $name]} {
            continue
        }
        set cell [get_property $instance ref_name]
        if {[regexp {^(.*)_(R|L)$} $cell -> base]} {
            lappend found $name $cell ${base}_SL
        }
    }
    return $found
}

switch -- $step {
    setup {
        puts "flavour setup, func SS, before: [summary max $setup_target]"
        for {set round 1} {$round <= $max_rounds} {incr round} {
            set paths [find_timing_paths -path_delay max -group_path_count 100000 \
                           -endpoint_path_count 1 -slack_max $setup_target]
            set added 0
            foreach path $paths {
                foreach {name old new} [path_candidates $path] {
                    if {![dict exists $swaps $name]} {
                        dict set swaps $name [list $old $new]
                        swap $name $new
                        incr added
                    }
                }
            }
            puts "flavour setup, round $round: [llength $paths] endpoints under $setup_target ps, $added cells swapped"
            if {!$added} {
                break
            }
            puts "flavour setup, after round $round: [summary max $setup_target]"
        }
        write_swaps
        puts "flavour setup: [dict size $swaps] cells to swap"
    }
    hold {
        puts "flavour hold, $mode FF, before the swaps: [summary min $hold_floor]"
        apply_swaps
        set taken_back 0
        while 1 {
            sta::delays_invalid
            set back {}
            dict for {name cells} $swaps {
                foreach pin [get_pins -of_objects [sta::find_instance $name] -filter "direction == output"] {
                    set slack [get_property $pin slack_min]
                    if {$slack ne "" && $slack < $hold_floor} {
                        lappend back $name
                        break
                    }
                }
            }
            if {![llength $back]} {
                break
            }
            foreach name $back {
                swap $name [lindex [dict get $swaps $name] 0]
                dict unset swaps $name
                puts "flavour hold, $mode FF: $name taken back"
            }
            incr taken_back [llength $back]
        }
        write_swaps
        puts "flavour hold, $mode FF, after the swaps: [summary min $hold_floor]"
        puts "flavour hold, $mode FF: $taken_back swaps taken back, [dict size $swaps] left"
    }
    verify {
        puts "flavour verify, func SS, before the swaps: [summary max 0.0]"
        apply_swaps
        puts "flavour verify, func SS, after [dict size $swaps] swaps: [summary max 0.0]"
        report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
            -fields {slew cap fanout} -digits 1
    }
}
