# ----------------------------------------------------------------------
# handoff_timing.tcl    timing report on the stand-alone SDC
# ----------------------------------------------------------------------

set flow_corners [string toupper $::env(HANDOFF_CORNER)]
source flow/setup.tcl
set sdc_in     $::env(HANDOFF_SDC)
set report_out $::env(HANDOFF_REPORT)
file mkdir [file dirname $report_out]

# The SPEF follows the SDC, since a load set after the parasitics is
# timed without it until they are read again.
read_db $build_dir/6_final.odb
read_sdc $sdc_in
read_spef $build_dir/6_final.spef

# ----------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------

set figures {}
foreach side {max min} {
    dict set figures ${side}_wns [sta::time_sta_ui [sta::worst_slack_cmd $side]]
    dict set figures ${side}_tns [sta::time_sta_ui [sta::total_negative_slack_cmd $side]]
}

# Those of the project's SDC, from the session that wrote this one
set channel [open $::env(HANDOFF_FIGURES)]
set expected [string trim [read $channel]]
close $channel
set note "Equal to the figures of [file tail $sdc_file] on the same database."
if {[regexp {^unclocked_references (.*)$} $expected -> pins]} {
    set note "[file tail $sdc_file] has no figures to repeat in this mode, since its\nreference register $pins loses its clock once scan_en is held."
    set expected ""
}
foreach line [split $expected "\n"] {
    if {![regexp {^(\w+) ([-0-9.]+)$} $line -> name value] || ![dict exists $figures $name]} {
        error "$::env(HANDOFF_FIGURES): unparsed line '$line'"
    }
    if {abs([dict get $figures $name] - $value) > 0.01} {
        error [format "%s gives %s %.3f ps, the project's SDC %.3f ps" $sdc_in $name [dict get $figures $name] $value]
    }
}

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so
# in shift mode the registers behind clock gates go untimed.
set unclocked 0
foreach pin [all_registers -clock_pins] {
    set clocked 0
    set paths [[lindex [$pin vertices] 0] path_iterator rise max]
    while {[$paths has_next]} {
        if {[string match "*(clock *" [[$paths next] tag]]} {
            set clocked 1
        }
    }
    $paths finish
    incr unclocked [expr {!$clocked}]
}

# ----------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------

set report [open $report_out w]
puts $report [format "%-14s %s" level $design]
puts $report [format "%-14s %s" mode $mode]
puts $report [format "%-14s %s" corner $flow_corners]
puts $report [format "%-14s %s" constraints [file tail $sdc_in]]
puts $report ""
puts $report [format "%-14s %10.3f ps" "setup WNS" [dict get $figures max_wns]]
puts $report [format "%-14s %10.3f ps" "setup TNS" [dict get $figures max_tns]]
puts $report [format "%-14s %10.3f ps" "hold WNS" [dict get $figures min_wns]]
puts $report [format "%-14s %10.3f ps" "hold TNS" [dict get $figures min_tns]]
puts $report [format "%-14s %10d register clock pins without a rising edge" unclocked $unclocked]
puts $report ""
puts $report $note
if {$unclocked} {
    puts $report "The registers behind clock gates are untimed here, because OpenSTA passes\nno rising edge through an ICG whose SE is held at 1."
}
puts $report ""
close $report

report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 2 >> $report_out
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {slew cap fanout} -digits 2 >> $report_out
