// Store queue and drain

module lsu_store_queue #(
  parameter int SQ_DEPTH = 16,
  parameter int ADDR_W   = 32,
  parameter int DATA_W   = 64,
  localparam int SQ_W    = $clog2(SQ_DEPTH),
  localparam int WORD_W  = ADDR_W - 3,
  localparam int BYTES   = DATA_W / 8
) (
  input  logic                       clk,
  input  logic                       reset_n,

  // New entry from the issue register
  input  logic                       store_enter,
  input  logic [WORD_W-1:0]          issue_word,
  input  logic [BYTES-1:0]           issue_mask,
  output logic                       store_room,
  output logic [SQ_W:0]              store_tail,
  output logic [SQ_W:0]              store_head,

  // Entries for the forwarding comparison
  output logic [SQ_DEPTH-1:0]        entry_valid,
  output logic [SQ_DEPTH*WORD_W-1:0] entry_word,
  output logic [SQ_DEPTH*BYTES-1:0]  entry_mask,

  // Drain read of the store-data SRAM
  output logic                       drain_read,
  output logic [SQ_W-1:0]            drain_index,
  input  logic [DATA_W-1:0]          store_data_out,

  // Commit conditions on the head store
  output logic [WORD_W-1:0]          head_word,
  input  logic                       older_load_pending,
  input  logic                       head_line_fetching,
  input  logic                       head_line_in_use,
  input  logic                       merge_busy,
  input  logic                       request_room,

  // Commit
  output logic                       commit,
  output logic [SQ_W-1:0]            commit_index,
  output logic [DATA_W-1:0]          commit_data,
  output logic [BYTES-1:0]           commit_mask
);

  logic [SQ_W:0] store_count;

  assign store_count = store_tail - store_head;
  assign store_room  = store_count != (SQ_W + 1)'(SQ_DEPTH);

  // Entry registers
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      store_head  <= '0;
      store_tail  <= '0;
      entry_valid <= '0;
    end else begin
      if (store_enter) begin
        store_tail                        <= store_tail + 1'b1;
        entry_valid[store_tail[SQ_W-1:0]] <= 1'b1;
      end
      if (commit) begin
        store_head                        <= store_head + 1'b1;
        entry_valid[store_head[SQ_W-1:0]] <= 1'b0;
      end
    end
  end

  // Write the tail entry
  // Decode the tail to constant part-selects rather than index by it. Yosys turns an indexed
  // part-select write into a shift whose netlist form is a part-select with a negative base,
  // and Verilator reads such a select wrongly when it simulates that netlist.
  always_ff @(posedge clk) begin
    for (int i = 0; i < SQ_DEPTH; i++) begin
      if (store_enter && store_tail[SQ_W-1:0] == SQ_W'(i)) begin
        entry_word[WORD_W * i +: WORD_W] <= issue_word;
        entry_mask[BYTES * i +: BYTES]   <= issue_mask;
      end
    end
  end

  // Head store
  assign commit_index = store_head[SQ_W-1:0];
  assign head_word    = entry_word[WORD_W * commit_index +: WORD_W];
  assign commit_mask  = entry_mask[BYTES * commit_index +: BYTES];

  // Commit the head store once its word is in the drain register
  logic drain_flight, drain_full;

  assign commit = drain_full && !older_load_pending && !head_line_fetching && request_room
                  && !(head_line_in_use && merge_busy);

  // Read the oldest store not yet read while the drain register is empty or empties now
  assign drain_index = commit ? commit_index + 1'b1 : commit_index;
  assign drain_read  = (commit || (!drain_full && !drain_flight)) && store_count > (SQ_W + 1)'(commit);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      drain_flight <= 1'b0;
      drain_full   <= 1'b0;
    end else begin
      drain_flight <= drain_read;
      drain_full   <= drain_flight || (drain_full && !commit);
    end
  end

  always_ff @(posedge clk) begin
    if (drain_flight)
      commit_data <= store_data_out;
  end

endmodule
