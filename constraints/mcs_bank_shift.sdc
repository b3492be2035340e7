# ----------------------------------------------------------------------
# mcs_bank_shift.sdc    bank partition constraints, scan shift mode
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------

set clk_period 10000
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# ----------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------

# The implementation flow sets flow_test_pins_free, so that repair sees
# the functional paths as well. Sign-off never sets it.
if {![info exists ::flow_test_pins_free] || !$::flow_test_pins_free} {
    # Shift mode: every chain shifts
    set_case_analysis 1 [get_ports scan_en]
    # Shift mode: internal resets follow rst_n
    set_case_analysis 1 [get_ports test_mode]
}

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

set scan_outside [expr {0.30 * $clk_period}]

# The partner's xo holds as long as in functional mode, since hold does
# not depend on the period.
set exchange_hold [expr {0.05 * 943.4}]

source constraints/mcs_bank_common.sdc
