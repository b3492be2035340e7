# ----------------------------------------------------------------------
# handoff_ports.tcl    port timing of a level's layout at SS
# ----------------------------------------------------------------------

set flow_corners SS
source flow/setup.tcl
set sdc_in    $::env(PORTS_SDC)
set ports_out $::env(PORTS_OUT)

# The hand-off's functional SDC as the timing model reads it: inputs at
# 0 from their clock, the clock ports undriven and no derates. The
# outputs keep the SDC's load, which the table of each is read at.
set channel [open $sdc_in]
set lines [split [read $channel] "\n"]
close $channel
set port_clocks {}
set loads {}
foreach line $lines {
    if {[regexp {^create_clock -name (\S+) .*\[get_ports \{(\S+)\}\]$} $line -> clock port]} {
        dict set port_clocks $port $clock
    }
    if {[regexp {^set_load -pin_load ([-0-9.]+) \[get_ports \{(\S+)\}\]$} $line -> load port]} {
        dict set loads $port $load
    }
}
set clock_ports [dict keys $port_clocks]
set kept {}
foreach line $lines {
    if {[regexp {^set_driving_cell .*\[get_ports \{(\S+)\}\]$} $line -> port] && $port in $clock_ports} {
        continue
    }
    regsub {^set_input_delay [-0-9.]+ } $line {set_input_delay 0 } line
    lappend kept $line
}
set model_sdc [file rootname $ports_out].sdc
set channel [open $model_sdc w]
puts $channel [join $kept "\n"]
close $channel

read_db $build_dir/6_final.odb
read_sdc $model_sdc
read_spef $build_dir/6_final.spef
unset_timing_derate

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

# An input's setup is the largest data arrival less capture latency plus
# setup time over its paths, its hold the largest capture latency less
# arrival plus hold time, without uncertainty.
proc input_margin {port rf side} {
    set found {}
    foreach end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
        if {[$end is_unconstrained]} {
            continue
        }
        set arrival [$end data_arrival_time]
        set latency [$end target_clk_delay]
        set value [expr {($side eq "max" ? $arrival - $latency : $latency - $arrival) + [$end margin]}]
        if {![llength $found] || $value > [lindex $found 1]} {
            set found [list [get_name [$end target_clk]] $value]
        }
    }
    return $found
}

# An output's delay is its latest arrival after the launching clock edge.
proc output_delay {port rf} {
    set found {}
    set paths [[lindex [[sta::get_port_pin $port] vertices] 0] path_iterator $rf max]
    while {[$paths has_next]} {
        set path [$paths next]
        if {[regexp {^\S+ \S+ [v^](?:min|max) (\S+) ([v^]) } [$path tag] -> clock edge]} {
            set value [expr {[$path arrival] - [[sta::find_clock $clock] time [expr {$edge eq "^" ? "rise" : "fall"}]]}]
            if {![llength $found] || $value > [lindex $found 1]} {
                set found [list $clock $value]
            }
        }
    }
    $paths finish
    return $found
}

source flow/clock_latency.tcl

set channel [open $ports_out w]
puts $channel "port\tkind\ttransition\tclock\tload_ff\tlayout_ps"
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    foreach {kind side} {setup max hold min} {
        foreach rf {rise fall} {
            set found [input_margin $port $rf $side]
            if {[llength $found]} {
                puts $channel [format "%s\t%s\t%s\t%s\t-\t%.4f" $name $kind $rf [lindex $found 0] [sta::time_sta_ui [lindex $found 1]]]
            }
        }
    }
}
foreach port [all_outputs] {
    set load [dict get $loads [get_full_name $port]]
    foreach rf {rise fall} {
        set found [output_delay $port $rf]
        if {[llength $found]} {
            puts $channel [format "%s\t%s\t%s\t%s\t%s\t%.4f" [get_full_name $port] delay $rf [lindex $found 0] $load [sta::time_sta_ui [lindex $found 1]]]
        }
    }
}
dict for {port clock} $port_clocks {
    dict for {rf range} [clock_latency $clock] {
        puts $channel [format "%s\ttree_min\t%s\t%s\t-\t%.4f" $port $rf $port [lindex $range 0]]
        puts $channel [format "%s\ttree_max\t%s\t%s\t-\t%.4f" $port $rf $port [lindex $range 1]]
    }
}
close $channel
