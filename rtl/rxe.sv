// Bonded-receive privacy and deaggregation engine of the coax bridge.
module rxe #(
  parameter int NUM_CONTEXTS = 8
) (
  input  logic        clk_core,
  input  logic        clk_egr,
  input  logic        rst_core_n,
  input  logic        rst_egr_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,

  input  logic        ing0_valid,
  output logic        ing0_ready,
  input  logic [31:0] ing0_data,
  input  logic        ing0_start,
  input  logic        ing0_end,

  input  logic        ing1_valid,
  output logic        ing1_ready,
  input  logic [31:0] ing1_data,
  input  logic        ing1_start,
  input  logic        ing1_end,

  output logic        egr_valid,
  input  logic        egr_ready,
  output logic [63:0] egr_data,
  output logic        egr_start,
  output logic        egr_end,
  output logic [3:0]  egr_bytes,
  output logic [3:0]  egr_status
);

  // chains are stitched in the layout
  assign scan_out = 8'd0;

  // RESETS

  logic core_reset_n;
  logic egress_reset_n;

  rxe_reset_sync u_core_reset (
    .clock       (clk_core),
    .reset_in_n  (rst_core_n),
    .test_mode   (test_mode),
    .reset_out_n (core_reset_n)
  );

  rxe_reset_sync u_egr_reset (
    .clock       (clk_egr),
    .reset_in_n  (rst_egr_n),
    .test_mode   (test_mode),
    .reset_out_n (egress_reset_n)
  );

  // BUFFER BANKS

  logic        buf0_a_select, buf0_a_write, buf0_a_read;
  logic [8:0]  buf0_a_address;
  logic [63:0] buf0_a_write_data, buf0_a_read_data;
  logic [1:0]  buf0_a_write_mask;
  logic        buf0_b_select, buf0_b_write, buf0_b_read;
  logic [8:0]  buf0_b_address;
  logic [63:0] buf0_b_write_data, buf0_b_read_data;
  logic [1:0]  buf0_b_write_mask;
  logic        buf1_a_select, buf1_a_write, buf1_a_read;
  logic [8:0]  buf1_a_address;
  logic [63:0] buf1_a_write_data, buf1_a_read_data;
  logic [1:0]  buf1_a_write_mask;
  logic        buf1_b_select, buf1_b_write, buf1_b_read;
  logic [8:0]  buf1_b_address;
  logic [63:0] buf1_b_write_data, buf1_b_read_data;
  logic [1:0]  buf1_b_write_mask;

  rxe_sram_512x64 u_buf0_a (
    .clock      (clk_core),
    .select     (buf0_a_select),
    .write      (buf0_a_write),
    .read       (buf0_a_read),
    .address    (buf0_a_address),
    .write_data (buf0_a_write_data),
    .write_mask (buf0_a_write_mask),
    .read_data  (buf0_a_read_data)
  );

  rxe_sram_512x64 u_buf0_b (
    .clock      (clk_core),
    .select     (buf0_b_select),
    .write      (buf0_b_write),
    .read       (buf0_b_read),
    .address    (buf0_b_address),
    .write_data (buf0_b_write_data),
    .write_mask (buf0_b_write_mask),
    .read_data  (buf0_b_read_data)
  );

  rxe_sram_512x64 u_buf1_a (
    .clock      (clk_core),
    .select     (buf1_a_select),
    .write      (buf1_a_write),
    .read       (buf1_a_read),
    .address    (buf1_a_address),
    .write_data (buf1_a_write_data),
    .write_mask (buf1_a_write_mask),
    .read_data  (buf1_a_read_data)
  );

  rxe_sram_512x64 u_buf1_b (
    .clock      (clk_core),
    .select     (buf1_b_select),
    .write      (buf1_b_write),
    .read       (buf1_b_read),
    .address    (buf1_b_address),
    .write_data (buf1_b_write_data),
    .write_mask (buf1_b_write_mask),
    .read_data  (buf1_b_read_data)
  );

  // DESCRIPTOR RINGS AND KEY STORE

  logic        ring0_select, ring0_write, ring0_read;
  logic [7:0]  ring0_address;
  logic [31:0] ring0_write_data, ring0_write_mask, ring0_read_data;
  logic        ring1_select, ring1_write, ring1_read;
  logic [7:0]  ring1_address;
  logic [31:0] ring1_write_data, ring1_write_mask, ring1_read_data;
  logic        keys_select, keys_write, keys_read;
  logic [5:0]  keys_address;
  logic [63:0] keys_write_data, keys_read_data;

  rxe_sram_256x32 u_ring0 (
    .clock      (clk_core),
    .select     (ring0_select),
    .write      (ring0_write),
    .read       (ring0_read),
    .address    (ring0_address),
    .write_data (ring0_write_data),
    .write_mask (ring0_write_mask),
    .read_data  (ring0_read_data)
  );

  rxe_sram_256x32 u_ring1 (
    .clock      (clk_core),
    .select     (ring1_select),
    .write      (ring1_write),
    .read       (ring1_read),
    .address    (ring1_address),
    .write_data (ring1_write_data),
    .write_mask (ring1_write_mask),
    .read_data  (ring1_read_data)
  );

  rxe_sram_64x64 u_keys (
    .clock      (clk_core),
    .select     (keys_select),
    .write      (keys_write),
    .read       (keys_read),
    .address    (keys_address),
    .write_data (keys_write_data),
    .read_data  (keys_read_data)
  );

  // INGRESS

  logic        read0_request, read0_grant, read1_request, read1_grant;
  logic [9:0]  read0_address, read1_address;
  logic [10:0] write0_pointer, write1_pointer;
  logic [10:0] reclaim0_pointer, reclaim1_pointer;
  logic [8:0]  ring0_used, ring1_used;
  logic [7:0]  status0_index, status1_index;
  logic        status0_error, status1_error;

  logic        arrival0_valid, arrival1_valid;
  logic [5:0]  arrival0_flow, arrival1_flow;
  logic [11:0] arrival0_sequence, arrival1_sequence;
  logic [7:0]  arrival0_index, arrival1_index;
  logic [9:0]  arrival0_address, arrival1_address;
  logic        hold0_space, hold0_management, hold1_space, hold1_management;
  logic        flush_hold;

  logic        early0_header_valid, early1_header_valid;
  logic [3:0]  early0_link, early1_link;
  logic        early0_parity, early1_parity;
  logic [11:0] early0_sequence, early1_sequence;
  logic        early0_nonce_valid, early1_nonce_valid;
  logic [63:0] early0_nonce, early1_nonce;

  logic        management0_valid, management0_ready, management0_start, management0_end;
  logic [31:0] management0_data;
  logic        management1_valid, management1_ready, management1_start, management1_end;
  logic [31:0] management1_data;

  logic        count0_frame, count0_frame_error, count1_frame, count1_frame_error;

  rxe_ingress #(.CHANNEL(0)) u_ing0 (
    .clock               (clk_core),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .ing_valid           (ing0_valid),
    .ing_ready           (ing0_ready),
    .ing_data            (ing0_data),
    .ing_start           (ing0_start),
    .ing_end             (ing0_end),
    .bank_a_select       (buf0_a_select),
    .bank_a_write        (buf0_a_write),
    .bank_a_read         (buf0_a_read),
    .bank_a_address      (buf0_a_address),
    .bank_a_write_data   (buf0_a_write_data),
    .bank_a_write_mask   (buf0_a_write_mask),
    .bank_b_select       (buf0_b_select),
    .bank_b_write        (buf0_b_write),
    .bank_b_read         (buf0_b_read),
    .bank_b_address      (buf0_b_address),
    .bank_b_write_data   (buf0_b_write_data),
    .bank_b_write_mask   (buf0_b_write_mask),
    .read_request        (read0_request),
    .read_address        (read0_address),
    .read_grant          (read0_grant),
    .write_pointer       (write0_pointer),
    .reclaim_pointer     (reclaim0_pointer),
    .ring_used           (ring0_used),
    .status_index        (status0_index),
    .status_error        (status0_error),
    .arrival_valid       (arrival0_valid),
    .arrival_flow        (arrival0_flow),
    .arrival_sequence    (arrival0_sequence),
    .arrival_index       (arrival0_index),
    .arrival_address     (arrival0_address),
    .hold_space          (hold0_space),
    .hold_management     (hold0_management),
    .flush_hold          (flush_hold),
    .early_header_valid  (early0_header_valid),
    .early_link          (early0_link),
    .early_parity        (early0_parity),
    .early_sequence      (early0_sequence),
    .early_nonce_valid   (early0_nonce_valid),
    .early_nonce         (early0_nonce),
    .management_valid    (management0_valid),
    .management_ready    (management0_ready),
    .management_data     (management0_data),
    .management_start    (management0_start),
    .management_end      (management0_end),
    .count_frame         (count0_frame),
    .count_frame_error   (count0_frame_error)
  );

  rxe_ingress #(.CHANNEL(1)) u_ing1 (
    .clock               (clk_core),
    .reset_n             (core_reset_n),
    .scan_en             (scan_en),
    .ing_valid           (ing1_valid),
    .ing_ready           (ing1_ready),
    .ing_data            (ing1_data),
    .ing_start           (ing1_start),
    .ing_end             (ing1_end),
    .bank_a_select       (buf1_a_select),
    .bank_a_write        (buf1_a_write),
    .bank_a_read         (buf1_a_read),
    .bank_a_address      (buf1_a_address),
    .bank_a_write_data   (buf1_a_write_data),
    .bank_a_write_mask   (buf1_a_write_mask),
    .bank_b_select       (buf1_b_select),
    .bank_b_write        (buf1_b_write),
    .bank_b_read         (buf1_b_read),
    .bank_b_address      (buf1_b_address),
    .bank_b_write_data   (buf1_b_write_data),
    .bank_b_write_mask   (buf1_b_write_mask),
    .read_request        (read1_request),
    .read_address        (read1_address),
    .read_grant          (read1_grant),
    .write_pointer       (write1_pointer),
    .reclaim_pointer     (reclaim1_pointer),
    .ring_used           (ring1_used),
    .status_index        (status1_index),
    .status_error        (status1_error),
    .arrival_valid       (arrival1_valid),
    .arrival_flow        (arrival1_flow),
    .arrival_sequence    (arrival1_sequence),
    .arrival_index       (arrival1_index),
    .arrival_address     (arrival1_address),
    .hold_space          (hold1_space),
    .hold_management     (hold1_management),
    .flush_hold          (flush_hold),
    .early_header_valid  (early1_header_valid),
    .early_link          (early1_link),
    .early_parity        (early1_parity),
    .early_sequence      (early1_sequence),
    .early_nonce_valid   (early1_nonce_valid),
    .early_nonce         (early1_nonce),
    .management_valid    (management1_valid),
    .management_ready    (management1_ready),
    .management_data     (management1_data),
    .management_start    (management1_start),
    .management_end      (management1_end),
    .count_frame         (count1_frame),
    .count_frame_error   (count1_frame_error)
  );

  // REORDER

  logic        release_valid, release_ready, release_channel;
  logic [7:0]  release_index;
  logic [9:0]  release_address;
  logic [11:0] release_sequence;
  logic [5:0]  release_flow;
  logic        left_valid, left_channel;
  logic [7:0]  left_index;

  logic [23:0] timeout_cycles, settle_cycles;
  logic        flow_reset_valid;
  logic [5:0]  flow_reset_flow;
  logic        count_dropped, count_late, count_lost_valid;
  logic [11:0] count_lost_amount;

  rxe_reorder #(.NUM_CONTEXTS(NUM_CONTEXTS)) u_reorder (
    .clock              (clk_core),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .arrival0_valid     (arrival0_valid),
    .arrival0_flow      (arrival0_flow),
    .arrival0_sequence  (arrival0_sequence),
    .arrival0_index     (arrival0_index),
    .arrival0_address   (arrival0_address),
    .arrival1_valid     (arrival1_valid),
    .arrival1_flow      (arrival1_flow),
    .arrival1_sequence  (arrival1_sequence),
    .arrival1_index     (arrival1_index),
    .arrival1_address   (arrival1_address),
    .hold0_space        (hold0_space),
    .hold0_management   (hold0_management),
    .hold1_space        (hold1_space),
    .hold1_management   (hold1_management),
    .flush_hold         (flush_hold),
    .ring0_select       (ring0_select),
    .ring0_write        (ring0_write),
    .ring0_read         (ring0_read),
    .ring0_address      (ring0_address),
    .ring0_write_data   (ring0_write_data),
    .ring0_write_mask   (ring0_write_mask),
    .ring0_read_data    (ring0_read_data),
    .ring1_select       (ring1_select),
    .ring1_write        (ring1_write),
    .ring1_read         (ring1_read),
    .ring1_address      (ring1_address),
    .ring1_write_data   (ring1_write_data),
    .ring1_write_mask   (ring1_write_mask),
    .ring1_read_data    (ring1_read_data),
    .reclaim0_pointer   (reclaim0_pointer),
    .ring0_used         (ring0_used),
    .reclaim1_pointer   (reclaim1_pointer),
    .ring1_used         (ring1_used),
    .release_valid      (release_valid),
    .release_ready      (release_ready),
    .release_channel    (release_channel),
    .release_index      (release_index),
    .release_address    (release_address),
    .release_sequence   (release_sequence),
    .release_flow       (release_flow),
    .left_valid         (left_valid),
    .left_channel       (left_channel),
    .left_index         (left_index),
    .timeout_cycles     (timeout_cycles),
    .settle_cycles      (settle_cycles),
    .flow_reset_valid   (flow_reset_valid),
    .flow_reset_flow    (flow_reset_flow),
    .count_dropped      (count_dropped),
    .count_late         (count_late),
    .count_lost_valid   (count_lost_valid),
    .count_lost_amount  (count_lost_amount)
  );

  // BUFFER READ AND REALIGNER

  logic        frame_valid, frame_ready, frame_parity, frame_channel;
  logic [3:0]  frame_link;
  logic [63:0] frame_nonce;
  logic [11:0] frame_sequence;
  logic [10:0] frame_length;
  logic        payload_valid, payload_ready, payload_last, payload_half, payload_error;
  logic [63:0] payload_data;

  rxe_realign u_realign (
    .clock              (clk_core),
    .reset_n            (core_reset_n),
    .scan_en            (scan_en),
    .release_valid      (release_valid),
    .release_ready      (release_ready),
    .release_channel    (release_channel),
    .release_index      (release_index),
    .release_address    (release_address),
    .release_sequence   (release_sequence),
    .release_flow       (release_flow),
    .read0_request      (read0_request),
    .read0_address      (read0_address),
    .read0_grant        (read0_grant),
    .read1_request      (read1_request),
    .read1_address      (read1_address),
    .read1_grant        (read1_grant),
    .buf0_a_read_data   (buf0_a_read_data),
    .buf0_b_read_data   (buf0_b_read_data),
    .buf1_a_read_data   (buf1_a_read_data),
    .buf1_b_read_data   (buf1_b_read_data),
    .write0_pointer     (write0_pointer),
    .write1_pointer     (write1_pointer),
    .status0_index      (status0_index),
    .status0_error      (status0_error),
    .status1_index      (status1_index),
    .status1_error      (status1_error),
    .left_valid         (left_valid),
    .left_channel       (left_channel),
    .left_index         (left_index),
    .frame_valid        (frame_valid),
    .frame_ready        (frame_ready),
    .frame_link         (frame_link),
    .frame_parity       (frame_parity),
    .frame_nonce        (frame_nonce),
    .frame_channel      (frame_channel),
    .frame_sequence     (frame_sequence),
    .frame_length       (frame_length),
    .payload_valid      (payload_valid),
    .payload_ready      (payload_ready),
    .payload_data       (payload_data),
    .payload_last       (payload_last),
    .payload_half       (payload_half),
    .payload_error      (payload_error)
  );

  // AES COUNTER MODE

  logic        key_update_valid, key_update_done;
  logic [4:0]  key_update_slot;
  logic [127:0] key_update_key;
  logic        plain_valid, plain_ready, plain_last, plain_half, plain_error;
  logic [63:0] plain_data;

  rxe_aes_ctr u_aes (
    .clock                (clk_core),
    .reset_n              (core_reset_n),
    .scan_en              (scan_en),
    .early0_header_valid  (early0_header_valid),
    .early0_link          (early0_link),
    .early0_parity        (early0_parity),
    .early0_sequence      (early0_sequence),
    .early0_nonce_valid   (early0_nonce_valid),
    .early0_nonce         (early0_nonce),
    .early1_header_valid  (early1_header_valid),
    .early1_link          (early1_link),
    .early1_parity        (early1_parity),
    .early1_sequence      (early1_sequence),
    .early1_nonce_valid   (early1_nonce_valid),
    .early1_nonce         (early1_nonce),
    .frame_valid          (frame_valid),
    .frame_ready          (frame_ready),
    .frame_link           (frame_link),
    .frame_parity         (frame_parity),
    .frame_nonce          (frame_nonce),
    .frame_channel        (frame_channel),
    .frame_sequence       (frame_sequence),
    .frame_length         (frame_length),
    .payload_valid        (payload_valid),
    .payload_ready        (payload_ready),
    .payload_data         (payload_data),
    .payload_last         (payload_last),
    .payload_half         (payload_half),
    .payload_error        (payload_error),
    .plain_valid          (plain_valid),
    .plain_ready          (plain_ready),
    .plain_data           (plain_data),
    .plain_last           (plain_last),
    .plain_half           (plain_half),
    .plain_error          (plain_error),
    .keys_select          (keys_select),
    .keys_write           (keys_write),
    .keys_read            (keys_read),
    .keys_address         (keys_address),
    .keys_write_data      (keys_write_data),
    .keys_read_data       (keys_read_data),
    .key_update_valid     (key_update_valid),
    .key_update_slot      (key_update_slot),
    .key_update_key       (key_update_key),
    .key_update_done      (key_update_done)
  );

  // DEAGGREGATOR

  logic        packet_valid, packet_ready, packet_start, packet_end, packet_error;
  logic [63:0] packet_data;
  logic [3:0]  packet_bytes;
  logic        count_deagg_frame_error;

  rxe_deagg u_deagg (
    .clock              (clk_core),
    .reset_n            (core_reset_n),
    .plain_valid        (plain_valid),
    .plain_ready        (plain_ready),
    .plain_data         (plain_data),
    .plain_last         (plain_last),
    .plain_half         (plain_half),
    .plain_error        (plain_error),
    .packet_valid       (packet_valid),
    .packet_ready       (packet_ready),
    .packet_data        (packet_data),
    .packet_start       (packet_start),
    .packet_end         (packet_end),
    .packet_bytes       (packet_bytes),
    .packet_error       (packet_error),
    .count_frame_error  (count_deagg_frame_error)
  );

  // CRC

  logic        crc_beat_valid, crc_beat_start, crc_beat_end;
  logic [63:0] crc_beat_data;
  logic [3:0]  crc_beat_bytes;
  logic        crc_result_valid, crc_result_error;

  rxe_crc32 u_crc (
    .clock          (clk_core),
    .reset_n        (core_reset_n),
    .beat_valid     (crc_beat_valid),
    .beat_data      (crc_beat_data),
    .beat_start     (crc_beat_start),
    .beat_end       (crc_beat_end),
    .beat_bytes     (crc_beat_bytes),
    .result_valid   (crc_result_valid),
    .result_error   (crc_result_error)
  );

  // CONFIGURATION

  logic        response_valid, response_ready, response_error;
  logic [63:0] response_data;
  logic        count_fcs_error, count_packet;

  rxe_config u_cfg (
    .clock                (clk_core),
    .reset_n              (core_reset_n),
    .management0_valid    (management0_valid),
    .management0_ready    (management0_ready),
    .management0_data     (management0_data),
    .management0_start    (management0_start),
    .management0_end      (management0_end),
    .management1_valid    (management1_valid),
    .management1_ready    (management1_ready),
    .management1_data     (management1_data),
    .management1_start    (management1_start),
    .management1_end      (management1_end),
    .response_valid       (response_valid),
    .response_ready       (response_ready),
    .response_data        (response_data),
    .response_error       (response_error),
    .key_update_valid     (key_update_valid),
    .key_update_slot      (key_update_slot),
    .key_update_key       (key_update_key),
    .key_update_done      (key_update_done),
    .timeout_cycles       (timeout_cycles),
    .settle_cycles        (settle_cycles),
    .flow_reset_valid     (flow_reset_valid),
    .flow_reset_flow      (flow_reset_flow),
    .count_frame0         (count0_frame),
    .count_frame1         (count1_frame),
    .count_dropped        (count_dropped),
    .count_lost_valid     (count_lost_valid),
    .count_lost_amount    (count_lost_amount),
    .count_late           (count_late),
    .count_frame_error0   (count0_frame_error),
    .count_frame_error1   (count1_frame_error),
    .count_frame_error2   (count_deagg_frame_error),
    .count_fcs_error      (count_fcs_error),
    .count_packet         (count_packet)
  );

  // EGRESS

  rxe_egress u_egr (
    .core_clock         (clk_core),
    .core_reset_n       (core_reset_n),
    .egress_clock       (clk_egr),
    .egress_reset_n     (egress_reset_n),
    .scan_en            (scan_en),
    .packet_valid       (packet_valid),
    .packet_ready       (packet_ready),
    .packet_data        (packet_data),
    .packet_start       (packet_start),
    .packet_end         (packet_end),
    .packet_bytes       (packet_bytes),
    .packet_error       (packet_error),
    .response_valid     (response_valid),
    .response_ready     (response_ready),
    .response_data      (response_data),
    .response_error     (response_error),
    .crc_beat_valid     (crc_beat_valid),
    .crc_beat_data      (crc_beat_data),
    .crc_beat_start     (crc_beat_start),
    .crc_beat_end       (crc_beat_end),
    .crc_beat_bytes     (crc_beat_bytes),
    .crc_result_valid   (crc_result_valid),
    .crc_result_error   (crc_result_error),
    .count_fcs_error    (count_fcs_error),
    .count_packet       (count_packet),
    .egr_valid          (egr_valid),
    .egr_ready          (egr_ready),
    .egr_data           (egr_data),
    .egr_start          (egr_start),
    .egr_end            (egr_end),
    .egr_bytes          (egr_bytes),
    .egr_status         (egr_status)
  );

endmodule
