// Vector unit, nine lanes

module vecunit9 (
  input  logic        core_clk,
  input  logic        io_clk,
  input  logic        core_rst_n,
  input  logic        io_rst_n,
  input  logic        half_mode,

  input  logic        cmd_valid,
  output logic        cmd_ready,
  input  logic [63:0] cmd_data,

  output logic        rsp_valid,
  input  logic        rsp_ready,
  output logic [31:0] rsp_data
);

  vecunit #(
    .LANES  (9),
    .ELEM_W (32)
  ) u_vecunit (
    .core_clk   (core_clk),
    .io_clk     (io_clk),
    .core_rst_n (core_rst_n),
    .io_rst_n   (io_rst_n),
    .half_mode  (half_mode),
    .cmd_valid  (cmd_valid),
    .cmd_ready  (cmd_ready),
    .cmd_data   (cmd_data),
    .rsp_valid  (rsp_valid),
    .rsp_ready  (rsp_ready),
    .rsp_data   (rsp_data)
  );

endmodule
