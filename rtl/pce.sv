// Parity commit engine
module pce #(
  parameter int         Q_LANES = 16,
  parameter logic [5:0] RING_STATION = 6'd0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  // West, write path
  input  logic         wr_valid,
  output logic         wr_ready,
  input  logic         wr_first,
  input  logic [31:0]  wr_stripe,
  input  logic [7:0]   wr_coef,
  input  logic [7:0]   wr_beats,
  input  logic [7:0]   wr_tag,
  input  logic [255:0] wr_old,
  input  logic [255:0] wr_new,

  // East, link
  output logic         lnk_ready,
  input  logic         lnk_up,
  output logic         lnk_tx_valid,
  output logic         lnk_tx_ctrl,
  output logic [255:0] lnk_tx_flit,
  input  logic         lnk_tx_credit,
  input  logic         lnk_rx_valid,
  input  logic         lnk_rx_ctrl,
  input  logic [255:0] lnk_rx_flit,
  output logic         lnk_rx_credit,

  // North, parity update path
  output logic         pu_valid,
  input  logic         pu_ready,
  output logic [255:0] pu_data,
  output logic [63:0]  pu_tag,
  input  logic         pu_done_valid,
  input  logic [7:0]   pu_done_record,

  // South, register ring and scan
  input  logic [47:0]  ring_in_frame,
  output logic [47:0]  ring_out_frame,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // Tie the scan outputs low; the chains are stitched in the layout
  assign scan_out = 16'h0;

  // Synchronize both resets
  logic rst;
  logic ring_rst;

  pce_reset_sync u_core_reset (
    .clk(clk),
    .rst_n_pin(rst_n),
    .rst(rst)
  );

  pce_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_pin(ring_rst_n),
    .rst(ring_rst)
  );

  // Register ring and registers
  logic        acc_valid;
  logic        acc_write;
  logic [7:0]  acc_index;
  logic [31:0] acc_wdata;
  logic [31:0] acc_rdata;
  logic        cfg_valid;
  logic [7:0]  cfg_node_id;
  logic [4:0]  cfg_notice_threshold;
  logic [3:0]  cfg_retry_limit;
  logic [7:0]  cfg_epoch;
  logic        cmd_failover;
  logic        cmd_clear_counters;
  logic [7:0]  status_bits;
  logic [7:0]  status_peer_node;
  logic        counter_started;
  logic [7:0]  counter_top;
  logic [15:0] count_prepares_sent;
  logic [15:0] count_acks_received;
  logic [15:0] count_nacks_received;
  logic [15:0] count_acks_sent;
  logic [15:0] count_nacks_sent;
  logic [15:0] count_protocol_errors;
  logic [15:0] count_crc_errors;
  logic [15:0] count_commits;

  pce_ring_node #(
    .RING_STATION(RING_STATION)
  ) u_ring_node (
    .clk(ring_clk),
    .rst(ring_rst),
    .ring_in_frame(ring_in_frame),
    .ring_out_frame(ring_out_frame),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_index(acc_index),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata)
  );

  pce_regs u_regs (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .clk(clk),
    .rst(rst),
    .acc_valid(acc_valid),
    .acc_write(acc_write),
    .acc_index(acc_index),
    .acc_wdata(acc_wdata),
    .acc_rdata(acc_rdata),
    .cfg_valid(cfg_valid),
    .cfg_node_id(cfg_node_id),
    .cfg_notice_threshold(cfg_notice_threshold),
    .cfg_retry_limit(cfg_retry_limit),
    .cfg_epoch(cfg_epoch),
    .cmd_failover(cmd_failover),
    .cmd_clear_counters(cmd_clear_counters),
    .status_bits(status_bits),
    .status_peer_node(status_peer_node),
    .status_counter_valid(counter_started),
    .status_counter_top(counter_top),
    .count_prepares_sent(count_prepares_sent),
    .count_acks_received(count_acks_received),
    .count_nacks_received(count_nacks_received),
    .count_acks_sent(count_acks_sent),
    .count_nacks_sent(count_nacks_sent),
    .count_protocol_errors(count_protocol_errors),
    .count_crc_errors(count_crc_errors),
    .count_commits(count_commits)
  );

  // Ingress
  logic         accept_enable;
  logic         stg_valid;
  logic [255:0] stg_flit;
  logic         stg_ready;
  logic [9:0]   stg_index;
  logic         upd_valid;
  logic         upd_ready;
  logic [31:0]  upd_stripe;
  logic [7:0]   upd_coef;
  logic [6:0]   upd_beats_m1;
  logic [7:0]   upd_tag;
  logic [9:0]   upd_start;
  logic [31:0]  upd_crc;

  pce_ingress #(
    .Q_LANES(Q_LANES)
  ) u_ingress (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_first(wr_first),
    .wr_stripe(wr_stripe),
    .wr_coef(wr_coef),
    .wr_beats(wr_beats),
    .wr_tag(wr_tag),
    .wr_old(wr_old),
    .wr_new(wr_new),
    .accept_enable(accept_enable),
    .stg_valid(stg_valid),
    .stg_flit(stg_flit),
    .stg_ready(stg_ready),
    .stg_index(stg_index),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_stripe(upd_stripe),
    .upd_coef(upd_coef),
    .upd_beats_m1(upd_beats_m1),
    .upd_tag(upd_tag),
    .upd_start(upd_start),
    .upd_crc(upd_crc)
  );

  // Delta staging
  logic [10:0]  local_free_ptr;
  logic         tx_req_valid;
  logic         tx_req_ready;
  logic [9:0]   tx_req_start;
  logic [8:0]   tx_req_count;
  logic         tx_abort;
  logic         tx_flit_valid;
  logic [255:0] tx_flit;
  logic         tx_flit_ready;
  logic         dr_req_valid;
  logic         dr_req_ready;
  logic [9:0]   dr_req_start;
  logic [8:0]   dr_req_count;
  logic         dr_flit_valid;
  logic [255:0] dr_flit;
  logic         dr_flit_ready;
  logic         pw_valid;
  logic [8:0]   pw_index;
  logic [255:0] pw_flit;
  logic         pr_req_valid;
  logic         pr_req_ready;
  logic [8:0]   pr_req_start;
  logic [7:0]   pr_req_count;
  logic [6:0]   pr_block;
  logic [6:0]   pr_block_next;
  logic         pr_flit_valid;
  logic [255:0] pr_flit;
  logic         pr_flit_ready;

  pce_staging u_staging (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .in_valid(stg_valid),
    .in_flit(stg_flit),
    .in_ready(stg_ready),
    .in_index(stg_index),
    .tx_req_valid(tx_req_valid),
    .tx_req_ready(tx_req_ready),
    .tx_req_start(tx_req_start),
    .tx_req_count(tx_req_count),
    .tx_abort(tx_abort),
    .tx_flit_valid(tx_flit_valid),
    .tx_flit(tx_flit),
    .tx_flit_ready(tx_flit_ready),
    .dr_req_valid(dr_req_valid),
    .dr_req_ready(dr_req_ready),
    .dr_req_start(dr_req_start),
    .dr_req_count(dr_req_count),
    .dr_flit_valid(dr_flit_valid),
    .dr_flit(dr_flit),
    .dr_flit_ready(dr_flit_ready),
    .local_free_ptr(local_free_ptr),
    .pw_valid(pw_valid),
    .pw_index(pw_index),
    .pw_flit(pw_flit),
    .pr_req_valid(pr_req_valid),
    .pr_req_ready(pr_req_ready),
    .pr_req_start(pr_req_start),
    .pr_req_count(pr_req_count),
    .pr_block(pr_block),
    .pr_block_next(pr_block_next),
    .pr_flit_valid(pr_flit_valid),
    .pr_flit(pr_flit),
    .pr_flit_ready(pr_flit_ready)
  );

  // Transaction table
  logic         mode_solo;
  logic         mode_resync_wait;
  logic         mode_fatal;
  logic         mode_conflict;
  logic         restart_load;
  logic [7:0]   restart_epoch;
  logic         failover;
  logic         resync_request;
  logic         sweep_start;
  logic         sweep_done;
  logic         bulk_busy;
  logic         peer_idle;
  logic         retry_exceeded;
  logic         protocol_error;
  logic         rx_valid;
  logic         rx_ready;
  logic [2:0]   rx_kind;
  logic [31:0]  rx_stripe;
  logic [31:0]  rx_seq;
  logic [7:0]   rx_node;
  logic [6:0]   rx_beats_m1;
  logic [7:0]   rx_coef;
  logic [7:0]   rx_sender_rec;
  logic [9:0]   rx_peer_start;
  logic         rx_peer_nospace;
  logic [15:0]  rx_notice_valid;
  logic [127:0] rx_notice_rec;
  logic         rx_ans_valid;
  logic         rx_ans_ack;
  logic [1:0]   rx_ans_reason;
  logic [31:0]  rx_ans_seq;
  logic [7:0]   rx_ans_local_rec;
  logic [7:0]   rx_ans_peer_rec;
  logic         rx_crc_ok;
  logic         notice_settled;
  logic [1:0]   free_notice_valid;
  logic [13:0]  free_notice_rec;
  logic         free_late_valid;
  logic [6:0]   free_late_rec;
  logic         staging_empty;
  logic         ans_valid;
  logic         ans_ready;
  logic         ans_ack;
  logic [1:0]   ans_reason;
  logic [31:0]  ans_seq;
  logic [7:0]   ans_peer_rec;
  logic [7:0]   ans_local_rec;
  logic         pp_valid;
  logic         pp_ready;
  logic [7:0]   pp_rec;
  logic [31:0]  pp_stripe;
  logic [31:0]  pp_seq;
  logic [6:0]   pp_beats_m1;
  logic [7:0]   pp_coef;
  logic [31:0]  pp_dcrc;
  logic [9:0]   pp_start;
  logic         nq_valid;
  logic         nq_ready;
  logic [7:0]   nq_peer_rec;
  logic [7:0]   nq_local_rec;
  logic [31:0]  last_seq;
  logic [3:0]   ns_valid;
  logic [31:0]  ns_local_rec;
  logic [31:0]  ns_peer_rec;
  logic         tx_abandoned;
  logic         dq_valid;
  logic         dq_ready;
  logic [7:0]   dq_rec;
  logic         dq_replay;
  logic [31:0]  dq_stripe;
  logic [7:0]   dq_coef;
  logic [6:0]   dq_beats_m1;
  logic [7:0]   dq_tag;
  logic [7:0]   dq_node;
  logic [31:0]  dq_seq;
  logic [8:0]   dq_peer_start;
  logic [9:0]   dq_start;
  logic         dn_valid;
  logic [7:0]   dn_rec;
  logic         drained_valid;
  logic [7:0]   drained_rec;

  pce_txn_table u_txn_table (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .cfg_node_id(cfg_node_id),
    .cfg_retry_limit(cfg_retry_limit),
    .mode_solo(mode_solo),
    .mode_resync_wait(mode_resync_wait),
    .mode_fatal(mode_fatal),
    .mode_conflict(mode_conflict),
    .failover(failover),
    .resync_request(resync_request),
    .restart_load(restart_load),
    .restart_epoch(restart_epoch),
    .counter_started(counter_started),
    .sweep_start(sweep_start),
    .sweep_done(sweep_done),
    .bulk_busy(bulk_busy),
    .peer_idle(peer_idle),
    .retry_exceeded(retry_exceeded),
    .protocol_error(protocol_error),
    .upd_valid(upd_valid),
    .upd_ready(upd_ready),
    .upd_stripe(upd_stripe),
    .upd_coef(upd_coef),
    .upd_beats_m1(upd_beats_m1),
    .upd_tag(upd_tag),
    .upd_start(upd_start),
    .upd_crc(upd_crc),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_kind(rx_kind),
    .rx_stripe(rx_stripe),
    .rx_seq(rx_seq),
    .rx_node(rx_node),
    .rx_beats_m1(rx_beats_m1),
    .rx_coef(rx_coef),
    .rx_sender_rec(rx_sender_rec),
    .rx_peer_start(rx_peer_start),
    .rx_peer_nospace(rx_peer_nospace),
    .rx_notice_valid(rx_notice_valid),
    .rx_notice_rec(rx_notice_rec),
    .rx_ans_valid(rx_ans_valid),
    .rx_ans_ack(rx_ans_ack),
    .rx_ans_reason(rx_ans_reason),
    .rx_ans_seq(rx_ans_seq),
    .rx_ans_local_rec(rx_ans_local_rec),
    .rx_ans_peer_rec(rx_ans_peer_rec),
    .rx_crc_ok(rx_crc_ok),
    .notice_settled(notice_settled),
    .free_notice_valid(free_notice_valid),
    .free_notice_rec(free_notice_rec),
    .free_late_valid(free_late_valid),
    .free_late_rec(free_late_rec),
    .staging_empty(staging_empty),
    .ans_valid(ans_valid),
    .ans_ready(ans_ready),
    .ans_ack(ans_ack),
    .ans_reason(ans_reason),
    .ans_seq(ans_seq),
    .ans_peer_rec(ans_peer_rec),
    .ans_local_rec(ans_local_rec),
    .pp_valid(pp_valid),
    .pp_ready(pp_ready),
    .pp_rec(pp_rec),
    .pp_stripe(pp_stripe),
    .pp_seq(pp_seq),
    .pp_beats_m1(pp_beats_m1),
    .pp_coef(pp_coef),
    .pp_dcrc(pp_dcrc),
    .pp_start(pp_start),
    .nq_valid(nq_valid),
    .nq_ready(nq_ready),
    .nq_peer_rec(nq_peer_rec),
    .nq_local_rec(nq_local_rec),
    .last_seq(last_seq),
    .ns_valid(ns_valid),
    .ns_local_rec(ns_local_rec),
    .ns_peer_rec(ns_peer_rec),
    .tx_abandoned(tx_abandoned),
    .dq_valid(dq_valid),
    .dq_ready(dq_ready),
    .dq_rec(dq_rec),
    .dq_replay(dq_replay),
    .dq_stripe(dq_stripe),
    .dq_coef(dq_coef),
    .dq_beats_m1(dq_beats_m1),
    .dq_tag(dq_tag),
    .dq_node(dq_node),
    .dq_seq(dq_seq),
    .dq_peer_start(dq_peer_start),
    .dq_start(dq_start),
    .local_free_ptr(local_free_ptr),
    .dn_valid(dn_valid),
    .dn_rec(dn_rec),
    .drained_valid(drained_valid),
    .drained_rec(drained_rec)
  );

  assign counter_top = last_seq[31:24];

  // Link receive
  logic        link_ready;
  logic        rx_empty;
  logic        ev_head_crc_error;
  logic        ev_protocol_error;
  logic        ev_delta_crc_error;
  logic        ev_ack_received;
  logic        ev_nack_received;
  logic        ev_resync_request;
  logic        ev_resync_answer;
  logic [7:0]  ev_resync_node;
  logic [11:0] ev_resync_number;
  logic [11:0] request_number;

  pce_deframer u_deframer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lnk_rx_valid(lnk_rx_valid),
    .lnk_rx_ctrl(lnk_rx_ctrl),
    .lnk_rx_flit(lnk_rx_flit),
    .lnk_rx_credit(lnk_rx_credit),
    .link_ready(link_ready),
    .solo(mode_solo),
    .request_number(request_number),
    .rx_empty(rx_empty),
    .ev_head_crc_error(ev_head_crc_error),
    .ev_protocol_error(ev_protocol_error),
    .ev_delta_crc_error(ev_delta_crc_error),
    .ev_ack_received(ev_ack_received),
    .ev_nack_received(ev_nack_received),
    .ev_resync_request(ev_resync_request),
    .ev_resync_answer(ev_resync_answer),
    .ev_resync_node(ev_resync_node),
    .ev_resync_number(ev_resync_number),
    .pw_valid(pw_valid),
    .pw_index(pw_index),
    .pw_flit(pw_flit),
    .rx_valid(rx_valid),
    .rx_ready(rx_ready),
    .rx_kind(rx_kind),
    .rx_stripe(rx_stripe),
    .rx_seq(rx_seq),
    .rx_node(rx_node),
    .rx_beats_m1(rx_beats_m1),
    .rx_coef(rx_coef),
    .rx_sender_rec(rx_sender_rec),
    .rx_peer_start(rx_peer_start),
    .rx_peer_nospace(rx_peer_nospace),
    .rx_notice_valid(rx_notice_valid),
    .rx_notice_rec(rx_notice_rec),
    .rx_ans_valid(rx_ans_valid),
    .rx_ans_ack(rx_ans_ack),
    .rx_ans_reason(rx_ans_reason),
    .rx_ans_seq(rx_ans_seq),
    .rx_ans_local_rec(rx_ans_local_rec),
    .rx_ans_peer_rec(rx_ans_peer_rec),
    .rx_crc_ok(rx_crc_ok),
    .notice_settled(notice_settled),
    .free_notice_valid(free_notice_valid),
    .free_notice_rec(free_notice_rec),
    .free_late_valid(free_late_valid),
    .free_late_rec(free_late_rec),
    .staging_empty(staging_empty),
    .chain_block(pr_block),
    .chain_next(pr_block_next)
  );

  // Link transmit
  logic abandon;
  logic stop_prepares;
  logic resync_hold;
  logic tx_staged;
  logic rs_valid;
  logic rs_answer;
  logic [11:0] rs_number;
  logic rs_ready;
  logic ev_prepare_sent;
  logic ev_ack_sent;
  logic ev_nack_sent;

  pce_framer u_framer (
    .clk(clk),
    .rst(rst),
    .scan_en(scan_en),
    .lnk_up(lnk_up),
    .lnk_tx_credit(lnk_tx_credit),
    .lnk_tx_valid(lnk_tx_valid),
    .lnk_tx_ctrl(lnk_tx_ctrl),
    .lnk_tx_flit(lnk_tx_flit),
    .link_ready(link_ready),
    .tx_staged(tx_staged),
    .node_id(cfg_node_id),
    .notice_threshold(cfg_notice_threshold),
    .solo(mode_solo),
    .stop_prepares(stop_prepares),
    .resync_hold(resync_hold),
    .abandon(abandon),
    .rs_valid(rs_valid),
    .rs_answer(rs_answer),
    .rs_number(rs_number),
    .rs_ready(rs_ready),
    .last_seq(last_seq),
    .ans_valid(ans_valid),
    .ans_ready(ans_ready),
    .ans_ack(ans_ack),
    .ans_reason(ans_reason),
    .ans_seq(ans_seq),
    .ans_peer_rec(ans_peer_rec),
    .ans_local_rec(ans_local_rec),
    .pp_valid(pp_valid),
    .pp_ready(pp_ready),
    .pp_rec(pp_rec),
    .pp_stripe(pp_stripe),
    .pp_seq(pp_seq),
    .pp_beats_m1(pp_beats_m1),
    .pp_coef(pp_coef),
    .pp_dcrc(pp_dcrc),
    .pp_start(pp_start),
    .nq_valid(nq_valid),
    .nq_ready(nq_ready),
    .nq_peer_rec(nq_peer_rec),
    .nq_local_rec(nq_local_rec),
    .ns_valid(ns_valid),
    .ns_local_rec(ns_local_rec),
    .ns_peer_rec(ns_peer_rec),
    .tx_abandoned(tx_abandoned),
    .tx_req_valid(tx_req_valid),
    .tx_req_ready(tx_req_ready),
    .tx_req_start(tx_req_start),
    .tx_req_count(tx_req_count),
    .tx_abort(tx_abort),
    .tx_flit_valid(tx_flit_valid),
    .tx_flit(tx_flit),
    .tx_flit_ready(tx_flit_ready),
    .ev_prepare_sent(ev_prepare_sent),
    .ev_ack_sent(ev_ack_sent),
    .ev_nack_sent(ev_nack_sent)
  );

  // Engine mode and north drain
  pce_commit u_commit (
    .clk(clk),
    .rst(rst),
    .cfg_valid(cfg_valid),
    .cfg_node_id(cfg_node_id),
    .cfg_epoch(cfg_epoch),
    .cmd_failover(cmd_failover),
    .cmd_clear_counters(cmd_clear_counters),
    .sweep_start(sweep_start),
    .sweep_done(sweep_done),
    .bulk_busy(bulk_busy),
    .peer_idle(peer_idle),
    .retry_exceeded(retry_exceeded),
    .protocol_error(protocol_error),
    .failover(failover),
    .resync_request(resync_request),
    .mode_solo(mode_solo),
    .mode_resync_wait(mode_resync_wait),
    .mode_fatal(mode_fatal),
    .mode_conflict(mode_conflict),
    .restart_load(restart_load),
    .restart_epoch(restart_epoch),
    .counter_started(counter_started),
    .lnk_ready(lnk_ready),
    .link_ready(link_ready),
    .rx_empty(rx_empty),
    .tx_staged(tx_staged),
    .abandon(abandon),
    .stop_prepares(stop_prepares),
    .resync_hold(resync_hold),
    .rs_valid(rs_valid),
    .rs_answer(rs_answer),
    .rs_number(rs_number),
    .request_number(request_number),
    .rs_ready(rs_ready),
    .accept_enable(accept_enable),
    .ev_head_crc_error(ev_head_crc_error),
    .ev_protocol_error(ev_protocol_error),
    .ev_delta_crc_error(ev_delta_crc_error),
    .ev_ack_received(ev_ack_received),
    .ev_nack_received(ev_nack_received),
    .ev_resync_request(ev_resync_request),
    .ev_resync_answer(ev_resync_answer),
    .ev_resync_node(ev_resync_node),
    .ev_resync_number(ev_resync_number),
    .ev_prepare_sent(ev_prepare_sent),
    .ev_ack_sent(ev_ack_sent),
    .ev_nack_sent(ev_nack_sent),
    .dq_valid(dq_valid),
    .dq_ready(dq_ready),
    .dq_rec(dq_rec),
    .dq_replay(dq_replay),
    .dq_stripe(dq_stripe),
    .dq_coef(dq_coef),
    .dq_beats_m1(dq_beats_m1),
    .dq_tag(dq_tag),
    .dq_node(dq_node),
    .dq_seq(dq_seq),
    .dq_peer_start(dq_peer_start),
    .dq_start(dq_start),
    .dr_req_valid(dr_req_valid),
    .dr_req_ready(dr_req_ready),
    .dr_req_start(dr_req_start),
    .dr_req_count(dr_req_count),
    .dr_flit_valid(dr_flit_valid),
    .dr_flit(dr_flit),
    .dr_flit_ready(dr_flit_ready),
    .pr_req_valid(pr_req_valid),
    .pr_req_ready(pr_req_ready),
    .pr_req_start(pr_req_start),
    .pr_req_count(pr_req_count),
    .pr_flit_valid(pr_flit_valid),
    .pr_flit(pr_flit),
    .pr_flit_ready(pr_flit_ready),
    .pu_valid(pu_valid),
    .pu_ready(pu_ready),
    .pu_data(pu_data),
    .pu_tag(pu_tag),
    .pu_done_valid(pu_done_valid),
    .pu_done_record(pu_done_record),
    .dn_valid(dn_valid),
    .dn_rec(dn_rec),
    .drained_valid(drained_valid),
    .drained_rec(drained_rec),
    .status_bits(status_bits),
    .status_peer_node(status_peer_node),
    .count_prepares_sent(count_prepares_sent),
    .count_acks_received(count_acks_received),
    .count_nacks_received(count_nacks_received),
    .count_acks_sent(count_acks_sent),
    .count_nacks_sent(count_nacks_sent),
    .count_protocol_errors(count_protocol_errors),
    .count_crc_errors(count_crc_errors),
    .count_commits(count_commits)
  );

endmodule
