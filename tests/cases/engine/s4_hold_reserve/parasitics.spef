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

*1 a1
*2 m1
*3 a2
*4 m2
*5 a3
*6 m3
*7 a4
*8 m4
*9 a5
*10 m5
*11 a6
*12 m6
*13 a7
*14 m7
*15 k1
*16 k2
*17 nk

*D_NET *1 0.3000

*CONN
*I FFs1:QN O *D DFFHQNx1_L
*I U1:A I *D BUFx2_L

*CAP
1 *1:1 0.3000

*RES
1 FFs1:QN *1:1 20.0000
2 *1:1 U1:A 1.0000
*END

*D_NET *2 20.0000

*CONN
*I U1:Y O *D BUFx2_L
*I FFz1:D I *D DFFHQNx1_L

*CAP
1 *2:1 20.0000

*RES
1 U1:Y *2:1 100.0000
2 *2:1 FFz1:D 1.0000
*END

*D_NET *3 0.3000

*CONN
*I FFs2:QN O *D DFFHQNx1_L
*I U2:A I *D BUFx2_L

*CAP
1 *3:1 0.3000

*RES
1 FFs2:QN *3:1 20.0000
2 *3:1 U2:A 1.0000
*END

*D_NET *4 20.0000

*CONN
*I U2:Y O *D BUFx2_L
*I FFz2:D I *D DFFHQNx1_L

*CAP
1 *4:1 20.0000

*RES
1 U2:Y *4:1 100.0000
2 *4:1 FFz2:D 1.0000
*END

*D_NET *5 0.3000

*CONN
*I FFs3:QN O *D DFFHQNx1_L
*I U3:A I *D BUFx2_L

*CAP
1 *5:1 0.3000

*RES
1 FFs3:QN *5:1 20.0000
2 *5:1 U3:A 1.0000
*END

*D_NET *6 20.0000

*CONN
*I U3:Y O *D BUFx2_L
*I FFz3:D I *D DFFHQNx1_L

*CAP
1 *6:1 20.0000

*RES
1 U3:Y *6:1 100.0000
2 *6:1 FFz3:D 1.0000
*END

*D_NET *7 0.3000

*CONN
*I FFs4:QN O *D DFFHQNx1_L
*I U4:A I *D BUFx2_L

*CAP
1 *7:1 0.3000

*RES
1 FFs4:QN *7:1 20.0000
2 *7:1 U4:A 1.0000
*END

*D_NET *8 20.0000

*CONN
*I U4:Y O *D BUFx2_L
*I FFz4:D I *D DFFHQNx1_L

*CAP
1 *8:1 20.0000

*RES
1 U4:Y *8:1 100.0000
2 *8:1 FFz4:D 1.0000
*END

*D_NET *9 0.3000

*CONN
*I FFs5:QN O *D DFFHQNx1_L
*I U5:A I *D BUFx2_L

*CAP
1 *9:1 0.3000

*RES
1 FFs5:QN *9:1 20.0000
2 *9:1 U5:A 1.0000
*END

*D_NET *10 20.0000

*CONN
*I U5:Y O *D BUFx2_L
*I FFz5:D I *D DFFHQNx1_L

*CAP
1 *10:1 20.0000

*RES
1 U5:Y *10:1 100.0000
2 *10:1 FFz5:D 1.0000
*END

*D_NET *11 0.3000

*CONN
*I FFs6:QN O *D DFFHQNx1_L
*I U6:A I *D BUFx2_L

*CAP
1 *11:1 0.3000

*RES
1 FFs6:QN *11:1 20.0000
2 *11:1 U6:A 1.0000
*END

*D_NET *12 20.0000

*CONN
*I U6:Y O *D BUFx2_L
*I FFz6:D I *D DFFHQNx1_L

*CAP
1 *12:1 20.0000

*RES
1 U6:Y *12:1 100.0000
2 *12:1 FFz6:D 1.0000
*END

*D_NET *13 0.3000

*CONN
*I FFs7:QN O *D DFFHQNx1_L
*I U7:A I *D BUFx2_L

*CAP
1 *13:1 0.3000

*RES
1 FFs7:QN *13:1 20.0000
2 *13:1 U7:A 1.0000
*END

*D_NET *14 20.0000

*CONN
*I U7:Y O *D BUFx2_L
*I FFz7:D I *D DFFHQNx1_L

*CAP
1 *14:1 20.0000

*RES
1 U7:Y *14:1 100.0000
2 *14:1 FFz7:D 1.0000
*END

*D_NET *15 0.5000

*CONN
*I FFh1:QN O *D DFFHQNx1_L
*I FFq1:D I *D DFFHQNx1_L

*CAP
1 *15:1 0.5000

*RES
1 FFh1:QN *15:1 20.0000
2 *15:1 FFq1:D 1.0000
*END

*D_NET *16 0.5000

*CONN
*I FFh2:QN O *D DFFHQNx1_L
*I FFq2:D I *D DFFHQNx1_L

*CAP
1 *16:1 0.5000

*RES
1 FFh2:QN *16:1 20.0000
2 *16:1 FFq2:D 1.0000
*END

*D_NET *17 0.3000

*CONN
*I FFk1:QN O *D DFFHQNx1_L
*I FFk2:D I *D DFFHQNx1_L

*CAP
1 *17:1 0.3000

*RES
1 FFk1:QN *17:1 20.0000
2 *17:1 FFk2:D 1.0000
*END
