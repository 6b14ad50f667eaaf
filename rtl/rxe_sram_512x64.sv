// Wrapper of the 512x64 single-port SRAM macro used for the reassembly buffers.
module rxe_sram_512x64 (
  input  logic        clock,
  input  logic        select,
  input  logic        write,
  input  logic        read,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [1:0]  write_mask,   // one bit per 32-bit half
  output logic [63:0] read_data
);

  logic [63:0] bit_mask;

  assign bit_mask = {{32{write_mask[1]}}, {32{write_mask[0]}}};

  // A_DLY tied high as the macro datasheet asks; BIST port unused
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (select),
    .A_WEN       (write),
    .A_REN       (read),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (bit_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

endmodule
