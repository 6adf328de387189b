// Vector lane datapath

module vecunit_lane
  import vecunit_pkg::*;
#(
  parameter int ELEM_W = 32
) (
  input  logic              clk,
  input  logic              reset_n,

  input  logic [ELEM_W-1:0] rf_data,
  input  logic [ELEM_W-1:0] ob_data,
  input  logic [ELEM_W-1:0] scalar,
  input  logic              use_scalar,
  input  logic [4:0]        funct,

  input  logic              operand_load,
  input  logic              execute,
  input  logic              execute2,
  input  logic              execute3,
  input  logic              writeback,
  input  logic              accumulate_clear,

  output logic [ELEM_W-1:0] result
);

  localparam int SHIFT_W = $clog2(ELEM_W);
  localparam int HALF_W  = ELEM_W / 2;

  logic [ELEM_W-1:0] operand_a, operand_b;
  logic [ELEM_W-1:0] executed;
  logic [ELEM_W-1:0] accumulator;

  // Operand stage
  always_ff @(posedge clk) begin
    if (operand_load) begin
      operand_a <= rf_data;
      operand_b <= use_scalar ? scalar : ob_data;
    end
  end

  // Execute stage
  localparam logic [ELEM_W-1:0] SIGNED_MAX = {1'b0, {(ELEM_W - 1){1'b1}}};
  localparam logic [ELEM_W-1:0] SIGNED_MIN = {1'b1, {(ELEM_W - 1){1'b0}}};

  logic [ELEM_W:0]      total, difference;
  logic                 less_signed, less_unsigned;
  logic                 add_overflow, sub_overflow;
  logic [SHIFT_W-1:0]   amount;
  logic [ELEM_W-1:0]    rotated_left, rotated_right;
  logic [SHIFT_W:0]     leading_zeros, ones;
  logic [ELEM_W-1:0]    function_out;

  assign total         = {1'b0, operand_a} + {1'b0, operand_b};
  assign difference    = {1'b0, operand_a} - {1'b0, operand_b};
  assign less_unsigned = difference[ELEM_W];
  assign less_signed   = (operand_a[ELEM_W-1] ^ operand_b[ELEM_W-1]) ? operand_a[ELEM_W-1] : difference[ELEM_W-1];
  assign add_overflow  = (operand_a[ELEM_W-1] == operand_b[ELEM_W-1]) && (total[ELEM_W-1] != operand_a[ELEM_W-1]);
  assign sub_overflow  = (operand_a[ELEM_W-1] != operand_b[ELEM_W-1]) && (difference[ELEM_W-1] != operand_a[ELEM_W-1]);
  assign amount        = operand_b[SHIFT_W-1:0];
  assign rotated_left  = (operand_a << amount) | (operand_a >> (ELEM_W - int'(amount)));
  assign rotated_right = (operand_a >> amount) | (operand_a << (ELEM_W - int'(amount)));

  // Count leading zeros and ones of operand a
  always_comb begin
    leading_zeros = (SHIFT_W + 1)'(ELEM_W);
    for (int i = 0; i < ELEM_W; i++)
      if (operand_a[i])
        leading_zeros = (SHIFT_W + 1)'(ELEM_W - 1 - i);
    ones = '0;
    for (int i = 0; i < ELEM_W; i++)
      ones = ones + (SHIFT_W + 1)'(operand_a[i]);
  end

  always_comb begin
    unique case (funct)
      FN_ADD:         function_out = total[ELEM_W-1:0];
      FN_SUB:         function_out = difference[ELEM_W-1:0];
      FN_MIN:         function_out = less_signed ? operand_a : operand_b;
      FN_MAX:         function_out = less_signed ? operand_b : operand_a;
      FN_MINU:        function_out = less_unsigned ? operand_a : operand_b;
      FN_MAXU:        function_out = less_unsigned ? operand_b : operand_a;
      FN_SLL:         function_out = operand_a << amount;
      FN_SRL:         function_out = operand_a >> amount;
      FN_SRA:         function_out = ELEM_W'($signed(operand_a) >>> amount);
      FN_AND:         function_out = operand_a & operand_b;
      FN_OR:          function_out = operand_a | operand_b;
      FN_XOR:         function_out = operand_a ^ operand_b;
      FN_SLT:         function_out = ELEM_W'(less_signed);
      FN_SLTU:        function_out = ELEM_W'(less_unsigned);
      FN_ADDS:        function_out = add_overflow ? (operand_a[ELEM_W-1] ? SIGNED_MIN : SIGNED_MAX) : total[ELEM_W-1:0];
      FN_SUBS:        function_out = sub_overflow ? (operand_a[ELEM_W-1] ? SIGNED_MIN : SIGNED_MAX) : difference[ELEM_W-1:0];
      FN_ABSD:        function_out = less_unsigned ? operand_b - operand_a : difference[ELEM_W-1:0];
      FN_AVGU:        function_out = total[ELEM_W:1];
      FN_ROTL:        function_out = rotated_left;
      FN_ROTR:        function_out = rotated_right;
      FN_CLZ:         function_out = ELEM_W'(leading_zeros);
      FN_POPC:        function_out = ELEM_W'(ones);
      default:        function_out = '0;
    endcase
  end

  // Split the multiply into half-width products, because a full-width multiply in one stage
  // would set the clock. Only the low ELEM_W bits of the product are kept, so the high halves'
  // cross product is never needed.
  logic              multiply;
  logic [ELEM_W-1:0] product_low, alu_out;
  logic [HALF_W-1:0] cross_low_high, cross_high_low;

  assign multiply = funct == FN_MUL || funct == FN_MAC;

  always_ff @(posedge clk) begin
    if (execute) begin
      alu_out        <= function_out;
      product_low    <= operand_a[HALF_W-1:0] * operand_b[HALF_W-1:0];
      cross_low_high <= HALF_W'(operand_a[HALF_W-1:0] * operand_b[ELEM_W-1:HALF_W]);
      cross_high_low <= HALF_W'(operand_a[ELEM_W-1:HALF_W] * operand_b[HALF_W-1:0]);
    end
  end

  // Product stage
  logic [ELEM_W-1:0] product, combined;

  assign product = product_low + {cross_low_high + cross_high_low, HALF_W'(0)};

  always_ff @(posedge clk) begin
    if (execute2)
      combined <= multiply ? product : alu_out;
  end

  // Align the result with the register file's write slot, which falls on the odd cycle after
  // issue.
  always_ff @(posedge clk) begin
    if (execute3)
      executed <= combined;
  end

  // Writeback stage
  logic [ELEM_W-1:0] sum;

  assign sum    = (accumulate_clear ? '0 : accumulator) + executed;
  assign result = funct == FN_MAC ? sum : executed;

  // Clear at edges, because the register-file write data follows the accumulator
  always_ff @(posedge clk) begin
    if (!reset_n)
      accumulator <= '0;
    else if (writeback && funct == FN_MAC)
      accumulator <= sum;
  end

endmodule
