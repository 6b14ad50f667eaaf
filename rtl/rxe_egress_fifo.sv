// Eight-entry asynchronous FIFO from the core clock to the egress clock.
module rxe_egress_fifo (
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        egress_clock,
  input  logic        egress_reset_n,
  input  logic        scan_en,

  input  logic        write_enable,
  input  logic [63:0] write_data,
  input  logic        write_start,
  input  logic        write_end,
  input  logic [3:0]  write_bytes,
  input  logic        write_frame_error,
  input  logic        write_response,
  input  logic        fcs_valid,
  input  logic        fcs_error,
  output logic        write_full,
  output logic        write_isolated,
  output logic        write_discard,

  output logic        read_valid,
  input  logic        read_enable,
  output logic [63:0] read_data,
  output logic        read_start,
  output logic        read_end,
  output logic [3:0]  read_bytes,
  output logic [3:0]  read_status,
  output logic        read_lost
);

  // Each side runs a three-state handshake with the other. After its own reset a side holds
  // core_down or egress_down high until it sees the other side isolated, so even a short reset is
  // seen and the other side has cleared its pointer before this side uses it. A running side that
  // sees the other side down isolates itself and clears its pointer, and runs again once the other
  // side is no longer down. Isolated sides keep their pointers at zero.

  localparam int DEPTH = 8;

  function automatic logic [3:0] to_gray(logic [3:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [3:0] from_gray(logic [3:0] value);
    logic [3:0] result;
    result[3] = value[3];
    for (int index = 2; index >= 0; index--) begin
      result[index] = result[index + 1] ^ value[index];
    end
    return result;
  endfunction

  // ENTRIES

  // entry word: response, frame error, bytes, end, start, data
  logic [71:0]      entry_word [DEPTH];
  logic [71:0]      write_word;
  logic [DEPTH-1:0] entry_fcs_error;   // set a cycle after the end beat, outside the gated entries

  logic [3:0]  write_pointer;          // binary, counts every write
  logic [3:0]  write_gray;             // published one cycle after the write
  logic [2:0]  previous_index;         // entry of the last write

  assign write_word = {write_response, write_frame_error, write_bytes, write_end, write_start,
                       write_data};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic        entry_clock;
    logic [71:0] stored;

    rxe_clock_gate u_gate (
      .clock       (core_clock),
      .enable      (write_enable && !write_isolated && (write_pointer[2:0] == 3'(entry))),
      .test_enable (scan_en),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= write_word;
    end

    assign entry_word[entry] = stored;
  end

  // CORE SIDE HANDSHAKE

  logic core_down;
  logic core_isolated;
  logic egress_down;
  logic egress_isolated;
  logic egress_down_seen;
  logic egress_isolated_seen;

  rxe_sync u_egress_down_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (egress_down),
    .data_out (egress_down_seen)
  );

  rxe_sync u_egress_isolated_sync (
    .clock    (core_clock),
    .reset_n  (core_reset_n),
    .data_in  (egress_isolated),
    .data_out (egress_isolated_seen)
  );

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      core_down     <= 1'b1;
      core_isolated <= 1'b1;
    end else if (core_down) begin
      core_down <= !egress_isolated_seen;
    end else begin
      core_isolated <= egress_down_seen;
    end
  end

  assign write_isolated = core_isolated || egress_down_seen;
  assign write_discard  = egress_down_seen;

  // CORE SIDE POINTERS

  // The egress pointer passes one register more than egress_down. An egress reset moves both
  // at once, so if the pointer's first stage takes the new value at edge n, egress_down's first
  // stage holds it by edge n+1, and both reach the logic after edge n+2, where egress_down
  // isolates this side before the pointer can be used.
  logic [3:0] read_gray;
  logic [3:0] read_gray_sync;
  logic [3:0] read_gray_seen;
  logic [3:0] read_pointer_seen;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_read_sync
    rxe_sync u_sync (
      .clock    (core_clock),
      .reset_n  (core_reset_n),
      .data_in  (read_gray[bit_index]),
      .data_out (read_gray_sync[bit_index])
    );
  end

  assign read_pointer_seen = from_gray(read_gray_seen);
  assign write_full        = (write_pointer[3] != read_pointer_seen[3])
                          && (write_pointer[2:0] == read_pointer_seen[2:0]);

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      read_gray_seen  <= 4'd0;
      write_pointer   <= 4'd0;
      write_gray      <= 4'd0;
      previous_index  <= 3'd0;
    end else begin
      read_gray_seen <= read_gray_sync;
      if (write_isolated) begin
        write_pointer <= 4'd0;
        write_gray    <= 4'd0;
      end else begin
        write_gray <= to_gray(write_pointer);
        if (write_enable) begin
          write_pointer <= write_pointer + 4'd1;
        end
      end
      if (write_enable) begin
        previous_index <= write_pointer[2:0];
      end
    end
  end

  // The status bits have no reset, like the entries, so a core reset cannot change an entry
  // that the egress side reads before it sees that reset.
  always_ff @(posedge core_clock) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (write_enable && (write_pointer[2:0] == 3'(entry))) begin
        entry_fcs_error[entry] <= 1'b0;
      end else if (fcs_valid && (previous_index == 3'(entry))) begin
        entry_fcs_error[entry] <= fcs_error;
      end
    end
  end

  // EGRESS SIDE HANDSHAKE

  logic core_down_seen;
  logic core_isolated_seen;

  rxe_sync u_core_down_sync (
    .clock    (egress_clock),
    .reset_n  (egress_reset_n),
    .data_in  (core_down),
    .data_out (core_down_seen)
  );

  rxe_sync u_core_isolated_sync (
    .clock    (egress_clock),
    .reset_n  (egress_reset_n),
    .data_in  (core_isolated),
    .data_out (core_isolated_seen)
  );

  always_ff @(posedge egress_clock or negedge egress_reset_n) begin
    if (!egress_reset_n) begin
      egress_down     <= 1'b1;
      egress_isolated <= 1'b1;
    end else if (egress_down) begin
      egress_down <= !core_isolated_seen;
    end else begin
      egress_isolated <= core_down_seen;
    end
  end

  logic read_isolated;

  assign read_isolated = egress_isolated || core_down_seen;
  assign read_lost     = !egress_isolated && core_down_seen;

  // EGRESS SIDE POINTERS

  // The same argument as on the core side holds with the clocks exchanged.
  logic [3:0] read_pointer;
  logic [3:0] read_pointer_next;
  logic [3:0] write_gray_sync;
  logic [3:0] write_gray_seen;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_write_sync
    rxe_sync u_sync (
      .clock    (egress_clock),
      .reset_n  (egress_reset_n),
      .data_in  (write_gray[bit_index]),
      .data_out (write_gray_sync[bit_index])
    );
  end

  assign read_valid        = !read_isolated && (write_gray_seen != read_gray);
  assign read_pointer_next = read_pointer + 4'd1;

  always_ff @(posedge egress_clock or negedge egress_reset_n) begin
    if (!egress_reset_n) begin
      write_gray_seen <= 4'd0;
      read_pointer    <= 4'd0;
      read_gray       <= 4'd0;
    end else begin
      write_gray_seen <= write_gray_sync;
      if (read_isolated) begin
        read_pointer <= 4'd0;
        read_gray    <= 4'd0;
      end else if (read_enable) begin
        read_pointer <= read_pointer_next;
        read_gray    <= to_gray(read_pointer_next);
      end
    end
  end

  // READ PORT

  logic [2:0]  read_index;
  logic [71:0] read_word;

  assign read_index  = read_pointer[2:0];
  assign read_word   = entry_word[read_index];
  assign read_data   = read_word[63:0];
  assign read_start  = read_word[64];
  assign read_end    = read_word[65];
  assign read_bytes  = read_word[69:66];
  assign read_status = {read_word[71], 1'b0, read_word[70], entry_fcs_error[read_index]};

endmodule
