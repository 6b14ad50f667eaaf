// Descriptor ring port of one channel: entry and link writes, head reads, done marks and reclaim.
module rxe_reorder_ring (
  input  logic        clock,
  input  logic        reset_n,
  input  logic        scan_en,

  input  logic        arrival_valid,
  input  logic [7:0]  arrival_index,
  input  logic [9:0]  arrival_address,

  input  logic        link_valid,
  input  logic [7:0]  link_index,  // entry that gets the link
  input  logic [7:0]  link_next_index,
  input  logic [11:0] link_next_sequence,

  input  logic        head_request,
  input  logic [7:0]  head_index,
  output logic        head_grant,
  output logic        head_valid,  // head entry in the capture register
  output logic [9:0]  head_address,
  output logic        head_has_next,
  output logic [7:0]  head_next_index,
  output logic [11:0] head_next_sequence,

  output logic [7:0]  last_index,
  output logic [9:0]  last_address,

  input  logic        left_valid,
  input  logic [7:0]  left_index,
  input  logic        discard_valid,
  input  logic [7:0]  discard_index,
  input  logic        late_valid,
  input  logic [7:0]  late_index,
  input  logic        keep_valid,  // entry in the release slot
  input  logic [7:0]  keep_index,

  output logic        ring_select,
  output logic        ring_write,
  output logic        ring_read,
  output logic [7:0]  ring_address,
  output logic [31:0] ring_write_data,
  output logic [31:0] ring_write_mask,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] ring_read_data,  // bit 31 is unused
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [8:0]  ring_used,
  output logic [10:0] reclaim_pointer
);

  // LAST ARRIVAL

  // Frame starts rise through the 11-bit buffer space by less than 1,024 from one arrival
  // to the next, so a 10-bit address below the last one means the wrap bit has turned.
  logic [10:0] last_start;
  logic [10:0] arrival_start;

  assign arrival_start = {last_start[10] ^ (arrival_address < last_start[9:0]), arrival_address};
  assign last_address  = last_start[9:0];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      last_start <= 11'd0;
      last_index <= 8'd0;
    end else if (arrival_valid) begin
      last_start <= arrival_start;
      last_index <= arrival_index;
    end
  end

  // PENDING LINK WRITE

  // Links of one channel come at least two cycles apart and wait at most one cycle behind
  // an entry write, so one register holds them.
  logic        link_pending;
  logic [7:0]  link_pending_index;
  logic [7:0]  link_pending_next_index;
  logic [11:0] link_pending_next_sequence;
  logic        issue_link;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      link_pending               <= 1'b0;
      link_pending_index         <= 8'd0;
      link_pending_next_index    <= 8'd0;
      link_pending_next_sequence <= 12'd0;
    end else begin
      if (link_valid) begin
        link_pending               <= 1'b1;
        link_pending_index         <= link_index;
        link_pending_next_index    <= link_next_index;
        link_pending_next_sequence <= link_next_sequence;
      end else if (issue_link) begin
        link_pending <= 1'b0;
      end
    end
  end

  // PORT ARBITER

  // Writes go first, so a read decided in a cycle sees every write decided before it.
  logic       issue_entry;
  logic       port_free;
  logic       issue_reclaim;
  logic       reclaim_want;
  logic [7:0] oldest;

  assign issue_entry   = arrival_valid;
  assign issue_link    = !arrival_valid && link_pending;
  assign port_free     = !arrival_valid && !link_pending;
  assign head_grant    = port_free && head_request;
  assign issue_reclaim = port_free && !head_request && reclaim_want;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      ring_select     <= 1'b0;
      ring_write      <= 1'b0;
      ring_read       <= 1'b0;
      ring_address    <= 8'd0;
      ring_write_data <= 32'd0;
      ring_write_mask <= 32'd0;
    end else begin
      ring_select <= issue_entry || issue_link || head_grant || issue_reclaim;
      ring_write  <= issue_entry || issue_link;
      ring_read   <= head_grant || issue_reclaim;

      if (issue_entry) begin
        ring_address    <= arrival_index;
        ring_write_data <= {22'd0, arrival_address};
        ring_write_mask <= 32'hffff_ffff;
      end else if (issue_link) begin
        ring_address    <= link_pending_index;
        ring_write_data <= {1'b0, link_pending_next_sequence, link_pending_next_index, 1'b1, 10'd0};
        ring_write_mask <= 32'h7fff_fc00;
      end else if (head_grant) begin
        ring_address <= head_index;
      end else if (issue_reclaim) begin
        ring_address <= oldest;
      end
    end
  end

  // READ PIPELINE

  logic        command_head;
  logic        command_reclaim;
  logic        sample_head;
  logic        sample_reclaim;
  logic [7:0]  sample_index;
  logic        capture_reclaim;
  logic [7:0]  capture_index;
  logic [30:0] capture_data;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      command_head    <= 1'b0;
      command_reclaim <= 1'b0;
      sample_head     <= 1'b0;
      sample_reclaim  <= 1'b0;
      sample_index    <= 8'd0;
      head_valid      <= 1'b0;
      capture_reclaim <= 1'b0;
      capture_index   <= 8'd0;
    end else begin
      command_head    <= head_grant;
      command_reclaim <= issue_reclaim;
      sample_head     <= command_head;
      sample_reclaim  <= command_reclaim;
      sample_index    <= ring_address;
      head_valid      <= sample_head;
      capture_reclaim <= sample_reclaim;
      capture_index   <= sample_index;
    end
  end

  // Gated, so that the read data reach the capture register with no enable mux
  logic capture_clock;

  rxe_clock_gate u_capture_gate (
    .clock       (clock),
    .enable      (sample_head || sample_reclaim),
    .test_enable (scan_en),
    .gated_clock (capture_clock)
  );

  always_ff @(posedge capture_clock) begin
    capture_data <= ring_read_data[30:0];
  end

  assign head_address       = capture_data[9:0];
  assign head_has_next      = capture_data[10];
  assign head_next_index    = capture_data[18:11];
  assign head_next_sequence = capture_data[30:19];

  // DONE MARKS AND RECLAIM

  logic [255:0] done;
  logic         reclaim_now;
  logic         reclaim_outstanding;
  logic [7:0]   pointer_index;  // entry whose start the pointer holds
  logic [10:0]  capture_start;

  // The release slot's entry may leave before the slot writes back. It stays allocated
  // until then, because its queue still names it and an arrival may link behind it.
  assign reclaim_now  = (ring_used != 9'd0) && done[oldest] && !(keep_valid && (keep_index == oldest));
  assign reclaim_want = (ring_used != 9'd0) && (pointer_index != oldest) && (oldest != last_index)
                        && !reclaim_outstanding;

  // the entry read lies at most 1,023 words behind the last start
  assign capture_start = {last_start[10] ^ (capture_data[9:0] > last_start[9:0]), capture_data[9:0]};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      done                <= '0;
      oldest              <= 8'd0;
      ring_used           <= 9'd0;
      reclaim_outstanding <= 1'b0;
      pointer_index       <= 8'd0;
      reclaim_pointer     <= 11'd0;
    end else begin
      done <= (done
               | ({255'd0, left_valid} << left_index)
               | ({255'd0, discard_valid} << discard_index)
               | ({255'd0, late_valid} << late_index))
              & ~({255'd0, reclaim_now} << oldest);

      oldest    <= oldest + {7'd0, reclaim_now};
      ring_used <= ring_used + {8'd0, arrival_valid} - {8'd0, reclaim_now};

      if (issue_reclaim) begin
        reclaim_outstanding <= 1'b1;
      end else if (capture_reclaim) begin
        reclaim_outstanding <= 1'b0;
      end

      // A pointer older than the oldest entry only shows less space, but one must be
      // exact as soon as an arrival refills an empty ring.
      if (arrival_valid && (ring_used == {8'd0, reclaim_now})) begin
        reclaim_pointer <= arrival_start;
        pointer_index   <= arrival_index;
      end else if (capture_reclaim && (capture_index == oldest)) begin
        reclaim_pointer <= capture_start;
        pointer_index   <= capture_index;
      end else if ((ring_used != 9'd0) && (pointer_index != oldest) && (oldest == last_index)) begin
        reclaim_pointer <= last_start;
        pointer_index   <= oldest;
      end
    end
  end

endmodule
