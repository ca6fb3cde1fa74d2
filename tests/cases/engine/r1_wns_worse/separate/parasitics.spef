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

*1 nw
*2 n1
*3 ng
*4 nG
*5 nk

*D_NET *1 0.3000

*CONN
*I FFw:QN O *D DFFHQNx1_L
*I D1:A I *D INVx1_L

*CAP
1 *1:1 0.3000

*RES
1 FFw:QN *1:1 20.0000
2 *1:1 D1:A 1.0000
*END

*D_NET *2 1.0000

*CONN
*I D1:Y O *D INVx1_L
*I FFW:D I *D DFFHQNx1_L

*CAP
1 *2:1 1.0000

*RES
1 D1:Y *2:1 30.0000
2 *2:1 FFW:D 1.0000
*END

*D_NET *3 1.0000

*CONN
*I FFg:QN O *D DFFHQNx1_L
*I G:A I *D BUFx2_L

*CAP
1 *3:1 1.0000

*RES
1 FFg:QN *3:1 30.0000
2 *3:1 G:A 1.0000
*END

*D_NET *4 20.0000

*CONN
*I G:Y O *D BUFx2_L
*I FFE:D I *D DFFHQNx1_L

*CAP
1 *4:1 20.0000

*RES
1 G:Y *4:1 100.0000
2 *4:1 FFE:D 1.0000
*END

*D_NET *5 0.3000

*CONN
*I FFk1:QN O *D DFFHQNx1_L
*I FFk2:D I *D DFFHQNx1_L

*CAP
1 *5:1 0.3000

*RES
1 FFk1:QN *5:1 20.0000
2 *5:1 FFk2:D 1.0000
*END
