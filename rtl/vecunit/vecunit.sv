// Vector unit

module vecunit #(
  parameter int LANES  = 8,
  parameter int ELEM_W = 32
) (
  input  logic        core_clk,
  input  logic        io_clk,
  input  logic        core_rst_n,
  input  logic        io_rst_n,
  input  logic        half_mode,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data
);

  localparam int PAIRS      = (LANES + 1) / 2;
  localparam int FIFO_LOG2  = 2;
  localparam int SPACE_W    = FIFO_LOG2 + 1;

  // Core clock divider and mux
  logic divided_qn, divided_clk, half_mode_n, core_clock;

  DFFHQNx1_ASAP7_75t_R u_clkdiv (
    .CLK (core_clk),
    .D   (divided_qn),
    .QN  (divided_qn)
  );

  BUFx2_ASAP7_75t_R u_clkdiv_buf (
    .A (divided_qn),
    .Y (divided_clk)
  );

  INVx2_ASAP7_75t_R u_clkmux_inv (
    .A (half_mode),
    .Y (half_mode_n)
  );

  AO22x2_ASAP7_75t_R u_clkmux (
    .A1 (core_clk),
    .A2 (half_mode_n),
    .B1 (divided_clk),
    .B2 (half_mode),
    .Y  (core_clock)
  );

  // Resets
  // Either reset input clears both domains, and each domain releases on its own clock.
  logic reset_request_n, core_reset_n, io_reset_n, io_port_reset_n, core_alive;

  assign reset_request_n = core_rst_n & io_rst_n;

  vecunit_reset_sync u_core_reset_sync (
    .clk         (core_clock),
    .reset_in_n  (reset_request_n),
    .reset_out_n (core_reset_n)
  );

  vecunit_reset_sync u_io_reset_sync (
    .clk         (io_clk),
    .reset_in_n  (reset_request_n),
    .reset_out_n (io_reset_n)
  );

  // Clear the port registers at once only for the port's own reset input
  vecunit_reset_sync u_io_port_reset_sync (
    .clk         (io_clk),
    .reset_in_n  (io_rst_n),
    .reset_out_n (io_port_reset_n)
  );

  vecunit_sync #(.WIDTH(1)) u_core_alive_sync (
    .clk      (io_clk),
    .reset_n  (io_reset_n),
    .data_in  (core_reset_n),
    .data_out (core_alive)
  );

  // Command FIFO
  logic        command_valid, command_pop, command_room;
  logic [63:0] command;

  // The write side's pointer copy and read-pointer synchronizer are cleared at edges, because
  // cmd_ready loads from them.
  vecunit_afifo #(
    .WIDTH            (64),
    .DEPTH_LOG2       (FIFO_LOG2),
    .WRITE_EDGE_CLEAR (1'b1)
  ) u_cmd_fifo (
    .write_clk         (io_clk),
    .write_reset_n     (io_reset_n),
    .write_valid       (cmd_valid && cmd_ready),
    .write_ready       (),
    .write_ready_after (command_room),
    .write_data        (cmd_data),
    .write_space       (),
    .read_clk          (core_clock),
    .read_reset_n      (core_reset_n),
    .read_valid        (command_valid),
    .read_ready        (command_pop),
    .read_data         (command)
  );

  // Response FIFO
  // Both of its local pointer copies are cleared at edges: the write side's feeds the register-file
  // enables through the read issue, and the read side's chooses the word the port register loads.
  logic               response_push, response_echo, response_valid, response_pop;
  logic [31:0]        echo_data, response_word, response_head;
  logic [3:0]         read_lane;
  logic [SPACE_W-1:0] response_space;

  vecunit_afifo #(
    .WIDTH            (32),
    .DEPTH_LOG2       (FIFO_LOG2),
    .WRITE_EDGE_CLEAR (1'b1),
    .READ_EDGE_CLEAR  (1'b1)
  ) u_rsp_fifo (
    .write_clk         (core_clock),
    .write_reset_n     (core_reset_n),
    .write_valid       (response_push),
    .write_ready       (),
    .write_ready_after (),
    .write_data        (response_word),
    .write_space       (response_space),
    .read_clk          (io_clk),
    .read_reset_n      (io_reset_n),
    .read_valid        (response_valid),
    .read_ready        (response_pop),
    .read_data         (response_head)
  );

  // Port registers
  vecunit_port u_port (
    .clk            (io_clk),
    .reset_n        (io_reset_n),
    .port_reset_n   (io_port_reset_n),
    .open           (core_alive),
    .command_room   (command_room),
    .cmd_ready      (cmd_ready),
    .response_valid (response_valid),
    .response_pop   (response_pop),
    .response_data  (response_head),
    .rsp_valid      (rsp_valid),
    .rsp_ready      (rsp_ready),
    .rsp_data       (rsp_data)
  );

  // Sequencer
  logic [LANES-1:0]  rf_enable, ob_merge;
  logic              rf_write, rf_from_lane, ob_write;
  logic [7:0]        rf_address;
  logic [6:0]        ob_address;
  logic [PAIRS-1:0]  ob_enable;
  logic [ELEM_W-1:0] write_data, scalar;
  logic [4:0]        funct;
  logic              use_scalar, operand_load, execute, execute2, execute3, writeback, accumulate_clear;

  vecunit_sequencer #(
    .LANES   (LANES),
    .ELEM_W  (ELEM_W),
    .PAIRS   (PAIRS),
    .SPACE_W (SPACE_W)
  ) u_sequencer (
    .clk              (core_clock),
    .reset_n          (core_reset_n),
    .command_valid    (command_valid),
    .command_pop      (command_pop),
    .command          (command),
    .response_space   (response_space),
    .response_push    (response_push),
    .response_echo    (response_echo),
    .echo_data        (echo_data),
    .read_lane        (read_lane),
    .rf_enable        (rf_enable),
    .rf_write         (rf_write),
    .rf_address       (rf_address),
    .rf_from_lane     (rf_from_lane),
    .write_data       (write_data),
    .ob_enable        (ob_enable),
    .ob_write         (ob_write),
    .ob_address       (ob_address),
    .ob_merge         (ob_merge),
    .funct            (funct),
    .use_scalar       (use_scalar),
    .scalar           (scalar),
    .operand_load     (operand_load),
    .execute          (execute),
    .execute2         (execute2),
    .execute3         (execute3),
    .writeback        (writeback),
    .accumulate_clear (accumulate_clear)
  );

  // Lanes and their register files
  logic [ELEM_W-1:0] rf_element [LANES];
  logic [ELEM_W-1:0] ob_element [LANES];
  logic [63:0]       ob_word    [PAIRS];

  // The core domain's flops behind every SRAM pin are cleared at edges, so the pins change only at
  // core clock edges. Each enable's last gate takes the core domain's reset, so that a reset of
  // either input closes the SRAMs at once while their other pins hold.
  for (genvar i = 0; i < LANES; i++) begin : g_lane
    logic [31:0]       rf_read, rf_write_word;
    logic [ELEM_W-1:0] result;
    logic              rf_enable_open;

    assign rf_element[i]  = rf_read[ELEM_W-1:0];
    assign ob_element[i]  = ob_word[i / 2][32 * (i % 2) +: ELEM_W];
    assign rf_write_word  = 32'(rf_from_lane ? result : write_data);

    AND2x2_ASAP7_75t_R u_rf_enable_gate (
      .A (rf_enable[i]),
      .B (core_reset_n),
      .Y (rf_enable_open)
    );

    fakeram7_256x32 u_rf (
      .clk     (core_clock),
      .ce_in   (rf_enable_open),
      .we_in   (rf_write),
      .addr_in (rf_address),
      .wd_in   (rf_write_word),
      .rd_out  (rf_read)
    );

    vecunit_lane #(.ELEM_W(ELEM_W)) u_lane (
      .clk              (core_clock),
      .reset_n          (core_reset_n),
      .rf_data          (rf_element[i]),
      .ob_data          (ob_element[i]),
      .scalar           (scalar),
      .use_scalar       (use_scalar),
      .funct            (funct),
      .operand_load     (operand_load),
      .execute          (execute),
      .execute2         (execute2),
      .execute3         (execute3),
      .writeback        (writeback),
      .accumulate_clear (accumulate_clear),
      .result           (result)
    );
  end

  // Operand buffers, one for each pair of lanes
  for (genvar p = 0; p < PAIRS; p++) begin : g_pair
    logic [ELEM_W-1:0] low_element, high_element;
    logic [63:0]       ob_write_word;
    logic              ob_enable_open;

    // Merge the written lane into the word read back
    assign low_element  = ob_merge[2 * p] ? write_data : ob_word[p][ELEM_W-1:0];
    if (2 * p + 1 < LANES) begin : g_high
      assign high_element = ob_merge[2 * p + 1] ? write_data : ob_word[p][32 +: ELEM_W];
    end else begin : g_single
      assign high_element = '0;
    end
    assign ob_write_word = {32'(high_element), 32'(low_element)};

    AND2x2_ASAP7_75t_R u_ob_enable_gate (
      .A (ob_enable[p]),
      .B (core_reset_n),
      .Y (ob_enable_open)
    );

    fakeram7_128x64 u_ob (
      .clk     (core_clock),
      .ce_in   (ob_enable_open),
      .we_in   (ob_write),
      .addr_in (ob_address),
      .wd_in   (ob_write_word),
      .rd_out  (ob_word[p])
    );
  end

  // Response word
  logic [ELEM_W-1:0] lane_read;

  always_comb begin
    lane_read = '0;
    for (int i = 0; i < LANES; i++)
      if (read_lane == 4'(i))
        lane_read = rf_element[i];
  end

  assign response_word = response_echo ? echo_data : 32'(lane_read);

endmodule
