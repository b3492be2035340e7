# ----------------------------------------------------------------------
# flat_timing.tcl    flat timing of the engine in sta
# ----------------------------------------------------------------------

# Source the rest of this file under a catch, so that an error of the
# tool or a missing file ends in a FAIL line and not in a bare message.
if {![info exists ::flat_timing_body]} {
    set ::flat_timing_body 1
    if {[catch {source [info script]} error]} {
        puts "FAIL  flat_timing: cannot run: $error"
        exit 1
    }
    exit 0
}

proc setting {name default} {
    if {[info exists ::env($name)] && $::env($name) ne ""} {
        return $::env($name)
    }
    return $default
}

set mode         [setting FLAT_MODE     func]
set corner       [setting FLAT_CORNER   ss]
set top_netlist  [setting TOP_NETLIST   build/mcs_top/6_final.v]
set top_spef     [setting TOP_SPEF      build/mcs_top/6_final.spef]
set bank_netlist [setting BANK_NETLIST  build/mcs_bank/6_final.v]
set bank_spef    [setting BANK_SPEF     build/mcs_bank/6_final.spef]
set reports      [setting FLAT_REPORTS  build/flat_timing]
set clocks       [setting FLAT_CLOCKS   propagated]
set banks        {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}

# ----------------------------------------------------------------------
# Limits
# ----------------------------------------------------------------------

set slack_floor          [setting FLAT_SLACK_FLOOR     0.0]
set insertion_limit      [setting FLAT_INSERTION_LIMIT 595.0]
set top_insertion_plan   225.0
set bank_insertion_plan  320.0

# The first few of a list of offenders, for a message
proc sample {items} {
    if {![llength $items]} {
        return ""
    }
    return ": [join [lrange $items 0 3] {, }][expr {[llength $items] > 4 ? ", ..." : ""}]"
}

set failures {}
set checks   0
proc check {condition message} {
    incr ::checks
    if {![uplevel 1 [list expr $condition]]} {
        lappend ::failures $message
        puts "FAIL  $message"
    } else {
        puts "ok    $message"
    }
}

# ----------------------------------------------------------------------
# Design, constraints and parasitics
# ----------------------------------------------------------------------

file mkdir $reports
set prefix $reports/${mode}_$corner
source [file join [file dirname [info script]] flat_design.tcl]

# ----------------------------------------------------------------------
# Annotation and constraints
# ----------------------------------------------------------------------

# The loads on the net of a pin, through the hierarchy
proc connected_loads {pin} {
    set loads {}
    set pins [$pin connected_pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {$other ne $pin && [$other is_load]} {
            lappend loads $other
        }
    }
    $pins finish
    return $loads
}

# Drivers come one to a line under their summary, each partially
# annotated one followed by its unreached loads.
report_parasitic_annotation -report_unannotated > $prefix.annotation.rpt
set channel [open $prefix.annotation.rpt]
set section ""
set summaries 0
set unannotated {}
set partial {}
set dangling 0
while {[gets $channel line] >= 0} {
    if {[regexp {^Found \d+ unannotated drivers\.$} $line]} {
        set section unannotated
        incr summaries
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
        set section partial
        incr summaries
    } elseif {$section eq "unannotated" && [regexp {^ (\S+)$} $line -> name]} {
        set driver [sta::find_pin $name]
        if {$driver eq "NULL" || $driver eq ""} {
            error "unannotated driver $name not found"
        }
        if {![llength [connected_loads $driver]]} {
            incr dangling
        } else {
            lappend unannotated $name
        }
    } elseif {$section eq "partial" && [regexp {^ (\S+)$} $line -> name]} {
        lappend partial $name
    } elseif {!($section eq "partial" && [regexp {^  \S+$} $line]) && [string trim $line] ne ""} {
        close $channel
        error "unparsed line in $prefix.annotation.rpt: $line"
    }
}
close $channel
if {$summaries != 2} {
    error "no annotation summary in $prefix.annotation.rpt"
}
check {![llength $unannotated]} \
    "$mode $corner: [llength $unannotated] loaded drivers without parasitics, $dangling drivers with no load left out[sample $unannotated]"
check {![llength $partial]} "$mode $corner: [llength $partial] drivers partially annotated[sample $partial]"

check_setup -verbose -unconstrained_endpoints > $prefix.unconstrained.rpt
set channel [open $prefix.unconstrained.rpt]
set unconstrained 0
while {[gets $channel line] >= 0} {
    if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $line -> count]} {
        set unconstrained $count
    } elseif {[string trim $line] ne ""
              && ![string match "  *" $line]} {
        close $channel
        error "unparsed line in $prefix.unconstrained.rpt: $line"
    }
}
close $channel
check {$unconstrained == 0} "$mode $corner: $unconstrained unconstrained endpoints"

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

foreach {check side} {setup max hold min} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    set total [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
    check {$worst >= $slack_floor} [format "%s %s: %s WNS %.1f ps, TNS %.1f ps" $mode $corner $check $worst $total]
    report_checks -path_delay $side -group_path_count 20 -endpoint_path_count 1 \
        -fields {slew cap fanout} -digits 1 > $prefix.$check.rpt
}

# Failing endpoints by the levels their paths start in, end in and cross
proc path_levels {path} {
    # Path pins run from the endpoint back through the clock tree.
    set start [get_full_name [get_property $path startpoint]]
    set levels {}
    foreach pin [[$path path] pins] {
        set name [get_full_name $pin]
        set level [expr {[regexp {^(u_bank\d+)/} $name -> bank] ? $bank : "top"}]
        if {$level ne [lindex $levels end]} {
            lappend levels $level
        }
        if {$name eq $start} {
            break
        }
    }
    set to   [lindex $levels 0]
    set from [lindex $levels end]
    if {[llength $levels] == 1} {
        return [expr {$from eq "top" ? "top to top" : "inside a bank"}]
    }
    if {$from eq "top" || $to eq "top"} {
        return [expr {$from eq "top" ? "top to bank" : "bank to top"}]
    }
    return [expr {$from eq $to ? "bank to itself" : "bank to bank"}]
}

foreach {check side} {setup max hold min} {
    file delete $prefix.$check.levels.rpt
    set worst {}
    foreach path [find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
                      -slack_max $slack_floor] {
        set key [path_levels $path]
        if {![dict exists $worst $key]} {
            dict set worst $key [list 0 [get_property $path slack] \
                                     [get_property $path startpoint] [get_property $path endpoint]]
        }
        dict set worst $key [lreplace [dict get $worst $key] 0 0 [expr {[lindex [dict get $worst $key] 0] + 1}]]
    }
    if {![dict size $worst]} {
        puts "note  $mode $corner $check: no endpoint below $slack_floor ps"
    }
    dict for {key entry} $worst {
        lassign $entry count slack startpoint endpoint
        puts [format "note  %s %s %s: %-14s %6d endpoints below %s ps, worst %.1f ps from %s to %s" \
                  $mode $corner $check $key $count $slack_floor $slack \
                  [get_full_name $startpoint] [get_full_name $endpoint]]
        report_checks -path_delay $side -through $startpoint -to $endpoint \
            -fields {slew cap fanout} -digits 1 >> $prefix.$check.levels.rpt
    }
}

# ----------------------------------------------------------------------
# Clock insertion
# ----------------------------------------------------------------------

if {$clocks eq "ideal"} {
    check 0 "$mode $corner: clocks ideal, insertion not measured"
} else {
    # The late arrival of each clk sink's active edge, registers and SRAMs
    set sinks {}
    foreach {edge pins} [list rise [all_registers -edge_triggered -clock_pins -rise_clock clk] \
                              fall [all_registers -edge_triggered -clock_pins -fall_clock clk] \
                              rise [get_pins -of_objects $sram_cells -filter "name == clk"]] {
        foreach pin $pins {
            dict set sinks [get_full_name $pin] [list $edge $pin]
        }
    }
    if {![dict size $sinks]} {
        error "no clock pins of clk found"
    }
    set insertion_max -1e30
    set insertion_min 1e30
    set unclocked {}
    dict for {name entry} $sinks {
        lassign $entry edge pin
        set late  [get_property $pin arrival_max_$edge]
        set early [get_property $pin arrival_min_$edge]
        if {$late eq "" || $early eq ""} {
            lappend unclocked $name
            continue
        }
        dict set late_arrival $name $late
        if {$late > $insertion_max} {
            set insertion_max $late
            set latest $name
        }
        if {$early < $insertion_min} {
            set insertion_min $early
            set earliest $name
        }
    }
    check {![llength $unclocked]} "$mode $corner: [llength $unclocked] clk sinks without a clock arrival[sample $unclocked]"
    check {$insertion_max <= $insertion_limit} \
        [format "%s %s: clk insertion %.1f to %.1f ps over %d sinks, at most %.0f ps (latest %s, earliest %s)" \
             $mode $corner $insertion_min $insertion_max [dict size $sinks] $insertion_limit $latest $earliest]

    # The bank pin has no timing node of its own; its arrival is taken at the
    # earliest load of the bank's clock net.
    foreach bank $banks {
        set pin_arrival 1e30
        foreach pin [connected_loads [sta::find_pin $bank/clk]] {
            if {![string match $bank/* [get_full_name $pin]]} {
                continue
            }
            set arrival [get_property $pin arrival_max_rise]
            if {$arrival ne "" && $arrival < $pin_arrival} {
                set pin_arrival $arrival
            }
        }
        if {$pin_arrival == 1e30} {
            error "no clocked load behind $bank/clk"
        }
        set bank_max -1e30
        dict for {name late} $late_arrival {
            if {[string match $bank/* $name] && $late > $bank_max} {
                set bank_max $late
            }
        }
        puts [format "note  %s %s: %s/clk at %.1f ps (top plan %.0f), bank insertion %.1f ps (plan %.0f)" \
                  $mode $corner $bank $pin_arrival $top_insertion_plan [expr {$bank_max - $pin_arrival}] \
                  $bank_insertion_plan]
    }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {[llength $failures]} {
    puts "FAIL  flat_timing $mode $corner: [llength $failures] of $checks checks failed"
    exit 1
}
puts "PASS  flat_timing $mode $corner: all $checks checks met"
exit 0
