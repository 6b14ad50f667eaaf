// Shifts a pattern through every scan chain of the stitched netlist.
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int   CHAINS      = 8;
  localparam real  PERIOD_NS   = 40.0;
  localparam int   MAX_REPORTS = 5;

  // CHAIN LENGTHS
  // Each chain's length in flops comes as +chainN=LENGTH. The lockup latch
  // of chain 7 is open while the clock is low, so it adds no shift cycle.
  int lengths [CHAINS];
  int longest;
  int cycles;

  // PORTS

  logic        clock = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;
  logic        ing0_ready;
  logic        ing1_ready;
  logic        egr_valid;
  logic [63:0] egr_data;
  logic        egr_start;
  logic        egr_end;
  logic [3:0]  egr_bytes;
  logic [3:0]  egr_status;

  // The tester drives both clock ports from one shift clock, with resets
  // released and both test controls high.
  rxe dut (
    .clk_core   (clock),
    .clk_egr    (clock),
    .rst_core_n (1'b1),
    .rst_egr_n  (1'b1),
    .test_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .ing0_valid (1'b0),
    .ing0_ready (ing0_ready),
    .ing0_data  (32'd0),
    .ing0_start (1'b0),
    .ing0_end   (1'b0),
    .ing1_valid (1'b0),
    .ing1_ready (ing1_ready),
    .ing1_data  (32'd0),
    .ing1_start (1'b0),
    .ing1_end   (1'b0),
    .egr_valid  (egr_valid),
    .egr_ready  (1'b0),
    .egr_data   (egr_data),
    .egr_start  (egr_start),
    .egr_end    (egr_end),
    .egr_bytes  (egr_bytes),
    .egr_status (egr_status)
  );

  always #(PERIOD_NS / 2) clock = ~clock;

  // PATTERN
  // A 16-bit LFSR for each chain, from seeds of its own, so that a chain that
  // is one flop short or long, or crossed with another, fails.
  logic [15:0] lfsr [CHAINS];
  logic        sent [CHAINS][$];
  int          errors [CHAINS];

  function automatic logic [15:0] next_state(logic [15:0] state);
    return {state[14:0], state[15] ^ state[13] ^ state[12] ^ state[10]};
  endfunction

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("chain%0d=%%d", chain), lengths[chain]) || lengths[chain] < 1) begin
        $fatal(1, "no length for chain %0d", chain);
      end
      lfsr[chain] = 16'hace1 + 16'h1f3d * chain;
      errors[chain] = 0;
    end
    longest = lengths[0];
    foreach (lengths[chain]) begin
      if (lengths[chain] > longest) begin
        longest = lengths[chain];
      end
    end
    cycles = 2 * longest + 32;

    // SHIFT
    // Inputs change and outputs are read at the falling edge. The bit sent
    // before rising edge k leaves after edge k + length - 1.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= lengths[chain]) begin
          if (scan_out[chain] !== sent[chain][cycle - lengths[chain]]) begin
            if (errors[chain] < MAX_REPORTS) begin
              $display("chain %0d: cycle %0d: scan_out is %b, expected %b", chain, cycle, scan_out[chain],
                       sent[chain][cycle - lengths[chain]]);
            end
            errors[chain]++;
          end
        end
        lfsr[chain] = next_state(lfsr[chain]);
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
    end

    // RESULTS
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0) begin
        $display("chain %0d: %0d flops, %0d bits out after exactly %0d cycles", chain, lengths[chain],
                 cycles - lengths[chain], lengths[chain]);
      end else begin
        $error("chain %0d: %0d flops, %0d of %0d bits wrong", chain, lengths[chain], errors[chain],
               cycles - lengths[chain]);
      end
    end
    $finish;
  end

endmodule
