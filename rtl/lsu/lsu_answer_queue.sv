// Read stage and answer queue

module lsu_answer_queue #(
  parameter int DATA_W = 64,
  localparam int BYTES = DATA_W / 8
) (
  input  logic                clk,
  input  logic                reset_n,
  input  logic                port_reset_n,

  // Load read started this cycle
  input  logic                read_start,
  input  logic                read_from_store,
  input  logic [1:0]          read_word,
  input  logic [2:0]          read_offset,
  input  logic [1:0]          read_size,
  input  logic [3:0]          read_tag,
  output logic                answer_room,

  // SRAM read data
  input  logic [DATA_W-1:0]   store_data_out,
  input  logic [4*DATA_W-1:0] buffer_data_out,

  // Load port
  output logic                ld_valid,
  input  logic                ld_ready,
  output logic [3:0]          ld_tag,
  output logic [DATA_W-1:0]   ld_data
);

  // Read in flight
  logic       flight_valid, flight_from_store;
  logic [1:0] flight_word, flight_size;
  logic [2:0] flight_offset;
  logic [3:0] flight_tag;

  always_ff @(posedge clk) begin
    flight_valid <= reset_n && read_start;
    if (read_start) begin
      flight_from_store <= read_from_store;
      flight_word       <= read_word;
      flight_offset     <= read_offset;
      flight_size       <= read_size;
      flight_tag        <= read_tag;
    end
  end

  // Shift the load's bytes down and zero-extend them
  logic [DATA_W-1:0] read_data, shifted, answer;
  logic [BYTES-1:0]  size_mask;

  assign read_data = flight_from_store ? store_data_out : buffer_data_out[DATA_W * flight_word +: DATA_W];
  assign shifted   = read_data >> {flight_offset, 3'b000};

  always_comb begin
    case (flight_size)
      2'd0:    size_mask = BYTES'(8'h01);
      2'd1:    size_mask = BYTES'(8'h03);
      2'd2:    size_mask = BYTES'(8'h0f);
      default: size_mask = BYTES'(8'hff);
    endcase
    for (int k = 0; k < BYTES; k++)
      answer[8 * k +: 8] = size_mask[k] ? shifted[8 * k +: 8] : 8'h00;
  end

  // Shift queue of three, whose head is the load port
  logic              pop, second_valid, third_valid;
  logic [DATA_W+3:0] second, third, arriving;
  logic [1:0]        held_after_pop;

  assign pop            = ld_valid && ld_ready;
  assign arriving       = {flight_tag, answer};
  assign held_after_pop = 2'(ld_valid) + 2'(second_valid) + 2'(third_valid) - 2'(pop);

  // Count the read in flight but not an answer taken this cycle, so ld_ready reaches no SRAM pin
  assign answer_room = 3'(ld_valid) + 3'(second_valid) + 3'(third_valid) + 3'(flight_valid) < 3'd3;

  always_ff @(posedge clk or negedge port_reset_n) begin
    if (!port_reset_n)
      ld_valid <= 1'b0;
    else
      ld_valid <= reset_n && (held_after_pop != 2'd0 || flight_valid);
  end

  always_ff @(posedge clk) begin
    second_valid <= reset_n && (held_after_pop > 2'd1 || (held_after_pop == 2'd1 && flight_valid));
    third_valid  <= reset_n && (held_after_pop > 2'd2 || (held_after_pop == 2'd2 && flight_valid));
  end

  // Move the answers up and put a new one in the lowest empty entry
  always_ff @(posedge clk) begin
    if (pop || !ld_valid)
      {ld_tag, ld_data} <= second_valid ? second : arriving;
    if (pop || !second_valid)
      second <= (pop && third_valid) ? third : arriving;
    if (pop || !third_valid)
      third <= arriving;
  end

  // Check that no answer arrives at a full queue
  always @(posedge clk) begin
    if (reset_n && flight_valid)
      assert (held_after_pop != 2'd3);
  end

endmodule
