// Vector unit testbench

`timescale 1ns/1ps

module vecunit_tb;
  import vecunit_model_pkg::*;

`ifdef VECUNIT_REDUCED
  localparam int LANES  = 1;
  localparam int ELEM_W = 16;
`elsif VECUNIT_NINE
  localparam int LANES  = 9;
  localparam int ELEM_W = 32;
`else
  localparam int LANES  = 8;
  localparam int ELEM_W = 32;
`endif

  localparam int REGION_RF = 64;
  localparam int REGION_OB = 32;

  logic        core_clk   = 1'b0;
  logic        io_clk     = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        io_rst_n   = 1'b0;
  logic        half_mode  = 1'b0;
  logic        cmd_valid  = 1'b0;
  logic        cmd_ready;
  logic [63:0] cmd_data   = '0;
  logic        rsp_valid;
  logic        rsp_ready  = 1'b0;
  logic [31:0] rsp_data;

`ifdef VECUNIT_REDUCED
  vecunit_reduced dut (.*);
`elsif VECUNIT_NINE
  vecunit9 dut (.*);
`else
  vecunit dut (.*);
`endif

  // Settings
  string       test        = "basic";
  int unsigned seed        = 1;
  int unsigned half        = 0;
  real         core_period = 0.6;
  real         io_period   = 0.8;
  real         limit_us    = 200.0;

  vecunit_model model;

  // Traffic state
  bit [63:0]   queue[$];
  int unsigned gap_percent      = 0;
  int unsigned busy_percent     = 0;
  int unsigned accepted         = 0;
  int unsigned received         = 0;
  int unsigned tag              = 0;
  bit          held_valid       = 1'b0;
  bit [31:0]   held_data        = '0;
  bit          reset_seen       = 1'b0;
  bit          io_window        = 1'b0;
  bit [33:0]   io_snapshot      = '0;
  bit          window_quiescent = 1'b0;
  bit [63:0]   window_first     = '0;
  int unsigned released_edges   = 1000;
  bit          ready_since      = 1'b1;
  int unsigned ready_bound      = 0;
  longint unsigned core_cycles  = 0;
  bit          started          = 1'b0;
  bit          verbose          = 1'b0;
  int unsigned io_edges         = 0;

  task automatic fail(string message);
    $display("BENCH FAIL %s: %s at %0t ps (accepted %0d, received %0d)", test, message, $time, accepted, received);
    $finish;
  endtask

  // Command words
  function automatic bit [63:0] write_rf(int unsigned lane, int unsigned address, bit [31:0] data);
    return {4'h1, 4'(lane), 8'(address), 16'h0, data};
  endfunction

  function automatic bit [63:0] write_ob(int unsigned lane, int unsigned address, bit [31:0] data);
    return {4'h2, 4'(lane), 1'b0, 7'(address), 16'h0, data};
  endfunction

  function automatic bit [63:0] read_rf(int unsigned lane, int unsigned address, int unsigned count);
    return {4'h3, 4'(lane), 8'(address), 16'h0, 8'(count - 1), 24'h0};
  endfunction

  function automatic bit [63:0] vector(int unsigned funct, int unsigned vd, int unsigned vs1, int unsigned base,
                                      bit use_scalar, int unsigned count, bit clear);
    return {4'h4, 4'h0, 8'(vd), 8'(vs1), 7'(base), use_scalar, 8'(count - 1), 3'h0, 5'(funct), 7'h0, clear, 8'h0};
  endfunction

  function automatic bit [63:0] set_scalar(bit [31:0] data);
    return {4'h5, 28'h0, data};
  endfunction

  function automatic bit [63:0] sync(bit [31:0] data);
    return {4'h6, 28'h0, data};
  endfunction

  // Fill the reserved fields, which the unit must ignore
  function automatic bit [63:0] scramble(bit [63:0] command);
    bit [63:0] reserved;
    case (command[63:60])
      4'h1:    reserved = 64'h0000_ffff_0000_0000;
      4'h2:    reserved = 64'h0080_ffff_0000_0000;
      4'h3:    reserved = 64'h0000_ffff_00ff_ffff;
      4'h4:    reserved = 64'h0f00_0000_00e0_feff;
      4'h5:    reserved = 64'h0fff_ffff_0000_0000;
      4'h6:    reserved = 64'h0fff_ffff_0000_0000;
      default: reserved = 64'h0fff_ffff_ffff_ffff;
    endcase
    return command | ({$urandom, $urandom} & reserved);
  endfunction

  function automatic bit [31:0] random_value();
    case ($urandom_range(7))
      0: return '0;
      1: return '1;
      2: return 32'(1) << (ELEM_W - 1);
      3: return (32'(1) << (ELEM_W - 1)) - 1;
      4: return $urandom_range(40);
      default: return $urandom;
    endcase
  endfunction

  function automatic int unsigned random_lane();
    case ($urandom_range(9))
      0: return 15;
      1: return $urandom_range(14, LANES);
      default: return $urandom_range(LANES - 1);
    endcase
  endfunction

  // Random command within the initialized region
  function automatic bit [63:0] random_command();
    int unsigned kind, count, vd, vs1, base;
    kind = $urandom_range(99);
    if (kind < 15)
      return scramble(write_rf(random_lane(), $urandom_range(REGION_RF - 1), random_value()));
    if (kind < 25)
      return scramble(write_ob(random_lane(), $urandom_range(REGION_OB - 1), random_value()));
    if (kind < 40) begin
      count = $urandom_range(3) == 0 ? $urandom_range(REGION_RF) : $urandom_range(6);
      if (count == 0) count = 1;
      return scramble(read_rf(random_lane(), $urandom_range(REGION_RF - count), count));
    end
    if (kind < 85) begin
      count = $urandom_range(4) == 0 ? $urandom_range(REGION_OB, 1) : $urandom_range(8, 1);
      vs1   = $urandom_range(REGION_RF - count);
      vd    = $urandom_range(3) == 0 ? vs1 + $urandom_range(2) : $urandom_range(REGION_RF - count);
      if (vd + count > REGION_RF) vd = REGION_RF - count;
      base  = $urandom_range(REGION_OB - count);
      return scramble(vector($urandom_range(31), vd, vs1, base, $urandom_range(2) == 0, count, $urandom_range(1)));
    end
    if (kind < 90)
      return scramble(set_scalar(random_value()));
    if (kind < 95)
      return scramble(sync($urandom));
    return scramble({4'($urandom_range(1) ? 0 : $urandom_range(15, 7)), 60'h0});
  endfunction

  // Check and drive the io side
  always @(posedge io_clk) begin
    bit [31:0] wanted;
    bit        window;

    // The first edge after core_rst_n falls alone may still complete a transfer from before the reset
    window    = io_window;
    io_window = 1'b0;
    if (window && {cmd_ready, rsp_valid, rsp_data} !== io_snapshot)
      fail("cmd_ready, rsp_valid or rsp_data changed between io_clk edges when core_rst_n fell");

    // Judge the reset rules from the second edge on, once the asynchronous reset has acted
    if (io_edges < 2) io_edges++;
    if (!core_rst_n || !io_rst_n) begin
      if (cmd_ready && io_edges > 1 && !window) fail("cmd_ready high during reset");
      if (rsp_valid && io_edges > 1 && !window) fail("rsp_valid high during reset");
      released_edges = 0;
      ready_since    = 1'b0;
    end else if (window) begin
      released_edges = 1;
      ready_since    = 1'b0;
    end else begin
      if (released_edges < 1000) released_edges++;
      if (released_edges <= 5 && cmd_ready) fail($sformatf("cmd_ready high %0d io_clk edges after reset", released_edges));
      if (cmd_ready) ready_since = 1'b1;
      if (!ready_since && released_edges >= ready_bound) fail($sformatf("cmd_ready still low %0d io_clk edges after reset", released_edges));
    end

    if (held_valid && !reset_seen) begin
      if (!rsp_valid) fail("rsp_valid dropped before its transfer");
      if (rsp_data !== held_data) fail("rsp_data changed before its transfer");
    end
    held_valid = rsp_valid && !rsp_ready && core_rst_n && io_rst_n;
    held_data  = rsp_data;
    reset_seen = 1'b0;

    if (rsp_valid && io_edges > 1 && model.expected.size() == 0) fail($sformatf("response %h with none expected", rsp_data));
    if (rsp_valid && rsp_ready) begin
      wanted = model.expected.pop_front();
      if (verbose) $display("bench: %0t response %h, expected %h", $realtime, rsp_data, wanted);
      if (rsp_data !== wanted) fail($sformatf("response %0d is %h, expected %h", received, rsp_data, wanted));
      received++;
    end

    // Drop a command taken at the window's edge with the others in flight
    if (cmd_valid && cmd_ready && window) begin
      if (verbose) $display("bench: %0t command %h taken at the reset and dropped", $time, cmd_data);
      void'(queue.pop_front());
    end else if (cmd_valid && cmd_ready) begin
      if (verbose) $display("bench: %0t command %h, %0d responses expected before it", $time, cmd_data, model.expected.size());
      model.execute(cmd_data);
      if (model.complaint != "") fail(model.complaint);
      void'(queue.pop_front());
      accepted++;
    end

    // Reset the model once the window's transfers are judged, and offer the first command after the reset
    if (window) begin
      model.reset(window_quiescent);
      queue.delete();
      queue.push_back(window_first);
      reset_seen = 1'b1;
      cmd_valid <= 1'b1;
      cmd_data  <= window_first;
    end else if (!cmd_valid || cmd_ready) begin
      if (queue.size() > 0 && $urandom_range(99) >= gap_percent) begin
        cmd_valid <= 1'b1;
        cmd_data  <= queue[0];
      end else begin
        cmd_valid <= 1'b0;
        cmd_data  <= {$urandom, $urandom};
      end
    end
    rsp_ready <= $urandom_range(99) >= busy_percent;
  end

  always @(posedge core_clk) core_cycles++;

  // Wait until every command has run and every response has arrived
  task automatic quiesce();
    int unsigned waited;
    tag++;
    queue.push_back(sync(32'hc0de_0000 | tag));
    waited = 0;
    while (queue.size() > 0 || model.expected.size() > 0) begin
      @(negedge io_clk);
      if (++waited > 200000) fail("traffic did not drain");
    end
  endtask

  task automatic send(bit [63:0] command);
    queue.push_back(command);
  endtask

  task automatic idle_cycles(int unsigned count);
    repeat (count) @(negedge io_clk);
  endtask

  // Write every lane of the working region
  task automatic initialize_region();
    $display("bench: initializing the working region");
    for (int a = 0; a < REGION_RF; a++)
      for (int i = 0; i < LANES; i++)
        send(write_rf(i, a, random_value()));
    for (int a = 0; a < REGION_OB; a++)
      for (int i = 0; i < LANES; i++)
        send(write_ob(i, a, random_value()));
    send(set_scalar(random_value()));
  endtask

  task automatic read_region();
    for (int i = 0; i < LANES; i++)
      send(read_rf(i, 0, REGION_RF));
  endtask

  task automatic random_traffic(int unsigned count);
    $display("bench: %0d random commands", count);
    repeat (count) send(random_command());
  endtask

  // Apply a reset and release it at an offset from the io_clk edges
  task automatic apply_reset(bit core, bit io, int unsigned hold_cycles, bit quiescent, bit [63:0] first);
    real core_effective;
    #(io_period * ($urandom_range(80, 10) / 100.0));
    if (core) core_rst_n = 1'b0;
    if (io) io_rst_n = 1'b0;
    if (verbose) $display("bench: %0t reset asserted (core %0d io %0d) for %0d cycles", $realtime, core, io, hold_cycles);
    if (core && !io) begin
      io_window        = 1'b1;
      io_snapshot      = {cmd_ready, rsp_valid, rsp_data};
      window_quiescent = quiescent;
      window_first     = first;
    end else begin
      model.reset(quiescent);
      queue.delete();
      queue.push_back(first);
      reset_seen = 1'b1;
      cmd_valid  = 1'b1;
      cmd_data   = first;
    end
    idle_cycles(hold_cycles);
    #(io_period * ($urandom_range(40, 5) / 100.0));
    core_effective = half ? 2 * core_period : core_period;
    ready_bound    = $rtoi(2.0 * core_effective / io_period) + 7;
    core_rst_n = 1'b1;
    io_rst_n   = 1'b1;
    if (verbose) $display("bench: %0t reset released", $realtime);
  endtask

  // Directed cases
  task automatic directed();
    $display("bench: directed cases");
    initialize_region();
    read_region();
    send(read_rf(15, 0, 3));
    if (LANES < 15) send(read_rf(LANES, 5, 2));
    send(write_rf(LANES < 15 ? LANES : 14, 3, 32'hdead_beef));
    send(write_ob(LANES < 15 ? LANES : 14, 3, 32'hdead_beef));
    quiesce();

    // Every function, from the operand buffer and from the scalar
    for (int funct = 0; funct < 32; funct++) begin
      send(set_scalar(random_value()));
      send(vector(funct, 100, funct % 8, funct % 16, funct[0], 8, 1'b1));
      for (int i = 0; i < LANES; i++)
        send(read_rf(i, 100, 8));
      send(vector(funct, 120, 8, 4, !funct[0], 3, 1'b0));
      send(read_rf(funct % LANES, 120, 3));
    end

    // Accumulate without a clear, then overlapping source and destination
    send(vector(3, 140, 0, 0, 1'b0, 4, 1'b1));
    send(vector(3, 144, 4, 0, 1'b0, 4, 1'b0));
    send(vector(0, 11, 10, 2, 1'b0, 9, 1'b0));
    send(vector(0, 20, 20, 2, 1'b1, 9, 1'b0));
    send(vector(1, 32, 30, 1, 1'b0, 9, 1'b0));
    send(vector(0, 41, 40, 3, 1'b0, 1, 1'b0));
    for (int i = 0; i < LANES; i++) begin
      send(read_rf(i, 140, 8));
      send(read_rf(i, 10, 40));
    end
    quiesce();

    // Wrap the addresses
    for (int a = 250; a < 256; a++) send(write_rf(15, a, random_value()));
    for (int a = 124; a < 128; a++) send(write_ob(15, a, random_value()));
    send(vector(2, 252, 250, 124, 1'b0, 10, 1'b0));
    send(read_rf(0, 250, 14));
    send(read_rf(LANES - 1, 250, 10));

    // Whole register file, longest read and longest vector
    for (int a = 0; a < 256; a++) send(write_rf(15, a, random_value()));
    for (int i = 0; i < LANES; i++) send(write_rf(i, 77, random_value()));
    send(read_rf(LANES - 1, 0, 256));
    send(set_scalar(random_value()));
    send(vector(13, 0, 0, 0, 1'b1, 256, 1'b0));
    send(read_rf(0, 0, 256));
    for (int a = 0; a < 128; a++) send(write_ob(15, a, random_value()));
    send(vector(3, 0, 0, 0, 1'b0, 256, 1'b1));
    send(read_rf(LANES - 1, 0, 256));

    // Commands the unit ignores, and echoes
    send({4'h0, 60'h123});
    send({4'h7, 60'h456});
    send({4'hf, 60'hfff_ffff_ffff_ffff});
    send(sync(32'h5a5a_a5a5));
    quiesce();
    initialize_region();
  endtask

  // Reset one domain with no traffic, and use the unit in the first cycle after
  task automatic quiet_reset(bit core, bit io);
    bit [31:0] value;
    $display("bench: reset with %s held, no traffic", core && io ? "both" : core ? "core_rst_n" : "io_rst_n");
    send(set_scalar(32'h0000_0007));
    send(vector(3, 200, 0, 0, 1'b1, 2, 1'b1));
    quiesce();
    apply_reset(core, io, $urandom_range(12, 2), 1'b1, read_rf(0, 5, 4));
    send(vector(3, 200, 0, 0, 1'b1, 4, 1'b0));
    send(vector(3, 204, 1, 0, 1'b0, 4, 1'b0));
    for (int i = 0; i < LANES; i++) send(read_rf(i, 200, 8));
    quiesce();
  endtask

  // Reset in the middle of traffic
  task automatic traffic_reset(int unsigned rounds);
    bit reset_core, reset_io;
    int unsigned choice;
    for (int round = 0; round < rounds; round++) begin
      random_traffic(80);
      idle_cycles($urandom_range(400, 20));
      choice     = $urandom_range(2);
      reset_core = choice != 1;
      reset_io   = choice != 0;
      $display("bench: reset in traffic with %s", reset_core && reset_io ? "both" : reset_core ? "core_rst_n" : "io_rst_n");
      apply_reset(reset_core, reset_io, $urandom_range(20, 1), 1'b0, sync(32'hf1f1_0000 | round));
      quiesce();
      initialize_region();
      random_traffic(20);
      quiesce();
    end
  endtask

  // Workload for power: scaled dot products and a clean-up pass
  task automatic workload();
    longint unsigned start_cycles;
    $display("bench: workload");
    initialize_region();
    quiesce();
    start_cycles = core_cycles;
    for (int pass = 0; pass < 6; pass++) begin
      send(set_scalar($urandom_range(255)));
      send(vector(3, 64, 0, 0, 1'b0, 32, 1'b1));
      send(vector(3, 96, 32, 0, 1'b0, 32, 1'b0));
      send(vector(2, 0, 64, 0, 1'b1, 32, 1'b0));
      send(vector(10, 32, 96, 0, 1'b1, 32, 1'b0));
      send(vector(16, 128, 0, 0, 1'b0, 32, 1'b0));
      send(vector(5, 160, 128, 16, 1'b0, 16, 1'b0));
      for (int i = 0; i < LANES; i++) send(read_rf(i, 160, 16));
      for (int a = 0; a < REGION_OB; a++) send(write_ob(pass % LANES, a, $urandom));
    end
    quiesce();
    $display("FIGURE cycles %0d", core_cycles - start_cycles);
  endtask

  // Clocks, plusargs and the sequence of the run
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("half=%d", half));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("io_period_ns=%f", io_period));
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    model     = new(LANES, ELEM_W);
    half_mode = half[0];
    $display("bench: test %s seed %0d half_mode %0d core_clk %.3f ns io_clk %.3f ns", test, seed, half, core_period, io_period);
    started = 1'b1;
    run();
  end

  initial begin
    wait (started);
    forever #(core_period / 2) core_clk = !core_clk;
  end

  initial begin
    wait (started);
    #(io_period * 0.37);
    forever #(io_period / 2) io_clk = !io_clk;
  end

  initial begin
    wait (started);
    #(limit_us * 1000.0);
    fail("watchdog expired");
  end

  task automatic run();
    idle_cycles(6);
    core_rst_n = 1'b1;
    io_rst_n   = 1'b1;
    ready_bound = $rtoi(2.0 * (half ? 2 : 1) * core_period / io_period) + 7;
    case (test)
      "basic":
        directed();
      "random":
        begin
          initialize_region();
          random_traffic(400);
        end
      "stalls":
        begin
          gap_percent  = 40;
          busy_percent = 60;
          initialize_region();
          random_traffic(300);
        end
      "core_reset":
        begin
          initialize_region();
          quiet_reset(1'b1, 1'b0);
          quiet_reset(1'b1, 1'b0);
          quiet_reset(1'b1, 1'b1);
        end
      "io_reset":
        begin
          initialize_region();
          quiet_reset(1'b0, 1'b1);
          quiet_reset(1'b0, 1'b1);
        end
      "reset_traffic":
        begin
          gap_percent  = 20;
          busy_percent = 30;
          initialize_region();
          traffic_reset(6);
        end
      "drift":
        begin
          gap_percent  = 10;
          busy_percent = 20;
          initialize_region();
          random_traffic(250);
        end
      "workload":
        workload();
      default:
        fail("unknown test");
    endcase
    read_region();
    quiesce();
    idle_cycles(20);
    if (rsp_valid) fail("response left over");
    $display("bench: %0d commands, %0d responses, %0d elements", accepted, received, model.elements);
    $display("BENCH PASS");
    $finish;
  endtask

endmodule
