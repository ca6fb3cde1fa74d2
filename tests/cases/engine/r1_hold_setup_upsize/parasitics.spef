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

*1 n1
*2 n2
*3 nk

*D_NET *1 0.3000

*CONN
*I FFa:QN O *D DFFHQNx1_L
*I U1:A I *D BUFx2_L

*CAP
1 *1:1 0.3000

*RES
1 FFa:QN *1:1 20.0000
2 *1:1 U1:A 1.0000
*END

*D_NET *2 26.0000

*CONN
*I U1:Y O *D BUFx2_L
*I FFz:D I *D DFFHQNx1_L

*CAP
1 *2:1 26.0000

*RES
1 U1:Y *2:1 100.0000
2 *2:1 FFz:D 1.0000
*END

*D_NET *3 0.3000

*CONN
*I FFk1:QN O *D DFFHQNx1_L
*I FFk2:D I *D DFFHQNx1_L

*CAP
1 *3:1 0.3000

*RES
1 FFk1:QN *3:1 20.0000
2 *3:1 FFk2:D 1.0000
*END
