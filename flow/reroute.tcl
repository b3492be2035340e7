# ----------------------------------------------------------------------
# reroute.tcl    routing of the nets a routed repair changed
# ----------------------------------------------------------------------

# A plain detailed_route on a routed database rips up and routes every
# net again (run 017: 18,486 violations after its first pass, and each
# routed repair of the top took about an hour). A repair here records the
# layout before it changes anything, and afterwards only the nets whose
# terminals changed, or one of whose cells was added, resized or moved,
# lose their wires and are routed again.

proc footprint {inst} {
    return [regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {}]
}

proc net_terms {net} {
    set terms {}
    foreach iterm [$net getITerms] {
        lappend terms [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    }
    foreach bterm [$net getBTerms] {
        lappend terms [$bterm getName]
    }
    return [lsort $terms]
}

# Cells and net terminals before the repair
proc layout_snapshot {} {
    set cells {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set cells [$inst getName] [list [footprint $inst] [$inst getLocation] [$inst getOrient]]
    }
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set nets [$net getName] [net_terms $net]
        }
    }
    return [list $cells $nets]
}

# Locks every cell that kept its footprint while detailed_placement
# legalizes the new and resized ones. A change of threshold flavour keeps
# the footprint.
proc legalize_changed {snapshot} {
    set cells [lindex $snapshot 0]
    set locked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {[dict exists $cells $name] && [lindex [dict get $cells $name] 0] eq [footprint $inst]
            && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

# Routes the changed nets and returns the numbers of changed cells and
# nets. The cells listed in stuck_file, whose pins the router found
# without an access point in an earlier attempt, count as changed. When
# the router stops on such a pin (DRT-1231, often on an untouched net
# beside a new buffer), its cell is added to the file and the session
# ends with status 3, so that the stage's shell script runs it again.
proc reroute_changed {snapshot stuck_file drc_report route_options} {
    lassign $snapshot cells terms
    set block [ord::get_db_block]

    set stuck {}
    if {[file exists $stuck_file]} {
        set channel [open $stuck_file]
        set stuck [split [string trim [read $channel]] "\n"]
        close $channel
    }
    set changed {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $cells $name]
            || [dict get $cells $name] ne [list [footprint $inst] [$inst getLocation] [$inst getOrient]]} {
            lappend changed $inst
        }
    }
    set changed_count [llength $changed]
    foreach name $stuck {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            error "$stuck_file: no cell $name"
        }
        lappend changed $inst
    }

    # Nets routed again
    set touched {}
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net [$block getNets] {
        set name [$net getName]
        if {![$net isSpecial] && (![dict exists $terms $name] || [dict get $terms $name] ne [net_terms $net])} {
            dict set touched $name $net
        }
    }
    dict for {name net} $touched {
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }

    # The incremental global route destroys the wires of every net that
    # the repair marked, the nets of cells that only changed flavour too.
    # The kept wires are detached while it runs.
    set kept {}
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {$wire ne "NULL" && ![$net isSpecial]} {
            $wire detach
            lappend kept $wire $net
        }
    }
    global_route -end_incremental {*}$route_options
    foreach {wire net} $kept {
        $wire attach $net
    }

    # The router reads a kept wire back without the taper of its
    # nondefault rule near the pins, so it finds every clock net's pin
    # wiring at the rule's spacing and routes it again. Rules that only
    # widen the spacing are taken off the kept nets while it runs.
    set cleared {}
    foreach net [$block getNets] {
        set rule [$net getNonDefaultRule]
        if {$rule eq "NULL" || [dict exists $touched [$net getName]]} {
            continue
        }
        set spacing_only 1
        foreach layer [[ord::get_db_tech] getLayers] {
            if {[$layer getType] eq "ROUTING"} {
                set layer_rule [$rule getLayerRule $layer]
                if {$layer_rule ne "NULL" && [$layer_rule getWidth] != [$layer getWidth]} {
                    set spacing_only 0
                }
            }
        }
        if {$spacing_only} {
            $net setNonDefaultRule NULL
            lappend cleared $net $rule
        }
    }

    # The router is stepped. The first step routes only the nets without
    # wires (rip-up mode 3); the next repair around what violations are
    # left at rising costs, first among the new wires, then anywhere
    # (rip-up mode 0). Every step searches the whole die.
    set start [clock milliseconds]
    set steps {}
    if {[dict size $touched]} {
        utl::teeStringBegin
        set stopped [catch {
            detailed_route -single_step_dr -output_drc $drc_report -verbose 1
            drt::step_dr 7 0 3 8 0 8 0.95 3 1
            lappend steps [detailed_route_num_drvs]
            foreach {offset drc_cost marker_cost fixed_cost} {0 8 32 16  -2 16 64 32  -4 32 128 64
                                                              -1 64 256 128  -3 64 512 256} {
                if {[detailed_route_num_drvs] == 0} {
                    break
                }
                drt::step_dr 7 $offset 8 $drc_cost $marker_cost $fixed_cost 0.95 3 0
                lappend steps [detailed_route_num_drvs]
            }
            foreach {offset drc_cost fixed_cost} {0 8 16  -1 8 16  -2 8 16  -3 8 16  -4 8 16  -5 8 16  -6 8 16
                                                  0 16 24  -1 16 24  -2 16 24  -3 16 24  -4 16 24  -5 16 32  -6 16 32} {
                if {[detailed_route_num_drvs] == 0} {
                    break
                }
                drt::step_dr 7 $offset 8 $drc_cost 32 $fixed_cost 0.95 0 0
                lappend steps [detailed_route_num_drvs]
            }
            drt::step_end
        } message]
        set output [utl::teeStringEnd]
        if {$stopped} {
            if {![regexp {Pin (\S+)/[^/\s]+ does not have access point} $output -> inst_name]} {
                error "detailed route stopped: $message"
            }
            set channel [open $stuck_file a]
            puts $channel $inst_name
            close $channel
            puts "detailed route stopped at $inst_name; the stage runs again"
            exit 3
        }
        if {[detailed_route_num_drvs]} {
            error "detailed route left [detailed_route_num_drvs] violations after [llength $steps] steps"
        }
    }
    foreach {net rule} $cleared {
        $net setNonDefaultRule $rule
    }
    return [list $changed_count [dict size $touched] [llength $stuck] $steps \
                [expr {([clock milliseconds] - $start) / 1000}]]
}
