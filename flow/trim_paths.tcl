# ----------------------------------------------------------------------
# trim_paths.tcl    the top's pins under the hold floor in flat timing,
#                   for the trim stage's delay buffers (trim.tcl)
# ----------------------------------------------------------------------

# Reads the engine flat in sta, in the mode TRIM_MODE (func or shift) at
# FF, with the netlist after the trim's clock swaps, and appends to
# TRIM_HOLD_PINS each endpoint under the floor whose cell is one of the
# top's, as "pin slack_ps". Endpoints inside a bank are reported, and
# left to the bank's own margin.

if {![info exists ::trim_body]} {
    set ::trim_body 1
    if {[catch {source [info script]} error]} {
        puts "trim_paths: cannot run: $error"
        exit 1
    }
    exit 0
}

set mode         $::env(TRIM_MODE)
set corner       ff
set top_netlist  $::env(TOP_NETLIST)
set top_spef     $::env(TOP_SPEF)
set bank_netlist $::env(BANK_NETLIST)
set bank_spef    $::env(BANK_SPEF)
set clocks       propagated
set banks        {u_bank0 u_bank1 u_bank2 u_bank3 u_bank4 u_bank5 u_bank6 u_bank7}
if {$mode ni {func shift}} {
    error "TRIM_MODE is $mode, not func or shift"
}

# The floor is trim.tcl's.
set hold_floor 10.0

source scripts/flat_design.tcl

set paths [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
               -slack_max $hold_floor]
set channel [open $::env(TRIM_HOLD_PINS) a]
set listed 0
foreach path $paths {
    set pin [get_property $path endpoint]
    set name [get_full_name $pin]
    set slack [get_property $path slack]
    if {[$pin is_top_level_port]} {
        puts [format "trim hold, %s FF: port %s at %.1f ps, not repaired here" $mode $name $slack]
        continue
    }
    if {[string first / [get_full_name [$pin instance]]] >= 0} {
        puts [format "trim hold, %s FF: %s inside a bank at %.1f ps, not repaired here" $mode $name $slack]
        continue
    }
    puts $channel [format "%s %.2f" $name $slack]
    puts [format "trim hold, %s FF: %s at %.1f ps" $mode $name $slack]
    incr listed
}
close $channel
puts [format "trim hold, %s FF: %d endpoints under %.1f ps, %d of the top's listed" $mode [llength $paths] $hold_floor $listed]
