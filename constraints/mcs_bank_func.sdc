# ----------------------------------------------------------------------
# mcs_bank_func.sdc    bank partition constraints, functional mode
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

set clk_period 943.4
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# The implementation flow sets flow_test_pins_free, so that repair sees
# the shift and test paths as well. Sign-off never sets it.
if {![info exists ::flow_test_pins_free] || !$::flow_test_pins_free} {
    # Functional mode: scan shift off
    set_case_analysis 0 [get_ports scan_en]
    # Functional mode: reset stage in use
    set_case_analysis 0 [get_ports test_mode]
}

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The scan ports carry no data in this mode and get the budget of a
# registered port.
set scan_outside [expr {0.30 * $clk_period}]

# The exchange holds for 5% of the period at each end.
set exchange_hold [expr {0.05 * $clk_period}]

source constraints/mcs_bank_common.sdc
