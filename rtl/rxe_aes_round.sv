// One AES-128 encryption round together with its key-expansion step.
module rxe_aes_round (
  input  logic [127:0] state,
  input  logic [127:0] round_key,
  input  logic [7:0]   round_constant,
  output logic [127:0] mixed_state,     // rounds 1 to 9
  output logic [127:0] final_state,     // round 10, without MixColumns
  output logic [127:0] next_round_key
);

  // Byte n of every vector is bits 8n+7:8n, state row n mod 4, column n div 4.

  function automatic logic [7:0] times_two(input logic [7:0] value);
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  // KEY EXPANSION

  logic [7:0]  key_substituted [4];
  logic [31:0] key_word [4];
  logic [31:0] rotated_word;

  for (genvar i = 0; i < 4; i++) begin : g_key_sbox
    rxe_aes_sbox u_sbox (
      .value       (round_key[96 + 8 * ((i + 1) % 4) +: 8]),
      .substituted (key_substituted[i])
    );
  end

  assign rotated_word = {key_substituted[3], key_substituted[2], key_substituted[1],
                         key_substituted[0] ^ round_constant};

  // The word sums come straight from the register, so the S-box output meets only one XOR.
  assign key_word[0] = round_key[31:0];
  assign key_word[1] = round_key[31:0] ^ round_key[63:32];
  assign key_word[2] = round_key[31:0] ^ round_key[63:32] ^ round_key[95:64];
  assign key_word[3] = round_key[31:0] ^ round_key[63:32] ^ round_key[95:64] ^ round_key[127:96];

  for (genvar i = 0; i < 4; i++) begin : g_key_word
    assign next_round_key[32 * i +: 32] = key_word[i] ^ rotated_word;
  end

  // SUBBYTES

  logic [7:0] substituted [16];

  for (genvar n = 0; n < 16; n++) begin : g_state_sbox
    rxe_aes_sbox u_sbox (
      .value       (state[8 * n +: 8]),
      .substituted (substituted[n])
    );
  end

  // SHIFTROWS

  logic [7:0] shifted [16];

  for (genvar row = 0; row < 4; row++) begin : g_row
    for (genvar column = 0; column < 4; column++) begin : g_column
      assign shifted[row + 4 * column] = substituted[row + 4 * ((column + row) % 4)];
    end
  end

  // MIXCOLUMNS

  logic [7:0] mixed [16];

  for (genvar column = 0; column < 4; column++) begin : g_mix
    logic [7:0] a0, a1, a2, a3;

    assign a0 = shifted[4 * column];
    assign a1 = shifted[4 * column + 1];
    assign a2 = shifted[4 * column + 2];
    assign a3 = shifted[4 * column + 3];

    assign mixed[4 * column]     = times_two(a0 ^ a1) ^ a1 ^ a2 ^ a3;
    assign mixed[4 * column + 1] = times_two(a1 ^ a2) ^ a2 ^ a3 ^ a0;
    assign mixed[4 * column + 2] = times_two(a2 ^ a3) ^ a3 ^ a0 ^ a1;
    assign mixed[4 * column + 3] = times_two(a3 ^ a0) ^ a0 ^ a1 ^ a2;
  end

  // ADDROUNDKEY

  // Both round forms are built, so no MixColumns select sits in the round path.
  for (genvar n = 0; n < 16; n++) begin : g_add_key
    assign mixed_state[8 * n +: 8] = mixed[n] ^ next_round_key[8 * n +: 8];
    assign final_state[8 * n +: 8] = shifted[n] ^ next_round_key[8 * n +: 8];
  end

endmodule
