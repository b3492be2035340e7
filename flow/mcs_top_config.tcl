# ----------------------------------------------------------------------
# mcs_top_config.tcl    flow settings of the engine top
# ----------------------------------------------------------------------

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

set border         10.0
set core_margin    1.08
set bank_channel   12.0
set spine_height   60.0
set bank_halo      2.0

# West to east; the north row faces the spine with its pin edge (R0),
# the south row is mirrored to face it too (MX).
set bank_rows {
    north  R0  {u_bank0 u_bank1 u_bank2 u_bank3}
    south  MX  {u_bank4 u_bank5 u_bank6 u_bank7}
}

# Pin groups by edge, each edge from its middle outwards: low groups go
# west or south of the middle, high groups east or north of it.
set pin_group_gap  2.0
set pin_max_pitch  0.5
set pin_edges {
    south  M5  {trace_low {trace_tdata[*]}}
               {clock {clk rst_n}}
               {trace_high {trace_tvalid trace_tready trace_tlast}}
    north  M5  {challenge {chal_valid chal_ready chal_data[*]}}
               {}
               {poly {poly_valid poly_ready poly_last poly_data[*]}}
    west   M4  {apb_in {apb_paddr[*] apb_psel apb_penable apb_pwrite apb_pwdata[*]}}
               {apb_clock {pclk presetn}}
               {apb_out {apb_prdata[*] apb_pready apb_pslverr}}
    east   M4  {scan_in {scan_in[*]}}
               {test {scan_en test_mode}}
               {scan_out {scan_out[*]}}
}

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

# Chains by clock, numbered as the scan ports; 0 to 127 are the banks'
set scan_domains {
    clk   {128 129 130 131 132 133 134 135 136 137 138}
    pclk  {139}
}
set scan_edge         east
set scan_max_length   350
set scan_keep_off_end {{*sync.stage\[0\]_reg}}

# ----------------------------------------------------------------------
# Power grid
# ----------------------------------------------------------------------

set rail_width       0.018
set m5_strap_width   0.12
set m5_strap_spacing 0.072
set m5_strap_pitch   5.4
set m6_strap_width   0.288
set m6_strap_pitch   5.4
set m7_strap_width   0.544
set m7_strap_pitch   5.4
set bump_pitch       50.0
set bump_pad_width   16.0

# Under each pad row and column, a VDD and a VSS strap of the widest that
# the layers allow. With 1.6 um straps the drop from the bumps to the
# banks' M5 read about twice the top's share. Six pairs per bump pitch,
# 2 um apart (the wide-metal spacing is 1 um), keep a pair under every
# bump; 8.333 drifts 2 nm a bump, well inside the 2 um straps. With three
# pairs, the peak drop of run 010 read 2.185% in the spine, 42% of it in
# M8 and M9; with six it read 1.676%.
set m8_strap_width   2.0
set m9_strap_width   2.0
set strap_gap        2.0
set straps_per_net   1
set m89_strap_pitch  8.333

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

set place_density    0.60

# Each destination's exchange select in a strip beside its xi pins. After
# the first iterations of run 017's detailed route, 55% of the router's
# violations lay in the 8 um strips, mostly on M2 to M4, so the strips are
# deeper and wider.
set exchange_strip_margin 10.0
set exchange_strip_depth  14.0

# The input groups' registers stand at their pins, in the border below
# the south banks and above the north ones (flow/ports.tcl). The
# polynomial outputs come from the reduction's buffer, which stays with
# its adders.
set port_register_groups {
    trace      {trace_tdata trace_tvalid trace_tlast trace_tready}
    challenge  {chal_data chal_valid chal_ready}
}
set signal_layers    M2-M7

# ----------------------------------------------------------------------
# Clock tree and repair
# ----------------------------------------------------------------------

set macro_clock_pins     {}
set macro_clock_buffer   BUFx4_ASAP7_75t_SL
set trunk_buffer         BUFx16f_ASAP7_75t_SL
set leaf_buffer          BUFx12f_ASAP7_75t_SL
set trunk_port_offset    4.0
set trunk_max_span       100.0
set trunk_split_offset   3.0
set cts_cluster_size     20
set cts_cluster_diameter 40

# One BUFx16f stage and its wire are about 20 ps at SS.
set delay_step           20.0
set delay_max            24

set setup_margin         10
set hold_margin          15
set eco_wire_repair      1

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

set clock_layers     M4-M7

# Routed nets of 50 um and more carried more capacitance in run 017's
# extraction than the platform's layer values give on M4 to M6 (M6 1.38
# times, beside the straps), so the estimates before routing read slack
# 61 ps better than the routed layout. Estimation uses the capacitance
# fitted to that extraction there (scripts/rc_fit.py); M2 and M3, which
# carry the short nets, keep the platform's values.
set layer_capacitance {M4 0.2207 M5 0.1864 M6 0.2434 M7 0.1474}
set layer_adjustment 0.25
set resistance_aware_routing 1
