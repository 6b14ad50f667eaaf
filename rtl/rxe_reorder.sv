// Reorder unit: flow table, contexts, release in sequence order, timeout, settle and reclaim.
module rxe_reorder #(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic        clock,
  input  logic        reset_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        scan_en,  // the context entries are not gated
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic        arrival0_valid,
  input  logic [5:0]  arrival0_flow,
  input  logic [11:0] arrival0_sequence,
  input  logic [7:0]  arrival0_index,
  input  logic [9:0]  arrival0_address,
  input  logic        arrival1_valid,
  input  logic [5:0]  arrival1_flow,
  input  logic [11:0] arrival1_sequence,
  input  logic [7:0]  arrival1_index,
  input  logic [9:0]  arrival1_address,
  input  logic        hold0_space,
  input  logic        hold0_management,
  input  logic        hold1_space,
  input  logic        hold1_management,
  output logic        flush_hold,

  output logic        ring0_select,
  output logic        ring0_write,
  output logic        ring0_read,
  output logic [7:0]  ring0_address,
  output logic [31:0] ring0_write_data,
  output logic [31:0] ring0_write_mask,
  input  logic [31:0] ring0_read_data,
  output logic        ring1_select,
  output logic        ring1_write,
  output logic        ring1_read,
  output logic [7:0]  ring1_address,
  output logic [31:0] ring1_write_data,
  output logic [31:0] ring1_write_mask,
  input  logic [31:0] ring1_read_data,

  output logic [10:0] reclaim0_pointer,
  output logic [8:0]  ring0_used,
  output logic [10:0] reclaim1_pointer,
  output logic [8:0]  ring1_used,

  output logic        release_valid,
  input  logic        release_ready,
  output logic        release_channel,
  output logic [7:0]  release_index,
  output logic [9:0]  release_address,
  output logic [11:0] release_sequence,
  output logic [5:0]  release_flow,

  input  logic        left_valid,
  input  logic        left_channel,
  input  logic [7:0]  left_index,

  input  logic [23:0] timeout_cycles,
  input  logic [23:0] settle_cycles,
  input  logic        flow_reset_valid,
  input  logic [5:0]  flow_reset_flow,

  output logic        count_dropped,
  output logic        count_late,
  output logic        count_lost_valid,
  output logic [11:0] count_lost_amount
);

  localparam int CONTEXT_BITS = $clog2(NUM_CONTEXTS);

  typedef logic [NUM_CONTEXTS-1:0] context_set_t;

  typedef struct packed {
    logic [5:0]  flow;
    logic [11:0] number;
    logic [7:0]  index;
  } arrival_t;

  function automatic context_set_t lowest_one(input context_set_t bits);
    logic seen;
    seen       = 1'b0;
    lowest_one = '0;
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      lowest_one[k] = bits[k] && !seen;
      seen          = seen || bits[k];
    end
  endfunction

  function automatic logic [CONTEXT_BITS-1:0] encode(input context_set_t bits);
    encode = '0;
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      if (bits[k]) begin
        encode = encode | CONTEXT_BITS'(k);
      end
    end
  endfunction

  // CONTEXT STATE

  context_set_t context_valid;
  context_set_t context_busy;  // its head is in the release pipeline
  context_set_t context_seeded;
  context_set_t context_detached;  // its flow was reset while it held frames
  logic [5:0]   context_flow [NUM_CONTEXTS];
  logic [11:0]  context_expected [NUM_CONTEXTS];
  logic [23:0]  context_age [NUM_CONTEXTS];
  context_set_t queue_valid [2];
  logic [7:0]   queue_head [2][NUM_CONTEXTS];
  logic [7:0]   queue_tail [2][NUM_CONTEXTS];
  logic [11:0]  queue_sequence [2][NUM_CONTEXTS];  // sequence number of the head

  // ARRIVAL SELECT

  // Pulses of one channel are at least 3 cycles apart, so an arrival held for one cycle
  // is always served in the next.
  arrival_t   port_arrival [2];
  arrival_t   held_arrival [2];
  arrival_t   offered [2];
  arrival_t   merge;
  logic [1:0] port_valid;
  logic [1:0] held_valid;
  logic [1:0] offered_valid;
  logic       turn;  // channel served first when both pulse together
  logic       merge_valid;
  logic       merge_channel;

  assign port_arrival[0] = '{flow: arrival0_flow, number: arrival0_sequence, index: arrival0_index};
  assign port_arrival[1] = '{flow: arrival1_flow, number: arrival1_sequence, index: arrival1_index};
  assign port_valid      = {arrival1_valid, arrival0_valid};
  assign offered_valid   = held_valid | port_valid;
  assign offered[0]      = held_valid[0] ? held_arrival[0] : port_arrival[0];
  assign offered[1]      = held_valid[1] ? held_arrival[1] : port_arrival[1];
  assign merge_valid     = offered_valid != 2'b00;
  assign merge           = offered[merge_channel];

  always_comb begin
    if (held_valid[0]) begin
      merge_channel = 1'b0;
    end else if (held_valid[1]) begin
      merge_channel = 1'b1;
    end else if (offered_valid == 2'b11) begin
      merge_channel = turn;
    end else begin
      merge_channel = offered_valid[1];
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      held_valid      <= 2'b00;
      turn            <= 1'b0;
      held_arrival[0] <= '0;
      held_arrival[1] <= '0;
    end else begin
      held_valid[0] <= offered_valid[0] && merge_channel;
      held_valid[1] <= offered_valid[1] && !merge_channel;
      if ((port_valid == 2'b11) && (held_valid == 2'b00)) begin
        turn <= !turn;
      end
      if (port_valid[0]) begin
        held_arrival[0] <= port_arrival[0];
      end
      if (port_valid[1]) begin
        held_arrival[1] <= port_arrival[1];
      end
    end
  end

  // FLOW TABLE LOOKUP

  logic [63:0] flow_seeded;
  logic [11:0] flow_expected [64];
  logic        reset_hit;  // the arrival's flow is reset in this cycle
  logic        table_seeded;
  logic [11:0] table_expected;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] table_distance;  // only the sign bit is used
  /* verilator lint_on UNUSEDSIGNAL */

  assign reset_hit      = flow_reset_valid && (flow_reset_flow == merge.flow);
  assign table_seeded   = flow_seeded[merge.flow] && !reset_hit;
  assign table_expected = flow_expected[merge.flow];
  assign table_distance = merge.number - table_expected;

  // HEAD COMPARES

  context_set_t head_match [2];  // head has the expected number
  context_set_t head_late [2];  // head is behind the expected number
  context_set_t head_late_held [2];
  logic [11:0]  head_distance [2][NUM_CONTEXTS];

  always_comb begin
    for (int c = 0; c < 2; c++) begin
      for (int k = 0; k < NUM_CONTEXTS; k++) begin
        head_distance[c][k] = queue_sequence[c][k] - context_expected[k];
        head_match[c][k]    = context_valid[k] && context_seeded[k] && queue_valid[c][k]
                              && (queue_sequence[c][k] == context_expected[k]);
        head_late[c][k]     = context_valid[k] && context_seeded[k] && queue_valid[c][k]
                              && head_distance[c][k][11];
      end
    end
  end

  // ARRIVAL LOOKUP

  context_set_t flow_hit;
  context_set_t join_set;
  context_set_t allocate_set;
  context_set_t detach_set;
  logic         hit;
  logic         hit_seeded;
  logic [11:0]  hit_expected;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]  hit_distance;  // only the sign bit is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic         hit_queue_valid;
  logic [7:0]   hit_tail;
  logic         late_arrival;
  logic         joins;
  logic         need_context;
  logic         allocate;
  logic         drop;
  logic         link;

  always_comb begin
    hit_seeded      = 1'b0;
    hit_expected    = 12'd0;
    hit_queue_valid = 1'b0;
    hit_tail        = 8'd0;
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      flow_hit[k]   = context_valid[k] && !context_detached[k] && (context_flow[k] == merge.flow);
      detach_set[k] = flow_reset_valid && context_valid[k] && !context_detached[k]
                      && (context_flow[k] == flow_reset_flow);
      if (flow_hit[k]) begin
        hit_seeded      = hit_seeded | context_seeded[k];
        hit_expected    = hit_expected | context_expected[k];
        hit_queue_valid = hit_queue_valid | queue_valid[merge_channel][k];
        hit_tail        = hit_tail | queue_tail[merge_channel][k];
      end
    end
  end

  assign hit          = merge_valid && !reset_hit && (flow_hit != '0);
  assign hit_distance = merge.number - hit_expected;
  assign late_arrival = merge_valid && (hit ? (hit_seeded && hit_distance[11]) : (table_seeded && table_distance[11]));
  assign joins         = hit && !late_arrival;
  assign need_context = merge_valid && !hit && !late_arrival;
  assign allocate     = need_context && (context_valid != '1);
  assign drop         = need_context && (context_valid == '1);
  assign link         = joins && hit_queue_valid;
  assign join_set     = flow_hit & {NUM_CONTEXTS{joins}};
  assign allocate_set = lowest_one(~context_valid) & {NUM_CONTEXTS{allocate}};

  // RELEASE SLOT

  logic                    slot_valid;
  logic [CONTEXT_BITS-1:0] slot_context;
  logic                    slot_channel;
  logic [7:0]              slot_index;
  logic [11:0]             slot_sequence;
  logic [5:0]              slot_flow;
  logic                    slot_late;  // discarded, not released
  logic [9:0]              slot_address;
  logic                    slot_known;  // address known, from the arrival or the ring
  logic                    slot_read;  // head read granted
  logic                    slot_linked;  // head entry back from the ring
  logic                    slot_sent;
  logic                    slot_has_next;
  logic [7:0]              slot_next_index;
  logic [11:0]             slot_next_sequence;
  logic                    forward_valid;  // a link behind the head came after the read
  logic [7:0]              forward_index;
  logic [11:0]             forward_sequence;
  logic                    forward_now;
  logic                    accept;
  logic                    writeback;
  logic                    next_valid;
  logic [7:0]              next_index;
  logic [11:0]             next_sequence;
  context_set_t            writeback_set;

  logic [1:0]  head_grant;
  logic [1:0]  head_valid;
  logic [9:0]  head_address [2];
  logic [1:0]  head_has_next;
  logic [7:0]  head_next_index [2];
  logic [11:0] head_next_sequence [2];
  logic [7:0]  last_index [2];
  logic [9:0]  last_address [2];

  assign release_valid    = slot_valid && !slot_late && slot_known && !slot_sent;
  assign release_channel  = slot_channel;
  assign release_index    = slot_index;
  assign release_address  = slot_address;
  assign release_sequence = slot_sequence;
  assign release_flow     = slot_flow;

  assign accept    = release_valid && release_ready;
  assign writeback = slot_valid && slot_linked && (slot_late || slot_sent || accept);

  // An arrival that links behind the head after its read was decided is not in the
  // entry read, so the link is taken from the arrival instead.
  assign forward_now   = slot_valid && link && (merge_channel == slot_channel) && (hit_tail == slot_index);
  assign next_valid    = slot_has_next || forward_valid || forward_now;
  assign next_index    = slot_has_next ? slot_next_index : (forward_valid ? forward_index : merge.index);
  assign next_sequence = slot_has_next ? slot_next_sequence : (forward_valid ? forward_sequence : merge.number);

  always_comb begin
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      writeback_set[k] = writeback && (slot_context == CONTEXT_BITS'(k));
    end
  end

  // PICK

  // The compares and the round-robin pick are registered into the slot; the ring read
  // follows from the slot. A head that is the channel's last arrival takes its address
  // from the arrival, so it is released without waiting for the read.
  context_set_t            pick_candidate;
  context_set_t            pick_higher;
  context_set_t            pick_set;
  logic [CONTEXT_BITS-1:0] pick_last;
  logic                    pick_enable;
  logic                    pick_channel;
  logic [7:0]              pick_index;
  logic [11:0]             pick_sequence;
  logic [5:0]              pick_flow;
  logic                    pick_late;
  logic                    pick_fast;

  always_comb begin
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      pick_candidate[k] = !context_busy[k] && (head_match[0][k] || head_match[1][k]
                                               || head_late_held[0][k] || head_late_held[1][k]);
      pick_higher[k]    = CONTEXT_BITS'(k) > pick_last;
    end
  end

  assign pick_set    = ((pick_candidate & pick_higher) != '0) ? lowest_one(pick_candidate & pick_higher)
                                                              : lowest_one(pick_candidate);
  assign pick_enable = (!slot_valid || writeback) && (pick_candidate != '0);

  always_comb begin
    pick_channel  = 1'b0;
    pick_index    = 8'd0;
    pick_sequence = 12'd0;
    pick_flow     = 6'd0;
    pick_late     = 1'b0;
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      if (pick_set[k]) begin
        if (head_match[0][k] || head_late_held[0][k]) begin
          pick_index    = pick_index | queue_head[0][k];
          pick_sequence = pick_sequence | queue_sequence[0][k];
          pick_late     = pick_late | head_late_held[0][k];
        end else begin
          pick_channel  = 1'b1;
          pick_index    = pick_index | queue_head[1][k];
          pick_sequence = pick_sequence | queue_sequence[1][k];
          pick_late     = pick_late | head_late_held[1][k];
        end
        pick_flow = pick_flow | context_flow[k];
      end
    end
  end

  assign pick_fast = pick_index == last_index[pick_channel];

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      slot_valid         <= 1'b0;
      slot_context       <= '0;
      slot_channel       <= 1'b0;
      slot_index         <= 8'd0;
      slot_sequence      <= 12'd0;
      slot_flow          <= 6'd0;
      slot_late          <= 1'b0;
      slot_address       <= 10'd0;
      slot_known         <= 1'b0;
      slot_read          <= 1'b0;
      slot_linked        <= 1'b0;
      slot_sent          <= 1'b0;
      slot_has_next      <= 1'b0;
      slot_next_index    <= 8'd0;
      slot_next_sequence <= 12'd0;
      forward_valid      <= 1'b0;
      forward_index      <= 8'd0;
      forward_sequence   <= 12'd0;
      pick_last          <= '0;
    end else if (pick_enable) begin
      slot_valid    <= 1'b1;
      slot_context  <= encode(pick_set);
      slot_channel  <= pick_channel;
      slot_index    <= pick_index;
      slot_sequence <= pick_sequence;
      slot_flow     <= pick_flow;
      slot_late     <= pick_late;
      slot_address  <= last_address[pick_channel];
      slot_known    <= pick_fast;
      slot_read     <= 1'b0;
      slot_linked   <= 1'b0;
      slot_sent     <= 1'b0;
      forward_valid <= 1'b0;
      pick_last     <= encode(pick_set);
    end else if (writeback) begin
      slot_valid <= 1'b0;
    end else begin
      if (head_grant[slot_channel]) begin
        slot_read <= 1'b1;
      end
      if (slot_valid && head_valid[slot_channel]) begin
        slot_linked        <= 1'b1;
        slot_has_next      <= head_has_next[slot_channel];
        slot_next_index    <= head_next_index[slot_channel];
        slot_next_sequence <= head_next_sequence[slot_channel];
        if (!slot_known) begin
          slot_address <= head_address[slot_channel];
          slot_known   <= 1'b1;
        end
      end
      if (accept) begin
        slot_sent <= 1'b1;
      end
      if (forward_now && !forward_valid) begin
        forward_valid    <= 1'b1;
        forward_index    <= merge.index;
        forward_sequence <= merge.number;
      end
    end
  end

  // TIMEOUT AND SETTLE

  // A flush is chosen in one cycle and applied in the next, both without an arrival in
  // the lookup, so the context's heads and expected number cannot change in between.
  context_set_t            holds;
  context_set_t            waiting;
  context_set_t            expired;
  context_set_t            paused;
  context_set_t            aging;
  context_set_t            flush_candidate;
  context_set_t            flush_set;
  logic                    flush_valid;
  logic [CONTEXT_BITS-1:0] flush_context;
  logic                    flush_apply;
  logic                    flush_queue [2];
  logic [11:0]             flush_head [2];
  logic [11:0]             flush_expected;
  logic                    flush_seeded;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]             flush_between;  // only the sign bit is used
  /* verilator lint_on UNUSEDSIGNAL */
  logic [11:0]             flush_lowest;
  logic [11:0]             flush_amount [2];  // numbers skipped up to each head
  logic [11:0]             flush_lost;
  logic [3:0]              flush_wait;  // cycles a flush candidate has waited, saturating
  logic [3:0]              flush_wait_next;
  logic                    has_frame;  // registered: a frame waits for release
  logic                    settling;  // registered: some flow settles
  logic [9:0]              in_flight;  // frames taken by the realigner that have not left

  always_comb begin
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      holds[k]   = queue_valid[0][k] || queue_valid[1][k];
      waiting[k] = context_valid[k] && context_seeded[k] && holds[k]
                   && !(head_match[0][k] || head_match[1][k] || head_late[0][k] || head_late[1][k]);
      expired[k] = context_age[k] >= (context_seeded[k] ? timeout_cycles : settle_cycles);

      // a channel that holds a frame of the flow cannot carry the missing one
      paused[k]  = (!queue_valid[0][k]
                    && (hold0_management || (hold0_space && (has_frame || (context_seeded[k] && settling)))))
                   || (!queue_valid[1][k]
                       && (hold1_management || (hold1_space && (has_frame || (context_seeded[k] && settling)))));
      aging[k]   = context_valid[k] && !expired[k] && (context_seeded[k] ? waiting[k] : 1'b1) && !paused[k];

      flush_candidate[k] = context_valid[k] && !context_busy[k] && expired[k]
                           && (context_seeded[k] ? waiting[k] : 1'b1);
    end
  end

  assign flush_apply    = flush_valid && !merge_valid;

  // Arrivals on both channels can leave no two consecutive cycles free for ever. After
  // FLUSH_LIMIT cycles of waiting both ingress units hold back their next first write,
  // which gives the flush its two cycles without an arrival within 11 cycles.
  localparam logic [3:0] FLUSH_LIMIT = 4'd8;

  always_comb begin
    if (flush_apply || (flush_candidate == '0)) begin
      flush_wait_next = 4'd0;
    end else if (flush_wait == FLUSH_LIMIT) begin
      flush_wait_next = flush_wait;
    end else begin
      flush_wait_next = flush_wait + 4'd1;
    end
  end

  assign flush_queue[0] = queue_valid[0][flush_context];
  assign flush_queue[1] = queue_valid[1][flush_context];
  assign flush_head[0]  = queue_sequence[0][flush_context];
  assign flush_head[1]  = queue_sequence[1][flush_context];
  assign flush_expected = context_expected[flush_context];
  assign flush_seeded   = context_seeded[flush_context];
  assign flush_between  = flush_head[1] - flush_head[0];
  assign flush_amount[0] = flush_head[0] - flush_expected;
  assign flush_amount[1] = flush_head[1] - flush_expected;

  always_comb begin
    if (flush_queue[0] && flush_queue[1]) begin
      flush_lowest = flush_between[11] ? flush_head[1] : flush_head[0];
      flush_lost   = flush_between[11] ? flush_amount[1] : flush_amount[0];
    end else begin
      flush_lowest = flush_queue[0] ? flush_head[0] : flush_head[1];
      flush_lost   = flush_queue[0] ? flush_amount[0] : flush_amount[1];
    end
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      flush_set[k] = flush_apply && (flush_context == CONTEXT_BITS'(k));
    end
  end

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      flush_valid       <= 1'b0;
      flush_context     <= '0;
      flush_wait        <= 4'd0;
      flush_hold        <= 1'b0;
      has_frame         <= 1'b0;
      settling          <= 1'b0;
      in_flight         <= 10'd0;
      count_lost_valid  <= 1'b0;
      count_lost_amount <= 12'd0;
    end else begin
      flush_valid <= !merge_valid && !flush_valid && (flush_candidate != '0);
      flush_wait  <= flush_wait_next;
      flush_hold  <= flush_wait_next == FLUSH_LIMIT;
      if (!flush_valid) begin
        flush_context <= encode(lowest_one(flush_candidate));
      end
      // a frame taken but not yet left still waits to be delivered, so egress
      // backpressure that fills a buffer is not taken for a loss
      has_frame         <= (slot_valid && !slot_late) || ((head_match[0] | head_match[1]) != '0)
                           || (in_flight != 10'd0);
      in_flight         <= in_flight + {9'd0, accept} - {9'd0, left_valid};
      settling          <= (context_valid & ~context_seeded) != '0;
      count_lost_valid  <= flush_apply && flush_seeded;
      count_lost_amount <= flush_lost;
    end
  end

  // FREE

  // Empty contexts are freed one a cycle, only in cycles without an arrival, so a free
  // never meets a lookup and the flow table has one write port.
  context_set_t free_candidate;
  context_set_t free_set;
  logic         free_any;
  logic [5:0]   free_flow;
  logic         free_seeded;
  logic         free_detached;
  logic [11:0]  free_expected;

  always_comb begin
    free_flow     = 6'd0;
    free_seeded   = 1'b0;
    free_detached = 1'b0;
    free_expected = 12'd0;
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      free_candidate[k] = context_valid[k] && !context_busy[k] && !queue_valid[0][k] && !queue_valid[1][k];
    end
    free_set = lowest_one(free_candidate) & {NUM_CONTEXTS{!merge_valid}};
    for (int k = 0; k < NUM_CONTEXTS; k++) begin
      if (free_set[k]) begin
        free_flow     = free_flow | context_flow[k];
        free_seeded   = free_seeded | context_seeded[k];
        free_detached = free_detached | context_detached[k];
        free_expected = free_expected | context_expected[k];
      end
    end
  end

  assign free_any = free_set != '0;

  // FLOW TABLE UPDATE

  // A flow reset wins over the write-back of a context of the same flow.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      flow_seeded <= 64'd0;
      for (int f = 0; f < 64; f++) begin
        flow_expected[f] <= 12'd0;
      end
    end else begin
      for (int f = 0; f < 64; f++) begin
        if (flow_reset_valid && (flow_reset_flow == 6'(f))) begin
          flow_seeded[f] <= 1'b0;
        end else if (free_any && !free_detached && (free_flow == 6'(f))) begin
          flow_seeded[f]   <= free_seeded;
          flow_expected[f] <= free_expected;
        end
      end
    end
  end

  // CONTEXT UPDATE

  // Merge rules. Every change below is computed from the state of this cycle:
  // - allocation takes a context that is not valid, so nothing else touches it;
  // - an arrival writes its own channel's tail, and the head and head sequence only
  //   when that queue is empty; the write-back writes the released channel's head
  //   only, and never finds that queue empty, so the two never write one field;
  // - a flush needs a cycle without an arrival and a context that is not busy, so it
  //   never meets an arrival or a write-back of its context;
  // - a free needs both queues empty, no busy flag and a cycle without an arrival;
  // - a flow reset only detaches, and an arrival of that flow in the same cycle
  //   finds no context and an unseeded table entry.
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      context_valid    <= '0;
      context_busy     <= '0;
      context_seeded   <= '0;
      context_detached <= '0;
      queue_valid[0]   <= '0;
      queue_valid[1]   <= '0;
      head_late_held[0] <= '0;
      head_late_held[1] <= '0;
      for (int k = 0; k < NUM_CONTEXTS; k++) begin
        context_flow[k]      <= 6'd0;
        context_expected[k]  <= 12'd0;
        context_age[k]       <= 24'd0;
        queue_head[0][k]     <= 8'd0;
        queue_head[1][k]     <= 8'd0;
        queue_tail[0][k]     <= 8'd0;
        queue_tail[1][k]     <= 8'd0;
        queue_sequence[0][k] <= 12'd0;
        queue_sequence[1][k] <= 12'd0;
      end
    end else begin
      head_late_held[0] <= head_late[0] & ~context_busy;
      head_late_held[1] <= head_late[1] & ~context_busy;

      for (int k = 0; k < NUM_CONTEXTS; k++) begin
        if (allocate_set[k]) begin
          context_valid[k] <= 1'b1;
        end else if (free_set[k]) begin
          context_valid[k] <= 1'b0;
        end

        if (pick_enable && pick_set[k]) begin
          context_busy[k] <= 1'b1;
        end else if (writeback_set[k]) begin
          context_busy[k] <= 1'b0;
        end

        if (allocate_set[k]) begin
          context_flow[k]     <= merge.flow;
          context_seeded[k]   <= table_seeded;
          context_expected[k] <= table_expected;
          context_detached[k] <= 1'b0;
        end else begin
          if (detach_set[k]) begin
            context_detached[k] <= 1'b1;
          end
          if (flush_set[k]) begin
            context_seeded[k]   <= 1'b1;
            context_expected[k] <= flush_lowest;
          end else if (writeback_set[k] && !slot_late) begin
            context_expected[k] <= slot_sequence + 12'd1;
          end
        end

        if (allocate_set[k] || flush_set[k] || (writeback_set[k] && !slot_late)) begin
          context_age[k] <= 24'd0;
        end else if (aging[k]) begin
          context_age[k] <= context_age[k] + 24'd1;
        end

        for (int c = 0; c < 2; c++) begin
          if (allocate_set[k]) begin
            queue_valid[c][k] <= merge_channel == 1'(c);
            if (merge_channel == 1'(c)) begin
              queue_head[c][k]     <= merge.index;
              queue_tail[c][k]     <= merge.index;
              queue_sequence[c][k] <= merge.number;
            end
          end else begin
            if (writeback_set[k] && (slot_channel == 1'(c))) begin
              queue_valid[c][k]    <= next_valid;
              queue_head[c][k]     <= next_index;
              queue_sequence[c][k] <= next_sequence;
            end else if (join_set[k] && (merge_channel == 1'(c)) && !queue_valid[c][k]) begin
              queue_valid[c][k]    <= 1'b1;
              queue_head[c][k]     <= merge.index;
              queue_sequence[c][k] <= merge.number;
            end
            if (join_set[k] && (merge_channel == 1'(c))) begin
              queue_tail[c][k] <= merge.index;
            end
          end
        end
      end
    end
  end

  // COUNTS

  // A late arrival and a late head can meet in one cycle, so late counts queue here.
  logic [2:0] late_backlog;
  logic [2:0] late_total;

  assign late_total = late_backlog + {2'd0, late_arrival} + {2'd0, writeback && slot_late};

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      late_backlog  <= 3'd0;
      count_late    <= 1'b0;
      count_dropped <= 1'b0;
    end else begin
      late_backlog  <= late_total - {2'd0, late_total != 3'd0};
      count_late    <= late_total != 3'd0;
      count_dropped <= drop;
    end
  end

  // RINGS

  logic [1:0]  link_valid;
  logic [1:0]  discard_valid;
  logic [1:0]  late_valid;
  logic [1:0]  channel_left;
  logic [1:0]  head_request;
  logic [10:0] reclaim_pointer [2];
  logic [8:0]  ring_used [2];

  assign link_valid    = {link && merge_channel, link && !merge_channel};
  assign discard_valid = {(late_arrival || drop) && merge_channel, (late_arrival || drop) && !merge_channel};
  assign late_valid    = {writeback && slot_late && slot_channel, writeback && slot_late && !slot_channel};
  assign channel_left  = {left_valid && left_channel, left_valid && !left_channel};
  assign head_request  = {slot_valid && !slot_read && slot_channel, slot_valid && !slot_read && !slot_channel};

  rxe_reorder_ring u_ring_port0 (
    .clock              (clock),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .arrival_valid      (arrival0_valid),
    .arrival_index      (arrival0_index),
    .arrival_address    (arrival0_address),
    .link_valid         (link_valid[0]),
    .link_index         (hit_tail),
    .link_next_index    (merge.index),
    .link_next_sequence (merge.number),
    .head_request       (head_request[0]),
    .head_index         (slot_index),
    .head_grant         (head_grant[0]),
    .head_valid         (head_valid[0]),
    .head_address       (head_address[0]),
    .head_has_next      (head_has_next[0]),
    .head_next_index    (head_next_index[0]),
    .head_next_sequence (head_next_sequence[0]),
    .last_index         (last_index[0]),
    .last_address       (last_address[0]),
    .left_valid         (channel_left[0]),
    .left_index         (left_index),
    .discard_valid      (discard_valid[0]),
    .discard_index      (merge.index),
    .late_valid         (late_valid[0]),
    .late_index         (slot_index),
    .keep_valid         (slot_valid && (slot_channel == 1'b0)),
    .keep_index         (slot_index),
    .ring_select        (ring0_select),
    .ring_write         (ring0_write),
    .ring_read          (ring0_read),
    .ring_address       (ring0_address),
    .ring_write_data    (ring0_write_data),
    .ring_write_mask    (ring0_write_mask),
    .ring_read_data     (ring0_read_data),
    .ring_used          (ring_used[0]),
    .reclaim_pointer    (reclaim_pointer[0])
  );

  rxe_reorder_ring u_ring_port1 (
    .clock              (clock),
    .reset_n            (reset_n),
    .scan_en            (scan_en),
    .arrival_valid      (arrival1_valid),
    .arrival_index      (arrival1_index),
    .arrival_address    (arrival1_address),
    .link_valid         (link_valid[1]),
    .link_index         (hit_tail),
    .link_next_index    (merge.index),
    .link_next_sequence (merge.number),
    .head_request       (head_request[1]),
    .head_index         (slot_index),
    .head_grant         (head_grant[1]),
    .head_valid         (head_valid[1]),
    .head_address       (head_address[1]),
    .head_has_next      (head_has_next[1]),
    .head_next_index    (head_next_index[1]),
    .head_next_sequence (head_next_sequence[1]),
    .last_index         (last_index[1]),
    .last_address       (last_address[1]),
    .left_valid         (channel_left[1]),
    .left_index         (left_index),
    .discard_valid      (discard_valid[1]),
    .discard_index      (merge.index),
    .late_valid         (late_valid[1]),
    .late_index         (slot_index),
    .keep_valid         (slot_valid && (slot_channel == 1'b1)),
    .keep_index         (slot_index),
    .ring_select        (ring1_select),
    .ring_write         (ring1_write),
    .ring_read          (ring1_read),
    .ring_address       (ring1_address),
    .ring_write_data    (ring1_write_data),
    .ring_write_mask    (ring1_write_mask),
    .ring_read_data     (ring1_read_data),
    .ring_used          (ring_used[1]),
    .reclaim_pointer    (reclaim_pointer[1])
  );

  assign reclaim0_pointer = reclaim_pointer[0];
  assign reclaim1_pointer = reclaim_pointer[1];
  assign ring0_used       = ring_used[0];
  assign ring1_used       = ring_used[1];

  // ASSERTIONS

  // No ring entry is reclaimed while a queue of its channel still has it as head. The
  // release slot's queue keeps its head until the write-back, so this also holds the
  // entry of the frame in the slot until then.
  for (genvar k = 0; k < NUM_CONTEXTS; k++) begin : g_reclaim_check
    reclaim_head0: assert property (@(posedge clock) disable iff (!reset_n)
      !(u_ring_port0.reclaim_now && queue_valid[0][k] && (queue_head[0][k] == u_ring_port0.oldest)));
    reclaim_head1: assert property (@(posedge clock) disable iff (!reset_n)
      !(u_ring_port1.reclaim_now && queue_valid[1][k] && (queue_head[1][k] == u_ring_port1.oldest)));
  end

endmodule
