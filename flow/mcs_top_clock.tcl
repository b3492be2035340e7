# ----------------------------------------------------------------------
# mcs_top_clock.tcl    clock trunk and register tree of the top
# ----------------------------------------------------------------------

set dbu        [$block getDbUnitsPerMicron]
set clock_port [$block findBTerm clk]
set clock_net  [$clock_port getNet]

# ----------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------

# The banks' clock pins come off the port net. What stays on it is the
# top's own registers and clock gates.
set bank_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mcs_bank"} {
        continue
    }
    set iterm [$inst findITerm clk]
    $iterm disconnect
    lassign [$iterm getAvgXY] found x y
    lappend bank_pins [list $iterm [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
if {[llength $bank_pins] != 8} {
    error "expected eight bank clock pins, found [llength $bank_pins]"
}
set register_pins {}
foreach iterm [$clock_net getITerms] {
    lappend register_pins $iterm
    $iterm disconnect
}

# ----------------------------------------------------------------------
# Trunk geometry
# ----------------------------------------------------------------------

# The trunk climbs the middle channel of the south row from the port to
# the spine centre, then runs along the spine as an H: one branch point
# for each half and one leaf between each bank of the north row and its
# mirror in the south row.
set columns [lsort -real -unique [lmap entry $bank_pins {format %.3f [lindex $entry 1]}]]
set pin_rows [lsort -real -unique [lmap entry $bank_pins {lindex $entry 2}]]
set spine_y  [expr {([lindex $pin_rows 0] + [lindex $pin_rows end]) / 2}]
set port_box [$clock_port getBBox]
set port_x   [expr {([$port_box xMin] + [$port_box xMax]) / 2.0 / $dbu}]
set port_y   [expr {double([$port_box yMax]) / $dbu}]
set centre_x [expr {([lindex $columns 0] + [lindex $columns end]) / 2}]
set west_x   [expr {([lindex $columns 0] + [lindex $columns 1]) / 2}]
set east_x   [expr {([lindex $columns 2] + [lindex $columns 3]) / 2}]

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

# The trunk's buffers are FIRM, so that legalization leaves the H
# symmetric. Each branch leaves the centre through a buffer of its own,
# so that no trunk net is longer than one branch.
set net [clock_buffer clk_trunk_root $trunk_buffer $port_x [expr {$port_y + $trunk_port_offset}] $clock_net FIRM]
set trunk_nets [list $clock_net $net]
set climb [expr {$spine_y - $port_y}]
set steps [expr {int(ceil($climb / $trunk_max_span))}]
for {set step 1} {$step < $steps} {incr step} {
    set net [clock_buffer clk_trunk_climb$step $trunk_buffer $centre_x [expr {$port_y + $step * $climb / $steps}] $net FIRM]
    lappend trunk_nets $net
}
set centre [clock_buffer clk_trunk_centre $trunk_buffer $centre_x $spine_y $net FIRM]
set west_split [clock_buffer clk_trunk_west_split $trunk_buffer [expr {$centre_x - $trunk_split_offset}] $spine_y $centre FIRM]
set east_split [clock_buffer clk_trunk_east_split $trunk_buffer [expr {$centre_x + $trunk_split_offset}] $spine_y $centre FIRM]
set west [clock_buffer clk_trunk_west $trunk_buffer $west_x $spine_y $west_split FIRM]
set east [clock_buffer clk_trunk_east $trunk_buffer $east_x $spine_y $east_split FIRM]
lappend trunk_nets $centre $west_split $east_split $west $east
set leaf_nets {}
foreach column $columns {
    set branch [expr {$column < $centre_x ? $west : $east}]
    set leaf [clock_buffer clk_trunk_leaf[lsearch $columns $column] $leaf_buffer $column $spine_y $branch FIRM]
    dict set leaf_nets $column $leaf
    lappend trunk_nets $leaf
}
foreach entry $bank_pins {
    lassign $entry iterm x y
    $iterm connect [dict get $leaf_nets [format %.3f $x]]
}

# The trunk keeps the default rule. With wide rules, run 017 and run 024
# ended their detailed routes on rectangle-only faults where a wide M4 or
# M5 wire met a via or the clk pin, and with the tree's nets held to M6
# and M7 (the top's route settings) the global router stopped on a wide
# rule's M6 usage (GRT-0228), which it did not without the rule. On M6
# and M7 the default width reads less resistance a micron than the wide
# rule did on M4 in run 024's extraction.

# ----------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------

# One tree for all of the top's registers, rooted at the centre, clocked
# the trace port registers at the south edge 300 ps after the spine's.
# Each region gets a root of its own instead: the spine beside a column
# from that column's leaf, the south channel and edge from the first
# trunk net, and the north from the centre. Every root is delayed to the
# same target below.
set south_top    -1e9
set north_bottom 1e9
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "mcs_bank"} {
        continue
    }
    set box [$inst getBBox]
    if {[$box yMax] / double($dbu) < $spine_y} {
        set south_top [expr {max($south_top, [$box yMax] / double($dbu))}]
    } else {
        set north_bottom [expr {min($north_bottom, [$box yMin] / double($dbu))}]
    }
}

proc clock_region {iterm} {
    global dbu south_top north_bottom columns
    lassign [[$iterm getInst] getLocation] x y
    set x [expr {double($x) / $dbu}]
    set y [expr {double($y) / $dbu}]
    if {$y < $south_top} {
        return south
    }
    if {$y > $north_bottom} {
        return north
    }
    set nearest 0
    for {set index 1} {$index < [llength $columns]} {incr index} {
        if {abs($x - [lindex $columns $index]) < abs($x - [lindex $columns $nearest])} {
            set nearest $index
        }
    }
    return spine$nearest
}

# Each root stands beside a trunk buffer and takes that buffer's short
# output net, which adds about 1 ps at the bank pins: the south root at
# the port, the north root at the centre, and each spine root at its
# column's leaf. Long trunk nets are left alone, since a load there
# slows their slew.
set region_places [dict create \
    south [list [expr {$port_x - $trunk_split_offset}] [expr {$port_y + $trunk_port_offset}] [lindex $trunk_nets 1]] \
    north [list $centre_x [expr {$spine_y + $trunk_split_offset}] $centre]]
foreach column $columns {
    dict set region_places spine[lsearch $columns $column] \
        [list $column [expr {$spine_y + $trunk_split_offset}] [dict get $leaf_nets $column]]
}

set region_pins {}
foreach iterm $register_pins {
    dict lappend region_pins [clock_region $iterm] $iterm
}
set region_roots {}
dict for {region iterms} $region_pins {
    lassign [dict get $region_places $region] x y feed
    set root [clock_buffer clk_registers_$region $trunk_buffer $x $y $feed FIRM]
    foreach iterm $iterms {
        $iterm connect $root
    }
    dict set region_roots $region $root
    puts [format "clock region %-8s %5d sinks" $region [llength $iterms]]
}

# The top's clk registers and the APB registers on pclk get plain trees.
detailed_placement
clock_tree_synthesis \
    -clk_nets                      [concat [lmap net [dict values $region_roots] {$net getName}] \
                                       [[[$block findBTerm pclk] getNet] getName]] \
    -root_buf                      BUFx12f_ASAP7_75t_SL \
    -buf_list                      {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL} \
    -sink_clustering_enable \
    -sink_clustering_size          $cts_cluster_size \
    -sink_clustering_max_diameter  $cts_cluster_diameter

# Repair must not buffer the trunk again. The tree builder still needs to
# reach the centre's net, so this follows it.
foreach net $trunk_nets {
    set_dont_touch [get_nets [$net getName]]
}

# ----------------------------------------------------------------------
# Register delay
# ----------------------------------------------------------------------

# The top's registers should see the clock when the banks' registers do,
# at the bank pin plus the bank's own mean insertion at SS.
set latency_file [open $::env(BLOCK_LATENCY)]
set bank_insertion [string trim [read $latency_file]]
close $latency_file

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set bank_clock_iterms [lmap entry $bank_pins {lindex $entry 0}]
set target [expr {[mean_arrival $bank_clock_iterms] + $bank_insertion}]
set region_registers {}
foreach pin [all_registers -clock clk -clock_pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![[[$iterm getInst] getMaster] isBlock]} {
        dict lappend region_registers [clock_region $iterm] $iterm
    }
}
dict for {region iterms} $region_registers {
    match_arrival clk_registers_$region $iterms $target $trunk_buffer $delay_step $delay_max
}
