*SPEF "IEEE 1481-1998"
*DESIGN "foreign_block"
*DATE ""
*VENDOR "chinook"
*PROGRAM "hand-written test input"
*VERSION "1.0"
*DESIGN_FLOW "NETLIST_TYPE_VERILOG"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 PS
*C_UNIT 1 FF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*NAME_MAP
*1 foreign_net_a
*2 foreign_net_y
*3 foreign_inv

*PORTS
foreign_in I
foreign_out O

*D_NET *1 1.2
*CONN
*P foreign_in I
*I *3:A I *L 0.62
*CAP
1 *1 0.58
*RES
1 foreign_in *3:A 0.05
*END

*D_NET *2 1.0
*CONN
*I *3:Y O
*P foreign_out O
*CAP
1 *2 1.0
*RES
1 *3:Y foreign_out 0.04
*END
