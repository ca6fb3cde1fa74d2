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
*2 m1
*3 m2
*4 m3
*5 m4
*6 m5
*7 m6
*8 m7
*9 nk

*D_NET *1 2.0000

*CONN
*I FFa:QN O *D DFFHQNx1_L
*I D1:A I *D BUFx2_L
*I D2:A I *D BUFx2_L
*I D3:A I *D BUFx2_L
*I D4:A I *D BUFx2_L
*I D5:A I *D BUFx2_L
*I D6:A I *D BUFx2_L
*I D7:A I *D BUFx2_L

*CAP
1 *1:1 2.0000

*RES
1 FFa:QN *1:1 30.0000
2 *1:1 D1:A 1.0000
3 *1:1 D2:A 1.0000
4 *1:1 D3:A 1.0000
5 *1:1 D4:A 1.0000
6 *1:1 D5:A 1.0000
7 *1:1 D6:A 1.0000
8 *1:1 D7:A 1.0000
*END

*D_NET *2 20.0000

*CONN
*I D1:Y O *D BUFx2_L
*I S1:D I *D DFFHQNx1_L

*CAP
1 *2:1 20.0000

*RES
1 D1:Y *2:1 100.0000
2 *2:1 S1:D 1.0000
*END

*D_NET *3 20.0000

*CONN
*I D2:Y O *D BUFx2_L
*I S2:D I *D DFFHQNx1_L

*CAP
1 *3:1 20.0000

*RES
1 D2:Y *3:1 100.0000
2 *3:1 S2:D 1.0000
*END

*D_NET *4 20.0000

*CONN
*I D3:Y O *D BUFx2_L
*I S3:D I *D DFFHQNx1_L

*CAP
1 *4:1 20.0000

*RES
1 D3:Y *4:1 100.0000
2 *4:1 S3:D 1.0000
*END

*D_NET *5 20.0000

*CONN
*I D4:Y O *D BUFx2_L
*I S4:D I *D DFFHQNx1_L

*CAP
1 *5:1 20.0000

*RES
1 D4:Y *5:1 100.0000
2 *5:1 S4:D 1.0000
*END

*D_NET *6 20.0000

*CONN
*I D5:Y O *D BUFx2_L
*I S5:D I *D DFFHQNx1_L

*CAP
1 *6:1 20.0000

*RES
1 D5:Y *6:1 100.0000
2 *6:1 S5:D 1.0000
*END

*D_NET *7 20.0000

*CONN
*I D6:Y O *D BUFx2_L
*I S6:D I *D DFFHQNx1_L

*CAP
1 *7:1 20.0000

*RES
1 D6:Y *7:1 100.0000
2 *7:1 S6:D 1.0000
*END

*D_NET *8 20.0000

*CONN
*I D7:Y O *D BUFx2_L
*I S7:D I *D DFFHQNx1_L

*CAP
1 *8:1 20.0000

*RES
1 D7:Y *8:1 100.0000
2 *8:1 S7:D 1.0000
*END

*D_NET *9 0.3000

*CONN
*I FFk1:QN O *D DFFHQNx1_L
*I FFk2:D I *D DFFHQNx1_L

*CAP
1 *9:1 0.3000

*RES
1 FFk1:QN *9:1 20.0000
2 *9:1 FFk2:D 1.0000
*END
