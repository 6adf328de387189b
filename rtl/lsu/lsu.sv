// Load-store unit

module lsu #(
  parameter int LQ_DEPTH = 16,
  parameter int SQ_DEPTH = 16,
  parameter int LB_DEPTH = 8,
  parameter int ADDR_W   = 32,
  parameter int DATA_W   = 64
) (
  input  logic                core_clk,
  input  logic                mem_clk,
  input  logic                core_rst_n,
  input  logic                mem_rst_n,

  // Issue port
  input  logic                iss_valid,
  output logic                iss_ready,
  input  logic                iss_store,
  input  logic [ADDR_W-1:0]   iss_base,
  input  logic [11:0]         iss_offset,
  input  logic [1:0]          iss_size,
  input  logic [DATA_W-1:0]   iss_data,
  input  logic [3:0]          iss_tag,

  // Load port
  output logic                ld_valid,
  input  logic                ld_ready,
  output logic [3:0]          ld_tag,
  output logic [DATA_W-1:0]   ld_data,

  // Memory port
  output logic                mreq_valid,
  input  logic                mreq_ready,
  output logic                mreq_write,
  output logic [ADDR_W-1:0]   mreq_addr,
  output logic [DATA_W-1:0]   mreq_wdata,
  output logic [DATA_W/8-1:0] mreq_wmask,
  input  logic                mrsp_valid,
  output logic                mrsp_ready,
  input  logic [4*DATA_W-1:0] mrsp_data
);

  localparam int SQ_W      = $clog2(SQ_DEPTH);
  localparam int LB_W      = $clog2(LB_DEPTH);
  localparam int WORD_W    = ADDR_W - 3;
  localparam int LINE_W    = ADDR_W - 5;
  localparam int BYTES     = DATA_W / 8;
  localparam int REQUEST_W = 1 + WORD_W + DATA_W + BYTES;
  localparam int LINE_BITS = 4 * DATA_W;
  localparam int FIFO_LOG2 = 2;

  // Domain resets
  // Either input resets both domains at once, and each domain releases on its own clock, so
  // both ends of each crossing FIFO are in reset together.
  logic reset_request_n, core_reset_n, mem_reset_n;

  assign reset_request_n = core_rst_n & mem_rst_n;

  lsu_reset_sync u_core_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (reset_request_n),
    .reset_out_n (core_reset_n)
  );

  lsu_reset_sync u_mem_reset_sync (
    .clk         (mem_clk),
    .reset_in_n  (reset_request_n),
    .reset_out_n (mem_reset_n)
  );

  // Port resets
  // A port register is cleared at once only by its own port's input. The other input reaches
  // it at a clock edge, through the domain reset read as data.
  logic core_port_reset_n, mem_port_reset_n;

  lsu_reset_sync u_core_port_reset_sync (
    .clk         (core_clk),
    .reset_in_n  (core_rst_n),
    .reset_out_n (core_port_reset_n)
  );

  lsu_reset_sync u_mem_port_reset_sync (
    .clk         (mem_clk),
    .reset_in_n  (mem_rst_n),
    .reset_out_n (mem_port_reset_n)
  );

  // See the other domain out of reset
  // Each synchronizer is held cleared by its own domain's reset, so it also reads low while
  // its own domain is in reset.
  logic mem_alive, core_alive;

  lsu_sync #(.WIDTH(1)) u_mem_alive_sync (
    .clk      (core_clk),
    .reset_n  (core_reset_n),
    .data_in  (mem_reset_n),
    .data_out (mem_alive)
  );

  lsu_sync #(.WIDTH(1)) u_core_alive_sync (
    .clk      (mem_clk),
    .reset_n  (mem_reset_n),
    .data_in  (core_reset_n),
    .data_out (core_alive)
  );

  // Issue and skid registers
  logic              load_room, store_room, store_write_grant, store_write_request;
  logic              load_enter, store_enter;
  logic [WORD_W-1:0] issue_word;
  logic [1:0]        issue_size;
  logic [BYTES-1:0]  issue_mask;
  logic [DATA_W-1:0] issue_data;
  logic [3:0]        issue_tag;

  lsu_issue #(
    .ADDR_W (ADDR_W),
    .DATA_W (DATA_W)
  ) u_issue (
    .clk                 (core_clk),
    .reset_n             (core_reset_n),
    .port_reset_n        (core_port_reset_n),
    .open                (mem_alive),
    .iss_valid           (iss_valid),
    .iss_ready           (iss_ready),
    .iss_store           (iss_store),
    .iss_base            (iss_base),
    .iss_offset          (iss_offset),
    .iss_size            (iss_size),
    .iss_data            (iss_data),
    .iss_tag             (iss_tag),
    .load_room           (load_room),
    .store_room          (store_room),
    .store_write_grant   (store_write_grant),
    .store_write_request (store_write_request),
    .load_enter          (load_enter),
    .store_enter         (store_enter),
    .issue_word          (issue_word),
    .issue_size          (issue_size),
    .issue_mask          (issue_mask),
    .issue_data          (issue_data),
    .issue_tag           (issue_tag)
  );

  // Store queue and drain
  logic [SQ_W:0]              store_tail, store_head;
  logic [SQ_DEPTH-1:0]        store_valid;
  logic [SQ_DEPTH*WORD_W-1:0] store_word;
  logic [SQ_DEPTH*BYTES-1:0]  store_mask;
  logic                       drain_read;
  logic [SQ_W-1:0]            drain_index;
  logic [DATA_W-1:0]          store_data_out;
  logic [WORD_W-1:0]          head_word;
  logic                       older_load_pending, head_line_fetching, head_line_in_use, merge_busy;
  logic                       request_room;
  logic                       commit;
  logic [SQ_W-1:0]            commit_index;
  logic [DATA_W-1:0]          commit_data;
  logic [BYTES-1:0]           commit_mask;

  lsu_store_queue #(
    .SQ_DEPTH (SQ_DEPTH),
    .ADDR_W   (ADDR_W),
    .DATA_W   (DATA_W)
  ) u_store_queue (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .store_enter        (store_enter),
    .issue_word         (issue_word),
    .issue_mask         (issue_mask),
    .store_room         (store_room),
    .store_tail         (store_tail),
    .store_head         (store_head),
    .entry_valid        (store_valid),
    .entry_word         (store_word),
    .entry_mask         (store_mask),
    .drain_read         (drain_read),
    .drain_index        (drain_index),
    .store_data_out     (store_data_out),
    .head_word          (head_word),
    .older_load_pending (older_load_pending),
    .head_line_fetching (head_line_fetching),
    .head_line_in_use   (head_line_in_use),
    .merge_busy         (merge_busy),
    .request_room       (request_room),
    .commit             (commit),
    .commit_index       (commit_index),
    .commit_data        (commit_data),
    .commit_mask        (commit_mask)
  );

  // Forwarding comparison
  logic            deciding_valid, deciding_covers;
  logic [SQ_W-1:0] deciding_index;

  lsu_forward #(
    .SQ_DEPTH (SQ_DEPTH),
    .ADDR_W   (ADDR_W),
    .DATA_W   (DATA_W)
  ) u_forward (
    .issue_word      (issue_word),
    .issue_mask      (issue_mask),
    .entry_valid     (store_valid),
    .entry_word      (store_word),
    .entry_mask      (store_mask),
    .store_tail      (store_tail[SQ_W-1:0]),
    .commit          (commit),
    .commit_index    (commit_index),
    .deciding_valid  (deciding_valid),
    .deciding_covers (deciding_covers),
    .deciding_index  (deciding_index)
  );

  // Load queue
  logic                lookup_valid, lookup_done;
  logic [LINE_W-1:0]   lookup_line;
  logic [LB_W-1:0]     lookup_slot;
  logic [LB_DEPTH-1:0] slot_named, slot_ready;
  logic                buffer_busy, answer_room;
  logic                read_start, read_from_store;
  logic [SQ_W-1:0]     read_store;
  logic [LB_W-1:0]     read_slot;
  logic [1:0]          read_word, read_size;
  logic [2:0]          read_offset;
  logic [3:0]          read_tag;

  lsu_load_queue #(
    .LQ_DEPTH (LQ_DEPTH),
    .SQ_DEPTH (SQ_DEPTH),
    .LB_DEPTH (LB_DEPTH),
    .ADDR_W   (ADDR_W),
    .DATA_W   (DATA_W)
  ) u_load_queue (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .load_enter         (load_enter),
    .issue_word         (issue_word),
    .issue_size         (issue_size),
    .issue_mask         (issue_mask),
    .issue_tag          (issue_tag),
    .deciding_valid     (deciding_valid),
    .deciding_covers    (deciding_covers),
    .deciding_index     (deciding_index),
    .load_room          (load_room),
    .store_tail         (store_tail),
    .store_head         (store_head),
    .commit             (commit),
    .commit_index       (commit_index),
    .older_load_pending (older_load_pending),
    .lookup_valid       (lookup_valid),
    .lookup_line        (lookup_line),
    .lookup_done        (lookup_done),
    .lookup_slot        (lookup_slot),
    .slot_named         (slot_named),
    .slot_ready         (slot_ready),
    .drain_read         (drain_read),
    .buffer_busy        (buffer_busy),
    .answer_room        (answer_room),
    .read_start         (read_start),
    .read_from_store    (read_from_store),
    .read_store         (read_store),
    .read_slot          (read_slot),
    .read_word          (read_word),
    .read_offset        (read_offset),
    .read_size          (read_size),
    .read_tag           (read_tag)
  );

  // Data-buffer slots, fill order and merge unit
  logic                 fetch, response_valid, fill;
  logic [LB_W-1:0]      fill_slot;
  logic                 merge_read, merge_write;
  logic [LB_W-1:0]      merge_slot;
  logic [1:0]           merge_word;
  logic [DATA_W-1:0]    merge_data;
  logic [LINE_BITS-1:0] buffer_data_out;

  lsu_buffer_control #(
    .LB_DEPTH (LB_DEPTH),
    .ADDR_W   (ADDR_W),
    .DATA_W   (DATA_W)
  ) u_buffer_control (
    .clk                (core_clk),
    .reset_n            (core_reset_n),
    .lookup_valid       (lookup_valid),
    .lookup_line        (lookup_line),
    .lookup_done        (lookup_done),
    .lookup_slot        (lookup_slot),
    .slot_named         (slot_named),
    .slot_ready         (slot_ready),
    .request_room       (request_room),
    .fetch              (fetch),
    .head_word          (head_word),
    .head_line_fetching (head_line_fetching),
    .head_line_in_use   (head_line_in_use),
    .merge_busy         (merge_busy),
    .commit             (commit),
    .commit_data        (commit_data),
    .commit_mask        (commit_mask),
    .response_valid     (response_valid),
    .fill               (fill),
    .fill_slot          (fill_slot),
    .buffer_busy        (buffer_busy),
    .merge_read         (merge_read),
    .merge_write        (merge_write),
    .merge_slot         (merge_slot),
    .merge_word         (merge_word),
    .merge_data         (merge_data),
    .buffer_data_out    (buffer_data_out)
  );

  // Request FIFO
  // A commit goes ahead of a line read in the same cycle. A read carries the commit port's data
  // and mask, which the memory port leaves undefined for a read.
  logic                 request_push, request_valid, request_pop;
  logic [REQUEST_W-1:0] request_entry, request_head;

  assign request_push  = commit || fetch;
  assign request_entry = {commit, commit ? head_word : {lookup_line, 2'b00}, commit_data, commit_mask};

  lsu_afifo #(
    .WIDTH           (REQUEST_W),
    .DEPTH_LOG2      (FIFO_LOG2),
    .READ_EDGE_CLEAR (1'b1)
  ) u_request_fifo (
    .write_clk         (core_clk),
    .write_reset_n     (core_reset_n),
    .write_valid       (request_push),
    .write_ready       (request_room),
    // Leave the room after the edge open, because the core side pushes on the room it has now
    /* verilator lint_off PINCONNECTEMPTY */
    .write_ready_after (),
    /* verilator lint_on PINCONNECTEMPTY */
    .write_data        (request_entry),
    .read_clk          (mem_clk),
    .read_reset_n      (mem_reset_n),
    .read_valid        (request_valid),
    .read_ready        (request_pop),
    .read_data         (request_head)
  );

  // Memory port registers
  logic response_room_after, response_push;

  lsu_memory_side #(
    .LB_DEPTH (LB_DEPTH),
    .ADDR_W   (ADDR_W),
    .DATA_W   (DATA_W)
  ) u_memory_side (
    .mem_clk             (mem_clk),
    .mem_reset_n         (mem_reset_n),
    .port_reset_n        (mem_port_reset_n),
    .core_alive          (core_alive),
    .request_valid       (request_valid),
    .request_head        (request_head),
    .request_pop         (request_pop),
    .response_room_after (response_room_after),
    .response_push       (response_push),
    .mreq_valid          (mreq_valid),
    .mreq_ready          (mreq_ready),
    .mreq_write          (mreq_write),
    .mreq_addr           (mreq_addr),
    .mreq_wdata          (mreq_wdata),
    .mreq_wmask          (mreq_wmask),
    .mrsp_valid          (mrsp_valid),
    .mrsp_ready          (mrsp_ready)
  );

  // Response FIFO
  logic                 response_write_ready;
  logic [LINE_BITS-1:0] response_line;

  lsu_afifo #(
    .WIDTH      (LINE_BITS),
    .DEPTH_LOG2 (FIFO_LOG2)
  ) u_response_fifo (
    .write_clk         (mem_clk),
    .write_reset_n     (mem_reset_n),
    .write_valid       (response_push),
    .write_ready       (response_write_ready),
    .write_ready_after (response_room_after),
    .write_data        (mrsp_data),
    .read_clk          (core_clk),
    .read_reset_n      (core_reset_n),
    .read_valid        (response_valid),
    .read_ready        (fill),
    .read_data         (response_line)
  );

  // Store-data SRAM: drain read, then forwarding read, then issue write
  logic       forward_read, store_enable;
  logic [6:0] store_address;

  assign forward_read      = read_start && read_from_store;
  assign store_write_grant = !drain_read && !forward_read;
  assign store_enable      = drain_read || forward_read || store_write_request;

  assign store_address = drain_read   ? 7'(drain_index)
                       : forward_read ? 7'(read_store)
                       :                7'(store_tail[SQ_W-1:0]);

  fakeram7_128x64 u_store_data (
    .clk     (core_clk),
    .ce_in   (store_enable),
    .we_in   (store_enter),
    .addr_in (store_address),
    .wd_in   (issue_data),
    .rd_out  (store_data_out)
  );

  // Data-buffer SRAMs: merge write, then fill, then merge read, then load read
  logic                 load_read, buffer_write;
  logic [6:0]           buffer_address;
  logic [1:0]           buffer_word;
  logic [3:0]           buffer_enable;
  logic [LINE_BITS-1:0] buffer_write_data;

  assign load_read    = read_start && !read_from_store;
  assign buffer_write = merge_write || fill;
  assign buffer_word  = (merge_write || merge_read) ? merge_word : read_word;

  assign buffer_address = (merge_write || merge_read) ? 7'(merge_slot)
                        : fill                        ? 7'(fill_slot)
                        :                               7'(read_slot);

  // Fill every word of the line, or touch one word
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      buffer_enable[w] = fill || ((merge_write || merge_read || load_read) && buffer_word == 2'(w));
      buffer_write_data[DATA_W * w +: DATA_W] = merge_write ? merge_data : response_line[DATA_W * w +: DATA_W];
    end
  end

  // Word w of every slot lives in u_data_buffer[w]
  fakeram7_128x64 u_data_buffer [3:0] (
    .clk     (core_clk),
    .ce_in   (buffer_enable),
    .we_in   (buffer_write),
    .addr_in (buffer_address),
    .wd_in   (buffer_write_data),
    .rd_out  (buffer_data_out)
  );

  // Read stage and answer queue
  lsu_answer_queue #(.DATA_W(DATA_W)) u_answer_queue (
    .clk             (core_clk),
    .reset_n         (core_reset_n),
    .port_reset_n    (core_port_reset_n),
    .read_start      (read_start),
    .read_from_store (read_from_store),
    .read_word       (read_word),
    .read_offset     (read_offset),
    .read_size       (read_size),
    .read_tag        (read_tag),
    .answer_room     (answer_room),
    .store_data_out  (store_data_out),
    .buffer_data_out (buffer_data_out),
    .ld_valid        (ld_valid),
    .ld_ready        (ld_ready),
    .ld_tag          (ld_tag),
    .ld_data         (ld_data)
  );

  // Check the port schedules and the FIFO room
  always @(posedge core_clk) begin
    if (core_reset_n) begin
      if (load_read)
        assert (!merge_write && !fill && !merge_read);
      if (fetch)
        assert (!commit);
      if (request_push)
        assert (request_room);
    end
  end

  always @(posedge mem_clk) begin
    if (mem_reset_n && response_push)
      assert (response_write_ready);
  end

endmodule
