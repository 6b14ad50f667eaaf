// Ingress channel: port register, frame rules, buffer writer and bank arbiter.
module rxe_ingress #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int CHANNEL = 0  // both channels are built alike
  /* verilator lint_on UNUSEDPARAM */
) (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        ing_valid,
  output logic        ing_ready,
  input  logic [31:0] ing_data,
  input  logic        ing_start,
  input  logic        ing_end,

  output logic        bank_a_select,
  output logic        bank_a_write,
  output logic        bank_a_read,
  output logic [8:0]  bank_a_address,
  output logic [63:0] bank_a_write_data,
  output logic [1:0]  bank_a_write_mask,
  output logic        bank_b_select,
  output logic        bank_b_write,
  output logic        bank_b_read,
  output logic [8:0]  bank_b_address,
  output logic [63:0] bank_b_write_data,
  output logic [1:0]  bank_b_write_mask,

  input  logic        read_request,
  input  logic [9:0]  read_address,
  output logic        read_grant,
  output logic [10:0] write_pointer,
  input  logic [10:0] reclaim_pointer,
  input  logic [8:0]  ring_used,
  input  logic [7:0]  status_index,
  output logic        status_error,

  output logic        arrival_valid,
  output logic [5:0]  arrival_flow,
  output logic [11:0] arrival_sequence,
  output logic [7:0]  arrival_index,
  output logic [9:0]  arrival_address,
  output logic        hold_space,
  output logic        hold_management,
  input  logic        flush_hold,

  output logic        early_header_valid,
  output logic [3:0]  early_link,
  output logic        early_parity,
  output logic [11:0] early_sequence,
  output logic        early_nonce_valid,
  output logic [63:0] early_nonce,

  output logic        management_valid,
  input  logic        management_ready,
  output logic [31:0] management_data,
  output logic        management_start,
  output logic        management_end,

  output logic        count_frame,
  output logic        count_frame_error
);

  localparam logic [1:0] MODE_IDLE       = 2'd0;
  localparam logic [1:0] MODE_DATA       = 2'd1;
  localparam logic [1:0] MODE_MANAGEMENT = 2'd2;
  localparam logic [1:0] MODE_DISCARD    = 2'd3;

  localparam logic [2:0] KIND_DISCARD    = 3'd0;
  localparam logic [2:0] KIND_HEADER     = 3'd1;
  localparam logic [2:0] KIND_BAD_HEADER = 3'd2;
  localparam logic [2:0] KIND_DATA       = 3'd3;
  localparam logic [2:0] KIND_MANAGEMENT = 3'd4;

  localparam logic [1:0] WRITER_IDLE       = 2'd0;
  localparam logic [1:0] WRITER_DATA       = 2'd1;
  localparam logic [1:0] WRITER_PAD        = 2'd2;
  localparam logic [1:0] WRITER_MANAGEMENT = 2'd3;

  localparam logic [1:0] HELD_EMPTY   = 2'd0;
  localparam logic [1:0] HELD_WAITING = 2'd1;  // not yet known to be the last word
  localparam logic [1:0] HELD_OFFERED = 2'd2;

  typedef struct packed {
    logic [2:0] kind;
    logic       close;  // start word that ends the open frame early
    logic       last;
    logic       early;  // data frame ends before its length
    logic       cut;    // length reached without end
  } tag_t;

  // PORT REGISTER

  logic        port_valid;
  logic        port_ready;  // ready of the cycle the port word was offered in
  logic [31:0] port_data;
  logic        port_start;
  logic        port_end;
  logic        word_in;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      port_valid <= 1'b0;
      port_ready <= 1'b0;
      port_start <= 1'b0;
      port_end   <= 1'b0;
    end else begin
      port_valid <= ing_valid;
      port_ready <= ing_ready;
      port_start <= ing_start;
      port_end   <= ing_end;
    end
  end

  always_ff @(posedge clock) begin
    port_data <= ing_data;
  end

  assign word_in = port_valid && port_ready;

  // FRAME RULES

  logic [1:0]  mode;
  logic [1:0]  mode_next;
  logic [10:0] remaining;  // words of the open frame still to come
  logic [10:0] remaining_next;
  logic [1:0]  body_count;  // body words seen, saturating at 3
  logic [1:0]  body_count_next;
  logic [31:0] nonce_low;
  tag_t        word_tag;
  logic [1:0]  pad_causes;
  logic [10:0] port_length;
  logic        port_management;
  logic        port_length_good;

  assign port_length      = port_data[10:0];
  assign port_management  = port_data[31];
  assign port_length_good = (port_length >= 11'd6) && (port_length <= 11'd1024);

  always_comb begin
    word_tag        = '{kind: KIND_DISCARD, default: 1'b0};
    mode_next       = mode;
    remaining_next  = remaining;
    body_count_next = body_count;
    pad_causes      = 2'd0;

    if (word_in && port_start) begin
      word_tag.close  = (mode == MODE_DATA) || (mode == MODE_MANAGEMENT);
      pad_causes      = {1'b0, mode == MODE_DATA};
      remaining_next  = port_length - 11'd1;
      body_count_next = 2'd0;

      if (port_management) begin
        word_tag.kind = KIND_MANAGEMENT;
        if (port_end) begin
          word_tag.last = 1'b1;
          mode_next     = MODE_IDLE;
        end else if (port_length <= 11'd1) begin
          word_tag.last = 1'b1;
          word_tag.cut  = 1'b1;
          mode_next     = MODE_DISCARD;
        end else begin
          mode_next = MODE_MANAGEMENT;
        end
      end else if (port_length_good) begin
        word_tag.kind = KIND_HEADER;
        if (port_end) begin
          word_tag.last  = 1'b1;
          word_tag.early = 1'b1;
          pad_causes     = pad_causes + 2'd1;
          mode_next      = MODE_IDLE;
        end else begin
          mode_next = MODE_DATA;
        end
      end else begin
        word_tag.kind = KIND_BAD_HEADER;
        mode_next     = port_end ? MODE_IDLE : MODE_DISCARD;
      end
    end else if (word_in) begin
      if ((mode == MODE_DATA) || (mode == MODE_MANAGEMENT)) begin
        word_tag.kind  = (mode == MODE_DATA) ? KIND_DATA : KIND_MANAGEMENT;
        remaining_next = remaining - 11'd1;
        if (body_count != 2'd3) begin
          body_count_next = body_count + 2'd1;
        end
        if (port_end) begin
          word_tag.last  = 1'b1;
          word_tag.early = (mode == MODE_DATA) && (remaining != 11'd1);
          pad_causes     = {1'b0, word_tag.early};
          mode_next      = MODE_IDLE;
        end else if (remaining == 11'd1) begin
          word_tag.last = 1'b1;
          word_tag.cut  = 1'b1;
          mode_next     = MODE_DISCARD;
        end
      end else if ((mode == MODE_DISCARD) && port_end) begin
        mode_next = MODE_IDLE;
      end
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      mode       <= MODE_IDLE;
      remaining  <= 11'd0;
      body_count <= 2'd0;
    end else begin
      mode       <= mode_next;
      remaining  <= remaining_next;
      body_count <= body_count_next;
    end
  end

  // EARLY KEY AND NONCE

  always_ff @(posedge clock) begin
    if (word_in && !port_start && (mode == MODE_DATA) && (body_count == 2'd0)) begin
      nonce_low <= port_data;
    end
  end

  // The AES unit takes these straight from the port register, so that its key address is
  // registered one edge after the header is.
  assign early_header_valid = word_in && port_start && !port_management && port_length_good;
  assign early_link         = port_data[30:27];
  assign early_parity       = port_data[24];
  assign early_sequence     = port_data[23:12];
  assign early_nonce_valid  = word_in && !port_start && (mode == MODE_DATA) && (body_count == 2'd1);
  assign early_nonce        = {port_data, nonce_low};

  // SKID BUFFER

  // Every word is written at the write slot whether or not it is taken at once, so the
  // entries do not wait for the writer's decision.
  logic [1:0]  skid_count;
  logic        skid_write;  // slot the next word goes to
  logic        skid_read;  // slot of the head word
  logic [31:0] skid_data [2];
  tag_t        skid_tag [2];
  logic        head_valid;
  logic [31:0] head_data;
  tag_t        head_tag;
  logic        pop;
  logic [2:0]  committed;
  logic [2:0]  pad_pending;  // padding jobs seen at the port and not yet written
  logic [2:0]  pad_pending_next;
  logic        pad_done;

  assign head_valid = (skid_count != 2'd0) || word_in;
  assign head_data  = (skid_count != 2'd0) ? skid_data[skid_read] : port_data;
  assign head_tag   = (skid_count != 2'd0) ? skid_tag[skid_read] : word_tag;

  always_ff @(posedge clock) begin
    if (word_in) begin
      skid_data[skid_write] <= port_data;
      skid_tag[skid_write]  <= word_tag;
    end
  end

  // Words held, in the port register, and possibly arriving at the next edge must fit the
  // two entries, so ready can come from a flop.
  assign committed        = {1'b0, skid_count} + {2'd0, word_in} + {2'd0, ing_ready} - {2'd0, pop};
  assign pad_pending_next = pad_pending + {1'b0, pad_causes} - {2'd0, pad_done};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      skid_count  <= 2'd0;
      skid_write  <= 1'b0;
      skid_read   <= 1'b0;
      pad_pending <= 3'd0;
      ing_ready   <= 1'b0;
    end else begin
      skid_count  <= skid_count + {1'b0, word_in} - {1'b0, pop};
      skid_write  <= skid_write ^ word_in;
      skid_read   <= skid_read ^ pop;
      pad_pending <= pad_pending_next;
      ing_ready   <= (committed <= 3'd1) && (pad_pending_next == 3'd0);
    end
  end

  // SPACE

  logic [2:0]  arrival_history;
  logic        arrival_recent;  // arrival that the ring count may not show yet
  logic [10:0] frame_start;
  logic [10:0] allocated;  // buffer start of the next frame
  logic [10:0] oldest;
  logic [10:0] free_words;
  logic [10:0] free_words_next;
  logic        ring_free;
  logic        ring_free_next;
  logic [9:0]  need;
  logic        port_fits;
  logic        head_fits;
  logic        head_waited;  // the head word was already there last cycle
  logic        head_fitted;
  logic        space_ok;

  assign arrival_recent  = arrival_valid || (arrival_history != 3'd0);
  assign oldest          = (ring_used != 9'd0) ? reclaim_pointer : frame_start;
  assign free_words_next = ((ring_used != 9'd0) || arrival_recent) ? 11'd1024 - (allocated - oldest)
                                                                   : 11'd1024;
  assign ring_free_next  = arrival_recent ? (ring_used < 9'd255) : (ring_used < 9'd256);

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      arrival_history <= 3'd0;
      free_words      <= 11'd1024;
      ring_free       <= 1'b1;
    end else begin
      arrival_history <= {arrival_history[1:0], arrival_valid};
      free_words      <= free_words_next;
      ring_free       <= ring_free_next;
    end
  end

  // Half the length rounded up fits exactly when the length fits twice the free words. A
  // header straight from the port is compared at once; one held in the skid buffer uses
  // the comparison registered while it waited, which stays true because free space only
  // grows until a header is taken.
  assign need       = head_data[10:1] + {9'd0, head_data[0]};
  assign port_fits  = {1'b0, port_data[10:0]} <= {free_words, 1'b0};
  assign head_fits  = {1'b0, head_data[10:0]} <= {free_words, 1'b0};
  assign space_ok   = ring_free && ((skid_count == 2'd0) ? port_fits : (head_waited && head_fitted));

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      head_waited <= 1'b0;
      head_fitted <= 1'b0;
    end else begin
      head_waited <= head_valid && !pop;
      head_fitted <= head_fits;
    end
  end

  // BUFFER WRITER

  logic [1:0]  writer_mode;
  logic [1:0]  writer_mode_next;
  logic        high_half;  // the next data word goes to the high half
  logic        high_half_next;
  logic        frame_odd;
  logic        frame_final;  // this buffer word is the frame's last
  logic [7:0]  frame_index;
  logic [7:0]  next_index;
  logic        arrival_pending;
  logic        accept;
  logic        complete;  // a buffer word is complete and its data registered
  logic        issue;  // a write command is registered
  logic        stall;
  logic        hold_first;  // the frame's first write waits for a flush
  logic        defer;
  logic        waiting;  // a completed word whose write was postponed
  logic        pending_load;
  logic [31:0] complete_low;
  logic [31:0] complete_high;
  logic        status_set;
  logic        bad_header;
  logic        waiting_space;
  logic        management_step;
  logic        management_close;
  logic        management_confirm;
  logic        management_load;
  logic        management_free;
  logic        management_closing;
  logic [1:0]  held_state;
  logic [10:0] pointer_plus_one;
  logic [9:0]  trail;  // words between the read and the write
  logic [31:0] pending_low;

  assign pointer_plus_one = write_pointer + 11'd1;
  assign trail            = write_pointer[9:0] - read_address;
  assign frame_final      = (pointer_plus_one == allocated);

  always_comb begin
    writer_mode_next = writer_mode;
    high_half_next   = high_half;
    pop              = 1'b0;
    accept           = 1'b0;
    complete         = 1'b0;
    pending_load     = 1'b0;
    complete_low     = head_data;
    complete_high    = head_data;
    status_set       = 1'b0;
    pad_done         = 1'b0;
    bad_header       = 1'b0;
    waiting_space    = 1'b0;
    management_step  = 1'b0;
    management_close = 1'b0;

    case (writer_mode)
      WRITER_IDLE: begin
        if (head_valid) begin
          case (head_tag.kind)
            KIND_HEADER: begin
              if (space_ok) begin
                accept           = 1'b1;
                pop              = 1'b1;
                pending_load     = 1'b1;
                high_half_next   = 1'b1;
                writer_mode_next = head_tag.early ? WRITER_PAD : WRITER_DATA;
              end else begin
                waiting_space = 1'b1;
              end
            end
            KIND_BAD_HEADER: begin
              pop        = 1'b1;
              bad_header = 1'b1;
            end
            KIND_MANAGEMENT: begin
              management_step = 1'b1;
            end
            default: begin
              pop = 1'b1;
            end
          endcase
        end
      end

      WRITER_DATA: begin
        if (head_valid && head_tag.close) begin
          status_set       = 1'b1;
          writer_mode_next = WRITER_PAD;
        end else if (head_valid) begin
          pop        = 1'b1;
          status_set = head_tag.early || head_tag.cut;
          if (high_half) begin
            complete       = 1'b1;
            complete_low   = pending_low;
            high_half_next = 1'b0;
            if (head_tag.last) begin
              writer_mode_next = head_tag.early ? WRITER_PAD : WRITER_IDLE;
            end
          end else if (head_tag.last && !head_tag.early) begin
            complete         = 1'b1;
            writer_mode_next = WRITER_IDLE;
          end else begin
            pending_load   = 1'b1;
            high_half_next = 1'b1;
            if (head_tag.last) begin
              writer_mode_next = WRITER_PAD;
            end
          end
        end
      end

      WRITER_PAD: begin
        complete       = 1'b1;
        complete_low   = high_half ? pending_low : 32'd0;
        complete_high  = 32'd0;
        high_half_next = 1'b0;
        if (frame_final) begin
          pad_done         = 1'b1;
          writer_mode_next = WRITER_IDLE;
        end
      end

      default: begin
        if (head_valid && head_tag.close) begin
          management_close = 1'b1;
          writer_mode_next = WRITER_IDLE;
        end else if (head_valid) begin
          management_step = 1'b1;
        end
      end
    endcase

    // management word into the held register
    management_confirm = management_step && (held_state == HELD_WAITING);
    management_load    = management_step && !management_confirm && management_free && !management_closing;
    if (management_load) begin
      pop              = 1'b1;
      writer_mode_next = head_tag.last ? WRITER_IDLE : WRITER_MANAGEMENT;
    end

    // one completed word at a time; no first word while the reorder unit holds arrivals
    hold_first = flush_hold && arrival_pending;
    stall      = (waiting || hold_first) && complete;
    if (stall) begin
      writer_mode_next = writer_mode;
      high_half_next   = high_half;
      pop              = 1'b0;
      complete         = 1'b0;
      pending_load     = 1'b0;
      status_set       = 1'b0;
      pad_done         = 1'b0;
    end

    // A reader that trails the writer by an even number of words asks for the bank being
    // written in every write cycle and never catches up. Postponing one write command by a
    // cycle puts it one word behind, where it no longer meets the writer. The data are
    // already registered, so the words behind keep flowing.
    defer = complete && read_request && (read_address[0] == write_pointer[0]) && (trail <= 10'd6);
    issue = (waiting && !hold_first) || (complete && !defer);
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      writer_mode     <= WRITER_IDLE;
      high_half       <= 1'b0;
      waiting         <= 1'b0;
      write_pointer   <= 11'd0;
      allocated       <= 11'd0;
      frame_start     <= 11'd0;
      frame_odd       <= 1'b0;
      frame_index     <= 8'd0;
      next_index      <= 8'd0;
      arrival_pending <= 1'b0;
    end else begin
      writer_mode <= writer_mode_next;
      high_half   <= high_half_next;
      waiting     <= defer || (waiting && hold_first);

      if (issue) begin
        write_pointer <= pointer_plus_one;
      end

      // a frame starts where the one before ends, even while its last write waits
      if (accept) begin
        frame_start     <= allocated;
        allocated       <= allocated + {1'b0, need};
        frame_odd       <= head_data[0];
        frame_index     <= next_index;
        next_index      <= next_index + 8'd1;
        arrival_pending <= 1'b1;
      end else if (issue) begin
        arrival_pending <= 1'b0;
      end
    end
  end

  // ARRIVAL

  // The arrival is reported with the frame's first buffer word, so a released frame always
  // has a written word at its start and the reader can tell an empty frame from a full buffer.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      arrival_valid     <= 1'b0;
      count_frame       <= 1'b0;
      count_frame_error <= 1'b0;
      hold_space        <= 1'b0;
    end else begin
      arrival_valid     <= issue && arrival_pending;
      count_frame       <= issue && arrival_pending;
      count_frame_error <= bad_header;
      hold_space        <= waiting_space;
    end
  end

  always_ff @(posedge clock) begin
    if (accept) begin
      arrival_flow     <= head_data[30:25];
      arrival_sequence <= head_data[23:12];
      arrival_index    <= next_index;
      arrival_address  <= allocated[9:0];
    end
  end

  // FRAME STATUS

  // The entry is cleared in the cycle after the header is taken, through the same index
  // as the error marks that follow, so one decoder serves both.
  logic [255:0] status_bits;
  logic         status_clear;
  logic         status_clear_value;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      status_bits        <= '0;
      status_clear       <= 1'b0;
      status_clear_value <= 1'b0;
    end else begin
      status_clear       <= accept;
      status_clear_value <= head_tag.early;
      if (status_clear || status_set) begin
        status_bits[frame_index] <= status_set || status_clear_value;
      end
    end
  end

  assign status_error = status_bits[status_index];

  // MANAGEMENT

  assign management_free = (held_state == HELD_EMPTY) || ((held_state == HELD_OFFERED) && management_ready);

  // A word is held until the next one shows whether it ends the frame, because a start
  // word can close the frame after it. A cut frame gets a closing zero word, so the
  // configuration unit sees a word count that disagrees with the length.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      held_state         <= HELD_EMPTY;
      management_closing <= 1'b0;
      management_start   <= 1'b0;
      management_end     <= 1'b0;
    end else begin
      if (management_load) begin
        held_state         <= head_tag.last ? HELD_OFFERED : HELD_WAITING;
        management_closing <= head_tag.cut;
        management_start   <= (writer_mode == WRITER_IDLE);
        management_end     <= head_tag.last && !head_tag.cut;
      end else if (management_confirm) begin
        held_state <= HELD_OFFERED;
      end else if (management_close && management_free) begin
        // The header has gone, so the frame ends with a zero word of its own
        // rather than with the header offered again.
        held_state         <= HELD_EMPTY;
        management_closing <= 1'b1;
        management_end     <= 1'b1;
      end else if (management_close) begin
        held_state     <= HELD_OFFERED;
        management_end <= 1'b1;
      end else if (management_closing && management_free) begin
        held_state         <= HELD_OFFERED;
        management_closing <= 1'b0;
        management_start   <= 1'b0;
        management_end     <= 1'b1;
      end else if (management_free) begin
        held_state <= HELD_EMPTY;
      end

      // A header is offered in the cycle after it is loaded, whether or not its
      // next word has come, so that headers meet in order of arrival.
      if ((held_state == HELD_WAITING) && management_start) begin
        held_state <= HELD_OFFERED;
      end
    end
  end

  always_ff @(posedge clock) begin
    if (management_load) begin
      management_data <= head_data;
    end else if (management_closing && management_free) begin
      management_data <= 32'd0;
    end
  end

  assign management_valid = (held_state == HELD_OFFERED);
  assign hold_management  = management_valid && !management_ready;

  // BANK COMMANDS

  logic        write_a;
  logic        write_b;
  logic        read_a;
  logic        read_b;
  logic        pending_clock;
  logic        data_clock;
  logic [31:0] write_low;
  logic [31:0] write_high;
  logic        write_high_mask;  // the low half is always written

  // the writer wins a bank over the reader, the second time at least
  assign read_grant = read_request && !(issue && (write_pointer[0] == read_address[0]));
  assign write_a    = issue && !write_pointer[0];
  assign write_b    = issue && write_pointer[0];
  assign read_a     = read_grant && !read_address[0];
  assign read_b     = read_grant && read_address[0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      bank_a_select <= 1'b0;
      bank_a_write  <= 1'b0;
      bank_a_read   <= 1'b0;
      bank_b_select <= 1'b0;
      bank_b_write  <= 1'b0;
      bank_b_read   <= 1'b0;
    end else begin
      bank_a_select <= write_a || read_a;
      bank_a_write  <= write_a;
      bank_a_read   <= read_a;
      bank_b_select <= write_b || read_b;
      bank_b_write  <= write_b;
      bank_b_read   <= read_b;
    end
  end

  always_ff @(posedge clock) begin
    if (write_a || read_a) begin
      bank_a_address <= write_a ? write_pointer[9:1] : read_address[9:1];
    end
    if (write_b || read_b) begin
      bank_b_address <= write_b ? write_pointer[9:1] : read_address[9:1];
    end
    if (complete) begin
      write_high_mask <= !(frame_final && frame_odd);
    end
  end

  // even word of the frame waiting for its odd partner
  rxe_clock_gate u_pending_gate (
    .clock       (clock),
    .enable      (pending_load),
    .test_enable (scan_en),
    .gated_clock (pending_clock)
  );

  always_ff @(posedge pending_clock) begin
    pending_low <= head_data;
  end

  // write data, shared by both banks and held until the write command is sampled
  rxe_clock_gate u_data_gate (
    .clock       (clock),
    .enable      (complete),
    .test_enable (scan_en),
    .gated_clock (data_clock)
  );

  always_ff @(posedge data_clock) begin
    write_low  <= complete_low;
    write_high <= complete_high;
  end

  assign bank_a_write_data = {write_high, write_low};
  assign bank_b_write_data = {write_high, write_low};
  assign bank_a_write_mask = {write_high_mask, 1'b1};
  assign bank_b_write_mask = {write_high_mask, 1'b1};

endmodule
