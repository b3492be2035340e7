# ----------------------------------------------------------------------
# handoff_netlist.tcl    netlists and power grid of one level
# ----------------------------------------------------------------------

set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set out_dir   $::env(HANDOFF_LEVEL_DIR)
set db_file   $build_dir/6_final.odb

read_db $db_file
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Netlists
# ----------------------------------------------------------------------

# Fillers and taps have no logic. ASAP7 marks fillers and decaps as
# spacers.
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        dict incr physical [$master getName]
    }
}
if {![dict size $physical]} {
    error "$db_file holds no filler or tap"
}

# The physical netlist carries the supply connections, since its extra
# cells connect to nothing else.
file mkdir $out_dir/netlist
write_verilog -include_pwr_gnd $out_dir/netlist/${design}_physical.v
write_verilog -remove_cells [dict keys $physical] $out_dir/netlist/$design.v

set channel [open $out_dir/netlist/physical_cells.txt w]
puts $channel [format "%-28s %9s" master instances]
dict for {master count} $physical {
    puts $channel [format "%-28s %9d" $master $count]
}
puts $channel [format "%-28s %9d" total [tcl::mathop::+ {*}[dict values $physical]]]
close $channel

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

# Straps by net, layer, direction and width, with the most common step
# between neighbouring centre lines as the pitch
set straps {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
        continue
    }
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} {
                continue
            }
            set dx [expr {[$box xMax] - [$box xMin]}]
            set dy [expr {[$box yMax] - [$box yMin]}]
            set layer [[$box getTechLayer] getName]
            if {$dx >= $dy} {
                dict lappend straps [list [$net getName] $layer horizontal $dy] [expr {([$box yMin] + [$box yMax]) / 2}]
            } else {
                dict lappend straps [list [$net getName] $layer vertical $dx] [expr {([$box xMin] + [$box xMax]) / 2}]
            }
        }
    }
}
if {![dict size $straps]} {
    error "$db_file has no supply straps"
}

proc um {value} {
    format %.3f [expr {double($value) / $::dbu}]
}

file mkdir $out_dir/grid
set channel [open $out_dir/grid/${design}_grid.txt w]
puts $channel "Supply straps of $design as built (special wires, vias left out). A line"
puts $channel "is a distinct centre line of one net, layer, direction and width."
puts $channel "Offsets count from the die's origin."
puts $channel ""
puts $channel [format "%-5s %-5s %-10s %9s %7s %9s %9s %9s %8s" \
                   net layer direction width_um lines pitch_um first_um last_um shapes]
foreach key [lsort -index 1 [lsort -index 0 [dict keys $straps]]] {
    lassign $key net layer direction width
    set centres [lsort -integer -unique [dict get $straps $key]]
    set steps {}
    for {set i 1} {$i < [llength $centres]} {incr i} {
        dict incr steps [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]
    }
    set pitch "-"
    if {[dict size $steps]} {
        set pitch [um [lindex [lsort -stride 2 -index 1 -integer -decreasing $steps] 0]]
    }
    puts $channel [format "%-5s %-5s %-10s %9s %7d %9s %9s %9s %8d" $net $layer $direction [um $width] \
                       [llength $centres] $pitch [um [lindex $centres 0]] [um [lindex $centres end]] \
                       [llength [dict get $straps $key]]]
}

# The configuration's power grid section, between its ruled title and
# the next rule
set config flow/${design}_config.tcl
set source [open $config]
set lines [split [read $source] "\n"]
close $source
set start [lsearch -exact $lines "# Power grid"]
if {$start < 0} {
    error "$config has no power grid section"
}
set section {}
foreach line [lrange $lines [expr {$start + 2}] end] {
    if {[string match "# ---*" $line]} {
        break
    }
    lappend section [string trimright "    $line"]
}
puts $channel ""
puts $channel "Power grid settings of $config:"
puts $channel [join $section "\n"]
close $channel
