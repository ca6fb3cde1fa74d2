set kit_name asap7
set platform_dir $env(FLOW_HOME)/platforms/asap7

# cells the engine may place
set buffers {
  BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_* BUFx4_ASAP7_75t_* BUFx4f_ASAP7_75t_*
  BUFx5_ASAP7_75t_* BUFx6f_ASAP7_75t_* BUFx8_ASAP7_75t_* BUFx10_ASAP7_75t_*
  BUFx12_ASAP7_75t_* BUFx12f_ASAP7_75t_*
}
set inverters {
  INVx1_ASAP7_75t_* INVx2_ASAP7_75t_* INVx3_ASAP7_75t_* INVx4_ASAP7_75t_*
  INVx5_ASAP7_75t_* INVx6_ASAP7_75t_* INVx8_ASAP7_75t_* INVx11_ASAP7_75t_*
  INVx13_ASAP7_75t_*
}

# The HB cells are barred by the stock flow's dont-use list (*xp*) but give
# the most hold delay per area: HB4xp67 about 330 ps/um2 at the fast
# corner against 200 for HB1xp67.
set delay_cells {
  HB4xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB1xp67_ASAP7_75t_*
}

set vt {R *_ASAP7_75t_R L *_ASAP7_75t_L SL *_ASAP7_75t_SL}
# The stock list (*x1p* *xp* SDF* ICG*) is kept, with the xp67 delay cells
# taken out of it.
set dont_use {
  *x1p*_ASAP7* *xp2_ASAP7* *xp25_ASAP7* *xp33_ASAP7* *xp5_ASAP7* *xp75_ASAP7*
  INVxp67_ASAP7* NAND2xp67_ASAP7* NOR2xp67_ASAP7* AOI31xp67_ASAP7* OAI31xp67_ASAP7*
  SDF* ICG*
}

# margins
set margin_setup 5
set margin_hold 5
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
set macro_halo 2.0
set macro_pin_keepout 0.5

# signal wire per um from the platform's RC fit (ohm, fF)
set wire_res 32.3151
set wire_cap 0.173323

# Each Vt has fillers of its own implant, and filler placement needs them
# all on a block with several Vts. Those missing from a database are
# skipped.
set filler_masters {}
foreach vt_suffix {R L SL} {
  foreach cell {FILLERxp5 FILLER DECAPx1 DECAPx2 DECAPx4 DECAPx6 DECAPx10} {
    lappend filler_masters ${cell}_ASAP7_75t_$vt_suffix
  }
}
set decap_masters {DECAP*}
set tie_masters {TIEHI* TIELO*}

# routing
set signal_layers M2-M7
set clock_layers M4-M7
set layer_adjustment 0.25
set detailed_route_args {-verbose 1}
# Clock and other dont-touch wires are kept through the reroute, and the
# access check refuses an edit whose new pin they would block. With every
# untouched wire kept, sign-off found M2 corner-spacing and end-of-line
# markers between new and kept signal wires on the full tile that the router
# did not count (runs/kept-wires.md), so the other wires may be rerouted.
set reroute_keep dont_touch
set rc_corners [list typ $platform_dir/rcx_patterns.rules]
set rc_scale {}

# run
set threads 4
set child_timeout 7200
