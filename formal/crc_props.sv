// Delta CRC check properties of the transaction table

module crc_props (
  input logic        clk,
  input logic        rst,
  input logic        crc_act,
  input logic        cur_pending,
  input logic [6:0]  cur_slot,
  input logic        forward_en,
  input logic [7:0]  forward_rec,
  input logic [3:0]  forward_state,
  input logic [12:0] forward_older_a,
  input logic [12:0] forward_b,
  input logic [12:0] forward_older_b,
  input logic [2:0]  peer_state [128],
  input logic        replay_cand_ready,
  input logic [6:0]  replay_cand,
  input logic        drain_inflight,
  input logic [14:0] stage_kind,
  input logic [39:0] stage_rec,
  input logic [4:0]  stage_slot,
  input logic        allocate,
  input logic [6:0]  allocate_rec
);

  localparam logic [2:0] P_FREE      = 3'd0;
  localparam logic [2:0] P_RESOLVE   = 3'd1;
  localparam logic [2:0] P_PENDING   = 3'd2;
  localparam logic [2:0] P_REPLAY    = 3'd4;
  localparam logic [2:0] P_REPLAYING = 3'd5;
  localparam logic [2:0] P_NOTICED   = 3'd7;
  localparam logic [2:0] OP_PREP     = 3'd1;
  localparam logic [2:0] OP_INSERT   = 3'd2;
  localparam logic [2:0] OP_SEND     = 3'd3;
  localparam logic [2:0] OP_DRAIN    = 3'd4;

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

  // Name only a free or noticed record in a prepare
  // The deframer gives a prepare the staging of a record only once the table has freed it, which it does as the
  // record turns free or noticed.
  always_comb begin
    if (allocate) begin
      assume (peer_state[allocate_rec] == P_FREE || peer_state[allocate_rec] == P_NOTICED);
    end
  end

  // Split the stages, decode first
  logic [2:0] kind [5];
  logic [7:0] rec [5];
  logic       slot [5];
  logic [2:0] drains;

  always_comb begin
    drains = 3'd0;
    for (int s = 0; s < 5; s++) begin
      kind[s] = stage_kind[3 * s +: 3];
      rec[s] = stage_rec[8 * s +: 8];
      slot[s] = stage_slot[s];
      drains = drains + 3'(kind[s] == OP_DRAIN);
    end
  end

  logic forward_pending;
  logic forward_peer_shape;

  // Check a forwarded peer state: free, confirmed, pending or replaying
  function automatic logic peer_shape(input logic [12:0] write);
    peer_shape = !write[12] || !write[11] || write[3:0] == 4'd0 || write[3:0] == 4'd2 || write[3:0] == 4'd3
               || write[3:0] == 4'd5;
  endfunction

  // Check a lock-release write: a local record to wait
  function automatic logic wait_shape(input logic [12:0] write);
    wait_shape = !write[12] || (!write[11] && write[3:0] == 4'd2);
  endfunction

  assign forward_peer_shape = peer_shape({forward_en, forward_rec, forward_state});

  assign forward_pending = forward_en && forward_rec == {1'b1, cur_slot} && forward_state[2:0] == P_PENDING;

  always_comb begin
    if (initialized) begin
      // Check the forwarded state where the CRC result acts
      checked_pending: assert (!(crc_act && forward_en && forward_rec == {1'b1, cur_slot})
                               || forward_state[2:0] == P_PENDING);

      // Check the pending prepare's record
      pending_record: assert (!cur_pending || forward_pending || peer_state[cur_slot] == P_PENDING);
      forward_peer: assert (!(cur_pending && forward_en && forward_rec == {1'b1, cur_slot}) || forward_pending);

      // Check the shape of every forwarded write
      forward_a_shape: assert (forward_peer_shape);
      forward_older_a_shape: assert (peer_shape(forward_older_a));
      forward_b_shape: assert (wait_shape(forward_b));
      forward_older_b_shape: assert (wait_shape(forward_older_b));
      forward_a_record: assert (!(forward_en && forward_rec[7])
                                || peer_state[forward_rec[6:0]] == (forward_state[2:0] == P_REPLAYING ? P_REPLAY
                                                                                                      : P_RESOLVE));

      // Check the replay candidate and drains in flight
      replay_ready: assert (!replay_cand_ready || peer_state[replay_cand] == P_REPLAY);
      one_drain: assert (drains <= 3'd1);
      drain_flagged: assert ((drains == 3'd0) || drain_inflight);
      for (int s = 0; s < 5; s++) begin
        assert (!(kind[s] == OP_DRAIN && rec[s][7]) || peer_state[rec[s][6:0]] == P_REPLAY);
        assert (kind[s] <= OP_DRAIN);
        assert (!(kind[s] == OP_PREP) || rec[s][7]);
        assert (!(kind[s] == OP_INSERT || kind[s] == OP_SEND) || !rec[s][7]);
        assert (!(kind[s] == OP_PREP && slot[s]) || peer_state[rec[s][6:0]] == P_RESOLVE);
        for (int t = s + 1; t < 5; t++) begin
          assert (!(kind[s] == OP_PREP && slot[s] && kind[t] == OP_PREP && slot[t]) || rec[s] != rec[t]);
        end
      end
    end
  end

endmodule

bind pce_txn_table crc_props check (
  .clk               (clk),
  .rst               (rst),
  .crc_act           (crc_act),
  .cur_pending       (cur_pending),
  .cur_slot          (cur_slot),
  .forward_en        (forward_a.en),
  .forward_rec       (forward_a.rec),
  .forward_state     (forward_a.state),
  .forward_older_a   (forward_older_a),
  .forward_b         (forward_b),
  .forward_older_b   (forward_older_b),
  .peer_state        (peer_state),
  .replay_cand_ready (replay_cand_ready),
  .replay_cand       (replay_cand),
  .drain_inflight    (drain_inflight),
  .stage_kind        ({s4.kind, s3.kind, s2.kind, s1.kind, s_decode.kind}),
  .stage_rec         ({s4.rec, s3.rec, s2.rec, s1.rec, s_decode.rec}),
  .stage_slot        ({s4.has_slot, s3.has_slot, s2.has_slot, s1.has_slot, s_decode.has_slot}),
  .allocate          (issue_prep & ~rx_peer_nospace),
  .allocate_rec      (rx_peer_start[8:2])
);
