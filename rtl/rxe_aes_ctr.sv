// AES-128 counter-mode decryption of the frame payload, one round a cycle.
module rxe_aes_ctr (
  input  logic         clock,
  input  logic         reset_n,
  input  logic         scan_en,

  input  logic         early0_header_valid,
  input  logic [3:0]   early0_link,
  input  logic         early0_parity,
  input  logic [11:0]  early0_sequence,
  input  logic         early0_nonce_valid,
  input  logic [63:0]  early0_nonce,
  input  logic         early1_header_valid,
  input  logic [3:0]   early1_link,
  input  logic         early1_parity,
  input  logic [11:0]  early1_sequence,
  input  logic         early1_nonce_valid,
  input  logic [63:0]  early1_nonce,

  input  logic         frame_valid,
  output logic         frame_ready,
  input  logic [3:0]   frame_link,
  input  logic         frame_parity,
  input  logic [63:0]  frame_nonce,
  input  logic         frame_channel,
  input  logic [11:0]  frame_sequence,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0]  frame_length,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic         payload_valid,
  output logic         payload_ready,
  input  logic [63:0]  payload_data,
  input  logic         payload_last,
  input  logic         payload_half,
  input  logic         payload_error,

  output logic         plain_valid,
  input  logic         plain_ready,
  output logic [63:0]  plain_data,
  output logic         plain_last,
  output logic         plain_half,
  output logic         plain_error,

  output logic         keys_select,
  output logic         keys_write,
  output logic         keys_read,
  output logic [5:0]   keys_address,
  output logic [63:0]  keys_write_data,
  input  logic [63:0]  keys_read_data,

  input  logic         key_update_valid,
  input  logic [4:0]   key_update_slot,
  input  logic [127:0] key_update_key,
  output logic         key_update_done
);

  // Byte n of a block is bits 8n+7:8n. Payload beat 2j holds bytes 0 to 7 of block j.

  // NEXT FRAME SLOT

  // The slot holds either an accepted descriptor (next_frame_valid) or, while the unit is
  // idle, an early header whose block 0 may be computed before its descriptor comes
  // (early_active).
  logic        next_frame_valid;
  logic        early_active;
  logic        early_nonce_valid;
  logic        early_started;     // early block 0 is in the rounds or the keystream buffer
  logic [3:0]  next_link;
  logic        next_parity;
  logic        next_channel;
  logic [11:0] next_sequence;
  logic [8:0]  next_blocks;
  logic [63:0] next_nonce;

  logic        frame_accept;
  logic        same_key;
  logic        same_block;
  logic        confirm;
  logic        early_header;
  logic        early_start;
  logic        early_cancel;
  logic        nonce_take;
  logic [3:0]  early_link;
  logic        early_parity;
  logic        early_channel;
  logic [11:0] early_sequence;
  logic [63:0] early_nonce;
  logic [8:0]  frame_blocks;

  logic        frame_load;
  logic        early_load;
  logic [8:0]  blocks_left;

  // A payload of L-3 words takes ceil((L-3)/4) blocks, which is L div 4.
  assign frame_blocks = frame_length[10:2];

  assign frame_ready  = !next_frame_valid || frame_load;
  assign frame_accept = frame_valid && frame_ready;

  // Channel and sequence name the frame. Link, parity and nonce are compared as well,
  // because two flows can share a channel and a sequence number.
  assign same_key = early_active
                    && frame_channel == next_channel
                    && frame_sequence == next_sequence
                    && frame_link == next_link
                    && frame_parity == next_parity;
  assign same_block = same_key && (early_started || early_load) && frame_nonce == next_nonce;
  assign confirm    = frame_accept && same_block;

  // channel 0 first
  assign early_header   = early0_header_valid || early1_header_valid;
  assign early_channel  = !early0_header_valid;
  assign early_link     = early0_header_valid ? early0_link : early1_link;
  assign early_parity   = early0_header_valid ? early0_parity : early1_parity;
  assign early_sequence = early0_header_valid ? early0_sequence : early1_sequence;
  assign early_nonce    = next_channel ? early1_nonce : early0_nonce;

  // A newer early header replaces an early start that has no descriptor yet.
  assign early_start  = early_header && !next_frame_valid && blocks_left == 9'd0 && !frame_accept;
  assign early_cancel = (frame_accept && !same_block) || early_start;
  assign nonce_take   = early_active && !early_nonce_valid && !frame_accept && !early_start
                        && (next_channel ? early1_nonce_valid : early0_nonce_valid);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_frame_valid  <= 1'b0;
      early_active      <= 1'b0;
      early_nonce_valid <= 1'b0;
      early_started     <= 1'b0;
    end else begin
      if (frame_accept && !same_block) begin
        next_frame_valid <= 1'b1;
      end else if (frame_load) begin
        next_frame_valid <= 1'b0;
      end

      if (frame_accept) begin
        early_active <= 1'b0;
      end else if (early_start) begin
        early_active <= 1'b1;
      end

      if (frame_accept || early_start) begin
        early_nonce_valid <= 1'b0;
      end else if (nonce_take) begin
        early_nonce_valid <= 1'b1;
      end

      if (frame_accept || early_start) begin
        early_started <= 1'b0;
      end else if (early_load) begin
        early_started <= 1'b1;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_link     <= 4'd0;
      next_parity   <= 1'b0;
      next_channel  <= 1'b0;
      next_sequence <= 12'd0;
      next_blocks   <= 9'd0;
    end else if (frame_accept) begin
      next_link     <= frame_link;
      next_parity   <= frame_parity;
      next_channel  <= frame_channel;
      next_sequence <= frame_sequence;
      next_blocks   <= frame_blocks;
    end else if (early_start) begin
      next_link     <= early_link;
      next_parity   <= early_parity;
      next_channel  <= early_channel;
      next_sequence <= early_sequence;
    end
  end

  logic nonce_clock;

  rxe_clock_gate u_gate_nonce (
    .clock       (clock),
    .enable      (frame_accept || nonce_take),
    .test_enable (scan_en),
    .gated_clock (nonce_clock)
  );

  always_ff @(posedge nonce_clock) begin
    next_nonce <= frame_accept ? frame_nonce : early_nonce;
  end

  // KEY STORE PORT

  // A key write goes ahead of a fetch that has not started, and no fetch starts between its
  // two cycles.
  //
  // The key store keeps its content through a core reset, whose assertion may come at any
  // time, so the registers that decide, hold and write a key have no reset. A register that
  // samples reset logic in the cycle of an assertion may take either value, so each decision
  // is one register: the edge that sets write_armed copies the key and slot, and write_go
  // starts the write at the next edge only if the request is still there. Both halves follow.
  // A fetch port register caught by a reset can only read.
  logic         fetch_event;
  logic [4:0]   fetch_event_slot;
  logic         fetch_pending;
  logic         fetch_start;
  logic         fetch_half0;        // half 0 read on the macro pins
  logic         fetch_half1;        // half 1 read on the pins, half 0 on read data
  logic         fetch_last;         // half 1 on read data
  logic         key_ready;
  logic         write_armed;        // the request is seen and the key and slot are held
  logic         write_start;
  logic         write_go;           // half 0 goes to the port registers at this edge
  logic         write_half0;        // half 1 goes to the port registers at this edge
  logic         write_half1;
  logic         write_busy;
  logic         write_hold;
  logic         port_write;
  logic [4:0]   write_slot;
  logic [127:0] write_key;

  assign fetch_event      = (frame_accept && !same_key) || early_start;
  assign fetch_event_slot = frame_accept ? {frame_link, frame_parity} : {early_link, early_parity};

  assign write_busy  = write_go || write_half0 || write_half1 || key_update_done;
  assign write_start = write_armed && key_update_valid && !write_busy;
  assign write_hold  = write_armed || write_go || write_half0;
  assign port_write  = write_go || write_half0;
  assign fetch_start = (fetch_event || fetch_pending) && !fetch_half0 && !write_start && !port_write;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      fetch_pending <= 1'b0;
      fetch_half0   <= 1'b0;
      fetch_half1   <= 1'b0;
      fetch_last    <= 1'b0;
      key_ready     <= 1'b0;
    end else begin
      fetch_pending <= (fetch_event || fetch_pending) && !fetch_start;
      fetch_half0   <= fetch_start;
      fetch_half1   <= fetch_half0;
      fetch_last    <= fetch_half1;

      // Ready only when no later fetch has been asked for, since both would land in one register.
      if (fetch_event || frame_load || confirm) begin
        key_ready <= 1'b0;
      end else if (fetch_last && !fetch_half0 && !fetch_pending) begin
        key_ready <= 1'b1;
      end
    end
  end

  // the held write, clocked while no write holds it
  logic write_key_clock;

  rxe_clock_gate u_gate_write_key (
    .clock       (clock),
    .enable      (!write_hold),
    .test_enable (scan_en),
    .gated_clock (write_key_clock)
  );

  always_ff @(posedge write_key_clock) begin
    write_slot <= key_update_slot;
    write_key  <= key_update_key;
  end

  always_ff @(posedge clock) begin
    write_armed     <= key_update_valid && !write_start && !write_busy;
    write_go        <= write_start;
    write_half0     <= write_go;
    write_half1     <= write_half0;
    key_update_done <= write_half1;

    keys_select <= port_write || fetch_start || fetch_half0;
    keys_write  <= port_write;
    keys_read   <= !port_write && (fetch_start || fetch_half0);

    if (port_write) begin
      keys_address <= {write_slot, write_half0};
    end else if (fetch_start && fetch_event) begin
      keys_address <= {fetch_event_slot, 1'b0};
    end else if (fetch_start) begin
      keys_address <= {next_link, next_parity, 1'b0};
    end else if (fetch_half0) begin
      keys_address <= {keys_address[5:1], 1'b1};
    end

    keys_write_data <= write_half0 ? write_key[127:64] : write_key[63:0];
  end

  // read data capture, the next key
  logic         key_low_clock;
  logic         key_high_clock;
  logic [63:0]  next_key_low;
  logic [63:0]  next_key_high;
  logic [127:0] next_key;

  rxe_clock_gate u_gate_key_low (
    .clock       (clock),
    .enable      (fetch_half1),
    .test_enable (scan_en),
    .gated_clock (key_low_clock)
  );

  rxe_clock_gate u_gate_key_high (
    .clock       (clock),
    .enable      (fetch_last),
    .test_enable (scan_en),
    .gated_clock (key_high_clock)
  );

  always_ff @(posedge key_low_clock) begin
    next_key_low <= keys_read_data;
  end

  always_ff @(posedge key_high_clock) begin
    next_key_high <= keys_read_data;
  end

  assign next_key = {next_key_high, next_key_low};

  // BLOCK SCHEDULE

  // A block takes 11 cycles, the load and 10 rounds. It is loaded only when a keystream
  // entry is free, and that entry stays free until the block leaves round 10.
  logic [3:0]   round;
  logic         round_early;      // block in the rounds is an early block 0
  logic [1:0]   stream_valid;
  logic         can_load;
  logic         current_load;
  logic         first_load;
  logic         block_load;
  logic         kill_round;
  logic [7:0]   block_index;
  logic [63:0]  current_nonce;
  logic [127:0] first_key;

  assign can_load     = round == 4'd0 && !(stream_valid[0] && stream_valid[1]);
  assign current_load = can_load && blocks_left != 9'd0;
  assign frame_load   = can_load && blocks_left == 9'd0 && next_frame_valid && key_ready;
  assign early_load   = can_load && blocks_left == 9'd0 && early_active && key_ready
                        && early_nonce_valid && !early_started;
  assign first_load   = frame_load || early_load;
  assign block_load   = current_load || first_load;

  assign kill_round = early_cancel && (early_load || (round_early && round != 4'd0));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      blocks_left <= 9'd0;
      block_index <= 8'd0;
      round       <= 4'd0;
      round_early <= 1'b0;
    end else begin
      if (confirm) begin
        blocks_left <= frame_blocks - 9'd1;
      end else if (frame_load) begin
        blocks_left <= next_blocks - 9'd1;
      end else if (current_load) begin
        blocks_left <= blocks_left - 9'd1;
      end

      if (first_load) begin
        block_index <= 8'd1;
      end else if (current_load) begin
        block_index <= block_index + 8'd1;
      end

      if (kill_round) begin
        round <= 4'd0;
      end else if (block_load) begin
        round <= 4'd1;
      end else if (round == 4'd10) begin
        round <= 4'd0;
      end else if (round != 4'd0) begin
        round <= round + 4'd1;
      end

      if (block_load) begin
        round_early <= early_load && !confirm;
      end else if (confirm) begin
        round_early <= 1'b0;
      end
    end
  end

  logic first_clock;

  rxe_clock_gate u_gate_first (
    .clock       (clock),
    .enable      (first_load),
    .test_enable (scan_en),
    .gated_clock (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_key     <= next_key;
    current_nonce <= next_nonce;
  end

  // ROUNDS

  logic [127:0] state;
  logic [127:0] round_key;
  logic [7:0]   round_constant;
  logic [127:0] mixed_state;
  logic [127:0] final_state;
  logic [127:0] next_round_key;
  logic [127:0] load_key;
  logic [63:0]  load_nonce;
  logic [7:0]   load_index;
  logic [127:0] counter_block;
  logic         round_clock;

  always_comb begin
    case (round)
      4'd1:    round_constant = 8'h01;
      4'd2:    round_constant = 8'h02;
      4'd3:    round_constant = 8'h04;
      4'd4:    round_constant = 8'h08;
      4'd5:    round_constant = 8'h10;
      4'd6:    round_constant = 8'h20;
      4'd7:    round_constant = 8'h40;
      4'd8:    round_constant = 8'h80;
      4'd9:    round_constant = 8'h1b;
      4'd10:   round_constant = 8'h36;
      default: round_constant = 8'h00;
    endcase
  end

  rxe_aes_round u_round (
    .state          (state),
    .round_key      (round_key),
    .round_constant (round_constant),
    .mixed_state    (mixed_state),
    .final_state    (final_state),
    .next_round_key (next_round_key)
  );

  // counter block, nonce and big-endian block number
  assign load_key      = first_load ? next_key : first_key;
  assign load_nonce    = first_load ? next_nonce : current_nonce;
  assign load_index    = first_load ? 8'd0 : block_index;
  assign counter_block = {load_index, 56'd0, load_nonce};

  // Round 10 goes to the keystream buffer, so the round registers rest in that cycle.
  rxe_clock_gate u_gate_round (
    .clock       (clock),
    .enable      (block_load || (round != 4'd0 && round != 4'd10)),
    .test_enable (scan_en),
    .gated_clock (round_clock)
  );

  always_ff @(posedge round_clock) begin
    state     <= block_load ? counter_block ^ load_key : mixed_state;
    round_key <= block_load ? load_key : next_round_key;
  end

  // KEYSTREAM BUFFER

  logic [127:0] stream_block0;
  logic [127:0] stream_block1;
  logic [1:0]   stream_early;
  logic         stream_write_pointer;
  logic         stream_read_pointer;
  logic         stream_write;
  logic         stream_drop;
  logic         stream_ready;
  logic         stream_take;
  logic [127:0] stream_head;

  assign stream_write = round == 4'd10 && !kill_round;
  assign stream_drop  = early_cancel && |(stream_valid & stream_early);
  assign stream_ready = stream_valid[stream_read_pointer] && !stream_early[stream_read_pointer];
  assign stream_head  = stream_read_pointer ? stream_block1 : stream_block0;

  logic stream0_clock;
  logic stream1_clock;

  rxe_clock_gate u_gate_stream0 (
    .clock       (clock),
    .enable      (stream_write && !stream_write_pointer),
    .test_enable (scan_en),
    .gated_clock (stream0_clock)
  );

  rxe_clock_gate u_gate_stream1 (
    .clock       (clock),
    .enable      (stream_write && stream_write_pointer),
    .test_enable (scan_en),
    .gated_clock (stream1_clock)
  );

  always_ff @(posedge stream0_clock) begin
    stream_block0 <= final_state;
  end

  always_ff @(posedge stream1_clock) begin
    stream_block1 <= final_state;
  end

  for (genvar i = 0; i < 2; i++) begin : g_stream
    always_ff @(posedge clock or negedge reset_n) begin
      if (!reset_n) begin
        stream_valid[i] <= 1'b0;
        stream_early[i] <= 1'b0;
      end else if (stream_write && stream_write_pointer == i) begin
        stream_valid[i] <= 1'b1;
        stream_early[i] <= round_early && !confirm;
      end else if (stream_take && stream_read_pointer == i) begin
        stream_valid[i] <= 1'b0;
      end else if (stream_drop && stream_early[i]) begin
        stream_valid[i] <= 1'b0;
        stream_early[i] <= 1'b0;
      end else if (confirm) begin
        stream_early[i] <= 1'b0;
      end
    end
  end

  // An early block is always the youngest entry, so dropping it steps the write pointer back.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stream_write_pointer <= 1'b0;
      stream_read_pointer  <= 1'b0;
    end else begin
      stream_write_pointer <= stream_write_pointer ^ stream_write ^ stream_drop;
      stream_read_pointer  <= stream_read_pointer ^ stream_take;
    end
  end

  // XOR AND PLAIN OUTPUT

  // The even beat of a block waits in the hold register. The block is XORed whole when its
  // odd beat is offered, or alone when the even beat is the frame's last.
  logic        hold_valid;
  logic        hold_last;
  logic        hold_half;
  logic        hold_error;
  logic [63:0] hold_data;
  logic        hold_take;
  logic        xor_ready;
  logic        xor_pair;
  logic        xor_single;
  logic        plain_second;
  logic        second_last;
  logic        second_half;
  logic        second_error;
  logic [63:0] second_data;
  logic        plain_shift;
  logic        hold_clock;
  logic        plain_clock;

  assign xor_ready     = stream_ready && !plain_valid;
  assign payload_ready = !hold_valid || (!hold_last && xor_ready);
  assign hold_take     = payload_valid && !hold_valid;
  assign xor_pair      = hold_valid && !hold_last && payload_valid && xor_ready;
  assign xor_single    = hold_valid && hold_last && xor_ready;
  assign stream_take   = xor_pair || xor_single;
  assign plain_shift   = plain_valid && plain_ready && plain_second;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      hold_valid <= 1'b0;
      hold_last  <= 1'b0;
      hold_half  <= 1'b0;
      hold_error <= 1'b0;
    end else if (hold_take) begin
      hold_valid <= 1'b1;
      hold_last  <= payload_last;
      hold_half  <= payload_half;
      hold_error <= payload_error;
    end else if (stream_take) begin
      hold_valid <= 1'b0;
    end
  end

  rxe_clock_gate u_gate_hold (
    .clock       (clock),
    .enable      (hold_take),
    .test_enable (scan_en),
    .gated_clock (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_data <= payload_data;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      plain_valid  <= 1'b0;
      plain_second <= 1'b0;
      plain_last   <= 1'b0;
      plain_half   <= 1'b0;
      plain_error  <= 1'b0;
    end else if (stream_take) begin
      plain_valid  <= 1'b1;
      plain_second <= xor_pair;
      plain_last   <= hold_last;
      plain_half   <= hold_half;
      plain_error  <= hold_error;
    end else if (plain_shift) begin
      plain_second <= 1'b0;
      plain_last   <= second_last;
      plain_half   <= second_half;
      plain_error  <= second_error;
    end else if (plain_ready) begin
      plain_valid <= 1'b0;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      second_last  <= 1'b0;
      second_half  <= 1'b0;
      second_error <= 1'b0;
    end else if (xor_pair) begin
      second_last  <= payload_last;
      second_half  <= payload_half;
      second_error <= payload_error;
    end
  end

  rxe_clock_gate u_gate_plain (
    .clock       (clock),
    .enable      (stream_take || plain_shift),
    .test_enable (scan_en),
    .gated_clock (plain_clock)
  );

  always_ff @(posedge plain_clock) begin
    plain_data  <= stream_take ? hold_data ^ stream_head[63:0] : second_data;
    second_data <= payload_data ^ stream_head[127:64];
  end

endmodule
