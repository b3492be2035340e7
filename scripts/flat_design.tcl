# ----------------------------------------------------------------------
# flat_design.tcl    the engine flat in sta: both levels' netlists, each
#                    bank's parasitics by path, one mode and one corner
# ----------------------------------------------------------------------

# Sourced by scripts/flat_timing.tcl and flow/flavour_paths.tcl, which
# set mode, corner, clocks, banks, top_netlist, top_spef, bank_netlist
# and bank_spef first. Any fault is raised as an error.

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

foreach file [list $top_netlist $top_spef $bank_netlist $bank_spef] {
    if {![file readable $file]} {
        error "$file is missing"
    }
}
if {$corner ni {ss ff}} {
    error "FLAT_CORNER is $corner, not ss or ff"
}
set corner_key [string toupper $corner]

set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach flavor {RVT LVT SLVT} {
    foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz
                   OA_%s_%s_nldm_211120.lib.gz SIMPLE_%s_%s_nldm_211120.lib.gz
                   SEQ_%s_%s_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavor $corner_key]
    }
}
# The SRAM views are typical only and serve every corner.
foreach macro {fakeram_256x128 fakeram_256x64} {
    read_liberty $lib_dir/$macro.lib
}

read_verilog $top_netlist
read_verilog $bank_netlist
link_design mcs_top

# ----------------------------------------------------------------------
# Constraints and parasitics
# ----------------------------------------------------------------------

# Derates of the specification's timing closure: cells and wires, and the
# SRAMs, whose views are typical only
set cell_derate  0.05
set macro_derate 0.10
set sram_cells [get_cells -hierarchical -filter "ref_name =~ fakeram*"]
if {[llength $sram_cells] != 5 * [llength $banks]} {
    error "[llength $sram_cells] SRAMs in the flat netlist, expected [expr {5 * [llength $banks]}]"
}
set_timing_derate -early [expr {1 - $cell_derate}] -cell_delay
set_timing_derate -late  [expr {1 + $cell_derate}] -cell_delay
set_timing_derate -early [expr {1 - $cell_derate}] -net_delay
set_timing_derate -late  [expr {1 + $cell_derate}] -net_delay
set_timing_derate -early [expr {1 - $macro_derate}] -cell_delay $sram_cells
set_timing_derate -late  [expr {1 + $macro_derate}] -cell_delay $sram_cells

# The port budgets count from the mean clock arrival of the built tree.
# Ideal clocks serve a layout before clock tree synthesis and fail the
# insertion check.
if {$clocks ni {propagated ideal}} {
    error "FLAT_CLOCKS is $clocks, not propagated or ideal"
}
set clock_tree_built [expr {$clocks eq "propagated"}]

# OpenSTA passes no rising edge through an ICG whose SE is held at 1, so
# the shift mode is read with the test pins free. That times the shift
# paths behind the clock gates, and the functional ones too, at 10 ns.
if {$mode eq "shift"} {
    set flow_test_pins_free 1
}
read_sdc constraints/mcs_top_$mode.sdc
if {$clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Parasitics follow the SDC, whose loads would otherwise be timed wrongly.
read_spef $top_spef
foreach bank $banks {
    read_spef -path $bank $bank_spef
}

# The port budgets take their reference register from the clock arrivals,
# so the SDC is read again on the extracted tree.
if {$clock_tree_built} {
    read_sdc constraints/mcs_top_$mode.sdc
    set_propagated_clock [all_clocks]
}
