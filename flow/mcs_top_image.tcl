# ----------------------------------------------------------------------
# mcs_top_image.tcl    routed top with its exchange and trace nets
# ----------------------------------------------------------------------

# Net groups
proc cone_nets {pins} {
    set names [dict create]
    foreach net [get_nets -of_objects $pins] {
        # The top's ports in a fanout have no net of their own.
        if {$net ne "NULL"} {
            dict set names [[sta::sta_to_db_net $net] getName] 1
        }
    }
    return $names
}

set exchange_nets [cone_nets [get_fanout -from [get_pins u_bank*/xo_*] -flat]]

# The trace passes two register stages on its way to the banks: the port
# registers of u_trace_dist and the registers on the banks' trc pins.
set trace_ports      [get_ports {trace_tdata* trace_tvalid trace_tlast}]
set trace_pins       [get_pins u_bank*/trc_*]
set port_registers   [get_cells -of_objects [get_fanout -from $trace_ports -flat -endpoints_only]]
set bank_registers   [get_cells -of_objects [get_fanin -to $trace_pins -flat -startpoints_only]]
set from_ports       [cone_nets [get_fanout -flat \
                          -from [get_pins -of_objects $port_registers -filter "direction == output"]]]
set to_banks         [cone_nets [get_fanin -flat \
                          -to [get_pins -of_objects $bank_registers -filter "lib_pin_name == D"]]]
set trace_nets [dict merge \
    [cone_nets [get_fanout -from $trace_ports -flat]] \
    [dict filter $from_ports script {name value} {dict exists $to_banks $name}] \
    [cone_nets [get_fanin -to $trace_pins -flat]]]

# Cells and banks
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set cells {}
set banks {}
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {$type in {CORE CORE_TIEHIGH CORE_TIELOW}} {
        lappend cells [$inst getName]
    } elseif {$type eq "BLOCK"} {
        lappend banks $inst
    }
}

# Drawn area, with a strip below the die for the key
set die  [$block getDieArea]
set area [list -4 -24 [expr {[$die xMax] / $dbu + 4}] [expr {[$die yMax] / $dbu + 4}]]

# Qt draws offscreen, so no X server is needed. The highlight groups are
# drawn over the layout in order, so the cells take the last group (pink)
# to stay visible over the spine's wiring. At 1500 px the picture stays
# under 600 KB.
set ::env(QT_QPA_PLATFORM) offscreen
gui::show {
    # Display
    foreach kind {Power Ground} {
        gui::set_display_controls "Nets/$kind" visible false
    }
    foreach kind {Segments Vias} {
        gui::set_display_controls "Shape Types/Routing/$kind" visible false
    }
    foreach kind {Names Pins Blockages} {
        gui::set_display_controls "Misc/Instances/$kind" visible false
    }
    foreach kind {Placement Routing} {
        gui::set_display_controls "Blockages/$kind" visible false
    }

    # Highlights
    foreach net [dict keys $exchange_nets] {
        gui::highlight_net $net 2
    }
    foreach net [dict keys $trace_nets] {
        gui::highlight_net $net 8
    }
    foreach cell $cells {
        gui::highlight_inst $cell 12
    }

    # Bank names and key
    foreach bank $banks {
        set box [$bank getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        add_label -position [list $x $y] -color white -size 20 [$bank getName]
    }

    set x 330
    foreach {text color} {"exchange nets" #00ffff "trace nets" #ffa500 "top cells" #ffc0cb} {
        add_label -position [list $x -12] -anchor "left center" -color $color -size 14 $text
        set x [expr {$x + 70}]
    }

    save_image -area $area -width 1500 $image
} false
