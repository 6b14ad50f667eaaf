`timescale 1ns/1ps

module rxe_tb;

  import rxe_model_pkg::*;

  // SETTINGS

  localparam real EGRESS_PERIOD_NS = 8.0;
  localparam real EGRESS_PHASE_NS  = 3.1;     // first egress edge; the core clock rises first at half a period
  localparam int  LATENCY_PHASES   = 15;      // the latency run's egress period is 15/16 of the core period
  localparam real SAMPLE_AHEAD_NS  = 0.02;    // outputs are sampled this far ahead of each rising edge
  localparam real DRIVE_DELAY_NS   = 1.0;     // inputs change this far after each rising edge
  localparam int  FIFO_DEPTH       = 8;
  localparam int  NUM_CONTEXTS     = 8;       // this build's value in the interface specification
  localparam int  MAX_ERRORS       = 30;
  localparam int  OLD_BEATS        = 3;       // beats taken from the FIFO before the egress side sees a core reset
  localparam int  RESPONSE_LIMIT   = 20000;   // core cycles a response may take under traffic
  localparam int  LATENCY_LIMIT    = 20;      // the specification's limit, header to first FIFO write
  localparam int  PADDED_FRAMES    = 700;     // padded frames a channel in the loss run's stream
  localparam int  PADDING_HOLD     = 8;       // cycles a header may wait while the frame before it is padded
  localparam int  PADDED_SKEWS     = 9;
  localparam int  PROBE_RANGE      = 30;
  localparam int  PROBE_LEAD       = 8;       // cycles a frame queued on a channel of the stream takes to its header
  localparam int  FLUSH_BOUND      = 11;      // the specification's, cycles after the count reaches TIMEOUT
  localparam int  CROSSED_SKEW     = 200;     // cycles channel 1's fill starts after channel 0's
  localparam int  CROSSED_SETTLE   = 50;      // cycles the waiting frames take to reach their ports
  localparam int  CROSSED_RELEASE  = 150;     // cycles from a timeout to the first beat, as in the loss run
  localparam int  CROSSED_TIMEOUT_OWN    = 5000;
  localparam int  CROSSED_TIMEOUT_OTHERS = 16000;
  localparam int  KEY_CUT_FIRST    = 24;      // eighths of a core cycle from the key write's last word
  localparam int  KEY_CUT_LAST     = 112;
  localparam int  KEY_CUT_SETTLE   = 16;
  localparam int  KEY_CUT_WAIT     = 200;     // core cycles from the later header for both frames to leave

  // crossing allowance of the latency estimate, in stages after the FIFO write
  localparam int  PUBLISH_CORE_CYCLES    = 1;
  localparam int  CROSSING_EGRESS_STAGES = 4;

  string test_name;
  int unsigned seed;
  real core_period_ns;
  random_source rng;

  // CLOCKS AND RESETS

  logic clk_core = 1'b0;
  logic clk_egr = 1'b0;
  logic rst_core_n = 1'b1;
  logic rst_egr_n = 1'b1;
  longint core_cycle;
  longint egress_cycle;
  realtime core_edge_time;
  realtime egress_edge_time;
  realtime core_edge_history [1024];
  int core_edges_since_release;
  int egress_edges_since_release;
  int core_reset_epoch;
  int egress_reset_epoch;
  longint beats_taken;
  longint beats_at_core_reset;
  realtime core_reset_time;
  real egress_period_ns;
  realtime egress_first_edge;
  bit reset_checks;

  // PORTS

  logic [1:0]  ing_valid;
  logic [1:0]  ing_start;
  logic [1:0]  ing_end;
  logic [1:0]  ing_ready;
  logic [31:0] ing_data [2];
  logic        egr_valid;
  logic        egr_ready;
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
    .ing0_valid (ing_valid[0]),
    .ing0_ready (ing_ready[0]),
    .ing0_data  (ing_data[0]),
    .ing0_start (ing_start[0]),
    .ing0_end   (ing_end[0]),
    .ing1_valid (ing_valid[1]),
    .ing1_ready (ing_ready[1]),
    .ing1_data  (ing_data[1]),
    .ing1_start (ing_start[1]),
    .ing1_end   (ing_end[1]),
    .egr_valid  (egr_valid),
    .egr_ready  (egr_ready),
    .egr_data   (egr_data),
    .egr_start  (egr_start),
    .egr_end    (egr_end),
    .egr_bytes  (egr_bytes),
    .egr_status (egr_status)
  );

  // REPORTING

  // The simulator inlines every call of a module-level task or function, so the bench keeps its
  // larger routines as class methods kept out of line, which keeps the build small.
  class bench_log;
    static int    error_count = 0;
    static bit    finished = 1'b0;
    static string test_name = "";

    static function void finish();
      /*verilator no_inline_task*/
      if (finished)
        return;
      finished = 1'b1;
      if (error_count == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL");
      $finish;
    endfunction

    static function void fail(string text);
      /*verilator no_inline_task*/
      error_count++;
      $display("ERROR %0.3f ns: %s", $realtime, text);
      if (error_count >= MAX_ERRORS) begin
        $display("test %s stopped after %0d errors", test_name, error_count);
        finish();
      end
    endfunction
  endclass

  function automatic void fail(string text);
    bench_log::fail($sformatf("core cycle %0d: %s", core_cycle, text));
  endfunction

  // EXPECTED FRAMES

  class received_packet;
    bytes_t     data;
    logic [3:0] status;
    int         beats;
    realtime    first_time;         // egress edge that took the first beat
    realtime    first_valid_time;   // egress edge after which the first beat's valid was high
    int         core_epoch;
    int         egress_epoch;
  endclass

  class expected_frame;
    string         name;
    int            flow;
    int            link;
    int            priority_level;
    int            parity;
    int            sequence_number;
    int            length;
    logic [63:0]   nonce;
    logic [127:0]  key;
    words_t        words;
    bit            start_flags[$];
    bit            end_flags[$];
    frame_outcome  alternatives[$];
    bit            viable[$];
    int            consumed;
    bit            done;
    int            resolved;          // alternative taken, -1 when dropped at an egress reset
    bit            sent;
    int            channel;
    realtime       header_time;
    longint        header_cycle;
    realtime       first_beat_time;
    realtime       first_valid_time;
    expected_frame after;             // header waits until this frame's header was accepted

    function new();
      consumed = 0;
      done = 1'b0;
      resolved = -1;
      sent = 1'b0;
      channel = -1;
      after = null;
    endfunction

    function int packets();
      /*verilator no_inline_task*/
      return (resolved >= 0) ? alternatives[resolved].packets.size() : 0;
    endfunction
  endclass

  class flow_queue;
    expected_frame frames[$];
  endclass

  // FRAME BUILDER

  class frame_factory;
    random_source rng;
    logic [127:0] key_table [32];
    int           next_sequence [64];

    function new(random_source source);
      rng = source;
      foreach (key_table[s])
        key_table[s] = '0;
      foreach (next_sequence[f])
        next_sequence[f] = 0;
    endfunction

    function bytes_t random_packet(int length);
      /*verilator no_inline_task*/
      if (length <= 4)
        return rng.bytes(length);
      return append_fcs(rng.bytes(length - 4));
    endfunction

    function void set_flags(expected_frame frame);
      /*verilator no_inline_task*/
      frame.start_flags.delete();
      frame.end_flags.delete();
      foreach (frame.words[w]) begin
        frame.start_flags.push_back(w == 0);
        frame.end_flags.push_back(w == frame.words.size() - 1);
      end
    endfunction

    // outcome of the frame's wire words decrypted with key
    function void add_outcome(expected_frame frame, logic [127:0] key);
      /*verilator no_inline_task*/
      stored_frame stored;
      stored = ingress_store(frame.words, frame.end_flags[frame.end_flags.size() - 1]);
      frame.alternatives.push_back(data_frame_outcome(stored, key));
      frame.viable.push_back(1'b1);
    endfunction

    function void recompute(expected_frame frame);
      /*verilator no_inline_task*/
      frame.alternatives.delete();
      frame.viable.delete();
      add_outcome(frame, frame.key);
    endfunction

    // the frame may also leave with nothing at all
    function void add_empty_outcome(expected_frame frame);
      /*verilator no_inline_task*/
      frame_outcome nothing;
      nothing = new();
      nothing.frame_errors = 0;
      nothing.fcs_errors = 0;
      frame.alternatives.push_back(nothing);
      frame.viable.push_back(1'b1);
    endfunction

    // length_field below 0 gives the true length
    function expected_frame frame_with_plain(int link, int priority_level, int sequence_number,
                                             int parity, bytes_t plain, int length_field);
      /*verilator no_inline_task*/
      expected_frame frame;
      frame = new();
      frame.link = link;
      frame.priority_level = priority_level;
      frame.flow = flow_of(link, priority_level);
      frame.parity = parity;
      frame.sequence_number = sequence_number;
      frame.length = (length_field < 0) ? 3 + plain.size() / 4 : length_field;
      frame.nonce = rng.wide64();
      frame.key = key_table[key_slot(link, parity)];
      frame.words = data_frame_words(data_header(link, priority_level, parity, sequence_number, frame.length),
                                     frame.nonce, frame.key, plain);
      frame.name = $sformatf("flow %0d seq %0d", frame.flow, sequence_number);
      set_flags(frame);
      add_outcome(frame, frame.key);
      return frame;
    endfunction

    function expected_frame packets_frame(int link, int priority_level, int sequence_number,
                                          int lengths[$], int parity);
      /*verilator no_inline_task*/
      int listed [5];
      bytes_t plain;
      bytes_t packet;
      bytes_t packets[$];
      expected_frame frame;
      frame_outcome outcome;

      listed = '{default: 0};
      foreach (lengths[i])
        listed[i] = lengths[i];
      plain = append_word_bytes(plain, aggregation_header(lengths.size(), listed), 8);
      foreach (lengths[i]) begin
        packet = random_packet(lengths[i]);
        packets.push_back(packet);
        plain = append_packet(plain, packet);
      end
      frame = frame_with_plain(link, priority_level, sequence_number, parity, plain, -1);

      // the model must give back what was built
      outcome = frame.alternatives[0];
      if (outcome.packets.size() != packets.size() || outcome.frame_errors != 0) begin
        bench_log::fail($sformatf("model gives %0d packets for %0d built", outcome.packets.size(), packets.size()));
      end else begin
        foreach (packets[i])
          if (!bytes_equal(outcome.packets[i].data, packets[i]))
            bench_log::fail("model changes a packet");
      end
      return frame;
    endfunction

    function expected_frame data_frame(int link, int priority_level, int sequence_number,
                                       int packet_count, int min_length, int max_length);
      /*verilator no_inline_task*/
      int lengths[$];
      for (int i = 0; i < packet_count; i++)
        lengths.push_back(rng.range(min_length, max_length));
      return packets_frame(link, priority_level, sequence_number, lengths, 0);
    endfunction

    // packets that fill a frame of exactly length words
    function expected_frame filled_frame(int link, int priority_level, int sequence_number,
                                         int length, int packet_count);
      /*verilator no_inline_task*/
      int lengths[$];
      int words_left;
      int share;
      words_left = length - 5;
      for (int i = 0; i < packet_count; i++) begin
        share = (i == packet_count - 1) ? words_left : words_left / (packet_count - i);
        words_left -= share;
        lengths.push_back(4 * share - rng.range(0, 3));
      end
      return packets_frame(link, priority_level, sequence_number, lengths, 0);
    endfunction

    // the flow's next sequence number
    function expected_frame next_frame(int link, int priority_level, int packet_count,
                                       int min_length, int max_length);
      /*verilator no_inline_task*/
      expected_frame frame;
      int flow;
      flow = flow_of(link, priority_level);
      frame = data_frame(link, priority_level, next_sequence[flow], packet_count, min_length, max_length);
      next_sequence[flow] = sequence_add(next_sequence[flow], 1);
      return frame;
    endfunction

    function expected_frame next_filled(int link, int priority_level, int length, int packet_count);
      /*verilator no_inline_task*/
      expected_frame frame;
      int flow;
      flow = flow_of(link, priority_level);
      frame = filled_frame(link, priority_level, next_sequence[flow], length, packet_count);
      next_sequence[flow] = sequence_add(next_sequence[flow], 1);
      return frame;
    endfunction

    function expected_frame next_plain(int link, int priority_level, bytes_t plain);
      /*verilator no_inline_task*/
      expected_frame frame;
      int flow;
      flow = flow_of(link, priority_level);
      frame = frame_with_plain(link, priority_level, next_sequence[flow], 0, plain, -1);
      next_sequence[flow] = sequence_add(next_sequence[flow], 1);
      return frame;
    endfunction
  endclass

  // SCOREBOARD

  class scoreboard;
    flow_queue     flows [64];
    bit            drop_allowed [64];
    expected_frame delivered_order[$];
    model_packet   flushed_packets[$];
    bit            flushed_taken[$];     // the packet's header was taken before the core reset
    int            resolved_frame_errors;
    int            resolved_fcs_errors;
    int            resolved_packets;
    int            dropped_packets;
    int            aborted_packets;
    int            delivered_packets;
    int            delivered_fcs_errors;
    bit            strays_counted;       // unexpected packets are counted, not failed
    int            stray_packets;

    function new();
      foreach (flows[f]) begin
        flows[f] = new();
        drop_allowed[f] = 1'b0;
      end
      resolved_frame_errors = 0;
      resolved_fcs_errors = 0;
      resolved_packets = 0;
      dropped_packets = 0;
      aborted_packets = 0;
      delivered_packets = 0;
      delivered_fcs_errors = 0;
      strays_counted = 1'b0;
      stray_packets = 0;
    endfunction

    function void expect_frame(expected_frame frame);
      /*verilator no_inline_task*/
      flows[frame.flow].frames.push_back(frame);
    endfunction

    function bit packet_matches(model_packet expected, received_packet got);
      /*verilator no_inline_task*/
      if (expected.status !== got.status)
        return 1'b0;
      return bytes_equal(expected.data, got.data);
    endfunction

    function bit prefix_matches(model_packet expected, received_packet got);
      /*verilator no_inline_task*/
      if (got.data.size() > expected.data.size())
        return 1'b0;
      foreach (got.data[n])
        if (expected.data[n] !== got.data[n])
          return 1'b0;
      return 1'b1;
    endfunction

    function bit may_be_empty(expected_frame frame);
      /*verilator no_inline_task*/
      if (frame.consumed != 0)
        return 1'b0;
      foreach (frame.alternatives[a])
        if (frame.viable[a] && frame.alternatives[a].packets.size() == 0)
          return 1'b1;
      return 1'b0;
    endfunction

    function void resolve(expected_frame frame, int alternative);
      /*verilator no_inline_task*/
      frame.done = 1'b1;
      frame.resolved = alternative;
      if (alternative >= 0) begin
        resolved_frame_errors += frame.alternatives[alternative].frame_errors;
        resolved_fcs_errors += frame.alternatives[alternative].fcs_errors;
        resolved_packets += frame.alternatives[alternative].packets.size();
      end
    endfunction

    function void resolve_empty(expected_frame frame);
      /*verilator no_inline_task*/
      foreach (frame.alternatives[a])
        if (frame.viable[a] && frame.alternatives[a].packets.size() == 0) begin
          resolve(frame, a);
          return;
        end
      resolve(frame, -1);
    endfunction

    function int alternative_at(expected_frame frame, received_packet got, int position);
      /*verilator no_inline_task*/
      foreach (frame.alternatives[a])
        if (frame.viable[a] && frame.alternatives[a].packets.size() > position
            && packet_matches(frame.alternatives[a].packets[position], got))
          return a;
      return -1;
    endfunction

    // the packet is the frame's packet at position
    function void take(expected_frame frame, received_packet got, int position);
      /*verilator no_inline_task*/
      bit complete;
      int first;
      foreach (frame.alternatives[a])
        if (!(frame.alternatives[a].packets.size() > position
              && packet_matches(frame.alternatives[a].packets[position], got)))
          frame.viable[a] = 1'b0;
      if (frame.consumed == 0) begin
        frame.first_beat_time = got.first_time;
        frame.first_valid_time = got.first_valid_time;
        delivered_order.push_back(frame);
      end
      frame.consumed = position + 1;
      delivered_packets++;
      if (got.status[0])
        delivered_fcs_errors++;
      complete = 1'b1;
      first = -1;
      foreach (frame.alternatives[a])
        if (frame.viable[a]) begin
          if (first < 0)
            first = a;
          if (frame.alternatives[a].packets.size() > frame.consumed)
            complete = 1'b0;
        end
      if (complete) begin
        resolve(frame, first);
        void'(flows[frame.flow].frames.pop_front());
      end
    endfunction

    function bit try_flow(int flow, received_packet got);
      /*verilator no_inline_task*/
      expected_frame frame;
      expected_frame skipped;
      int position;
      for (int i = 0; i < flows[flow].frames.size(); i++) begin
        frame = flows[flow].frames[i];
        position = -1;
        if (alternative_at(frame, got, frame.consumed) >= 0) begin
          position = frame.consumed;
        end else if (drop_allowed[flow] && frame.alternatives.size() == 1) begin
          for (int p = frame.consumed + 1; p < frame.alternatives[0].packets.size(); p++)
            if (packet_matches(frame.alternatives[0].packets[p], got)) begin
              position = p;
              break;
            end
        end
        if (position >= 0) begin
          for (int j = 0; j < i; j++) begin
            skipped = flows[flow].frames.pop_front();
            if (may_be_empty(skipped)) begin
              resolve_empty(skipped);
            end else begin
              dropped_packets += skipped.alternatives[0].packets.size() - skipped.consumed;
              resolve(skipped, -1);
            end
          end
          dropped_packets += position - frame.consumed;
          drop_allowed[flow] = 1'b0;
          take(frame, got, position);
          return 1'b1;
        end
        if (!may_be_empty(frame) && !drop_allowed[flow])
          return 1'b0;
      end
      return 1'b0;
    endfunction

    function string packet_text(received_packet got);
      /*verilator no_inline_task*/
      string text;
      text = $sformatf("%0d bytes, status %04b, first bytes", got.data.size(), got.status);
      for (int n = 0; n < 12 && n < got.data.size(); n++)
        text = {text, $sformatf(" %02h", got.data[n])};
      return text;
    endfunction

    function void dump_pending();
      /*verilator no_inline_task*/
      expected_frame frame;
      int shown;
      shown = 0;
      for (int f = 0; f < 64; f++)
        foreach (flows[f].frames[i]) begin
          frame = flows[f].frames[i];
          if (shown < 12)
            $display("  pending %s: sent %0b on channel %0d at %0.3f ns, %0d packets taken, %0d alternatives, first expects %0d packets",
                     frame.name, frame.sent, frame.channel, frame.header_time, frame.consumed,
                     frame.alternatives.size(), frame.alternatives[0].packets.size());
          shown++;
        end
      if (shown > 12)
        $display("  and %0d more pending frames", shown - 12);
    endfunction

    function void data(received_packet got);
      /*verilator no_inline_task*/
      expected_frame head;

      // Packets of 4 bytes or less are random bytes that another flow's packet can repeat. A
      // flow's head frame takes the packet first, before a flow that must skip a frame for it.
      for (int f = 0; f < 64; f++)
        if (flows[f].frames.size() > 0) begin
          head = flows[f].frames[0];
          if (alternative_at(head, got, head.consumed) >= 0) begin
            drop_allowed[f] = 1'b0;
            take(head, got, head.consumed);
            return;
          end
        end
      for (int f = 0; f < 64; f++)
        if (try_flow(f, got))
          return;

      // whole packets that the egress side took from the FIFO before it saw a core reset
      if (beats_taken - beats_at_core_reset <= OLD_BEATS)
        foreach (flushed_packets[i])
          if (packet_matches(flushed_packets[i], got))
            return;
      if (strays_counted) begin
        stray_packets++;
        return;
      end
      bench_log::fail({"unexpected packet on egress: ", packet_text(got), where(got)});
      dump_pending();
    endfunction

    // where an unexpected packet belongs, if anywhere
    function string where(received_packet got);
      /*verilator no_inline_task*/
      expected_frame frame;
      for (int f = 0; f < 64; f++)
        foreach (flows[f].frames[i]) begin
          frame = flows[f].frames[i];
          foreach (frame.alternatives[a])
            foreach (frame.alternatives[a].packets[p])
              if (packet_matches(frame.alternatives[a].packets[p], got))
                return $sformatf(", packet %0d of %s, %0d frames behind the head of its flow", p, frame.name, i);
              else if (bytes_equal(frame.alternatives[a].packets[p].data, got.data))
                return $sformatf(", packet %0d of %s with status %04b expected", p, frame.name,
                                 frame.alternatives[a].packets[p].status);
        end
      return "";
    endfunction

    // the beats before an abort beat are the start of a packet that was expected, in a frame whose
    // header was taken before the last core reset's assertion
    function void abort(received_packet got);
      /*verilator no_inline_task*/
      expected_frame frame;
      foreach (flushed_packets[i])
        if (prefix_matches(flushed_packets[i], got)) begin
          if (!flushed_taken[i])
            bench_log::fail({"aborted packet of a frame whose header was not taken before the core reset: ",
                             packet_text(got)});
          aborted_packets++;
          return;
        end
      for (int f = 0; f < 64; f++)
        if (flows[f].frames.size() > 0) begin
          frame = flows[f].frames[0];
          foreach (frame.alternatives[a])
            if (frame.viable[a] && frame.alternatives[a].packets.size() > frame.consumed
                && prefix_matches(frame.alternatives[a].packets[frame.consumed], got)) begin
              if (!frame.sent || frame.header_time > core_reset_time)
                bench_log::fail($sformatf("aborted packet of %s, whose header was taken at %0.3f ns, after the core reset's assertion at %0.3f ns",
                                          frame.name, frame.header_time, core_reset_time));
              aborted_packets++;
              resolve(frame, -1);
              void'(flows[f].frames.pop_front());
              return;
            end
        end
      bench_log::fail({"aborted packet does not begin an expected packet: ", packet_text(got)});
    endfunction

    // a core reset empties the block; keep the packets it may have cut for the abort check
    function void flush();
      /*verilator no_inline_task*/
      expected_frame frame;
      flushed_packets.delete();
      flushed_taken.delete();
      for (int f = 0; f < 64; f++) begin
        foreach (flows[f].frames[i]) begin
          frame = flows[f].frames[i];
          foreach (frame.alternatives[a])
            if (frame.viable[a] && frame.alternatives[a].packets.size() > frame.consumed) begin
              flushed_packets.push_back(frame.alternatives[a].packets[frame.consumed]);
              flushed_taken.push_back(frame.sent && frame.header_time < core_reset_time);
            end
        end
        flows[f].frames.delete();
      end
    endfunction

    function void allow_drops();
      /*verilator no_inline_task*/
      foreach (drop_allowed[f])
        drop_allowed[f] = 1'b1;
    endfunction

    function void forbid_drops();
      /*verilator no_inline_task*/
      foreach (drop_allowed[f])
        drop_allowed[f] = 1'b0;
    endfunction

    function int pending_frames();
      /*verilator no_inline_task*/
      int count;
      count = 0;
      for (int f = 0; f < 64; f++)
        count += flows[f].frames.size();
      return count;
    endfunction

    function bit only_optional_pending();
      /*verilator no_inline_task*/
      for (int f = 0; f < 64; f++)
        foreach (flows[f].frames[i])
          if (!may_be_empty(flows[f].frames[i]))
            return 1'b0;
      return 1'b1;
    endfunction

    // frames that may leave with nothing and have not left
    function void settle_optional();
      /*verilator no_inline_task*/
      for (int f = 0; f < 64; f++)
        while (flows[f].frames.size() > 0) begin
          if (!may_be_empty(flows[f].frames[0])) begin
            bench_log::fail({"frame still expected after the quiet spell: ", flows[f].frames[0].name});
            break;
          end
          resolve_empty(flows[f].frames.pop_front());
        end
    endfunction

    // a frame that may leave with nothing and has not left by now
    function void settle_frame(expected_frame frame);
      /*verilator no_inline_task*/
      foreach (flows[frame.flow].frames[i])
        if (flows[frame.flow].frames[i] == frame) begin
          if (!may_be_empty(frame))
            bench_log::fail({"frame still expected: ", frame.name});
          resolve_empty(frame);
          flows[frame.flow].frames.delete(i);
          return;
        end
    endfunction

    // a frame given up after the test has reported its failure
    function void forget(expected_frame frame);
      /*verilator no_inline_task*/
      foreach (flows[frame.flow].frames[i])
        if (flows[frame.flow].frames[i] == frame) begin
          resolve(frame, -1);
          flows[frame.flow].frames.delete(i);
          return;
        end
    endfunction

    // a frame held back by the test goes to the head of its flow
    function void expect_first(expected_frame frame);
      /*verilator no_inline_task*/
      flows[frame.flow].frames.push_front(frame);
    endfunction
  endclass

  function automatic bit bytes_equal(bytes_t first, bytes_t second);
    if (first.size() != second.size())
      return 1'b0;
    foreach (first[n])
      if (first[n] !== second[n])
        return 1'b0;
    return 1'b1;
  endfunction

  frame_factory   factory;
  scoreboard      board;
  received_packet responses[$];

  // EGRESS MONITOR

  logic [1:0]  ready_sample;
  logic        valid_sample;
  logic        previous_valid_sample;
  logic [63:0] data_sample;
  logic        start_sample;
  logic        end_sample;
  logic [3:0]  bytes_sample;
  logic [3:0]  status_sample;
  realtime     valid_rise_time;

  bit             in_packet;
  received_packet current_packet;
  realtime        last_beat_time;
  int             data_beats_taken;
  longint         beats_ahead_of_abort;

  // egress ready policy
  bit egress_hold;
  int egress_low_percent;
  int egress_run_max;
  int egress_run_left;
  bit egress_value;
  int egress_stop_after;      // hold ready low once the current packet has this many beats, 0 off

  function automatic void take_beat();
    logic [3:0] count;
    beats_taken++;
    last_beat_time = $realtime;
    if (!in_packet) begin
      if (!start_sample) begin
        fail($sformatf("beat without egr_start outside a packet (data %016h)", data_sample));
        return;
      end
      in_packet = 1'b1;
      current_packet = new();
      current_packet.beats = 0;
      current_packet.first_time = egress_edge_time;
      current_packet.first_valid_time = valid_rise_time;
      current_packet.core_epoch = core_reset_epoch;
      current_packet.egress_epoch = egress_reset_epoch;
    end else if (start_sample) begin
      fail("egr_start inside a packet");
    end
    current_packet.beats++;

    if (!end_sample) begin
      data_beats_taken++;
      if (bytes_sample != 4'd8 || status_sample != 4'd0)
        fail($sformatf("beat before the end has egr_bytes %0d and egr_status %04b", bytes_sample, status_sample));
      for (int lane = 0; lane < 8; lane++)
        current_packet.data.push_back(data_sample[8*lane +: 8]);
      return;
    end

    // end beat
    in_packet = 1'b0;
    current_packet.status = status_sample;
    if (status_sample == STATUS_ABORTED) begin
      if (core_reset_time < 0)
        fail("aborted status without a core reset");
      else if (beats_taken - 1 - beats_at_core_reset > OLD_BEATS)
        fail($sformatf("%0d beats taken between the core reset's assertion at %0.3f ns and the aborted beat",
                       beats_taken - 1 - beats_at_core_reset, core_reset_time));
      beats_ahead_of_abort = beats_taken - 1 - beats_at_core_reset;
      if (start_sample || bytes_sample != 4'd8 || data_sample != 64'd0)
        fail($sformatf("abort beat has egr_start %0b, egr_bytes %0d, data %016h", start_sample, bytes_sample, data_sample));
      board.abort(current_packet);
      return;
    end
    if (bytes_sample < 4'd1 || bytes_sample > 4'd8) begin
      fail($sformatf("end beat has egr_bytes %0d", bytes_sample));
      return;
    end
    count = bytes_sample;
    for (int lane = 0; lane < 8; lane++) begin
      if (lane < count)
        current_packet.data.push_back(data_sample[8*lane +: 8]);
      else if (data_sample[8*lane +: 8] != 8'd0)
        fail($sformatf("lane %0d past egr_bytes %0d is not 0 (data %016h)", lane, count, data_sample));
    end
    if (status_sample[3]) begin
      if (current_packet.beats != 1 || bytes_sample != 4'd8 || status_sample[2] || status_sample[0])
        fail($sformatf("response with %0d beats, egr_bytes %0d, status %04b", current_packet.beats, bytes_sample, status_sample));
      responses.push_back(current_packet);
      return;
    end
    data_beats_taken++;
    if (status_sample[2])
      fail($sformatf("data packet with status %04b", status_sample));
    board.data(current_packet);
  endfunction

  function automatic void update_egress_ready();
    if (egress_stop_after > 0 && in_packet && current_packet.beats >= egress_stop_after) begin
      egress_hold = 1'b1;
      egress_stop_after = 0;
    end
    if (egress_run_left > 0) begin
      egress_run_left--;
    end else begin
      egress_value = !rng.chance(egress_low_percent);
      egress_run_left = rng.range(0, egress_run_max - 1);
    end
    egr_ready = !egress_hold && egress_value;
  endfunction

  function automatic void set_egress(int low_percent, int run_max);
    egress_low_percent = low_percent;
    egress_run_max = run_max;
    egress_run_left = 0;
  endfunction

  function automatic void sample_egress();
    previous_valid_sample = valid_sample;
    valid_sample = egr_valid;
    data_sample = egr_data;
    start_sample = egr_start;
    end_sample = egr_end;
    bytes_sample = egr_bytes;
    status_sample = egr_status;
    if (valid_sample && !previous_valid_sample)
      valid_rise_time = egress_edge_time;
    if (reset_checks && (!rst_egr_n || egress_edges_since_release < 2) && egr_valid)
      fail("egr_valid high while the egress domain is in reset");
  endfunction

  function automatic void sample_core();
    ready_sample = ing_ready;
    if (reset_checks && (!rst_core_n || core_edges_since_release < 3) && ing_ready != 2'b00)
      fail($sformatf("ingress ready %02b while the core domain is in reset", ing_ready));
  endfunction

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.333;
    core_cycle = 0;
    forever begin
      #(core_period_ns / 2.0 - SAMPLE_AHEAD_NS);
      sample_core();
      #(SAMPLE_AHEAD_NS);
      clk_core = 1'b1;
      core_cycle++;
      core_edge_time = $realtime;
      core_edge_history[core_cycle % 1024] = $realtime;
      if (rst_core_n && core_edges_since_release < 1000)
        core_edges_since_release++;
      #(core_period_ns / 2.0);
      clk_core = 1'b0;
    end
  end

  // The latency run's egress period is 15/16 of the core period, so that at most one core edge falls
  // between two egress edges, and its edges lie halfway between the phases that the core edges take.
  // Each edge is placed from the first by whole periods, so rounding to the time step never adds up.
  initial begin
    string test;
    egress_cycle = 0;
    egress_period_ns = EGRESS_PERIOD_NS;
    egress_first_edge = EGRESS_PHASE_NS;
    if ($value$plusargs("test=%s", test) && test == "latency") begin
      wait (core_cycle == 2);
      egress_period_ns = (core_edge_history[2] - core_edge_history[1]) * LATENCY_PHASES / (LATENCY_PHASES + 1.0);
      egress_first_edge = core_edge_history[2] + egress_period_ns / (2.0 * LATENCY_PHASES);
    end
    forever begin
      #(egress_first_edge + egress_cycle * egress_period_ns - SAMPLE_AHEAD_NS - $realtime);
      sample_egress();
      #(SAMPLE_AHEAD_NS);
      clk_egr = 1'b1;
      egress_cycle++;
      egress_edge_time = $realtime;
      if (rst_egr_n && egress_edges_since_release < 1000)
        egress_edges_since_release++;
      if (valid_sample && egr_ready && rst_egr_n)
        take_beat();
      #(DRIVE_DELAY_NS);
      update_egress_ready();
      #(egress_period_ns / 2.0 - DRIVE_DELAY_NS);
      clk_egr = 1'b0;
    end
  end

  // INGRESS DRIVERS

  class wire_request;
    words_t        words;
    bit            start_flags[$];
    bit            end_flags[$];
    int            gap;
    int            holds[$];          // idle cycles before each word, none when empty
    longint        taken[$];          // core cycle of each transfer
    expected_frame frame;
    int            epoch;
    int            channel;
    bit            done;
  endclass

  wire_request requests [2][$];
  bit          driver_active [2];
  longint      held_cycles [2];       // cycles a word waited for ready
  int          data_headers [2];      // data headers of a valid length taken since the last core reset
  int          gap_percent;
  int          gap_max;

  function automatic void idle_inputs(int channel);
    word_t junk;
    junk = rng.next();
    ing_valid[channel] = 1'b0;
    ing_data[channel] = junk;
    ing_start[channel] = junk[3];
    ing_end[channel] = junk[7];
  endfunction

  task automatic core_cycles(int count);
    repeat (count) @(posedge clk_core);
  endtask

  // one process a channel drives the queued requests in order; a core reset drops them
  task automatic drive_channel(int channel);
    wire_request request;
    bit accepted;
    forever begin
      @(posedge clk_core);
      #(DRIVE_DELAY_NS);
      while (requests[channel].size() > 0) begin
        request = requests[channel].pop_front();
        driver_active[channel] = 1'b1;
        if (request.frame != null && request.frame.after != null)
          while (!request.frame.after.sent && request.epoch == core_reset_epoch) begin
            @(posedge clk_core);
            #(DRIVE_DELAY_NS);
          end
        foreach (request.words[w]) begin
          if (request.epoch != core_reset_epoch)
            break;
          if (w > 0 && request.gap > 0 && rng.chance(request.gap))
            repeat (rng.range(1, gap_max)) begin
              @(posedge clk_core);
              #(DRIVE_DELAY_NS);
            end
          if (w < request.holds.size())
            repeat (request.holds[w]) begin
              @(posedge clk_core);
              #(DRIVE_DELAY_NS);
            end
          ing_valid[channel] = 1'b1;
          ing_data[channel] = request.words[w];
          ing_start[channel] = request.start_flags[w];
          ing_end[channel] = request.end_flags[w];
          accepted = 1'b0;
          while (!accepted && request.epoch == core_reset_epoch) begin
            @(posedge clk_core);
            accepted = ready_sample[channel] && request.epoch == core_reset_epoch;
            if (!accepted)
              held_cycles[channel]++;
          end
          #(DRIVE_DELAY_NS);
          idle_inputs(channel);
          if (accepted)
            request.taken.push_back(core_cycle);
          if (accepted && request.start_flags[w] && request.words[w][31] == 1'b0
              && request.words[w][10:0] >= MIN_FRAME_WORDS && request.words[w][10:0] <= MAX_FRAME_WORDS)
            data_headers[channel]++;
          if (accepted && w == 0 && request.frame != null) begin
            request.frame.sent = 1'b1;
            request.frame.channel = channel;
            request.frame.header_time = core_edge_time;
            request.frame.header_cycle = core_cycle;
          end
        end
        request.done = 1'b1;
        driver_active[channel] = 1'b0;
      end
    end
  endtask

  initial drive_channel(0);
  initial drive_channel(1);

  // TEST ROUTINES

  // words offered on fixed edges, with the idle cycles before each word
  class wire_plan;
    words_t      words;
    bit          start_flags[$];
    bit          end_flags[$];
    int          holds[$];
    wire_request request;

    // the first count words of a frame (all when count is below 0), the first after hold idle cycles
    function void add(words_t frame_words, int count, int hold, bit with_end);
      /*verilator no_inline_task*/
      int last;
      last = (count < 0) ? frame_words.size() - 1 : count - 1;
      for (int w = 0; w <= last; w++) begin
        words.push_back(frame_words[w]);
        start_flags.push_back(w == 0);
        end_flags.push_back(with_end && w == last);
        holds.push_back((w == 0) ? hold : 0);
      end
    endfunction

    // edges of the transfers counted from origin
    function string edges(longint origin);
      /*verilator no_inline_task*/
      string text;
      text = "";
      foreach (request.taken[w]) begin
        if (w > 0)
          text = {text, " "};
        text = {text, $sformatf("%0d", request.taken[w] - origin)};
      end
      return text;
    endfunction
  endclass

  class response_list;
    logic [63:0] data[$];
    bit          error[$];
    string       labels[$];

    function void add(string label, word_t command, logic [31:0] value, bit is_error);
      /*verilator no_inline_task*/
      data.push_back({value, command});
      error.push_back(is_error);
      labels.push_back(label);
    endfunction
  endclass

  class bench;

    static function wire_request queue_wire(int channel, words_t words, bit start_flags[$], bit end_flags[$],
                                               int gap, expected_frame frame);
      /*verilator no_inline_task*/
      wire_request request;
      request = new();
      request.words = words;
      request.start_flags = start_flags;
      request.end_flags = end_flags;
      request.gap = gap;
      request.frame = frame;
      request.epoch = core_reset_epoch;
      request.channel = channel;
      request.done = 1'b0;
      requests[channel].push_back(request);
      return request;
    endfunction

    static function wire_request queue_frame(int channel, expected_frame frame);
      /*verilator no_inline_task*/
      return queue_wire(channel, frame.words, frame.start_flags, frame.end_flags, gap_percent, frame);
    endfunction

    static function wire_request queue_words(int channel, words_t words);
      /*verilator no_inline_task*/
      bit start_flags[$];
      bit end_flags[$];
      foreach (words[w]) begin
        start_flags.push_back(w == 0);
        end_flags.push_back(w == words.size() - 1);
      end
      return queue_wire(channel, words, start_flags, end_flags, gap_percent, null);
    endfunction

    static function wire_request queue_plan(int channel, wire_plan plan, expected_frame frame);
      /*verilator no_inline_task*/
      plan.request = queue_wire(channel, plan.words, plan.start_flags, plan.end_flags, 0, frame);
      plan.request.holds = plan.holds;
      return plan.request;
    endfunction

    static task wait_request(wire_request request);
      /*verilator no_inline_task*/
      longint deadline;
      deadline = core_cycle + 400000;
      while (!request.done) begin
        @(posedge clk_core);
        if (core_cycle > deadline) begin
          fail($sformatf("channel %0d does not take a frame", request.channel));
          return;
        end
      end
    endtask

    static task send_wire(int channel, words_t words, bit start_flags[$], bit end_flags[$], int gap,
                             expected_frame frame);
      /*verilator no_inline_task*/
      wait_request(queue_wire(channel, words, start_flags, end_flags, gap, frame));
    endtask

    static task send_frame(int channel, expected_frame frame);
      /*verilator no_inline_task*/
      wait_request(queue_frame(channel, frame));
    endtask

    static task send_words(int channel, words_t words);
      /*verilator no_inline_task*/
      wait_request(queue_words(channel, words));
    endtask

    static task send_list(int channel, expected_frame frames[$]);
      /*verilator no_inline_task*/
      wire_request request;
      request = null;
      foreach (frames[i])
        request = queue_frame(channel, frames[i]);
      if (request != null)
        wait_request(request);
    endtask

    static function bit channels_busy();
      /*verilator no_inline_task*/
      return requests[0].size() > 0 || requests[1].size() > 0 || driver_active[0] || driver_active[1];
    endfunction

    // WAITING

    static task wait_until_sent(expected_frame frame, int limit);
      /*verilator no_inline_task*/
      longint deadline;
      deadline = core_cycle + limit;
      while (!frame.sent) begin
        @(posedge clk_core);
        if (core_cycle > deadline) begin
          fail({"header not accepted: ", frame.name});
          return;
        end
      end
    endtask

    static task wait_channels_idle(int limit);
      /*verilator no_inline_task*/
      longint deadline;
      deadline = core_cycle + limit;
      while (channels_busy()) begin
        @(posedge clk_core);
        if (core_cycle > deadline) begin
          fail("ingress drivers still busy");
          return;
        end
      end
    endtask

    static task wait_done(expected_frame frame, int limit);
      /*verilator no_inline_task*/
      longint deadline;
      deadline = core_cycle + limit;
      while (!frame.done) begin
        @(posedge clk_core);
        if (core_cycle > deadline) begin
          fail({"frame not delivered: ", frame.name});
          board.dump_pending();
          return;
        end
      end
    endtask

    // every expected frame delivered; frames that may leave with nothing are settled after a quiet spell
    static task wait_quiet(int limit);
      /*verilator no_inline_task*/
      longint deadline;
      deadline = core_cycle + limit;
      while (!board.only_optional_pending() || in_packet || channels_busy()) begin
        @(posedge clk_core);
        if (core_cycle > deadline) begin
          fail($sformatf("%0d frames still expected", board.pending_frames()));
          board.dump_pending();
          return;
        end
      end
      if (board.pending_frames() > 0) begin
        while ($realtime - last_beat_time < 300.0 * core_period_ns || in_packet) begin
          @(posedge clk_core);
          if (core_cycle > deadline) begin
            fail("egress does not go quiet");
            return;
          end
        end
        board.settle_optional();
      end
    endtask

    // MANAGEMENT

    static task next_response(output received_packet response, input int limit);
      /*verilator no_inline_task*/
      longint deadline;
      deadline = core_cycle + limit;
      response = null;
      while (responses.size() == 0) begin
        @(posedge clk_core);
        if (core_cycle > deadline) begin
          fail("management response missing");
          return;
        end
      end
      response = responses.pop_front();
    endtask

    // command word, value when defined (check_value) and frame-error status
    static function void check_response(received_packet response, word_t command, bit check_value,
                                           logic [31:0] value, bit error, string what);
      /*verilator no_inline_task*/
      logic [63:0] data;
      if (response == null)
        return;
      for (int n = 0; n < 8; n++)
        data[8*n +: 8] = response.data[n];
      if (data[31:0] !== command)
        fail($sformatf("%s: response carries command %08h, expected %08h", what, data[31:0], command));
      if (check_value && data[63:32] !== value)
        fail($sformatf("%s: response value %08h, expected %08h", what, data[63:32], value));
      if (response.status !== (STATUS_RESPONSE | (error ? STATUS_FRAME_ERROR : 4'b0000)))
        fail($sformatf("%s: response status %04b, expected error %0b", what, response.status, error));
    endfunction

    static function logic [31:0] response_value(received_packet response);
      /*verilator no_inline_task*/
      logic [31:0] value;
      value = '0;
      if (response != null)
        for (int n = 0; n < 4; n++)
          value[8*n +: 8] = response.data[4 + n];
      return value;
    endfunction

    static task register_read(int channel, int address, output logic [31:0] value);
      /*verilator no_inline_task*/
      words_t words;
      received_packet response;
      words = register_read_frame(address);
      send_words(channel, words);
      next_response(response, RESPONSE_LIMIT);
      check_response(response, words[1], 1'b0, 32'd0, 1'b0, $sformatf("read of register %02h", address));
      value = response_value(response);
    endtask

    static task register_write(int channel, int address, logic [31:0] value, logic [31:0] after);
      /*verilator no_inline_task*/
      words_t words;
      received_packet response;
      words = register_write_frame(address, value);
      send_words(channel, words);
      next_response(response, RESPONSE_LIMIT);
      check_response(response, words[1], 1'b1, after, 1'b0, $sformatf("write of register %02h", address));
    endtask

    static task expect_register(int address, logic [31:0] expected, string name);
      /*verilator no_inline_task*/
      logic [31:0] value;
      register_read(0, address, value);
      if (value !== expected)
        fail($sformatf("%s reads %0d (%08h), expected %0d", name, value, value, expected));
    endtask

    static task key_write(int channel, int link, int parity, logic [127:0] key);
      /*verilator no_inline_task*/
      words_t words;
      received_packet response;
      words = key_write_frame(key_slot(link, parity), key);
      send_words(channel, words);
      next_response(response, RESPONSE_LIMIT);
      check_response(response, words[1], 1'b1, 32'd0, 1'b0, "key write");
      factory.key_table[key_slot(link, parity)] = key;
    endtask

    static task load_keys(int first_link, int last_link, int parity);
      /*verilator no_inline_task*/
      for (int link = first_link; link <= last_link; link++)
        key_write(link % 2, link, parity, rng.wide128());
    endtask

    static task configure(int timeout_cycles, int settle_cycles);
      /*verilator no_inline_task*/
      register_write(0, REG_TIMEOUT, timeout_cycles, timeout_cycles);
      register_write(1, REG_SETTLE, settle_cycles, settle_cycles);
    endtask

    static task expect_counters(int lost, int late, int dropped);
      /*verilator no_inline_task*/
      expect_register(REG_LOST, lost, "LOST");
      expect_register(REG_LATE, late, "LATE");
      expect_register(REG_DROPPED, dropped, "DROPPED");
    endtask

    // RESETS

    static task reset_both();
      /*verilator no_inline_task*/
      reset_checks = 1'b0;
      rst_core_n = 1'b0;
      rst_egr_n = 1'b0;
      core_reset_time = $realtime;
      beats_at_core_reset = beats_taken;
      core_reset_epoch++;
      egress_reset_epoch++;
      data_headers = '{0, 0};
      core_cycles(2);
      reset_checks = 1'b1;
      core_cycles(4);
      #(2.3);
      rst_core_n = 1'b1;
      core_edges_since_release = 0;
      #(1.9);
      rst_egr_n = 1'b1;
      egress_edges_since_release = 0;
      core_cycles(8);
    endtask

    static task core_reset_assert();
      /*verilator no_inline_task*/
      rst_core_n = 1'b0;
      core_reset_time = $realtime;
      core_reset_epoch++;
      data_headers = '{0, 0};
      beats_at_core_reset = beats_taken;
      board.flushed_packets.delete();
      board.flushed_taken.delete();
      #(0.1);
      if (ing_ready != 2'b00)
        fail("ingress ready does not fall at core reset assertion");
    endtask

    // asserted just after a core edge, so that no transfer edge sees half of it
    static task core_reset_pulse(int cycles);
      /*verilator no_inline_task*/
      @(posedge clk_core);
      #(1.3);
      core_reset_assert();
      core_cycles(cycles);
      #(2.7);
      rst_core_n = 1'b1;
      core_edges_since_release = 0;
    endtask

    // asserted at a time and held for a width, both without regard to the clock
    static task core_reset_window(realtime at, realtime width);
      /*verilator no_inline_task*/
      #(at - $realtime);
      core_reset_assert();
      #(width - 0.1);
      rst_core_n = 1'b1;
      core_edges_since_release = 0;
    endtask

    static task egress_reset_pulse(realtime at, int cycles);
      /*verilator no_inline_task*/
      #(at - $realtime);
      rst_egr_n = 1'b0;
      egress_reset_epoch++;
      if (in_packet)
        board.dropped_packets++;
      in_packet = 1'b0;
      board.allow_drops();
      #(0.1);
      if (egr_valid)
        fail("egr_valid does not fall at egress reset assertion");
      repeat (cycles) @(posedge clk_egr);
      #(3.3);
      rst_egr_n = 1'b1;
      egress_edges_since_release = 0;
    endtask

    // RUN START

    static task start_run(int timeout_cycles, int settle_cycles);
      /*verilator no_inline_task*/
      board = new();
      factory = new(rng);
      idle_inputs(0);
      idle_inputs(1);
      egress_hold = 1'b0;
      egress_stop_after = 0;
      set_egress(0, 1);
      gap_percent = 0;
      gap_max = 3;
      reset_both();
      configure(timeout_cycles, settle_cycles);
    endtask

    static task finish_checks();
      /*verilator no_inline_task*/
      wait_quiet(200000);
      wait_channels_idle(1000);
      if (responses.size() != 0)
        fail($sformatf("%0d unclaimed management responses", responses.size()));
      if (in_packet)
        fail("egress ends inside a packet");
    endtask

    // FLOW HELPERS

    // the longest frame of up to length words that the space rule lets into a channel with
    // free_words and free_entries left, 0 when none fits
    static function int longest_admitted(int free_words, int free_entries, int length);
      /*verilator no_inline_task*/
      while (length >= MIN_FRAME_WORDS && !space_admits(free_words, free_entries, length))
        length--;
      return (length >= MIN_FRAME_WORDS) ? length : 0;
    endfunction

    // a seeded flow: one frame delivered after the settle time
    static task seed_flow(int link, int priority_level, int sequence_number, int channel);
      /*verilator no_inline_task*/
      expected_frame frame;
      factory.next_sequence[flow_of(link, priority_level)] = sequence_number;
      frame = factory.next_frame(link, priority_level, 1, 20, 40);
      board.expect_frame(frame);
      send_frame(channel, frame);
      wait_done(frame, 20000);
    endtask

    // WORKLOAD

    static task run_workload();
      /*verilator no_inline_task*/
      expected_frame lists [2][$];
      expected_frame last_of_flow [64];
      expected_frame frame;
      int links [6];
      int priorities [6];
      int pick;
      int channel;
      int first;
      int last;
      int blocks;
      int frames_on [2];
      int packets;
      real cycles;

      links = '{1, 2, 3, 5, 8, 13};
      priorities = '{0, 1, 3, 0, 2, 1};
      start_run(4000, 64);
      load_keys(1, 13, 0);
      set_egress(3, 2);
      gap_percent = 1;
      gap_max = 2;
      frames_on = '{0, 0};
      packets = 0;
      foreach (last_of_flow[f])
        last_of_flow[f] = null;

      for (int n = 0; n < 150; n++) begin
        pick = rng.range(0, 5);
        frame = factory.next_frame(links[pick], priorities[pick], rng.range(1, 3), 40, 100);
        frame.after = last_of_flow[frame.flow];
        last_of_flow[frame.flow] = frame;
        channel = rng.range(0, 1);
        lists[channel].push_back(frame);
        frames_on[channel]++;
        packets += frame.alternatives[0].packets.size();
        board.expect_frame(frame);
      end
      fork
        send_list(0, lists[0]);
        send_list(1, lists[1]);
      join
      wait_quiet(100000);

      // steady state between matching frame boundaries
      first = 20;
      last = board.delivered_order.size() - 10;
      blocks = 0;
      for (int k = first; k < last; k++)
        blocks += blocks_per_frame(board.delivered_order[k].length);
      cycles = (board.delivered_order[last].first_beat_time - board.delivered_order[first].first_beat_time) / core_period_ns;
      $display("workload: %0d frames, window of %0d frames, %0d blocks in %0.1f core cycles",
               board.delivered_order.size(), last - first, blocks, cycles);
      $display("FIGURE cycles_per_block %0.2f", cycles / blocks);

      expect_register(REG_FRAMES0, frames_on[0], "FRAMES0");
      expect_register(REG_FRAMES1, frames_on[1], "FRAMES1");
      expect_register(REG_PACKETS, packets, "PACKETS");
      expect_register(REG_FCS_ERRS, 0, "FCS_ERRS");
      expect_register(REG_FRAME_ERRS, 0, "FRAME_ERRS");
      expect_counters(0, 0, 0);
    endtask

    // LATENCY

    // FIFO write edge from the first valid edge, through the stated crossing, counted from the header edge
    static function int latency_estimate(expected_frame frame);
      /*verilator no_inline_task*/
      realtime first_stage;
      longint publish;
      first_stage = frame.first_valid_time - (CROSSING_EGRESS_STAGES - 1) * egress_period_ns;
      publish = core_cycle;
      while (publish > core_cycle - 1000 && core_edge_history[publish % 1024] >= first_stage - 0.001)
        publish--;
      return int'(publish - frame.header_cycle) + 1 - PUBLISH_CORE_CYCLES;
    endfunction

    static task run_latency();
      /*verilator no_inline_task*/
      expected_frame frame;
      wire_request request;
      int worst;
      int latency;
      int links [4];
      int channel;
      int step;
      int lead;
      longint queued;
      realtime phase;
      realtime phases [2][$];
      realtime largest;
      realtime gap;
      start_run(4000, 32);
      load_keys(4, 7, 0);
      set_egress(0, 1);
      gap_percent = 0;
      links = '{4, 5, 6, 7};
      worst = 0;
      foreach (links[i])
        seed_flow(links[i], 1, 100, i % 2);
      wait_quiet(20000);

      // each channel at each phase of the header's edge against the egress clock
      lead = 1;
      for (int round = 0; round < 2 * LATENCY_PHASES; round++) begin
        channel = round % 2;
        step = round / 2;
        core_cycles(200);
        core_cycles((step - int'((core_cycle + lead - 2) % LATENCY_PHASES) + LATENCY_PHASES) % LATENCY_PHASES);
        queued = core_cycle;
        frame = factory.next_frame(links[round % 4], 1, 1, 40 + 4 * round, 64 + 4 * round);
        board.expect_frame(frame);
        request = queue_frame(channel, frame);
        wait_request(request);
        lead = int'(frame.header_cycle - queued);
        wait_done(frame, 5000);
        latency = latency_estimate(frame);
        phase = frame.header_time - egress_first_edge;
        phase -= egress_period_ns * $floor(phase / egress_period_ns);
        phases[channel].push_back(phase);
        $display("latency: channel %0d, header at %0.3f ns (%0.3f ns after an egress edge), first valid at %0.3f ns, FIFO write at core edge %0d",
                 channel, frame.header_time, phase, frame.first_valid_time, latency);
        if (latency > LATENCY_LIMIT)
          fail($sformatf("channel %0d: first FIFO write at core edge %0d after the header, the limit is %0d",
                         channel, latency, LATENCY_LIMIT));
        if (latency > worst)
          worst = latency;
      end

      // no step between the phases covered longer than an eighth of the egress period
      for (int c = 0; c < 2; c++) begin
        phases[c].sort();
        largest = phases[c][0] + egress_period_ns - phases[c][phases[c].size() - 1];
        for (int i = 1; i < phases[c].size(); i++) begin
          gap = phases[c][i] - phases[c][i - 1];
          if (gap > largest)
            largest = gap;
        end
        $display("latency: channel %0d, %0d headers, egress period %0.3f ns, largest phase step %0.3f ns",
                 c, phases[c].size(), egress_period_ns, largest);
        if (largest > egress_period_ns / 8.0)
          fail($sformatf("channel %0d: the headers leave a phase step of %0.3f ns against the egress clock", c, largest));
      end
      $display("FIGURE latency_cycles %0d", worst);
    endtask

    // REORDER

    static task run_reorder();
      /*verilator no_inline_task*/
      expected_frame frame;
      expected_frame list0[$];
      expected_frame list1[$];
      expected_frame previous;
      expected_frame pair [2];
      bit channel0_first;
      bit exact;
      bit late_exact;
      bit early_exact;
      int late_latency;
      int early_latency;

      start_run(3000, 48);
      load_keys(2, 6, 0);
      set_egress(10, 3);
      gap_percent = 3;

      // cross-channel skew: odd frames on channel 1 run ahead of even frames on channel 0
      seed_flow(2, 0, 40, 0);
      for (int n = 0; n < 12; n++) begin
        frame = factory.next_frame(2, 0, 1, 30, 60);
        board.expect_frame(frame);
        if (n % 2 == 0)
          list0.push_back(frame);
        else
          list1.push_back(frame);
      end
      fork
        send_list(1, list1);
        begin
          core_cycles(150);
          send_list(0, list0);
        end
      join
      wait_quiet(20000);

      // alternating channels, the second header inside the release window of the first
      seed_flow(3, 1, 700, 1);
      gap_percent = 0;
      for (int offset = 0; offset < 24; offset++) begin
        pair[0] = factory.next_frame(3, 1, 1, 8, 16);
        pair[1] = factory.next_frame(3, 1, 1, 8, 16);
        board.expect_frame(pair[0]);
        board.expect_frame(pair[1]);
        fork
          send_frame(offset % 2, pair[0]);
          begin
            core_cycles(offset);
            send_frame(1 - offset % 2, pair[1]);
          end
        join
      end
      wait_quiet(20000);

      // two flows interleaved over both channels
      gap_percent = 2;
      seed_flow(4, 2, 1000, 0);
      seed_flow(5, 3, 3000, 1);
      list0.delete();
      list1.delete();
      previous = null;
      for (int n = 0; n < 16; n++) begin
        frame = factory.next_frame((n % 2 == 0) ? 4 : 5, (n % 2 == 0) ? 2 : 3, 1, 20, 50);
        frame.after = previous;
        previous = frame;
        board.expect_frame(frame);
        if ((n / 2) % 2 == 0)
          list0.push_back(frame);
        else
          list1.push_back(frame);
      end
      fork
        send_list(0, list0);
        send_list(1, list1);
      join
      wait_quiet(20000);

      // back-to-back short frames on both channels
      gap_percent = 0;
      list0.delete();
      list1.delete();
      for (int n = 0; n < 40; n++) begin
        frame = factory.next_frame((n % 4 < 2) ? 4 : 5, (n % 4 < 2) ? 2 : 3, 1, 5, 8);
        board.expect_frame(frame);
        if (n % 2 == 0)
          list0.push_back(frame);
        else
          list1.push_back(frame);
      end
      fork
        send_list(0, list0);
        send_list(1, list1);
      join
      wait_quiet(20000);

      // sequence wrap, with channel 0 behind
      seed_flow(6, 0, 4088, 0);
      list0.delete();
      list1.delete();
      for (int n = 0; n < 12; n++) begin
        frame = factory.next_frame(6, 0, 1, 20, 40);
        board.expect_frame(frame);
        if (n % 2 == 0)
          list0.push_back(frame);
        else
          list1.push_back(frame);
      end
      fork
        send_list(1, list1);
        begin
          core_cycles(60);
          send_list(0, list0);
        end
      join
      wait_quiet(20000);

      // headers on both channels in one cycle, for one flow and for flows hitting and missing a context,
      // with up to six other contexts taken by flows that wait for a missing frame
      register_write(0, REG_TIMEOUT, 20000, 20000);
      load_keys(7, 12, 0);
      for (int link = 7; link <= 12; link++)
        seed_flow(link, 3, 300 * link, link % 2);
      seed_flow(2, 2, 2000, 0);
      seed_flow(3, 2, 2400, 1);
      seed_flow(6, 2, 2800, 0);
      gap_percent = 0;
      for (int round = 0; round < 7; round++) begin
        list0.delete();
        for (int n = 0; n < round; n++) begin
          frame = expected_next(7 + n, 3);
          list0.push_back(frame);
          send_frame((n + round) % 2, expected_next(7 + n, 3));
        end
        same_cycle_round(round % 2);
        foreach (list0[i])
          send_frame(1 - (i + round) % 2, list0[i]);
        wait_quiet(5000);
      end

      // late release: when channel 1 has the turn, the expected frame on channel 0 waits a cycle in
      // the holding register and is released 3 cycles after its arrival instead of 2, which leaves
      // the buffer reads no spare edge
      set_egress(0, 1);

      // find the turn, two flows leave in merge order
      channel0_first = 1'b0;
      for (int attempt = 0; attempt < 2 && !channel0_first; attempt++)
        turn_pair(channel0_first);
      if (!channel0_first)
        fail("arrivals in one cycle do not take turns");

      // channel 1 first, then channel 0 first, again while an estimate is in doubt
      exact = 1'b0;
      for (int attempt = 0; attempt < 8 && !exact; attempt++) begin
        pair_latency(attempt, late_latency, late_exact);
        pair_latency(attempt, early_latency, early_exact);
        exact = late_exact && early_exact;
      end
      turn_pair(channel0_first);
      if (channel0_first)
        fail("arrivals in one cycle do not take turns");
      $display("late release: first FIFO write at core edge %0d with the arrival held a cycle, %0d without",
               late_latency, early_latency);
      if (!exact)
        fail("no pair of latency estimates without doubt in 8 attempts");
      set_egress(10, 3);

      expect_counters(0, 0, 0);
      expect_register(REG_FRAME_ERRS, 0, "FRAME_ERRS");
    endtask

    // flows (2, 2) on channel 0 and (3, 2) on channel 1, headers in one cycle
    static task turn_pair(output bit channel0_first);
      /*verilator no_inline_task*/
      expected_frame first;
      expected_frame second;
      first = expected_next(2, 2);
      second = expected_next(3, 2);
      send_pair(0, first, second);
      wait_all('{first, second});
      channel0_first = first.first_beat_time < second.first_beat_time;
    endtask

    // the expected frame of flow (2, 2) on channel 0 and the flow's next frame on channel 1, headers in
    // one cycle; the expected frame's first FIFO write edge as the latency run counts it
    static task pair_latency(int attempt, output int latency, output bit exact);
      /*verilator no_inline_task*/
      expected_frame expected;
      expected_frame behind;
      realtime period;
      realtime offset;
      realtime distance;
      expected = factory.next_frame(2, 2, 1, 40, 64);
      board.expect_frame(expected);
      behind = expected_next(2, 2);

      // The headers are taken 3 edges after send_pair starts. Starting where the first synchronizer
      // stage falls mid-period after the publishing edge of a 20-edge latency keeps latencies 3 edges
      // either side clear of doubt, and each retry moves the target a quarter period on.
      period = core_edge_history[core_cycle % 1024] - core_edge_history[(core_cycle - 1) % 1024];
      do begin
        @(posedge clk_core);
        offset = core_edge_time + (3 + LATENCY_LIMIT) * period - egress_edge_time;
        distance = egress_period_ns - (offset - egress_period_ns * $floor(offset / egress_period_ns))
                   - egress_period_ns * (0.5 + 0.25 * attempt);
        distance = distance - egress_period_ns * $floor(distance / egress_period_ns + 0.5);
      end while (distance > 0.5 || distance < -0.5);
      send_pair(0, expected, behind);
      wait_all('{expected, behind});
      latency = latency_estimate(expected);
      exact = estimate_exact(expected);
    endtask

    // With a core period below the egress period, two core edges can precede the first synchronizer
    // stage by less than an egress period, and the estimate then cannot tell which one published.
    static function bit estimate_exact(expected_frame frame);
      /*verilator no_inline_task*/
      realtime first_stage;
      realtime period;
      longint publish;
      first_stage = frame.first_valid_time - (CROSSING_EGRESS_STAGES - 1) * egress_period_ns;
      publish = core_cycle;
      while (publish > core_cycle - 1000 && core_edge_history[publish % 1024] >= first_stage - 0.001)
        publish--;
      period = core_edge_history[publish % 1024] - core_edge_history[(publish - 1) % 1024];
      return first_stage - core_edge_history[publish % 1024] > egress_period_ns - period;
    endfunction

    // two headers that must be taken in one cycle
    static task send_pair(int channel, expected_frame first, expected_frame second);
      /*verilator no_inline_task*/
      wait_channels_idle(5000);
      core_cycles(2);
      fork
        send_frame(channel, first);
        send_frame(1 - channel, second);
      join
      if (first.header_cycle != second.header_cycle)
        fail({"headers not taken in one cycle: ", first.name, " and ", second.name});
    endtask

    static function expected_frame expected_next(int link, int priority_level);
      /*verilator no_inline_task*/
      expected_frame frame;
      frame = factory.next_frame(link, priority_level, 1, 8, 16);
      board.expect_frame(frame);
      return frame;
    endfunction

    // well below TIMEOUT, so that a frame left waiting shows
    static task wait_all(expected_frame frames[$]);
      /*verilator no_inline_task*/
      foreach (frames[i])
        wait_done(frames[i], 1500);
    endtask

    // flows (2, 2), (3, 2) and (6, 2) seeded and idle; held frames wait on channel held_channel
    static task same_cycle_round(int held_channel);
      /*verilator no_inline_task*/
      expected_frame first;
      expected_frame second;
      expected_frame held;
      expected_frame other_held;

      // one flow without a context
      first = expected_next(2, 2);
      second = expected_next(2, 2);
      send_pair(held_channel, first, second);
      wait_all('{first, second});

      // one flow with a frame held: its missing frame joins the empty queue, its next the held one
      first = expected_next(2, 2);
      held = expected_next(2, 2);
      second = expected_next(2, 2);
      send_frame(held_channel, held);
      core_cycles(10);
      send_pair(1 - held_channel, first, second);
      wait_all('{first, held, second});

      // a flow that hits its context and one that misses
      first = expected_next(3, 2);
      held = expected_next(3, 2);
      second = expected_next(6, 2);
      send_frame(held_channel, held);
      core_cycles(10);
      send_pair(1 - held_channel, first, second);
      wait_all('{first, held, second});

      // two flows hitting their contexts, each on its empty queue
      first = expected_next(2, 2);
      held = expected_next(2, 2);
      second = expected_next(3, 2);
      other_held = expected_next(3, 2);
      send_frame(held_channel, held);
      send_frame(1 - held_channel, other_held);
      core_cycles(10);
      send_pair(1 - held_channel, first, second);
      wait_all('{first, held, second, other_held});

      // two flows missing
      first = expected_next(6, 2);
      second = expected_next(3, 2);
      send_pair(held_channel, first, second);
      wait_all('{first, second});
    endtask

    // LOSS AND TIMEOUT

    static task run_loss();
      /*verilator no_inline_task*/
      expected_frame frame;
      expected_frame held;
      expected_frame list0[$];
      expected_frame list1[$];
      logic [31:0] value;
      longint asked;
      int timeout_cycles;
      realtime waited;
      longint held_before [2];
      int flush_point;
      int checked;
      int lost;
      int late;

      timeout_cycles = 600;
      start_run(timeout_cycles, 32);
      load_keys(8, 11, 0);
      set_egress(5, 2);
      gap_percent = 2;

      // lost frame with no traffic after it, then a management read
      seed_flow(8, 0, 0, 0);
      for (int n = 0; n < 2; n++) begin
        frame = factory.next_frame(8, 0, 1, 20, 40);
        board.expect_frame(frame);
        send_frame(n, frame);
      end
      factory.next_sequence[flow_of(8, 0)] = 4;
      held = factory.next_frame(8, 0, 2, 20, 40);
      board.expect_frame(held);
      send_frame(1, held);
      asked = core_cycle;
      register_read(0, REG_LOST, value);
      if (core_cycle - asked > timeout_cycles / 2)
        fail($sformatf("read behind a waiting flow took %0d cycles", core_cycle - asked));
      if (value !== 32'd0)
        fail($sformatf("LOST reads %0d before the timeout", value));
      wait_done(held, 10 * timeout_cycles);
      waited = (held.first_beat_time - held.header_time) / core_period_ns;
      $display("loss: with no traffic, the frame behind the loss left %0.1f cycles after its header", waited);
      if (waited < timeout_cycles || waited > timeout_cycles + 150)
        fail($sformatf("frame behind a loss left %0.1f cycles after its header, TIMEOUT is %0d", waited, timeout_cycles));
      expect_register(REG_LOST, 1, "LOST");

      // a gap of four numbers counts four
      factory.next_sequence[flow_of(8, 0)] = sequence_add(factory.next_sequence[flow_of(8, 0)], 4);
      held = factory.next_frame(8, 0, 1, 20, 40);
      board.expect_frame(held);
      send_frame(0, held);
      wait_done(held, 10 * timeout_cycles);
      expect_register(REG_LOST, 5, "LOST");

      // both buffers full of frames behind a lost one
      seed_flow(9, 0, 10, 1);
      factory.next_sequence[flow_of(9, 0)] = 12;
      list0.delete();
      list1.delete();
      for (int n = 0; n < 18; n++) begin
        frame = factory.filled_frame(9, 0, factory.next_sequence[flow_of(9, 0)], 256, 3);
        factory.next_sequence[flow_of(9, 0)] = sequence_add(factory.next_sequence[flow_of(9, 0)], 1);
        board.expect_frame(frame);
        if (n % 2 == 0)
          list0.push_back(frame);
        else
          list1.push_back(frame);
      end
      fork
        send_list(0, list0);
        send_list(1, list1);
      join
      wait_quiet(60000);
      expect_register(REG_LOST, 6, "LOST");

      // channel 0 ring full behind a loss while a congested egress backs up channel 1; the
      // timeout is longer than the ring takes to fill
      timeout_cycles = 3000;
      register_write(0, REG_TIMEOUT, timeout_cycles, timeout_cycles);
      seed_flow(10, 0, 9, 0);
      seed_flow(11, 0, 500, 1);
      factory.next_sequence[flow_of(10, 0)] = 11;
      list0.delete();
      list1.delete();
      for (int n = 0; n < RING_ENTRIES + 1; n++) begin
        frame = factory.next_frame(10, 0, 1, 5, 8);
        board.expect_frame(frame);
        list0.push_back(frame);
      end
      for (int n = 0; n < 48; n++) begin
        frame = factory.next_frame(11, 0, 2, 100, 120);
        board.expect_frame(frame);
        list1.push_back(frame);
      end
      set_egress(85, 40);
      gap_percent = 0;
      held_before[0] = held_cycles[0];
      held_before[1] = held_cycles[1];
      fork
        send_list(0, list0);
        send_list(1, list1);
      join
      set_egress(5, 2);
      $display("loss: channel 0 held off %0d cycles behind the loss, channel 1 %0d cycles by the congested egress",
               held_cycles[0] - held_before[0], held_cycles[1] - held_before[1]);
      if (held_cycles[0] - held_before[0] < 100 || held_cycles[1] - held_before[1] < 100)
        fail("the channels were not held off as the case needs");
      wait_quiet(200000);
      waited = (list0[0].first_beat_time - list0[0].header_time) / core_period_ns;
      if (waited < timeout_cycles)
        fail($sformatf("frame behind the loss left %0.1f cycles after its header, TIMEOUT is %0d", waited, timeout_cycles));
      expect_counters(7, 0, 0);

      // padded one-word frames on both channels at the full rate while a timeout and a settle time
      // fall due, at each skew of the two channels; the timeout is placed against the moment at which
      // it takes effect with no other traffic
      timeout_cycles = 300;
      register_write(0, REG_TIMEOUT, timeout_cycles, timeout_cycles);
      for (int link = 8; link <= 11; link++)
        key_write(link % 2, link, 1, padded_key());
      seed_flow(8, 1, 200, 0);
      seed_flow(9, 1, 300, 1);
      seed_flow(10, 1, 400, 0);
      idle_flush_point(timeout_cycles, flush_point);
      checked = 0;
      lost = 8 + PADDED_SKEWS;
      late = 1 + PADDED_SKEWS;
      for (int skew = 0; skew < PADDED_SKEWS; skew++)
        padded_stream(skew, timeout_cycles, 32, flush_point, checked, lost, late);
      if (checked < PADDED_SKEWS / 2)
        fail($sformatf("the missing frame came past the flush bound at only %0d of %0d skews", checked, PADDED_SKEWS));
      expect_counters(lost, late, 0);
      expect_register(REG_FRAME_ERRS, board.resolved_frame_errors, "FRAME_ERRS");
      management_wait(lost, late);
    endtask

    // an odd key under which a padded frame's aggregation header lists one packet of 5 bytes or more,
    // so that each padded frame leaves as one cut packet
    static function logic [127:0] padded_key();
      /*verilator no_inline_task*/
      logic [127:0] key;
      bytes_t plain;
      bytes_t zeros;
      for (int n = 0; n < 12; n++)
        zeros.push_back(8'd0);
      forever begin
        key = rng.wide128();
        plain = counter_mode(key, 64'd0, zeros);
        if (plain[7][7:4] == 4'd1 && {plain[1][3:0], plain[0]} >= 12'd5)
          return key;
      end
    endfunction

    // a header of length 6 with end, which the channel pads with five zero words
    static function expected_frame padded_frame(int link, int priority_level);
      /*verilator no_inline_task*/
      expected_frame frame;
      int flow;
      flow = flow_of(link, priority_level);
      frame = factory.frame_with_plain(link, priority_level, factory.next_sequence[flow], 1, rng.bytes(12), -1);
      factory.next_sequence[flow] = sequence_add(factory.next_sequence[flow], 1);
      frame.words = frame.words[0:0];
      factory.set_flags(frame);
      factory.recompute(frame);
      if (frame.alternatives[0].packets.size() != 1)
        fail("padded frame does not give one packet");
      return frame;
    endfunction

    // flow (10, 1) holds a frame on channel 1 and its missing one, padded, comes on channel 0 at
    // offsets from the held header plus TIMEOUT, with no other traffic; point is the first offset at
    // which the missing frame comes after the timeout took effect and is discarded as late
    static task idle_flush_point(int timeout_cycles, output int point);
      /*verilator no_inline_task*/
      expected_frame missing;
      expected_frame held;
      for (int offset = -PROBE_RANGE; offset <= PROBE_RANGE; offset++) begin
        missing = padded_frame(10, 1);
        held = factory.next_frame(10, 1, 1, 20, 40);
        factory.add_empty_outcome(missing);
        board.expect_frame(missing);
        board.expect_frame(held);
        send_frame(1, held);
        core_cycles(int'(held.header_cycle + timeout_cycles + offset - core_cycle) - 1);
        send_frame(0, missing);
        wait_quiet(5000);
        if (missing.packets() == 0) begin
          point = int'(missing.header_cycle - held.header_cycle) - timeout_cycles;
          $display("loss: with no other traffic the timeout takes effect before a header %0d cycles after the held header plus TIMEOUT", point);
          return;
        end
      end
      fail("the missing frame was never late with no other traffic");
      point = 0;
    endtask

    // flow (10, 1) holds a frame behind a missing one on channel 1, and flows (8, 1) and (9, 1) send
    // padded frames back to back on channels 0 and 1, channel 1 starting skew cycles later; a padded
    // frame of the unseeded flow (11, 1) comes early in channel 0's stream, and the missing frame of
    // flow (10, 1) later, once the flush bound after the idle flush point has passed
    static task padded_stream(int skew, int timeout_cycles, int settle_cycles, int flush_point,
                              inout int checked, inout int lost, inout int late);
      /*verilator no_inline_task*/
      expected_frame held;
      expected_frame missing;
      expected_frame unseeded;
      expected_frame list0[$];
      expected_frame list1[$];
      expected_frame frame;
      longint first_hold;
      longint target;
      int waiting [2];
      int next;
      int offset;
      bit queued;
      real timeout_delay;
      real settle_delay;
      real hold_delay;

      register_write(1, REG_FLOW_RESET, flow_of(11, 1), 0);
      for (int n = 0; n < PADDED_FRAMES; n++) begin
        if (n == 20) begin
          unseeded = padded_frame(11, 1);
          board.expect_frame(unseeded);
          list0.push_back(unseeded);
        end
        frame = padded_frame(8, 1);
        board.expect_frame(frame);
        list0.push_back(frame);
        frame = padded_frame(9, 1);
        board.expect_frame(frame);
        list1.push_back(frame);
      end
      missing = padded_frame(10, 1);
      held = factory.next_frame(10, 1, 1, 20, 40);
      factory.add_empty_outcome(missing);
      board.expect_frame(missing);
      board.expect_frame(held);
      gap_percent = 0;
      send_frame(1, held);
      target = held.header_cycle + timeout_cycles + flush_point + FLUSH_BOUND + 1 - PROBE_LEAD;
      first_hold = -1;
      waiting = '{0, 0};
      next = 0;
      queued = 1'b0;

      // channel 0 is fed one frame ahead, so that the missing frame joins at its time without a gap
      fork
        begin
          while (next < list0.size() || !queued) begin
            @(posedge clk_core);
            if (requests[0].size() == 0) begin
              if (core_cycle >= target && !queued) begin
                void'(queue_frame(0, missing));
                queued = 1'b1;
              end else if (next < list0.size()) begin
                void'(queue_frame(0, list0[next]));
                next++;
              end
            end
          end
          wait_channels_idle(20000);
        end
        begin
          core_cycles(skew);
          send_list(1, list1);
        end
        while (!list0[list0.size() - 1].sent || !list1[list1.size() - 1].sent) begin
          @(posedge clk_core);
          for (int channel = 0; channel < 2; channel++)
            waiting[channel] = (ing_valid[channel] && !ready_sample[channel]) ? waiting[channel] + 1 : 0;
          if (first_hold < 0 && (waiting[0] > PADDING_HOLD || waiting[1] > PADDING_HOLD))
            first_hold = core_cycle;
        end
      join
      wait_quiet(100000);

      // delays after the header, less the time the specification sets
      offset = int'(missing.header_cycle - held.header_cycle) - timeout_cycles;
      timeout_delay = (held.first_beat_time - held.header_time) / core_period_ns - timeout_cycles;
      settle_delay = (unseeded.first_beat_time - unseeded.header_time) / core_period_ns - settle_cycles;
      hold_delay = (first_hold < 0) ? -1.0 : first_hold - held.header_cycle - timeout_cycles;
      $display("loss: padded stream, skew %0d: channel 1 %0d cycles behind channel 0, first hold-off beyond padding %0.0f cycles after the timeout fell due",
               skew, int'(list1[10].header_cycle - list0[10].header_cycle), hold_delay);
      $display("loss: padded stream, skew %0d: the frame behind the loss left %0.1f cycles after its timeout, the unseeded frame %0.1f cycles after its settle time, the missing frame came at offset %0d and was %0s",
               skew, timeout_delay, settle_delay, offset, (missing.packets() == 0) ? "late" : "delivered");
      if (offset - flush_point > FLUSH_BOUND) begin
        checked++;
        if (missing.packets() != 0)
          fail($sformatf("skew %0d: the missing frame came %0d cycles after the idle flush point and was delivered, so the timeout waited longer than %0d cycles",
                         skew, offset - flush_point, FLUSH_BOUND));
      end
      if (missing.packets() != 0) begin
        lost--;
        late--;
      end
      if (offset - flush_point > FLUSH_BOUND + 20)
        fail($sformatf("skew %0d: the missing frame came %0d cycles after the idle flush point, too late for the case", skew, offset - flush_point));
      if (timeout_delay < 0)
        fail($sformatf("frame behind the loss left %0.1f cycles before its timeout", -timeout_delay));
      if (settle_delay < 0)
        fail($sformatf("unseeded frame left %0.1f cycles before its settle time", -settle_delay));
      if (first_hold < 0)
        fail("the padded stream ended before a channel was held off beyond padding");
    endtask

    // Flow F fills channel 0's buffer behind a lost number, and a data header D of flow G that ends at
    // its header waits there for room, with the register read M0 taken behind it. Channel 1's read M1
    // comes next and must be answered before F's timeout. Held off behind M0 it would pause F's count,
    // and only that timeout frees the room that D, and so M0, waits for.
    static task management_wait(inout int lost, input int late);
      /*verilator no_inline_task*/
      string what;
      expected_frame held[$];
      expected_frame frame;
      expected_frame padded;
      wire_plan plan;
      wire_request second;
      words_t read_lost;
      received_packet answer [2];
      logic [31:0] value;
      logic [31:0] start_value [4];
      int counter_address [4];
      string counter_name [4];
      int added [4];
      longint origin;
      longint deadline;
      int timeout_cycles;
      int packets_before;
      int fcs_before;
      real waited;

      what = "management wait case";
      timeout_cycles = 4000;
      gap_percent = 0;
      register_write(0, REG_TIMEOUT, timeout_cycles, timeout_cycles);
      seed_flow(8, 2, 100, 0);
      seed_flow(9, 2, 200, 1);
      counter_address = '{REG_FRAMES0, REG_FRAMES1, REG_PACKETS, REG_FCS_ERRS};
      counter_name = '{"FRAMES0", "FRAMES1", "PACKETS", "FCS_ERRS"};
      foreach (counter_address[i])
        register_read(0, counter_address[i], start_value[i]);
      packets_before = board.resolved_packets;
      fcs_before = board.resolved_fcs_errors;

      // F's frames from 102 on fill the buffer exactly
      factory.next_sequence[flow_of(8, 2)] = 102;
      for (int n = 0; n < BUFFER_WORDS / buffer_words(128); n++) begin
        frame = factory.next_filled(8, 2, 128, 2);
        board.expect_frame(frame);
        held.push_back(frame);
        void'(queue_frame(0, frame));
      end

      // D, then M0's header on the next edge
      padded = padded_frame(9, 2);
      padded.name = "D of the management wait case";
      board.expect_frame(padded);
      read_lost = register_read_frame(REG_LOST);
      plan = new();
      plan.add(padded.words, -1, 0, 1'b1);
      plan.add(read_lost, -1, 0, 1'b1);
      void'(queue_plan(0, plan, padded));
      deadline = core_cycle + 10000;
      while (plan.request.taken.size() < 2) begin
        @(posedge clk_core);
        if (core_cycle > deadline) begin
          fail($sformatf("%s: headers of D and M0 not taken on channel 0", what));
          board.dump_pending();
          bench_log::finish();
          return;
        end
      end
      origin = held[0].header_cycle;
      if (plan.request.taken[1] != plan.request.taken[0] + 1)
        fail($sformatf("%s: M0's header taken %0d edges after D's, planned 1", what,
                       plan.request.taken[1] - plan.request.taken[0]));

      // M1 must not wait for M0
      second = queue_words(1, read_lost);
      deadline = origin + timeout_cycles;
      while (responses.size() == 0) begin
        @(posedge clk_core);
        if (core_cycle > deadline) begin
          fail($sformatf("%s: M1 on channel 1 not answered by TIMEOUT (%0d cycles) after F's first held header, with M0 waiting behind D on channel 0",
                         what, timeout_cycles));
          board.dump_pending();
          bench_log::finish();
          return;
        end
      end
      answer[1] = responses.pop_front();
      check_response(answer[1], read_lost[1], 1'b1, lost, 1'b0, {what, ": M1"});
      if (second.taken.size() == 0 || second.taken[0] <= plan.request.taken[1])
        fail($sformatf("%s: M1's header was not taken after M0's", what));
      if (plan.request.taken.size() != 2)
        fail($sformatf("%s: M0's command word was taken before M1 was answered", what));
      if (held[0].consumed != 0)
        fail($sformatf("%s: F's frame %0d left before M1 was answered", what, held[0].sequence_number));
      $display("loss: %s: F's %0d frames on channel 0 from cycle 0, D's header on cycle %0d, M0's on %0d, M1's on %0d",
               what, held.size(), plan.request.taken[0] - origin, plan.request.taken[1] - origin,
               second.taken[0] - origin);
      $display("loss: %s: M1 answered on cycle %0.1f with LOST %0d, while M0 waits on channel 0",
               what, (answer[1].first_time - held[0].header_time) / core_period_ns, response_value(answer[1]));

      // F's timeout frees the room that D waits for
      deadline = origin + timeout_cycles + CROSSED_RELEASE + 1000;
      while (held[0].consumed == 0) begin
        @(posedge clk_core);
        if (core_cycle > deadline) begin
          fail($sformatf("%s: F's frame %0d not delivered %0d cycles after its header, TIMEOUT is %0d", what,
                         held[0].sequence_number, core_cycle - origin, timeout_cycles));
          board.dump_pending();
          bench_log::finish();
          return;
        end
      end
      waited = (held[0].first_beat_time - held[0].header_time) / core_period_ns;
      $display("loss: %s: F's timeout taken, frame %0d left %0.1f cycles after its header (TIMEOUT %0d)",
               what, held[0].sequence_number, waited, timeout_cycles);
      if (waited < timeout_cycles || waited > timeout_cycles + CROSSED_RELEASE)
        fail($sformatf("%s: F's frame %0d left %0.1f cycles after its header, TIMEOUT is %0d", what,
                       held[0].sequence_number, waited, timeout_cycles));

      // then D goes in and M0 is executed
      deadline = core_cycle + RESPONSE_LIMIT;
      while (responses.size() == 0) begin
        @(posedge clk_core);
        if (core_cycle > deadline) begin
          fail($sformatf("%s: M0 not answered %0d cycles after F's timeout", what, RESPONSE_LIMIT));
          board.dump_pending();
          bench_log::finish();
          return;
        end
      end
      answer[0] = responses.pop_front();
      check_response(answer[0], read_lost[1], 1'b1, lost + 1, 1'b0, {what, ": M0"});
      if (plan.request.taken.size() < 4 || plan.request.taken[2] < origin + timeout_cycles)
        fail($sformatf("%s: M0's command word was taken before F's count could reach TIMEOUT", what));
      deadline = core_cycle + 20000;
      while (!padded.done || !held[held.size() - 1].done) begin
        @(posedge clk_core);
        if (core_cycle > deadline) begin
          fail($sformatf("%s: D or F's frames not delivered after M0's response", what));
          board.dump_pending();
          bench_log::finish();
          return;
        end
      end
      if (padded.first_beat_time < held[0].first_beat_time)
        fail($sformatf("%s: D left before F's timeout freed room for it", what));
      $display("loss: %s: M0's command word taken on cycle %0d, M0 answered on cycle %0.1f with LOST %0d, D delivered on cycle %0.1f with status %04b, F's last frame on cycle %0.1f",
               what, plan.request.taken[2] - origin, (answer[0].first_time - held[0].header_time) / core_period_ns,
               response_value(answer[0]), (padded.first_beat_time - held[0].header_time) / core_period_ns,
               padded.alternatives[padded.resolved].packets[0].status,
               (held[held.size() - 1].first_beat_time - held[0].header_time) / core_period_ns);

      // counters
      wait_quiet(20000);
      lost++;
      expect_register(REG_LOST, lost, {what, ": LOST"});
      expect_register(REG_LATE, late, {what, ": LATE"});
      expect_register(REG_DROPPED, 0, {what, ": DROPPED"});
      expect_register(REG_FRAME_ERRS, board.resolved_frame_errors, {what, ": FRAME_ERRS"});
      added = '{held.size() + 1, 0, board.resolved_packets - packets_before, board.resolved_fcs_errors - fcs_before};
      foreach (counter_address[i]) begin
        register_read(0, counter_address[i], value);
        if (value !== start_value[i] + added[i])
          fail($sformatf("%s: %s rose by %0d, expected %0d", what, counter_name[i], value - start_value[i], added[i]));
      end
      $display("loss: %s: LOST %0d, LATE %0d, DROPPED 0, FRAME_ERRS %0d; FRAMES0 up %0d, FRAMES1 up %0d, PACKETS up %0d, FCS_ERRS up %0d",
               what, lost, late, board.resolved_frame_errors, added[0], added[1], added[2], added[3]);
    endtask

    // LATE AND DUPLICATE FRAMES

    static task run_late();
      /*verilator no_inline_task*/
      expected_frame frame;
      expected_frame copy;
      expected_frame missing;
      expected_frame ahead;
      expected_frame probe;
      int lost;
      int late;
      logic [31:0] value;
      int timeout_cycles;
      int timed_out;

      timeout_cycles = 400;
      start_run(timeout_cycles, 32);
      load_keys(12, 13, 0);
      set_egress(5, 2);
      gap_percent = 2;
      lost = 0;
      late = 0;
      timed_out = 0;

      // duplicate of a delivered frame
      seed_flow(12, 0, 0, 0);
      frame = factory.next_frame(12, 0, 1, 20, 40);
      board.expect_frame(frame);
      send_frame(0, frame);
      wait_done(frame, 5000);
      send_wire(1, frame.words, frame.start_flags, frame.end_flags, 0, null);
      late++;
      frame = factory.next_frame(12, 0, 1, 20, 40);
      board.expect_frame(frame);
      send_frame(1, frame);
      wait_quiet(5000);
      expect_counters(lost, late, 0);

      // duplicates held on both channels behind a loss; the timeout releases one
      factory.next_sequence[flow_of(12, 0)] = sequence_add(factory.next_sequence[flow_of(12, 0)], 1);
      frame = factory.next_frame(12, 0, 1, 20, 40);
      board.expect_frame(frame);
      fork
        send_frame(0, frame);
        send_wire(1, frame.words, frame.start_flags, frame.end_flags, 0, null);
      join
      lost++;
      late++;
      wait_quiet(10 * timeout_cycles);
      expect_counters(lost, late, 0);

      // a frame that arrives after its number was skipped
      missing = factory.next_frame(12, 0, 1, 20, 40);
      ahead = factory.next_frame(12, 0, 1, 20, 40);
      board.expect_frame(ahead);
      send_frame(0, ahead);
      lost++;
      wait_done(ahead, 10 * timeout_cycles);
      send_frame(1, missing);
      late++;
      frame = factory.next_frame(12, 0, 1, 20, 40);
      board.expect_frame(frame);
      send_frame(1, frame);
      wait_quiet(5000);
      expect_counters(lost, late, 0);

      // the missing frame arrives around the moment of the timeout
      timeout_cycles = 200;
      register_write(0, REG_TIMEOUT, timeout_cycles, timeout_cycles);
      seed_flow(13, 0, 2040, 1);
      for (int offset = -12; offset <= 12; offset += 2) begin
        missing = factory.next_frame(13, 0, 1, 8, 16);
        ahead = factory.next_frame(13, 0, 1, 8, 16);
        factory.add_empty_outcome(missing);
        board.expect_frame(missing);
        board.expect_frame(ahead);
        send_frame(0, ahead);
        core_cycles(int'(ahead.header_cycle + timeout_cycles + offset - core_cycle));
        send_frame(1, missing);
        probe = factory.next_frame(13, 0, 1, 8, 16);
        board.expect_frame(probe);
        send_frame(0, probe);
        wait_quiet(5000);
        if (missing.resolved < 0) begin
          fail("missing frame has no outcome");
        end else if (missing.packets() == 0) begin
          lost++;
          late++;
          timed_out++;
        end
        register_read(0, REG_LOST, value);
        if (value !== lost)
          fail($sformatf("offset %0d: LOST reads %0d, expected %0d", offset, value, lost));
        register_read(0, REG_LATE, value);
        if (value !== late)
          fail($sformatf("offset %0d: LATE reads %0d, expected %0d", offset, value, late));
      end
      $display("late: the missing frame came after the timeout at %0d of 13 offsets", timed_out);
      expect_counters(lost, late, 0);
    endtask

    // CONTEXTS

    // each flow holds its second frame on channel link mod 2; the missing first one must come on the other
    static task hold_flows(int first_link, int last_link, int priority_level, ref expected_frame missing[$]);
      /*verilator no_inline_task*/
      expected_frame frame;
      for (int link = first_link; link <= last_link; link++) begin
        frame = factory.next_frame(link, priority_level, 1, 8, 16);
        missing.push_back(frame);
        frame = factory.next_frame(link, priority_level, 1, 8, 16);
        board.expect_frame(frame);
        send_frame(link % 2, frame);
      end
    endtask

    static task release_flows(expected_frame missing[$]);
      /*verilator no_inline_task*/
      foreach (missing[i]) begin
        board.expect_first(missing[i]);
        send_frame(1 - missing[i].link % 2, missing[i]);
      end
    endtask

    static task run_contexts();
      /*verilator no_inline_task*/
      expected_frame missing[$];
      expected_frame frame;
      expected_frame extra;
      expected_frame pair [2];
      int dropped;
      longint deadline;

      start_run(20000, 32);
      load_keys(0, 12, 0);
      set_egress(5, 2);
      gap_percent = 0;
      dropped = 0;

      // one flow more than there are contexts
      for (int link = 0; link < NUM_CONTEXTS; link++) begin
        factory.next_sequence[flow_of(link, 2)] = 100 + link;
        frame = factory.next_frame(link, 2, 1, 8, 16);
        board.expect_frame(frame);
        send_frame(link % 2, frame);
      end
      wait_quiet(20000);
      missing.delete();
      hold_flows(0, NUM_CONTEXTS - 1, 2, missing);
      wait_channels_idle(2000);
      core_cycles(50);
      factory.next_sequence[flow_of(3, 3)] = 7;
      extra = factory.next_frame(3, 3, 1, 8, 16);
      send_frame(0, extra);
      dropped++;
      frame = missing[0];
      missing.delete(0);
      board.expect_first(frame);
      send_frame(1, frame);
      wait_done(frame, 3000);
      expect_register(REG_DROPPED, dropped, "DROPPED");
      release_flows(missing);
      wait_quiet(20000);
      factory.next_sequence[flow_of(3, 3)] = 7;
      extra = factory.next_frame(3, 3, 1, 8, 16);
      board.expect_frame(extra);
      send_frame(1, extra);
      wait_quiet(20000);

      // a flow's frame leaves its context while the next one arrives on the other channel
      seed_flow(6, 1, 300, 0);
      for (int offset = 0; offset < 40; offset++) begin
        pair[0] = factory.next_frame(6, 1, 1, 8, 12);
        pair[1] = factory.next_frame(6, 1, 1, 8, 12);
        board.expect_frame(pair[0]);
        board.expect_frame(pair[1]);
        fork
          send_frame(offset % 2, pair[0]);
          begin
            core_cycles(offset / 2);
            send_frame(1 - offset % 2, pair[1]);
          end
        join
        wait_quiet(5000);
      end

      // two new flows in one cycle when one context is free
      factory.next_sequence[flow_of(12, 1)] = 50;
      factory.next_sequence[flow_of(12, 2)] = 60;
      pair[0] = factory.next_frame(12, 1, 1, 8, 16);
      pair[1] = factory.next_frame(12, 2, 1, 8, 16);
      board.expect_frame(pair[0]);
      board.expect_frame(pair[1]);
      send_frame(0, pair[0]);
      send_frame(1, pair[1]);
      for (int link = 0; link < NUM_CONTEXTS - 1; link++) begin
        factory.next_sequence[flow_of(link, 0)] = 200 + link;
        frame = factory.next_frame(link, 0, 1, 8, 16);
        board.expect_frame(frame);
        send_frame(link % 2, frame);
      end
      wait_quiet(20000);
      missing.delete();
      hold_flows(0, NUM_CONTEXTS - 2, 0, missing);
      wait_channels_idle(2000);
      core_cycles(50);
      expect_register(REG_DROPPED, dropped, "DROPPED with one context left");
      pair[0] = factory.next_frame(12, 1, 1, 8, 16);
      pair[1] = factory.next_frame(12, 2, 1, 8, 16);
      factory.add_empty_outcome(pair[0]);
      factory.add_empty_outcome(pair[1]);
      board.expect_frame(pair[0]);
      board.expect_frame(pair[1]);
      fork
        send_frame(0, pair[0]);
        send_frame(1, pair[1]);
      join
      if (pair[0].header_cycle != pair[1].header_cycle)
        fail("the two new flows' headers were not taken in one cycle");
      deadline = core_cycle + 3000;
      while (!pair[0].done && !pair[1].done && core_cycle < deadline)
        @(posedge clk_core);
      core_cycles(1000);
      board.settle_frame(pair[0]);
      board.settle_frame(pair[1]);
      dropped++;
      if (pair[0].packets() + pair[1].packets() != 1)
        fail("with one context free, not exactly one of two new flows was kept");
      expect_register(REG_DROPPED, dropped, "DROPPED");
      for (int k = 0; k < 2; k++)
        if (pair[k].packets() == 0) begin
          frame = factory.data_frame(12, 1 + k, pair[k].sequence_number, 1, 8, 16);
          board.expect_frame(frame);
          send_frame(k, frame);
          wait_done(frame, 3000);
        end
      release_flows(missing);
      wait_quiet(20000);
      expect_counters(0, 0, dropped);
    endtask

    // UNSEEDED FLOWS

    static task run_unseeded();
      /*verilator no_inline_task*/
      expected_frame first;
      expected_frame second;
      expected_frame frame;
      int settle_cycles;
      realtime waited;

      settle_cycles = 300;
      start_run(3000, settle_cycles);
      load_keys(9, 11, 0);
      set_egress(5, 2);
      gap_percent = 2;

      // second frame first, the first one later on the other channel
      factory.next_sequence[flow_of(9, 1)] = 200;
      first = factory.next_frame(9, 1, 1, 20, 40);
      second = factory.next_frame(9, 1, 1, 20, 40);
      board.expect_frame(first);
      board.expect_frame(second);
      send_frame(1, second);
      core_cycles(100);
      send_frame(0, first);
      wait_quiet(10000);
      waited = (first.first_beat_time - second.header_time) / core_period_ns;
      if (waited < settle_cycles)
        fail($sformatf("unseeded flow delivered %0.1f cycles after its first arrival, SETTLE is %0d", waited, settle_cycles));

      // a lone frame waits for the settle time only
      factory.next_sequence[flow_of(10, 3)] = 3000;
      frame = factory.next_frame(10, 3, 1, 20, 40);
      board.expect_frame(frame);
      send_frame(0, frame);
      wait_quiet(10000);
      waited = (frame.first_beat_time - frame.header_time) / core_period_ns;
      if (waited < settle_cycles || waited > settle_cycles + 150)
        fail($sformatf("lone unseeded frame delivered after %0.1f cycles, SETTLE is %0d", waited, settle_cycles));

      // seeded flow, then a flow reset and a restart far away, again second frame first
      frame = factory.next_frame(9, 1, 1, 20, 40);
      board.expect_frame(frame);
      send_frame(1, frame);
      wait_quiet(5000);
      register_write(1, REG_FLOW_RESET, flow_of(9, 1), 0);
      factory.next_sequence[flow_of(9, 1)] = 1000;
      first = factory.next_frame(9, 1, 1, 20, 40);
      second = factory.next_frame(9, 1, 1, 20, 40);
      board.expect_frame(first);
      board.expect_frame(second);
      send_frame(0, second);
      core_cycles(80);
      send_frame(1, first);
      wait_quiet(10000);

      // reset of a flow with a number behind its old one
      register_write(0, REG_FLOW_RESET, flow_of(10, 3), 0);
      factory.next_sequence[flow_of(10, 3)] = 10;
      frame = factory.next_frame(10, 3, 1, 20, 40);
      board.expect_frame(frame);
      send_frame(1, frame);
      wait_quiet(10000);

      // second frame first with numbers behind 0, on a flow never seeded
      factory.next_sequence[flow_of(11, 0)] = 3000;
      settle_pair(11, 0, 1, 60, settle_cycles);

      // and after a flow reset, with numbers behind the flow's old expected number
      register_write(1, REG_FLOW_RESET, flow_of(9, 1), 0);
      factory.next_sequence[flow_of(9, 1)] = 990;
      settle_pair(9, 1, 0, 30, settle_cycles);
      expect_counters(0, 0, 0);
    endtask

    // an unseeded flow's second frame first, the first one later on the other channel; both leave in
    // order, no earlier than the settle time after the first arrival
    static task settle_pair(int link, int priority_level, int channel, int delay, int settle_cycles);
      /*verilator no_inline_task*/
      expected_frame first;
      expected_frame second;
      realtime waited;
      first = factory.next_frame(link, priority_level, 1, 20, 40);
      second = factory.next_frame(link, priority_level, 1, 20, 40);
      board.expect_frame(first);
      board.expect_frame(second);
      send_frame(channel, second);
      core_cycles(delay);
      send_frame(1 - channel, first);
      wait_quiet(10000);
      waited = (first.first_beat_time - second.header_time) / core_period_ns;
      if (first.done && waited < settle_cycles)
        fail($sformatf("%s delivered %0.1f cycles after the flow's first arrival, SETTLE is %0d", first.name,
                       waited, settle_cycles));
    endtask

    // MANAGEMENT

    static task expect_error_response(int channel, words_t words, string what);
      /*verilator no_inline_task*/
      received_packet response;
      send_words(channel, words);
      next_response(response, RESPONSE_LIMIT);
      check_response(response, words[1], 1'b1, 32'd0, 1'b1, what);
    endtask

    static function logic [63:0] response_beat(received_packet response);
      /*verilator no_inline_task*/
      logic [63:0] data;
      for (int n = 0; n < 8; n++)
        data[8*n +: 8] = response.data[n];
      return data;
    endfunction

    static function bit response_is(received_packet response, response_list expected, int index);
      /*verilator no_inline_task*/
      return response_beat(response) === expected.data[index]
          && response.status === (STATUS_RESPONSE | (expected.error[index] ? STATUS_FRAME_ERROR : 4'b0000));
    endfunction

    // count responses, then none more for a while
    static task take_responses(string what, int count, ref received_packet got[$]);
      /*verilator no_inline_task*/
      longint deadline;
      got.delete();
      deadline = core_cycle + RESPONSE_LIMIT;
      while (got.size() < count) begin
        if (responses.size() > 0) begin
          got.push_back(responses.pop_front());
        end else begin
          @(posedge clk_core);
          if (core_cycle > deadline) begin
            fail($sformatf("%s: %0d of %0d responses", what, got.size(), count));
            return;
          end
        end
      end
      core_cycles(200);
      while (responses.size() > 0)
        got.push_back(responses.pop_front());
    endtask

    // in order, or each expected response exactly once in any order
    static function void check_responses(string what, received_packet got[$], response_list expected, bit ordered);
      /*verilator no_inline_task*/
      string seen;
      string wanted;
      string label;
      logic [63:0] beat;
      bit same;
      bit used[$];
      bit found;
      bit named;
      same = got.size() == expected.data.size();
      foreach (expected.data[e])
        used.push_back(1'b0);
      seen = "";
      foreach (got[i]) begin
        beat = response_beat(got[i]);
        label = $sformatf("command %08h value %08h status %04b", beat[31:0], beat[63:32], got[i].status);
        named = 1'b0;
        foreach (expected.data[e])
          if (!named && response_is(got[i], expected, e)) begin
            label = expected.labels[e];
            named = 1'b1;
          end
        if (i > 0)
          seen = {seen, ", "};
        seen = {seen, label};
        if (ordered) begin
          if (i >= expected.data.size() || !response_is(got[i], expected, i))
            same = 1'b0;
        end else begin
          found = 1'b0;
          foreach (expected.data[e])
            if (!found && !used[e] && response_is(got[i], expected, e)) begin
              used[e] = 1'b1;
              found = 1'b1;
            end
          if (!found)
            same = 1'b0;
        end
      end
      wanted = "";
      foreach (expected.labels[e]) begin
        if (e > 0)
          wanted = {wanted, ", "};
        wanted = {wanted, expected.labels[e]};
      end
      if (!ordered)
        wanted = {wanted, " in any order"};
      if (!same)
        fail($sformatf("%s: responses %s, expected %s", what, seen, wanted));
    endfunction

    static task send_plans(wire_plan first, wire_plan second, expected_frame frame);
      /*verilator no_inline_task*/
      wait_channels_idle(1000);
      void'(queue_plan(0, first, frame));
      void'(queue_plan(1, second, null));
      wait_request(first.request);
      wait_request(second.request);
    endtask

    static function void show_edges(string what, wire_plan first, wire_plan second);
      /*verilator no_inline_task*/
      longint origin;
      origin = first.request.taken[0];
      if (second.request.taken.size() > 0 && second.request.taken[0] < origin)
        origin = second.request.taken[0];
      $display("management: %s, channel 0 words on edges %s, channel 1 on %s", what,
               first.edges(origin), second.edges(origin));
    endfunction

    // management headers on both channels with a gap after a header on one channel only
    static task order_cases();
      /*verilator no_inline_task*/
      string what;
      wire_plan plan [2];
      response_list expected;
      received_packet got[$];
      expected_frame frame;

      // both headers in one cycle, channel 0 pauses after its header
      what = "order case 1";
      plan[0] = new();
      plan[1] = new();
      plan[0].add(register_write_frame(REG_TIMEOUT, 32'h111), -1, 0, 1'b1);
      plan[0].holds[1] = 1;
      plan[1].add(register_write_frame(REG_TIMEOUT, 32'h222), -1, 0, 1'b1);
      expected = new();
      expected.add("channel 0 write of 111", plan[0].words[1], 32'h111, 1'b0);
      expected.add("channel 1 write of 222", plan[1].words[1], 32'h222, 1'b0);
      send_plans(plan[0], plan[1], null);
      show_edges(what, plan[0], plan[1]);
      if (plan[0].request.taken[0] != plan[1].request.taken[0])
        fail($sformatf("%s: headers taken on edges %0d and %0d, not in one cycle", what,
                       plan[0].request.taken[0], plan[1].request.taken[0]));
      take_responses(what, 2, got);
      check_responses(what, got, expected, 1'b1);
      expect_register(REG_TIMEOUT, 32'h222, {what, ": TIMEOUT"});

      // channel 0's write header first, its command after channel 1's whole read
      what = "order case 2";
      plan[0] = new();
      plan[1] = new();
      plan[0].add(register_write_frame(REG_SETTLE, 32'h55), -1, 0, 1'b1);
      plan[0].holds[1] = 4;
      plan[1].add(register_read_frame(REG_SETTLE), -1, 2, 1'b1);
      expected = new();
      expected.add("channel 0 write of 55", plan[0].words[1], 32'h55, 1'b0);
      expected.add("channel 1 read of 55", plan[1].words[1], 32'h55, 1'b0);
      send_plans(plan[0], plan[1], null);
      show_edges(what, plan[0], plan[1]);
      if (plan[1].request.taken[0] - plan[0].request.taken[0] != 2)
        fail($sformatf("%s: channel 1 header taken %0d edges after channel 0's, planned 2", what,
                       plan[1].request.taken[0] - plan[0].request.taken[0]));
      take_responses(what, 2, got);
      check_responses(what, got, expected, 1'b1);
      register_write(0, REG_SETTLE, 32, 32);

      // A header taken on the edge after a data frame's early end waits for the padding, so the other
      // channel's later header goes first.
      what = "order case 3a (documented exception of metal revision 1, header behind a padded frame)";
      frame = factory.next_filled(9, 1, 160, 2);
      frame.words = frame.words[0:7];
      factory.set_flags(frame);
      factory.recompute(frame);
      frame.name = "padded frame of order case 3a";
      board.expect_frame(frame);
      plan[0] = new();
      plan[1] = new();
      plan[0].add(frame.words, -1, 0, 1'b1);
      plan[0].add(register_write_frame(REG_TIMEOUT, 32'h666), -1, 0, 1'b1);
      plan[1].add(register_write_frame(REG_TIMEOUT, 32'h777), -1, 11, 1'b1);
      expected = new();
      expected.add("channel 1 write of 777", plan[1].words[1], 32'h777, 1'b0);
      expected.add("channel 0 write of 666", plan[0].words[9], 32'h666, 1'b0);
      send_plans(plan[0], plan[1], frame);
      show_edges(what, plan[0], plan[1]);
      if (plan[0].request.taken[8] != plan[0].request.taken[7] + 1)
        fail($sformatf("%s: channel 0 header taken %0d edges after the early end, planned 1", what,
                       plan[0].request.taken[8] - plan[0].request.taken[7]));
      if (plan[1].request.taken[0] <= plan[0].request.taken[8]
          || plan[1].request.taken[0] >= plan[0].request.taken[9])
        fail($sformatf("%s: channel 1 header on edge %0d is not between channel 0's header (%0d) and command (%0d)",
                       what, plan[1].request.taken[0], plan[0].request.taken[8], plan[0].request.taken[9]));
      take_responses(what, 2, got);
      check_responses(what, got, expected, 1'b1);
      expect_register(REG_TIMEOUT, 32'h666, {what, ": TIMEOUT"});
      wait_done(frame, 5000);

      // A header taken on the edge after a one-word frame that waits for the unit waits for that frame,
      // so channel 0's second header, taken later on the edge after its first frame's end, goes first.
      what = "order case 3b (documented exception of metal revision 1, header behind a waiting management frame)";
      plan[0] = new();
      plan[1] = new();
      plan[0].add(register_write_frame(REG_TIMEOUT, 32'h333), -1, 0, 1'b1);
      plan[0].holds[1] = 9;
      plan[0].add(register_write_frame(REG_TIMEOUT, 32'h444), -1, 0, 1'b1);
      plan[1].add(register_write_frame(REG_TIMEOUT, 32'h0), 1, 2, 1'b1);
      plan[1].add(register_write_frame(REG_TIMEOUT, 32'h555), -1, 0, 1'b1);
      expected = new();
      expected.add("channel 0 write of 333", plan[0].words[1], 32'h333, 1'b0);
      expected.add("channel 1 one-word frame", 32'd0, 32'd0, 1'b1);
      expected.add("channel 0 write of 444", plan[0].words[4], 32'h444, 1'b0);
      expected.add("channel 1 write of 555", plan[1].words[2], 32'h555, 1'b0);
      send_plans(plan[0], plan[1], null);
      show_edges(what, plan[0], plan[1]);
      if (plan[1].request.taken[0] - plan[0].request.taken[0] != 2
          || plan[1].request.taken[1] != plan[1].request.taken[0] + 1)
        fail($sformatf("%s: channel 1 words taken %0d and %0d edges after channel 0's header, planned 2 and 3", what,
                       plan[1].request.taken[0] - plan[0].request.taken[0],
                       plan[1].request.taken[1] - plan[0].request.taken[0]));
      if (plan[1].request.taken[1] >= plan[0].request.taken[2])
        fail($sformatf("%s: channel 1 header on edge %0d, not before the end of channel 0's frame (%0d)", what,
                       plan[1].request.taken[1], plan[0].request.taken[2]));
      if (plan[0].request.taken[3] != plan[0].request.taken[2] + 1)
        fail($sformatf("%s: channel 0 second header taken %0d edges after its first frame's end, planned 1", what,
                       plan[0].request.taken[3] - plan[0].request.taken[2]));
      take_responses(what, 4, got);
      check_responses(what, got, expected, 1'b1);
      expect_register(REG_TIMEOUT, 32'h555, {what, ": TIMEOUT"});
      register_write(0, REG_TIMEOUT, 3000, 3000);
    endtask

    // A start word closes a register write on the edge edges after its header, with the command word on
    // the edge before it or without, while the unit is idle or busy with channel 1's frame. Channel 1's
    // command and value then come on edges 7 and 8, and channel 0's header lead edges before the value.
    static task closing_start(int edges, bit command, bit busy, int lead);
      /*verilator no_inline_task*/
      string what;
      wire_plan plan [2];
      response_list expected;
      received_packet got[$];
      words_t closed;
      logic [31:0] errors_before;
      logic [31:0] errors_after;
      logic [31:0] count_before;
      logic [31:0] count_after;
      longint origin;
      int responses_expected;

      what = $sformatf("closing start on edge %0d after the header", edges);
      if (command)
        what = {what, ", with the command word"};
      else
        what = {what, ", header only"};
      if (busy)
        what = {what, $sformatf(", unit busy, channel 1's last word on edge %0d", lead)};
      else
        what = {what, ", unit idle"};
      register_read(0, REG_FRAME_ERRS, errors_before);
      register_read(0, REG_MGMT, count_before);
      closed = register_write_frame(REG_TIMEOUT, 32'h99);
      plan[0] = new();
      plan[1] = new();
      plan[0].add(closed, command ? 2 : 1, busy ? 8 - lead : 0, 1'b0);
      if (command)
        plan[0].holds[1] = edges - 2;
      plan[0].add(register_read_frame(REG_ID), -1, command ? 0 : edges - 1, 1'b1);
      if (busy) begin
        plan[1].add(register_write_frame(REG_SETTLE, 32), -1, 0, 1'b1);
        plan[1].holds[1] = 6;
      end
      expected = new();
      expected.add("error response of the closed frame", command ? closed[1] : 32'd0, 32'd0, 1'b1);
      expected.add("read of ID begun by the start word", plan[0].words[command ? 3 : 2], ID_VALUE, 1'b0);
      if (busy)
        expected.add("channel 1 write of SETTLE", plan[1].words[1], 32, 1'b0);
      responses_expected = busy ? 3 : 2;

      wait_channels_idle(1000);
      void'(queue_plan(0, plan[0], null));
      if (busy)
        void'(queue_plan(1, plan[1], null));
      wait_request(plan[0].request);
      if (busy)
        wait_request(plan[1].request);
      origin = busy ? plan[1].request.taken[0] : plan[0].request.taken[0];
      if (busy)
        $display("management: %s, channel 0 words on edges %s, channel 1 on %s", what, plan[0].edges(origin),
                 plan[1].edges(origin));
      else
        $display("management: %s, channel 0 words on edges %s", what, plan[0].edges(origin));
      if (plan[0].request.taken[command ? 2 : 1] - plan[0].request.taken[0] != edges)
        fail($sformatf("%s: start word taken %0d edges after the header", what,
                       plan[0].request.taken[command ? 2 : 1] - plan[0].request.taken[0]));
      if (busy && plan[1].request.taken[2] - plan[0].request.taken[0] != lead)
        fail($sformatf("%s: channel 1 frame ends %0d edges after channel 0's header, planned %0d", what,
                       plan[1].request.taken[2] - plan[0].request.taken[0], lead));
      take_responses(what, responses_expected, got);
      check_responses(what, got, expected, 1'b0);

      // the reads of FRAME_ERRS and MGMT before are answered frames too
      register_read(0, REG_FRAME_ERRS, errors_after);
      register_read(0, REG_MGMT, count_after);
      if (errors_after - errors_before != 1)
        fail($sformatf("%s: FRAME_ERRS rose by %0d, expected 1", what, errors_after - errors_before));
      if (count_after - count_before != responses_expected + 2)
        fail($sformatf("%s: MGMT rose by %0d, expected %0d", what, count_after - count_before, responses_expected + 2));
      expect_register(REG_TIMEOUT, 3000, {what, ": TIMEOUT"});
    endtask

    static task run_management();
      /*verilator no_inline_task*/
      logic [31:0] value;
      logic [31:0] first_count;
      words_t words;
      words_t other;
      received_packet response;
      received_packet answer [2];
      expected_frame frame;
      expected_frame racing;
      expected_frame list[$];
      logic [127:0] old_key;
      logic [127:0] new_key;
      int beats_before;
      int timeout_cycles;
      int new_key_count;

      start_run(3000, 32);
      load_keys(7, 9, 0);
      set_egress(10, 3);
      gap_percent = 3;

      // identification and read-write registers
      expect_register(REG_ID, ID_VALUE, "ID");
      register_read(1, REG_ID, value);
      if (value !== ID_VALUE)
        fail("ID on channel 1");
      register_write(0, REG_TIMEOUT, 32'hffff_ffff, 32'h00ff_ffff);
      expect_register(REG_TIMEOUT, 32'h00ff_ffff, "TIMEOUT");
      register_write(1, REG_SETTLE, 32'hab00_0020, 32'h0000_0020);
      expect_register(REG_SETTLE, 32'h20, "SETTLE");
      register_write(0, REG_TIMEOUT, 3000, 3000);
      register_write(0, REG_FLOW_RESET, 5, 0);
      expect_register(REG_FLOW_RESET, 0, "FLOW_RESET");
      register_write(1, REG_ID, 32'h1234_5678, ID_VALUE);
      register_write(0, REG_LOST, 32'h0000_0077, 0);
      expect_register(REG_LOST, 0, "LOST after a write");

      // revision register
      expect_register(REG_REVISION, REVISION_VALUE, "REVISION");
      register_read(1, REG_REVISION, value);
      if (value !== REVISION_VALUE)
        fail("REVISION on channel 1");
      register_write(0, REG_REVISION, ~REVISION_VALUE,
                     register_after_write(REG_REVISION, REVISION_VALUE, ~REVISION_VALUE));
      register_write(1, REG_REVISION, 32'd0, register_after_write(REG_REVISION, REVISION_VALUE, 32'd0));
      expect_register(REG_REVISION, REVISION_VALUE, "REVISION after writes");
      expect_register(REG_SETTLE, 32'h20, "SETTLE after REVISION writes");

      // malformed commands change nothing
      expect_error_response(0, register_read_frame(8'h05), "read of unmapped 05");
      expect_error_response(1, register_read_frame(8'h0f), "read of unmapped 0f");
      expect_error_response(0, register_read_frame(8'h19), "read of unmapped 19");
      expect_error_response(1, register_write_frame(8'hff, 32'h1), "write of unmapped ff");
      for (int opcode = 0; opcode < 16; opcode += 4) begin
        words = register_read_frame(REG_ID);
        words[1] = management_command(opcode, REG_ID);
        expect_error_response(opcode % 2, words, $sformatf("opcode %0d", opcode));
      end
      words = register_write_frame(REG_TIMEOUT, 32'd77);
      words.push_back(32'd0);
      words[0] = management_header(4);
      expect_error_response(0, words, "write of length 4");
      words = register_write_frame(REG_TIMEOUT, 32'd77);
      void'(words.pop_back());
      words[0] = management_header(2);
      expect_error_response(1, words, "write of length 2");
      expect_register(REG_TIMEOUT, 3000, "TIMEOUT after malformed writes");
      words = register_read_frame(REG_ID);
      words.push_back(32'd0);
      words.push_back(32'd0);
      words[0] = management_header(5);
      expect_error_response(0, words, "read of length 5");
      old_key = factory.key_table[key_slot(7, 0)];
      new_key = rng.wide128();
      words = key_write_frame(key_slot(7, 0), new_key);
      void'(words.pop_back());
      words[0] = management_header(5);
      expect_error_response(1, words, "key write of length 5");
      words = key_write_frame(key_slot(7, 0) | 8'h20, new_key);
      expect_error_response(0, words, "key write to slot bits 7:5");
      expect_register(REG_FRAME_ERRS, 13, "FRAME_ERRS after 13 malformed commands");
      frame = factory.next_frame(7, 0, 2, 20, 40);
      board.expect_frame(frame);
      send_frame(1, frame);
      wait_quiet(5000);

      // headers on both channels in one cycle: channel 0 first
      words = register_write_frame(REG_TIMEOUT, 32'h111);
      other = register_write_frame(REG_TIMEOUT, 32'h222);
      fork
        send_words(0, words);
        send_words(1, other);
      join
      next_response(answer[0], RESPONSE_LIMIT);
      next_response(answer[1], RESPONSE_LIMIT);
      check_response(answer[0], words[1], 1'b1, 32'h111, 1'b0, "channel 0 write of a pair");
      check_response(answer[1], other[1], 1'b1, 32'h222, 1'b0, "channel 1 write of a pair");
      expect_register(REG_TIMEOUT, 32'h222, "TIMEOUT after the pair");

      // write then read of one register, in order of arrival across channels
      words = register_write_frame(REG_SETTLE, 32'h44);
      other = register_read_frame(REG_SETTLE);
      fork
        send_words(1, words);
        begin
          core_cycles(2);
          send_words(0, other);
        end
      join
      next_response(answer[0], RESPONSE_LIMIT);
      next_response(answer[1], RESPONSE_LIMIT);
      check_response(answer[0], words[1], 1'b1, 32'h44, 1'b0, "write before a read");
      check_response(answer[1], other[1], 1'b1, 32'h44, 1'b0, "read after a write");
      register_write(0, REG_TIMEOUT, 3000, 3000);
      register_write(0, REG_SETTLE, 32, 32);

      // the management counter moves by one for each frame answered
      register_read(0, REG_MGMT, first_count);
      register_read(1, REG_MGMT, value);
      if (value !== first_count + 1)
        fail($sformatf("MGMT reads %0d after %0d", value, first_count));

      // a gap after a header on one channel only
      order_cases();

      // a start word closing an open management frame
      for (int edges = 1; edges <= 3; edges++)
        for (int command = 0; command <= 1 && command < edges; command++) begin
          closing_start(edges, command, 1'b0, 0);
          for (int lead = 0; lead <= 4; lead++)
            closing_start(edges, command, 1'b1, lead);
        end

      // a response waits only for the packet in progress
      set_egress(0, 1);
      egress_hold = 1'b1;
      list.delete();
      for (int n = 0; n < 6; n++) begin
        frame = factory.next_frame(8, 0, 3, 40, 64);
        board.expect_frame(frame);
        list.push_back(frame);
      end
      send_list(0, list);
      core_cycles(300);
      words = register_read_frame(REG_ID);
      send_words(1, words);
      core_cycles(100);
      beats_before = data_beats_taken;
      egress_hold = 1'b0;
      next_response(response, RESPONSE_LIMIT);
      check_response(response, words[1], 1'b1, ID_VALUE, 1'b0, "read behind a backlog");
      if (data_beats_taken - beats_before > FIFO_DEPTH + 8 + 4)
        fail($sformatf("response came after %0d data beats of a backlog", data_beats_taken - beats_before));
      wait_quiet(20000);

      // key write against frames of that key, at every offset of the fetch
      set_egress(10, 3);
      gap_percent = 0;
      new_key_count = 0;
      for (int offset = -2; offset <= 16; offset++) begin
        old_key = factory.key_table[key_slot(7, 0)];
        new_key = rng.wide128();
        racing = factory.next_frame(7, 0, 2, 16, 40);
        factory.add_outcome(racing, new_key);
        board.expect_frame(racing);
        words = key_write_frame(key_slot(7, 0), new_key);
        fork
          send_words(1, words);
          begin
            core_cycles(2 + offset);
            send_frame(0, racing);
          end
        join
        next_response(response, RESPONSE_LIMIT);
        check_response(response, words[1], 1'b1, 32'd0, 1'b0, "key write during traffic");
        factory.key_table[key_slot(7, 0)] = new_key;
        frame = factory.next_frame(7, 0, 1, 16, 40);
        board.expect_frame(frame);
        send_frame(0, frame);
        wait_quiet(5000);
        if (racing.resolved == 1)
          new_key_count++;
      end
      $display("management: %0d of 19 frames racing a key write used the new key", new_key_count);
      expect_register(REG_FCS_ERRS, board.resolved_fcs_errors, "FCS_ERRS");

      // a second management frame waits behind a response that cannot leave, with a flow's frame behind it
      timeout_cycles = 300;
      register_write(0, REG_TIMEOUT, timeout_cycles, timeout_cycles);
      seed_flow(9, 0, 9, 0);
      egress_hold = 1'b1;
      frame = factory.next_frame(8, 0, 1, 400, 400);
      board.expect_frame(frame);
      send_frame(1, frame);
      core_cycles(200);
      list.delete();
      list.push_back(factory.next_frame(9, 0, 1, 20, 40));
      list.push_back(factory.next_frame(9, 0, 1, 20, 40));
      board.expect_frame(list[0]);
      board.expect_frame(list[1]);
      words = register_read_frame(REG_ID);
      other = register_read_frame(REG_TIMEOUT);
      fork
        begin
          send_words(0, words);
          send_words(0, other);
          send_frame(0, list[0]);
        end
        begin
          core_cycles(120);
          if (ready_sample[0])
            fail("channel 0 ready while a management frame waits");
          send_frame(1, list[1]);
          core_cycles(5 * timeout_cycles);
          egress_hold = 1'b0;
        end
      join
      next_response(answer[0], RESPONSE_LIMIT);
      next_response(answer[1], RESPONSE_LIMIT);
      check_response(answer[0], words[1], 1'b1, ID_VALUE, 1'b0, "first waiting read");
      check_response(answer[1], other[1], 1'b1, timeout_cycles, 1'b0, "second waiting read");
      wait_quiet(20000);
      expect_counters(0, 0, 0);
    endtask

    // EGRESS BACKPRESSURE

    static task run_backpressure();
      /*verilator no_inline_task*/
      expected_frame frame;
      expected_frame list0[$];
      expected_frame list1[$];
      expected_frame last_of_flow [64];
      expected_frame stuck;
      expected_frame later;
      expected_frame taken;
      expected_frame behind;
      int channel;
      int timeout_cycles;
      int free_words;
      int free_entries;
      int lost;
      int late;
      longint held_before;

      timeout_cycles = 300;
      start_run(timeout_cycles, 32);
      load_keys(1, 4, 0);
      gap_percent = 2;
      foreach (last_of_flow[f])
        last_of_flow[f] = null;

      // slow and bursty egress under traffic on both channels
      set_egress(60, 30);
      for (int n = 0; n < 60; n++) begin
        frame = factory.next_frame(rng.range(1, 3), 0, rng.range(1, 3), 30, 90);
        frame.after = last_of_flow[frame.flow];
        last_of_flow[frame.flow] = frame;
        board.expect_frame(frame);
        channel = rng.range(0, 1);
        if (channel == 0)
          list0.push_back(frame);
        else
          list1.push_back(frame);
      end
      fork
        send_list(0, list0);
        send_list(1, list1);
      join
      wait_quiet(100000);
      expect_counters(0, 0, 0);

      // egress held low for several timeouts; a flow's next frame is stuck behind a full channel 0
      seed_flow(4, 0, 20, 1);
      set_egress(0, 1);
      egress_hold = 1'b1;
      list0.delete();
      free_words = BUFFER_WORDS;
      free_entries = RING_ENTRIES;
      while (space_admits(free_words, free_entries, 128)) begin
        frame = factory.filled_frame(1, 1, 100 + list0.size(), 128, 2);
        board.expect_frame(frame);
        list0.push_back(frame);
        free_words -= buffer_words(128);
        free_entries--;
      end
      stuck = factory.next_frame(4, 0, 1, 20, 40);
      later = factory.next_frame(4, 0, 1, 20, 40);
      board.expect_frame(stuck);
      board.expect_frame(later);
      fork
        begin
          send_list(0, list0);
          send_frame(0, stuck);
        end
        begin
          wait_until_sent(list0[list0.size() - 1], 20000);
          core_cycles(50);
          send_frame(1, later);
          core_cycles(50);
          if (stuck.sent)
            fail("channel 0 took a header with its buffer full");
          core_cycles(4 * timeout_cycles);
          egress_hold = 1'b0;
          set_egress(30, 8);
        end
      join
      wait_quiet(60000);
      expect_counters(0, 0, 0);

      // frames leave out of arrival order behind a held one, whose space holds back theirs
      register_write(0, REG_TIMEOUT, 20000, 20000);
      seed_flow(2, 1, 50, 0);
      seed_flow(3, 1, 60, 1);
      gap_percent = 0;
      for (int channel = 0; channel < 2; channel++)
        reclaim_behind_oldest(channel);
      expect_counters(0, 0, 0);

      // egress held low while the realigner holds the only frame that can leave: channel 0's buffer
      // is full of it and of a frame that waits behind a loss, and a waiting flow's next frame
      // stands behind them at the port; the held channel must pause that flow's age
      timeout_cycles = 3000;
      register_write(0, REG_TIMEOUT, timeout_cycles, timeout_cycles);
      set_egress(0, 1);
      stuck = factory.next_frame(4, 0, 1, 20, 40);
      later = factory.next_frame(4, 0, 1, 20, 40);
      taken = factory.next_filled(3, 0, 1024, 4);
      factory.next_sequence[flow_of(1, 0)] = sequence_add(factory.next_sequence[flow_of(1, 0)], 1);
      behind = factory.next_filled(1, 0, 1024, 4);
      board.expect_frame(stuck);
      board.expect_frame(later);
      board.expect_frame(taken);
      board.expect_frame(behind);
      send_frame(1, later);
      core_cycles(50);
      egress_hold = 1'b1;
      list0.delete();
      list0.push_back(taken);
      list0.push_back(behind);
      list0.push_back(stuck);
      fork
        send_list(0, list0);
        begin
          wait_until_sent(behind, 20000);
          held_before = held_cycles[0];
          core_cycles(2 * timeout_cycles);
          $display("backpressure: channel 0 held off %0d cycles behind the frame in the realigner",
                   held_cycles[0] - held_before);
          if (held_cycles[0] - held_before < timeout_cycles)
            fail("channel 0 was not held off as the case needs");
          egress_hold = 1'b0;
          set_egress(5, 2);
        end
      join
      wait_quiet(60000);
      expect_counters(1, 0, 0);

      // crossed flows: each channel holds off the expected frame of the flow whose frames fill the
      // other channel, over all buffer words or all ring entries. The last two fills leave channel 1
      // exactly the room for its waiting frame.
      set_egress(5, 2);
      seed_flow(1, 2, 4, 0);
      seed_flow(2, 2, 7, 1);
      seed_flow(3, 2, 100, 0);
      seed_flow(4, 2, 200, 1);
      lost = 1;
      late = 0;
      crossed_wait(1'b0, 1'b0, 1'b0, lost, late);
      crossed_wait(1'b0, 1'b1, 1'b0, lost, late);
      crossed_wait(1'b1, 1'b0, 1'b0, lost, late);
      crossed_wait(1'b1, 1'b1, 1'b0, lost, late);
      crossed_wait(1'b0, 1'b0, 1'b1, lost, late);
      crossed_wait(1'b0, 1'b1, 1'b1, lost, late);
      expect_counters(lost, late, 0);
    endtask

    // Flow F (1, 2) expects a frame that waits at channel 1's port while its next frame is the oldest
    // on channel 0, and flow G (2, 2) the other way round. Behind each oldest frame the space rule
    // fills the channel, with the same flow's later frames or with a run of flow (3, 2) or (4, 2) that
    // leaves before the waiting frames come, but whose space stays behind the oldest frame. Long
    // frames fill the buffer words, short ones the ring. Channel 1 starts CROSSED_SKEW cycles after
    // channel 0, so F reaches TIMEOUT first and G's count stays paused while F's frames leave. With
    // room, channel 1 keeps exactly the words or the one entry that its waiting frame needs.
    static task crossed_wait(bit other_flows, bit short_frames, bit room, inout int lost, inout int late);
      /*verilator no_inline_task*/
      expected_frame missing [2];   // waits at the port of its index's channel
      expected_frame fill [2][$];
      expected_frame frame;
      wire_request request [2];
      int links [2];
      int free_words [2];
      int free_entries [2];
      longint held_before [2];
      int length;
      int longest;
      int link;
      int timeout_cycles;
      int first_delivered;
      int on_wire;
      int delivered;
      int last_sequence [2];
      logic [31:0] lost_now;
      logic [31:0] late_now;
      longint start;
      longint window_start;
      real waited;
      string name;

      links = '{1, 2};
      longest = short_frames ? MIN_FRAME_WORDS : MAX_FRAME_WORDS;
      timeout_cycles = other_flows ? CROSSED_TIMEOUT_OTHERS : CROSSED_TIMEOUT_OWN;
      register_write(0, REG_TIMEOUT, timeout_cycles, timeout_cycles);
      name = $sformatf("crossed wait behind %0s, %0s frames", other_flows ? "other flows" : "the flows' own frames",
                       short_frames ? "short" : "long");
      if (room)
        name = {name, ", room on channel 1"};

      // frames, in sequence order of each flow
      missing[1] = factory.next_frame(links[0], 2, 1, 8, 16);
      missing[0] = factory.next_frame(links[1], 2, 1, 8, 16);
      board.expect_frame(missing[0]);
      board.expect_frame(missing[1]);
      if (!room) begin
        missing[1].alternatives.delete();
        missing[1].viable.delete();
        factory.add_empty_outcome(missing[1]);
      end
      for (int channel = 0; channel < 2; channel++) begin
        free_words[channel] = BUFFER_WORDS;
        free_entries[channel] = RING_ENTRIES;
        if (room && channel == 1) begin
          if (short_frames)
            free_entries[channel]--;
          else
            free_words[channel] -= buffer_words(missing[channel].length);
        end
        forever begin
          link = (other_flows && fill[channel].size() > 0) ? links[channel] + 2 : links[channel];
          if (other_flows && fill[channel].size() == 0)
            length = short_frames ? MIN_FRAME_WORDS : 64;
          else
            length = longest_admitted(free_words[channel], free_entries[channel], longest);
          if (length == 0)
            break;
          frame = factory.next_filled(link, 2, length, (length >= 24) ? 4 : 1);
          board.expect_frame(frame);
          fill[channel].push_back(frame);
          free_words[channel] -= buffer_words(length);
          free_entries[channel]--;
        end
        if (room && channel == 1) begin
          if (short_frames)
            free_entries[channel]++;
          else
            free_words[channel] += buffer_words(missing[channel].length);
          if ((short_frames ? free_entries[channel] != 1 : free_words[channel] != buffer_words(missing[channel].length))
              || !space_admits(free_words[channel], free_entries[channel], missing[channel].length))
            fail($sformatf("%s: channel 1 has %0d buffer words and %0d entries, not exactly the room for its waiting frame",
                           name, free_words[channel], free_entries[channel]));
        end else if (space_admits(free_words[channel], free_entries[channel], missing[channel].length)) begin
          fail($sformatf("%s: channel %0d is not full: %0d buffer words and %0d entries left", name, channel,
                         free_words[channel], free_entries[channel]));
        end
      end
      $display("backpressure: %s, %0d and %0d frames, %0d and %0d buffer words and %0d and %0d entries left",
               name, fill[0].size(), fill[1].size(), free_words[0], free_words[1], free_entries[0], free_entries[1]);

      // fills, with channel 1 behind; other flows' frames leave before the waiting frames come
      first_delivered = board.delivered_order.size();
      fork
        send_list(0, fill[0]);
        begin
          wait_until_sent(fill[0][0], 20000);
          core_cycles(CROSSED_SKEW);
          send_list(1, fill[1]);
        end
      join
      start = fill[0][0].header_cycle;
      if (fill[1][0].header_cycle - start < CROSSED_SKEW)
        fail($sformatf("%s: channel 1's oldest frame came only %0d cycles after channel 0's", name,
                       fill[1][0].header_cycle - start));
      if (other_flows)
        for (int channel = 0; channel < 2; channel++)
          wait_done(fill[channel][fill[channel].size() - 1], 40000);
      for (int channel = 0; channel < 2; channel++)
        request[channel] = queue_frame(channel, missing[channel]);
      $display("backpressure: %s, the waiting frames come %0d cycles after F's oldest frame", name, core_cycle - start);
      if (core_cycle + CROSSED_SETTLE >= start + timeout_cycles)
        fail($sformatf("%s: the waiting frames came %0d cycles after F's oldest frame, too late for TIMEOUT %0d",
                       name, core_cycle - start, timeout_cycles));

      // both channels held off up to F's timeout, or channel 1 lets its waiting frame in
      core_cycles(CROSSED_SETTLE);
      window_start = core_cycle;
      for (int channel = 0; channel < 2; channel++)
        held_before[channel] = held_cycles[channel];
      if (room) begin
        wait_done(missing[1], int'(start + timeout_cycles - core_cycle));
      end else begin
        core_cycles(int'(start + timeout_cycles - 1 - core_cycle));
        for (int channel = 0; channel < 2; channel++)
          if (request[channel].done || held_cycles[channel] - held_before[channel] < core_cycle - window_start - 1)
            fail($sformatf("%s: channel %0d was held off %0d of the %0d cycles before F's TIMEOUT", name, channel,
                           held_cycles[channel] - held_before[channel], core_cycle - window_start));
      end
      wait_quiet(200000);

      // F's timeout from its oldest frame, uninterrupted since nothing else waits to leave
      if (!room) begin
        waited = (fill[0][0].first_beat_time - fill[0][0].header_time) / core_period_ns;
        $display("backpressure: %s, F's oldest frame left %0.1f cycles after its header, TIMEOUT is %0d",
                 name, waited, timeout_cycles);
        if (waited < timeout_cycles || waited > timeout_cycles + CROSSED_RELEASE)
          fail($sformatf("%s: F's oldest frame left %0.1f cycles after its header, TIMEOUT is %0d", name, waited,
                         timeout_cycles));
      end

      // every frame of F and G on the wire is delivered or late, each flow in sequence order
      on_wire = 2;
      delivered = 0;
      for (int channel = 0; channel < 2; channel++) begin
        if (missing[channel].packets() > 0)
          delivered++;
        foreach (fill[channel][i])
          if (fill[channel][i].link == links[channel]) begin
            on_wire++;
            if (fill[channel][i].packets() > 0)
              delivered++;
          end
      end
      last_sequence = '{-1, -1};
      for (int i = first_delivered; i < board.delivered_order.size(); i++) begin
        frame = board.delivered_order[i];
        for (int flow = 0; flow < 2; flow++)
          if (frame.link == links[flow] && frame.priority_level == 2) begin
            if (last_sequence[flow] >= 0 && !sequence_ahead(frame.sequence_number, last_sequence[flow]))
              fail($sformatf("%s: %s delivered after sequence %0d", name, frame.name, last_sequence[flow]));
            last_sequence[flow] = frame.sequence_number;
          end
      end
      register_read(0, REG_LOST, lost_now);
      register_read(0, REG_LATE, late_now);
      $display("backpressure: %s, %0d frames of F and G on the wire, %0d delivered, LOST %0d and LATE %0d added",
               name, on_wire, delivered, int'(lost_now) - lost, int'(late_now) - late);
      if (int'(lost_now) - lost != (room ? 0 : 1) || int'(late_now) - late != (room ? 0 : 1)
          || delivered + int'(late_now) - late != on_wire)
        fail($sformatf("%s: LOST and LATE add %0d and %0d with %0d of %0d frames delivered, expected %0d, %0d and %0d",
                       name, int'(lost_now) - lost, int'(late_now) - late, delivered, on_wire,
                       room ? 0 : 1, room ? 0 : 1, room ? on_wire : on_wire - 1));
      if (!room) begin
        lost++;
        late++;
      end
      expect_counters(lost, late, 0);
    endtask

    // a frame of 64 words waits for the missing one and seven of 256 words leave; an eighth must then
    // wait for the held one's space, since 32 + 7 * 128 buffer words are in use from the oldest start
    // (its header and the words that fill the port may pass the pins)
    static task reclaim_behind_oldest(int channel);
      /*verilator no_inline_task*/
      expected_frame missing;
      expected_frame held;
      expected_frame frame;
      expected_frame blocked;
      expected_frame list[$];
      wire_request request;

      missing = factory.next_frame(2, 1, 1, 20, 40);
      held = factory.next_filled(2, 1, 64, 1);
      board.expect_frame(missing);
      board.expect_frame(held);
      send_frame(channel, held);
      for (int n = 0; n < 7; n++) begin
        frame = factory.next_filled(3, 1, 256, 2);
        board.expect_frame(frame);
        list.push_back(frame);
      end
      send_list(channel, list);
      wait_done(list[list.size() - 1], 20000);
      blocked = factory.next_filled(3, 1, 256, 2);
      board.expect_frame(blocked);
      request = queue_frame(channel, blocked);
      core_cycles(400);
      if (request.done)
        fail($sformatf("channel %0d took a whole frame while the space of its oldest frame was held", channel));
      send_frame(1 - channel, missing);
      wait_done(held, 20000);
      wait_done(blocked, 20000);
      wait_quiet(20000);
    endtask

    // ERRORS

    static task run_errors();
      /*verilator no_inline_task*/
      expected_frame frame;
      expected_frame next;
      int lengths[$];
      int listed [5];
      bytes_t plain;
      bytes_t packet;
      int frame_errors;
      int link;
      int corrupt;
      word_t header;

      start_run(1500, 32);
      load_keys(4, 5, 0);
      set_egress(10, 3);
      gap_percent = 3;
      frame_errors = 0;
      link = 4;
      seed_flow(link, 2, 77, 0);

      // FCS error in the middle packet
      frame = factory.next_frame(link, 2, 3, 30, 50);
      plain = counter_mode(frame.key, frame.nonce, words_to_bytes(frame.words, 3));
      corrupt = 8 + 4 * ((frame.alternatives[0].packets[0].data.size() + 3) / 4) + 5;
      plain[corrupt] = plain[corrupt] ^ 8'h01;
      frame.words = data_frame_words(frame.words[0], frame.nonce, frame.key, plain);
      factory.recompute(frame);
      if (frame.alternatives[0].fcs_errors != 1)
        fail("model misses the corrupted packet");
      board.expect_frame(frame);
      send_frame(0, frame);

      // packets of 1 to 5 bytes
      lengths = '{1, 2, 3, 4, 5};
      frame = factory.packets_frame(link, 2, factory.next_sequence[flow_of(link, 2)], lengths, 0);
      factory.next_sequence[flow_of(link, 2)] = sequence_add(factory.next_sequence[flow_of(link, 2)], 1);
      board.expect_frame(frame);
      send_frame(1, frame);

      // shortest and longest frames
      frame = factory.filled_frame(link, 2, factory.next_sequence[flow_of(link, 2)], 6, 1);
      factory.next_sequence[flow_of(link, 2)] = sequence_add(factory.next_sequence[flow_of(link, 2)], 1);
      board.expect_frame(frame);
      send_frame(0, frame);
      for (int channel = 1; channel >= 0; channel--) begin
        frame = factory.filled_frame(link, 2, factory.next_sequence[flow_of(link, 2)], MAX_FRAME_WORDS, 5);
        factory.next_sequence[flow_of(link, 2)] = sequence_add(factory.next_sequence[flow_of(link, 2)], 1);
        board.expect_frame(frame);
        send_frame(channel, frame);
      end

      // lengths out of range are discarded at ingress and take no sequence number
      frame = factory.filled_frame(link, 2, factory.next_sequence[flow_of(link, 2)], 6, 1);
      header = frame.words[0];
      header[10:0] = 11'd5;
      frame.words[0] = header;
      void'(frame.words.pop_back());
      factory.set_flags(frame);
      factory.recompute(frame);
      board.expect_frame(frame);
      send_frame(0, frame);
      frame_errors++;
      frame = factory.filled_frame(link, 2, factory.next_sequence[flow_of(link, 2)], 20, 2);
      header = frame.words[0];
      header[10:0] = 11'd1100;
      frame.words[0] = header;
      factory.recompute(frame);
      board.expect_frame(frame);
      send_frame(1, frame);
      frame_errors++;
      for (int channel = 0; channel < 2; channel++) begin
        frame = factory.filled_frame(link, 2, factory.next_sequence[flow_of(link, 2)], MAX_FRAME_WORDS, 5);
        header = frame.words[0];
        header[10:0] = 11'(MAX_FRAME_WORDS + 1);
        frame.words[0] = header;
        frame.words.push_back(rng.next());
        factory.set_flags(frame);
        factory.recompute(frame);
        board.expect_frame(frame);
        send_frame(channel, frame);
        frame_errors++;
      end

      // end early, padded with zero words
      frame = factory.next_frame(link, 2, 3, 20, 30);
      frame.words = frame.words[0:12];
      factory.set_flags(frame);
      factory.recompute(frame);
      board.expect_frame(frame);
      send_frame(0, frame);
      frame_errors++;

      // end inside the aggregation header
      frame = factory.next_frame(link, 2, 2, 20, 30);
      frame.words = frame.words[0:3];
      factory.set_flags(frame);
      factory.recompute(frame);
      board.expect_frame(frame);
      send_frame(1, frame);
      frame_errors++;

      // end late, the words after the frame's length discarded
      frame = factory.next_frame(link, 2, 2, 20, 30);
      for (int n = 0; n < 4; n++)
        frame.words.push_back(rng.next());
      factory.set_flags(frame);
      factory.recompute(frame);
      board.expect_frame(frame);
      send_frame(0, frame);
      frame_errors++;

      // a start word closes the open frame
      frame = factory.next_frame(link, 2, 2, 30, 40);
      frame.words = frame.words[0:10];
      factory.set_flags(frame);
      frame.end_flags[10] = 1'b0;
      factory.recompute(frame);
      board.expect_frame(frame);
      send_frame(1, frame);
      frame_errors++;
      frame = factory.next_frame(link, 2, 1, 20, 40);
      board.expect_frame(frame);
      send_frame(1, frame);

      // aggregation header listing less than the payload
      listed = '{40, 0, 0, 0, 0};
      plain.delete();
      plain = append_word_bytes(plain, aggregation_header(1, listed), 8);
      plain = append_packet(plain, factory.random_packet(40));
      plain = append_packet(plain, factory.random_packet(20));
      frame = factory.frame_with_plain(link, 2, factory.next_sequence[flow_of(link, 2)], 0, plain, -1);
      factory.next_sequence[flow_of(link, 2)] = sequence_add(factory.next_sequence[flow_of(link, 2)], 1);
      board.expect_frame(frame);
      send_frame(0, frame);
      frame_errors++;

      // aggregation header listing more than the payload
      listed = '{40, 60, 30, 0, 0};
      plain.delete();
      plain = append_word_bytes(plain, aggregation_header(3, listed), 8);
      plain = append_packet(plain, factory.random_packet(40));
      plain = append_packet(plain, factory.random_packet(36));
      frame = factory.frame_with_plain(link, 2, factory.next_sequence[flow_of(link, 2)], 0, plain, -1);
      factory.next_sequence[flow_of(link, 2)] = sequence_add(factory.next_sequence[flow_of(link, 2)], 1);
      board.expect_frame(frame);
      send_frame(1, frame);
      frame_errors++;

      // invalid counts and a listed length of 0
      for (int variant = 0; variant < 4; variant++) begin
        listed = '{24, (variant == 3) ? 0 : 24, 0, 0, 0};
        plain.delete();
        plain = append_word_bytes(plain, aggregation_header((variant == 0) ? 0 : (variant == 1) ? 6 : (variant == 2) ? 15 : 2, listed), 8);
        plain = append_packet(plain, factory.random_packet(24));
        plain = append_packet(plain, factory.random_packet(24));
        frame = factory.frame_with_plain(link, 2, factory.next_sequence[flow_of(link, 2)], 0, plain, -1);
        factory.next_sequence[flow_of(link, 2)] = sequence_add(factory.next_sequence[flow_of(link, 2)], 1);
        board.expect_frame(frame);
        send_frame(variant % 2, frame);
        frame_errors++;
      end

      // the flow goes on after every error
      next = factory.next_frame(link, 2, 2, 20, 40);
      board.expect_frame(next);
      send_frame(0, next);
      wait_quiet(60000);
      if (board.resolved_frame_errors != frame_errors)
        fail($sformatf("model counts %0d frame errors, the run made %0d", board.resolved_frame_errors, frame_errors));
      expect_register(REG_FRAME_ERRS, frame_errors, "FRAME_ERRS");
      expect_register(REG_FCS_ERRS, board.resolved_fcs_errors, "FCS_ERRS");
      expect_register(REG_PACKETS, board.resolved_packets, "PACKETS");
      expect_register(REG_FRAMES0, data_headers[0], "FRAMES0");
      expect_register(REG_FRAMES1, data_headers[1], "FRAMES1");
      expect_counters(0, 0, 0);
    endtask

    // CORE RESET

    static task run_reset_core();
      /*verilator no_inline_task*/
      expected_frame frame;
      expected_frame list0[$];
      expected_frame list1[$];
      expected_frame long_frame;
      words_t words;
      received_packet response;
      int packets;
      int aborted;
      int settle_cycles;
      int old_expected;
      realtime waited;

      settle_cycles = 200;
      start_run(2000, 32);
      load_keys(2, 3, 0);
      set_egress(20, 4);
      gap_percent = 3;

      // reset in mid-traffic
      for (int n = 0; n < 30; n++) begin
        frame = factory.next_frame(2 + n % 2, 0, rng.range(1, 3), 30, 80);
        board.expect_frame(frame);
        if (n % 2 == 0)
          list0.push_back(frame);
        else
          list1.push_back(frame);
      end
      fork
        send_list(0, list0);
        send_list(1, list1);
        begin
          core_cycles(rng.range(900, 1300));
          core_reset_pulse(rng.range(5, 9));
          board.flush();
          responses.delete();

          // transfers waiting on the pins for the first cycle after the reset ends
          factory.next_sequence[flow_of(2, 0)] = 900;
          frame = factory.next_frame(2, 0, 1, 20, 40);
          board.expect_frame(frame);
          words = register_read_frame(REG_TIMEOUT);
          fork
            send_words(0, words);
            send_frame(1, frame);
          join
        end
      join
      next_response(response, RESPONSE_LIMIT);
      check_response(response, words[1], 1'b1, TIMEOUT_RESET, 1'b0, "first read after a core reset");
      expect_register(REG_SETTLE, SETTLE_RESET, "SETTLE after a core reset");
      wait_done(frame, 10000);
      configure(2000, 32);
      expect_register(REG_FRAMES1, 1, "FRAMES1 after a core reset");
      expect_register(REG_FRAMES0, 0, "FRAMES0 after a core reset");

      // the keys survive: new traffic after the reset
      list0.delete();
      list1.delete();
      packets = 1;
      for (int n = 0; n < 8; n++) begin
        frame = factory.next_frame(2 + n % 2, 0, 2, 30, 60);
        packets += 2;
        board.expect_frame(frame);
        if (n % 2 == 0)
          list0.push_back(frame);
        else
          list1.push_back(frame);
      end
      fork
        send_list(0, list0);
        send_list(1, list1);
      join
      wait_quiet(20000);
      expect_register(REG_PACKETS, packets, "PACKETS after a core reset");

      // core reset while the egress port is inside a packet
      aborted = board.aborted_packets;
      set_egress(0, 1);
      long_frame = factory.next_frame(3, 0, 1, 600, 600);
      board.expect_frame(long_frame);
      egress_stop_after = 3;
      send_frame(0, long_frame);
      core_cycles(200);
      if (!in_packet)
        fail("egress is not inside the long packet");
      core_reset_pulse(5);
      core_cycles(2);
      board.flush();
          responses.delete();
      core_cycles(20);
      egress_hold = 1'b0;
      core_cycles(200);
      if (in_packet)
        fail("the cut packet was not closed");
      if (board.aborted_packets != aborted + 1)
        fail($sformatf("%0d aborted packets, expected 1", board.aborted_packets - aborted));

      // core reset with a beat at the port, more than three in the FIFO and egr_ready high, so that
      // a fourth beat ahead of the aborted beat would show
      for (int round = 0; round < 4; round++) begin
        configure(2000, 32);
        aborted = board.aborted_packets;
        long_frame = factory.next_frame(3, 0, 1, 600, 600);
        board.expect_frame(long_frame);
        egress_hold = 1'b1;
        send_frame(0, long_frame);
        core_cycles(100);
        if (!valid_sample)
          fail("no beat waits at the egress port before the core reset");
        egress_hold = 1'b0;
        wait (egr_ready);
        core_cycles(round);
        core_reset_pulse(5);
        core_cycles(2);
        board.flush();
        responses.delete();
        core_cycles(40);
        if (in_packet)
          fail("the cut packet was not closed");
        if (board.aborted_packets != aborted + 1)
          fail($sformatf("%0d aborted packets, expected 1", board.aborted_packets - aborted));
        $display("core reset with the FIFO filled, round %0d: %0d beats ahead of the aborted beat", round,
                 beats_ahead_of_abort);
      end

      // and the block works again
      configure(2000, 32);
      factory.next_sequence[flow_of(3, 0)] = 5;
      frame = factory.next_frame(3, 0, 2, 30, 60);
      board.expect_frame(frame);
      send_frame(1, frame);
      wait_quiet(10000);
      expect_counters(0, 0, 0);

      // seeded flows forget their expected numbers at a core reset with a frame held
      register_write(0, REG_FLOW_RESET, flow_of(3, 0), 0);
      seed_flow(2, 0, factory.next_sequence[flow_of(2, 0)], 0);
      seed_flow(3, 0, 1500, 1);
      old_expected = factory.next_sequence[flow_of(3, 0)];
      factory.next_sequence[flow_of(3, 0)] = sequence_add(old_expected, 1);
      frame = factory.next_frame(3, 0, 1, 30, 60);
      board.expect_frame(frame);
      send_frame(0, frame);
      core_cycles(50);
      core_reset_pulse(6);
      board.flush();
      core_cycles(10);
      configure(2000, settle_cycles);

      // the old expected number settles like any other
      frame = factory.next_frame(2, 0, 1, 20, 40);
      board.expect_frame(frame);
      send_frame(1, frame);
      wait_quiet(10000);
      waited = (frame.first_beat_time - frame.header_time) / core_period_ns;
      if (waited < settle_cycles)
        fail($sformatf("old expected number delivered %0.1f cycles after a core reset, SETTLE is %0d", waited,
                       settle_cycles));

      // numbers behind the old expected number and ahead of 0, second frame first
      factory.next_sequence[flow_of(3, 0)] = sequence_add(old_expected, -12);
      settle_pair(3, 0, 1, 40, settle_cycles);
      expect_counters(0, 0, 0);

      key_write_cut(9, 1);
    endtask

    // CORE RESET ACROSS A KEY WRITE

    // a frame of the slot's link encrypted with key, which may also leave decrypted with other
    static function expected_frame keyed_frame(int link, int priority_level, int parity, logic [127:0] key,
                                               logic [127:0] other);
      /*verilator no_inline_task*/
      expected_frame frame;
      logic [127:0] stored;
      int lengths[$];
      int flow;
      int slot;
      slot = key_slot(link, parity);
      flow = flow_of(link, priority_level);
      stored = factory.key_table[slot];
      factory.key_table[slot] = key;
      lengths.push_back(rng.range(20, 60));
      lengths.push_back(rng.range(20, 60));
      frame = factory.packets_frame(link, priority_level, factory.next_sequence[flow], lengths, parity);
      factory.next_sequence[flow] = sequence_add(factory.next_sequence[flow], 1);
      factory.key_table[slot] = stored;
      factory.add_outcome(frame, other);
      return frame;
    endfunction

    // A core reset at every eighth of a cycle from 3 to 14 cycles after the last word of a key write
    // must leave the slot with the old key or the new key whole. A frame encrypted with each key, on
    // two flows of the link that settle on their own, shows which one it holds.
    static task key_write_cut(int link, int parity);
      /*verilator no_inline_task*/
      logic [127:0] old_key;
      logic [127:0] new_key;
      wire_request request;
      expected_frame with_new;
      expected_frame with_old;
      realtime last_word;
      realtime period;
      longint deadline;
      string trial;
      bit new_whole;
      bit old_whole;
      int channel;
      int width;
      int new_count;
      int old_count;
      int mixed_count;
      int last_old;
      int first_new;

      wait_quiet(20000);
      set_egress(0, 1);
      egress_hold = 1'b0;
      gap_percent = 0;
      configure(2000, KEY_CUT_SETTLE);

      // Every bit of the new key differs from the old one, so any mix of the two is neither.
      old_key = rng.wide128();
      new_key = ~old_key;
      key_write(0, link, parity, old_key);
      new_count = 0;
      old_count = 0;
      mixed_count = 0;
      last_old = -1;
      first_new = -1;

      for (int offset = KEY_CUT_FIRST; offset <= KEY_CUT_LAST; offset++) begin
        channel = offset % 2;
        width = rng.range(2, 24);
        trial = $sformatf("core period %0.3f ns, reset %0d/8 cycles after the last word, %0d/8 cycles wide",
                          core_period_ns, offset, width);

        // new key, and the reset timed from the edge that takes its last word
        request = queue_words(channel, key_write_frame(key_slot(link, parity), new_key));
        deadline = core_cycle + 1000;
        while (request.taken.size() < 6) begin
          @(posedge clk_core);
          if (core_cycle > deadline) begin
            fail({"reset_core key write: the key write is not taken, ", trial});
            return;
          end
        end
        last_word = core_edge_history[request.taken[5] % 1024];
        period = last_word - core_edge_history[(request.taken[5] - 1) % 1024];

        // Each time lies 10 ps past its eighth so that no assertion or release shares a time step with
        // a core edge, which would leave the bench's edge count to the order of events.
        core_reset_window(last_word + offset * period / 8.0 + 0.01, width * period / 8.0);
        core_cycles(12);
        board.flush();
        responses.delete();
        configure(2000, KEY_CUT_SETTLE);

        // one frame of each key
        with_new = keyed_frame(link, 0, parity, new_key, old_key);
        with_old = keyed_frame(link, 1, parity, old_key, new_key);
        board.expect_frame(with_new);
        board.expect_frame(with_old);
        board.stray_packets = 0;
        board.strays_counted = 1'b1;
        fork
          send_frame(channel, with_new);
          send_frame(1 - channel, with_old);
        join
        deadline = core_cycle + KEY_CUT_SETTLE + KEY_CUT_WAIT;
        while (!(with_new.done && with_old.done) && core_cycle < deadline)
          @(posedge clk_core);
        board.strays_counted = 1'b0;
        if (!with_new.done && board.may_be_empty(with_new))
          board.settle_frame(with_new);
        if (!with_old.done && board.may_be_empty(with_old))
          board.settle_frame(with_old);

        // whole means every packet of the frame's own key, with status 0
        new_whole = with_new.done && with_new.resolved == 0;
        old_whole = with_old.done && with_old.resolved == 0;
        if (!new_whole && !old_whole) begin
          mixed_count++;
          fail($sformatf("reset_core key write: mixed key in slot %0d, %s (%0d stray packets)",
                         key_slot(link, parity), trial, board.stray_packets));
        end else if (new_whole && old_whole) begin
          fail({"reset_core key write: frames of both keys whole, ", trial});
        end else begin
          if (new_whole) begin
            new_count++;
            if (first_new < 0)
              first_new = offset;
          end else begin
            old_count++;
            last_old = offset;
          end
          if (!with_new.done || !with_old.done)
            fail({"reset_core key write: the frame of the other key is still expected, ", trial});
          if (board.stray_packets > 0)
            fail($sformatf("reset_core key write: %0d stray packets, %s", board.stray_packets, trial));
        end
        if (!with_new.done)
          board.forget(with_new);
        if (!with_old.done)
          board.forget(with_old);

        // back to the old key
        if (!old_whole)
          key_write(0, link, parity, old_key);
      end
      $display("reset_core key write: %0d trials, K1 in %0d, K0 in %0d, mixed %0d (last K0 at %0d/8, first K1 at %0d/8 cycles after the last word)",
               KEY_CUT_LAST - KEY_CUT_FIRST + 1, new_count, old_count, mixed_count, last_old, first_new);
      expect_counters(0, 0, 0);
    endtask

    // EGRESS RESET

    static task run_reset_egr();
      /*verilator no_inline_task*/
      expected_frame frame;
      expected_frame list0[$];
      expected_frame list1[$];
      expected_frame last_of_flow [64];
      longint frames_before;
      logic [31:0] value;
      int channel;
      int frames_sent [2];

      start_run(4000, 32);
      load_keys(5, 7, 0);
      set_egress(10, 3);
      gap_percent = 2;
      frames_sent = '{0, 0};
      foreach (last_of_flow[f])
        last_of_flow[f] = null;

      // FIFO full and the core side stalled on it, reset just before a core edge
      seed_flow(5, 0, 10, 0);
      frames_sent[0]++;
      egress_hold = 1'b1;
      list0.delete();
      for (int n = 0; n < 4; n++) begin
        frame = factory.next_frame(5, 0, 1, 200, 300);
        board.expect_frame(frame);
        list0.push_back(frame);
        frames_sent[0]++;
      end
      send_list(0, list0);
      core_cycles(300);
      if (!valid_sample)
        fail("no beat waits at the egress port before the egress reset");
      egress_reset_pulse(core_edge_time + core_period_ns - 0.05, 4);
      egress_hold = 1'b0;
      set_egress(0, 1);
      wait_quiet(20000);
      $display("egress reset with the FIFO full: %0d packets dropped", board.dropped_packets);

      // reset in mid-traffic
      set_egress(20, 4);
      list0.delete();
      list1.delete();
      for (int n = 0; n < 40; n++) begin
        frame = factory.next_frame(5 + n % 3, 1, rng.range(1, 3), 30, 90);
        frame.after = last_of_flow[frame.flow];
        last_of_flow[frame.flow] = frame;
        board.expect_frame(frame);
        channel = rng.range(0, 1);
        frames_sent[channel]++;
        if (channel == 0)
          list0.push_back(frame);
        else
          list1.push_back(frame);
      end
      fork
        send_list(0, list0);
        send_list(1, list1);
        begin
          core_cycles(rng.range(800, 1500));
          egress_reset_pulse($realtime + rng.range(0, 7000) / 1000.0, rng.range(2, 6));
          set_egress(0, 1);
        end
      join
      wait_quiet(40000);
      $display("egress resets: %0d packets dropped in all", board.dropped_packets);

      // the core side kept counting
      expect_register(REG_FRAMES0, frames_sent[0], "FRAMES0");
      expect_register(REG_FRAMES1, frames_sent[1], "FRAMES1");
      expect_counters(0, 0, 0);

      // short egress resets while the core side is idle, then traffic that must arrive whole
      set_egress(10, 3);
      for (int k = 0; k < 8; k++) begin
        wait_quiet(20000);
        core_cycles(k);
        egress_reset_pulse($realtime + 0.9 * k, k % 3);
        board.forbid_drops();
        core_cycles(30);
        idle_reset_traffic(k);
      end

      // egress resets of 3.3 ns, asserted just after a core edge and released shortly ahead of an
      // egress edge, which leaves the core side the least time to clear its pointer before the
      // egress side reads it
      for (int k = 0; k < 8; k++) begin
        wait_quiet(20000);
        egress_reset_pulse(short_reset_time(0.1 + 0.2 * (k % 2), 0.5 * (k / 2), 0.5 * (k / 2) + 0.5), 0);
        board.forbid_drops();
        core_cycles(30);
        idle_reset_traffic(k);
      end

      // core resets while the egress side is idle, then traffic
      for (int k = 0; k < 4; k++) begin
        wait_quiet(20000);
        core_cycles(k);
        core_reset_pulse(1 + k);
        board.flush();
        core_cycles(4);
        configure(4000, 32);
        idle_reset_traffic(k);
      end
      expect_counters(0, 0, 0);
    endtask

    // the first core edge plus after_edge from which a 3.3 ns pulse ends ahead_min to ahead_max ahead
    // of an egress edge
    static function realtime short_reset_time(realtime after_edge, realtime ahead_min, realtime ahead_max);
      /*verilator no_inline_task*/
      realtime period;
      realtime at;
      realtime since;
      realtime ahead;
      period = core_edge_history[core_cycle % 1024] - core_edge_history[(core_cycle - 1) % 1024];
      for (int n = 1; n < 1000; n++) begin
        at = core_edge_time + n * period + after_edge;
        since = at + 3.3 - egress_first_edge;
        ahead = egress_period_ns - (since - egress_period_ns * $floor(since / egress_period_ns));
        if (ahead > ahead_min && ahead <= ahead_max)
          return at;
      end
      fail("no core edge gives the short egress reset's phase");
      return core_edge_time + period + after_edge;
    endfunction

    // two frames on each channel after a reset at rest, and a management read
    static task idle_reset_traffic(int round);
      /*verilator no_inline_task*/
      expected_frame list0[$];
      expected_frame list1[$];
      expected_frame frame;
      for (int n = 0; n < 4; n++) begin
        frame = factory.next_frame(5 + n % 2, 2, rng.range(1, 2), 20, 60);
        board.expect_frame(frame);
        if ((n + round) % 2 == 0)
          list0.push_back(frame);
        else
          list1.push_back(frame);
      end
      fork
        send_list(0, list0);
        send_list(1, list1);
      join
      expect_register(REG_ID, ID_VALUE, "ID after a reset at rest");
      wait_quiet(20000);
    endtask

    // FOUR-STATE RESET CHECK

    static task run_xcheck();
      /*verilator no_inline_task*/
      expected_frame frames [2];
      bit traffic_done;
      int cycle;
      int scan_first;
      int scan_last;

      board = new();
      factory = new(rng);
      idle_inputs(0);
      idle_inputs(1);
      set_egress(0, 1);
      egress_hold = 1'b1;
      reset_both();
      traffic_done = !$test$plusargs("frames");
      scan_first = -1;
      scan_last = -1;
      fork
        begin
          cycle = 0;
          while (cycle < 40 || !traffic_done) begin
            @(posedge clk_core);
            #(DRIVE_DELAY_NS);
            if ($isunknown(ing_ready) || $isunknown(egr_valid) || $isunknown(egr_start) || $isunknown(egr_end)
                || $isunknown(egr_bytes) || $isunknown(egr_status))
              fail($sformatf("control output unknown %0d cycles after reset: ing_ready %b egr_valid %b egr_start %b egr_end %b egr_bytes %b egr_status %b",
                             cycle, ing_ready, egr_valid, egr_start, egr_end, egr_bytes, egr_status));
            if ($isunknown(scan_out)) begin
              if (scan_first < 0)
                $display("scan_out %b %0d cycles after reset", scan_out, cycle);
              scan_first = (scan_first < 0) ? cycle : scan_first;
              scan_last = cycle;
            end
            if (cycle == 20)
              egress_hold = 1'b0;
            cycle++;
          end
        end

        // with +frames, one data frame on each channel once the egress port is released
        begin
          core_cycles(40);
          if (!traffic_done) begin
            load_keys(6, 7, 0);
            for (int channel = 0; channel < 2; channel++) begin
              factory.next_sequence[flow_of(6 + channel, 1)] = 100;
              frames[channel] = factory.next_frame(6 + channel, 1, 1, 20, 40);
              board.expect_frame(frames[channel]);
            end
            fork
              send_frame(0, frames[0]);
              send_frame(1, frames[1]);
            join
            wait_done(frames[0], 20000);
            wait_done(frames[1], 20000);
            wait_quiet(20000);
            traffic_done = 1'b1;
          end
        end
      join

      // scan_out is reported once, so that the run goes on to check the other outputs
      if (scan_first >= 0)
        fail($sformatf("scan_out unknown from %0d to %0d cycles after reset", scan_first, scan_last));
    endtask

  endclass

  // MAIN

  initial begin
    int failures;
    real limit_ns;

    reset_checks = 1'b0;
    ing_valid = 2'b00;
    ing_start = 2'b00;
    ing_end = 2'b00;
    ing_data[0] = '0;
    ing_data[1] = '0;
    egr_ready = 1'b0;
    egress_hold = 1'b0;
    egress_stop_after = 0;
    egress_low_percent = 0;
    egress_run_max = 1;
    egress_run_left = 0;
    egress_value = 1'b1;
    valid_sample = 1'b0;
    previous_valid_sample = 1'b0;
    ready_sample = 2'b00;
    valid_rise_time = 0;
    in_packet = 1'b0;
    last_beat_time = 0;
    beats_taken = 0;
    beats_at_core_reset = -1000;
    core_reset_time = -1.0;
    beats_ahead_of_abort = -1;
    data_beats_taken = 0;
    driver_active[0] = 1'b0;
    driver_active[1] = 1'b0;
    held_cycles[0] = 0;
    held_cycles[1] = 0;
    data_headers = '{0, 0};
    core_reset_epoch = 0;
    egress_reset_epoch = 0;
    core_edges_since_release = 0;
    egress_edges_since_release = 0;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 8.333;
    rng = new(seed * 32'h9e37_79b9 + 1);
    bench_log::test_name = test_name;
    board = new();
    factory = new(rng);
    $display("test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period_ns);

    failures = model_self_check();
    if (failures != 0)
      fail($sformatf("reference model fails %0d of its known-answer checks", failures));

    // the block is driven out of reset only after rst_core_n has a falling edge
    #(0.5);

    limit_ns = 4.0e6;
    fork
      begin
        #(limit_ns);
        fail($sformatf("watchdog: test %s still running at %0.0f ns", test_name, limit_ns));
        board.dump_pending();
        bench_log::finish();
      end
    join_none

    case (test_name)
      "workload":     bench::run_workload();
      "latency":      bench::run_latency();
      "reorder":      bench::run_reorder();
      "loss":         bench::run_loss();
      "late":         bench::run_late();
      "contexts":     bench::run_contexts();
      "unseeded":     bench::run_unseeded();
      "management":   bench::run_management();
      "backpressure": bench::run_backpressure();
      "errors":       bench::run_errors();
      "reset_core":   bench::run_reset_core();
      "reset_egr":    bench::run_reset_egr();
      "xcheck":       bench::run_xcheck();
      default:        fail({"unknown test ", test_name});
    endcase
    if (test_name != "xcheck")
      bench::finish_checks();
    $display("test %s: %0d frames delivered, %0d errors", test_name, board.delivered_order.size(), bench_log::error_count);
    bench_log::finish();
  end

endmodule
