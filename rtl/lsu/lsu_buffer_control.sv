// Data-buffer slots, fill order and merge unit

module lsu_buffer_control #(
  parameter int LB_DEPTH = 8,
  parameter int ADDR_W   = 32,
  parameter int DATA_W   = 64,
  localparam int LB_W    = $clog2(LB_DEPTH),
  localparam int WORD_W  = ADDR_W - 3,
  localparam int LINE_W  = ADDR_W - 5,
  localparam int BYTES   = DATA_W / 8
) (
  input  logic                clk,
  input  logic                reset_n,

  // Lookup of the oldest load in lookup
  input  logic                lookup_valid,
  input  logic [LINE_W-1:0]   lookup_line,
  output logic                lookup_done,
  output logic [LB_W-1:0]     lookup_slot,
  input  logic [LB_DEPTH-1:0] slot_named,
  output logic [LB_DEPTH-1:0] slot_ready,

  // Line read pushed into the request FIFO
  input  logic                request_room,
  output logic                fetch,

  // Head store of the drain
  input  logic [WORD_W-1:0]   head_word,
  output logic                head_line_fetching,
  output logic                head_line_in_use,
  output logic                merge_busy,
  input  logic                commit,
  input  logic [DATA_W-1:0]   commit_data,
  input  logic [BYTES-1:0]    commit_mask,

  // Fill from the response FIFO
  input  logic                response_valid,
  output logic                fill,
  output logic [LB_W-1:0]     fill_slot,

  // Merge and load access to the data-buffer SRAMs
  output logic                buffer_busy,
  output logic                merge_read,
  output logic                merge_write,
  output logic [LB_W-1:0]     merge_slot,
  output logic [1:0]          merge_word,
  output logic [DATA_W-1:0]   merge_data,
  input  logic [4*DATA_W-1:0] buffer_data_out
);

  function automatic logic [LB_W-1:0] encode(input logic [LB_DEPTH-1:0] one_hot);
    logic [LB_W-1:0] index;
    index = '0;
    for (int s = 0; s < LB_DEPTH; s++)
      if (one_hot[s])
        index |= LB_W'(s);
    return index;
  endfunction

  // Slots
  logic [LINE_W-1:0]   slot_line [LB_DEPTH];
  logic [LB_DEPTH-1:0] fetching, merging, in_use, lookup_hit, head_hit;
  logic [LINE_W-1:0]   head_line;

  assign head_line = head_word[WORD_W-1:2];

  always_comb begin
    for (int s = 0; s < LB_DEPTH; s++) begin
      in_use[s]     = fetching[s] || merging[s] || slot_named[s];
      lookup_hit[s] = in_use[s] && slot_line[s] == lookup_line;
      head_hit[s]   = in_use[s] && slot_line[s] == head_line;
    end
  end

  assign slot_ready         = ~(fetching | merging);
  assign head_line_fetching = |(head_hit & fetching);
  assign head_line_in_use   = |head_hit;

  // Join the slot of the line, or take the lowest free slot and fetch the line
  logic            slot_free;
  logic [LB_W-1:0] free_slot;

  always_comb begin
    slot_free = 1'b0;
    free_slot = '0;
    for (int s = LB_DEPTH - 1; s >= 0; s--)
      if (!in_use[s]) begin
        slot_free = 1'b1;
        free_slot = LB_W'(s);
      end
  end

  assign fetch       = lookup_valid && lookup_hit == '0 && slot_free && request_room && !commit;
  assign lookup_done = lookup_valid && (lookup_hit != '0 || fetch);
  assign lookup_slot = lookup_hit != '0 ? encode(lookup_hit) : free_slot;

  // Fill-order queue
  logic [LB_W-1:0] fill_order [LB_DEPTH];
  logic [LB_W:0]   order_head, order_tail;

  assign fill_slot = fill_order[order_head[LB_W-1:0]];

  always_ff @(posedge clk) begin
    if (fetch)
      fill_order[order_tail[LB_W-1:0]] <= free_slot;
  end

  // Data-buffer schedule: merge write, fill, merge read, load read
  logic merge_active, merge_read_done;

  assign merge_write = merge_active && merge_read_done;
  assign fill        = response_valid && !merge_write;
  assign merge_read  = merge_active && !merge_read_done && !response_valid;
  assign buffer_busy = merge_active || response_valid;
  assign merge_busy  = merge_active;

  // Slot and queue state
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fetching        <= '0;
      merging         <= '0;
      order_head      <= '0;
      order_tail      <= '0;
      merge_active    <= 1'b0;
      merge_read_done <= 1'b0;
    end else begin
      if (fetch) begin
        fetching[free_slot] <= 1'b1;
        order_tail          <= order_tail + 1'b1;
      end
      if (fill) begin
        fetching[fill_slot] <= 1'b0;
        order_head          <= order_head + 1'b1;
      end
      if (merge_read)
        merge_read_done <= 1'b1;
      if (merge_write) begin
        merge_active        <= 1'b0;
        merge_read_done     <= 1'b0;
        merging[merge_slot] <= 1'b0;
      end
      if (commit && head_line_in_use) begin
        merge_active              <= 1'b1;
        merge_read_done           <= 1'b0;
        merging[encode(head_hit)] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (fetch)
      slot_line[free_slot] <= lookup_line;
  end

  // Merge unit registers, taken at the commit edge
  logic [DATA_W-1:0] store_word;
  logic [BYTES-1:0]  store_mask;

  always_ff @(posedge clk) begin
    if (commit && head_line_in_use) begin
      merge_slot <= encode(head_hit);
      merge_word <= head_word[1:0];
      store_word <= commit_data;
      store_mask <= commit_mask;
    end
  end

  // Replace the store's bytes in the word just read
  always_comb begin
    for (int k = 0; k < BYTES; k++)
      merge_data[8 * k +: 8] = store_mask[k] ? store_word[8 * k +: 8]
                                             : buffer_data_out[DATA_W * merge_word + 8 * k +: 8];
  end

  // Check the fill order and the merge unit
  always @(posedge clk) begin
    if (reset_n && fill)
      assert (order_head != order_tail && fetching[fill_slot]);
    if (reset_n && commit && head_line_in_use)
      assert (!merge_active && !head_line_fetching);
  end

endmodule
