# ----------------------------------------------------------------------
# mcs_top_groups.tcl    exchange select logic at each destination bank
# ----------------------------------------------------------------------

# Each destination's select logic has inputs from all eight banks and one
# output bank, so the placer would pile all eight selects up at the spine
# centre. They are held in a strip beside their bank's xi pins instead.
# The strip is found from the fan-in of those pins, back to the banks'
# outputs and to the exchange's select registers.

proc exchange_fan_in {bank} {
    set block [ord::get_db_block]
    set members {}
    set seen {}
    set pending {}
    foreach iterm [$bank getITerms] {
        if {[string match {xi_*} [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
            lappend pending $iterm
        }
    }
    while {[llength $pending]} {
        set pending [lassign $pending iterm]
        set net [$iterm getNet]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[$master isBlock]} {
            continue
        }
        if {[$master findMTerm CLK] ne "NULL"} {
            if {[string match {u_exchange.select*} [$inst getName]]} {
                dict set members [$inst getName] $inst
            }
            continue
        }
        dict set members [$inst getName] $inst
        foreach input [$inst getITerms] {
            if {[$input isInputSignal]} {
                lappend pending $input
            }
        }
    }
    return $members
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set owner {}
set fan_ins {}
foreach {row orientation names} $bank_rows {
    foreach name $names {
        set members [exchange_fan_in [$block findInst $name]]
        dict set fan_ins $name $members
        foreach member [dict keys $members] {
            dict lappend owner $member $name
        }
    }
}

# Strip from the bank's edge into the spine, over the span of its xi pins
set pins_from {}
set pins_to {}
foreach mterm [[[ord::get_db] findMaster mcs_bank] getMTerms] {
    if {[string match {xi_*} [$mterm getName]]} {
        lappend pins_from [[$mterm getBBox] xMin]
        lappend pins_to [[$mterm getBBox] xMax]
    }
}
set pins_from [tcl::mathfunc::min {*}$pins_from]
set pins_to   [tcl::mathfunc::max {*}$pins_to]
set strip_margin [expr {round($exchange_strip_margin * $dbu)}]

foreach {row orientation names} $bank_rows {
    foreach name $names {
        set bank [$block findInst $name]
        set box [$bank getBBox]
        set left  [expr {[$box xMin] + $pins_from - $strip_margin}]
        set right [expr {[$box xMin] + $pins_to + $strip_margin}]
        set gap   [expr {round($bank_halo * $dbu)}]
        set depth [expr {round($exchange_strip_depth * $dbu)}]
        if {$orientation eq "R0"} {
            set top    [expr {[$box yMin] - $gap}]
            set bottom [expr {$top - $depth}]
        } else {
            set bottom [expr {[$box yMax] + $gap}]
            set top    [expr {$bottom + $depth}]
        }
        set region [odb::dbRegion_create $block exchange_$name]
        $region setRegionType INCLUSIVE
        odb::dbBox_create $region $left $bottom $right $top
        set group [odb::dbGroup_create $region exchange_$name]

        # Logic that feeds two destinations stays free
        set count 0
        dict for {member inst} [dict get $fan_ins $name] {
            if {[llength [dict get $owner $member]] == 1} {
                $group addInst $inst
                incr count
            }
        }
        puts [format "exchange group %-8s %5d cells in %.1f x %.1f um at (%.1f, %.1f)" $name $count \
            [expr {double($right - $left) / $dbu}] [expr {double($top - $bottom) / $dbu}] \
            [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}]]
    }
}
