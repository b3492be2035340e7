# ----------------------------------------------------------------------
# handoff_sdc.tcl    stand-alone SDC of one level, mode and corner
# ----------------------------------------------------------------------

set flow_corners [string toupper $::env(HANDOFF_CORNER)]
source flow/setup.tcl
set sdc_out     $::env(HANDOFF_SDC)
set figures_out $::env(HANDOFF_FIGURES)
file mkdir [file dirname $sdc_out] [file dirname $figures_out]

# Sign-off's order: parasitics, then the SDC with the tree built
read_db $build_dir/6_final.odb
read_spef $build_dir/6_final.spef
set ::clock_tree_built 1

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so
# the reference registers are timed with scan_en free. scan_en takes the
# mode's value once their arrivals are known.
set ::flow_test_pins_free 1
set test_value [dict get $test_pin_values $mode]
set_case_analysis $test_value [get_ports test_mode]
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------
# Reference arrivals
# ----------------------------------------------------------------------

# A delay with -reference_pin counts from the rising clock's arrival at
# that pin, the late arrival for -max and the early one for -min.
proc reference_arrival {pin_name clock side} {
    set vertex [lindex [[get_pins $pin_name] vertices] 0]
    set times {}
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ \S+ (\S+) [v^] \(clock (?:prop|ideal)\)} [$path tag] -> name] && $name eq $clock} {
            lappend times [sta::time_sta_ui [$path arrival]]
        }
    }
    $paths finish
    if {[llength [lsort -unique $times]] != 1} {
        error "$pin_name has [llength $times] $side arrivals of $clock: $times"
    }
    return [lindex $times 0]
}

proc written_sdc {} {
    set file $::sdc_out.raw
    write_sdc -no_timestamp -digits 4 $file
    set channel [open $file]
    set lines [split [read $channel] "\n"]
    close $channel
    file delete $file
    return $lines
}

# Path iterators read the arrivals that the last full search left.
sta::worst_slack_cmd max
sta::worst_slack_cmd min
set delay_pattern {^(set_(?:input|output)_delay) ([-0-9.]+) -clock \[get_clocks \{(\S+)\}\] (.*?)-reference_pin \[get_pins \{(\S+)\}\] (.*?)(\[get_ports .*\])$}
set arrivals {}
foreach line [written_sdc] {
    if {[regexp $delay_pattern $line -> command value clock before pin] && ![dict exists $arrivals $clock $pin]} {
        foreach side {min max} {
            dict set arrivals $clock $pin $side [reference_arrival $pin $clock $side]
        }
    }
}
if {![dict size $arrivals]} {
    error "write_sdc gave no port delay with a reference pin"
}
set means {}
foreach clock [dict keys $arrivals] {
    dict set means $clock [mean_clock_arrival $clock]
}

# ----------------------------------------------------------------------
# Resolved constraints
# ----------------------------------------------------------------------

set_case_analysis $test_value [get_ports scan_en]
set body {}
foreach line [written_sdc] {
    if {$line eq "" || [string match "#*" $line]} {
        continue
    }
    if {![regexp $delay_pattern $line -> command value clock before pin after ports]} {
        if {[string match "*-reference_pin*" $line]} {
            error "unparsed reference pin in: $line"
        }
        # The SRAM views go by other library names at other corners.
        regsub -all {get_lib_cells \{\w+/(\w+)\}} $line {get_lib_cells {*/\1}} line
        lappend body $line
        continue
    }
    set options [concat $before $after]
    set sides [lsearch -all -inline -regexp $options {^-(min|max)$}]
    if {![llength $sides]} {
        set sides {-min -max}
    }
    set options [lsearch -all -inline -not -regexp $options {^-(min|max)$}]
    foreach side $sides {
        set arrival [dict get $arrivals $clock $pin [string range $side 1 end]]
        set resolved [expr {$command eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
        lappend body [format "%s %.4f -clock \[get_clocks {%s}\] %s %s %s" $command $resolved $clock $side [join $options] $ports]
    }
}

# ----------------------------------------------------------------------
# Figures to repeat
# ----------------------------------------------------------------------

# The timing report reads the written file alone and must give these
# figures again. In shift mode a reference behind a clock gate loses its
# clock once scan_en is held, and this session then times no port delay
# of it, so there is nothing to repeat.
set figures {}
foreach side {max min} {
    lappend figures [format "%s_wns %.3f" $side [sta::time_sta_ui [sta::worst_slack_cmd $side]]]
    lappend figures [format "%s_tns %.3f" $side [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]]
}
set unclocked {}
dict for {clock pins} $arrivals {
    foreach pin [dict keys $pins] {
        if {[catch {reference_arrival $pin $clock max}]} {
            lappend unclocked $pin
        }
    }
}
if {[llength $unclocked]} {
    set figures [list "unclocked_references [join $unclocked]"]
}
set channel [open $figures_out w]
puts $channel [join $figures "\n"]
close $channel

# ----------------------------------------------------------------------
# File
# ----------------------------------------------------------------------

set name [file tail $sdc_out]
set channel [open $sdc_out w]
puts $channel "# [string repeat - 70]"
puts $channel [format "# %-24s %s, %s mode at %s" $name $design $mode $flow_corners]
puts $channel "# [string repeat - 70]"
puts $channel "# generated by flow/handoff_sdc.tcl from [file tail $sdc_file] on the final"
puts $channel "# database and its SPEF at $flow_corners; do not edit"
puts $channel ""
puts $channel "# The port budgets of [file tail $sdc_file] count from the clock arrival at"
puts $channel "# the register nearest the mean register arrival, as listed below. Each"
puts $channel "# input delay here is the budget plus that arrival, each output delay"
puts $channel "# the budget less it, with the late arrival for -max and the early one"
puts $channel "# for -min. The arrivals hold at $flow_corners only."
dict for {clock pins} $arrivals {
    dict for {pin sides} $pins {
        puts $channel [format "#   %-5s mean %7.2f ps, %s late %.2f ps, early %.2f ps" $clock \
                           [dict get $means $clock] $pin [dict get $sides max] [dict get $sides min]]
    }
}
puts $channel ""
puts $channel "set_units -time ps -capacitance fF"
puts $channel [join $body "\n"]
close $channel

# Nothing below the banner may lean on the sign-off installation.
set channel [open $sdc_out]
foreach line [split [read $channel] "\n"] {
    foreach word {source /opt/ at_mean_arrival mean_clock_arrival -reference_pin} {
        if {![string match "#*" $line] && [string first $word $line] >= 0} {
            error "$sdc_out still holds '$word': $line"
        }
    }
}
close $channel
