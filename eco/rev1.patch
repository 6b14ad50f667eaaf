Metal revision 1: management headers in order of arrival, and REVISION 0x00001101

--- a/rtl/rxe_ingress.sv
+++ b/rtl/rxe_ingress.sv
@@ -602,6 +602,12 @@
         management_end     <= head_tag.last && !head_tag.cut;
       end else if (management_confirm) begin
         held_state <= HELD_OFFERED;
+      end else if (management_close && management_free) begin
+        // The header has gone, so the frame ends with a zero word of its own
+        // rather than with the header offered again.
+        held_state         <= HELD_EMPTY;
+        management_closing <= 1'b1;
+        management_end     <= 1'b1;
       end else if (management_close) begin
         held_state     <= HELD_OFFERED;
         management_end <= 1'b1;
@@ -613,6 +619,12 @@
       end else if (management_free) begin
         held_state <= HELD_EMPTY;
       end
+
+      // A header is offered in the cycle after it is loaded, whether or not its
+      // next word has come, so that headers meet in order of arrival.
+      if ((held_state == HELD_WAITING) && management_start) begin
+        held_state <= HELD_OFFERED;
+      end
     end
   end
 
--- a/rtl/rxe_config.sv
+++ b/rtl/rxe_config.sv
@@ -210,7 +210,7 @@
   logic [31:0] read_value;
 
   rxe_revision #(
-    .CODE (8'h00)
+    .CODE (8'h01)
   ) u_revision (
     .code (metal_revision)
   );
--- a/tb/rxe_tb.sv
+++ b/tb/rxe_tb.sv
@@ -12,7 +12,7 @@
   localparam real DRIVE_DELAY_NS   = 1.0;     // inputs change this far after each rising edge
   localparam int  FIFO_DEPTH       = 8;
   localparam int  NUM_CONTEXTS     = 8;       // this build's value in the interface specification
-  localparam int  MAX_ERRORS       = 10;
+  localparam int  MAX_ERRORS       = 30;
   localparam int  OLD_BEATS        = 3;       // beats taken from the FIFO before the egress side sees a core reset
   localparam int  RESPONSE_LIMIT   = 20000;   // core cycles a response may take under traffic
   localparam int  LATENCY_LIMIT    = 20;      // the specification's limit, header to first FIFO write
@@ -881,6 +881,8 @@
     bit            start_flags[$];
     bit            end_flags[$];
     int            gap;
+    int            holds[$];          // idle cycles before each word, none when empty
+    longint        taken[$];          // core cycle of each transfer
     expected_frame frame;
     int            epoch;
     int            channel;
@@ -930,6 +932,11 @@
               @(posedge clk_core);
               #(DRIVE_DELAY_NS);
             end
+          if (w < request.holds.size())
+            repeat (request.holds[w]) begin
+              @(posedge clk_core);
+              #(DRIVE_DELAY_NS);
+            end
           ing_valid[channel] = 1'b1;
           ing_data[channel] = request.words[w];
           ing_start[channel] = request.start_flags[w];
@@ -943,6 +950,8 @@
           end
           #(DRIVE_DELAY_NS);
           idle_inputs(channel);
+          if (accepted)
+            request.taken.push_back(core_cycle);
           if (accepted && request.start_flags[w] && request.words[w][31] == 1'b0
               && request.words[w][10:0] >= MIN_FRAME_WORDS && request.words[w][10:0] <= MAX_FRAME_WORDS)
             data_headers[channel]++;
@@ -964,6 +973,54 @@
 
   // TEST ROUTINES
 
+  // words offered on fixed edges, with the idle cycles before each word
+  class wire_plan;
+    words_t      words;
+    bit          start_flags[$];
+    bit          end_flags[$];
+    int          holds[$];
+    wire_request request;
+
+    // the first count words of a frame (all when count is below 0), the first after hold idle cycles
+    function void add(words_t frame_words, int count, int hold, bit with_end);
+      /*verilator no_inline_task*/
+      int last;
+      last = (count < 0) ? frame_words.size() - 1 : count - 1;
+      for (int w = 0; w <= last; w++) begin
+        words.push_back(frame_words[w]);
+        start_flags.push_back(w == 0);
+        end_flags.push_back(with_end && w == last);
+        holds.push_back((w == 0) ? hold : 0);
+      end
+    endfunction
+
+    // edges of the transfers counted from origin
+    function string edges(longint origin);
+      /*verilator no_inline_task*/
+      string text;
+      text = "";
+      foreach (request.taken[w]) begin
+        if (w > 0)
+          text = {text, " "};
+        text = {text, $sformatf("%0d", request.taken[w] - origin)};
+      end
+      return text;
+    endfunction
+  endclass
+
+  class response_list;
+    logic [63:0] data[$];
+    bit          error[$];
+    string       labels[$];
+
+    function void add(string label, word_t command, logic [31:0] value, bit is_error);
+      /*verilator no_inline_task*/
+      data.push_back({value, command});
+      error.push_back(is_error);
+      labels.push_back(label);
+    endfunction
+  endclass
+
   class bench;
 
     static function wire_request queue_wire(int channel, words_t words, bit start_flags[$], bit end_flags[$],
@@ -999,6 +1056,13 @@
       return queue_wire(channel, words, start_flags, end_flags, gap_percent, null);
     endfunction
 
+    static function wire_request queue_plan(int channel, wire_plan plan, expected_frame frame);
+      /*verilator no_inline_task*/
+      plan.request = queue_wire(channel, plan.words, plan.start_flags, plan.end_flags, 0, frame);
+      plan.request.holds = plan.holds;
+      return plan.request;
+    endfunction
+
     static task wait_request(wire_request request);
       /*verilator no_inline_task*/
       longint deadline;
@@ -2308,6 +2372,304 @@
       check_response(response, words[1], 1'b1, 32'd0, 1'b1, what);
     endtask
 
+    static function logic [63:0] response_beat(received_packet response);
+      /*verilator no_inline_task*/
+      logic [63:0] data;
+      for (int n = 0; n < 8; n++)
+        data[8*n +: 8] = response.data[n];
+      return data;
+    endfunction
+
+    static function bit response_is(received_packet response, response_list expected, int index);
+      /*verilator no_inline_task*/
+      return response_beat(response) === expected.data[index]
+          && response.status === (STATUS_RESPONSE | (expected.error[index] ? STATUS_FRAME_ERROR : 4'b0000));
+    endfunction
+
+    // count responses, then none more for a while
+    static task take_responses(string what, int count, ref received_packet got[$]);
+      /*verilator no_inline_task*/
+      longint deadline;
+      got.delete();
+      deadline = core_cycle + RESPONSE_LIMIT;
+      while (got.size() < count) begin
+        if (responses.size() > 0) begin
+          got.push_back(responses.pop_front());
+        end else begin
+          @(posedge clk_core);
+          if (core_cycle > deadline) begin
+            fail($sformatf("%s: %0d of %0d responses", what, got.size(), count));
+            return;
+          end
+        end
+      end
+      core_cycles(200);
+      while (responses.size() > 0)
+        got.push_back(responses.pop_front());
+    endtask
+
+    // in order, or each expected response exactly once in any order
+    static function void check_responses(string what, received_packet got[$], response_list expected, bit ordered);
+      /*verilator no_inline_task*/
+      string seen;
+      string wanted;
+      string label;
+      logic [63:0] beat;
+      bit same;
+      bit used[$];
+      bit found;
+      bit named;
+      same = got.size() == expected.data.size();
+      foreach (expected.data[e])
+        used.push_back(1'b0);
+      seen = "";
+      foreach (got[i]) begin
+        beat = response_beat(got[i]);
+        label = $sformatf("command %08h value %08h status %04b", beat[31:0], beat[63:32], got[i].status);
+        named = 1'b0;
+        foreach (expected.data[e])
+          if (!named && response_is(got[i], expected, e)) begin
+            label = expected.labels[e];
+            named = 1'b1;
+          end
+        if (i > 0)
+          seen = {seen, ", "};
+        seen = {seen, label};
+        if (ordered) begin
+          if (i >= expected.data.size() || !response_is(got[i], expected, i))
+            same = 1'b0;
+        end else begin
+          found = 1'b0;
+          foreach (expected.data[e])
+            if (!found && !used[e] && response_is(got[i], expected, e)) begin
+              used[e] = 1'b1;
+              found = 1'b1;
+            end
+          if (!found)
+            same = 1'b0;
+        end
+      end
+      wanted = "";
+      foreach (expected.labels[e]) begin
+        if (e > 0)
+          wanted = {wanted, ", "};
+        wanted = {wanted, expected.labels[e]};
+      end
+      if (!ordered)
+        wanted = {wanted, " in any order"};
+      if (!same)
+        fail($sformatf("%s: responses %s, expected %s", what, seen, wanted));
+    endfunction
+
+    static task send_plans(wire_plan first, wire_plan second, expected_frame frame);
+      /*verilator no_inline_task*/
+      wait_channels_idle(1000);
+      void'(queue_plan(0, first, frame));
+      void'(queue_plan(1, second, null));
+      wait_request(first.request);
+      wait_request(second.request);
+    endtask
+
+    static function void show_edges(string what, wire_plan first, wire_plan second);
+      /*verilator no_inline_task*/
+      longint origin;
+      origin = first.request.taken[0];
+      if (second.request.taken.size() > 0 && second.request.taken[0] < origin)
+        origin = second.request.taken[0];
+      $display("management: %s, channel 0 words on edges %s, channel 1 on %s", what,
+               first.edges(origin), second.edges(origin));
+    endfunction
+
+    // management headers on both channels with a gap after a header on one channel only
+    static task order_cases();
+      /*verilator no_inline_task*/
+      string what;
+      wire_plan plan [2];
+      response_list expected;
+      received_packet got[$];
+      expected_frame frame;
+
+      // both headers in one cycle, channel 0 pauses after its header
+      what = "order case 1";
+      plan[0] = new();
+      plan[1] = new();
+      plan[0].add(register_write_frame(REG_TIMEOUT, 32'h111), -1, 0, 1'b1);
+      plan[0].holds[1] = 1;
+      plan[1].add(register_write_frame(REG_TIMEOUT, 32'h222), -1, 0, 1'b1);
+      expected = new();
+      expected.add("channel 0 write of 111", plan[0].words[1], 32'h111, 1'b0);
+      expected.add("channel 1 write of 222", plan[1].words[1], 32'h222, 1'b0);
+      send_plans(plan[0], plan[1], null);
+      show_edges(what, plan[0], plan[1]);
+      if (plan[0].request.taken[0] != plan[1].request.taken[0])
+        fail($sformatf("%s: headers taken on edges %0d and %0d, not in one cycle", what,
+                       plan[0].request.taken[0], plan[1].request.taken[0]));
+      take_responses(what, 2, got);
+      check_responses(what, got, expected, 1'b1);
+      expect_register(REG_TIMEOUT, 32'h222, {what, ": TIMEOUT"});
+
+      // channel 0's write header first, its command after channel 1's whole read
+      what = "order case 2";
+      plan[0] = new();
+      plan[1] = new();
+      plan[0].add(register_write_frame(REG_SETTLE, 32'h55), -1, 0, 1'b1);
+      plan[0].holds[1] = 4;
+      plan[1].add(register_read_frame(REG_SETTLE), -1, 2, 1'b1);
+      expected = new();
+      expected.add("channel 0 write of 55", plan[0].words[1], 32'h55, 1'b0);
+      expected.add("channel 1 read of 55", plan[1].words[1], 32'h55, 1'b0);
+      send_plans(plan[0], plan[1], null);
+      show_edges(what, plan[0], plan[1]);
+      if (plan[1].request.taken[0] - plan[0].request.taken[0] != 2)
+        fail($sformatf("%s: channel 1 header taken %0d edges after channel 0's, planned 2", what,
+                       plan[1].request.taken[0] - plan[0].request.taken[0]));
+      take_responses(what, 2, got);
+      check_responses(what, got, expected, 1'b1);
+      register_write(0, REG_SETTLE, 32, 32);
+
+      // A header taken on the edge after a data frame's early end waits for the padding, so the other
+      // channel's later header goes first.
+      what = "order case 3a (documented exception of metal revision 1, header behind a padded frame)";
+      frame = factory.next_filled(9, 1, 160, 2);
+      frame.words = frame.words[0:7];
+      factory.set_flags(frame);
+      factory.recompute(frame);
+      frame.name = "padded frame of order case 3a";
+      board.expect_frame(frame);
+      plan[0] = new();
+      plan[1] = new();
+      plan[0].add(frame.words, -1, 0, 1'b1);
+      plan[0].add(register_write_frame(REG_TIMEOUT, 32'h666), -1, 0, 1'b1);
+      plan[1].add(register_write_frame(REG_TIMEOUT, 32'h777), -1, 11, 1'b1);
+      expected = new();
+      expected.add("channel 1 write of 777", plan[1].words[1], 32'h777, 1'b0);
+      expected.add("channel 0 write of 666", plan[0].words[9], 32'h666, 1'b0);
+      send_plans(plan[0], plan[1], frame);
+      show_edges(what, plan[0], plan[1]);
+      if (plan[0].request.taken[8] != plan[0].request.taken[7] + 1)
+        fail($sformatf("%s: channel 0 header taken %0d edges after the early end, planned 1", what,
+                       plan[0].request.taken[8] - plan[0].request.taken[7]));
+      if (plan[1].request.taken[0] <= plan[0].request.taken[8]
+          || plan[1].request.taken[0] >= plan[0].request.taken[9])
+        fail($sformatf("%s: channel 1 header on edge %0d is not between channel 0's header (%0d) and command (%0d)",
+                       what, plan[1].request.taken[0], plan[0].request.taken[8], plan[0].request.taken[9]));
+      take_responses(what, 2, got);
+      check_responses(what, got, expected, 1'b1);
+      expect_register(REG_TIMEOUT, 32'h666, {what, ": TIMEOUT"});
+      wait_done(frame, 5000);
+
+      // A header taken on the edge after a one-word frame that waits for the unit waits for that frame,
+      // so channel 0's second header, taken later on the edge after its first frame's end, goes first.
+      what = "order case 3b (documented exception of metal revision 1, header behind a waiting management frame)";
+      plan[0] = new();
+      plan[1] = new();
+      plan[0].add(register_write_frame(REG_TIMEOUT, 32'h333), -1, 0, 1'b1);
+      plan[0].holds[1] = 9;
+      plan[0].add(register_write_frame(REG_TIMEOUT, 32'h444), -1, 0, 1'b1);
+      plan[1].add(register_write_frame(REG_TIMEOUT, 32'h0), 1, 2, 1'b1);
+      plan[1].add(register_write_frame(REG_TIMEOUT, 32'h555), -1, 0, 1'b1);
+      expected = new();
+      expected.add("channel 0 write of 333", plan[0].words[1], 32'h333, 1'b0);
+      expected.add("channel 1 one-word frame", 32'd0, 32'd0, 1'b1);
+      expected.add("channel 0 write of 444", plan[0].words[4], 32'h444, 1'b0);
+      expected.add("channel 1 write of 555", plan[1].words[2], 32'h555, 1'b0);
+      send_plans(plan[0], plan[1], null);
+      show_edges(what, plan[0], plan[1]);
+      if (plan[1].request.taken[0] - plan[0].request.taken[0] != 2
+          || plan[1].request.taken[1] != plan[1].request.taken[0] + 1)
+        fail($sformatf("%s: channel 1 words taken %0d and %0d edges after channel 0's header, planned 2 and 3", what,
+                       plan[1].request.taken[0] - plan[0].request.taken[0],
+                       plan[1].request.taken[1] - plan[0].request.taken[0]));
+      if (plan[1].request.taken[1] >= plan[0].request.taken[2])
+        fail($sformatf("%s: channel 1 header on edge %0d, not before the end of channel 0's frame (%0d)", what,
+                       plan[1].request.taken[1], plan[0].request.taken[2]));
+      if (plan[0].request.taken[3] != plan[0].request.taken[2] + 1)
+        fail($sformatf("%s: channel 0 second header taken %0d edges after its first frame's end, planned 1", what,
+                       plan[0].request.taken[3] - plan[0].request.taken[2]));
+      take_responses(what, 4, got);
+      check_responses(what, got, expected, 1'b1);
+      expect_register(REG_TIMEOUT, 32'h555, {what, ": TIMEOUT"});
+      register_write(0, REG_TIMEOUT, 3000, 3000);
+    endtask
+
+    // A start word closes a register write on the edge edges after its header, with the command word on
+    // the edge before it or without, while the unit is idle or busy with channel 1's frame. Channel 1's
+    // command and value then come on edges 7 and 8, and channel 0's header lead edges before the value.
+    static task closing_start(int edges, bit command, bit busy, int lead);
+      /*verilator no_inline_task*/
+      string what;
+      wire_plan plan [2];
+      response_list expected;
+      received_packet got[$];
+      words_t closed;
+      logic [31:0] errors_before;
+      logic [31:0] errors_after;
+      logic [31:0] count_before;
+      logic [31:0] count_after;
+      longint origin;
+      int responses_expected;
+
+      what = $sformatf("closing start on edge %0d after the header", edges);
+      if (command)
+        what = {what, ", with the command word"};
+      else
+        what = {what, ", header only"};
+      if (busy)
+        what = {what, $sformatf(", unit busy, channel 1's last word on edge %0d", lead)};
+      else
+        what = {what, ", unit idle"};
+      register_read(0, REG_FRAME_ERRS, errors_before);
+      register_read(0, REG_MGMT, count_before);
+      closed = register_write_frame(REG_TIMEOUT, 32'h99);
+      plan[0] = new();
+      plan[1] = new();
+      plan[0].add(closed, command ? 2 : 1, busy ? 8 - lead : 0, 1'b0);
+      if (command)
+        plan[0].holds[1] = edges - 2;
+      plan[0].add(register_read_frame(REG_ID), -1, command ? 0 : edges - 1, 1'b1);
+      if (busy) begin
+        plan[1].add(register_write_frame(REG_SETTLE, 32), -1, 0, 1'b1);
+        plan[1].holds[1] = 6;
+      end
+      expected = new();
+      expected.add("error response of the closed frame", command ? closed[1] : 32'd0, 32'd0, 1'b1);
+      expected.add("read of ID begun by the start word", plan[0].words[command ? 3 : 2], ID_VALUE, 1'b0);
+      if (busy)
+        expected.add("channel 1 write of SETTLE", plan[1].words[1], 32, 1'b0);
+      responses_expected = busy ? 3 : 2;
+
+      wait_channels_idle(1000);
+      void'(queue_plan(0, plan[0], null));
+      if (busy)
+        void'(queue_plan(1, plan[1], null));
+      wait_request(plan[0].request);
+      if (busy)
+        wait_request(plan[1].request);
+      origin = busy ? plan[1].request.taken[0] : plan[0].request.taken[0];
+      if (busy)
+        $display("management: %s, channel 0 words on edges %s, channel 1 on %s", what, plan[0].edges(origin),
+                 plan[1].edges(origin));
+      else
+        $display("management: %s, channel 0 words on edges %s", what, plan[0].edges(origin));
+      if (plan[0].request.taken[command ? 2 : 1] - plan[0].request.taken[0] != edges)
+        fail($sformatf("%s: start word taken %0d edges after the header", what,
+                       plan[0].request.taken[command ? 2 : 1] - plan[0].request.taken[0]));
+      if (busy && plan[1].request.taken[2] - plan[0].request.taken[0] != lead)
+        fail($sformatf("%s: channel 1 frame ends %0d edges after channel 0's header, planned %0d", what,
+                       plan[1].request.taken[2] - plan[0].request.taken[0], lead));
+      take_responses(what, responses_expected, got);
+      check_responses(what, got, expected, 1'b0);
+
+      // the reads of FRAME_ERRS and MGMT before are answered frames too
+      register_read(0, REG_FRAME_ERRS, errors_after);
+      register_read(0, REG_MGMT, count_after);
+      if (errors_after - errors_before != 1)
+        fail($sformatf("%s: FRAME_ERRS rose by %0d, expected 1", what, errors_after - errors_before));
+      if (count_after - count_before != responses_expected + 2)
+        fail($sformatf("%s: MGMT rose by %0d, expected %0d", what, count_after - count_before, responses_expected + 2));
+      expect_register(REG_TIMEOUT, 3000, {what, ": TIMEOUT"});
+    endtask
+
     static task run_management();
       /*verilator no_inline_task*/
       logic [31:0] value;
@@ -2431,6 +2793,17 @@
       if (value !== first_count + 1)
         fail($sformatf("MGMT reads %0d after %0d", value, first_count));
 
+      // a gap after a header on one channel only
+      order_cases();
+
+      // a start word closing an open management frame
+      for (int edges = 1; edges <= 3; edges++)
+        for (int command = 0; command <= 1 && command < edges; command++) begin
+          closing_start(edges, command, 1'b0, 0);
+          for (int lead = 0; lead <= 4; lead++)
+            closing_start(edges, command, 1'b1, lead);
+        end
+
       // a response waits only for the packet in progress
       set_egress(0, 1);
       egress_hold = 1'b1;
--- a/model/rxe_model_pkg.sv
+++ b/model/rxe_model_pkg.sv
@@ -39,7 +39,7 @@
   localparam logic [31:0] ID_VALUE       = 32'h52584531;
   localparam logic [31:0] TIMEOUT_RESET  = 32'h00004000;
   localparam logic [31:0] SETTLE_RESET   = 32'h00000400;
-  localparam logic [31:0] REVISION_VALUE = 32'h00001100;   // base layers 0x11, metal revision 0
+  localparam logic [31:0] REVISION_VALUE = 32'h00001101;   // base layers 0x11, metal revision 1
 
   localparam int OPCODE_WRITE     = 1;
   localparam int OPCODE_READ      = 2;
