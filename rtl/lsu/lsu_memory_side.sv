// Memory port registers and counts

module lsu_memory_side #(
  parameter int LB_DEPTH  = 8,
  parameter int ADDR_W    = 32,
  parameter int DATA_W    = 64,
  localparam int WORD_W    = ADDR_W - 3,
  localparam int BYTES     = DATA_W / 8,
  localparam int REQUEST_W = 1 + WORD_W + DATA_W + BYTES
) (
  input  logic                 mem_clk,
  input  logic                 mem_reset_n,
  input  logic                 port_reset_n,
  input  logic                 core_alive,

  // Request FIFO head
  input  logic                 request_valid,
  input  logic [REQUEST_W-1:0] request_head,
  output logic                 request_pop,

  // Response FIFO tail
  input  logic                 response_room_after,
  output logic                 response_push,

  // Memory port
  output logic                 mreq_valid,
  input  logic                 mreq_ready,
  output logic                 mreq_write,
  output logic [ADDR_W-1:0]    mreq_addr,
  output logic [DATA_W-1:0]    mreq_wdata,
  output logic [BYTES-1:0]     mreq_wmask,
  input  logic                 mrsp_valid,
  output logic                 mrsp_ready
);

  localparam int COUNT_W = $clog2(LB_DEPTH + 1);

  logic [COUNT_W-1:0] owed, owed_after, drop, drop_after;
  logic               dropping, take_request, read_accepted, line_taken;

  assign dropping      = drop != '0;
  assign read_accepted = mreq_valid && mreq_ready && !mreq_write;
  assign line_taken    = mrsp_valid && mrsp_ready;
  assign response_push = line_taken && !dropping;

  // Head request register
  // The fields load without regard to either reset, so that at the first edge of a reset they
  // take a whole entry or keep their own.
  logic [WORD_W-1:0] request_word;

  assign take_request = request_valid && (!mreq_valid || mreq_ready) && !dropping;
  assign request_pop  = take_request && mem_reset_n && core_alive;

  always_ff @(posedge mem_clk or negedge port_reset_n) begin
    if (!port_reset_n)
      mreq_valid <= 1'b0;
    else
      mreq_valid <= mem_reset_n && (request_pop || (mreq_valid && !mreq_ready));
  end

  always_ff @(posedge mem_clk) begin
    if (take_request)
      {mreq_write, request_word, mreq_wdata, mreq_wmask} <= request_head;
  end

  assign mreq_addr = {request_word, 3'b000};

  // Owed count
  // The memory forgets its owed reads on mem_rst_n alone, so this count shares the port
  // registers' reset and survives a reset of the core domain.
  assign owed_after = owed + COUNT_W'(read_accepted) - COUNT_W'(line_taken);

  always_ff @(posedge mem_clk or negedge port_reset_n) begin
    if (!port_reset_n)
      owed <= '0;
    else
      owed <= owed_after;
  end

  // Drop count
  // Load the owed count as each edge of a reset leaves it, so the transfers at the edges of the
  // reset window are counted, and drop that many lines afterwards.
  assign drop_after = !mem_reset_n              ? owed_after
                    : (line_taken && dropping) ? drop - 1'b1
                    :                            drop;

  always_ff @(posedge mem_clk)
    drop <= drop_after;

  // Set mrsp_ready while a line taken at the next edge has somewhere to go
  always_ff @(posedge mem_clk or negedge port_reset_n) begin
    if (!port_reset_n)
      mrsp_ready <= 1'b0;
    else
      mrsp_ready <= mem_reset_n && core_alive && (drop_after != '0 || response_room_after);
  end

  // Check the memory against its owed reads
  always @(posedge mem_clk) begin
    if (port_reset_n && line_taken)
      assert (owed != '0);
    if (port_reset_n && read_accepted && !line_taken)
      assert (owed != COUNT_W'(LB_DEPTH));
  end

endmodule
