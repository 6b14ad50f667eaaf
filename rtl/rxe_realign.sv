// Buffer reader: reads released frames from the banks and realigns their payload into 64-bit beats.
module rxe_realign (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        release_valid,
  output logic        release_ready,
  input  logic        release_channel,
  input  logic [7:0]  release_index,
  input  logic [9:0]  release_address,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0] release_sequence,  // the header holds it too
  input  logic [5:0]  release_flow,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic        read0_request,
  output logic [9:0]  read0_address,
  input  logic        read0_grant,
  output logic        read1_request,
  output logic [9:0]  read1_address,
  input  logic        read1_grant,
  input  logic [63:0] buf0_a_read_data,
  input  logic [63:0] buf0_b_read_data,
  input  logic [63:0] buf1_a_read_data,
  input  logic [63:0] buf1_b_read_data,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] write0_pointer,  // bit 10 is not needed against a 10-bit start
  input  logic [10:0] write1_pointer,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]  status0_index,
  input  logic        status0_error,
  output logic [7:0]  status1_index,
  input  logic        status1_error,

  output logic        left_valid,
  output logic        left_channel,
  output logic [7:0]  left_index,

  output logic        frame_valid,
  input  logic        frame_ready,
  output logic [3:0]  frame_link,
  output logic        frame_parity,
  output logic [63:0] frame_nonce,
  output logic        frame_channel,
  output logic [11:0] frame_sequence,
  output logic [10:0] frame_length,

  output logic        payload_valid,
  input  logic        payload_ready,
  output logic [63:0] payload_data,
  output logic        payload_last,
  output logic        payload_half,
  output logic        payload_error
);

  localparam int DEPTH = 4;  // payload beats held or on their way

  localparam logic [1:0] KIND_HEADER  = 2'd0;  // header and nonce word 1
  localparam logic [1:0] KIND_NONCE   = 2'd1;  // nonce word 2 and payload word 3
  localparam logic [1:0] KIND_PAYLOAD = 2'd2;

  typedef struct packed {
    logic       channel;
    logic       bank;
    logic [1:0] kind;
    logic       parity;
    logic [8:0] offset;
    logic       reserve_two;  // two beats reserved
    logic       error;
  } tag_t;

  // RELEASE SLOTS

  logic        next_valid;
  logic        next_channel;
  logic [7:0]  next_index;
  logic [9:0]  next_address;
  logic        next_parity;
  logic [1:0]  next_reads;  // header reads issued
  logic        current_valid;
  logic        current_channel;
  logic [7:0]  current_index;
  logic [9:0]  current_address;
  logic        current_parity;
  logic [9:0]  current_offset;  // next buffer word to read
  logic        release_parity;  // alternates from frame to frame
  logic        header_busy;  // header reads on their way to the frame register

  // per frame parity, filled as the header reads come back
  logic [1:0]  length_known;
  logic [8:0]  last_offset [2];
  logic [1:0]  length_even;
  logic [31:0] first_half [2];

  // read data arriving at the realign step
  /* verilator lint_off UNUSEDSIGNAL */
  tag_t        tag;  // its bank bit is spent by then
  /* verilator lint_on UNUSEDSIGNAL */
  logic        arrive_header;
  logic        arrive_nonce;
  logic        arrive_payload;

  // WRITE PROGRESS

  logic [9:0] next_written;
  logic [9:0] current_written;
  logic       nonce_readable;
  logic       current_readable;

  // Ingress reports a frame only after its first buffer word is written, so a difference of
  // zero can only mean that the whole buffer has been written since the frame start.
  assign next_written     = (next_channel ? write1_pointer[9:0] : write0_pointer[9:0]) - next_address;
  assign current_written  = (current_channel ? write1_pointer[9:0] : write0_pointer[9:0]) - current_address;
  assign nonce_readable   = (next_written == 10'd0) || (next_written > 10'd1);
  assign current_readable = (current_written == 10'd0) || (current_offset < current_written);

  // READ REQUEST

  logic        request0;
  logic        request1;
  logic [9:0]  request_address;
  logic [1:0]  request_kind;
  logic        request_parity;
  logic [8:0]  request_offset;
  logic        request_reserve_two;
  logic        request_valid;
  logic        granted;
  logic        request_free;

  assign read0_request = request0;
  assign read1_request = request1;
  assign read0_address = request_address;
  assign read1_address = request_address;
  assign request_valid = request0 || request1;
  assign granted       = (request0 && read0_grant) || (request1 && read1_grant);
  assign request_free  = !request_valid || granted;

  logic        header_free;
  logic        slot_header;
  logic        release_header;
  logic        payload_within;
  logic        payload_double;
  logic [2:0]  payload_beats;
  logic        payload_possible;
  logic        load_slot_header;
  logic        load_release_header;
  logic        load_payload;
  logic        release_take;
  logic        current_free;
  logic        transition;
  logic        left_fire;
  logic        current_error;
  logic [2:0]  reserved;  // payload buffer entries in use or promised to reads
  logic        pop;

  assign header_free    = !frame_valid && !header_busy;
  assign slot_header    = next_valid && (((next_reads == 2'd0) && header_free)
                                         || ((next_reads == 2'd1) && nonce_readable));
  assign release_header = release_valid && !next_valid && header_free;

  // Until the header is back the length is unknown, so only words 2 and 3, which hold the
  // first two beats, are read ahead of it, each with room for two beats.
  assign payload_within   = length_known[current_parity] ? (current_offset <= {1'b0, last_offset[current_parity]})
                                                         : (current_offset <= 10'd3);
  assign payload_double   = !length_known[current_parity]
                            || ((current_offset == {1'b0, last_offset[current_parity]}) && length_even[current_parity]);
  assign payload_beats    = payload_double ? 3'd2 : 3'd1;
  assign payload_possible = current_valid && payload_within && current_readable
                            && ((reserved + payload_beats - {2'd0, pop}) <= 3'(DEPTH));

  // header reads of the next frame go first
  assign load_slot_header    = request_free && slot_header;
  assign load_release_header = request_free && !slot_header && release_header;
  assign load_payload        = request_free && !slot_header && !release_header && payload_possible;

  assign release_ready = !next_valid;
  assign release_take  = release_valid && !next_valid;

  // the last read must have left the request register
  assign left_fire    = current_valid && length_known[current_parity]
                        && (current_offset > {1'b0, last_offset[current_parity]})
                        && !(request_valid && (request_kind == KIND_PAYLOAD));
  assign current_free = !current_valid || left_fire;
  assign transition   = next_valid && current_free
                        && ((next_reads == 2'd2) || (load_slot_header && (next_reads == 2'd1)));

  assign status0_index = current_index;
  assign status1_index = current_index;
  assign current_error = current_channel ? status1_error : status0_error;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_valid     <= 1'b0;
      next_reads     <= 2'd0;
      current_valid  <= 1'b0;
      current_offset <= 10'd0;
      release_parity <= 1'b0;
      header_busy    <= 1'b0;
    end else begin
      if (release_take) begin
        next_valid     <= 1'b1;
        next_reads     <= load_release_header ? 2'd1 : 2'd0;
        release_parity <= !release_parity;
      end else if (transition) begin
        next_valid <= 1'b0;
      end else if (load_slot_header) begin
        next_reads <= next_reads + 2'd1;
      end

      if (transition) begin
        current_valid  <= 1'b1;
        current_offset <= 10'd2;
      end else if (left_fire) begin
        current_valid <= 1'b0;
      end else if (load_payload) begin
        current_offset <= current_offset + 10'd1;
      end

      if (load_release_header || (load_slot_header && (next_reads == 2'd0))) begin
        header_busy <= 1'b1;
      end else if (arrive_nonce) begin
        header_busy <= 1'b0;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (release_take) begin
      next_channel <= release_channel;
      next_index   <= release_index;
      next_address <= release_address;
      next_parity  <= release_parity;
    end
    if (transition) begin
      current_channel <= next_channel;
      current_index   <= next_index;
      current_address <= next_address;
      current_parity  <= next_parity;
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      request0 <= 1'b0;
      request1 <= 1'b0;
    end else if (load_slot_header) begin
      request0 <= !next_channel;
      request1 <= next_channel;
    end else if (load_release_header) begin
      request0 <= !release_channel;
      request1 <= release_channel;
    end else if (load_payload) begin
      request0 <= !current_channel;
      request1 <= current_channel;
    end else if (granted) begin
      request0 <= 1'b0;
      request1 <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (load_slot_header) begin
      request_address <= next_address + {8'd0, next_reads};
      request_kind    <= (next_reads == 2'd0) ? KIND_HEADER : KIND_NONCE;
      request_parity  <= next_parity;
    end else if (load_release_header) begin
      request_address <= release_address;
      request_kind    <= KIND_HEADER;
      request_parity  <= release_parity;
    end else if (load_payload) begin
      request_address <= current_address + current_offset;
      request_kind    <= KIND_PAYLOAD;
      request_parity  <= current_parity;
      request_offset  <= current_offset[8:0];
      request_reserve_two  <= payload_double;
    end
  end

  // LEFT

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      left_valid <= 1'b0;
    end else begin
      left_valid <= left_fire;
    end
  end

  always_ff @(posedge clock) begin
    if (left_fire) begin
      left_channel <= current_channel;
      left_index   <= current_index;
    end
  end

  // READ PIPELINE

  // Stage 0 holds a read granted at the edge before; the bank samples it one edge later and
  // the capture register takes the data at the edge after that (stage 2). The frame status
  // is taken with the grant: a payload read waits for its word to be written, and the
  // status is final once the last one is, while the current frame cannot change under a
  // read that is still requested.
  logic [3:0]  stage_valid;
  tag_t        stage_tag [4];
  logic [63:0] bank_data [4];
  logic [63:0] capture [4];
  logic [63:0] select_data [2];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= 4'd0;
    end else begin
      stage_valid <= {stage_valid[2:0], granted};
    end
  end

  always_ff @(posedge clock) begin
    stage_tag[0] <= '{channel: request1,
                      bank:    request_address[0],
                      kind:    request_kind,
                      parity:  request_parity,
                      offset:  request_offset,
                      reserve_two: request_reserve_two,
                      error:   current_error};
    stage_tag[1] <= stage_tag[0];
    stage_tag[2] <= stage_tag[1];
    stage_tag[3] <= stage_tag[2];
  end

  assign bank_data[0] = buf0_a_read_data;
  assign bank_data[1] = buf0_b_read_data;
  assign bank_data[2] = buf1_a_read_data;
  assign bank_data[3] = buf1_b_read_data;

  // capture at the macros, no logic in front
  for (genvar bank = 0; bank < 4; bank++) begin : g_capture
    logic        capture_enable;
    logic        capture_clock;
    logic [63:0] captured;

    assign capture_enable = stage_valid[1] && ({stage_tag[1].channel, stage_tag[1].bank} == 2'(bank));

    rxe_clock_gate u_gate (
      .clock       (clock),
      .enable      (capture_enable),
      .test_enable (scan_en),
      .gated_clock (capture_clock)
    );

    always_ff @(posedge capture_clock) begin
      captured <= bank_data[bank];
    end

    assign capture[bank] = captured;
  end

  // bank select next to each channel's banks
  for (genvar channel = 0; channel < 2; channel++) begin : g_select
    logic        select_enable;
    logic        select_clock;
    logic [63:0] selected;

    assign select_enable = stage_valid[2] && (stage_tag[2].channel == 1'(channel));

    rxe_clock_gate u_gate (
      .clock       (clock),
      .enable      (select_enable),
      .test_enable (scan_en),
      .gated_clock (select_clock)
    );

    always_ff @(posedge select_clock) begin
      selected <= stage_tag[2].bank ? capture[2 * channel + 1] : capture[2 * channel];
    end

    assign select_data[channel] = selected;
  end

  // REALIGN

  // The channel select and the 32-bit shift share one step: the shift is only wiring and a
  // carried half word, and a separate step would cost a cycle of latency.
  logic [63:0] word;
  logic        beyond;
  logic        final_word;
  logic        two_beats;
  logic [31:0] carry;
  logic [31:0] lower;
  logic [63:0] beat_first;
  logic [63:0] beat_second;
  logic [1:0]  push_count;
  logic [2:0]  refund;

  assign tag            = stage_tag[3];
  assign word           = tag.channel ? select_data[1] : select_data[0];
  assign arrive_header  = stage_valid[3] && (tag.kind == KIND_HEADER);
  assign arrive_nonce   = stage_valid[3] && (tag.kind == KIND_NONCE);
  assign arrive_payload = stage_valid[3] && (tag.kind == KIND_PAYLOAD);
  assign beyond         = tag.offset > last_offset[tag.parity];
  assign final_word     = tag.offset == last_offset[tag.parity];
  assign two_beats      = final_word && length_even[tag.parity];
  assign lower          = (tag.offset == 9'd2) ? first_half[tag.parity] : carry;
  assign beat_first     = {word[31:0], lower};
  assign beat_second    = {32'd0, word[63:32]};
  assign push_count     = (arrive_payload && !beyond) ? (two_beats ? 2'd2 : 2'd1) : 2'd0;
  assign refund         = arrive_payload ? ((tag.reserve_two ? 3'd2 : 3'd1) - {1'b0, push_count}) : 3'd0;

  always_ff @(posedge clock) begin
    if (arrive_payload && !beyond) begin
      carry <= word[63:32];
    end
  end

  // FRAME REGISTER

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      frame_valid  <= 1'b0;
      length_known <= 2'd0;
    end else begin
      if (arrive_nonce) begin
        frame_valid <= 1'b1;
      end else if (frame_ready) begin
        frame_valid <= 1'b0;
      end

      for (int parity = 0; parity < 2; parity++) begin
        if (arrive_header && (tag.parity == 1'(parity))) begin
          length_known[parity] <= 1'b1;
        end else if (release_take && (release_parity == 1'(parity))) begin
          length_known[parity] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clock) begin
    if (arrive_header) begin
      frame_link              <= word[30:27];
      frame_parity            <= word[24];
      frame_sequence          <= word[23:12];
      frame_length            <= word[10:0];
      frame_nonce[31:0]       <= word[63:32];
      frame_channel           <= tag.channel;
      last_offset[tag.parity] <= word[9:1] - {8'd0, !word[0]};
      length_even[tag.parity] <= !word[0];
    end
    if (arrive_nonce) begin
      frame_nonce[63:32]     <= word[31:0];
      first_half[tag.parity] <= word[63:32];
    end
  end

  // PAYLOAD BUFFER

  logic [63:0]      buffer_data [DEPTH];
  logic             buffer_last [DEPTH];
  logic             buffer_half [DEPTH];
  logic             buffer_error [DEPTH];
  logic [1:0]       buffer_write;
  logic [1:0]       buffer_read;
  logic [2:0]       buffer_count;

  assign pop = payload_valid && payload_ready;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_buffer
    logic        first_here;
    logic        second_here;
    logic        entry_clock;
    logic [63:0] entry_data;
    logic        entry_last;
    logic        entry_half;
    logic        entry_error;

    assign first_here  = (push_count != 2'd0) && (buffer_write == 2'(entry));
    assign second_here = (push_count == 2'd2) && ((buffer_write + 2'd1) == 2'(entry));

    rxe_clock_gate u_gate (
      .clock       (clock),
      .enable      (first_here || second_here),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry_data  <= second_here ? beat_second : beat_first;
      entry_last  <= second_here || (final_word && !two_beats);
      entry_half  <= second_here;
      entry_error <= (second_here || !two_beats) && final_word && tag.error;
    end

    assign buffer_data[entry]  = entry_data;
    assign buffer_last[entry]  = entry_last;
    assign buffer_half[entry]  = entry_half;
    assign buffer_error[entry] = entry_error;
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      buffer_write <= 2'd0;
      buffer_read  <= 2'd0;
      buffer_count <= 3'd0;
      reserved     <= 3'd0;
    end else begin
      buffer_write <= buffer_write + push_count;
      buffer_read  <= buffer_read + {1'b0, pop};
      buffer_count <= buffer_count + {1'b0, push_count} - {2'd0, pop};
      reserved     <= reserved + (load_payload ? payload_beats : 3'd0) - refund - {2'd0, pop};
    end
  end

  assign payload_valid = (buffer_count != 3'd0);
  assign payload_data  = buffer_data[buffer_read];
  assign payload_last  = buffer_last[buffer_read];
  assign payload_half  = buffer_half[buffer_read];
  assign payload_error = buffer_error[buffer_read];

endmodule
