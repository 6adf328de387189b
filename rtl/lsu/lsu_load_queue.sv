// Load queue, lookup and read choice

module lsu_load_queue #(
  parameter int LQ_DEPTH = 16,
  parameter int SQ_DEPTH = 16,
  parameter int LB_DEPTH = 8,
  parameter int ADDR_W   = 32,
  parameter int DATA_W   = 64,
  localparam int LQ_W    = $clog2(LQ_DEPTH),
  localparam int SQ_W    = $clog2(SQ_DEPTH),
  localparam int LB_W    = $clog2(LB_DEPTH),
  localparam int INDEX_W = SQ_W > LB_W ? SQ_W : LB_W,
  localparam int WORD_W  = ADDR_W - 3,
  localparam int LINE_W  = ADDR_W - 5,
  localparam int BYTES   = DATA_W / 8
) (
  input  logic                clk,
  input  logic                reset_n,

  // New entry from the issue register
  input  logic                load_enter,
  input  logic [WORD_W-1:0]   issue_word,
  input  logic [1:0]          issue_size,
  input  logic [BYTES-1:0]    issue_mask,
  input  logic [3:0]          issue_tag,
  input  logic                deciding_valid,
  input  logic                deciding_covers,
  input  logic [SQ_W-1:0]     deciding_index,
  output logic                load_room,

  // Store queue
  input  logic [SQ_W:0]       store_tail,
  input  logic [SQ_W:0]       store_head,
  input  logic                commit,
  input  logic [SQ_W-1:0]     commit_index,
  output logic                older_load_pending,

  // Lookup in the data buffer
  output logic                lookup_valid,
  output logic [LINE_W-1:0]   lookup_line,
  input  logic                lookup_done,
  input  logic [LB_W-1:0]     lookup_slot,
  output logic [LB_DEPTH-1:0] slot_named,
  input  logic [LB_DEPTH-1:0] slot_ready,

  // Read choice
  input  logic                drain_read,
  input  logic                buffer_busy,
  input  logic                answer_room,
  output logic                read_start,
  output logic                read_from_store,
  output logic [SQ_W-1:0]     read_store,
  output logic [LB_W-1:0]     read_slot,
  output logic [1:0]          read_word,
  output logic [2:0]          read_offset,
  output logic [1:0]          read_size,
  output logic [3:0]          read_tag
);

  typedef enum logic [2:0] {
    FORWARD,
    WAIT,
    LOOKUP,
    JOINED,
    READ_STORE,
    READ_BUFFER,
    COMPLETE
  } load_state_t;

  // Entries
  logic [LQ_W:0]       load_head, load_tail;
  logic [LQ_DEPTH-1:0] entry_valid;
  load_state_t         entry_state [LQ_DEPTH];
  logic [WORD_W-1:0]   entry_word  [LQ_DEPTH];
  logic [BYTES-1:0]    entry_mask  [LQ_DEPTH];
  logic [1:0]          entry_size  [LQ_DEPTH];
  logic [3:0]          entry_tag   [LQ_DEPTH];
  logic [SQ_W:0]       entry_mark  [LQ_DEPTH];
  logic [INDEX_W-1:0]  entry_index [LQ_DEPTH];

  assign load_room = (load_tail - load_head) != (LQ_W + 1)'(LQ_DEPTH);

  // Classify the entries
  logic [LQ_DEPTH-1:0] can_read, in_lookup, waits_on_head;

  always_comb begin
    slot_named = '0;
    for (int i = 0; i < LQ_DEPTH; i++) begin
      can_read[i]      = entry_valid[i] && answer_room
                         && ((entry_state[i] == FORWARD && !drain_read)
                             || (entry_state[i] == JOINED && !buffer_busy && slot_ready[LB_W'(entry_index[i])]));
      in_lookup[i]     = entry_valid[i] && entry_state[i] == LOOKUP;
      waits_on_head[i] = entry_valid[i] && entry_state[i] != COMPLETE && entry_mark[i] == store_head;
      if (entry_valid[i] && (entry_state[i] == JOINED || entry_state[i] == READ_BUFFER))
        slot_named[LB_W'(entry_index[i])] = 1'b1;
    end
  end

  assign older_load_pending = |waits_on_head;

  // Choose the oldest load that can read
  logic [LQ_W-1:0] read_entry;

  lsu_pick #(.N(LQ_DEPTH)) u_read_pick (
    .request (can_read),
    .start   (load_head[LQ_W-1:0]),
    .found   (read_start),
    .index   (read_entry)
  );

  assign read_from_store = entry_state[read_entry] == FORWARD;
  assign read_store      = SQ_W'(entry_index[read_entry]);
  assign read_slot       = LB_W'(entry_index[read_entry]);
  assign read_word       = entry_word[read_entry][1:0];
  assign read_size       = entry_size[read_entry];
  assign read_tag        = entry_tag[read_entry];

  // Find the offset as the lowest byte of the mask
  always_comb begin
    read_offset = '0;
    for (int k = BYTES - 1; k >= 0; k--)
      if (entry_mask[read_entry][k])
        read_offset = 3'(k);
  end

  // Look up the oldest load in lookup
  logic [LQ_W-1:0] lookup_entry;

  lsu_pick #(.N(LQ_DEPTH)) u_lookup_pick (
    .request (in_lookup),
    .start   (load_head[LQ_W-1:0]),
    .found   (lookup_valid),
    .index   (lookup_entry)
  );

  assign lookup_line = entry_word[lookup_entry][WORD_W-1:2];

  // Choose the states of a read and of a new entry
  load_state_t read_state, enter_state;

  always_comb begin
    if (read_from_store)
      read_state = READ_STORE;
    else
      read_state = READ_BUFFER;

    if (!deciding_valid)
      enter_state = LOOKUP;
    else if (deciding_covers)
      enter_state = FORWARD;
    else
      enter_state = WAIT;
  end

  // Move the states
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      load_head   <= '0;
      load_tail   <= '0;
      entry_valid <= '0;
      for (int i = 0; i < LQ_DEPTH; i++) begin
        entry_state[i] <= COMPLETE;
        entry_index[i] <= '0;
      end
    end else begin
      for (int i = 0; i < LQ_DEPTH; i++) begin
        if (entry_state[i] == READ_STORE || entry_state[i] == READ_BUFFER)
          entry_state[i] <= COMPLETE;
        if (read_start && LQ_W'(i) == read_entry)
          entry_state[i] <= read_state;
        else if (commit && (entry_state[i] == FORWARD || entry_state[i] == WAIT)
                 && SQ_W'(entry_index[i]) == commit_index)
          entry_state[i] <= LOOKUP;
        if (lookup_done && LQ_W'(i) == lookup_entry) begin
          entry_state[i] <= JOINED;
          entry_index[i] <= INDEX_W'(lookup_slot);
        end
      end

      // Free the oldest entry once it is complete
      if (entry_valid[load_head[LQ_W-1:0]] && entry_state[load_head[LQ_W-1:0]] == COMPLETE) begin
        entry_valid[load_head[LQ_W-1:0]] <= 1'b0;
        load_head                        <= load_head + 1'b1;
      end

      // Enter a load with its forwarding decision
      if (load_enter) begin
        entry_valid[load_tail[LQ_W-1:0]] <= 1'b1;
        entry_state[load_tail[LQ_W-1:0]] <= enter_state;
        entry_index[load_tail[LQ_W-1:0]] <= INDEX_W'(deciding_index);
        load_tail                        <= load_tail + 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_enter) begin
      entry_word[load_tail[LQ_W-1:0]] <= issue_word;
      entry_mask[load_tail[LQ_W-1:0]] <= issue_mask;
      entry_size[load_tail[LQ_W-1:0]] <= issue_size;
      entry_tag[load_tail[LQ_W-1:0]]  <= issue_tag;
      entry_mark[load_tail[LQ_W-1:0]] <= store_tail;
    end
  end

  // Check that a lookup outcome names the load looked up
  always @(posedge clk) begin
    if (reset_n && lookup_done)
      assert (lookup_valid);
  end

endmodule
