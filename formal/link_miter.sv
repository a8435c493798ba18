// RESYNC flit select miter, commit unit and framer

module link_miter (
  input  logic clk,
  input  logic rst,
  input  logic cfg_valid,
  input  logic [7:0] cfg_node_id,
  input  logic [7:0] cfg_epoch,
  input  logic cmd_failover,
  input  logic cmd_clear_counters,
  input  logic sweep_done,
  input  logic bulk_busy,
  input  logic peer_idle,
  input  logic retry_exceeded,
  input  logic protocol_error,
  input  logic counter_started,
  input  logic rx_empty,
  input  logic ev_head_crc_error,
  input  logic ev_protocol_error,
  input  logic ev_delta_crc_error,
  input  logic ev_ack_received,
  input  logic ev_nack_received,
  input  logic ev_resync_request,
  input  logic ev_resync_answer,
  input  logic [7:0] ev_resync_node,
  input  logic [11:0] ev_resync_number,
  input  logic dq_valid,
  input  logic [7:0] dq_rec,
  input  logic dq_replay,
  input  logic [31:0] dq_stripe,
  input  logic [7:0] dq_coef,
  input  logic [6:0] dq_beats_m1,
  input  logic [7:0] dq_tag,
  input  logic [7:0] dq_node,
  input  logic [31:0] dq_seq,
  input  logic [8:0] dq_peer_start,
  input  logic [9:0] dq_start,
  input  logic dr_req_ready,
  input  logic dr_flit_valid,
  input  logic [255:0] dr_flit,
  input  logic pr_req_ready,
  input  logic pr_flit_valid,
  input  logic [255:0] pr_flit,
  input  logic pu_ready,
  input  logic pu_done_valid,
  input  logic [7:0] pu_done_record,
  input  logic scan_en,
  input  logic lnk_up,
  input  logic lnk_tx_credit,
  input  logic [4:0] notice_threshold,
  input  logic [31:0] last_seq,
  input  logic ans_valid,
  input  logic ans_ack,
  input  logic [1:0] ans_reason,
  input  logic [31:0] ans_seq,
  input  logic [7:0] ans_peer_rec,
  input  logic [7:0] ans_local_rec,
  input  logic pp_valid,
  input  logic [7:0] pp_rec,
  input  logic [31:0] pp_stripe,
  input  logic [31:0] pp_seq,
  input  logic [6:0] pp_beats_m1,
  input  logic [7:0] pp_coef,
  input  logic [31:0] pp_dcrc,
  input  logic [9:0] pp_start,
  input  logic nq_valid,
  input  logic [7:0] nq_peer_rec,
  input  logic [7:0] nq_local_rec,
  input  logic tx_req_ready,
  input  logic tx_flit_valid,
  input  logic [255:0] tx_flit
);

  localparam int OUTPUTS = 63;
  localparam int REGISTERS = 144;

  // Gold outputs
  logic gold_sweep_start;
  logic gold_failover;
  logic gold_resync_request;
  logic gold_mode_solo;
  logic gold_mode_resync_wait;
  logic gold_mode_fatal;
  logic gold_mode_conflict;
  logic gold_restart_load;
  logic [7:0] gold_restart_epoch;
  logic gold_lnk_ready;
  logic gold_link_ready;
  logic gold_abandon;
  logic gold_stop_prepares;
  logic gold_resync_hold;
  logic gold_rs_valid;
  logic gold_rs_answer;
  logic [11:0] gold_rs_number;
  logic [11:0] gold_request_number;
  logic gold_accept_enable;
  logic gold_dq_ready;
  logic gold_dr_req_valid;
  logic [9:0] gold_dr_req_start;
  logic [8:0] gold_dr_req_count;
  logic gold_dr_flit_ready;
  logic gold_pr_req_valid;
  logic [8:0] gold_pr_req_start;
  logic [7:0] gold_pr_req_count;
  logic gold_pr_flit_ready;
  logic gold_pu_valid;
  logic [255:0] gold_pu_data;
  logic [63:0] gold_pu_tag;
  logic gold_dn_valid;
  logic [7:0] gold_dn_rec;
  logic gold_drained_valid;
  logic [7:0] gold_drained_rec;
  logic [7:0] gold_status_bits;
  logic [7:0] gold_status_peer_node;
  logic [15:0] gold_count_prepares_sent;
  logic [15:0] gold_count_acks_received;
  logic [15:0] gold_count_nacks_received;
  logic [15:0] gold_count_acks_sent;
  logic [15:0] gold_count_nacks_sent;
  logic [15:0] gold_count_protocol_errors;
  logic [15:0] gold_count_crc_errors;
  logic [15:0] gold_count_commits;
  logic gold_lnk_tx_valid;
  logic gold_lnk_tx_ctrl;
  logic [255:0] gold_lnk_tx_flit;
  logic gold_rs_ready;
  logic gold_ans_ready;
  logic gold_pp_ready;
  logic gold_nq_ready;
  logic [3:0] gold_ns_valid;
  logic [31:0] gold_ns_local_rec;
  logic [31:0] gold_ns_peer_rec;
  logic gold_tx_staged;
  logic gold_tx_abandoned;
  logic gold_tx_req_valid;
  logic [9:0] gold_tx_req_start;
  logic [8:0] gold_tx_req_count;
  logic gold_tx_abort;
  logic gold_tx_flit_ready;
  logic gold_ev_prepare_sent;
  logic gold_ev_ack_sent;
  logic gold_ev_nack_sent;

  // Gate outputs
  logic gate_sweep_start;
  logic gate_failover;
  logic gate_resync_request;
  logic gate_mode_solo;
  logic gate_mode_resync_wait;
  logic gate_mode_fatal;
  logic gate_mode_conflict;
  logic gate_restart_load;
  logic [7:0] gate_restart_epoch;
  logic gate_lnk_ready;
  logic gate_link_ready;
  logic gate_abandon;
  logic gate_stop_prepares;
  logic gate_resync_hold;
  logic gate_rs_valid;
  logic gate_rs_answer;
  logic [11:0] gate_rs_number;
  logic [11:0] gate_request_number;
  logic gate_accept_enable;
  logic gate_dq_ready;
  logic gate_dr_req_valid;
  logic [9:0] gate_dr_req_start;
  logic [8:0] gate_dr_req_count;
  logic gate_dr_flit_ready;
  logic gate_pr_req_valid;
  logic [8:0] gate_pr_req_start;
  logic [7:0] gate_pr_req_count;
  logic gate_pr_flit_ready;
  logic gate_pu_valid;
  logic [255:0] gate_pu_data;
  logic [63:0] gate_pu_tag;
  logic gate_dn_valid;
  logic [7:0] gate_dn_rec;
  logic gate_drained_valid;
  logic [7:0] gate_drained_rec;
  logic [7:0] gate_status_bits;
  logic [7:0] gate_status_peer_node;
  logic [15:0] gate_count_prepares_sent;
  logic [15:0] gate_count_acks_received;
  logic [15:0] gate_count_nacks_received;
  logic [15:0] gate_count_acks_sent;
  logic [15:0] gate_count_nacks_sent;
  logic [15:0] gate_count_protocol_errors;
  logic [15:0] gate_count_crc_errors;
  logic [15:0] gate_count_commits;
  logic gate_lnk_tx_valid;
  logic gate_lnk_tx_ctrl;
  logic [255:0] gate_lnk_tx_flit;
  logic gate_rs_ready;
  logic gate_ans_ready;
  logic gate_pp_ready;
  logic gate_nq_ready;
  logic [3:0] gate_ns_valid;
  logic [31:0] gate_ns_local_rec;
  logic [31:0] gate_ns_peer_rec;
  logic gate_tx_staged;
  logic gate_tx_abandoned;
  logic gate_tx_req_valid;
  logic [9:0] gate_tx_req_start;
  logic [8:0] gate_tx_req_count;
  logic gate_tx_abort;
  logic gate_tx_flit_ready;
  logic gate_ev_prepare_sent;
  logic gate_ev_ack_sent;
  logic gate_ev_nack_sent;

  pce_commit gold_commit (
    .clk (clk),
    .rst (rst),
    .cfg_valid (cfg_valid),
    .cfg_node_id (cfg_node_id),
    .cfg_epoch (cfg_epoch),
    .cmd_failover (cmd_failover),
    .cmd_clear_counters (cmd_clear_counters),
    .sweep_start (gold_sweep_start),
    .sweep_done (sweep_done),
    .bulk_busy (bulk_busy),
    .peer_idle (peer_idle),
    .retry_exceeded (retry_exceeded),
    .protocol_error (protocol_error),
    .failover (gold_failover),
    .resync_request (gold_resync_request),
    .mode_solo (gold_mode_solo),
    .mode_resync_wait (gold_mode_resync_wait),
    .mode_fatal (gold_mode_fatal),
    .mode_conflict (gold_mode_conflict),
    .restart_load (gold_restart_load),
    .restart_epoch (gold_restart_epoch),
    .counter_started (counter_started),
    .lnk_ready (gold_lnk_ready),
    .link_ready (gold_link_ready),
    .rx_empty (rx_empty),
    .tx_staged (gold_tx_staged),
    .abandon (gold_abandon),
    .stop_prepares (gold_stop_prepares),
    .resync_hold (gold_resync_hold),
    .rs_valid (gold_rs_valid),
    .rs_answer (gold_rs_answer),
    .rs_number (gold_rs_number),
    .request_number (gold_request_number),
    .rs_ready (gold_rs_ready),
    .accept_enable (gold_accept_enable),
    .ev_head_crc_error (ev_head_crc_error),
    .ev_protocol_error (ev_protocol_error),
    .ev_delta_crc_error (ev_delta_crc_error),
    .ev_ack_received (ev_ack_received),
    .ev_nack_received (ev_nack_received),
    .ev_resync_request (ev_resync_request),
    .ev_resync_answer (ev_resync_answer),
    .ev_resync_node (ev_resync_node),
    .ev_resync_number (ev_resync_number),
    .ev_prepare_sent (gold_ev_prepare_sent),
    .ev_ack_sent (gold_ev_ack_sent),
    .ev_nack_sent (gold_ev_nack_sent),
    .dq_valid (dq_valid),
    .dq_ready (gold_dq_ready),
    .dq_rec (dq_rec),
    .dq_replay (dq_replay),
    .dq_stripe (dq_stripe),
    .dq_coef (dq_coef),
    .dq_beats_m1 (dq_beats_m1),
    .dq_tag (dq_tag),
    .dq_node (dq_node),
    .dq_seq (dq_seq),
    .dq_peer_start (dq_peer_start),
    .dq_start (dq_start),
    .dr_req_valid (gold_dr_req_valid),
    .dr_req_ready (dr_req_ready),
    .dr_req_start (gold_dr_req_start),
    .dr_req_count (gold_dr_req_count),
    .dr_flit_valid (dr_flit_valid),
    .dr_flit (dr_flit),
    .dr_flit_ready (gold_dr_flit_ready),
    .pr_req_valid (gold_pr_req_valid),
    .pr_req_ready (pr_req_ready),
    .pr_req_start (gold_pr_req_start),
    .pr_req_count (gold_pr_req_count),
    .pr_flit_valid (pr_flit_valid),
    .pr_flit (pr_flit),
    .pr_flit_ready (gold_pr_flit_ready),
    .pu_valid (gold_pu_valid),
    .pu_ready (pu_ready),
    .pu_data (gold_pu_data),
    .pu_tag (gold_pu_tag),
    .pu_done_valid (pu_done_valid),
    .pu_done_record (pu_done_record),
    .dn_valid (gold_dn_valid),
    .dn_rec (gold_dn_rec),
    .drained_valid (gold_drained_valid),
    .drained_rec (gold_drained_rec),
    .status_bits (gold_status_bits),
    .status_peer_node (gold_status_peer_node),
    .count_prepares_sent (gold_count_prepares_sent),
    .count_acks_received (gold_count_acks_received),
    .count_nacks_received (gold_count_nacks_received),
    .count_acks_sent (gold_count_acks_sent),
    .count_nacks_sent (gold_count_nacks_sent),
    .count_protocol_errors (gold_count_protocol_errors),
    .count_crc_errors (gold_count_crc_errors),
    .count_commits (gold_count_commits)
  );

  pce_framer gold_framer (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .lnk_up (lnk_up),
    .lnk_tx_credit (lnk_tx_credit),
    .lnk_tx_valid (gold_lnk_tx_valid),
    .lnk_tx_ctrl (gold_lnk_tx_ctrl),
    .lnk_tx_flit (gold_lnk_tx_flit),
    .link_ready (gold_link_ready),
    .tx_staged (gold_tx_staged),
    .node_id (cfg_node_id),
    .notice_threshold (notice_threshold),
    .solo (gold_mode_solo),
    .stop_prepares (gold_stop_prepares),
    .resync_hold (gold_resync_hold),
    .abandon (gold_abandon),
    .rs_valid (gold_rs_valid),
    .rs_answer (gold_rs_answer),
    .rs_number (gold_rs_number),
    .rs_ready (gold_rs_ready),
    .last_seq (last_seq),
    .ans_valid (ans_valid),
    .ans_ready (gold_ans_ready),
    .ans_ack (ans_ack),
    .ans_reason (ans_reason),
    .ans_seq (ans_seq),
    .ans_peer_rec (ans_peer_rec),
    .ans_local_rec (ans_local_rec),
    .pp_valid (pp_valid),
    .pp_ready (gold_pp_ready),
    .pp_rec (pp_rec),
    .pp_stripe (pp_stripe),
    .pp_seq (pp_seq),
    .pp_beats_m1 (pp_beats_m1),
    .pp_coef (pp_coef),
    .pp_dcrc (pp_dcrc),
    .pp_start (pp_start),
    .nq_valid (nq_valid),
    .nq_ready (gold_nq_ready),
    .nq_peer_rec (nq_peer_rec),
    .nq_local_rec (nq_local_rec),
    .ns_valid (gold_ns_valid),
    .ns_local_rec (gold_ns_local_rec),
    .ns_peer_rec (gold_ns_peer_rec),
    .tx_abandoned (gold_tx_abandoned),
    .tx_req_valid (gold_tx_req_valid),
    .tx_req_ready (tx_req_ready),
    .tx_req_start (gold_tx_req_start),
    .tx_req_count (gold_tx_req_count),
    .tx_abort (gold_tx_abort),
    .tx_flit_valid (tx_flit_valid),
    .tx_flit (tx_flit),
    .tx_flit_ready (gold_tx_flit_ready),
    .ev_prepare_sent (gold_ev_prepare_sent),
    .ev_ack_sent (gold_ev_ack_sent),
    .ev_nack_sent (gold_ev_nack_sent)
  );

  pce_commit_mutant gate_commit (
    .clk (clk),
    .rst (rst),
    .cfg_valid (cfg_valid),
    .cfg_node_id (cfg_node_id),
    .cfg_epoch (cfg_epoch),
    .cmd_failover (cmd_failover),
    .cmd_clear_counters (cmd_clear_counters),
    .sweep_start (gate_sweep_start),
    .sweep_done (sweep_done),
    .bulk_busy (bulk_busy),
    .peer_idle (peer_idle),
    .retry_exceeded (retry_exceeded),
    .protocol_error (protocol_error),
    .failover (gate_failover),
    .resync_request (gate_resync_request),
    .mode_solo (gate_mode_solo),
    .mode_resync_wait (gate_mode_resync_wait),
    .mode_fatal (gate_mode_fatal),
    .mode_conflict (gate_mode_conflict),
    .restart_load (gate_restart_load),
    .restart_epoch (gate_restart_epoch),
    .counter_started (counter_started),
    .lnk_ready (gate_lnk_ready),
    .link_ready (gate_link_ready),
    .rx_empty (rx_empty),
    .tx_staged (gate_tx_staged),
    .abandon (gate_abandon),
    .stop_prepares (gate_stop_prepares),
    .resync_hold (gate_resync_hold),
    .rs_valid (gate_rs_valid),
    .rs_answer (gate_rs_answer),
    .rs_number (gate_rs_number),
    .request_number (gate_request_number),
    .rs_ready (gate_rs_ready),
    .accept_enable (gate_accept_enable),
    .ev_head_crc_error (ev_head_crc_error),
    .ev_protocol_error (ev_protocol_error),
    .ev_delta_crc_error (ev_delta_crc_error),
    .ev_ack_received (ev_ack_received),
    .ev_nack_received (ev_nack_received),
    .ev_resync_request (ev_resync_request),
    .ev_resync_answer (ev_resync_answer),
    .ev_resync_node (ev_resync_node),
    .ev_resync_number (ev_resync_number),
    .ev_prepare_sent (gate_ev_prepare_sent),
    .ev_ack_sent (gate_ev_ack_sent),
    .ev_nack_sent (gate_ev_nack_sent),
    .dq_valid (dq_valid),
    .dq_ready (gate_dq_ready),
    .dq_rec (dq_rec),
    .dq_replay (dq_replay),
    .dq_stripe (dq_stripe),
    .dq_coef (dq_coef),
    .dq_beats_m1 (dq_beats_m1),
    .dq_tag (dq_tag),
    .dq_node (dq_node),
    .dq_seq (dq_seq),
    .dq_peer_start (dq_peer_start),
    .dq_start (dq_start),
    .dr_req_valid (gate_dr_req_valid),
    .dr_req_ready (dr_req_ready),
    .dr_req_start (gate_dr_req_start),
    .dr_req_count (gate_dr_req_count),
    .dr_flit_valid (dr_flit_valid),
    .dr_flit (dr_flit),
    .dr_flit_ready (gate_dr_flit_ready),
    .pr_req_valid (gate_pr_req_valid),
    .pr_req_ready (pr_req_ready),
    .pr_req_start (gate_pr_req_start),
    .pr_req_count (gate_pr_req_count),
    .pr_flit_valid (pr_flit_valid),
    .pr_flit (pr_flit),
    .pr_flit_ready (gate_pr_flit_ready),
    .pu_valid (gate_pu_valid),
    .pu_ready (pu_ready),
    .pu_data (gate_pu_data),
    .pu_tag (gate_pu_tag),
    .pu_done_valid (pu_done_valid),
    .pu_done_record (pu_done_record),
    .dn_valid (gate_dn_valid),
    .dn_rec (gate_dn_rec),
    .drained_valid (gate_drained_valid),
    .drained_rec (gate_drained_rec),
    .status_bits (gate_status_bits),
    .status_peer_node (gate_status_peer_node),
    .count_prepares_sent (gate_count_prepares_sent),
    .count_acks_received (gate_count_acks_received),
    .count_nacks_received (gate_count_nacks_received),
    .count_acks_sent (gate_count_acks_sent),
    .count_nacks_sent (gate_count_nacks_sent),
    .count_protocol_errors (gate_count_protocol_errors),
    .count_crc_errors (gate_count_crc_errors),
    .count_commits (gate_count_commits)
  );

  pce_framer gate_framer (
    .clk (clk),
    .rst (rst),
    .scan_en (scan_en),
    .lnk_up (lnk_up),
    .lnk_tx_credit (lnk_tx_credit),
    .lnk_tx_valid (gate_lnk_tx_valid),
    .lnk_tx_ctrl (gate_lnk_tx_ctrl),
    .lnk_tx_flit (gate_lnk_tx_flit),
    .link_ready (gate_link_ready),
    .tx_staged (gate_tx_staged),
    .node_id (cfg_node_id),
    .notice_threshold (notice_threshold),
    .solo (gate_mode_solo),
    .stop_prepares (gate_stop_prepares),
    .resync_hold (gate_resync_hold),
    .abandon (gate_abandon),
    .rs_valid (gate_rs_valid),
    .rs_answer (gate_rs_answer),
    .rs_number (gate_rs_number),
    .rs_ready (gate_rs_ready),
    .last_seq (last_seq),
    .ans_valid (ans_valid),
    .ans_ready (gate_ans_ready),
    .ans_ack (ans_ack),
    .ans_reason (ans_reason),
    .ans_seq (ans_seq),
    .ans_peer_rec (ans_peer_rec),
    .ans_local_rec (ans_local_rec),
    .pp_valid (pp_valid),
    .pp_ready (gate_pp_ready),
    .pp_rec (pp_rec),
    .pp_stripe (pp_stripe),
    .pp_seq (pp_seq),
    .pp_beats_m1 (pp_beats_m1),
    .pp_coef (pp_coef),
    .pp_dcrc (pp_dcrc),
    .pp_start (pp_start),
    .nq_valid (nq_valid),
    .nq_ready (gate_nq_ready),
    .nq_peer_rec (nq_peer_rec),
    .nq_local_rec (nq_local_rec),
    .ns_valid (gate_ns_valid),
    .ns_local_rec (gate_ns_local_rec),
    .ns_peer_rec (gate_ns_peer_rec),
    .tx_abandoned (gate_tx_abandoned),
    .tx_req_valid (gate_tx_req_valid),
    .tx_req_ready (tx_req_ready),
    .tx_req_start (gate_tx_req_start),
    .tx_req_count (gate_tx_req_count),
    .tx_abort (gate_tx_abort),
    .tx_flit_valid (tx_flit_valid),
    .tx_flit (tx_flit),
    .tx_flit_ready (gate_tx_flit_ready),
    .ev_prepare_sent (gate_ev_prepare_sent),
    .ev_ack_sent (gate_ev_ack_sent),
    .ev_nack_sent (gate_ev_nack_sent)
  );

  // Start both copies in one state, under reset
  // Registers without a reset power up alike in the two copies, since they
  // model one block; the equality below is assumed in the first step only.
  // Reset is held for two cycles, well inside the minimum core reset, because
  // in the first one the flit stage loads a body formed from the state before
  // reset, where the copies may differ; stage_valid is 0 after it, and the
  // second cycle loads the stage again.
  logic [1:0] step = 2'd0;
  logic       initialized;

  always_ff @(posedge clk) begin
    if (step != 2'd2) begin
      step <= step + 2'd1;
    end
  end

  assign initialized = (step == 2'd2);

  // Compare the outputs that leave the pair
  logic [OUTPUTS-1:0] output_same;

  assign output_same[0] = (gold_sweep_start == gate_sweep_start);
  assign output_same[1] = (gold_failover == gate_failover);
  assign output_same[2] = (gold_resync_request == gate_resync_request);
  assign output_same[3] = (gold_mode_solo == gate_mode_solo);
  assign output_same[4] = (gold_mode_resync_wait == gate_mode_resync_wait);
  assign output_same[5] = (gold_mode_fatal == gate_mode_fatal);
  assign output_same[6] = (gold_mode_conflict == gate_mode_conflict);
  assign output_same[7] = (gold_lnk_ready == gate_lnk_ready);
  assign output_same[8] = (gold_link_ready == gate_link_ready);
  assign output_same[9] = (gold_abandon == gate_abandon);
  assign output_same[10] = (gold_stop_prepares == gate_stop_prepares);
  assign output_same[11] = (gold_resync_hold == gate_resync_hold);
  assign output_same[12] = (gold_rs_answer == gate_rs_answer);
  assign output_same[13] = (gold_rs_number == gate_rs_number);
  assign output_same[14] = (gold_request_number == gate_request_number);
  assign output_same[15] = (gold_accept_enable == gate_accept_enable);
  assign output_same[16] = (gold_dq_ready == gate_dq_ready);
  assign output_same[17] = (gold_dr_req_valid == gate_dr_req_valid);
  assign output_same[18] = (gold_dr_req_start == gate_dr_req_start);
  assign output_same[19] = (gold_dr_req_count == gate_dr_req_count);
  assign output_same[20] = (gold_dr_flit_ready == gate_dr_flit_ready);
  assign output_same[21] = (gold_pr_req_valid == gate_pr_req_valid);
  assign output_same[22] = (gold_pr_req_start == gate_pr_req_start);
  assign output_same[23] = (gold_pr_req_count == gate_pr_req_count);
  assign output_same[24] = (gold_pr_flit_ready == gate_pr_flit_ready);
  assign output_same[25] = (gold_pu_valid == gate_pu_valid);
  assign output_same[26] = (gold_pu_data == gate_pu_data);
  assign output_same[27] = (gold_pu_tag == gate_pu_tag);
  assign output_same[28] = (gold_dn_valid == gate_dn_valid);
  assign output_same[29] = (gold_dn_rec == gate_dn_rec);
  assign output_same[30] = (gold_drained_valid == gate_drained_valid);
  assign output_same[31] = (gold_drained_rec == gate_drained_rec);
  assign output_same[32] = (gold_status_bits == gate_status_bits);
  assign output_same[33] = (gold_status_peer_node == gate_status_peer_node);
  assign output_same[34] = (gold_count_prepares_sent == gate_count_prepares_sent);
  assign output_same[35] = (gold_count_acks_received == gate_count_acks_received);
  assign output_same[36] = (gold_count_nacks_received == gate_count_nacks_received);
  assign output_same[37] = (gold_count_acks_sent == gate_count_acks_sent);
  assign output_same[38] = (gold_count_nacks_sent == gate_count_nacks_sent);
  assign output_same[39] = (gold_count_protocol_errors == gate_count_protocol_errors);
  assign output_same[40] = (gold_count_crc_errors == gate_count_crc_errors);
  assign output_same[41] = (gold_count_commits == gate_count_commits);
  assign output_same[42] = (gold_lnk_tx_valid == gate_lnk_tx_valid);
  assign output_same[43] = (gold_lnk_tx_ctrl == gate_lnk_tx_ctrl);
  assign output_same[44] = (gold_lnk_tx_flit == gate_lnk_tx_flit);
  assign output_same[45] = (gold_rs_ready == gate_rs_ready);
  assign output_same[46] = (gold_ans_ready == gate_ans_ready);
  assign output_same[47] = (gold_pp_ready == gate_pp_ready);
  assign output_same[48] = (gold_nq_ready == gate_nq_ready);
  assign output_same[49] = (gold_ns_valid == gate_ns_valid);
  assign output_same[50] = (gold_ns_local_rec == gate_ns_local_rec);
  assign output_same[51] = (gold_ns_peer_rec == gate_ns_peer_rec);
  assign output_same[52] = (gold_tx_abandoned == gate_tx_abandoned);
  assign output_same[53] = (gold_tx_req_valid == gate_tx_req_valid);
  assign output_same[54] = (gold_tx_req_start == gate_tx_req_start);
  assign output_same[55] = (gold_tx_req_count == gate_tx_req_count);
  assign output_same[56] = (gold_tx_abort == gate_tx_abort);
  assign output_same[57] = (gold_tx_flit_ready == gate_tx_flit_ready);
  assign output_same[58] = (gold_ev_prepare_sent == gate_ev_prepare_sent);
  assign output_same[59] = (gold_ev_ack_sent == gate_ev_ack_sent);
  assign output_same[60] = (gold_ev_nack_sent == gate_ev_nack_sent);
  assign output_same[61] = (gold_restart_load == gate_restart_load);
  assign output_same[62] = (gold_restart_epoch == gate_restart_epoch);

  // Compare every register of the two copies
  logic [REGISTERS-1:0] register_same;

  assign register_same[0] = (gold_commit.abandon == gate_commit.abandon);
  assign register_same[1] = (gold_commit.accept_enable == gate_commit.accept_enable);
  assign register_same[2] = (gold_commit.answer_number == gate_commit.answer_number);
  assign register_same[3] = (gold_commit.answer_pending == gate_commit.answer_pending);
  assign register_same[4] = (gold_commit.answer_settle == gate_commit.answer_settle);
  assign register_same[5] = (gold_commit.beat == gate_commit.beat);
  assign register_same[6] = (gold_commit.current_beats_m1 == gate_commit.current_beats_m1);
  assign register_same[7] = (gold_commit.current_coef == gate_commit.current_coef);
  assign register_same[8] = (gold_commit.current_node == gate_commit.current_node);
  assign register_same[9] = (gold_commit.current_rec == gate_commit.current_rec);
  assign register_same[10] = (gold_commit.current_replay == gate_commit.current_replay);
  assign register_same[11] = (gold_commit.current_seq == gate_commit.current_seq);
  assign register_same[12] = (gold_commit.current_stripe == gate_commit.current_stripe);
  assign register_same[13] = (gold_commit.current_tag == gate_commit.current_tag);
  assign register_same[14] = (gold_commit.current_valid == gate_commit.current_valid);
  assign register_same[15] = (gold_commit.descriptor_due == gate_commit.descriptor_due);
  assign register_same[16] = (gold_commit.dn_rec == gate_commit.dn_rec);
  assign register_same[17] = (gold_commit.dn_valid == gate_commit.dn_valid);
  assign register_same[18] = (gold_commit.dr_req_count == gate_commit.dr_req_count);
  assign register_same[19] = (gold_commit.dr_req_start == gate_commit.dr_req_start);
  assign register_same[20] = (gold_commit.dr_req_valid == gate_commit.dr_req_valid);
  assign register_same[21] = (gold_commit.drained_rec == gate_commit.drained_rec);
  assign register_same[22] = (gold_commit.drained_valid == gate_commit.drained_valid);
  assign register_same[23] = (gold_commit.failover == gate_commit.failover);
  assign register_same[24] = (gold_commit.fatal == gate_commit.fatal);
  assign register_same[25] = (gold_commit.link_ready == gate_commit.link_ready);
  assign register_same[26] = (gold_commit.low_done == gate_commit.low_done);
  assign register_same[27] = (gold_commit.mode_conflict == gate_commit.mode_conflict);
  assign register_same[28] = (gold_commit.mode_fatal == gate_commit.mode_fatal);
  assign register_same[29] = (gold_commit.mode_resync_wait == gate_commit.mode_resync_wait);
  assign register_same[30] = (gold_commit.mode_solo == gate_commit.mode_solo);
  assign register_same[31] = (gold_commit.next_beats_m1 == gate_commit.next_beats_m1);
  assign register_same[32] = (gold_commit.next_coef == gate_commit.next_coef);
  assign register_same[33] = (gold_commit.next_node == gate_commit.next_node);
  assign register_same[34] = (gold_commit.next_rec == gate_commit.next_rec);
  assign register_same[35] = (gold_commit.next_replay == gate_commit.next_replay);
  assign register_same[36] = (gold_commit.next_seq == gate_commit.next_seq);
  assign register_same[37] = (gold_commit.next_stripe == gate_commit.next_stripe);
  assign register_same[38] = (gold_commit.next_tag == gate_commit.next_tag);
  assign register_same[39] = (gold_commit.next_valid == gate_commit.next_valid);
  assign register_same[40] = (gold_commit.peer_known == gate_commit.peer_known);
  assign register_same[41] = (gold_commit.peer_node == gate_commit.peer_node);
  assign register_same[42] = (gold_commit.pr_req_count == gate_commit.pr_req_count);
  assign register_same[43] = (gold_commit.pr_req_start == gate_commit.pr_req_start);
  assign register_same[44] = (gold_commit.pr_req_valid == gate_commit.pr_req_valid);
  assign register_same[45] = (gold_commit.pu_data == gate_commit.pu_data);
  assign register_same[46] = (gold_commit.pu_tag == gate_commit.pu_tag);
  assign register_same[47] = (gold_commit.pu_valid == gate_commit.pu_valid);
  assign register_same[48] = (gold_commit.q_low == gate_commit.q_low);
  assign register_same[49] = (gold_commit.q_next == gate_commit.q_next);
  assign register_same[50] = (gold_commit.request_count == gate_commit.request_count);
  assign register_same[51] = (gold_commit.request_number == gate_commit.request_number);
  assign register_same[52] = (gold_commit.request_sent == gate_commit.request_sent);
  assign register_same[53] = (gold_commit.resync_request == gate_commit.resync_request);
  assign register_same[54] = (gold_commit.resync_wait == gate_commit.resync_wait);
  assign register_same[55] = (gold_commit.skid_data == gate_commit.skid_data);
  assign register_same[56] = (gold_commit.skid_tag == gate_commit.skid_tag);
  assign register_same[57] = (gold_commit.skid_valid == gate_commit.skid_valid);
  assign register_same[58] = (gold_commit.solo == gate_commit.solo);
  assign register_same[59] = (gold_commit.started == gate_commit.started);
  assign register_same[60] = (gold_commit.status_bits == gate_commit.status_bits);
  assign register_same[61] = (gold_commit.stop_prepares == gate_commit.stop_prepares);
  assign register_same[62] = (gold_commit.sweep_start == gate_commit.sweep_start);
  assign register_same[63] = (gold_commit.swept == gate_commit.swept);
  assign register_same[64] = (gold_commit.counters[0] == gate_commit.counters[0]);
  assign register_same[65] = (gold_commit.counters[1] == gate_commit.counters[1]);
  assign register_same[66] = (gold_commit.counters[2] == gate_commit.counters[2]);
  assign register_same[67] = (gold_commit.counters[3] == gate_commit.counters[3]);
  assign register_same[68] = (gold_commit.counters[4] == gate_commit.counters[4]);
  assign register_same[69] = (gold_commit.counters[5] == gate_commit.counters[5]);
  assign register_same[70] = (gold_commit.counters[6] == gate_commit.counters[6]);
  assign register_same[71] = (gold_commit.counters[7] == gate_commit.counters[7]);
  assign register_same[72] = (gold_framer.credit_in == gate_framer.credit_in);
  assign register_same[73] = (gold_framer.credits == gate_framer.credits);
  assign register_same[74] = (gold_framer.deltas_left == gate_framer.deltas_left);
  assign register_same[75] = (gold_framer.discard_left == gate_framer.discard_left);
  assign register_same[76] = (gold_framer.ev_ack_sent == gate_framer.ev_ack_sent);
  assign register_same[77] = (gold_framer.ev_nack_sent == gate_framer.ev_nack_sent);
  assign register_same[78] = (gold_framer.ev_prepare_sent == gate_framer.ev_prepare_sent);
  assign register_same[79] = (gold_framer.in_prepare == gate_framer.in_prepare);
  assign register_same[80] = (gold_framer.lnk_tx_ctrl == gate_framer.lnk_tx_ctrl);
  assign register_same[81] = (gold_framer.lnk_tx_flit == gate_framer.lnk_tx_flit);
  assign register_same[82] = (gold_framer.lnk_tx_valid == gate_framer.lnk_tx_valid);
  assign register_same[83] = (gold_framer.notice_count == gate_framer.notice_count);
  assign register_same[84] = (gold_framer.notice_read == gate_framer.notice_read);
  assign register_same[85] = (gold_framer.notice_write == gate_framer.notice_write);
  assign register_same[86] = (gold_framer.ns_local_index == gate_framer.ns_local_index);
  assign register_same[87] = (gold_framer.ns_peer_index == gate_framer.ns_peer_index);
  assign register_same[88] = (gold_framer.ns_valid == gate_framer.ns_valid);
  assign register_same[89] = (gold_framer.requested == gate_framer.requested);
  assign register_same[90] = (gold_framer.stage_crc == gate_framer.stage_crc);
  assign register_same[91] = (gold_framer.stage_ctrl == gate_framer.stage_ctrl);
  assign register_same[92] = (gold_framer.stage_flit == gate_framer.stage_flit);
  assign register_same[93] = (gold_framer.stage_valid == gate_framer.stage_valid);
  assign register_same[94] = (gold_framer.tx_abandoned == gate_framer.tx_abandoned);
  assign register_same[95] = (gold_framer.tx_abort == gate_framer.tx_abort);
  assign register_same[96] = (gold_framer.tx_req_count == gate_framer.tx_req_count);
  assign register_same[97] = (gold_framer.tx_req_start == gate_framer.tx_req_start);
  assign register_same[98] = (gold_framer.tx_req_valid == gate_framer.tx_req_valid);
  assign register_same[99] = (gold_framer.up == gate_framer.up);
  assign register_same[100] = (gold_framer.notice_bank[0][0] == gate_framer.notice_bank[0][0]);
  assign register_same[101] = (gold_framer.notice_bank[0][1] == gate_framer.notice_bank[0][1]);
  assign register_same[102] = (gold_framer.notice_bank[0][2] == gate_framer.notice_bank[0][2]);
  assign register_same[103] = (gold_framer.notice_bank[0][3] == gate_framer.notice_bank[0][3]);
  assign register_same[104] = (gold_framer.notice_bank[0][4] == gate_framer.notice_bank[0][4]);
  assign register_same[105] = (gold_framer.notice_bank[0][5] == gate_framer.notice_bank[0][5]);
  assign register_same[106] = (gold_framer.notice_bank[0][6] == gate_framer.notice_bank[0][6]);
  assign register_same[107] = (gold_framer.notice_bank[0][7] == gate_framer.notice_bank[0][7]);
  assign register_same[108] = (gold_framer.notice_bank[1][0] == gate_framer.notice_bank[1][0]);
  assign register_same[109] = (gold_framer.notice_bank[1][1] == gate_framer.notice_bank[1][1]);
  assign register_same[110] = (gold_framer.notice_bank[1][2] == gate_framer.notice_bank[1][2]);
  assign register_same[111] = (gold_framer.notice_bank[1][3] == gate_framer.notice_bank[1][3]);
  assign register_same[112] = (gold_framer.notice_bank[1][4] == gate_framer.notice_bank[1][4]);
  assign register_same[113] = (gold_framer.notice_bank[1][5] == gate_framer.notice_bank[1][5]);
  assign register_same[114] = (gold_framer.notice_bank[1][6] == gate_framer.notice_bank[1][6]);
  assign register_same[115] = (gold_framer.notice_bank[1][7] == gate_framer.notice_bank[1][7]);
  assign register_same[116] = (gold_framer.notice_bank[2][0] == gate_framer.notice_bank[2][0]);
  assign register_same[117] = (gold_framer.notice_bank[2][1] == gate_framer.notice_bank[2][1]);
  assign register_same[118] = (gold_framer.notice_bank[2][2] == gate_framer.notice_bank[2][2]);
  assign register_same[119] = (gold_framer.notice_bank[2][3] == gate_framer.notice_bank[2][3]);
  assign register_same[120] = (gold_framer.notice_bank[2][4] == gate_framer.notice_bank[2][4]);
  assign register_same[121] = (gold_framer.notice_bank[2][5] == gate_framer.notice_bank[2][5]);
  assign register_same[122] = (gold_framer.notice_bank[2][6] == gate_framer.notice_bank[2][6]);
  assign register_same[123] = (gold_framer.notice_bank[2][7] == gate_framer.notice_bank[2][7]);
  assign register_same[124] = (gold_framer.notice_bank[3][0] == gate_framer.notice_bank[3][0]);
  assign register_same[125] = (gold_framer.notice_bank[3][1] == gate_framer.notice_bank[3][1]);
  assign register_same[126] = (gold_framer.notice_bank[3][2] == gate_framer.notice_bank[3][2]);
  assign register_same[127] = (gold_framer.notice_bank[3][3] == gate_framer.notice_bank[3][3]);
  assign register_same[128] = (gold_framer.notice_bank[3][4] == gate_framer.notice_bank[3][4]);
  assign register_same[129] = (gold_framer.notice_bank[3][5] == gate_framer.notice_bank[3][5]);
  assign register_same[130] = (gold_framer.notice_bank[3][6] == gate_framer.notice_bank[3][6]);
  assign register_same[131] = (gold_framer.notice_bank[3][7] == gate_framer.notice_bank[3][7]);
  assign register_same[132] = (gold_framer.sent_valid[0] == gate_framer.sent_valid[0]);
  assign register_same[133] = (gold_framer.sent_rec[0] == gate_framer.sent_rec[0]);
  assign register_same[134] = (gold_framer.sent_valid[1] == gate_framer.sent_valid[1]);
  assign register_same[135] = (gold_framer.sent_rec[1] == gate_framer.sent_rec[1]);
  assign register_same[136] = (gold_framer.sent_valid[2] == gate_framer.sent_valid[2]);
  assign register_same[137] = (gold_framer.sent_rec[2] == gate_framer.sent_rec[2]);
  assign register_same[138] = (gold_commit.epoch_fixed == gate_commit.epoch_fixed);
  assign register_same[139] = (gold_commit.lnk_ready == gate_commit.lnk_ready);
  assign register_same[140] = (gold_commit.restart_epoch == gate_commit.restart_epoch);
  assign register_same[141] = (gold_commit.restart_load == gate_commit.restart_load);
  assign register_same[142] = (gold_framer.discard_none == gate_framer.discard_none);
  assign register_same[143] = (gold_framer.commit_due == gate_framer.commit_due);

  always_comb begin
    if (!initialized) begin
      assume (rst);
    end
    if (step == 2'd0) begin
      assume (&register_same);
    end
  end

  // Keep functional mode
  // The interface gives scan_en as 0 in functional mode, and the RTL does not
  // model the scan chains that it selects.
  always_comb begin
    assume (!scan_en);
  end

  // Check the copies step by step
  for (genvar i = 0; i < OUTPUTS; i++) begin : g_output
    always_comb begin
      if (initialized) begin
        assert (output_same[i]);
      end
    end
  end

  for (genvar i = 0; i < REGISTERS; i++) begin : g_register
    always_comb begin
      if (initialized) begin
        assert (register_same[i]);
      end
    end
  end

  // Check that the RESYNC wait stops prepares
  always_comb begin
    if (initialized) begin
      wait_stops: assert (!gold_commit.resync_wait || gold_commit.stop_prepares);
    end
  end

endmodule
