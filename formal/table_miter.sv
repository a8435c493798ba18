// Transaction table miter, committed RTL against a patched copy

module table_miter (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  input  logic [7:0] cfg_node_id,
  input  logic [3:0] cfg_retry_limit,
  input  logic mode_solo,
  input  logic mode_resync_wait,
  input  logic mode_fatal,
  input  logic mode_conflict,
  input  logic failover,
  input  logic resync_request,
  input  logic restart_load,
  input  logic [7:0] restart_epoch,
  input  logic sweep_start,
  input  logic upd_valid,
  input  logic [31:0] upd_stripe,
  input  logic [7:0] upd_coef,
  input  logic [6:0] upd_beats_m1,
  input  logic [7:0] upd_tag,
  input  logic [9:0] upd_start,
  input  logic [31:0] upd_crc,
  input  logic rx_valid,
  input  logic [2:0] rx_kind,
  input  logic [31:0] rx_stripe,
  input  logic [31:0] rx_seq,
  input  logic [7:0] rx_node,
  input  logic [6:0] rx_beats_m1,
  input  logic [7:0] rx_coef,
  input  logic [7:0] rx_sender_rec,
  input  logic [9:0] rx_peer_start,
  input  logic rx_peer_nospace,
  input  logic [15:0] rx_notice_valid,
  input  logic [127:0] rx_notice_rec,
  input  logic rx_ans_valid,
  input  logic rx_ans_ack,
  input  logic [1:0] rx_ans_reason,
  input  logic [31:0] rx_ans_seq,
  input  logic [7:0] rx_ans_local_rec,
  input  logic [7:0] rx_ans_peer_rec,
  input  logic rx_crc_ok,
  input  logic notice_settled,
  input  logic staging_empty,
  input  logic ans_ready,
  input  logic pp_ready,
  input  logic nq_ready,
  input  logic [3:0] ns_valid,
  input  logic [31:0] ns_local_rec,
  input  logic [31:0] ns_peer_rec,
  input  logic tx_abandoned,
  input  logic dq_ready,
  input  logic dn_valid,
  input  logic [7:0] dn_rec,
  input  logic drained_valid,
  input  logic [7:0] drained_rec
);

  localparam int OUTPUTS = 42;

  // Gold outputs
  logic gold_counter_started;
  logic gold_sweep_done;
  logic gold_bulk_busy;
  logic gold_peer_idle;
  logic gold_retry_exceeded;
  logic gold_protocol_error;
  logic gold_upd_ready;
  logic gold_rx_ready;
  logic [1:0] gold_free_notice_valid;
  logic [13:0] gold_free_notice_rec;
  logic gold_free_late_valid;
  logic [6:0] gold_free_late_rec;
  logic gold_ans_valid;
  logic gold_ans_ack;
  logic [1:0] gold_ans_reason;
  logic [31:0] gold_ans_seq;
  logic [7:0] gold_ans_peer_rec;
  logic [7:0] gold_ans_local_rec;
  logic gold_pp_valid;
  logic [7:0] gold_pp_rec;
  logic [31:0] gold_pp_stripe;
  logic [31:0] gold_pp_seq;
  logic [6:0] gold_pp_beats_m1;
  logic [7:0] gold_pp_coef;
  logic [31:0] gold_pp_dcrc;
  logic [9:0] gold_pp_start;
  logic gold_nq_valid;
  logic [7:0] gold_nq_peer_rec;
  logic [7:0] gold_nq_local_rec;
  logic [31:0] gold_last_seq;
  logic gold_dq_valid;
  logic [7:0] gold_dq_rec;
  logic gold_dq_replay;
  logic [31:0] gold_dq_stripe;
  logic [7:0] gold_dq_coef;
  logic [6:0] gold_dq_beats_m1;
  logic [7:0] gold_dq_tag;
  logic [7:0] gold_dq_node;
  logic [31:0] gold_dq_seq;
  logic [8:0] gold_dq_peer_start;
  logic [9:0] gold_dq_start;
  logic [10:0] gold_local_free_ptr;

  // Gate outputs
  logic gate_counter_started;
  logic gate_sweep_done;
  logic gate_bulk_busy;
  logic gate_peer_idle;
  logic gate_retry_exceeded;
  logic gate_protocol_error;
  logic gate_upd_ready;
  logic gate_rx_ready;
  logic [1:0] gate_free_notice_valid;
  logic [13:0] gate_free_notice_rec;
  logic gate_free_late_valid;
  logic [6:0] gate_free_late_rec;
  logic gate_ans_valid;
  logic gate_ans_ack;
  logic [1:0] gate_ans_reason;
  logic [31:0] gate_ans_seq;
  logic [7:0] gate_ans_peer_rec;
  logic [7:0] gate_ans_local_rec;
  logic gate_pp_valid;
  logic [7:0] gate_pp_rec;
  logic [31:0] gate_pp_stripe;
  logic [31:0] gate_pp_seq;
  logic [6:0] gate_pp_beats_m1;
  logic [7:0] gate_pp_coef;
  logic [31:0] gate_pp_dcrc;
  logic [9:0] gate_pp_start;
  logic gate_nq_valid;
  logic [7:0] gate_nq_peer_rec;
  logic [7:0] gate_nq_local_rec;
  logic [31:0] gate_last_seq;
  logic gate_dq_valid;
  logic [7:0] gate_dq_rec;
  logic gate_dq_replay;
  logic [31:0] gate_dq_stripe;
  logic [7:0] gate_dq_coef;
  logic [6:0] gate_dq_beats_m1;
  logic [7:0] gate_dq_tag;
  logic [7:0] gate_dq_node;
  logic [31:0] gate_dq_seq;
  logic [8:0] gate_dq_peer_start;
  logic [9:0] gate_dq_start;
  logic [10:0] gate_local_free_ptr;

  pce_txn_table gold_table (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .cfg_node_id (cfg_node_id),
    .cfg_retry_limit (cfg_retry_limit),
    .mode_solo (mode_solo),
    .mode_resync_wait (mode_resync_wait),
    .mode_fatal (mode_fatal),
    .mode_conflict (mode_conflict),
    .failover (failover),
    .resync_request (resync_request),
    .restart_load (restart_load),
    .restart_epoch (restart_epoch),
    .counter_started (gold_counter_started),
    .sweep_start (sweep_start),
    .sweep_done (gold_sweep_done),
    .bulk_busy (gold_bulk_busy),
    .peer_idle (gold_peer_idle),
    .retry_exceeded (gold_retry_exceeded),
    .protocol_error (gold_protocol_error),
    .upd_valid (upd_valid),
    .upd_ready (gold_upd_ready),
    .upd_stripe (upd_stripe),
    .upd_coef (upd_coef),
    .upd_beats_m1 (upd_beats_m1),
    .upd_tag (upd_tag),
    .upd_start (upd_start),
    .upd_crc (upd_crc),
    .rx_valid (rx_valid),
    .rx_ready (gold_rx_ready),
    .rx_kind (rx_kind),
    .rx_stripe (rx_stripe),
    .rx_seq (rx_seq),
    .rx_node (rx_node),
    .rx_beats_m1 (rx_beats_m1),
    .rx_coef (rx_coef),
    .rx_sender_rec (rx_sender_rec),
    .rx_peer_start (rx_peer_start),
    .rx_peer_nospace (rx_peer_nospace),
    .rx_notice_valid (rx_notice_valid),
    .rx_notice_rec (rx_notice_rec),
    .rx_ans_valid (rx_ans_valid),
    .rx_ans_ack (rx_ans_ack),
    .rx_ans_reason (rx_ans_reason),
    .rx_ans_seq (rx_ans_seq),
    .rx_ans_local_rec (rx_ans_local_rec),
    .rx_ans_peer_rec (rx_ans_peer_rec),
    .rx_crc_ok (rx_crc_ok),
    .notice_settled (notice_settled),
    .free_notice_valid (gold_free_notice_valid),
    .free_notice_rec (gold_free_notice_rec),
    .free_late_valid (gold_free_late_valid),
    .free_late_rec (gold_free_late_rec),
    .staging_empty (staging_empty),
    .ans_valid (gold_ans_valid),
    .ans_ready (ans_ready),
    .ans_ack (gold_ans_ack),
    .ans_reason (gold_ans_reason),
    .ans_seq (gold_ans_seq),
    .ans_peer_rec (gold_ans_peer_rec),
    .ans_local_rec (gold_ans_local_rec),
    .pp_valid (gold_pp_valid),
    .pp_ready (pp_ready),
    .pp_rec (gold_pp_rec),
    .pp_stripe (gold_pp_stripe),
    .pp_seq (gold_pp_seq),
    .pp_beats_m1 (gold_pp_beats_m1),
    .pp_coef (gold_pp_coef),
    .pp_dcrc (gold_pp_dcrc),
    .pp_start (gold_pp_start),
    .nq_valid (gold_nq_valid),
    .nq_ready (nq_ready),
    .nq_peer_rec (gold_nq_peer_rec),
    .nq_local_rec (gold_nq_local_rec),
    .last_seq (gold_last_seq),
    .ns_valid (ns_valid),
    .ns_local_rec (ns_local_rec),
    .ns_peer_rec (ns_peer_rec),
    .tx_abandoned (tx_abandoned),
    .dq_valid (gold_dq_valid),
    .dq_ready (dq_ready),
    .dq_rec (gold_dq_rec),
    .dq_replay (gold_dq_replay),
    .dq_stripe (gold_dq_stripe),
    .dq_coef (gold_dq_coef),
    .dq_beats_m1 (gold_dq_beats_m1),
    .dq_tag (gold_dq_tag),
    .dq_node (gold_dq_node),
    .dq_seq (gold_dq_seq),
    .dq_peer_start (gold_dq_peer_start),
    .dq_start (gold_dq_start),
    .local_free_ptr (gold_local_free_ptr),
    .dn_valid (dn_valid),
    .dn_rec (dn_rec),
    .drained_valid (drained_valid),
    .drained_rec (drained_rec)
  );

  pce_txn_table_mutant gate_table (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .cfg_node_id (cfg_node_id),
    .cfg_retry_limit (cfg_retry_limit),
    .mode_solo (mode_solo),
    .mode_resync_wait (mode_resync_wait),
    .mode_fatal (mode_fatal),
    .mode_conflict (mode_conflict),
    .failover (failover),
    .resync_request (resync_request),
    .restart_load (restart_load),
    .restart_epoch (restart_epoch),
    .counter_started (gate_counter_started),
    .sweep_start (sweep_start),
    .sweep_done (gate_sweep_done),
    .bulk_busy (gate_bulk_busy),
    .peer_idle (gate_peer_idle),
    .retry_exceeded (gate_retry_exceeded),
    .protocol_error (gate_protocol_error),
    .upd_valid (upd_valid),
    .upd_ready (gate_upd_ready),
    .upd_stripe (upd_stripe),
    .upd_coef (upd_coef),
    .upd_beats_m1 (upd_beats_m1),
    .upd_tag (upd_tag),
    .upd_start (upd_start),
    .upd_crc (upd_crc),
    .rx_valid (rx_valid),
    .rx_ready (gate_rx_ready),
    .rx_kind (rx_kind),
    .rx_stripe (rx_stripe),
    .rx_seq (rx_seq),
    .rx_node (rx_node),
    .rx_beats_m1 (rx_beats_m1),
    .rx_coef (rx_coef),
    .rx_sender_rec (rx_sender_rec),
    .rx_peer_start (rx_peer_start),
    .rx_peer_nospace (rx_peer_nospace),
    .rx_notice_valid (rx_notice_valid),
    .rx_notice_rec (rx_notice_rec),
    .rx_ans_valid (rx_ans_valid),
    .rx_ans_ack (rx_ans_ack),
    .rx_ans_reason (rx_ans_reason),
    .rx_ans_seq (rx_ans_seq),
    .rx_ans_local_rec (rx_ans_local_rec),
    .rx_ans_peer_rec (rx_ans_peer_rec),
    .rx_crc_ok (rx_crc_ok),
    .notice_settled (notice_settled),
    .free_notice_valid (gate_free_notice_valid),
    .free_notice_rec (gate_free_notice_rec),
    .free_late_valid (gate_free_late_valid),
    .free_late_rec (gate_free_late_rec),
    .staging_empty (staging_empty),
    .ans_valid (gate_ans_valid),
    .ans_ready (ans_ready),
    .ans_ack (gate_ans_ack),
    .ans_reason (gate_ans_reason),
    .ans_seq (gate_ans_seq),
    .ans_peer_rec (gate_ans_peer_rec),
    .ans_local_rec (gate_ans_local_rec),
    .pp_valid (gate_pp_valid),
    .pp_ready (pp_ready),
    .pp_rec (gate_pp_rec),
    .pp_stripe (gate_pp_stripe),
    .pp_seq (gate_pp_seq),
    .pp_beats_m1 (gate_pp_beats_m1),
    .pp_coef (gate_pp_coef),
    .pp_dcrc (gate_pp_dcrc),
    .pp_start (gate_pp_start),
    .nq_valid (gate_nq_valid),
    .nq_ready (nq_ready),
    .nq_peer_rec (gate_nq_peer_rec),
    .nq_local_rec (gate_nq_local_rec),
    .last_seq (gate_last_seq),
    .ns_valid (ns_valid),
    .ns_local_rec (ns_local_rec),
    .ns_peer_rec (ns_peer_rec),
    .tx_abandoned (tx_abandoned),
    .dq_valid (gate_dq_valid),
    .dq_ready (dq_ready),
    .dq_rec (gate_dq_rec),
    .dq_replay (gate_dq_replay),
    .dq_stripe (gate_dq_stripe),
    .dq_coef (gate_dq_coef),
    .dq_beats_m1 (gate_dq_beats_m1),
    .dq_tag (gate_dq_tag),
    .dq_node (gate_dq_node),
    .dq_seq (gate_dq_seq),
    .dq_peer_start (gate_dq_peer_start),
    .dq_start (gate_dq_start),
    .local_free_ptr (gate_local_free_ptr),
    .dn_valid (dn_valid),
    .dn_rec (dn_rec),
    .drained_valid (drained_valid),
    .drained_rec (drained_rec)
  );

  // Start from reset
  // Both copies start from one power-up state, as models of one block.
  logic initialized = 1'b0;

  always_ff @(posedge clk) begin
    initialized <= 1'b1;
  end

  always_comb begin
    if (!initialized) begin
      assume (rst);
    end
  end

  // Keep functional mode
  // The interface gives scan_en as 0 in functional mode.
  always_comb begin
    assume (!scan_en);
  end

  // Compare the outputs
  logic [OUTPUTS-1:0] output_same;

  assign output_same[0] = (gold_counter_started == gate_counter_started);
  assign output_same[1] = (gold_sweep_done == gate_sweep_done);
  assign output_same[2] = (gold_bulk_busy == gate_bulk_busy);
  assign output_same[3] = (gold_peer_idle == gate_peer_idle);
  assign output_same[4] = (gold_retry_exceeded == gate_retry_exceeded);
  assign output_same[5] = (gold_protocol_error == gate_protocol_error);
  assign output_same[6] = (gold_upd_ready == gate_upd_ready);
  assign output_same[7] = (gold_rx_ready == gate_rx_ready);
  assign output_same[8] = (gold_free_notice_valid == gate_free_notice_valid);
  assign output_same[9] = (gold_free_notice_rec == gate_free_notice_rec);
  assign output_same[10] = (gold_free_late_valid == gate_free_late_valid);
  assign output_same[11] = (gold_free_late_rec == gate_free_late_rec);
  assign output_same[12] = (gold_ans_valid == gate_ans_valid);
  assign output_same[13] = (gold_ans_ack == gate_ans_ack);
  assign output_same[14] = (gold_ans_reason == gate_ans_reason);
  assign output_same[15] = (gold_ans_seq == gate_ans_seq);
  assign output_same[16] = (gold_ans_peer_rec == gate_ans_peer_rec);
  assign output_same[17] = (gold_ans_local_rec == gate_ans_local_rec);
  assign output_same[18] = (gold_pp_valid == gate_pp_valid);
  assign output_same[19] = (gold_pp_rec == gate_pp_rec);
  assign output_same[20] = (gold_pp_stripe == gate_pp_stripe);
  assign output_same[21] = (gold_pp_seq == gate_pp_seq);
  assign output_same[22] = (gold_pp_beats_m1 == gate_pp_beats_m1);
  assign output_same[23] = (gold_pp_coef == gate_pp_coef);
  assign output_same[24] = (gold_pp_dcrc == gate_pp_dcrc);
  assign output_same[25] = (gold_pp_start == gate_pp_start);
  assign output_same[26] = (gold_nq_valid == gate_nq_valid);
  assign output_same[27] = (gold_nq_peer_rec == gate_nq_peer_rec);
  assign output_same[28] = (gold_nq_local_rec == gate_nq_local_rec);
  assign output_same[29] = (gold_last_seq == gate_last_seq);
  assign output_same[30] = (gold_dq_valid == gate_dq_valid);
  assign output_same[31] = (gold_dq_rec == gate_dq_rec);
  assign output_same[32] = (gold_dq_replay == gate_dq_replay);
  assign output_same[33] = (gold_dq_stripe == gate_dq_stripe);
  assign output_same[34] = (gold_dq_coef == gate_dq_coef);
  assign output_same[35] = (gold_dq_beats_m1 == gate_dq_beats_m1);
  assign output_same[36] = (gold_dq_tag == gate_dq_tag);
  assign output_same[37] = (gold_dq_node == gate_dq_node);
  assign output_same[38] = (gold_dq_seq == gate_dq_seq);
  assign output_same[39] = (gold_dq_peer_start == gate_dq_peer_start);
  assign output_same[40] = (gold_dq_start == gate_dq_start);
  assign output_same[41] = (gold_local_free_ptr == gate_local_free_ptr);

  for (genvar i = 0; i < OUTPUTS; i++) begin : g_output
    always_comb begin
      if (initialized) begin
        assert (output_same[i]);
      end
    end
  end

endmodule
