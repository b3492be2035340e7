# ----------------------------------------------------------------------
# setup.tcl    views and settings common to the OpenROAD stages
# ----------------------------------------------------------------------

set platform  $::env(FLOW_HOME)/platforms/asap7
set lib_dir   $platform/lib/NLDM
set design    $::env(DESIGN)
set build_dir $::env(BUILD_DIR)
set reports   $build_dir/reports
set mode      [expr {[info exists ::env(MODE)] ? $::env(MODE) : "func"}]
set sdc_file  constraints/${design}_$mode.sdc
file mkdir $reports

# ----------------------------------------------------------------------
# Physical views
# ----------------------------------------------------------------------

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavor {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_lef $platform/lef/$macro.lef
}
if {[info exists ::env(BLOCK_LEFS)]} {
    foreach lef $::env(BLOCK_LEFS) {
        read_lef $lef
    }
}

# ----------------------------------------------------------------------
# Timing views
# ----------------------------------------------------------------------

# Stages up to placement time SS alone. From the clock tree on, a stage
# sets flow_corners to {SS FF} before sourcing this file, so that hold
# is repaired at the fast corner too. The SRAMs have a typical view only,
# which every corner reads.
if {![info exists flow_corners]} {
    set flow_corners SS
}
if {[llength $flow_corners] > 1} {
    define_corners {*}$flow_corners
}
source $platform/liberty_suppressions.tcl
foreach corner $flow_corners {
    set corner_flag [expr {[llength $flow_corners] > 1 ? [list -corner $corner] : {}}]
    foreach flavor {RVT LVT SLVT} {
        foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                       OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                       SEQ_%s_%s_nldm_220123.lib} {
            read_liberty {*}$corner_flag $lib_dir/asap7sc7p5t_[format $group $flavor $corner]
        }
    }
    # A library name can be read once, so the later corners read a run-time
    # copy of each SRAM view under a name of its own.
    foreach macro {fakeram_256x128 fakeram_256x64} {
        set view $lib_dir/$macro.lib
        if {$corner ne [lindex $flow_corners 0]} {
            file mkdir $build_dir/views
            set input [open $view]
            set text [read $input]
            close $input
            set view $build_dir/views/${macro}_$corner.lib
            set output [open $view w]
            puts -nonewline $output [regsub "library\\($macro\\)" $text "library(${macro}_$corner)"]
            close $output
        }
        read_liberty {*}$corner_flag $view
    }

    # A hardened block's views are named by corner, as mcs_bank_ss.lib.
    if {[info exists ::env(BLOCK_LIBS)]} {
        foreach lib $::env(BLOCK_LIBS) {
            read_liberty {*}$corner_flag [string map [list _ss.lib _[string tolower $corner].lib] $lib]
        }
    }
}

# ----------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------

# Repair keeps to the platform's cells, with the scan flops free to size.
# Plain flops stay out, since every flop is a scan flop by now.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3*
                    DFFL* DFFASR* DHL* DLL*}
set tie_cells      {TIEHIx1_ASAP7_75t_R/H TIELOx1_ASAP7_75t_R/L}
set tap_cell       TAPCELL_ASAP7_75t_R
set fill_cells     {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R}
set site           asap7sc7p5t
set row_height     0.27
set site_width     0.054

source flow/${design}_config.tcl

proc read_design_db {file} {
    read_db $file
    read_constraints
}

# The flow reads the SDC with scan_en and test_mode free, and holds them
# as the mode does where timing should follow sign-off.
proc read_constraints {} {
    set ::flow_test_pins_free 1
    read_sdc $::sdc_file
}

set test_pin_values [dict create func 0 shift 1]

proc hold_test_pins {} {
    set value [dict get $::test_pin_values $::mode]
    set_case_analysis $value [get_ports {scan_en test_mode}]
}

proc free_test_pins {} {
    unset_case_analysis [get_ports {scan_en test_mode}]
}

proc set_flow_rc {} {
    source $::platform/setRC.tcl
    if {[info exists ::layer_capacitance]} {
        foreach {layer capacitance} $::layer_capacitance {
            set_layer_rc -layer $layer -capacitance $capacitance
        }
    }
    set_wire_rc -clock -layer M5
}

proc write_stage {name} {
    write_db $::build_dir/$name.odb
}
