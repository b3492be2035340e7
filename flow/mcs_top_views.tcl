# ----------------------------------------------------------------------
# mcs_top_views.tcl    top views with the banks' clock trees
# ----------------------------------------------------------------------

source flow/views.tcl
source flow/clock_latency.tcl

# write_timing_model ends each clock tree at the banks' clock pins and
# leaves out the trees inside them, so the maximum clock-tree arc of clk
# read 223 against 443 ps in run 023. Both tree arcs of every clock port
# are therefore set to the least and largest latency over all sinks, with
# the banks' trees as their views state them.
set trees {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        dict set trees [get_full_name $source] [clock_latency [get_name $clock]]
    }
}

set lib_file $build_dir/${design}_$corner.lib
set channel [open $lib_file]
set lines [split [read $channel] "\n"]
close $channel

set pin ""
set side ""
set transition ""
set replaced 0
set edited {}
foreach line $lines {
    if {[regexp {^\s*pin\("([^"]+)"\)\s*\{} $line -> pin]} {
        set side ""
    } elseif {[regexp {^\s*timing\(\)\s*\{} $line]} {
        set side ""
    } elseif {[regexp {^\s*timing_type\s*:\s*(min|max)_clock_tree_path\s*;} $line -> side]} {
    } elseif {[regexp {^\s*cell_(rise|fall)\(scalar\)\s*\{} $line -> transition]} {
    } elseif {$side ne "" && [dict exists $trees $pin]
              && [regexp {^(\s*values\(")[-0-9.eE+]+("\);\s*)$} $line -> head tail]} {
        set range [dict get [dict get $trees $pin] $transition]
        set value [lindex $range [expr {$side eq "min" ? 0 : 1}]]
        set line [format "%s%.5f%s" $head $value $tail]
        incr replaced
    }
    lappend edited $line
}

# Two arcs of two transitions for every clock port
if {$replaced != 4 * [dict size $trees]} {
    error "$lib_file: $replaced clock-tree values replaced for [dict size $trees] clock ports"
}
set channel [open $lib_file w]
puts -nonewline $channel [join $edited "\n"]
close $channel
