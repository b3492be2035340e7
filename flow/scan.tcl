# ----------------------------------------------------------------------
# scan.tcl    scan flop swap and chain stitching by odb
# ----------------------------------------------------------------------

# scan_replace crashes on ASAP7, and odb's swapMaster refuses a master
# with more pins, so each flop is rebuilt under its own name.
proc swap_scan_flops {scan_enable_port} {
    set db    [ord::get_db]
    set block [ord::get_db_block]
    set enable_net [[$block findBTerm $scan_enable_port] getNet]
    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(R|L|SL)$} $master -> drive flavor]} {
            continue
        }
        set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
        if {$scan_master eq "NULL"} {
            error "no scan flop for $master"
        }
        set name [$inst getName]
        set nets {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                dict set nets [[$iterm getMTerm] getName] $net
            }
        }
        odb::dbInst_destroy $inst
        set scan_inst [odb::dbInst_create $block $scan_master $name]
        dict for {pin net} $nets {
            [$scan_inst findITerm $pin] connect $net
        }
        [$scan_inst findITerm SE] connect $enable_net
        incr swapped
    }
    return $swapped
}

# The clock port that a pin's clock comes from, through buffers and gates
proc clock_source {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver NULL
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver [$candidate getInst]
            }
        }
        if {$driver eq "NULL"} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return ""
}

proc scan_flops {clock} {
    set flops {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match SDFH* [[$inst getMaster] getName]] &&
            [clock_source [$inst findITerm CLK]] eq $clock} {
            lappend flops $inst
        }
    }
    return $flops
}

proc inst_center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Chains are cut from the placed flops in stripes of equal count, across
# the edge that holds the scan pins, one chain for each entry of
# chain_ids. Each runs away from that edge through one half of its
# stripe and back through the other, so that both ends lie near the
# pins. A flop named like keep_off_end (a synchronizer's first stage)
# never ends one.
proc stitch_scan_chains {insts chain_ids edge max_length in_port out_port {keep_off_end {}}} {
    set block [ord::get_db_block]
    set flops {}
    foreach inst $insts {
        lassign [inst_center $inst] x y
        lappend flops [list $inst $x $y]
    }
    set count [llength $flops]
    set chain_count [llength $chain_ids]
    set length [expr {($count + $chain_count - 1) / $chain_count}]
    if {$length > $max_length} {
        error "$count scan flops need chains of $length, over $max_length"
    }

    # Index of the coordinate across the edge and along it, and the
    # direction that leads away from the edge
    set across [expr {$edge in {south north} ? 1 : 2}]
    set along  [expr {$edge in {south north} ? 2 : 1}]
    set away   [expr {$edge in {south west} ? "-increasing" : "-decreasing"}]
    set back   [expr {$edge in {south west} ? "-decreasing" : "-increasing"}]
    set flops [lsort -integer -index $across $flops]

    set chains {}
    for {set index 0} {$index < $chain_count} {incr index} {
        set chain  [lindex $chain_ids $index]
        set first  [expr {$index * $count / $chain_count}]
        set last   [expr {($index + 1) * $count / $chain_count - 1}]
        set stripe [lrange $flops $first $last]
        set half   [expr {[llength $stripe] / 2}]
        set outward [lsort -integer $away -index $along [lrange $stripe 0 [expr {$half - 1}]]]
        set inward  [lsort -integer $back -index $along [lrange $stripe $half end]]
        set order {}
        foreach entry [concat $outward $inward] {
            lappend order [lindex $entry 0]
        }
        # The last flop that may end the chain is moved to its end.
        set position [expr {[llength $order] - 1}]
        while {$position >= 0 && [matches_any [[lindex $order $position] getName] $keep_off_end]} {
            incr position -1
        }
        if {$position < 0} {
            error "scan chain $chain holds only synchronizer first stages"
        }
        set order [concat [lreplace $order $position $position] [list [lindex $order $position]]]

        set in_net [[$block findBTerm "$in_port\[$chain\]"] getNet]
        if {$in_net eq "NULL"} {
            set in_net [odb::dbNet_create $block "${in_port}_$chain"]
            [$block findBTerm "$in_port\[$chain\]"] connect $in_net
        }
        set previous $in_net
        foreach inst $order {
            [$inst findITerm SI] connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "[$inst getName]_scan"]
                [$inst findITerm QN] connect $previous
            }
        }
        connect_output_port "$out_port\[$chain\]" $previous
        lappend chains [llength $order]
    }
    return $chains
}

# Database names keep the netlist's escapes (stage\[0\]_reg), which the
# patterns do not have.
proc matches_any {name patterns} {
    set name [string map {\\ {}} $name]
    foreach pattern $patterns {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}

# The RTL ties scan outputs low. The tie cell and any buffers behind the
# port are removed and the port joins the last flop's output net.
proc connect_output_port {port net} {
    set block [ord::get_db_block]
    set bterm [$block findBTerm $port]
    set old_net [$bterm getNet]
    $bterm disconnect
    $bterm connect $net
    if {$old_net ne "NULL"} {
        remove_dead_drivers $old_net
    }
}

proc remove_dead_drivers {net} {
    if {[llength [$net getBTerms]]} {
        return
    }
    set loads 0
    set drivers {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            lappend drivers [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads} {
        return
    }
    odb::dbNet_destroy $net
    foreach inst $drivers {
        set inputs {}
        foreach iterm [$inst getITerms] {
            set input [$iterm getNet]
            if {[$iterm isInputSignal] && $input ne "NULL" && [$input getSigType] eq "SIGNAL"} {
                lappend inputs $input
            }
        }
        odb::dbInst_destroy $inst
        foreach input $inputs {
            remove_dead_drivers $input
        }
    }
}
