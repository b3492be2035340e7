# ----------------------------------------------------------------------
# mcs_top_common.sdc    top port budgets, crossings and derates
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Drive and load
# ----------------------------------------------------------------------

# The timing model is written with flow_clock_undriven set, since a
# driver on a clock port would be counted into every arc of the model.
set driven_inputs [all_inputs]
if {[info exists ::flow_clock_undriven] && $::flow_clock_undriven} {
    set driven_inputs [delete_from_list $driven_inputs [get_ports {clk pclk}]]
}
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y $driven_inputs
set_load 4 [all_outputs]

# The bank's Liberty view sets no slew limit on its pins, so a net into a
# bank was held to none. Run 010's trace broadcast reached the banks'
# trc_data pins at 1016 ps, and the bank's input buffer turned that into
# 167 ps of delay, which only flat timing showed. The specification's
# 320 ps is set on the whole design, so a bank pin counts like a cell's.
set_max_transition 320 [current_design]

# ----------------------------------------------------------------------
# Derates
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock  [at_mean_arrival pclk]

# trace
set trace_inputs [get_ports {trace_tdata[*] trace_tvalid trace_tlast}]
set_input_delay  {*}$core_clock -max $trace_outside $trace_inputs
set_input_delay  {*}$core_clock -min 0              $trace_inputs
set_output_delay {*}$core_clock -max $trace_outside [get_ports trace_tready]
set_output_delay {*}$core_clock -min 0              [get_ports trace_tready]

# challenge
set challenge_inputs [get_ports {chal_data[*] chal_valid}]
set_input_delay  {*}$core_clock -max $challenge_outside $challenge_inputs
set_input_delay  {*}$core_clock -min 0                  $challenge_inputs
set_output_delay {*}$core_clock -max $challenge_outside [get_ports chal_ready]
set_output_delay {*}$core_clock -min 0                  [get_ports chal_ready]

# round polynomials
set poly_outputs [get_ports {poly_data[*] poly_valid poly_last}]
set_input_delay  {*}$core_clock -max $poly_outside [get_ports poly_ready]
set_input_delay  {*}$core_clock -min 0             [get_ports poly_ready]
set_output_delay {*}$core_clock -max $poly_outside $poly_outputs
set_output_delay {*}$core_clock -min 0             $poly_outputs

# APB
set apb_inputs [get_ports {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}]
set apb_outputs [get_ports {apb_prdata[*] apb_pready apb_pslverr}]
set_input_delay  {*}$apb_clock -max $apb_outside $apb_inputs
set_input_delay  {*}$apb_clock -min 0            $apb_inputs
set_output_delay {*}$apb_clock -max $apb_outside $apb_outputs
set_output_delay {*}$apb_clock -min 0            $apb_outputs

# resets
set_input_delay {*}$core_clock -max $reset_outside [get_ports rst_n]
set_input_delay {*}$core_clock -min 0              [get_ports rst_n]
set_input_delay {*}$apb_clock  -max $reset_outside [get_ports presetn]
set_input_delay {*}$apb_clock  -min 0              [get_ports presetn]

# scan, chain 139 on pclk
set core_scan_inputs [get_ports {scan_en test_mode scan_in[*]}]
set core_scan_inputs [delete_from_list $core_scan_inputs [get_ports {scan_in[139]}]]
set core_scan_outputs [delete_from_list [get_ports {scan_out[*]}] [get_ports {scan_out[139]}]]
set_input_delay  {*}$core_clock -max $scan_outside $core_scan_inputs
set_input_delay  {*}$core_clock -min 0             $core_scan_inputs
set_output_delay {*}$core_clock -max $scan_outside $core_scan_outputs
set_output_delay {*}$core_clock -min 0             $core_scan_outputs
set_input_delay  {*}$apb_clock  -max $scan_outside [get_ports {scan_in[139]}]
set_input_delay  {*}$apb_clock  -min 0             [get_ports {scan_in[139]}]
set_output_delay {*}$apb_clock  -max $scan_outside [get_ports {scan_out[139]}]
set_output_delay {*}$apb_clock  -min 0             [get_ports {scan_out[139]}]

# ----------------------------------------------------------------------
# Crossings between clk and pclk
# ----------------------------------------------------------------------

# Every crossing is bounded by one clk period, so that a synchronizer
# sees its input settle within the faster clock's cycle.
set crossing_bound [expr {min($clk_period, $pclk_period)}]

# rst_n is asynchronous to clk and enters through u_rst_sync.
set rst_sync_input [get_pins {u_rst_sync.stage\[0\]_reg/D}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports rst_n] -to $rst_sync_input
# The synchronizer resolves its input, so the crossing has no hold check.
set_false_path -hold -from [get_ports rst_n] -to $rst_sync_input

# presetn is asynchronous to pclk and enters through u_apb_rst_sync.
set apb_rst_sync_input [get_pins {u_apb_rst_sync.stage\[0\]_reg/D}]
set_max_delay -ignore_clock_latency $crossing_bound -from [get_ports presetn] -to $apb_rst_sync_input
# The synchronizer resolves its input, so the crossing has no hold check.
set_false_path -hold -from [get_ports presetn] -to $apb_rst_sync_input

# The request (pclk), the acknowledge and the core's reset state (clk)
# each cross through a two-stage synchronizer in u_regs.
set handshake_sync_inputs [get_pins {u_regs.u_request_sync.stage\[0\]_reg/D
                                     u_regs.u_acknowledge_sync.stage\[0\]_reg/D
                                     u_regs.u_core_reset_sync.stage\[0\]_reg/D}]
set_max_delay -ignore_clock_latency $crossing_bound -to $handshake_sync_inputs
# The synchronizers resolve their inputs, so the crossings have no hold check.
set_false_path -hold -to $handshake_sync_inputs

# The request's command and group map are loaded as the request rises and
# held until the next access, through presetn too, and clk samples them
# only after the synchronized request rises.
set held_requests [get_cells {u_regs.command*_reg start_map*_reg}]
set_max_delay -ignore_clock_latency $crossing_bound -from $held_requests -to [get_clocks clk]
# Held data is stable when sampled, so the crossing has no hold check.
set_false_path -hold -from $held_requests -to [get_clocks clk]

# The acknowledge's status word and error flag are loaded as the
# acknowledge rises and held until the next, through rst_n too, and pclk
# samples them only after the synchronized acknowledge rises.
set held_answers [get_cells {u_regs.ack_status*_reg u_regs.ack_error_reg}]
set_max_delay -ignore_clock_latency $crossing_bound -from $held_answers -to [get_clocks pclk]
# Held data is stable when sampled, so the crossing has no hold check.
set_false_path -hold -from $held_answers -to [get_clocks pclk]
