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

*D_NET *1 0.3000

*CONN
*I FFa:QN O *D DFFHQNx1_L
*I U1:A I *D BUFx3_L

*CAP
1 *1:1 0.3000

*RES
1 FFa:QN *1:1 20.0000
2 *1:1 U1:A 1.0000
*END

*D_NET *2 0.3000

*CONN
*I U1:Y O *D BUFx3_L
*I FFb:D I *D DFFHQNx1_L

*CAP
1 *2:1 0.3000

*RES
1 U1:Y *2:1 20.0000
2 *2:1 FFb:D 1.0000
*END
