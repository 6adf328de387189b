// Forwarding comparison

module lsu_forward #(
  parameter int SQ_DEPTH = 16,
  parameter int ADDR_W   = 32,
  parameter int DATA_W   = 64,
  localparam int SQ_W    = $clog2(SQ_DEPTH),
  localparam int WORD_W  = ADDR_W - 3,
  localparam int BYTES   = DATA_W / 8
) (
  // Load leaving the issue register
  input  logic [WORD_W-1:0]          issue_word,
  input  logic [BYTES-1:0]           issue_mask,

  // Store-queue entries and the store committing this cycle
  input  logic [SQ_DEPTH-1:0]        entry_valid,
  input  logic [SQ_DEPTH*WORD_W-1:0] entry_word,
  input  logic [SQ_DEPTH*BYTES-1:0]  entry_mask,
  input  logic [SQ_W-1:0]            store_tail,
  input  logic                       commit,
  input  logic [SQ_W-1:0]            commit_index,

  // Deciding store
  output logic                       deciding_valid,
  output logic                       deciding_covers,
  output logic [SQ_W-1:0]            deciding_index
);

  // Compare the load with every store
  logic [SQ_DEPTH-1:0] overlap, overlap_reversed;

  always_comb begin
    for (int i = 0; i < SQ_DEPTH; i++) begin
      overlap[i] = entry_valid[i] && entry_word[WORD_W * i +: WORD_W] == issue_word
                   && |(entry_mask[BYTES * i +: BYTES] & issue_mask);
      overlap_reversed[SQ_DEPTH - 1 - i] = overlap[i];
    end
  end

  // Pick the youngest overlapping store, scanning down from the tail
  logic            found;
  logic [SQ_W-1:0] reversed_index;

  lsu_pick #(.N(SQ_DEPTH)) u_youngest (
    .request (overlap_reversed),
    .start   (-store_tail),
    .found   (found),
    .index   (reversed_index)
  );

  assign deciding_index = ~reversed_index;

  // Enter lookup instead if the deciding store commits at this edge
  assign deciding_valid  = found && !(commit && commit_index == deciding_index);
  assign deciding_covers = (issue_mask & ~entry_mask[BYTES * deciding_index +: BYTES]) == '0;

endmodule
