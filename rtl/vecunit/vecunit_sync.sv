// Two-flop synchronizer

module vecunit_sync #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] data_sync1;
  logic [WIDTH-1:0] data_sync2;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      data_sync1 <= '0;
      data_sync2 <= '0;
    end else begin
      data_sync1 <= data_in;
      data_sync2 <= data_sync1;
    end
  end

  assign data_out = data_sync2;

endmodule
