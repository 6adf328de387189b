// Asynchronous FIFO

module vecunit_afifo #(
  parameter int WIDTH            = 32,
  parameter int DEPTH_LOG2       = 3,
  parameter bit WRITE_EDGE_CLEAR = 1'b0,
  parameter bit READ_EDGE_CLEAR  = 1'b0
) (
  input  logic                  write_clk,
  input  logic                  write_reset_n,
  input  logic                  write_valid,
  output logic                  write_ready,
  output logic                  write_ready_after,
  input  logic [WIDTH-1:0]      write_data,
  output logic [DEPTH_LOG2:0]   write_space,

  input  logic                  read_clk,
  input  logic                  read_reset_n,
  output logic                  read_valid,
  input  logic                  read_ready,
  output logic [WIDTH-1:0]      read_data
);

  localparam int DEPTH = 1 << DEPTH_LOG2;

  function automatic logic [DEPTH_LOG2:0] to_gray(input logic [DEPTH_LOG2:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [DEPTH_LOG2:0] from_gray(input logic [DEPTH_LOG2:0] value);
    logic [DEPTH_LOG2:0] result;
    result[DEPTH_LOG2] = value[DEPTH_LOG2];
    for (int i = DEPTH_LOG2 - 1; i >= 0; i--)
      result[i] = result[i + 1] ^ value[i];
    return result;
  endfunction

  // Full when the pointers differ only in their two top Gray bits
  function automatic logic is_full(input logic [DEPTH_LOG2:0] write_pointer, input logic [DEPTH_LOG2:0] read_pointer);
    return write_pointer == {~read_pointer[DEPTH_LOG2:DEPTH_LOG2-1], read_pointer[DEPTH_LOG2-2:0]};
  endfunction

  logic [WIDTH-1:0]    entries [DEPTH];
  logic [DEPTH_LOG2:0] write_binary, write_gray;
  logic [DEPTH_LOG2:0] read_binary, read_gray;
  logic [DEPTH_LOG2:0] read_gray_seen, write_gray_seen;

  // Write side
  wire                write_fire        = write_valid && write_ready;
  wire [DEPTH_LOG2:0] write_binary_next = write_binary + 1'b1;
  wire [DEPTH_LOG2:0] read_binary_seen  = from_gray(read_gray_seen);

  // Send the Gray write pointer across, cleared at once by a reset
  always_ff @(posedge write_clk or negedge write_reset_n) begin
    if (!write_reset_n)
      write_gray <= '0;
    else if (write_fire)
      write_gray <= to_gray(write_binary_next);
  end

  // Keep a copy for the write side's own decisions, cleared at edges where a pin follows it
  if (WRITE_EDGE_CLEAR) begin : g_write_edge_clear
    always_ff @(posedge write_clk) begin
      if (!write_reset_n)
        write_binary <= '0;
      else if (write_fire)
        write_binary <= write_binary_next;
    end
  end else begin : g_write_async_clear
    always_ff @(posedge write_clk or negedge write_reset_n) begin
      if (!write_reset_n)
        write_binary <= '0;
      else if (write_fire)
        write_binary <= write_binary_next;
    end
  end

  always_ff @(posedge write_clk) begin
    if (write_fire)
      entries[write_binary[DEPTH_LOG2-1:0]] <= write_data;
  end

  // Judge room now, and after this edge's write by the synchronized read pointer as it stands
  assign write_ready       = !is_full(to_gray(write_binary), read_gray_seen);
  assign write_ready_after = !is_full(to_gray(write_fire ? write_binary_next : write_binary), read_gray_seen);
  assign write_space       = (DEPTH_LOG2 + 1)'(DEPTH) - (write_binary - read_binary_seen);

  vecunit_sync #(.WIDTH(DEPTH_LOG2 + 1), .EDGE_CLEAR(WRITE_EDGE_CLEAR)) u_read_pointer_sync (
    .clk      (write_clk),
    .reset_n  (write_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_seen)
  );

  // Read side
  wire                read_fire        = read_valid && read_ready;
  wire [DEPTH_LOG2:0] read_binary_next = read_binary + 1'b1;

  // Send the Gray read pointer across, cleared at once by a reset
  always_ff @(posedge read_clk or negedge read_reset_n) begin
    if (!read_reset_n)
      read_gray <= '0;
    else if (read_fire)
      read_gray <= to_gray(read_binary_next);
  end

  // Keep a copy that chooses the head, cleared at edges where a port register loads from it
  if (READ_EDGE_CLEAR) begin : g_read_edge_clear
    always_ff @(posedge read_clk) begin
      if (!read_reset_n)
        read_binary <= '0;
      else if (read_fire)
        read_binary <= read_binary_next;
    end
  end else begin : g_read_async_clear
    always_ff @(posedge read_clk or negedge read_reset_n) begin
      if (!read_reset_n)
        read_binary <= '0;
      else if (read_fire)
        read_binary <= read_binary_next;
    end
  end

  // Read an entry only once the synchronized write pointer has passed it
  assign read_valid = to_gray(read_binary) != write_gray_seen;
  assign read_data  = entries[read_binary[DEPTH_LOG2-1:0]];

  vecunit_sync #(.WIDTH(DEPTH_LOG2 + 1), .EDGE_CLEAR(READ_EDGE_CLEAR)) u_write_pointer_sync (
    .clk      (read_clk),
    .reset_n  (read_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_seen)
  );

endmodule
