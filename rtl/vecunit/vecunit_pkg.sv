// Vector unit encodings

package vecunit_pkg;

  localparam logic [3:0] OP_WRITE_RF = 4'h1;
  localparam logic [3:0] OP_WRITE_OB = 4'h2;
  localparam logic [3:0] OP_READ     = 4'h3;
  localparam logic [3:0] OP_VECTOR   = 4'h4;
  localparam logic [3:0] OP_SCALAR   = 4'h5;
  localparam logic [3:0] OP_SYNC     = 4'h6;

  localparam logic [4:0] FN_ADD  = 5'h00;
  localparam logic [4:0] FN_SUB  = 5'h01;
  localparam logic [4:0] FN_MUL  = 5'h02;
  localparam logic [4:0] FN_MAC  = 5'h03;
  localparam logic [4:0] FN_MIN  = 5'h04;
  localparam logic [4:0] FN_MAX  = 5'h05;
  localparam logic [4:0] FN_MINU = 5'h06;
  localparam logic [4:0] FN_MAXU = 5'h07;
  localparam logic [4:0] FN_SLL  = 5'h08;
  localparam logic [4:0] FN_SRL  = 5'h09;
  localparam logic [4:0] FN_SRA  = 5'h0a;
  localparam logic [4:0] FN_AND  = 5'h0b;
  localparam logic [4:0] FN_OR   = 5'h0c;
  localparam logic [4:0] FN_XOR  = 5'h0d;
  localparam logic [4:0] FN_SLT  = 5'h0e;
  localparam logic [4:0] FN_SLTU = 5'h0f;
  localparam logic [4:0] FN_ADDS = 5'h10;
  localparam logic [4:0] FN_SUBS = 5'h11;
  localparam logic [4:0] FN_ABSD = 5'h12;
  localparam logic [4:0] FN_AVGU = 5'h13;
  localparam logic [4:0] FN_ROTL = 5'h14;
  localparam logic [4:0] FN_ROTR = 5'h15;
  localparam logic [4:0] FN_CLZ  = 5'h16;
  localparam logic [4:0] FN_POPC = 5'h17;

  localparam logic [3:0] LANE_ALL = 4'hf;

endpackage
