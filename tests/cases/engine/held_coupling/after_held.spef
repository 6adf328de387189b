*SPEF "ieee 1481-1999"
*DESIGN "held_coupling"
*DATE ""
*VENDOR ""
*PROGRAM "make_cases.py"
*VERSION ""
*DESIGN_FLOW "NAME_SCOPE LOCAL" "PIN_CAP NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER []
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 OHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 _0518_
*2 _2166_
*3 clknet_leaf_lc
*4 core_clk
*5 n_dc_a
*6 n_dc_b
*7 n_down_a
*8 n_down_b
*9 n_execute
*10 n_far_a
*11 n_lc
*12 n_lc_a
*13 n_operand
*14 n_other
*15 n_other_a
*16 n_sum
*17 execute2
*18 product_low\[0\]
*19 u_acc
*20 u_clkbuf_lc
*21 u_dc_dst
*22 u_dc_src
*23 u_down
*24 u_down_clk
*25 u_down_dst
*26 u_down_src
*27 u_execute_buf
*28 u_far_dst
*29 u_far_src
*30 u_lc_buf
*31 u_lc_dst
*32 u_lc_src
*33 u_operand
*34 u_operand_buf
*35 u_other_buf
*36 u_other_dst
*37 u_other_src
*38 u_sum
*39 u_sum_src

*PORTS
core_clk I

*D_NET *1 0.001
*CONN
*I *38:Y O *D BUFx2_ASAP7_75t_R
*I *19:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 *1:1 0.001
*RES
1 *38:Y *1:1 20
2 *1:1 *19:D 20
*END

*D_NET *2 0.00607889
*CONN
*I *34:Y O *D BUFx2_ASAP7_75t_R
*I *27:A I *D BUFx2_ASAP7_75t_R
*I *18:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 *2:1 0.00550889
2 *2:1 *11:1 0.00057
*RES
1 *34:Y *2:1 75
2 *2:1 *27:A 75
3 *2:1 *18:D 75
*END

*D_NET *3 0.00212
*CONN
*I *20:Y O *D BUFx4_ASAP7_75t_R
*I *31:CLK I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 *3:1 0.002
2 *3:1 *6:1 0.00012
*RES
1 *20:Y *3:1 50
2 *3:1 *31:CLK 50
*END

*D_NET *4 0.002
*CONN
*P core_clk I
*I *17:CLK I *D DFFHQNx1_ASAP7_75t_R
*I *18:CLK I *D DFFHQNx1_ASAP7_75t_R
*I *19:CLK I *D DFFHQNx1_ASAP7_75t_R
*I *21:CLK I *D DFFHQNx1_ASAP7_75t_R
*I *22:CLK I *D DFFHQNx1_ASAP7_75t_R
*I *25:CLK I *D DFFHQNx1_ASAP7_75t_R
*I *26:CLK I *D DFFHQNx1_ASAP7_75t_R
*I *28:CLK I *D DFFHQNx1_ASAP7_75t_R
*I *29:CLK I *D DFFHQNx1_ASAP7_75t_R
*I *32:CLK I *D DFFHQNx1_ASAP7_75t_R
*I *33:CLK I *D DFFHQNx1_ASAP7_75t_R
*I *36:CLK I *D DFFHQNx1_ASAP7_75t_R
*I *37:CLK I *D DFFHQNx1_ASAP7_75t_R
*I *39:CLK I *D DFFHQNx1_ASAP7_75t_R
*I *20:A I *D BUFx4_ASAP7_75t_R
*CAP
1 *4:1 0.002
*RES
1 core_clk *4:1 0
2 *4:1 *17:CLK 0
3 *4:1 *18:CLK 0
4 *4:1 *19:CLK 0
5 *4:1 *21:CLK 0
6 *4:1 *22:CLK 0
7 *4:1 *25:CLK 0
8 *4:1 *26:CLK 0
9 *4:1 *28:CLK 0
10 *4:1 *29:CLK 0
11 *4:1 *32:CLK 0
12 *4:1 *33:CLK 0
13 *4:1 *36:CLK 0
14 *4:1 *37:CLK 0
15 *4:1 *39:CLK 0
16 *4:1 *20:A 0
*END

*D_NET *5 0.0005
*CONN
*I *22:QN O *D DFFHQNx1_ASAP7_75t_R
*I *24:A I *D BUFx2_ASAP7_75t_R
*I *22:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 *5:1 0.0005
*RES
1 *22:QN *5:1 10
2 *5:1 *24:A 10
3 *5:1 *22:D 10
*END

*D_NET *6 0.00062
*CONN
*I *24:Y O *D BUFx2_ASAP7_75t_R
*I *21:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 *6:1 0.0005
2 *6:1 *3:1 0.00012
*RES
1 *24:Y *6:1 10
2 *6:1 *21:D 10
*END

*D_NET *7 0.0005
*CONN
*I *26:QN O *D DFFHQNx1_ASAP7_75t_R
*I *23:A I *D BUFx2_ASAP7_75t_R
*I *26:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 *7:1 0.0005
*RES
1 *26:QN *7:1 10
2 *7:1 *23:A 10
3 *7:1 *26:D 10
*END

*D_NET *8 0.0005
*CONN
*I *23:Y O *D BUFx2_ASAP7_75t_R
*I *25:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 *8:1 0.0005
*RES
1 *23:Y *8:1 10
2 *8:1 *25:D 10
*END

*D_NET *9 0.0005
*CONN
*I *27:Y O *D BUFx2_ASAP7_75t_R
*I *17:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 *9:1 0.0005
*RES
1 *27:Y *9:1 10
2 *9:1 *17:D 10
*END

*D_NET *10 0.0012
*CONN
*I *29:QN O *D DFFHQNx1_ASAP7_75t_R
*I *29:D I *D DFFHQNx1_ASAP7_75t_R
*I *28:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 *10:1 0.001
2 *10:1 *14:1 0.0002
*RES
1 *29:QN *10:1 20
2 *10:1 *29:D 20
3 *10:1 *28:D 20
*END

*D_NET *11 0.00107
*CONN
*I *30:Y O *D BUFx2_ASAP7_75t_R
*I *31:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 *11:1 0.0005
2 *11:1 *2:1 0.00057
*RES
1 *30:Y *11:1 10
2 *11:1 *31:D 10
*END

*D_NET *12 0.0005
*CONN
*I *32:QN O *D DFFHQNx1_ASAP7_75t_R
*I *30:A I *D BUFx2_ASAP7_75t_R
*I *32:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 *12:1 0.0005
*RES
1 *32:QN *12:1 10
2 *12:1 *30:A 10
3 *12:1 *32:D 10
*END

*D_NET *13 0.0005
*CONN
*I *33:QN O *D DFFHQNx1_ASAP7_75t_R
*I *34:A I *D BUFx2_ASAP7_75t_R
*I *33:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 *13:1 0.0005
*RES
1 *33:QN *13:1 10
2 *13:1 *34:A 10
3 *13:1 *33:D 10
*END

*D_NET *14 0.0007
*CONN
*I *35:Y O *D BUFx2_ASAP7_75t_R
*I *36:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 *14:1 0.0005
2 *14:1 *10:1 0.0002
*RES
1 *35:Y *14:1 10
2 *14:1 *36:D 10
*END

*D_NET *15 0.0005
*CONN
*I *37:QN O *D DFFHQNx1_ASAP7_75t_R
*I *35:A I *D BUFx2_ASAP7_75t_R
*I *37:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 *15:1 0.0005
*RES
1 *37:QN *15:1 10
2 *15:1 *35:A 10
3 *15:1 *37:D 10
*END

*D_NET *16 0.0005
*CONN
*I *39:QN O *D DFFHQNx1_ASAP7_75t_R
*I *38:A I *D BUFx2_ASAP7_75t_R
*I *39:D I *D DFFHQNx1_ASAP7_75t_R
*CAP
1 *16:1 0.0005
*RES
1 *39:QN *16:1 10
2 *16:1 *38:A 10
3 *16:1 *39:D 10
*END
