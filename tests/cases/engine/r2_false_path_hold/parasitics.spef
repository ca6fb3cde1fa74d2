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

*1 nb
*2 nc
*3 nd
*4 nk

*D_NET *1 0.3000

*CONN
*I FFbus:QN O *D DFFHQNx1_L
*I G:A I *D AND2x2_L

*CAP
1 *1:1 0.3000

*RES
1 FFbus:QN *1:1 20.0000
2 *1:1 G:A 1.0000
*END

*D_NET *2 0.3000

*CONN
*I FFcore:QN O *D DFFHQNx1_L
*I G:B I *D AND2x2_L

*CAP
1 *2:1 0.3000

*RES
1 FFcore:QN *2:1 20.0000
2 *2:1 G:B 1.0000
*END

*D_NET *3 0.3000

*CONN
*I G:Y O *D AND2x2_L
*I FFd:D I *D DFFHQNx1_L

*CAP
1 *3:1 0.3000

*RES
1 G:Y *3:1 20.0000
2 *3:1 FFd:D 1.0000
*END

*D_NET *4 0.3000

*CONN
*I FFk1:QN O *D DFFHQNx1_L
*I FFk2:D I *D DFFHQNx1_L

*CAP
1 *4:1 0.3000

*RES
1 FFk1:QN *4:1 20.0000
2 *4:1 FFk2:D 1.0000
*END
