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
*2 nk

*D_NET *1 0.5000

*CONN
*I FFa:QN O *D DFFLQNx1_L
*I FFb:D I *D DFFLQNx1_L

*CAP
1 *1:1 0.5000

*RES
1 FFa:QN *1:1 20.0000
2 *1:1 FFb:D 1.0000
*END

*D_NET *2 0.3000

*CONN
*I FFk1:QN O *D DFFHQNx1_L
*I FFk2:D I *D DFFHQNx1_L

*CAP
1 *2:1 0.3000

*RES
1 FFk1:QN *2:1 20.0000
2 *2:1 FFk2:D 1.0000
*END
