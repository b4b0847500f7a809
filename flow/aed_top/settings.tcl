# Top settings

set design aed_top
set sdc_file constraints/aed_top.sdc
set clock_port clk
set clock_period 943
set macro_views {aed_tile}

# tile array
set tile_master aed_tile
set tile_instance_pattern {u_tile_(\d+)}
set tile_columns 6
set lower_orientation R0
set upper_orientation MX
set channel_limit 10.0

# ports at the spine's ends
set west_ports {syn_* s_axi_* axi_phase clk rst_n axi_rst_n test_mode scan_en scan_in*}
set east_ports {cor_* scan_out*}
set pin_layers {M4 M6}

# power grid
set followpin_pitch 0.54
set m7_strap {width 0.544 spacing 0.48 pitch 10.8 offset 2.0}
set m8_strap {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}
set m9_strap {width 1.6 spacing 1.6 pitch 21.6 offset 4.0}
set top_supply_layer M9

# routing
set signal_layers {M2 M7}
set clock_layers {M4 M7}

# scan
# The reset synchronizers, the copy of the core reset for the ready ports and the aclk enable stay outside the
# chains. The copy's path to the ready ports has a narrow window between hold at FF and setup at SS, and a
# scan path from it took hold buffers that the ports' setup could not afford.
set scan_chains 12
set scan_enable_port scan_en
set scan_in_port scan_in
set scan_out_port scan_out
set scan_exclude {
  u_clock_reset.u_*_reset_sync.*
  u_clock_reset.core_reset_n$*
  core_reset_copy$*
  u_clock_reset.axi_reset_n$*
  u_clock_reset.aclk_enable$*
}

# Chain k continues from the last chain of tile k into the top's flops.
set scan_thread_instance u_tile_%d
set scan_thread_pin {scan_out[5]}
set lockup_latch_cell DLLx1_ASAP7_75t_L

# Hold margin at the tiles' pins
# The tile's timing view reads hold at its pins better than flat timing does: by up to 21.7 ps over
# 3,000 pins in func mode (run L001), and by 20.7 ps at u_tile_1's scan_in[0] in shift mode, where
# flat timing missed hold by 0.6 ps while the view gave +20.2 ps (run F004, on E010's database).
# So every stage of the flow times hold at the tiles' inputs with 25 ps more clock uncertainty
# than the SDC gives (8 ps): a clock pin's uncertainty takes the place of its clock's. Sign-off
# reads the SDC alone. On E010's database no tile input in func mode had less than 25 ps of hold
# slack in the view, so the margin costs hold buffers on the scan inputs only.
set macro_clock_pins {u_tile_*/clk}
set macro_clock_hold_uncertainty 33
