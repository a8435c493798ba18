// Forwarding set flags of the transaction table
// The flags that LK registers for HIT's compare with the queued lookup writes equal the compares that HIT would make
// itself, for every slot within the count and for the word drained last.

module forward_props (
  input logic       clk,
  input logic       rst,
  input logic [2:0] lookup_count,
  input logic       drained_valid,
  input logic [3:0] queue_match,
  input logic       drained_match,
  input logic [3:0] queue_equal,
  input logic       drained_equal
);

  logic initialized = 1'b0;

  always_ff @(posedge clk) begin
    initialized <= 1'b1;
  end

  // Start from reset
  always_comb begin
    if (!initialized) begin
      assume (rst);
    end
  end

  always_comb begin
    if (initialized) begin
      if (lookup_count > 3'd0) queue_flag_0: assert (queue_match[0] == queue_equal[0]);
      if (lookup_count > 3'd1) queue_flag_1: assert (queue_match[1] == queue_equal[1]);
      if (lookup_count > 3'd2) queue_flag_2: assert (queue_match[2] == queue_equal[2]);
      if (lookup_count > 3'd3) queue_flag_3: assert (queue_match[3] == queue_equal[3]);
      if (drained_valid) begin
        drained_flag: assert (drained_match == drained_equal);
      end
    end
  end

endmodule

bind pce_txn_table forward_props check (
  .clk           (clk),
  .rst           (rst),
  .lookup_count  (lookup_count),
  .drained_valid (lookup_drained_valid),
  .queue_match   (queue_set_match2),
  .drained_match (drained_set_match2),
  .queue_equal   ({lookup_queue[3].set == s2.set, lookup_queue[2].set == s2.set, lookup_queue[1].set == s2.set,
                   lookup_queue[0].set == s2.set}),
  .drained_equal (lookup_drained.set == s2.set)
);
