// Splits decrypted frames into packets and moves each packet to lane 0.
module rxe_deagg (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        plain_valid,
  output logic        plain_ready,
  input  logic [63:0] plain_data,
  input  logic        plain_last,
  input  logic        plain_half,
  input  logic        plain_error,
  output logic        packet_valid,
  input  logic        packet_ready,
  output logic [63:0] packet_data,
  output logic        packet_start,
  output logic        packet_end,
  output logic [3:0]  packet_bytes,
  output logic        packet_error,
  output logic        count_frame_error
);

  typedef enum logic [1:0] {
    PHASE_HEADER,
    PHASE_PACKET,
    PHASE_DISCARD
  } phase_t;

  phase_t      phase;
  logic [10:0] words_left;     // words of the packet not yet taken
  logic [2:0]  tail_bytes;     // packet length modulo 8
  logic [47:0] lengths;        // lengths of the packets after this one
  logic [2:0]  packets_left;   // packets after this one
  logic        held_valid;     // held word opens the next output beat
  logic [31:0] held_word;
  logic        skip_low;       // low word of the input beat already used
  logic        started;        // first beat of the packet sent

  // INPUT WORDS

  logic [31:0] word_low;
  logic [31:0] word_high;
  logic [1:0]  available;
  logic [31:0] first_word;

  assign word_low   = plain_data[31:0];
  assign word_high  = plain_data[63:32];
  assign first_word = skip_low ? word_high : word_low;

  always_comb begin
    if (skip_low || (plain_last && plain_half)) begin
      available = 2'd1;
    end else begin
      available = 2'd2;
    end
  end

  // AGGREGATION HEADER

  logic [3:0]  header_count;
  logic        header_valid;
  logic [11:0] first_length;

  assign header_count = plain_data[63:60];
  assign first_length = plain_data[11:0];

  always_comb begin
    header_valid = (header_count >= 4'd1) && (header_count <= 4'd5) && (available == 2'd2);
    for (int index = 0; index < 5; index++) begin
      if ((4'(index) < header_count) && (plain_data[12 * index +: 12] == 12'd0)) begin
        header_valid = 1'b0;
      end
    end
  end

  // OUTPUT BEAT

  // A beat takes the held word and one input word, two input words, or one input word alone.
  logic        take_two;
  logic        single_word;
  logic [31:0] out_low;
  logic [31:0] out_high;
  logic [10:0] words_after;
  logic [1:0]  words_taken;
  logic        rest;
  logic        packet_done;
  logic        frame_ends;
  logic        hold_only;
  logic        beat_end;
  logic        beat_error;

  assign take_two    = !held_valid && (available == 2'd2) && (words_left >= 11'd2);
  assign single_word = !held_valid && !take_two;
  assign out_low     = held_valid ? held_word : first_word;
  assign out_high    = single_word ? 32'd0 : (held_valid ? word_low : word_high);
  assign words_taken = take_two ? 2'd2 : 2'd1;
  assign words_after = words_left - 11'(words_taken);
  assign rest        = (available != words_taken);
  assign packet_done = (words_after == 11'd0);
  assign frame_ends  = plain_last && !rest;
  assign hold_only   = single_word && !packet_done && !plain_last;
  assign beat_end    = packet_done || frame_ends;

  // The last delivered packet of a frame carries the frame's error: an ingress error, a cut by the
  // frame's end, packets listed but missing, or words left over after the listed packets.
  assign beat_error = (frame_ends && (plain_error || !packet_done || (packets_left != 3'd0)))
                   || (packet_done && (packets_left == 3'd0) && !frame_ends);

  logic [3:0]  beat_bytes;
  logic [63:0] beat_mask;

  always_comb begin
    if (!beat_end) begin
      beat_bytes = 4'd8;
    end else if (packet_done) begin
      beat_bytes = (tail_bytes == 3'd0) ? 4'd8 : {1'b0, tail_bytes};
    end else begin
      beat_bytes = single_word ? 4'd4 : 4'd8;
    end
    for (int lane = 0; lane < 8; lane++) begin
      beat_mask[8 * lane +: 8] = (4'(lane) < beat_bytes) ? 8'hFF : 8'h00;
    end
  end

  // NEXT PACKET

  logic [11:0] next_length;
  logic [10:0] next_words;

  assign next_length = lengths[11:0];
  assign next_words  = 11'((13'(next_length) + 13'd3) >> 2);

  // STEP CONTROL

  logic output_free;
  logic emit;
  logic consume;
  logic advance;

  assign output_free = !packet_valid || packet_ready;
  assign emit        = (phase == PHASE_PACKET) && !hold_only;

  always_comb begin
    consume = 1'b1;
    if (phase == PHASE_PACKET && emit) begin
      if (!beat_end && held_valid && rest) begin
        consume = (words_after >= 11'd2) && !plain_last;
      end else if (beat_end && rest && (packets_left != 3'd0)) begin
        consume = (next_words >= 11'd2) && !plain_last;
      end
    end
  end

  assign advance     = plain_valid && (!emit || output_free);
  assign plain_ready = advance && consume;

  // STATE

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      phase             <= PHASE_HEADER;
      words_left        <= 11'd0;
      tail_bytes        <= 3'd0;
      lengths           <= 48'd0;
      packets_left      <= 3'd0;
      held_valid        <= 1'b0;
      held_word         <= 32'd0;
      skip_low          <= 1'b0;
      started           <= 1'b0;
      count_frame_error <= 1'b0;
    end else begin
      count_frame_error <= 1'b0;

      if (advance) begin
        case (phase)
          PHASE_HEADER: begin
            if (!header_valid || plain_last) begin
              count_frame_error <= plain_last;
              phase             <= plain_last ? PHASE_HEADER : PHASE_DISCARD;
            end else begin
              phase        <= PHASE_PACKET;
              words_left   <= 11'((13'(first_length) + 13'd3) >> 2);
              tail_bytes   <= first_length[2:0];
              lengths      <= plain_data[59:12];
              packets_left <= 3'(header_count - 4'd1);
              held_valid   <= 1'b0;
              skip_low     <= 1'b0;
              started      <= 1'b0;
            end
          end

          PHASE_DISCARD: begin
            if (plain_last) begin
              count_frame_error <= 1'b1;
              phase             <= PHASE_HEADER;
            end
          end

          default: begin
            if (hold_only) begin
              held_valid <= 1'b1;
              held_word  <= first_word;
              skip_low   <= 1'b0;
              words_left <= words_after;
            end else if (!beat_end) begin
              started <= 1'b1;
              if (held_valid && rest && consume) begin
                held_word  <= word_high;
                words_left <= words_after - 11'd1;
              end else begin
                held_valid <= 1'b0;
                skip_low   <= !consume;
                words_left <= words_after;
              end
            end else begin
              started           <= 1'b0;
              held_valid        <= 1'b0;
              skip_low          <= 1'b0;
              count_frame_error <= beat_error && plain_last && consume;
              if (frame_ends) begin
                phase <= PHASE_HEADER;
              end else if (packets_left == 3'd0) begin
                phase <= plain_last ? PHASE_HEADER : PHASE_DISCARD;
              end else begin
                words_left   <= next_words;
                tail_bytes   <= next_length[2:0];
                lengths      <= {12'd0, lengths[47:12]};
                packets_left <= packets_left - 3'd1;
                if (rest && consume) begin
                  held_valid <= 1'b1;
                  held_word  <= word_high;
                  words_left <= next_words - 11'd1;
                end else begin
                  skip_low <= rest;
                end
              end
            end
          end
        endcase
      end
    end
  end

  // OUTPUT REGISTER

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      packet_valid <= 1'b0;
      packet_data  <= 64'd0;
      packet_start <= 1'b0;
      packet_end   <= 1'b0;
      packet_bytes <= 4'd0;
      packet_error <= 1'b0;
    end else if (output_free) begin
      packet_valid <= advance && emit;
      if (advance && emit) begin
        packet_data  <= {out_high, out_low} & beat_mask;
        packet_start <= !started;
        packet_end   <= beat_end;
        packet_bytes <= beat_bytes;
        packet_error <= beat_end && beat_error;
      end
    end
  end

endmodule
