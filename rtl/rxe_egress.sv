// Merges packets and responses into the egress FIFO and drives the egress port.
module rxe_egress (
  input  logic        core_clock,
  input  logic        core_reset_n,
  input  logic        egress_clock,
  input  logic        egress_reset_n,
  input  logic        scan_en,

  input  logic        packet_valid,
  output logic        packet_ready,
  input  logic [63:0] packet_data,
  input  logic        packet_start,
  input  logic        packet_end,
  input  logic [3:0]  packet_bytes,
  input  logic        packet_error,

  input  logic        response_valid,
  output logic        response_ready,
  input  logic [63:0] response_data,
  input  logic        response_error,

  output logic        crc_beat_valid,
  output logic [63:0] crc_beat_data,
  output logic        crc_beat_start,
  output logic        crc_beat_end,
  output logic [3:0]  crc_beat_bytes,
  input  logic        crc_result_valid,
  input  logic        crc_result_error,

  output logic        count_fcs_error,
  output logic        count_packet,

  output logic        egr_valid,
  input  logic        egr_ready,
  output logic [63:0] egr_data,
  output logic        egr_start,
  output logic        egr_end,
  output logic [3:0]  egr_bytes,
  output logic [3:0]  egr_status
);

  localparam logic [3:0] STATUS_ABORTED = 4'b0100;

  logic        write_enable;
  logic [63:0] write_data;
  logic        write_start;
  logic        write_end;
  logic [3:0]  write_bytes;
  logic        write_frame_error;
  logic        write_response;
  logic        write_full;
  logic        write_isolated;
  logic        write_discard;

  logic        read_valid;
  logic        read_enable;
  logic [63:0] read_data;
  logic        read_start;
  logic        read_end;
  logic [3:0]  read_bytes;
  logic [3:0]  read_status;
  logic        read_lost;

  // MERGE

  // While the core side sees the egress domain down, every beat and response is taken and
  // dropped, and a packet that was being written or that starts meanwhile is dropped up to its end.
  // In the few cycles of isolation that follow a reset handshake, both inputs wait instead.
  typedef enum logic [1:0] {
    MERGE_BOUNDARY,
    MERGE_WRITING,
    MERGE_DROPPING
  } merge_t;

  merge_t merge;
  logic   boundary;
  logic   dropping;
  logic   writable;
  logic   packet_turn;
  logic   packet_fire;
  logic   write_packet;
  logic   write_reply;

  assign boundary    = (merge == MERGE_BOUNDARY);
  assign dropping    = (merge == MERGE_DROPPING) || write_discard;
  assign writable    = !write_isolated && !write_full;
  assign packet_turn = !boundary || !response_valid;

  assign response_ready = boundary && (write_discard || writable);
  assign packet_ready   = packet_turn && (dropping || writable);

  assign packet_fire  = packet_valid && packet_ready;
  assign write_packet = packet_fire && !dropping;
  assign write_reply  = response_valid && response_ready && !write_discard;

  always_ff @(posedge core_clock or negedge core_reset_n) begin
    if (!core_reset_n) begin
      merge <= MERGE_BOUNDARY;
    end else if (packet_fire) begin
      if (packet_end) begin
        merge <= MERGE_BOUNDARY;
      end else if (dropping) begin
        merge <= MERGE_DROPPING;
      end else begin
        merge <= MERGE_WRITING;
      end
    end else if (write_discard && (merge == MERGE_WRITING)) begin
      merge <= MERGE_DROPPING;
    end
  end

  // FIFO WRITE

  assign write_enable      = write_packet || write_reply;
  assign write_data        = write_reply ? response_data : packet_data;
  assign write_start       = write_reply || packet_start;
  assign write_end         = write_reply || packet_end;
  assign write_bytes       = write_reply ? 4'd8 : packet_bytes;
  assign write_frame_error = write_reply ? response_error : (packet_end && packet_error);
  assign write_response    = write_reply;

  assign crc_beat_valid = write_packet;
  assign crc_beat_data  = packet_data;
  assign crc_beat_start = packet_start;
  assign crc_beat_end   = packet_end;
  assign crc_beat_bytes = packet_bytes;

  assign count_packet    = write_packet && packet_end;
  assign count_fcs_error = crc_result_valid && crc_result_error;

  rxe_egress_fifo u_fifo (
    .core_clock        (core_clock),
    .core_reset_n      (core_reset_n),
    .egress_clock      (egress_clock),
    .egress_reset_n    (egress_reset_n),
    .scan_en           (scan_en),
    .write_enable      (write_enable),
    .write_data        (write_data),
    .write_start       (write_start),
    .write_end         (write_end),
    .write_bytes       (write_bytes),
    .write_frame_error (write_frame_error),
    .write_response    (write_response),
    .fcs_valid         (crc_result_valid),
    .fcs_error         (crc_result_error),
    .write_full        (write_full),
    .write_isolated    (write_isolated),
    .write_discard     (write_discard),
    .read_valid        (read_valid),
    .read_enable       (read_enable),
    .read_data         (read_data),
    .read_start        (read_start),
    .read_end          (read_end),
    .read_bytes        (read_bytes),
    .read_status       (read_status),
    .read_lost         (read_lost)
  );

  // EGRESS PORT

  // A core reset while the port is inside a packet closes the packet with an aborted end beat.
  logic load;
  logic port_open;       // last beat loaded left a packet open
  logic abort_pending;

  assign load        = !egr_valid || egr_ready;
  assign read_enable = load && !abort_pending && read_valid;

  always_ff @(posedge egress_clock or negedge egress_reset_n) begin
    if (!egress_reset_n) begin
      egr_valid     <= 1'b0;
      egr_data      <= 64'd0;
      egr_start     <= 1'b0;
      egr_end       <= 1'b0;
      egr_bytes     <= 4'd0;
      egr_status    <= 4'd0;
      port_open     <= 1'b0;
      abort_pending <= 1'b0;
    end else begin
      if (read_lost && port_open) begin
        abort_pending <= 1'b1;
      end
      if (load) begin
        if (abort_pending) begin
          egr_valid     <= 1'b1;
          egr_data      <= 64'd0;
          egr_start     <= 1'b0;
          egr_end       <= 1'b1;
          egr_bytes     <= 4'd8;
          egr_status    <= STATUS_ABORTED;
          port_open     <= 1'b0;
          abort_pending <= 1'b0;
        end else if (read_valid) begin
          egr_valid  <= 1'b1;
          egr_data   <= read_data;
          egr_start  <= read_start;
          egr_end    <= read_end;
          egr_bytes  <= read_bytes;
          egr_status <= read_status;
          port_open  <= !read_end;
        end else begin
          egr_valid <= 1'b0;
        end
      end
    end
  end

endmodule
