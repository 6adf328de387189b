// Interface port registers

module vecunit_port (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        port_reset_n,
  input  logic        open,

  input  logic        command_room,
  output logic        cmd_ready,

  input  logic        response_valid,
  output logic        response_pop,
  input  logic [31:0] response_data,
  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data
);

  // Take the head response while the output register is empty or being taken
  assign response_pop = response_valid && (!rsp_valid || rsp_ready);

  // Clear valid and ready at once only for io_rst_n, and at every edge while the domain is in
  // reset, so that a reset of core_rst_n alone changes them only at an io_clk edge.
  always_ff @(posedge clk or negedge port_reset_n) begin
    if (!port_reset_n) begin
      cmd_ready <= 1'b0;
      rsp_valid <= 1'b0;
    end else begin
      cmd_ready <= reset_n && open && command_room;
      rsp_valid <= reset_n && open && (response_pop || (rsp_valid && !rsp_ready));
    end
  end

  // Load the word from the FIFO entry alone, which has no reset
  always_ff @(posedge clk) begin
    if (response_pop)
      rsp_data <= response_data;
  end

endmodule
