  // ARRIVAL RULES

  // The ingress numbers its frames 0, 1, 2 and so on from its reset, and sends no frame
  // while the ring holds 256.
  logic [7:0] next_index;

  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      next_index <= 8'd0;
    end else if (arrival_valid) begin
      next_index <= next_index + 8'd1;
    end
  end

  always_comb begin
    if (reset_n && arrival_valid) begin
      assume (arrival_index == next_index);
      assume (original_ring_used != 9'd256);
    end
  end
