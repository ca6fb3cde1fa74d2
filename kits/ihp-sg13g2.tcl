set kit_name ihp-sg13g2
set platform_dir $env(FLOW_HOME)/platforms/ihp-sg13g2

# cells the engine may place
set buffers {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set inverters {sg13g2_inv_1 sg13g2_inv_2 sg13g2_inv_4 sg13g2_inv_8 sg13g2_inv_16}
set delay_cells {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1}

# The kit has a single Vt, so every swap is a size change.
set vt {std sg13g2_*}
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# margins
set margin_setup 20
set margin_hold 20
set margin_slew 0.05
set margin_cap 0.05
set derate 0.05

# room and area
set reach_rows 10
set region_rows 50
set region_share 0.5
set region_util 0.85
set area_allowance 0.03
set area_reserve 0.005
set max_moves 4
set min_gain 0.5
set setup_trade 1
# a far group's buffer was predicted 17 ps faster and measured 14.7 ps
# slower on the full tile
set setup_rebuffer 0
set setup_pairs 0
set setup_joint 0
set setup_unbuffer 1
set reconverge 1
set macro_halo 0.0
set macro_pin_keepout 2.0

# signal wire per um from the platform's RC fit (ohm, fF)
set wire_res 2.07259
set wire_cap 0.173072

# physical cells
set filler_masters {sg13g2_fill_1 sg13g2_fill_2 sg13g2_decap_4 sg13g2_decap_8}
set decap_masters {sg13g2_decap_*}
set tie_masters {sg13g2_tiehi sg13g2_tielo}

# routing
set signal_layers Metal2-Metal5
set clock_layers Metal2-Metal5
set layer_adjustment 0.05
set detailed_route_args {-verbose 1}
# Clock and other dont-touch wires are kept through the reroute, and the
# access check refuses an edit whose new pin they would block. With every
# untouched wire kept, sign-off found M2 corner-spacing and end-of-line
# markers between new and kept signal wires on the full tile that the router
# did not count (runs/kept-wires.md), so the other wires may be rerouted.
set reroute_keep dont_touch

# The platform ships one rule deck, so the minimum and maximum RC corners
# are extracted with the same rules, and their capacitance is spread by 12%
# either way, as sign-off spreads it.
set rc_corners [list \
  min $platform_dir/rcx_patterns.rules \
  max $platform_dir/rcx_patterns.rules]
set rc_scale {max 1.12 min 0.88}

# run
set threads 4
set child_timeout 7200
