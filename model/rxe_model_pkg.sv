package rxe_model_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // TYPES

  typedef logic [7:0]  byte_t;
  typedef logic [31:0] word_t;
  typedef byte_t       bytes_t[$];
  typedef word_t       words_t[$];

  localparam int SEQUENCE_MODULUS = 4096;
  localparam int MIN_FRAME_WORDS  = 6;
  localparam int MAX_FRAME_WORDS  = 1024;

  // status bits on the end beat
  localparam logic [3:0] STATUS_FCS_ERROR   = 4'b0001;
  localparam logic [3:0] STATUS_FRAME_ERROR = 4'b0010;
  localparam logic [3:0] STATUS_ABORTED     = 4'b0100;
  localparam logic [3:0] STATUS_RESPONSE    = 4'b1000;

  // register map
  localparam int REG_ID         = 'h00;
  localparam int REG_TIMEOUT    = 'h01;
  localparam int REG_SETTLE     = 'h02;
  localparam int REG_FLOW_RESET = 'h03;
  localparam int REG_REVISION   = 'h04;
  localparam int REG_FRAMES0    = 'h10;
  localparam int REG_FRAMES1    = 'h11;
  localparam int REG_DROPPED    = 'h12;
  localparam int REG_LOST       = 'h13;
  localparam int REG_LATE       = 'h14;
  localparam int REG_FRAME_ERRS = 'h15;
  localparam int REG_FCS_ERRS   = 'h16;
  localparam int REG_PACKETS    = 'h17;
  localparam int REG_MGMT       = 'h18;

  localparam logic [31:0] ID_VALUE       = 32'h52584531;
  localparam logic [31:0] TIMEOUT_RESET  = 32'h00004000;
  localparam logic [31:0] SETTLE_RESET   = 32'h00000400;
  localparam logic [31:0] REVISION_VALUE = 32'h00002200;   // base layers 0x22, metal revision 0

  localparam int OPCODE_WRITE     = 1;
  localparam int OPCODE_READ      = 2;
  localparam int OPCODE_KEY_WRITE = 3;

  // RANDOM SOURCE

  // xorshift32, so that a seed gives the same traffic in every simulator
  class random_source;
    int unsigned state;

    function new(int unsigned seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function int unsigned next();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    // uniform in low to high, both included
    function int range(int low, int high);
      if (high <= low)
        return low;
      return low + int'(next() % (high - low + 1));
    endfunction

    function bit chance(int percent);
      return (next() % 100) < percent;
    endfunction

    function bytes_t bytes(int count);
      bytes_t result;
      for (int n = 0; n < count; n++)
        result.push_back(byte_t'(next() >> 11));
      return result;
    endfunction

    function logic [63:0] wide64();
      return {next(), next()};
    endfunction

    function logic [127:0] wide128();
      return {next(), next(), next(), next()};
    endfunction
  endclass

  // AES-128 (FIPS-197)

  // S-box of FIPS-197, section 5.1.1, Figure 7
  localparam byte_t SBOX [256] = '{
    8'h63, 8'h7c, 8'h77, 8'h7b, 8'hf2, 8'h6b, 8'h6f, 8'hc5, 8'h30, 8'h01, 8'h67, 8'h2b, 8'hfe, 8'hd7, 8'hab, 8'h76,
    8'hca, 8'h82, 8'hc9, 8'h7d, 8'hfa, 8'h59, 8'h47, 8'hf0, 8'had, 8'hd4, 8'ha2, 8'haf, 8'h9c, 8'ha4, 8'h72, 8'hc0,
    8'hb7, 8'hfd, 8'h93, 8'h26, 8'h36, 8'h3f, 8'hf7, 8'hcc, 8'h34, 8'ha5, 8'he5, 8'hf1, 8'h71, 8'hd8, 8'h31, 8'h15,
    8'h04, 8'hc7, 8'h23, 8'hc3, 8'h18, 8'h96, 8'h05, 8'h9a, 8'h07, 8'h12, 8'h80, 8'he2, 8'heb, 8'h27, 8'hb2, 8'h75,
    8'h09, 8'h83, 8'h2c, 8'h1a, 8'h1b, 8'h6e, 8'h5a, 8'ha0, 8'h52, 8'h3b, 8'hd6, 8'hb3, 8'h29, 8'he3, 8'h2f, 8'h84,
    8'h53, 8'hd1, 8'h00, 8'hed, 8'h20, 8'hfc, 8'hb1, 8'h5b, 8'h6a, 8'hcb, 8'hbe, 8'h39, 8'h4a, 8'h4c, 8'h58, 8'hcf,
    8'hd0, 8'hef, 8'haa, 8'hfb, 8'h43, 8'h4d, 8'h33, 8'h85, 8'h45, 8'hf9, 8'h02, 8'h7f, 8'h50, 8'h3c, 8'h9f, 8'ha8,
    8'h51, 8'ha3, 8'h40, 8'h8f, 8'h92, 8'h9d, 8'h38, 8'hf5, 8'hbc, 8'hb6, 8'hda, 8'h21, 8'h10, 8'hff, 8'hf3, 8'hd2,
    8'hcd, 8'h0c, 8'h13, 8'hec, 8'h5f, 8'h97, 8'h44, 8'h17, 8'hc4, 8'ha7, 8'h7e, 8'h3d, 8'h64, 8'h5d, 8'h19, 8'h73,
    8'h60, 8'h81, 8'h4f, 8'hdc, 8'h22, 8'h2a, 8'h90, 8'h88, 8'h46, 8'hee, 8'hb8, 8'h14, 8'hde, 8'h5e, 8'h0b, 8'hdb,
    8'he0, 8'h32, 8'h3a, 8'h0a, 8'h49, 8'h06, 8'h24, 8'h5c, 8'hc2, 8'hd3, 8'hac, 8'h62, 8'h91, 8'h95, 8'he4, 8'h79,
    8'he7, 8'hc8, 8'h37, 8'h6d, 8'h8d, 8'hd5, 8'h4e, 8'ha9, 8'h6c, 8'h56, 8'hf4, 8'hea, 8'h65, 8'h7a, 8'hae, 8'h08,
    8'hba, 8'h78, 8'h25, 8'h2e, 8'h1c, 8'ha6, 8'hb4, 8'hc6, 8'he8, 8'hdd, 8'h74, 8'h1f, 8'h4b, 8'hbd, 8'h8b, 8'h8a,
    8'h70, 8'h3e, 8'hb5, 8'h66, 8'h48, 8'h03, 8'hf6, 8'h0e, 8'h61, 8'h35, 8'h57, 8'hb9, 8'h86, 8'hc1, 8'h1d, 8'h9e,
    8'he1, 8'hf8, 8'h98, 8'h11, 8'h69, 8'hd9, 8'h8e, 8'h94, 8'h9b, 8'h1e, 8'h87, 8'he9, 8'hce, 8'h55, 8'h28, 8'hdf,
    8'h8c, 8'ha1, 8'h89, 8'h0d, 8'hbf, 8'he6, 8'h42, 8'h68, 8'h41, 8'h99, 8'h2d, 8'h0f, 8'hb0, 8'h54, 8'hbb, 8'h16
  };

  function automatic byte_t times_two(byte_t value);
    /*verilator no_inline_task*/
    return {value[6:0], 1'b0} ^ (value[7] ? 8'h1b : 8'h00);
  endfunction

  // key and block carry byte 0 in bits 127:120, as FIPS-197 writes them
  function automatic logic [127:0] aes128_encrypt(logic [127:0] key, logic [127:0] block);
    byte_t state [16];
    byte_t round_key [16];
    byte_t shifted [16];
    byte_t round_constant;
    byte_t column [4];
    byte_t total;
    byte_t temp [4];
    logic [127:0] result;

    for (int n = 0; n < 16; n++) begin
      round_key[n] = key[127 - 8*n -: 8];
      state[n] = block[127 - 8*n -: 8] ^ round_key[n];
    end
    round_constant = 8'h01;

    for (int round = 1; round <= 10; round++) begin
      // SubBytes and ShiftRows, byte n in row n mod 4 and column n div 4
      for (int n = 0; n < 16; n++)
        shifted[n] = SBOX[state[(n % 4) + 4 * (((n / 4) + (n % 4)) % 4)]];

      // MixColumns
      if (round < 10) begin
        for (int c = 0; c < 4; c++) begin
          for (int r = 0; r < 4; r++)
            column[r] = shifted[4*c + r];
          total = column[0] ^ column[1] ^ column[2] ^ column[3];
          for (int r = 0; r < 4; r++)
            shifted[4*c + r] = column[r] ^ total ^ times_two(column[r] ^ column[(r + 1) % 4]);
        end
      end

      // next round key
      temp[0] = SBOX[round_key[13]] ^ round_constant;
      temp[1] = SBOX[round_key[14]];
      temp[2] = SBOX[round_key[15]];
      temp[3] = SBOX[round_key[12]];
      for (int r = 0; r < 4; r++)
        round_key[r] = round_key[r] ^ temp[r];
      for (int n = 4; n < 16; n++)
        round_key[n] = round_key[n] ^ round_key[n - 4];
      round_constant = times_two(round_constant);

      // AddRoundKey
      for (int n = 0; n < 16; n++)
        state[n] = shifted[n] ^ round_key[n];
    end

    for (int n = 0; n < 16; n++)
      result[127 - 8*n -: 8] = state[n];
    return result;
  endfunction

  // COUNTER MODE

  // nonce byte n in bits 8n+7:8n, as words 1 and 2 of a frame carry it
  function automatic logic [127:0] counter_block(logic [63:0] nonce, longint unsigned index);
    logic [127:0] block;
    for (int n = 0; n < 8; n++)
      block[127 - 8*n -: 8] = nonce[8*n +: 8];
    block[63:0] = index;
    return block;
  endfunction

  function automatic logic [127:0] keystream_block(logic [127:0] key, logic [63:0] nonce,
                                                   longint unsigned index);
    return aes128_encrypt(key, counter_block(nonce, index));
  endfunction

  // encryption and decryption are the same XOR
  function automatic bytes_t counter_mode(logic [127:0] key, logic [63:0] nonce, bytes_t data);
    /*verilator no_inline_task*/
    bytes_t result;
    logic [127:0] stream;
    for (int n = 0; n < data.size(); n++) begin
      if (n % 16 == 0)
        stream = keystream_block(key, nonce, longint'(n) / 16);
      result.push_back(data[n] ^ stream[127 - 8*(n % 16) -: 8]);
    end
    return result;
  endfunction

  function automatic int blocks_per_frame(int length);
    /*verilator no_inline_task*/
    return (4 * (length - 3) + 15) / 16;
  endfunction

  // CRC-32 (IEEE 802.3 clause 3.2.9)

  // value transmitted as the FCS, the complement of the register
  function automatic logic [31:0] crc32(bytes_t data, int count);
    logic [31:0] register;
    register = 32'hffff_ffff;
    for (int n = 0; n < count; n++) begin
      register = register ^ {24'd0, data[n]};
      for (int b = 0; b < 8; b++)
        register = register[0] ? ((register >> 1) ^ 32'hedb8_8320) : (register >> 1);
    end
    return ~register;
  endfunction

  function automatic bytes_t append_fcs(bytes_t body);
    /*verilator no_inline_task*/
    bytes_t result;
    logic [31:0] fcs;
    result = body;
    fcs = crc32(body, body.size());
    for (int n = 0; n < 4; n++)
      result.push_back(fcs[8*n +: 8]);
    return result;
  endfunction

  function automatic bit fcs_good(bytes_t packet);
    /*verilator no_inline_task*/
    logic [31:0] received;
    int length;
    length = packet.size();
    if (length <= 4)
      return 1'b0;
    for (int n = 0; n < 4; n++)
      received[8*n +: 8] = packet[length - 4 + n];
    return received == crc32(packet, length - 4);
  endfunction

  // SEQUENCE NUMBERS

  function automatic int sequence_add(int value, int step);
    /*verilator no_inline_task*/
    return ((value + step) % SEQUENCE_MODULUS + SEQUENCE_MODULUS) % SEQUENCE_MODULUS;
  endfunction

  function automatic int sequence_distance(int value, int base);
    /*verilator no_inline_task*/
    return ((value - base) % SEQUENCE_MODULUS + SEQUENCE_MODULUS) % SEQUENCE_MODULUS;
  endfunction

  function automatic bit sequence_ahead(int value, int base);
    /*verilator no_inline_task*/
    int distance;
    distance = sequence_distance(value, base);
    return distance >= 1 && distance <= 2047;
  endfunction

  function automatic bit sequence_behind(int value, int base);
    /*verilator no_inline_task*/
    return sequence_distance(value, base) >= 2048;
  endfunction

  // BUFFER SPACE

  localparam int BUFFER_WORDS = 1024;   // 64-bit buffer words, each channel
  localparam int RING_ENTRIES = 256;

  function automatic int buffer_words(int length);
    /*verilator no_inline_task*/
    return (length + 1) / 2;
  endfunction

  // whether a channel lets a data frame of length words into its buffer
  function automatic bit space_admits(int free_words, int free_entries, int length);
    /*verilator no_inline_task*/
    return free_entries >= 1 && buffer_words(length) <= free_words;
  endfunction

  // FRAME BUILDER

  function automatic word_t data_header(int link, int priority_level, int parity, int sequence_number, int length);
    /*verilator no_inline_task*/
    word_t header;
    header = '0;
    header[31] = 1'b0;
    header[30:27] = link[3:0];
    header[26:25] = priority_level[1:0];
    header[24] = parity[0];
    header[23:12] = sequence_number[11:0];
    header[10:0] = length[10:0];
    return header;
  endfunction

  function automatic int flow_of(int link, int priority_level);
    /*verilator no_inline_task*/
    return link * 4 + priority_level;
  endfunction

  // packet lengths in bits 59:0, count in bits 63:60
  function automatic logic [63:0] aggregation_header(int count, int lengths[5]);
    logic [63:0] value;
    value = '0;
    for (int i = 0; i < 5; i++)
      value[12*i +: 12] = lengths[i][11:0];
    value[63:60] = count[3:0];
    return value;
  endfunction

  function automatic bytes_t append_word_bytes(bytes_t data, logic [63:0] value, int count);
    /*verilator no_inline_task*/
    bytes_t result;
    result = data;
    for (int n = 0; n < count; n++)
      result.push_back(value[8*n +: 8]);
    return result;
  endfunction

  // a packet padded with zero bytes up to a 4-byte boundary
  function automatic bytes_t append_packet(bytes_t payload, bytes_t packet);
    /*verilator no_inline_task*/
    bytes_t result;
    result = payload;
    foreach (packet[n])
      result.push_back(packet[n]);
    while (result.size() % 4 != 0)
      result.push_back(8'h00);
    return result;
  endfunction

  function automatic words_t bytes_to_words(bytes_t data);
    /*verilator no_inline_task*/
    words_t words;
    for (int n = 0; n + 3 < data.size(); n += 4)
      words.push_back({data[n + 3], data[n + 2], data[n + 1], data[n]});
    return words;
  endfunction

  function automatic bytes_t words_to_bytes(words_t words, int first);
    /*verilator no_inline_task*/
    bytes_t data;
    for (int w = first; w < words.size(); w++)
      for (int n = 0; n < 4; n++)
        data.push_back(words[w][8*n +: 8]);
    return data;
  endfunction

  // header, nonce and the encrypted plain payload (a multiple of 4 bytes)
  function automatic words_t data_frame_words(word_t header, logic [63:0] nonce, logic [127:0] key,
                                              bytes_t plain);
    /*verilator no_inline_task*/
    words_t words;
    words_t payload;
    words.push_back(header);
    words.push_back(nonce[31:0]);
    words.push_back(nonce[63:32]);
    payload = bytes_to_words(counter_mode(key, nonce, plain));
    foreach (payload[w])
      words.push_back(payload[w]);
    return words;
  endfunction

  // MANAGEMENT FRAMES

  function automatic word_t management_header(int length);
    /*verilator no_inline_task*/
    word_t header;
    header = '0;
    header[31] = 1'b1;
    header[10:0] = length[10:0];
    return header;
  endfunction

  function automatic word_t management_command(int opcode, int address);
    /*verilator no_inline_task*/
    return {opcode[3:0], 20'd0, address[7:0]};
  endfunction

  function automatic words_t register_write_frame(int address, logic [31:0] value);
    /*verilator no_inline_task*/
    words_t words;
    words.push_back(management_header(3));
    words.push_back(management_command(OPCODE_WRITE, address));
    words.push_back(value);
    return words;
  endfunction

  // word 2 is ignored by the block, so it carries a pattern
  function automatic words_t register_read_frame(int address);
    /*verilator no_inline_task*/
    words_t words;
    words.push_back(management_header(3));
    words.push_back(management_command(OPCODE_READ, address));
    words.push_back(32'h5a5a_a5a5);
    return words;
  endfunction

  // slot = link * 2 + parity in address bits 4:0
  function automatic words_t key_write_frame(int address, logic [127:0] key);
    /*verilator no_inline_task*/
    words_t words;
    words.push_back(management_header(6));
    words.push_back(management_command(OPCODE_KEY_WRITE, address));
    for (int w = 0; w < 4; w++)
      words.push_back({key[127 - 8*(4*w + 3) -: 8], key[127 - 8*(4*w + 2) -: 8],
                       key[127 - 8*(4*w + 1) -: 8], key[127 - 8*(4*w) -: 8]});
    return words;
  endfunction

  function automatic int key_slot(int link, int parity);
    /*verilator no_inline_task*/
    return link * 2 + parity;
  endfunction

  function automatic bit register_mapped(int address);
    /*verilator no_inline_task*/
    return (address >= REG_ID && address <= REG_REVISION)
        || (address >= REG_FRAMES0 && address <= REG_MGMT);
  endfunction

  function automatic bit register_counter(int address);
    /*verilator no_inline_task*/
    return address >= REG_FRAMES0 && address <= REG_MGMT;
  endfunction

  function automatic bit register_read_only(int address);
    /*verilator no_inline_task*/
    return address == REG_ID || address == REG_REVISION || register_counter(address);
  endfunction

  // value read back after a write of value to a mapped register that held old
  function automatic logic [31:0] register_after_write(int address, logic [31:0] old, logic [31:0] value);
    /*verilator no_inline_task*/
    if (register_read_only(address))
      return old;
    if (address == REG_FLOW_RESET)
      return 32'd0;
    return {8'd0, value[23:0]};
  endfunction

  // response beat of a command; 63:32 only where the command defines it
  function automatic logic [63:0] response_data(word_t command, logic [31:0] value);
    return {value, command};
  endfunction

  // INGRESS RULES

  // what the block holds of one frame: its length in words, padded or cut
  class stored_frame;
    words_t words;
    bit     error;
    bit     discarded;
  endclass

  // the words seen on the wire from start; closed_by_end says the last one carried end
  function automatic stored_frame ingress_store(words_t wire_words, bit closed_by_end);
    /*verilator no_inline_task*/
    stored_frame stored;
    int length;
    stored = new();
    length = int'(wire_words[0][10:0]);
    stored.discarded = wire_words[0][31] == 1'b0 && (length < MIN_FRAME_WORDS || length > MAX_FRAME_WORDS);
    stored.error = !closed_by_end || wire_words.size() != length;
    for (int w = 0; w < length; w++)
      stored.words.push_back(w < wire_words.size() ? wire_words[w] : 32'd0);
    return stored;
  endfunction

  // EGRESS OUTCOME OF A DATA FRAME

  class model_packet;
    bytes_t     data;
    logic [3:0] status;
  endclass

  class frame_outcome;
    model_packet packets[$];
    int          frame_errors;
    int          fcs_errors;
  endclass

  function automatic model_packet make_model_packet(bytes_t data);
    /*verilator no_inline_task*/
    model_packet packet;
    packet = new();
    packet.data = data;
    packet.status = fcs_good(data) ? 4'b0000 : STATUS_FCS_ERROR;
    return packet;
  endfunction

  // decryption, aggregation header and FCS, as the interface specification states them
  function automatic frame_outcome data_frame_outcome(stored_frame stored, logic [127:0] key);
    /*verilator no_inline_task*/
    frame_outcome outcome;
    bytes_t plain;
    logic [63:0] aggregation;
    int count;
    int length;
    int payload_bytes;
    int offset;
    int packet_length;
    bit error;
    bytes_t packet;
    model_packet delivered;

    outcome = new();
    outcome.frame_errors = 0;
    outcome.fcs_errors = 0;
    if (stored.discarded) begin
      outcome.frame_errors = 1;
      return outcome;
    end

    length = stored.words.size();
    payload_bytes = 4 * (length - 3);
    plain = counter_mode(key, {stored.words[2], stored.words[1]}, words_to_bytes(stored.words, 3));
    for (int n = 0; n < 8; n++)
      aggregation[8*n +: 8] = plain[n];
    count = int'(aggregation[63:60]);

    // invalid header
    if (count == 0 || count > 5) begin
      outcome.frame_errors = 1;
      return outcome;
    end
    for (int i = 0; i < count; i++) begin
      if (aggregation[12*i +: 12] == 12'd0) begin
        outcome.frame_errors = 1;
        return outcome;
      end
    end

    // packets, cut by the end of the payload
    error = stored.error;
    offset = 8;
    for (int i = 0; i < count; i++) begin
      if (offset >= payload_bytes) begin
        error = 1'b1;
        break;
      end
      packet_length = int'(aggregation[12*i +: 12]);
      packet.delete();
      if (offset + packet_length > payload_bytes) begin
        for (int n = offset; n < payload_bytes; n++)
          packet.push_back(plain[n]);
        outcome.packets.push_back(make_model_packet(packet));
        error = 1'b1;
        offset = payload_bytes;
        break;
      end
      for (int n = 0; n < packet_length; n++)
        packet.push_back(plain[offset + n]);
      outcome.packets.push_back(make_model_packet(packet));
      offset += 4 * ((packet_length + 3) / 4);
    end

    // listed packets shorter than the payload
    if (offset < payload_bytes)
      error = 1'b1;

    if (error) begin
      outcome.frame_errors = 1;
      if (outcome.packets.size() > 0) begin
        delivered = outcome.packets[outcome.packets.size() - 1];
        delivered.status = delivered.status | STATUS_FRAME_ERROR;
      end
    end
    foreach (outcome.packets[i])
      if ((outcome.packets[i].status & STATUS_FCS_ERROR) != 0)
        outcome.fcs_errors++;
    return outcome;
  endfunction

  // EGRESS BEATS

  function automatic int beat_count(int length);
    /*verilator no_inline_task*/
    return (length + 7) / 8;
  endfunction

  // lanes past the packet's end are 0
  function automatic logic [63:0] beat_data(bytes_t data, int beat);
    logic [63:0] value;
    value = '0;
    for (int lane = 0; lane < 8; lane++)
      if (8*beat + lane < data.size())
        value[8*lane +: 8] = data[8*beat + lane];
    return value;
  endfunction

  function automatic logic [3:0] beat_bytes(int length, int beat);
    if (beat < beat_count(length) - 1)
      return 4'd8;
    return 4'(length - 8 * beat);
  endfunction

  function automatic logic [3:0] beat_status(model_packet packet, int beat);
    if (beat < beat_count(packet.data.size()) - 1)
      return 4'd0;
    return packet.status;
  endfunction

  // SELF CHECK

  function automatic int model_self_check();
    /*verilator no_inline_task*/
    int failures;
    logic [127:0] result;
    bytes_t text;
    bytes_t packet;
    string digits;

    failures = 0;

    // FIPS-197, Appendix C.1 (AES-128)
    result = aes128_encrypt(128'h000102030405060708090a0b0c0d0e0f, 128'h00112233445566778899aabbccddeeff);
    if (result !== 128'h69c4e0d86a7b0430d8cdb78070b4c55a) begin
      $display("MODEL AES-128 FIPS-197 C.1 gives %032h", result);
      failures++;
    end

    // FIPS-197, Appendix B (cipher example)
    result = aes128_encrypt(128'h2b7e151628aed2a6abf7158809cf4f3c, 128'h3243f6a8885a308d313198a2e0370734);
    if (result !== 128'h3925841d02dc09fbdc118597196a0b32) begin
      $display("MODEL AES-128 FIPS-197 B gives %032h", result);
      failures++;
    end

    // NIST SP 800-38A, Appendix F.5.1, first output block; the counter block
    // f0f1...feff is nonce bytes f0 to f7 and block index f8f9fafbfcfdfeff
    result = keystream_block(128'h2b7e151628aed2a6abf7158809cf4f3c, 64'hf7f6f5f4f3f2f1f0,
                             64'hf8f9fafbfcfdfeff);
    if (result !== 128'hec8cdf7398607cb0f2d21675ea9ea1e4) begin
      $display("MODEL counter mode SP 800-38A F.5.1 gives %032h", result);
      failures++;
    end

    // CRC-32 check value of the ASCII digits 1 to 9
    digits = "123456789";
    for (int n = 0; n < digits.len(); n++)
      text.push_back(byte_t'(digits[n]));
    if (crc32(text, text.size()) !== 32'hcbf43926) begin
      $display("MODEL CRC-32 check value gives %08h", crc32(text, text.size()));
      failures++;
    end

    // FCS placement and a corrupted byte
    packet = append_fcs(text);
    if (!fcs_good(packet) || packet[9] !== 8'h26 || packet[12] !== 8'hcb) begin
      $display("MODEL FCS placement wrong");
      failures++;
    end
    packet[3] = packet[3] ^ 8'h10;
    if (fcs_good(packet)) begin
      $display("MODEL FCS misses a corrupted byte");
      failures++;
    end

    // sequence window
    if (!sequence_ahead(0, 4095) || !sequence_behind(4095, 0) || sequence_ahead(2048, 0)
        || !sequence_ahead(2047, 0) || sequence_add(4095, 1) != 0) begin
      $display("MODEL sequence helpers wrong");
      failures++;
    end
    return failures;
  endfunction

endpackage
