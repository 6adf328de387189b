// Two-flop synchronizer

module vecunit_sync #(
  parameter int WIDTH      = 1,
  parameter bit EDGE_CLEAR = 1'b0
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] data_sync1;
  logic [WIDTH-1:0] data_sync2;

  // Clear at clock edges where what this synchronizer qualifies must not change between edges
  if (EDGE_CLEAR) begin : g_edge_clear
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        data_sync1 <= '0;
        data_sync2 <= '0;
      end else begin
        data_sync1 <= data_in;
        data_sync2 <= data_sync1;
      end
    end
  end else begin : g_async_clear
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        data_sync1 <= '0;
        data_sync2 <= '0;
      end else begin
        data_sync1 <= data_in;
        data_sync2 <= data_sync1;
      end
    end
  end

  assign data_out = data_sync2;

endmodule
