// First request at or after a start index

module lsu_pick #(
  parameter int N = 16,
  localparam int W = $clog2(N)
) (
  input  logic [N-1:0] request,
  input  logic [W-1:0] start,
  output logic         found,
  output logic [W-1:0] index
);

  logic [N-1:0] rotated;
  logic [W-1:0] distance;

  // Rotate the start to bit 0
  assign rotated = (request >> start) | (request << ((W + 1)'(N) - (W + 1)'(start)));

  // Find the lowest request of the rotated vector
  always_comb begin
    distance = '0;
    for (int k = N - 1; k >= 0; k--)
      if (rotated[k])
        distance = W'(k);
  end

  assign found = |request;
  assign index = start + distance;

endmodule
