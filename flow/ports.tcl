# ----------------------------------------------------------------------
# ports.tcl    port registers held at their pins during placement
# ----------------------------------------------------------------------

# Run 017 placed 61 trace port registers near their fan-out in the spine,
# up to 274 um from their pins, and its worst input path met setup by 2.1
# ps through two 120 um wires. Each listed port's register now stands at
# its pin, fixed through global placement, so that the placer builds the
# fan-out around it; detailed placement then legalizes it in place.

# The register behind an input or ahead of an output, through a buffer
proc port_registers {iterm direction} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isBlock]} {
        return {}
    }
    if {[$master findMTerm CLK] ne "NULL"} {
        return [list $inst]
    }
    if {![string match {BUF*} [$master getName]]} {
        return {}
    }
    set registers {}
    foreach other [$inst getITerms] {
        set net [$other getNet]
        if {$other eq $iterm || $net eq "NULL" || [$net isSpecial]} {
            continue
        }
        foreach next [$net getITerms] {
            if {$next eq $other} {
                continue
            }
            if {($direction eq "INPUT" && [$next isInputSignal]) ||
                ($direction eq "OUTPUT" && [$next isOutputSignal])} {
                lappend registers {*}[port_registers $next $direction]
            }
        }
    }
    return $registers
}

# Places each group's registers in the rows along its pin edge, in pin
# order, and returns them
proc anchor_port_registers {groups} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set site [expr {round($::site_width * [$block getDbUnitsPerMicron])}]
    set row  [expr {round($::row_height * [$block getDbUnitsPerMicron])}]
    set anchored {}
    foreach {name ports} $groups {
        set entries {}
        foreach bterm [$block getBTerms] {
            if {[regsub {\[[0-9]+\]$} [$bterm getName] {}] ni $ports} {
                continue
            }
            set box [$bterm getBBox]
            set direction [$bterm getIoType]
            foreach iterm [[$bterm getNet] getITerms] {
                if {($direction eq "INPUT" && [$iterm isInputSignal]) ||
                    ($direction eq "OUTPUT" && [$iterm isOutputSignal])} {
                    foreach register [port_registers $iterm $direction] {
                        lappend entries [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] $register]
                    }
                }
            }
        }
        if {![llength $entries]} {
            error "port group $name: no register found behind its ports"
        }

        # Rows from the edge inwards, each filled west to east
        set ends {}
        foreach entry [lsort -integer -index 0 $entries] {
            lassign $entry x y inst
            if {[dict exists $anchored [$inst getName]]} {
                continue
            }
            set width [[$inst getMaster] getWidth]
            set left [expr {[$core xMin] + (($x - $width / 2 - [$core xMin]) / $site) * $site}]
            set level 0
            while {[dict exists $ends $level] && [dict get $ends $level] > $left} {
                incr level
            }
            dict set ends $level [expr {$left + $width}]
            if {$y <= [$core yMin]} {
                set bottom [expr {[$core yMin] + $level * $row}]
            } elseif {$y >= [$core yMax]} {
                set bottom [expr {[$core yMax] - ($level + 1) * $row}]
            } else {
                error "port group $name: a pin is not on the south or north edge"
            }
            $inst setLocation $left $bottom
            $inst setPlacementStatus FIRM
            dict set anchored [$inst getName] $inst
        }
        puts [format "port group %-10s %4d registers in %d rows at their pins" $name [llength $entries] [dict size $ends]]
    }
    return [dict values $anchored]
}
