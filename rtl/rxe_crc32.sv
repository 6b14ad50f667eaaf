// Ethernet FCS check over packet beats of up to 8 bytes.
module rxe_crc32 (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        beat_valid,
  input  logic [63:0] beat_data,
  input  logic        beat_start,
  input  logic        beat_end,
  input  logic [3:0]  beat_bytes,
  output logic        result_valid,
  output logic        result_error
);

  localparam logic [31:0] POLYNOMIAL = 32'hEDB88320;  // 0x04C11DB7 reflected
  localparam logic [31:0] RESIDUE    = 32'hDEBB20E3;  // register after a packet with a good FCS

  // SERIAL REFERENCE

  function automatic logic [31:0] shift_bits(logic [31:0] crc, logic [63:0] data, int count);
    logic [31:0] value;
    value = crc;
    for (int index = 0; index < count; index++) begin
      value = (value >> 1) ^ ((value[0] ^ data[index]) ? POLYNOMIAL : 32'd0);
    end
    return value;
  endfunction

  // Each register bit after a beat is the parity of a fixed set of old register and data bits.
  function automatic logic [31:0][95:0] update_taps();
    logic [31:0][95:0] taps;
    logic [95:0]       unit;
    logic [31:0]       column;
    for (int input_bit = 0; input_bit < 96; input_bit++) begin
      unit = 96'd1 << input_bit;
      column = shift_bits(unit[31:0], unit[95:32], 64);
      for (int output_bit = 0; output_bit < 32; output_bit++) begin
        taps[output_bit][input_bit] = column[output_bit];
      end
    end
    return taps;
  endfunction

  // The end beat is updated over all 8 lanes with zeros past its last byte. Those zero bytes
  // move the good-FCS residue by a fixed amount, so we compare against the moved residue.
  function automatic logic [7:0][31:0] residue_table();
    logic [7:0][31:0] table_value;
    for (int bytes = 1; bytes <= 8; bytes++) begin
      table_value[bytes - 1] = shift_bits(RESIDUE, 64'd0, 64 - 8 * bytes);
    end
    return table_value;
  endfunction

  localparam logic [31:0][95:0] TAPS     = update_taps();
  localparam logic [7:0][31:0]  EXPECTED = residue_table();

  // LANE MASK

  logic [63:0] lane_mask;
  logic [63:0] masked_data;

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      lane_mask[8 * lane +: 8] = (4'(lane) < beat_bytes) ? 8'hFF : 8'h00;
    end
  end

  assign masked_data = beat_data & lane_mask;

  // PARALLEL UPDATE

  logic [31:0] crc_register;
  logic [31:0] crc_in;
  logic [31:0] crc_next;
  logic [2:0]  residue_index;
  logic        too_short;

  assign crc_in = beat_start ? 32'hFFFFFFFF : crc_register;

  always_comb begin
    for (int output_bit = 0; output_bit < 32; output_bit++) begin
      crc_next[output_bit] = ^(TAPS[output_bit] & {masked_data, crc_in});
    end
  end

  assign residue_index = beat_bytes[2:0] - 3'd1;
  assign too_short     = beat_start && (beat_bytes <= 4'd4);

  // REGISTERS

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      crc_register <= 32'd0;
      result_valid <= 1'b0;
      result_error <= 1'b0;
    end else begin
      if (beat_valid) begin
        crc_register <= crc_next;
      end
      result_valid <= beat_valid && beat_end;
      result_error <= too_short || (crc_next != EXPECTED[residue_index]);
    end
  end

endmodule
