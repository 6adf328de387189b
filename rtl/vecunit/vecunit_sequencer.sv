// Command sequencer

module vecunit_sequencer
  import vecunit_pkg::*;
#(
  parameter int LANES   = 8,
  parameter int ELEM_W  = 32,
  parameter int PAIRS   = (LANES + 1) / 2,
  parameter int SPACE_W = 4
) (
  input  logic               clk,
  input  logic               reset_n,

  input  logic               command_valid,
  output logic               command_pop,
  input  logic [63:0]        command,

  input  logic [SPACE_W-1:0] response_space,
  output logic               response_push,
  output logic               response_echo,
  output logic [31:0]        echo_data,
  output logic [3:0]         read_lane,

  output logic [LANES-1:0]   rf_enable,
  output logic               rf_write,
  output logic [7:0]         rf_address,
  output logic               rf_from_lane,
  output logic [ELEM_W-1:0]  write_data,

  output logic [PAIRS-1:0]   ob_enable,
  output logic               ob_write,
  output logic [6:0]         ob_address,
  output logic [LANES-1:0]   ob_merge,

  output logic [4:0]         funct,
  output logic               use_scalar,
  output logic [ELEM_W-1:0]  scalar,
  output logic               operand_load,
  output logic               execute,
  output logic               execute2,
  output logic               execute3,
  output logic               writeback,
  output logic               accumulate_clear
);

  typedef enum logic [2:0] {IDLE, WRITE_RF, OB_READ, OB_WRITE, READ, VECTOR, DRAIN, SYNC} state_t;

  state_t      state;
  logic [3:0]  lane;
  logic [7:0]  address;
  logic [6:0]  ob_base;
  logic [31:0] data;
  logic        clear_first;
  logic [7:0]  remaining;
  logic [7:0]  rf_pointer;
  logic [6:0]  ob_pointer;
  logic [7:0]  dest_pointer;
  logic        odd_cycle;
  logic        first_element;

  logic        stage1_valid, stage2_valid, stage3_valid, stage4_valid, stage5_valid;
  logic        stage1_first, stage2_first, stage3_first, stage4_first, stage5_first;
  logic [7:0]  stage1_dest, stage2_dest, stage3_dest, stage4_dest, stage5_dest;

  // Decode lane selects
  logic [LANES-1:0] lane_exact, lane_select;
  logic [PAIRS-1:0] pair_select;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_exact[i]  = lane == 4'(i);
      lane_select[i] = lane == LANE_ALL || lane_exact[i];
    end
    for (int p = 0; p < PAIRS; p++)
      pair_select[p] = lane == LANE_ALL || lane[3:1] == 3'(p);
  end

  // Issue and finish conditions
  logic read_issue, sync_issue, vector_issue, finishing;

  assign read_issue   = state == READ && response_space > SPACE_W'(response_push);
  assign sync_issue   = state == SYNC && response_space > SPACE_W'(response_push);
  assign vector_issue = state == VECTOR && !odd_cycle;

  always_comb begin
    unique case (state)
      WRITE_RF, OB_WRITE: finishing = 1'b1;
      READ:               finishing = read_issue && remaining == 8'd0;
      DRAIN:              finishing = !stage1_valid && !stage2_valid && !stage3_valid && !stage4_valid;
      SYNC:               finishing = sync_issue;
      default:            finishing = 1'b0;
    endcase
  end

  assign command_pop = command_valid && (state == IDLE || finishing);

  // Command register and state
  // Every flop here is cleared at edges, not at once, because the SRAM pins follow them.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state         <= IDLE;
      lane          <= '0;
      address       <= '0;
      ob_base       <= '0;
      data          <= '0;
      funct         <= '0;
      use_scalar    <= 1'b0;
      clear_first   <= 1'b0;
      remaining     <= '0;
      rf_pointer    <= '0;
      ob_pointer    <= '0;
      dest_pointer  <= '0;
      odd_cycle     <= 1'b0;
      first_element <= 1'b0;
      scalar        <= '0;
    end else if (command_pop) begin
      lane          <= command[59:56];
      address       <= command[55:48];
      ob_base       <= command[39:33];
      data          <= command[31:0];
      clear_first   <= command[8];
      remaining     <= command[31:24];
      rf_pointer    <= command[55:48];
      ob_pointer    <= command[39:33];
      dest_pointer  <= command[55:48];
      odd_cycle     <= 1'b0;
      first_element <= 1'b1;
      unique case (command[63:60])
        OP_WRITE_RF: state <= WRITE_RF;
        OP_WRITE_OB: state <= OB_READ;
        OP_READ:     state <= READ;
        OP_SYNC:     state <= SYNC;
        OP_VECTOR: begin
          state      <= VECTOR;
          funct      <= command[20:16];
          use_scalar <= command[32];
          rf_pointer <= command[47:40];
        end
        OP_SCALAR: begin
          state  <= IDLE;
          scalar <= command[ELEM_W-1:0];
        end
        default:     state <= IDLE;
      endcase
    end else begin
      unique case (state)
        OB_READ: state <= OB_WRITE;
        READ: begin
          if (read_issue) begin
            rf_pointer <= rf_pointer + 8'd1;
            remaining  <= remaining - 8'd1;
            if (remaining == 8'd0)
              state <= IDLE;
          end
        end
        VECTOR: begin
          odd_cycle <= !odd_cycle;
          if (vector_issue) begin
            rf_pointer    <= rf_pointer + 8'd1;
            ob_pointer    <= ob_pointer + 7'd1;
            dest_pointer  <= dest_pointer + 8'd1;
            remaining     <= remaining - 8'd1;
            first_element <= 1'b0;
            if (remaining == 8'd0)
              state <= DRAIN;
          end
        end
        default: begin
          if (finishing)
            state <= IDLE;
        end
      endcase
    end
  end

  // Element pipeline
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
      stage4_valid <= 1'b0;
      stage5_valid <= 1'b0;
    end else begin
      stage1_valid <= vector_issue;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
      stage4_valid <= stage3_valid;
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_first <= first_element;
    stage2_first <= stage1_first;
    stage3_first <= stage2_first;
    stage4_first <= stage3_first;
    stage5_first <= stage4_first;
    stage1_dest  <= dest_pointer;
    stage2_dest  <= stage1_dest;
    stage3_dest  <= stage2_dest;
    stage4_dest  <= stage3_dest;
    stage5_dest  <= stage4_dest;
  end

  assign operand_load     = stage1_valid;
  assign execute          = stage2_valid;
  assign execute2         = stage3_valid;
  assign execute3         = stage4_valid;
  assign writeback        = stage5_valid;
  assign accumulate_clear = stage5_first && clear_first;

  // Response push, one cycle after the read
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_push <= 1'b0;
      response_echo <= 1'b0;
      read_lane     <= '0;
      echo_data     <= '0;
    end else begin
      response_push <= read_issue || sync_issue;
      response_echo <= sync_issue;
      if (read_issue)
        read_lane <= lane;
      if (sync_issue)
        echo_data <= data;
    end
  end

  // Register file port
  always_comb begin
    rf_enable    = '0;
    rf_write     = 1'b0;
    rf_address   = rf_pointer;
    rf_from_lane = 1'b0;
    if (stage5_valid) begin
      rf_enable    = '1;
      rf_write     = 1'b1;
      rf_address   = stage5_dest;
      rf_from_lane = 1'b1;
    end else if (vector_issue) begin
      rf_enable = '1;
    end else if (read_issue) begin
      rf_enable = lane_exact;
    end else if (state == WRITE_RF) begin
      rf_enable  = lane_select;
      rf_write   = 1'b1;
      rf_address = address;
    end
  end

  assign write_data = data[ELEM_W-1:0];

  // Operand buffer port
  always_comb begin
    ob_enable  = '0;
    ob_write   = 1'b0;
    ob_address = address[6:0];
    ob_merge   = lane_select;
    if (vector_issue) begin
      ob_enable  = '1;
      ob_address = ob_pointer;
    end else if (state == OB_READ || state == OB_WRITE) begin
      ob_enable = pair_select;
      ob_write  = state == OB_WRITE;
    end
  end

endmodule
