// Load-store unit testbench

`timescale 1ns/1ps

module lsu_tb;
  import lsu_model_pkg::*;

  logic         core_clk   = 1'b0;
  logic         mem_clk    = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         mem_rst_n  = 1'b0;
  logic         iss_valid  = 1'b0;
  logic         iss_ready;
  logic         iss_store  = 1'b0;
  logic [31:0]  iss_base   = '0;
  logic [11:0]  iss_offset = '0;
  logic [1:0]   iss_size   = '0;
  logic [63:0]  iss_data   = '0;
  logic [3:0]   iss_tag    = '0;
  logic         ld_valid;
  logic         ld_ready   = 1'b0;
  logic [3:0]   ld_tag;
  logic [63:0]  ld_data;
  logic         mreq_valid;
  logic         mreq_ready = 1'b0;
  logic         mreq_write;
  logic [31:0]  mreq_addr;
  logic [63:0]  mreq_wdata;
  logic [7:0]   mreq_wmask;
  logic         mrsp_valid = 1'b0;
  logic         mrsp_ready;
  logic [255:0] mrsp_data  = '0;

  lsu dut (.*);

  // Settings
  string       test        = "directed";
  int unsigned seed        = 1;
  real         core_period = 1.0;
  real         mem_period  = 1.0;
  real         limit_us    = 400.0;
  bit          verbose     = 1'b0;
  bit          drift       = 1'b0;
  bit          started     = 1'b0;

  lsu_model model;

  // Stall modes of ld_ready and mreq_ready
  localparam int FREE  = 0;
  localparam int HOLD  = 1;
  localparam int OPEN  = 2;
  localparam int LIMIT = 3;

  // The unit's default sizes, which the bench does not override
  localparam int LB_DEPTH = 8;
  localparam int LQ_DEPTH = 16;
  localparam int SQ_DEPTH = 16;

  // Issue side
  request_t    queue[$];
  request_t    offered;
  bit          offering       = 1'b0;
  int unsigned idle_left      = 0;
  int unsigned gap_percent    = 0;
  int unsigned withdraw_percent = 0;
  bit          duplicate_tags = 1'b0;
  int unsigned ld_mode        = FREE;
  int unsigned ld_busy        = 0;
  int unsigned ld_pulse       = 0;
  bit          answer_held    = 1'b0;
  logic [3:0]  held_tag;
  logic [63:0] held_data;
  bit          core_reset_seen = 1'b0;
  int unsigned issue_low      = 0;

  // Memory side
  int unsigned mreq_mode      = FREE;
  int unsigned mreq_left      = 0;
  int unsigned mreq_busy      = 0;
  int unsigned latency_min    = 1;
  int unsigned latency_max    = 6;
  int unsigned response_gap   = 0;
  bit          line_hold      = 1'b0;
  bit          request_held   = 1'b0;
  logic        held_write;
  logic [31:0] held_addr;
  logic [63:0] held_wdata;
  logic [7:0]  held_wmask;
  bit          mem_reset_seen = 1'b0;
  longint      last_due       = 0;

  // Reset tracking
  longint unsigned core_cycles  = 0;
  longint unsigned mem_cycles   = 0;
  int unsigned core_since       = 0;
  int unsigned mem_since        = 0;
  int unsigned issue_bound      = 6;
  int unsigned line_bound       = 6;
  bit          core_window      = 1'b0;
  bit          window_reoffer   = 1'b1;
  int unsigned window_answers   = 0;
  int unsigned window_requests  = 0;
  int unsigned window_lines     = 0;
  int unsigned window_writes    = 0;
  bit          mem_window       = 1'b0;
  logic [1:0]  core_snapshot;
  logic [1:0]  mem_snapshot;
  bit          first_issue      = 1'b0;
  bit          first_line       = 1'b0;
  int unsigned resets           = 0;
  int unsigned worst_issue_edge = 0;
  int unsigned worst_line_edge  = 0;
  int unsigned edge_transfers   = 0;

  bit          line_ready_seen  = 1'b0;
  realtime     line_low_start   = 0;
  realtime     core_edge        = 0;
  realtime     mem_edge         = 0;

  // Watch of row LS11 on iss_ready low after the store is offered
  bit          watch_ready      = 1'b0;
  bit          watch_started    = 1'b0;
  int unsigned low_run          = 0;
  int unsigned longest_low      = 0;

  // Drain watch of row L3
  bit          watch_drain   = 1'b0;
  realtime     ready_rise    = 0;
  realtime     drain_offer   = 0;
  realtime     last_mem_edge = 0;

  task automatic fail(string message);
    $display("BENCH FAIL %s: %s at %0t ps (issued %0d, answered %0d, written %0d, read %0d)", test, message,
             $time, model.issued, model.answered, model.writes, model.reads);
    $fatal(1, "lsu_tb stopped on a mismatch");
  endtask

  function automatic string pick(bit condition, string chosen, string other);
    return condition ? chosen : other;
  endfunction

  task automatic judge();
    if (model.complaint != "") fail(model.complaint);
  endtask

  // Requests
  function automatic bit [1:0] size_code(int unsigned bytes);
    case (bytes)
      1: return 2'd0;
      2: return 2'd1;
      4: return 2'd2;
      default: return 2'd3;
    endcase
  endfunction

  function automatic request_t load_at(bit [31:0] address, int unsigned bytes, bit [3:0] tag);
    request_t request;
    request.store    = 1'b0;
    request.base     = address;
    request.offset   = '0;
    request.size     = size_code(bytes);
    request.data     = {$urandom, $urandom};
    request.tag      = tag;
    request.free_tag = 1'b0;
    request.idle     = 0;
    return request;
  endfunction

  function automatic request_t store_at(bit [31:0] address, int unsigned bytes, bit [63:0] data);
    request_t request;
    request.store    = 1'b1;
    request.base     = address;
    request.offset   = '0;
    request.size     = size_code(bytes);
    request.data     = data;
    request.tag      = 4'($urandom);
    request.free_tag = 1'b0;
    request.idle     = 0;
    return request;
  endfunction

  function automatic request_t any_load(bit [31:0] address, int unsigned bytes);
    request_t request = load_at(address, bytes, 4'h0);
    request.free_tag = 1'b1;
    return request;
  endfunction

  function automatic request_t idle_for(int unsigned cycles);
    request_t request = load_at(32'h0, 8, 4'h0);
    request.idle = cycles;
    return request;
  endfunction

  task automatic send(request_t request);
    queue.push_back(request);
  endtask

  // Free tag for a load, or none
  function automatic int free_tag();
    int unsigned start;
    start = $urandom_range(15);
    for (int i = 0; i < 16; i++)
      if (!model.tag_outstanding(4'(start + i))) return int'(4'(start + i));
    return duplicate_tags ? int'($urandom_range(15)) : -1;
  endfunction

  // Random traffic over a few words of LB_DEPTH + 2 lines, each differing from the first in one address bit
  bit [31:0] lines[LB_DEPTH + 2];

  task automatic choose_lines();
    int unsigned bits[27], pick_at, swap;
    for (int b = 0; b < 27; b++) bits[b] = b + 5;
    lines[0] = {$urandom, 5'b0};
    for (int i = 1; i < LB_DEPTH + 2; i++) begin
      pick_at       = $urandom_range(26, i);
      swap          = bits[i];
      bits[i]       = bits[pick_at];
      bits[pick_at] = swap;
      lines[i]      = lines[0] ^ (32'd1 << bits[i]);
    end
    $display("bench: lines from %h", lines[0]);
  endtask

  int unsigned store_percent = 50;

  function automatic request_t random_request();
    request_t    request;
    bit [31:0]   address;
    int unsigned word;
    word    = $urandom_range(9) < 7 ? $urandom_range(1) : $urandom_range(3);
    address = lines[$urandom_range(3) == 0 ? $urandom_range(LB_DEPTH + 1) : $urandom_range(2)] + 32'(word * 8) +
              32'($urandom_range(7));
    request.store    = $urandom_range(99) < store_percent;
    request.size     = 2'($urandom_range(3));
    request.offset   = 12'($urandom);
    request.base     = address - {{20{request.offset[11]}}, request.offset};
    request.data     = {$urandom, $urandom};
    request.tag      = 4'($urandom);
    request.free_tag = !request.store;
    request.idle     = 0;
    return request;
  endfunction

  task automatic random_traffic(int unsigned count);
    repeat (count) send(random_request());
  endtask

  // Stall settings for one phase of random traffic
  task automatic random_stalls(int unsigned level);
    int unsigned choices[4] = '{0, 20, 60, 90};
    gap_percent   = choices[$urandom_range(level)];
    ld_busy       = choices[$urandom_range(level)];
    mreq_busy     = choices[$urandom_range(level)];
    response_gap  = choices[$urandom_range(level > 1 ? 2 : level)];
    latency_min   = 1;
    latency_max   = $urandom_range(2) == 0 ? 2 : $urandom_range(30, 4);
    store_percent = $urandom_range(70, 30);
    if (verbose)
      $display("bench: stalls gap %0d ld %0d mreq %0d rsp %0d latency %0d", gap_percent, ld_busy, mreq_busy,
               response_gap, latency_max);
  endtask

  // Issue port and load port on core_clk
  always @(posedge core_clk) begin
    bit in_reset, accepted, window, open;
    int tag;
    core_edge = $realtime;
    core_cycles++;
    in_reset = !core_rst_n || !mem_rst_n;

    // The first edge after mem_rst_n falls alone may still complete a transfer from before the reset
    window = core_window;
    open   = !in_reset || window;
    if (window && {iss_ready, ld_valid} !== core_snapshot)
      fail("iss_ready or ld_valid changed between core_clk edges when mem_rst_n fell");

    // Check the reset rules, once the asynchronous reset has acted
    if (in_reset) begin
      if (core_cycles > 1 && !window && iss_ready !== 1'b0) fail("iss_ready high during reset");
      if (core_cycles > 1 && !window && ld_valid !== 1'b0) fail("ld_valid high during reset");
      core_since = 0;
    end else begin
      if (core_since < 1_000_000) core_since++;
      if (core_since <= 5 && !window && iss_ready !== 1'b0)
        fail($sformatf("iss_ready high on core_clk edge %0d after reset", core_since));
      if (core_since <= 5 && !window && ld_valid !== 1'b0)
        fail($sformatf("ld_valid high on core_clk edge %0d after reset", core_since));
      if (first_issue && core_since >= issue_bound && iss_ready !== 1'b1)
        fail($sformatf("first request after reset not accepted by core_clk edge %0d", issue_bound));
      if ($isunknown({iss_ready, ld_valid})) fail("unknown iss_ready or ld_valid");
      if (ld_valid && $isunknown({ld_tag, ld_data})) fail("unknown answer");
    end

    // Check that a held answer stays
    if (answer_held && !core_reset_seen) begin
      if (ld_valid !== 1'b1) fail("ld_valid dropped before its answer was taken");
      if (ld_tag !== held_tag || ld_data !== held_data) fail("answer changed while held");
    end
    answer_held     = ld_valid === 1'b1 && ld_ready === 1'b0 && !in_reset && !window;
    held_tag        = ld_tag;
    held_data       = ld_data;
    core_reset_seen = 1'b0;

    // Take an answer
    if (open && ld_valid === 1'b1 && ld_ready) begin
      if (verbose) $display("bench: %0t answer tag %0d data %h", $time, ld_tag, ld_data);
      if (window) window_answers++;
      model.answer(ld_tag, ld_data);
      judge();
    end

    // Take a request, which the reset drops at the window's edge, so that it is offered again
    accepted = offering && iss_valid && iss_ready === 1'b1 && open;
    if (accepted && window) begin
      if (verbose) $display("bench: %0t request taken at the edge of the reset, dropped", $time);
      window_requests++;
      if (!window_reoffer) offering = 1'b0;
    end else if (accepted) begin
      if (verbose)
        $display("bench: %0t %s base %h offset %h size %0d data %h tag %0d", $time,
                 pick(offered.store, "store", "load"), offered.base, offered.offset, offered.size, offered.data, offered.tag);
      model.accept(offered);
      if (first_issue && core_since > worst_issue_edge) worst_issue_edge = core_since;
      first_issue = 1'b0;
      offering    = 1'b0;
    end
    issue_low = iss_ready === 1'b1 ? 0 : issue_low + 1;
    if (watch_ready && accepted && !offered.store && offered.tag == 4'd15 && offered.base == 32'hDF00)
      watch_started = 1'b1;
    if (!watch_ready) watch_started = 1'b0;
    if (watch_started) begin
      low_run = iss_ready === 1'b1 ? 0 : low_run + 1;
      if (low_run > longest_low) longest_low = low_run;
    end
    if (window) begin
      if (accepted || (ld_valid === 1'b1 && ld_ready)) edge_transfers++;
      core_window = 1'b0;
      if (!mem_window) model.drop_traffic();
    end

    // Withdraw an offer now and then, which the port allows
    if (offering && !first_issue && $urandom_range(99) < withdraw_percent) begin
      queue.push_front(offered);
      offering = 1'b0;
    end

    // Offer the next request
    if (!offering) begin
      if (idle_left > 0) idle_left--;
      else if (queue.size() > 0 && queue[0].idle > 0) begin
        idle_left = queue[0].idle - 1;
        void'(queue.pop_front());
      end else if (queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        offered = queue[0];
        if (offered.free_tag) begin
          tag = free_tag();
          offered.tag = 4'(tag);
          offering = tag >= 0;
        end else
          offering = 1'b1;
        if (offering) void'(queue.pop_front());
      end
    end
    if (offering) begin
      iss_valid  <= 1'b1;
      iss_store  <= offered.store;
      iss_base   <= offered.base;
      iss_offset <= offered.offset;
      iss_size   <= offered.size;
      iss_data   <= offered.data;
      iss_tag    <= offered.tag;
    end else begin
      iss_valid  <= 1'b0;
      iss_store  <= 1'($urandom);
      iss_base   <= $urandom;
      iss_offset <= 12'($urandom);
      iss_size   <= 2'($urandom);
      iss_data   <= {$urandom, $urandom};
      iss_tag    <= 4'($urandom);
    end

    case (ld_mode)
      HOLD:    begin
                 ld_ready <= ld_pulse > 0;
                 if (ld_pulse > 0) ld_pulse--;
               end
      OPEN:    ld_ready <= 1'b1;
      default: ld_ready <= $urandom_range(99) >= ld_busy;
    endcase
  end

  // Memory on mem_clk
  always @(posedge mem_clk) begin
    bit in_reset, taken, window, open;
    longint due;
    mem_edge = $realtime;
    mem_cycles++;
    in_reset = !core_rst_n || !mem_rst_n;

    // The first edge after core_rst_n falls alone may still complete a transfer from before the reset
    window = mem_window;
    open   = !in_reset || window;
    if (window && {mreq_valid, mrsp_ready} !== mem_snapshot)
      fail("mreq_valid or mrsp_ready changed between mem_clk edges when core_rst_n fell");

    if (in_reset) begin
      if (mem_cycles > 1 && !window && mreq_valid !== 1'b0) fail("mreq_valid high during reset");
      if (mem_cycles > 1 && !window && mrsp_ready !== 1'b0) fail("mrsp_ready high during reset");
      mem_since = 0;
    end else begin
      if (mem_since < 1_000_000) mem_since++;
      if (mem_since <= 5 && !window && mreq_valid !== 1'b0)
        fail($sformatf("mreq_valid high on mem_clk edge %0d after reset", mem_since));
      if (mem_since <= 5 && !window && mrsp_ready !== 1'b0)
        fail($sformatf("mrsp_ready high on mem_clk edge %0d after reset", mem_since));
      if (first_line && mrsp_valid && mem_since >= line_bound && mrsp_ready !== 1'b1)
        fail($sformatf("first line after reset not taken by mem_clk edge %0d", line_bound));
      if ($isunknown({mreq_valid, mrsp_ready})) fail("unknown mreq_valid or mrsp_ready");

      // Bound each stretch of mrsp_ready low once it has been high after reset
      if (mrsp_ready === 1'b1) begin
        line_ready_seen = 1'b1;
        line_low_start  = 0;
      end else if (line_ready_seen) begin
        if (line_low_start == 0) line_low_start = last_mem_edge;
        if (mem_edge - line_low_start > 1.02 * (4 * core_period + 3 * mem_period))
          fail($sformatf("mrsp_ready low for more than %.3f ns outside reset", 4 * core_period + 3 * mem_period));
      end
      if (mreq_valid && $isunknown({mreq_write, mreq_addr})) fail("unknown request");
      if (mreq_valid && mreq_write && $isunknown({mreq_wdata, mreq_wmask})) fail("unknown write data");
    end
    if (model.stale > 0 && mreq_valid === 1'b1)
      fail($sformatf("mreq_valid high with %0d lines from before the reset still to drop", model.stale));

    // Check that a held request stays
    if (request_held && !mem_reset_seen) begin
      if (mreq_valid !== 1'b1) fail("mreq_valid dropped before its request was taken");
      if (mreq_write !== held_write || mreq_addr !== held_addr) fail("request changed while held");
      if (held_write && (mreq_wdata !== held_wdata || mreq_wmask !== held_wmask)) fail("write data changed while held");
    end
    request_held   = mreq_valid === 1'b1 && mreq_ready === 1'b0 && !in_reset && !window;
    held_write     = mreq_write;
    held_addr      = mreq_addr;
    held_wdata     = mreq_wdata;
    held_wmask     = mreq_wmask;
    mem_reset_seen = 1'b0;

    // Time the drain of row L3 from the edge that raises mreq_ready
    if (watch_drain && drain_offer == 0 && mreq_valid === 1'b1 && mreq_write && mreq_addr == 32'h5000 &&
        mreq_wdata == 64'h4444_4444_4444_4444)
      drain_offer = last_mem_edge;

    // Take a request, applied in the order taken
    if (open && mreq_valid === 1'b1 && mreq_ready) begin
      if (verbose)
        $display("bench: %0t memory %s %h data %h mask %h", $time, pick(mreq_write, "write", "read"), mreq_addr,
                 mreq_wdata, mreq_wmask);
      if (window && mreq_write) window_writes++;
      if (mreq_write) model.write(mreq_addr, mreq_wdata, mreq_wmask);
      else begin
        due = longint'(mem_cycles) + longint'($urandom_range(latency_max, latency_min));
        if (due < last_due) due = last_due;
        last_due = due;
        model.read(mreq_addr, due);
      end
      judge();
    end

    // Give a line
    taken = mrsp_valid && mrsp_ready === 1'b1;
    if (taken) begin
      if (!open) fail("line taken during reset");
      if (window) window_lines++;
      if (first_line && mem_since > worst_line_edge) worst_line_edge = mem_since;
      first_line = 1'b0;
      model.line_taken();
      judge();
    end
    if (window) begin
      if (taken || (mreq_valid === 1'b1 && mreq_ready)) edge_transfers++;
      mem_window = 1'b0;
      if (!core_window) model.drop_traffic();
    end
    if (!mrsp_valid || taken) begin
      if (mem_rst_n && !line_hold && model.owed.size() > 0 && model.owed[0].due <= longint'(mem_cycles) &&
          $urandom_range(99) >= response_gap) begin
        mrsp_valid <= 1'b1;
        mrsp_data  <= model.owed[0].data;
      end else begin
        mrsp_valid <= 1'b0;
        mrsp_data  <= {8{$urandom}};
      end
    end

    case (mreq_mode)
      HOLD:    mreq_ready <= 1'b0;
      OPEN:    mreq_ready <= 1'b1;
      LIMIT:   begin
                 if (mreq_valid === 1'b1 && mreq_ready && mreq_left > 0) mreq_left--;
                 mreq_ready <= mreq_left > 0;
                 if (mreq_left == 0) mreq_mode = HOLD;
               end
      default: mreq_ready <= $urandom_range(99) >= mreq_busy;
    endcase
    if (watch_drain && ready_rise == 0 && mreq_mode == OPEN) ready_rise = $realtime;
    last_mem_edge = $realtime;
  end

  // Waits
  task automatic core_wait(int unsigned cycles);
    repeat (cycles) @(negedge core_clk);
  endtask

  task automatic wait_accepted();
    int unsigned waited = 0;
    while (queue.size() > 0 || offering || idle_left > 0) begin
      @(negedge core_clk);
      if (++waited > 100_000) fail("requests not accepted");
    end
  endtask

  // Wait until every request is accepted, answered and written, and memory owes nothing
  task automatic quiesce(int unsigned limit = 40_000);
    int unsigned waited = 0;
    while (queue.size() > 0 || offering || idle_left > 0 || !model.idle()) begin
      @(negedge core_clk);
      if (++waited > limit)
        fail($sformatf("traffic did not drain: %0d queued, %0d loads unanswered, %0d stores unwritten, %0d lines owed",
                       queue.size(), model.loads.size(), model.unwritten.size(), model.owed.size()));
    end
  endtask

  task automatic wait_line(bit [31:0] address);
    int unsigned waited = 0;
    while (!model.line_seen(address)) begin
      @(negedge core_clk);
      if (++waited > 20_000) fail($sformatf("line %h not returned", address));
    end
  endtask

  task automatic wait_write(bit [31:0] address, bit [63:0] data);
    int unsigned waited = 0;
    while (model.write_index(address, data) < 0) begin
      @(negedge core_clk);
      if (++waited > 20_000) fail($sformatf("write of %h not seen", address));
    end
  endtask

  task automatic wait_reads(int unsigned count);
    int unsigned waited = 0;
    while (model.reads < count) begin
      @(negedge core_clk);
      if (++waited > 20_000) fail("reads not sent");
    end
  endtask

  task automatic expect_answer(bit [3:0] tag, bit [63:0] value, string label);
    bit [63:0] data;
    if (!model.answer_of(tag, data)) fail($sformatf("%s: no answer with tag %0d", label, tag));
    if (data != value) fail($sformatf("%s: tag %0d returned %h, expected %h", label, tag, data, value));
  endtask

  // Wait for a moment well clear of the edges of both clocks, so that no edge races a reset input
  task automatic clear_of_edges();
    real step;
    step = (core_period < mem_period ? core_period : mem_period) / 25.0;
    #(step);
    while ($realtime - core_edge < 0.15 * core_period || $realtime - core_edge > 0.85 * core_period ||
           $realtime - mem_edge < 0.15 * mem_period || $realtime - mem_edge > 0.85 * mem_period)
      #(step);
  endtask

  // Time of an edge of one clock, at least a lead of periods away, whose point a fraction of a period before it
  // lies well clear of the other clock's edges
  function automatic real clear_edge(bit on_mem, real fraction, real lead);
    real period, other, next, target, phase;
    period = on_mem ? mem_period : core_period;
    other  = on_mem ? core_period : mem_period;
    next   = (on_mem ? mem_edge : core_edge) + period;
    forever begin
      target = next - fraction * period;
      phase  = target - (on_mem ? core_edge : mem_edge);
      phase  = phase - other * $floor(phase / other);
      if (next - lead * period > $realtime && phase > 0.1 * other && phase < 0.9 * other) return next;
      next += period;
    end
  endfunction

  task automatic wait_until(real moment);
    if (moment > $realtime) #(moment - $realtime);
  endtask

  task automatic set_bounds();
    issue_bound = 5 + $rtoi(2.0 * mem_period / core_period);
    if (issue_bound < 6) issue_bound = 6;
    line_bound  = 5 + $rtoi(2.0 * core_period / mem_period);
    if (line_bound < 6) line_bound = 6;
  endtask

  // Assert reset inputs; the ports of the other input's side see it only at their next edge
  task automatic assert_reset(bit core, bit memory_side);
    if (core) core_rst_n = 1'b0;
    if (memory_side) mem_rst_n = 1'b0;
    if (verbose) $display("bench: %0t reset asserted", $time);
    core_since      = 0;
    mem_since       = 0;
    line_ready_seen = 1'b0;
    core_reset_seen = 1'b1;
    mem_reset_seen  = 1'b1;
    if (core) core_window = 1'b0;
    if (memory_side) begin
      mem_window = 1'b0;
      model.memory_reset();
      mrsp_valid = 1'b0;
    end
    if (core && mem_rst_n) begin
      mem_window   = 1'b1;
      mem_snapshot = {mreq_valid, mrsp_ready};
    end
    if (memory_side && core_rst_n) begin
      core_window   = 1'b1;
      core_snapshot = {iss_ready, ld_valid};
    end
    if (!core_window && !mem_window) model.drop_traffic();
  endtask

  // Reset of one or both domains, asserted and released between clock edges
  task automatic apply_reset(bit core, bit memory_side, int unsigned cycles, request_t first, bit lines_after = 1'b0,
                             bit timed = 1'b0, bit keep_offer = 1'b0);
    if (!timed) clear_of_edges();
    resets++;
    $display("bench: reset with %s low for %0d cycles",
             pick(core && memory_side, "both", pick(core, "core_rst_n", "mem_rst_n")), cycles);
    assert_reset(core, memory_side);
    if (lines_after) begin
      line_hold  = 1'b1;
      mrsp_valid = 1'b0;
    end
    queue.delete();
    idle_left = 0;
    if (keep_offer) begin
      // The current offer stays until the window's edge takes it, and the first request follows it
      window_reoffer = 1'b0;
      queue.push_back(first);
    end else begin
      offered    = first;
      offering   = 1'b1;
      iss_valid  = 1'b1;
      iss_store  = first.store;
      iss_base   = first.base;
      iss_offset = first.offset;
      iss_size   = first.size;
      iss_data   = first.data;
      iss_tag    = first.tag;
    end
    first_issue     = 1'b0;
    first_line      = 1'b0;
    if (core) repeat (cycles) @(posedge core_clk);
    else      repeat (cycles) @(posedge mem_clk);
    clear_of_edges();
    set_bounds();
    core_rst_n  = 1'b1;
    mem_rst_n   = 1'b1;
    first_issue = 1'b1;
    window_reoffer = 1'b1;
    if (verbose)
      $display("bench: %0t reset released, bounds core_clk edge %0d, mem_clk edge %0d", $time, issue_bound, line_bound);
    if (lines_after && model.owed.size() > 0) begin
      mrsp_valid = 1'b1;
      mrsp_data  = model.owed[0].data;
      line_hold  = 1'b0;
    end
    first_line = mrsp_valid && model.owed.size() > 0;
  endtask

  function automatic request_t random_first();
    request_t request = random_request();
    if (!request.store) request.tag = 4'($urandom);
    request.free_tag = 1'b0;
    return request;
  endfunction

  // Put back a word's first contents through the unit
  task automatic restore(bit [31:0] address);
    send(store_at(address, 8, model.initial_word(address[31:3])));
    quiesce();
  endtask

  // Fill the answer queue with ld_ready low
  task automatic fill_answers(bit [31:0] address, bit [3:0] first_tag);
    model.clear_logs();
    ld_mode = HOLD;
    for (int i = 0; i < 3; i++) send(load_at(address, 8, 4'(first_tag + i)));
    wait_accepted();
    wait_line(address);
    core_wait(40);
  endtask

  task automatic release_answers();
    ld_mode = OPEN;
  endtask

  // Row L1: the youngest overlapping older store decides
  task automatic row_l1();
    bit [31:0] s1_base[3]   = '{32'h1000, 32'h1010, 32'h1001};
    bit [11:0] s1_offset[3] = '{12'h000, 12'hff0, 12'h000};
    int s0, s1, first_read;
    for (int round = 0; round < 3; round++) begin
      request_t s1_request;
      $display("bench: row L1, S1 as base %h offset %h", s1_base[round], s1_offset[round]);
      model.clear_logs();
      mreq_mode = HOLD;
      send(load_at(32'h3000, 8, 4'd0));
      send(store_at(32'h1000, 4, 64'hAAAA_AAAA));
      s1_request        = store_at(s1_base[round], 2, 64'hBBBB);
      s1_request.offset = s1_offset[round];
      send(s1_request);
      send(load_at(32'h1000, 4, 4'd1));
      send(load_at(32'h1000, 2, 4'd2));
      send(load_at(32'h1002, 2, 4'd3));
      wait_accepted();
      core_wait(50);
      mreq_mode = FREE;
      mreq_busy = 0;
      quiesce();
      expect_answer(4'd1, 64'hAAAA_BBBB, "row L1");
      expect_answer(4'd2, 64'hBBBB, "row L1");
      expect_answer(4'd3, 64'hAAAA, "row L1");
      s0 = model.write_index(32'h1000, 64'hAAAA_AAAA);
      s1 = model.write_index(32'h1000, 64'hBBBB);
      first_read = model.read_index(32'h1000, -1);
      if (s0 < 0 || s1 < 0 || s1 < s0) fail("row L1: memory did not take S0's write before S1's");
      if (first_read < s1) fail("row L1: read of 0x1000 missing or ahead of S1's write");
      restore(32'h1000);
    end
  endtask

  // Row L2: a waiting load must not read a held line from before a store
  task automatic row_l2();
    int write, second;
    for (int round = 0; round < 2; round++) begin
      bit with_l0b = round == 0;
      $display("bench: row L2 %s L0b", pick(with_l0b, "with", "without"));
      model.clear_logs();
      fill_answers(32'h3000, 4'd8);
      send(load_at(32'h2000, 8, 4'd0));
      wait_accepted();
      wait_line(32'h2000);
      core_wait(30);
      send(store_at(32'h2002, 2, 64'h5555));
      if (with_l0b) send(load_at(32'h2008, 2, 4'd4));
      send(load_at(32'h2000, 4, 4'd5));
      wait_accepted();
      core_wait(30);
      ld_pulse = 1;
      core_wait(52);
      release_answers();
      quiesce();
      expect_answer(4'd0, 64'h2726_2524_2322_2120, "row L2");
      if (with_l0b) expect_answer(4'd4, 64'h2928, "row L2");
      expect_answer(4'd5, 64'h5555_2120, "row L2");
      write = model.write_index(32'h2000, 64'h5555_0000);
      if (with_l0b && model.reads_of(32'h2000) != 1)
        fail($sformatf("row L2: %0d reads of 0x2000 with L0b, expected one", model.reads_of(32'h2000)));
      if (!with_l0b) begin
        second = model.read_index(32'h2000, model.read_index(32'h2000, -1));
        if (model.reads_of(32'h2000) != 2 || second < write)
          fail("row L2: without L0b the second read of 0x2000 must follow S0's write");
      end
      restore(32'h2000);
    end
  endtask

  // Row L3: the store-data SRAM port schedule
  task automatic row_l3_ports();
    int s0, s1, s2;
    $display("bench: row L3, drain, forwarding read and issue write in one cycle");
    for (int gap = 0; gap < 8; gap++) begin
      model.clear_logs();
      send(store_at(32'h4000, 8, 64'h0123_4567_89AB_CDEF));
      if (gap > 0) send(idle_for(gap));
      send(store_at(32'h4008, 8, 64'hFEDC_BA98_7654_3210));
      send(load_at(32'h4008, 8, 4'd2));
      send(store_at(32'h4010, 8, 64'h1111_1111_1111_1111));
      quiesce();
      expect_answer(4'd2, 64'hFEDC_BA98_7654_3210, "row L3");
      s0 = model.write_index(32'h4000, 64'h0123_4567_89AB_CDEF);
      s1 = model.write_index(32'h4008, 64'hFEDC_BA98_7654_3210);
      s2 = model.write_index(32'h4010, 64'h1111_1111_1111_1111);
      if (!(s0 >= 0 && s1 > s0 && s2 > s1)) fail("row L3: memory did not take S0, S1 and S2 in order");
      restore(32'h4008);
    end
  endtask

  // Row L3: a stream of forwarding loads must not hold back the drain
  task automatic row_l3_drain();
    int unsigned loads_before;
    realtime bound;
    $display("bench: row L3, sixty forwarding loads against the drain");
    model.clear_logs();
    mreq_mode = HOLD;
    // Five stores fill the request FIFO and the head request register, so that S3 waits in the drain register
    for (int i = 0; i < 5; i++) send(store_at(32'h5100 + 32'(8 * i), 8, {$urandom, $urandom}));
    wait_accepted();
    core_wait(40);
    send(store_at(32'h5008, 8, 64'h3333_3333_3333_3333));
    send(store_at(32'h5000, 8, 64'h4444_4444_4444_4444));
    loads_before = model.loads_accepted;
    for (int i = 0; i < 60; i++) send(any_load(32'h5000, 8));
    ready_rise  = 0;
    drain_offer = 0;
    watch_drain = 1'b1;
    while (model.loads_accepted < loads_before + 10) @(negedge core_clk);
    @(posedge mem_clk);
    mreq_mode = OPEN;
    quiesce();
    watch_drain = 1'b0;
    for (int i = 0; i < model.answers.size(); i++)
      if (model.answers[i].data != 64'h4444_4444_4444_4444)
        fail($sformatf("row L3: a load of 0x5000 returned %h", model.answers[i].data));
    if (model.answers.size() != 60) fail("row L3: not every load of 0x5000 was answered");
    bound = 5 * core_period + 5 * mem_period;
    if (drain_offer == 0 || drain_offer - ready_rise > bound)
      fail($sformatf("row L3: S4's write offered %.3f ns after mreq_ready rose, bound %.3f ns",
                     drain_offer - ready_rise, bound));
    $display("bench: row L3, S4's write offered %.3f ns after mreq_ready rose (bound %.3f ns)",
             drain_offer - ready_rise, bound);
    restore(32'h5000);
    restore(32'h5008);
  endtask

  // Row L3: every queue and FIFO full, then both stalls lifted in each order
  task automatic row_l3_full();
    request_t request;
    for (int order = 0; order < 2; order++) begin
      longint unsigned released;
      $display("bench: row L3, every queue full, %s raised first", pick(order == 0, "ld_ready", "mreq_ready"));
      ld_mode        = HOLD;
      mreq_mode      = HOLD;
      duplicate_tags = 1'b1;
      issue_low      = 0;
      while (issue_low < 100) begin
        if (queue.size() == 0) begin
          request = random_request();
          request.base   = 32'h5800 + 32'(8 * $urandom_range(1)) + 32'($urandom_range(7));
          request.offset = '0;
          send(request);
        end
        @(negedge core_clk);
      end
      if (order == 0) ld_mode = OPEN; else mreq_mode = OPEN;
      core_wait(20);
      if (order == 0) mreq_mode = OPEN; else ld_mode = OPEN;
      released = core_cycles - 20;
      quiesce(1980);
      $display("bench: row L3, drained %0d core cycles after the release", core_cycles - released);
      duplicate_tags = 1'b0;
      mreq_mode      = FREE;
      ld_mode        = FREE;
    end
  endtask

  // Row L4: reset with both FIFOs' pointers at 4, then an access in the first cycle
  task automatic row_l4_pointers();
    for (int kind = 0; kind < 2; kind++) begin
      bit core = kind == 1;
      $display("bench: row L4, %s with both FIFOs at 4", pick(core, "core_rst_n", "mem_rst_n"));
      model.clear_logs();
      apply_reset(core, !core, 3, load_at(32'h6000, 8, 4'd0));
      send(load_at(32'h6020, 8, 4'd1));
      send(load_at(32'h6040, 8, 4'd2));
      send(load_at(32'h6060, 8, 4'd3));
      quiesce();
      if (model.requests.size() != 4 || model.lines_taken.size() != 4) fail("row L4: FIFO pointers not at 4");
      model.clear_logs();
      apply_reset(core, !core, 3, load_at(32'h6080, 8, 4'd4));
      quiesce();
      if (model.answers.size() != 1) fail("row L4: an answer other than the new load's");
      expect_answer(4'd4, 64'hE7E6_E5E4_E3E2_E1E0, "row L4");
    end
  endtask

  // Row L4: writes in the request FIFO at a reset are dropped
  task automatic row_l4_writes();
    for (int variant = 0; variant < 4; variant++) begin
      bit core = variant[0] == 0;
      bit one  = variant[1];
      $display("bench: row L4, %s with W0 and W1 in the request FIFO%s", pick(core, "core_rst_n", "mem_rst_n"),
               pick(one, ", W0 taken before", ""));
      restore(32'h7000);
      model.clear_logs();
      mreq_mode = HOLD;
      send(store_at(32'h7000, 8, 64'd1));
      send(store_at(32'h7000, 8, 64'd2));
      wait_accepted();
      core_wait(30);
      if (one) begin
        mreq_left = 1;
        mreq_mode = LIMIT;
        while (mreq_mode == LIMIT) @(negedge core_clk);
        core_wait(5);
      end
      if (model.write_index(32'h7000, 64'd2) >= 0) fail("row L4: W1 written before the reset");
      if (one != (model.write_index(32'h7000, 64'd1) >= 0)) fail("row L4: W0 not taken as the sequence wants");
      model.clear_logs();
      apply_reset(core, !core, 3, store_at(32'h7000, 8, 64'd3));
      send(load_at(32'h7000, 8, 4'd5));
      mreq_mode = OPEN;
      quiesce();
      mreq_mode = FREE;
      if (model.write_index(32'h7000, 64'd1) >= 0 || model.write_index(32'h7000, 64'd2) >= 0)
        fail("row L4: W0 or W1 written after the reset");
      if (model.write_index(32'h7000, 64'd3) < 0) fail("row L4: W2 not written");
      if (model.memory_word(29'h7000 >> 3) != 64'd3) fail("row L4: word 0x7000 does not end at 3");
      expect_answer(4'd5, 64'd3, "row L4");
    end
  endtask

  // Row L4: lines owed at a reset
  task automatic row_l4_lines();
    for (int kind = 0; kind < 2; kind++) begin
      bit core = kind == 0;
      int unsigned reads_before;
      $display("bench: row L4, %s with two lines owed", pick(core, "core_rst_n", "mem_rst_n"));
      model.clear_logs();
      line_hold    = 1'b1;
      reads_before = model.reads;
      send(load_at(32'h8000, 8, 4'd0));
      send(load_at(32'h8020, 8, 4'd1));
      wait_reads(reads_before + 2);
      core_wait(10);
      apply_reset(core, !core, 3, load_at(32'h8040, 8, 4'd2), core);
      line_hold = 1'b0;
      quiesce();
      if (core && model.lines_taken.size() != 3) fail("row L4: old lines not taken after core_rst_n");
      if (model.answers.size() != 1) fail("row L4: an old line gave an answer");
      expect_answer(4'd2, 64'hC7C6_C5C4_C3C2_C1C0, "row L4");
    end
  endtask

  // Model counterexample of row L1: a covered load offered at every gap up to its store's commit
  task automatic model_commit_edge();
    for (int round = 0; round < 2; round++) begin
      bit reuse = round == 1;
      $display("bench: model counterexample, load entering at its store's commit over gaps of 0 to 8 cycles%s",
               pick(reuse, ", store entry taken again before the load reads", ""));
      for (int gap = 0; gap <= 8; gap++) begin
        model.clear_logs();
        if (reuse) fill_answers(32'h3000, 4'd12);
        send(store_at(32'h2000, 2, 64'h5555));
        if (gap > 0) send(idle_for(gap));
        send(load_at(32'h2000, 1, 4'd6));

        // Overwrite S0's store-data word through its freed entry while the load cannot read
        if (reuse) begin
          for (int k = 0; k < SQ_DEPTH; k++) send(store_at(32'h2400 + 32'(8 * k), 8, 64'hA5A5_A5A5_A5A5_A5A5));
          wait_accepted();
          core_wait(40);
          release_answers();
        end
        quiesce();
        ld_mode = FREE;
        expect_answer(4'd6, 64'h55, $sformatf("commit edge%s, gap %0d", pick(reuse, " with reuse", ""), gap));
        restore(32'h2000);
      end
    end
  endtask

  // Model counterexample of row L2: more loads covered in part than the load queue holds
  task automatic model_waiting_loads();
    $display("bench: model counterexample, LQ_DEPTH + 2 loads covered in part by one store");
    model.clear_logs();
    send(store_at(32'h9001, 1, 64'h77));
    for (int i = 0; i < LQ_DEPTH + 2; i++) send(load_at(32'h9000, 2, 4'(i)));
    quiesce();
    if (model.answers.size() != LQ_DEPTH + 2)
      fail($sformatf("waiting loads: %0d of %0d loads answered", model.answers.size(), LQ_DEPTH + 2));
    foreach (model.answers[i])
      if (model.answers[i].data != 64'h7790)
        fail($sformatf("waiting loads: tag %0d returned %h, expected 7790", model.answers[i].tag,
                       model.answers[i].data));
    restore(32'h9000);
  endtask

  // Row B1: a slot whose merge is still pending when its last load completes, for every slot
  task automatic buffer_merge_pending();
    for (int slot = 0; slot < LB_DEPTH; slot++) begin
      $display("bench: slot %0d merging with no load on it, looked up by a waiting load of its line", slot);
      fill_answers(32'h3000, 4'd12);

      // Hold the lower slots with older loads of other lines, so that B takes this slot for line 0xC400
      for (int k = 0; k < slot; k++) send(load_at(32'hC500 + 32'(32 * k), 8, 4'(k)));
      send(load_at(32'hC410, 8, 4'd8));
      send(store_at(32'hC400, 2, 64'h1234));
      send(load_at(32'hC408, 8, 4'd9));
      send(load_at(32'hC400, 4, 4'd10));
      wait_accepted();
      wait_line(32'hC400);
      core_wait(40);

      // Let the lower slots' loads read one at a time
      for (int k = 0; k < slot; k++) begin
        ld_pulse = 1;
        core_wait(10);
      end

      // B reads, R reads in the next cycle, and S commits while R's read is in flight
      ld_pulse = 2;
      core_wait(50);
      release_answers();
      quiesce();
      ld_mode = FREE;
      for (int k = 0; k < slot; k++)
        expect_answer(4'(k), model.initial_word(29'((32'hC500 + 32'(32 * k)) >> 3)), "merge pending");
      expect_answer(4'd8, model.initial_word(29'hC410 >> 3), "merge pending");
      expect_answer(4'd9, model.initial_word(29'hC408 >> 3), "merge pending");
      expect_answer(4'd10, 64'hC7C6_1234, "merge pending");
      if (model.reads_of(32'hC400) != 1)
        fail($sformatf("merge pending, slot %0d: %0d reads of 0xC400, expected one, W joining the slot", slot,
                       model.reads_of(32'hC400)));
      restore(32'hC400);
    end
  endtask

  // Ordering table: store covers load, forwarded and after the commit
  task automatic order_covers();
    bit [63:0] value;
    $display("bench: ordering, S covers L");
    model.clear_logs();
    mreq_mode = HOLD;
    send(load_at(32'h3000, 8, 4'd15));
    send(store_at(32'hE000, 4, 64'h1122_3344));
    send(load_at(32'hE000, 2, 4'd1));
    send(load_at(32'hE003, 1, 4'd2));
    wait_accepted();
    core_wait(50);
    mreq_mode = FREE;
    quiesce();
    expect_answer(4'd1, 64'h3344, "S covers L");
    expect_answer(4'd2, 64'h11, "S covers L");

    model.clear_logs();
    fill_answers(32'h3000, 4'd8);
    value = {$urandom, $urandom};
    send(store_at(32'hE100, 8, value));
    send(load_at(32'hE100, 8, 4'd1));
    wait_accepted();
    wait_write(32'hE100, value);
    core_wait(20);
    release_answers();
    quiesce();
    expect_answer(4'd1, value, "S covers L, S commits first");

    // Let younger stores take every store-queue entry, S's too, before L may read
    model.clear_logs();
    fill_answers(32'h3000, 4'd8);
    value = {$urandom, $urandom};
    send(store_at(32'hE100, 8, value));
    send(load_at(32'hE100, 8, 4'd1));
    for (int i = 0; i < SQ_DEPTH; i++) send(store_at(32'hE180 + 32'(8 * i), 8, ~value));
    wait_accepted();
    core_wait(40);
    release_answers();
    quiesce();
    expect_answer(4'd1, value, "S covers L, S's entry taken again");
    ld_mode = FREE;
  endtask

  task automatic order_partial();
    $display("bench: ordering, S covers part of L");
    model.clear_logs();
    send(store_at(32'hE200, 2, 64'hBEEF));
    send(load_at(32'hE200, 8, 4'd1));
    quiesce();
    expect_answer(4'd1, {model.initial_word(29'hE200 >> 3)} & ~64'hFFFF | 64'hBEEF, "S covers part of L");
  endtask

  task automatic order_younger_covers();
    $display("bench: ordering, S0 covers part of L, younger S1 covers L");
    model.clear_logs();
    mreq_mode = HOLD;
    send(load_at(32'h3000, 8, 4'd15));
    send(store_at(32'hE300, 2, 64'h1234));
    send(store_at(32'hE300, 8, 64'h0102_0304_0506_0708));
    send(load_at(32'hE300, 4, 4'd1));
    wait_accepted();
    core_wait(50);
    mreq_mode = FREE;
    quiesce();
    expect_answer(4'd1, 64'h0506_0708, "S1 covers L");
  endtask

  task automatic order_load_then_store();
    int read, write;
    $display("bench: ordering, L then S to its bytes");
    model.clear_logs();
    latency_min = 30;
    latency_max = 40;
    send(load_at(32'hE400, 8, 4'd1));
    send(store_at(32'hE400, 8, 64'h5A5A_5A5A_5A5A_5A5A));
    quiesce();
    latency_min = 1;
    latency_max = 6;
    expect_answer(4'd1, model.initial_word(29'hE400 >> 3), "L then S");
    read  = model.read_index(32'hE400, -1);
    write = model.write_index(32'hE400, 64'h5A5A_5A5A_5A5A_5A5A);
    if (read < 0 || write < read) fail("L then S: S written before L's read");
  endtask

  task automatic order_store_load_store();
    for (int round = 0; round < 2; round++) begin
      $display("bench: ordering, S0 then L then S1%s", pick(round, ", answers held", ""));
      if (round) fill_answers(32'h3000, 4'd8);
      send(store_at(32'hE500, 8, 64'h0F0F_0F0F_0000_0000 | 64'(round)));
      send(load_at(32'hE500, 8, 4'd1));
      send(store_at(32'hE500, 8, 64'hF0F0_F0F0_0000_0000 | 64'(round)));
      wait_accepted();
      core_wait(60);
      release_answers();
      quiesce();
      ld_mode = FREE;
      expect_answer(4'd1, 64'h0F0F_0F0F_0000_0000 | 64'(round), "S0 then L then S1");
    end
  endtask

  task automatic order_two_stores();
    int first, second;
    $display("bench: ordering, S0 then S1 to one word, merged into a held slot");
    model.clear_logs();
    fill_answers(32'h3000, 4'd8);
    send(load_at(32'hE600, 8, 4'd1));
    wait_accepted();
    wait_line(32'hE600);
    core_wait(30);
    send(store_at(32'hE600, 8, 64'h1111_2222_3333_4444));
    send(store_at(32'hE600, 4, 64'h5555_6666));
    send(load_at(32'hE610, 8, 4'd2));
    send(load_at(32'hE600, 8, 4'd3));
    wait_accepted();
    core_wait(30);
    ld_pulse = 1;
    core_wait(60);
    release_answers();
    quiesce();
    ld_mode = FREE;
    expect_answer(4'd1, model.initial_word(29'hE600 >> 3), "S0 then S1");
    expect_answer(4'd2, model.initial_word(29'hE610 >> 3), "S0 then S1");
    expect_answer(4'd3, 64'h1111_2222_5555_6666, "S0 then S1");
    first  = model.write_index(32'hE600, 64'h1111_2222_3333_4444);
    second = model.write_index(32'hE600, 64'h5555_6666);
    if (first < 0 || second < first) fail("S0 then S1: writes out of order");
    if (model.reads_of(32'hE600) != 1) fail("S0 then S1: the waiting load did not join the held slot");
  endtask

  task automatic order_same_line();
    int write, second;
    $display("bench: ordering, L0 then L1 on one line");
    model.clear_logs();
    send(load_at(32'hE700, 8, 4'd1));
    send(load_at(32'hE718, 8, 4'd2));
    quiesce();
    if (model.reads_of(32'hE700) != 1) fail("L0 then L1: L1 did not join L0's slot");
    send(store_at(32'hE718, 8, 64'h0BAD_F00D_0BAD_F00D));
    quiesce();
    send(load_at(32'hE718, 8, 4'd3));
    quiesce();
    expect_answer(4'd3, 64'h0BAD_F00D_0BAD_F00D, "L0 then L1");
    write  = model.write_index(32'hE718, 64'h0BAD_F00D_0BAD_F00D);
    second = model.read_index(32'hE700, model.read_index(32'hE700, -1));
    if (model.reads_of(32'hE700) != 2 || second < write) fail("L0 then L1: no new read after the slot was free");
  endtask

  task automatic order_line_on_way();
    $display("bench: ordering, L joins a fetching slot and a store merges after the fill");
    model.clear_logs();
    fill_answers(32'h3000, 4'd8);
    latency_min = 30;
    latency_max = 40;
    send(store_at(32'hE810, 8, 64'h7777_8888_9999_AAAA));
    send(load_at(32'hE800, 8, 4'd1));
    send(load_at(32'hE808, 8, 4'd2));
    wait_accepted();
    wait_line(32'hE800);
    latency_min = 1;
    latency_max = 6;
    core_wait(40);
    send(load_at(32'hE810, 8, 4'd3));
    wait_accepted();
    core_wait(30);
    release_answers();
    quiesce();
    ld_mode = FREE;
    expect_answer(4'd1, model.initial_word(29'hE800 >> 3), "line on its way");
    expect_answer(4'd2, model.initial_word(29'hE808 >> 3), "line on its way");
    expect_answer(4'd3, 64'h7777_8888_9999_AAAA, "line on its way");
    if (model.reads_of(32'hE800) != 1) fail("line on its way: more than one read of the line");
  endtask

  // Commit races: sweep the gap between a store and a younger load
  task automatic order_races();
    $display("bench: ordering, commit races over gaps of 0 to 11 cycles");
    for (int gap = 0; gap < 12; gap++) begin
      bit [63:0] value = {$urandom, $urandom};
      model.clear_logs();
      send(store_at(32'hE900, 8, value));
      if (gap > 0) send(idle_for(gap));
      send(load_at(32'hE900, 8, 4'd1));
      send(store_at(32'hEA00, 8, value ^ 64'hFF));
      if (gap > 0) send(idle_for(gap));
      send(load_at(32'hEA08, 8, 4'd2));
      send(load_at(32'hEA00, 8, 4'd3));
      quiesce();
      expect_answer(4'd1, value, "S commits while L reads");
      expect_answer(4'd3, value ^ 64'hFF, "S commits while L takes a slot");
    end
  endtask

  task automatic order_write_then_read();
    int write, read;
    $display("bench: ordering, write then read of one line in the request FIFO");
    model.clear_logs();
    mreq_mode = HOLD;
    send(store_at(32'hEB00, 8, 64'hC0FF_EE00_C0FF_EE00));
    wait_accepted();
    core_wait(30);
    send(load_at(32'hEB00, 8, 4'd1));
    wait_accepted();
    core_wait(30);
    mreq_mode = FREE;
    quiesce();
    expect_answer(4'd1, 64'hC0FF_EE00_C0FF_EE00, "write then read");
    write = model.write_index(32'hEB00, 64'hC0FF_EE00_C0FF_EE00);
    read  = model.read_index(32'hEB00, -1);
    if (write < 0 || read < write) fail("write then read: the read did not follow the write");
  endtask

  // Run a sequence with mem_clk four times faster than core_clk
  real saved_mem_period;

  task automatic fast_memory(bit on);
    if (on) begin
      saved_mem_period = mem_period;
      mem_period = core_period / 4.0;
    end else mem_period = saved_mem_period;
    core_wait(4);
  endtask

  // Row LS1: a line at the edge of a core_rst_n window
  task automatic row_ls1_lines();
    for (int variant = 0; variant < 2; variant++) begin
      int unsigned reads_start, taken_before;
      real fall;
      $display("bench: row LS1, %s offered at the first mem_clk edge of a core_rst_n reset",
               pick(variant == 0, "0x8000's line", "0x8020's line"));
      model.clear_logs();
      line_hold   = 1'b1;
      reads_start = model.reads;
      send(load_at(32'h8000, 8, 4'd0));
      send(load_at(32'h8020, 8, 4'd1));
      wait_reads(reads_start + 2);
      core_wait(20);
      fall = clear_edge(1'b1, 0.25, 1.5 + variant);
      if (variant == 1) begin
        wait_until(fall - 1.5 * mem_period);
        mrsp_valid = 1'b1;
        mrsp_data  = model.owed[0].data;
        wait_until(fall - 0.9 * mem_period);
        if (model.lines_taken.size() != 1) fail("row LS1: 0x8000's line not taken before the reset");
      end
      wait_until(fall - 0.5 * mem_period);
      mrsp_valid   = 1'b1;
      mrsp_data    = model.owed[0].data;
      taken_before = model.lines_taken.size();
      window_lines = 0;
      wait_until(fall - 0.25 * mem_period);
      apply_reset(1'b1, 1'b0, 3, load_at(32'h8040, 8, 4'd2), 1'b0, 1'b1);
      line_hold = 1'b0;
      quiesce();
      if (window_lines != 1) fail("row LS1: the line offered at edge 1 was not taken there");
      if (model.lines_taken.size() != 3) fail("row LS1: the line still owed was not taken after the reset");
      if (model.answers.size() != 1) fail("row LS1: an old line gave an answer");
      expect_answer(4'd2, 64'hC7C6_C5C4_C3C2_C1C0, "row LS1");
    end
  endtask

  // Row LS1: a write taken at the edge of a core_rst_n window stands
  task automatic row_ls1_write();
    int w0, w1, w2;
    real fall;
    $display("bench: row LS1, W2 taken at the first mem_clk edge of a core_rst_n reset");
    restore(32'h7000);
    model.clear_logs();
    mreq_left = 2;
    mreq_mode = LIMIT;
    send(store_at(32'h7000, 8, 64'd1));
    send(store_at(32'h7000, 8, 64'd2));
    send(store_at(32'h7000, 8, 64'd3));
    wait_accepted();
    core_wait(40);
    if (model.writes_since() != 2) fail("row LS1: W0 and W1 not taken before the reset");
    fall = clear_edge(1'b1, 0.25, 1.0);
    wait_until(fall - 0.5 * mem_period);
    mreq_mode     = OPEN;
    mreq_ready    = 1'b1;
    window_writes = 0;
    wait_until(fall - 0.25 * mem_period);
    apply_reset(1'b1, 1'b0, 3, load_at(32'h7000, 8, 4'd5), 1'b0, 1'b1);
    quiesce();
    mreq_mode = FREE;
    w0 = model.write_index(32'h7000, 64'd1);
    w1 = model.write_index(32'h7000, 64'd2);
    w2 = model.write_index(32'h7000, 64'd3);
    if (window_writes != 1 || !(w0 >= 0 && w1 > w0 && w2 > w1) || model.writes_since() != 3)
      fail("row LS1: memory did not take W0, W1 and W2, W2 at edge 1, and nothing after");
    if (model.memory_word(29'h7000 >> 3) != 64'd3) fail("row LS1: word 0x7000 does not end at 3");
    expect_answer(4'd5, 64'd3, "row LS1");
  endtask

  // Row LS1: an answer and a request at the edge of a mem_rst_n window
  task automatic row_ls1_answers();
    real fall;
    $display("bench: row LS1, tag 3 answered and tag 9 accepted at the first core_clk edge of a mem_rst_n reset");
    model.clear_logs();
    ld_mode = HOLD;
    send(load_at(32'h6000, 8, 4'd7));
    send(load_at(32'h6020, 8, 4'd3));
    wait_accepted();
    wait_line(32'h6020);
    core_wait(40);
    fall = clear_edge(1'b0, 0.25, 2.0);
    wait_until(fall - 1.5 * core_period);
    ld_mode  = OPEN;
    ld_ready = 1'b1;
    send(load_at(32'h6060, 8, 4'd9));
    window_answers  = 0;
    window_requests = 0;
    wait_until(fall - 0.25 * core_period);
    apply_reset(1'b0, 1'b1, 3, load_at(32'h6040, 8, 4'd7), 1'b0, 1'b1, 1'b1);
    quiesce();
    ld_mode = FREE;
    if (window_answers != 1 || window_requests != 1) fail("row LS1: no answer and request at edge 1");
    if (model.answers.size() != 3 || model.answers[0].tag != 7 || model.answers[1].tag != 3 ||
        model.answers[1].data != 64'h4746_4544_4342_4140 || model.answers[2].tag != 7 ||
        model.answers[2].data != 64'h2726_2524_2322_2120)
      fail("row LS1: answers other than tag 7, tag 3 at edge 1, and the new load");
  endtask

  // Row LS2: eight lines back to back with mem_clk four times faster
  task automatic row_ls2();
    int unsigned reads_start;
    $display("bench: row LS2, eight lines back to back");
    fast_memory(1'b1);
    model.clear_logs();
    line_hold   = 1'b1;
    reads_start = model.reads;
    for (int k = 0; k < 8; k++) send(load_at(32'hA000 + 32'(32 * k), 8, 4'(k)));
    wait_reads(reads_start + 8);
    @(negedge mem_clk);
    line_hold = 1'b0;
    quiesce();
    fast_memory(1'b0);
    if (model.lines_taken.size() != 8) fail("row LS2: lines not taken once each");
    for (int k = 0; k < 8; k++) begin
      bit [63:0] value;
      for (int i = 0; i < 8; i++) value[8*i +: 8] = 8'((32 * k + i) ^ 8'hA0);
      expect_answer(4'(k), value, "row LS2");
    end
  endtask

  // Row LS6: every data-buffer slot in use, so that the next miss waits for one
  task automatic row_ls6();
    int unsigned reads_start, accepted_at;
    int last;
    $display("bench: row LS6, every data-buffer slot in use");
    fast_memory(1'b1);
    fill_answers(32'h3000, 4'd12);
    latency_min = 0;
    latency_max = 0;
    reads_start = model.reads;
    for (int k = 0; k <= LB_DEPTH; k++) send(load_at(32'hB000 + 32'(32 * k), 8, 4'(k)));
    send(store_at(32'hB000, 8, 64'h5A5A_5A5A_5A5A_5A5A));
    wait_accepted();
    core_wait(200);
    if (model.reads - reads_start != LB_DEPTH || model.reads_of(32'hB000 + 32 * LB_DEPTH) != 0)
      fail($sformatf("row LS6: %0d reads with every slot in use, expected %0d", model.reads - reads_start, LB_DEPTH));
    release_answers();
    send(load_at(32'hB000, 8, 4'd15));
    quiesce();
    latency_min = 1;
    latency_max = 6;
    ld_mode = FREE;
    fast_memory(1'b0);
    expect_answer(4'd0, 64'hB7B6_B5B4_B3B2_B1B0, "row LS6");
    expect_answer(4'd15, 64'h5A5A_5A5A_5A5A_5A5A, "row LS6");
    last = -1;
    for (int k = 0; k <= LB_DEPTH; k++) begin
      int read = model.read_index(32'hB000 + 32'(32 * k), -1);
      if (read > last) last = read;
    end
    if (model.write_index(32'hB000, 64'h5A5A_5A5A_5A5A_5A5A) < last) fail("row LS6: the store's write before a read");
    restore(32'hB000);
  endtask

  // Row LS7: both stores merge into a slot that a younger load holds
  task automatic row_ls7();
    for (int round = 0; round < 2; round++) begin
      bit with_l2 = round == 0;
      int first, second, read;
      $display("bench: row LS7 %s L2", pick(with_l2, "with", "without"));
      fill_answers(32'h3000, 4'd12);
      send(load_at(32'h3020, 8, 4'd4));
      send(store_at(32'hC000, 2, 64'h1111));
      send(store_at(32'hC002, 2, 64'h2222));
      if (with_l2) send(load_at(32'hC008, 8, 4'd2));
      send(load_at(32'hC000, 8, 4'd1));
      wait_accepted();
      // Without L2 no read of 0xC000 can come before the stores commit, so wait a fixed time instead
      if (with_l2) while (model.reads_of(32'hC000) == 0) @(negedge core_clk);
      else core_wait(60);
      core_wait(2);
      ld_pulse = 1;
      core_wait(52);
      release_answers();
      quiesce();
      ld_mode = FREE;
      expect_answer(4'd4, 64'h1716_1514_1312_1110, "row LS7");
      if (with_l2) expect_answer(4'd2, 64'hCFCE_CDCC_CBCA_C9C8, "row LS7");
      expect_answer(4'd1, 64'hC7C6_C5C4_2222_1111, "row LS7");
      first  = model.write_index(32'hC000, 64'h1111);
      second = model.write_index(32'hC000, 64'h2222_0000);
      read   = model.read_index(32'hC000, -1);
      if (first < 0 || second < first) fail("row LS7: writes out of order");
      if (model.reads_of(32'hC000) != 1) fail("row LS7: L1 did not use the slot of 0xC000");
      if (!with_l2 && read < second) fail("row LS7: without L2, L1 read memory before both writes");
      restore(32'hC000);
    end
  endtask

  // Row LS8: both inputs low, released together and one after the other
  task automatic row_ls8();
    fast_memory(1'b1);
    for (int order = 0; order < 3; order++) begin
      $display("bench: row LS8, %s released %s", pick(order == 0, "both inputs", pick(order == 1, "core_rst_n", "mem_rst_n")),
               pick(order == 0, "together", "20 core cycles after the other"));
      clear_of_edges();
      assert_reset(1'b1, 1'b1);
      queue.delete();
      offering = 1'b0;
      send(load_at(32'h6080, 8, 4'd0));
      core_wait(3);
      clear_of_edges();
      if (order == 1) mem_rst_n = 1'b1;
      if (order == 2) core_rst_n = 1'b1;
      if (order != 0) begin
        core_wait(20);
        clear_of_edges();
      end
      set_bounds();
      core_rst_n  = 1'b1;
      mem_rst_n   = 1'b1;
      first_issue = 1'b1;
      if (issue_bound != 6) fail("row LS8: mem_clk not four times faster");
      quiesce();
      expect_answer(4'd0, 64'hE7E6_E5E4_E3E2_E1E0, "row LS8");
    end
    fast_memory(1'b0);
  endtask

  // Row LS11: a store behind forwarding loads leaves the issue register within the bound
  task automatic row_ls11();
    $display("bench: row LS11, a store waiting for the store-data SRAM");
    fill_answers(32'h3000, 4'd12);
    send(load_at(32'h3020, 8, 4'd11));
    for (int k = 0; k < SQ_DEPTH - 1; k++) send(store_at(32'hD000 + 32'(8 * k), 8, 64'h0101_0101_0101_0101 * (k + 1)));
    for (int k = 0; k <= 10; k++) send(load_at(32'hD000 + 32'(8 * k), 8, 4'(k)));
    wait_accepted();
    core_wait(40);
    @(posedge core_clk);
    release_answers();
    send(store_at(32'hDF00, 8, 64'h7777_7777_7777_7777));
    send(load_at(32'hDF00, 8, 4'd15));
    watch_ready  = 1'b1;
    longest_low  = 0;
    quiesce();
    watch_ready = 1'b0;
    ld_mode = FREE;
    if (longest_low > LQ_DEPTH + SQ_DEPTH - 1)
      fail($sformatf("row LS11: iss_ready low on %0d consecutive edges, bound %0d", longest_low,
                     LQ_DEPTH + SQ_DEPTH - 1));
    $display("bench: row LS11, iss_ready low on at most %0d consecutive edges", longest_low);
    for (int k = 0; k <= 10; k++) expect_answer(4'(k), 64'h0101_0101_0101_0101 * (k + 1), "row LS11");
    expect_answer(4'd15, 64'h7777_7777_7777_7777, "row LS11");
  endtask

  // A deep load queue: loads that wait on a store ahead of loads that can read or look up
  task automatic deep_load_queue();
    $display("bench: load queue filled deep behind waiting loads");
    fill_answers(32'h3000, 4'd13);
    send(load_at(32'h9800, 8, 4'd0));
    send(store_at(32'h9900, 2, 64'h9999));
    for (int k = 1; k <= 10; k++) send(load_at(32'h9900, 8, 4'(k)));
    for (int k = 0; k < 4; k++) send(load_at(32'h9808 + 32'(8 * (k % 3)), 8, 4'(k < 2 ? 11 + k : k - 1)));
    wait_accepted();
    core_wait(100);
    release_answers();
    quiesce();
    ld_mode = FREE;
    expect_answer(4'd10, model.initial_word(29'h9900 >> 3) & ~64'hFFFF | 64'h9999, "deep load queue");
    expect_answer(4'd12, model.initial_word(29'h9810 >> 3), "deep load queue");
  endtask

  // The store queue and then the load queue fill up
  task automatic queues_full();
    int unsigned start_count;
    $display("bench: store queue full");
    model.clear_logs();
    mreq_mode = HOLD;
    start_count = model.stores_accepted;
    // Four request FIFO entries, the head request register, the store queue, the issue and skid registers
    for (int i = 0; i < 24; i++) send(store_at(32'hF000 + 32'(8 * (i % 12)), 8, {$urandom, $urandom}));
    core_wait(200);
    if (model.stores_accepted - start_count != 23)
      fail($sformatf("%0d stores accepted with the request FIFO stalled, expected 23",
                     model.stores_accepted - start_count));
    mreq_mode = FREE;
    quiesce();

    $display("bench: load queue full");
    ld_mode        = HOLD;
    duplicate_tags = 1'b1;
    start_count = model.loads_accepted;
    // Three answers, the load queue, the issue and skid registers
    for (int i = 0; i < 24; i++) send(load_at(32'hF800, 8, 4'(i)));
    core_wait(200);
    if (model.loads_accepted - start_count != 21)
      fail($sformatf("%0d loads accepted with ld_ready low, expected 21", model.loads_accepted - start_count));
    release_answers();
    quiesce();
    ld_mode        = FREE;
    duplicate_tags = 1'b0;
  endtask

  // Address generation: offsets, wrap and ignored low bits
  task automatic addresses();
    request_t request;
    $display("bench: address generation");
    model.clear_logs();
    request = store_at(32'hFFFF_FFF8, 8, 64'h0123_4567_89AB_CDEF);
    request.offset = 12'h010;
    send(request);
    request = load_at(32'h0000_0800, 4, 4'd1);
    request.offset = 12'h80C;
    send(request);
    request = load_at(32'h0000_0009, 2, 4'd2);
    send(request);
    request = load_at(32'h8000_0008, 8, 4'd3);
    send(request);
    quiesce();
    expect_answer(4'd1, 64'h0123_4567, "address wrap");
    expect_answer(4'd2, 64'hCDEF, "address low bits");
    expect_answer(4'd3, model.initial_word(29'h1000_0001), "address bit 31");
  endtask

  task automatic directed();
    mreq_mode = FREE;
    ld_mode   = FREE;
    row_l1();
    row_l2();
    row_l3_ports();
    row_l3_drain();
    row_l3_full();
    row_l4_pointers();
    row_l4_writes();
    row_l4_lines();
    model_commit_edge();
    model_waiting_loads();
    buffer_merge_pending();
    row_ls1_lines();
    row_ls1_write();
    row_ls1_answers();
    row_ls2();
    row_ls6();
    row_ls7();
    row_ls8();
    row_ls11();
    order_covers();
    order_partial();
    order_younger_covers();
    order_load_then_store();
    order_store_load_store();
    order_two_stores();
    order_same_line();
    order_line_on_way();
    order_races();
    order_write_then_read();
    deep_load_queue();
    queues_full();
    addresses();
  endtask

  // Random traffic in phases of changing stalls
  task automatic random_phases(int unsigned phases, int unsigned level, int unsigned reset_percent);
    choose_lines();
    for (int phase = 0; phase < phases; phase++) begin
      random_stalls(level);
      random_traffic($urandom_range(150, 40));

      // Hold one port for a while now and then, so that the queues fill deep
      if ($urandom_range(3) == 0) begin
        bit on_memory = $urandom_range(1);
        core_wait($urandom_range(40));
        if (on_memory) mreq_mode = HOLD; else ld_mode = HOLD;
        core_wait($urandom_range(300, 40));
        mreq_mode = FREE;
        ld_mode   = FREE;
      end
      if ($urandom_range(99) < reset_percent) begin
        bit core;
        core_wait($urandom_range(300, 10));
        core = $urandom_range(1);
        apply_reset(core, !core, $urandom_range(8, 1), random_first());
        random_traffic($urandom_range(40, 5));
      end
      if ($urandom_range(3) == 0) quiesce();
      else wait_accepted();
      model.clear_logs();
    end
    mreq_busy    = 0;
    ld_busy      = 0;
    response_gap = 0;
    quiesce();
  endtask

  // Resets with no traffic, each domain alone and both
  task automatic quiet_resets();
    int unsigned kinds[6] = '{0, 1, 0, 1, 2, 3};
    choose_lines();
    foreach (kinds[i]) begin
      random_traffic(60);
      quiesce();
      case (kinds[i])
        0: apply_reset(1'b1, 1'b0, $urandom_range(6, 1), random_first());
        1: apply_reset(1'b0, 1'b1, $urandom_range(6, 1), random_first());
        2: apply_reset(1'b1, 1'b1, $urandom_range(6, 1), random_first());
        default: begin
          // Overlap the two inputs, so that release counts from the later one
          clear_of_edges();
          assert_reset(1'b1, 1'b0);
          core_wait(2);
          apply_reset(1'b0, 1'b1, 4, random_first());
        end
      endcase
      random_traffic(30);
      quiesce();
    end
  endtask

  // Workload for power: steady mixed traffic with light stalls
  task automatic workload();
    longint unsigned start_cycles;
    choose_lines();
    gap_percent = 10;
    ld_busy     = 10;
    mreq_busy   = 10;
    latency_max = 8;
    start_cycles = core_cycles;
    random_traffic(1500);
    quiesce();
    $display("FIGURE cycles %0d", core_cycles - start_cycles);
  endtask

  // Clocks, drift, plusargs and the sequence of the run
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("mem_period_ns=%f", mem_period));
    void'($value$plusargs("limit_us=%f", limit_us));
    verbose = $test$plusargs("verbose");
    drift   = test == "drift";
    void'($urandom(seed));
    model = new();
    if (test == "resets") core_rst_n = 1'b1;
    $display("bench: test %s seed %0d core_clk %.3f ns mem_clk %.3f ns", test, seed, core_period, mem_period);
    started = 1'b1;
    run();
  end

  initial begin
    wait (started);
    forever #(core_period / 2) core_clk = !core_clk;
  end

  initial begin
    wait (started);
    #(mem_period * 0.37);
    forever #(mem_period / 2) mem_clk = !mem_clk;
  end

  // Sweep mem_clk between four times faster than core_clk and twice as slow
  initial begin
    real factor;
    factor = 1.004;
    wait (started);
    if (drift)
      forever begin
        #(core_period * 7);
        if (core_rst_n && mem_rst_n && !first_issue && !first_line && core_since > 20 && mem_since > 20) begin
          mem_period = mem_period * factor;
          if (mem_period > 2.0 * core_period) factor = 1.0 / 1.004;
          if (mem_period < core_period / 4.0) factor = 1.004;
        end
      end
  end

  initial begin
    wait (started);
    #(limit_us * 1000.0);
    fail("watchdog expired");
  end

  // Power-up reset with both inputs, or with mem_rst_n alone (row LS3), and a load from the first cycle after it
  task automatic power_up(bit core);
    request_t first;
    real longer;
    $display("bench: power-up with %s low", pick(core, "both inputs", "mem_rst_n alone"));
    first     = load_at(32'h6080, 8, 4'd0);
    offered   = first;
    offering  = 1'b1;
    iss_valid = 1'b1;
    iss_store = first.store;
    iss_base  = first.base;
    iss_size  = first.size;
    iss_tag   = first.tag;
    longer = core_period > mem_period ? core_period : mem_period;
    #(3.5 * longer);
    clear_of_edges();
    set_bounds();
    core_rst_n  = 1'b1;
    mem_rst_n   = 1'b1;
    first_issue = 1'b1;
    quiesce();
    expect_answer(4'd0, 64'hE7E6_E5E4_E3E2_E1E0, "power-up");
  endtask

  task automatic run();
    power_up(test != "resets");
    case (test)
      "directed":
        directed();
      "random":
        random_phases(16, 1, 0);
      "stalls":
        begin
          withdraw_percent = 15;
          duplicate_tags   = 1'b1;
          random_phases(20, 3, 0);
        end
      "resets":
        quiet_resets();
      "reset_traffic":
        random_phases(20, 2, 80);
      "drift":
        random_phases(30, 2, 25);
      "workload":
        workload();
      default:
        fail("unknown test");
    endcase
    quiesce();
    core_wait(20);
    if (ld_valid !== 1'b0) fail("answer left over");
    if (mreq_valid !== 1'b0) fail("memory request left over");
    $display("bench: %0d requests, %0d answers, %0d writes, %0d reads, %0d resets", model.issued, model.answered,
             model.writes, model.reads, resets);
    $display("bench: first request after reset taken by core_clk edge %0d at worst, first line by mem_clk edge %0d",
             worst_issue_edge, worst_line_edge);
    $display("bench: %0d transfers completed at the first edge after the other reset input fell", edge_transfers);
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
