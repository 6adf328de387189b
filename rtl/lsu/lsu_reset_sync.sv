// Reset synchronizer

module lsu_reset_sync (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  logic reset_sync1;

  // Waive the mixed use, because the domain resets are also read as data by the other
  // domain's synchronizer, the port registers, the flops cleared at edges and the drop count.
  /* verilator lint_off SYNCASYNCNET */
  logic reset_sync2;
  /* verilator lint_on SYNCASYNCNET */

  // Assert at once, release on the second clock edge
  always_ff @(posedge clk or negedge reset_in_n) begin
    if (!reset_in_n) begin
      reset_sync1 <= 1'b0;
      reset_sync2 <= 1'b0;
    end else begin
      reset_sync1 <= 1'b1;
      reset_sync2 <= reset_sync1;
    end
  end

  assign reset_out_n = reset_sync2;

endmodule
