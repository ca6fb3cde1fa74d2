*SPEF "IEEE 1481-1998"
*DESIGN "eco_spec"
*DATE "unknown"
*VENDOR "spec"
*PROGRAM "spec"
*VERSION "1"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP

*1 n0
*2 n1
*3 n5
*4 n2
*5 n3
*6 nk

*D_NET *1 0.3000

*CONN
*I FFc:QN O *D DFFHQNx1_R
*I B1:A I *D BUFx2_L

*CAP
1 *1:1 0.3000

*RES
1 FFc:QN *1:1 20.0000
2 *1:1 B1:A 1.0000
*END

*D_NET *2 1.0000

*CONN
*I B1:Y O *D BUFx2_L
*I G2:A I *D AND2x2_L
*I FF3:D I *D DFFHQNx1_R

*CAP
1 *2:1 1.0000

*RES
1 B1:Y *2:1 30.0000
2 *2:1 G2:A 1.0000
3 *2:1 FF3:D 1.0000
*END

*D_NET *3 0.3000

*CONN
*I FF5L:QN O *D DFFHQNx1_R
*I G2:B I *D AND2x2_L

*CAP
1 *3:1 0.3000

*RES
1 FF5L:QN *3:1 20.0000
2 *3:1 G2:B 1.0000
*END

*D_NET *4 0.3000

*CONN
*I G2:Y O *D AND2x2_L
*I B3:A I *D BUFx2_L

*CAP
1 *4:1 0.3000

*RES
1 G2:Y *4:1 20.0000
2 *4:1 B3:A 1.0000
*END

*D_NET *5 0.3000

*CONN
*I B3:Y O *D BUFx2_L
*I FF5:D I *D DFFHQNx1_R

*CAP
1 *5:1 0.3000

*RES
1 B3:Y *5:1 20.0000
2 *5:1 FF5:D 1.0000
*END

*D_NET *6 0.3000

*CONN
*I FFk1:QN O *D DFFHQNx1_L
*I FFk2:D I *D DFFHQNx1_L

*CAP
1 *6:1 0.3000

*RES
1 FFk1:QN *6:1 20.0000
2 *6:1 FFk2:D 1.0000
*END
