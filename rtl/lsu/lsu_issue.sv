// Issue and skid registers and address generation

module lsu_issue #(
  parameter int ADDR_W = 32,
  parameter int DATA_W = 64,
  localparam int WORD_W = ADDR_W - 3,
  localparam int BYTES  = DATA_W / 8
) (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              port_reset_n,
  input  logic              open,

  // Issue port
  input  logic              iss_valid,
  output logic              iss_ready,
  input  logic              iss_store,
  input  logic [ADDR_W-1:0] iss_base,
  input  logic [11:0]       iss_offset,
  input  logic [1:0]        iss_size,
  input  logic [DATA_W-1:0] iss_data,
  input  logic [3:0]        iss_tag,

  // Queue room and the store-data SRAM's issue write
  input  logic              load_room,
  input  logic              store_room,
  input  logic              store_write_grant,
  output logic              store_write_request,
  output logic              load_enter,
  output logic              store_enter,

  // Request in the issue register
  output logic [WORD_W-1:0] issue_word,
  output logic [1:0]        issue_size,
  output logic [BYTES-1:0]  issue_mask,
  output logic [DATA_W-1:0] issue_data,
  output logic [3:0]        issue_tag
);

  localparam int REQUEST_W = 1 + WORD_W + 2 + BYTES + DATA_W + 4;

  // Add the sign-extended offset and align to the size
  logic [ADDR_W-1:0] sum, aligned;
  logic [BYTES-1:0]  size_mask;
  logic [DATA_W-1:0] kept_data;

  assign sum     = iss_base + {{(ADDR_W - 12){iss_offset[11]}}, iss_offset};
  assign aligned = sum & ~((ADDR_W'(1) << iss_size) - ADDR_W'(1));

  always_comb begin
    case (iss_size)
      2'd0:    size_mask = BYTES'(8'h01);
      2'd1:    size_mask = BYTES'(8'h03);
      2'd2:    size_mask = BYTES'(8'h0f);
      default: size_mask = BYTES'(8'hff);
    endcase
  end

  // Drop the data bits above the size
  always_comb begin
    for (int k = 0; k < BYTES; k++)
      kept_data[8 * k +: 8] = size_mask[k] ? iss_data[8 * k +: 8] : 8'h00;
  end

  // Pack the aligned request
  logic [REQUEST_W-1:0] incoming, issue_request, skid_request;

  assign incoming = {iss_store, aligned[ADDR_W-1:3], iss_size, size_mask << aligned[2:0],
                     kept_data << {aligned[2:0], 3'b000}, iss_tag};

  // Leave for the queue
  logic issue_valid, issue_store, accept, issue_free, skid_valid, skid_after;

  assign {issue_store, issue_word, issue_size, issue_mask, issue_data, issue_tag} = issue_request;

  assign load_enter          = issue_valid && !issue_store && load_room;
  assign store_write_request = issue_valid && issue_store && store_room;
  assign store_enter         = store_write_request && store_write_grant;
  assign issue_free          = !issue_valid || load_enter || store_enter;
  assign accept              = iss_valid && iss_ready;
  assign skid_after          = (skid_valid || accept) && !issue_free;

  // Move the skid register up as the issue register empties
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid <= 1'b0;
      skid_valid  <= 1'b0;
    end else begin
      issue_valid <= skid_valid || accept || !issue_free;
      skid_valid  <= skid_after;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_free)
      issue_request <= skid_valid ? skid_request : incoming;
    if (accept && !issue_free)
      skid_request <= incoming;
  end

  // Set iss_ready for the next cycle only while the skid register will be empty
  always_ff @(posedge clk or negedge port_reset_n) begin
    if (!port_reset_n)
      iss_ready <= 1'b0;
    else
      iss_ready <= reset_n && open && !skid_after;
  end

  // Check that no request arrives at a full skid register
  always @(posedge clk) begin
    if (reset_n && accept)
      assert (!skid_valid);
  end

endmodule
