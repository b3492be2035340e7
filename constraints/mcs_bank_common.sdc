# ----------------------------------------------------------------------
# mcs_bank_common.sdc    bank port budgets and derates for both modes
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------

# The timing model is written with flow_clock_undriven set, since a
# driver on clk would be counted into every arc of the model.
set driven_inputs [all_inputs]
if {[info exists ::flow_clock_undriven] && $::flow_clock_undriven} {
    set driven_inputs [delete_from_list $driven_inputs [get_ports clk]]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 4 [all_outputs]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAMs have a typical view only, so they get twice the derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

# The exchange runs from the partner's xo register through the top's
# mux to the xi register in one cycle. The top's wire and mux take about
# 60% of the period and the partner's end 20%, so each end sees 80%
# outside. The partner's xo holds for exchange_hold after the mean clock
# arrival, and the xi registers rely on that.
# Every other port is registered at the pin and leaves 30% of the
# period to the top.
set exchange_outside [expr {0.80 * $clk_period}]
set port_outside     [expr {0.30 * $clk_period}]

source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]

# exchange
set_input_delay  {*}$outside -max $exchange_outside          [get_ports {xi_valid xi_data[*]}]
set_input_delay  {*}$outside -min $exchange_hold             [get_ports {xi_valid xi_data[*]}]
set_output_delay {*}$outside -max $exchange_outside          [get_ports {xo_valid xo_data[*]}]
set_output_delay {*}$outside -min [expr {-$exchange_hold}]   [get_ports {xo_valid xo_data[*]}]

# reset and group
set control_inputs [get_ports {rst_n grp_id[*]}]
set_input_delay {*}$outside -max $port_outside $control_inputs
set_input_delay {*}$outside -min 0             $control_inputs

# trace intake
set trace_inputs [get_ports {trc_valid trc_addr[*] trc_data[*]}]
set_input_delay {*}$outside -max $port_outside $trace_inputs
set_input_delay {*}$outside -min 0             $trace_inputs

# challenge
set challenge_inputs [get_ports {chl_valid chl_data[*]}]
set_input_delay {*}$outside -max $port_outside $challenge_inputs
set_input_delay {*}$outside -min 0             $challenge_inputs

# commands and status
set command_inputs [get_ports {cmd_valid cmd_op[*] cmd_round[*]}]
set_input_delay  {*}$outside -max $port_outside $command_inputs
set_input_delay  {*}$outside -min 0             $command_inputs
set_output_delay {*}$outside -max $port_outside [get_ports sts_done]
set_output_delay {*}$outside -min 0             [get_ports sts_done]

# sums
set sum_outputs [get_ports {sum_valid sum_data[*]}]
set_output_delay {*}$outside -max $port_outside $sum_outputs
set_output_delay {*}$outside -min 0             $sum_outputs

# scan
set test_inputs [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$outside -max $scan_outside $test_inputs
set_input_delay  {*}$outside -min 0             $test_inputs
set_output_delay {*}$outside -max $scan_outside [get_ports {scan_out[*]}]
set_output_delay {*}$outside -min 0             [get_ports {scan_out[*]}]
