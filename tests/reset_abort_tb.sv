`timescale 1ns/1ps

module reset_abort_tb;

  import rxe_model_pkg::*;

  // SETTINGS

  localparam real EGRESS_PERIOD_NS = 8.0;
  localparam real EGRESS_PHASE_NS  = 3.1;    // first egress edge
  localparam real SAMPLE_AHEAD_NS  = 0.02;   // outputs are sampled this far ahead of each rising edge
  localparam real DRIVE_DELAY_NS   = 1.0;    // inputs change this far after each rising edge
  localparam int  OLD_BEATS        = 3;      // the specification's three clk_egr cycles
  localparam int  PACKET_BYTES     = 400;
  localparam int  FIRST_OFFSET     = -6;     // egress edges from the packet's first beat
  localparam int  LAST_OFFSET      = 16;
  localparam int  MIN_PULSE        = 2;      // core cycles
  localparam int  MAX_PULSE        = 9;
  localparam int  MAX_STALL        = 12;     // egress edges with egr_ready low
  localparam int  FILL_EDGES       = 64;     // egress edges the FIFO is given to fill while held
  localparam int  SETTLE_CYCLES    = 4;
  localparam int  LINK             = 5;
  localparam int  PRIORITY         = 2;
  localparam int  PARITY           = 1;
  localparam int  MAX_REPORTS      = 20;
  localparam real WATCHDOG_NS      = 60.0e6;

  // assertion times within an egress period, after the edge
  localparam real PHASES_NS [4] = '{0.1, 2.7, 5.3, 7.9};

  // PORTS

  logic        clk_core = 1'b0;
  logic        clk_egr = 1'b0;
  logic        rst_core_n = 1'b1;
  logic        rst_egr_n = 1'b1;
  logic        ing0_valid = 1'b0;
  logic        ing0_ready;
  logic [31:0] ing0_data = '0;
  logic        ing0_start = 1'b0;
  logic        ing0_end = 1'b0;
  logic        ing1_ready;
  logic        egr_valid;
  logic        egr_ready = 1'b1;
  logic [63:0] egr_data;
  logic        egr_start;
  logic        egr_end;
  logic [3:0]  egr_bytes;
  logic [3:0]  egr_status;
  logic [7:0]  scan_out;

  rxe dut (
    .clk_core   (clk_core),
    .clk_egr    (clk_egr),
    .rst_core_n (rst_core_n),
    .rst_egr_n  (rst_egr_n),
    .test_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (8'd0),
    .scan_out   (scan_out),
    .ing0_valid (ing0_valid),
    .ing0_ready (ing0_ready),
    .ing0_data  (ing0_data),
    .ing0_start (ing0_start),
    .ing0_end   (ing0_end),
    .ing1_valid (1'b0),
    .ing1_ready (ing1_ready),
    .ing1_data  (32'd0),
    .ing1_start (1'b0),
    .ing1_end   (1'b0),
    .egr_valid  (egr_valid),
    .egr_ready  (egr_ready),
    .egr_data   (egr_data),
    .egr_start  (egr_start),
    .egr_end    (egr_end),
    .egr_bytes  (egr_bytes),
    .egr_status (egr_status)
  );

  // RESULTS

  int    errors;
  string case_name;

  function automatic void fail(string message);
    errors++;
    if (errors <= MAX_REPORTS)
      $display("ERROR %0.3f ns: %s: %s", $realtime, case_name, message);
  endfunction

  // CLOCKS

  real     core_period_ns;
  bit      ready_sample;
  realtime core_edge_time;
  int      reset_epoch;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.333;
    forever begin
      #(core_period_ns / 2.0 - SAMPLE_AHEAD_NS);
      ready_sample = ing0_ready;
      #(SAMPLE_AHEAD_NS);
      clk_core = 1'b1;
      core_edge_time = $realtime;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // egress edge n rises at EGRESS_PHASE_NS + (n - 1) periods
  int egress_edge;

  function automatic realtime egress_time(int index);
    return EGRESS_PHASE_NS + (index - 1) * EGRESS_PERIOD_NS;
  endfunction

  function automatic int egress_edge_after(realtime moment);
    int index;
    index = int'($floor((moment - EGRESS_PHASE_NS) / EGRESS_PERIOD_NS)) + 1;
    while (egress_time(index) <= moment)
      index++;
    return index;
  endfunction

  // EGRESS READY PLAN

  // egr_ready is low on edges before release_edge and on the stall edges
  int release_edge;
  int stall_first;
  int stall_last;

  function automatic logic ready_on(int index);
    return index >= release_edge && !(index >= stall_first && index <= stall_last);
  endfunction

  // EXPECTED TRAFFIC

  logic [127:0] key;
  logic [63:0]  nonce;
  bytes_t       packet;
  words_t       frame;
  logic [63:0]  responses [$];

  // CASE STATE

  bit      packet_sent;
  bit      packet_started;
  bit      in_packet;
  bit      packet_whole;
  int      beat_index;
  realtime first_beat_time;
  bit      reset_asserted;
  realtime reset_time;
  int      beats_after_reset;
  bit      aborted;
  bit      abort_after_release;

  // EGRESS MONITOR

  logic        valid_sample;
  logic [63:0] data_sample;
  logic        start_sample;
  logic        end_sample;
  logic [3:0]  bytes_sample;
  logic [3:0]  status_sample;

  function automatic string beat_text();
    return $sformatf("start %b end %b bytes %0d status %04b data %016h", start_sample, end_sample,
                     bytes_sample, status_sample, data_sample);
  endfunction

  function automatic void check_packet_beat();
    logic [63:0] data;
    logic [3:0]  bytes;
    logic [3:0]  status;
    logic        last;

    if (beat_index >= beat_count(packet.size())) begin
      fail({"beat past the packet's end: ", beat_text()});
      return;
    end
    last = (beat_index == beat_count(packet.size()) - 1);
    data = beat_data(packet, beat_index);
    bytes = beat_bytes(packet.size(), beat_index);
    status = last ? (fcs_good(packet) ? 4'b0000 : STATUS_FCS_ERROR) : 4'b0000;
    if (start_sample !== (beat_index == 0) || end_sample !== last || bytes_sample !== bytes
        || status_sample !== status || data_sample !== data)
      fail($sformatf("packet beat %0d is %s, expected data %016h, bytes %0d, status %04b", beat_index,
                     beat_text(), data, bytes, status));
    beat_index++;
    if (last) begin
      in_packet = 1'b0;
      packet_whole = 1'b1;
    end
  endfunction

  function automatic void take_beat();
    bit after_reset;

    if ($isunknown({data_sample, start_sample, end_sample, bytes_sample, status_sample})) begin
      fail({"unknown bits in a beat: ", beat_text()});
      return;
    end
    after_reset = reset_asserted && $realtime > reset_time;

    // response
    if (start_sample && status_sample[3]) begin
      if (in_packet)
        fail({"response inside a packet: ", beat_text()});
      else if (responses.size() == 0)
        fail({"response not expected: ", beat_text()});
      else if (!end_sample || bytes_sample !== 4'd8 || status_sample !== STATUS_RESPONSE
               || data_sample !== responses[0])
        fail($sformatf("response %s, expected data %016h", beat_text(), responses[0]));
      if (responses.size() > 0)
        void'(responses.pop_front());
      return;
    end

    // first beat of the packet
    if (start_sample) begin
      if (in_packet) begin
        fail({"egr_start inside a packet: ", beat_text()});
        return;
      end
      if (!packet_sent || packet_started) begin
        fail({"packet not expected: ", beat_text()});
        return;
      end
      if (after_reset && beats_after_reset >= OLD_BEATS)
        fail($sformatf("packet starts as beat %0d after the core reset", beats_after_reset + 1));
      packet_started = 1'b1;
      in_packet = 1'b1;
      first_beat_time = $realtime;
      if (after_reset)
        beats_after_reset++;
      check_packet_beat();
      return;
    end

    if (!in_packet) begin
      fail({"beat outside a packet: ", beat_text()});
      return;
    end

    // aborted end beat
    if (end_sample && status_sample[2]) begin
      if (!after_reset)
        fail({"aborted beat without a core reset: ", beat_text()});
      else if (bytes_sample !== 4'd8 || status_sample !== STATUS_ABORTED || data_sample !== 64'd0)
        fail({"aborted beat is ", beat_text()});
      in_packet = 1'b0;
      aborted = 1'b1;
      abort_after_release = rst_core_n;
      return;
    end

    // the rest of the packet
    if (after_reset) begin
      if (beats_after_reset >= OLD_BEATS)
        fail($sformatf("beat %0d after the core reset is not the aborted beat: %s", beats_after_reset + 1,
                       beat_text()));
      beats_after_reset++;
    end
    check_packet_beat();
  endfunction

  initial begin
    egress_edge = 0;
    release_edge = 0;
    stall_first = 1;
    stall_last = 0;
    #(EGRESS_PHASE_NS - SAMPLE_AHEAD_NS);
    forever begin
      valid_sample = egr_valid;
      data_sample = egr_data;
      start_sample = egr_start;
      end_sample = egr_end;
      bytes_sample = egr_bytes;
      status_sample = egr_status;
      #(SAMPLE_AHEAD_NS);
      clk_egr = 1'b1;
      egress_edge++;
      if (rst_egr_n && $isunknown(valid_sample))
        fail("egr_valid unknown");
      else if (rst_egr_n && valid_sample && egr_ready)
        take_beat();
      #(DRIVE_DELAY_NS);
      egr_ready = ready_on(egress_edge + 1);
      #(EGRESS_PERIOD_NS / 2.0 - DRIVE_DELAY_NS);
      clk_egr = 1'b0;
      #(EGRESS_PERIOD_NS / 2.0 - SAMPLE_AHEAD_NS);
    end
  end

  // INGRESS DRIVER

  realtime header_time;   // core edge that took the last header

  // a core reset drops the rest of the frame
  task automatic send_frame(words_t words);
    int epoch;
    bit accepted;

    epoch = reset_epoch;
    header_time = 0.0;
    @(posedge clk_core);
    #(DRIVE_DELAY_NS);
    foreach (words[w]) begin
      ing0_valid = 1'b1;
      ing0_data = words[w];
      ing0_start = (w == 0);
      ing0_end = (w == words.size() - 1);
      accepted = 1'b0;
      while (!accepted && epoch == reset_epoch) begin
        @(posedge clk_core);
        accepted = ready_sample && epoch == reset_epoch;
      end
      if (accepted && w == 0)
        header_time = core_edge_time;
      #(DRIVE_DELAY_NS);
      if (!accepted)
        break;
    end
    ing0_valid = 1'b0;
    ing0_start = 1'b0;
    ing0_end = 1'b0;
  endtask

  task automatic wait_egress_edge(int index);
    while (egress_edge < index)
      @(posedge clk_egr);
  endtask

  task automatic wait_responses();
    int limit;
    limit = egress_edge + 400;
    while (responses.size() > 0 && egress_edge < limit)
      @(posedge clk_egr);
    if (responses.size() > 0)
      fail($sformatf("%0d responses missing", responses.size()));
    responses.delete();
  endtask

  task automatic management(words_t words, logic [63:0] response);
    responses.push_back(response);
    send_frame(words);
    wait_responses();
  endtask

  task automatic write_settle();
    management(register_write_frame(REG_SETTLE, SETTLE_CYCLES),
               response_data(management_command(OPCODE_WRITE, REG_SETTLE),
                             register_after_write(REG_SETTLE, SETTLE_RESET, SETTLE_CYCLES)));
  endtask

  // CASES

  typedef enum {OPEN, HELD} mode_t;

  // COUNTS BY MODE
  int      case_count [2];
  int      untouched [2];        // no beat of the packet left
  int      aborted_count [2];
  int      released_count [2];   // aborted beat taken after rst_core_n rose
  int      old_beats [2][OLD_BEATS + 1];
  int      earliest [2];
  int      latest [2];
  realtime open_latency;

  task automatic start_case(mode_t mode);
    packet_sent = 1'b0;
    packet_started = 1'b0;
    in_packet = 1'b0;
    packet_whole = 1'b0;
    beat_index = 0;
    reset_asserted = 1'b0;
    beats_after_reset = 0;
    aborted = 1'b0;
    abort_after_release = 1'b0;
    write_settle();
    if (mode == HELD)
      release_edge = 32'h7fff_ffff;
  endtask

  task automatic core_reset(int cycles);
    rst_core_n = 1'b0;
    reset_epoch++;
    reset_asserted = 1'b1;
    reset_time = $realtime;
    repeat (cycles) @(posedge clk_core);
    #(DRIVE_DELAY_NS);
    rst_core_n = 1'b1;
  endtask

  // ONE CASE
  task automatic run_case(mode_t mode, int offset, int phase, int pulse, int stall, int shift);
    int      first_edge;
    int      limit;
    int      assert_edge;
    realtime assert_time;
    int      relative;

    case_name = $sformatf("%s offset %0d phase %0.1f ns pulse %0d stall %0d from %0d", mode.name(), offset,
                          PHASES_NS[phase], pulse, stall, shift);
    start_case(mode);

    packet_sent = 1'b1;
    fork
      send_frame(frame);
    join_none

    // first beat's edge
    if (mode == OPEN) begin
      @(posedge clk_core iff header_time > 0.0);
      first_edge = egress_edge_after(header_time + open_latency - EGRESS_PERIOD_NS / 2.0);
    end else begin
      limit = egress_edge + 400;
      while (!(egr_valid === 1'b1 && egr_start === 1'b1) && egress_edge < limit)
        @(posedge clk_egr);
      if (egress_edge >= limit)
        fail("the packet's first beat does not reach the port");
      wait_egress_edge(egress_edge + FILL_EDGES);

      // The first beat leaves far enough ahead that the earliest assertion, and a stall
      // that starts two edges before it, still lie in the future.
      first_edge = egress_edge + 1 - FIRST_OFFSET + 2;
      release_edge = first_edge;
    end

    assert_time = egress_time(first_edge + offset) + PHASES_NS[phase];
    assert_edge = egress_edge_after(assert_time);
    stall_first = assert_edge + shift;
    stall_last = stall_first + stall - 1;
    if (stall_first <= egress_edge + 1)
      $fatal(1, "%s: the stall starts in the past", case_name);

    #(assert_time - $realtime);
    core_reset(pulse);
    wait_egress_edge(assert_edge + MAX_STALL + 48);
    stall_first = 1;
    stall_last = 0;
    release_edge = 0;

    // outcome
    case_count[mode]++;
    if (in_packet)
      fail($sformatf("packet left open after %0d beats, %0d of them after the core reset", beat_index,
                     beats_after_reset));
    if (!packet_started)
      untouched[mode]++;
    if (aborted && beats_after_reset <= OLD_BEATS) begin
      aborted_count[mode]++;
      old_beats[mode][beats_after_reset]++;
      if (abort_after_release)
        released_count[mode]++;
      relative = int'($floor((assert_time - first_beat_time) / EGRESS_PERIOD_NS));
      if (relative < earliest[mode])
        earliest[mode] = relative;
      if (relative > latest[mode])
        latest[mode] = relative;
    end
  endtask

  // RUN

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: the run is still going");
    $error("%0d errors", errors);
    $display("RESET ABORT FAIL");
    $finish;
  end

  initial begin
    random_source  rng;
    int            lengths [5];
    bytes_t        plain;
    stored_frame   stored;
    frame_outcome  outcome;
    int            number;

    errors = 0;
    reset_epoch = 0;
    case_name = "start";
    if (model_self_check() != 0)
      fail("reference model fails its known answers");

    // frame of one long packet
    rng = new(32'h5eed_0a57);
    key = rng.wide128();
    nonce = rng.wide64();
    packet = append_fcs(rng.bytes(PACKET_BYTES - 4));
    lengths = '{PACKET_BYTES, 0, 0, 0, 0};
    plain = append_word_bytes(plain, aggregation_header(1, lengths), 8);
    plain = append_packet(plain, packet);
    frame = data_frame_words(data_header(LINK, PRIORITY, PARITY, 12'h123, 3 + plain.size() / 4), nonce, key,
                             plain);
    stored = ingress_store(frame, 1'b1);
    outcome = data_frame_outcome(stored, key);
    if (outcome.packets.size() != 1 || outcome.packets[0].data != packet || outcome.packets[0].status != 4'b0000)
      fail("the model does not return the packet of the frame");

    // both domains out of reset
    rst_core_n = 1'b0;
    rst_egr_n = 1'b0;
    #(60.0);
    rst_core_n = 1'b1;
    #(3.3);
    rst_egr_n = 1'b1;
    repeat (8) @(posedge clk_core);

    case_name = "key write";
    management(key_write_frame(key_slot(LINK, PARITY), key),
               response_data(management_command(OPCODE_KEY_WRITE, key_slot(LINK, PARITY)), 32'd0));

    // latency from the header to the first beat, and the whole packet
    case_name = "whole packet";
    start_case(OPEN);
    packet_sent = 1'b1;
    send_frame(frame);
    wait_egress_edge(egress_edge + 800);
    if (!packet_whole)
      fail($sformatf("packet not delivered whole, %0d beats", beat_index));
    open_latency = first_beat_time - header_time;
    $display("core period %0.3f ns, packet of %0d bytes in %0d beats, first beat %0.3f ns after the header",
             core_period_ns, PACKET_BYTES, beat_index, open_latency);
    core_reset(4);
    repeat (8) @(posedge clk_core);

    earliest = '{1000, 1000};
    latest = '{-1000, -1000};

    // every offset, phase, pulse and stall in both modes
    number = 0;
    for (int mode = OPEN; mode <= HELD; mode++)
      for (int offset = FIRST_OFFSET; offset <= LAST_OFFSET; offset++)
        for (int phase = 0; phase < $size(PHASES_NS); phase++)
          for (int pulse = MIN_PULSE; pulse <= MAX_PULSE; pulse++)
            for (int stall = 0; stall <= MAX_STALL; stall++)
              if (errors < MAX_REPORTS) begin
                run_case(mode_t'(mode), offset, phase, pulse, stall, number % 5 - 2);
                number++;
              end

    // SUMMARY
    $display("%0d cases in %0.3f ms", number, $realtime / 1.0e6);
    $display("mode  cases  untouched  aborted  after release  beats after the reset 0/1/2/3  assertion from first beat");
    for (mode_t mode = OPEN; mode <= HELD; mode = mode_t'(mode + 1))
      $display("%s  %5d  %9d  %7d  %13d  %6d/%0d/%0d/%0d  %s", mode.name(), case_count[mode], untouched[mode],
               aborted_count[mode], released_count[mode], old_beats[mode][0], old_beats[mode][1],
               old_beats[mode][2], old_beats[mode][3],
               aborted_count[mode] > 0 ? $sformatf("%0d to %0d edges", earliest[mode], latest[mode]) : "none");
    if (errors > 0) begin
      $error("%0d errors", errors);
      $display("RESET ABORT FAIL");
    end else begin
      $display("RESET ABORT PASS");
    end
    $finish;
  end

endmodule
