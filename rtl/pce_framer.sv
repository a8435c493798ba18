// Link transmit framer
module pce_framer
  import pce_link_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // East transmit pins
  input  logic         lnk_up,
  input  logic         lnk_tx_credit,
  output logic         lnk_tx_valid,
  output logic         lnk_tx_ctrl,
  output logic [255:0] lnk_tx_flit,

  // Configuration and mode
  input  logic         link_ready,
  output logic         tx_staged,
  input  logic [7:0]   node_id,
  input  logic [4:0]   notice_threshold,
  input  logic         solo,
  input  logic         stop_prepares,
  input  logic         resync_hold,
  input  logic         abandon,

  // Resync flits from the commit unit
  input  logic         rs_valid,
  input  logic         rs_answer,
  input  logic [11:0]  rs_number,
  output logic         rs_ready,
  input  logic [31:0]  last_seq,

  // Answers from the table
  input  logic         ans_valid,
  output logic         ans_ready,
  input  logic         ans_ack,
  input  logic [1:0]   ans_reason,
  input  logic [31:0]  ans_seq,
  input  logic [7:0]   ans_peer_rec,
  input  logic [7:0]   ans_local_rec,

  // Prepares from the table
  input  logic         pp_valid,
  output logic         pp_ready,
  input  logic [7:0]   pp_rec,
  input  logic [31:0]  pp_stripe,
  input  logic [31:0]  pp_seq,
  input  logic [6:0]   pp_beats_m1,
  input  logic [7:0]   pp_coef,
  input  logic [31:0]  pp_dcrc,
  input  logic [9:0]   pp_start,

  // Commit notices from the table, and the ones that left
  input  logic         nq_valid,
  output logic         nq_ready,
  input  logic [7:0]   nq_peer_rec,
  input  logic [7:0]   nq_local_rec,
  output logic [3:0]   ns_valid,
  output logic [31:0]  ns_local_rec,
  output logic [31:0]  ns_peer_rec,
  output logic         tx_abandoned,

  // Transmit read stream of local staging
  output logic         tx_req_valid,
  input  logic         tx_req_ready,
  output logic [9:0]   tx_req_start,
  output logic [8:0]   tx_req_count,
  output logic         tx_abort,
  input  logic         tx_flit_valid,
  input  logic [255:0] tx_flit,
  output logic         tx_flit_ready,

  // Events for the counters
  output logic         ev_prepare_sent,
  output logic         ev_ack_sent,
  output logic         ev_nack_sent
);

  // Register the east inputs
  logic up;
  logic credit_in;

  always_ff @(posedge clk) begin
    if (rst) begin
      up <= 1'b0;
      credit_in <= 1'b0;
    end else begin
      up <= lnk_up;
      credit_in <= lnk_tx_credit;
    end
  end

  // Notice queue in four banks of eight, so that four notices can leave in one cycle
  localparam int NOTICE_DEPTH = 32;

  // A notice names a local record (0 to 127) and its peer record (128 to 255), so the banks and the sent notices
  // hold the low seven bits of each, and the top bits are put back where the records are read: registers for
  // them would hold constants without reset, which synthesis removes while the RTL keeps them.
  logic [13:0] notice_bank [4][8];
  logic [4:0]  notice_write;
  logic [4:0]  notice_read;
  logic [5:0]  notice_count;
  logic [5:0]  notice_pushed;
  logic [2:0]  notice_first_two;
  logic [2:0]  notice_first_four;
  logic        notice_pop_commit;
  logic        notice_pop_header;
  logic        notice_flush;
  logic [15:0] notice_head [4];

  // Take no notice from a peer's RESYNC request until its answer has left and the table's bulk pass is over
  // The queue is dropped as the request takes effect, and the bulk pass ends every notice still due, so a
  // notice taken in between would leave after the RESYNC answer.
  assign nq_ready = (notice_count != 6'(NOTICE_DEPTH)) & ~resync_hold;

  // Write the free slot whenever a notice waits and the queue has room
  // A notice held back stays beyond the count, so the RESYNC hold keeps out of the banks' enables.
  always_ff @(posedge clk) begin
    if (nq_valid && notice_count != 6'(NOTICE_DEPTH)) begin
      notice_bank[notice_write[1:0]][notice_write[4:2]] <= {nq_peer_rec[6:0], nq_local_rec[6:0]};
    end
  end

  // Read the four oldest notices
  always_comb begin
    logic [13:0] bank_out [4];
    for (int b = 0; b < 4; b++) begin
      logic [2:0] row;
      row = notice_read[4:2] + 3'(2'(b) < notice_read[1:0]);
      bank_out[b] = notice_bank[b][row];
    end
    for (int k = 0; k < 4; k++) begin
      logic [13:0] word;
      word = bank_out[2'(notice_read[1:0] + 2'(k))];
      notice_head[k] = {1'b1, word[13:7], 1'b0, word[6:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      notice_write <= 5'd0;
      notice_read <= 5'd0;
      notice_count <= 6'd0;
    end else if (notice_flush) begin
      notice_write <= 5'd0;
      notice_read <= 5'd0;
      notice_count <= 6'd0;
    end else begin
      if (nq_valid && nq_ready) begin
        notice_write <= notice_write + 5'd1;
      end
      notice_read <= notice_pop_commit ? notice_read + 5'(notice_first_four)
                   : (notice_pop_header ? notice_read + 5'(notice_first_two) : notice_read);
      notice_count <= notice_pop_commit ? notice_pushed - 6'(notice_first_four)
                    : (notice_pop_header ? notice_pushed - 6'(notice_first_two) : notice_pushed);
    end
  end

  // Count transmit credits
  logic [7:0] credits;
  logic       send;

  always_ff @(posedge clk) begin
    if (rst || !link_ready) begin
      credits <= 8'd0;
    end else if (credit_in && !send && credits != 8'hFF) begin
      credits <= credits + 8'd1;
    end else if (send && !credit_in) begin
      credits <= credits - 8'd1;
    end
  end

  // Issue the staging read of the next prepare ahead of its header
  logic       in_prepare;
  logic       requested;
  logic       request_load;
  logic       header_go;
  logic       stale;
  logic [9:0] discard_left;
  logic [9:0] discard_next;
  logic       discard_none;
  logic       discard_pop;

  assign request_load = pp_valid & ~requested & ~tx_req_valid & ~abandon;

  // Drop a read whose prepare the table withdrew; flits already requested are popped unsent
  assign stale = requested & ~pp_valid & ~abandon;

  // Count the flits still to discard
  // The empty count has a flag of its own, so that the header's send check
  // waits for no compare of the count.
  always_comb begin
    discard_next = discard_left;
    if (stale && (!tx_req_valid || tx_req_ready)) begin
      discard_next = discard_left + 10'(tx_req_count) - 10'(discard_pop);
    end else if (discard_pop) begin
      discard_next = discard_left - 10'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst || abandon) begin
      requested <= 1'b0;
      tx_req_valid <= 1'b0;
      discard_left <= 10'd0;
      discard_none <= 1'b1;
    end else begin
      if (header_go || stale) begin
        requested <= 1'b0;
      end else if (request_load) begin
        requested <= 1'b1;
      end
      if (request_load) begin
        tx_req_valid <= 1'b1;
      end else if (tx_req_ready || stale) begin
        tx_req_valid <= 1'b0;
      end
      discard_left <= discard_next;
      discard_none <= (discard_next == 10'd0);
    end
  end

  assign discard_pop = ~in_prepare & ~discard_none & tx_flit_valid;

  always_ff @(posedge clk) begin
    if (request_load) begin
      tx_req_start <= pp_start;
      tx_req_count <= {1'b0, pp_beats_m1, 1'b0} + 9'd2;
    end
  end

  // Choose the flit of this cycle
  logic       stage_valid;
  logic       stage_free;
  logic       can_send;
  logic [7:0] deltas_left;
  logic       header_ready;
  logic       delta_ready;
  logic       commit_due;
  logic       commit_idle;
  logic       with_answer;
  logic       pick_answer;
  logic       pick_resync;
  logic       pick_commit;
  logic       pick_header;
  logic       pick_delta;
  logic       send_answer;
  logic       send_resync;
  logic       send_commit;
  logic       send_header;
  logic       send_delta;

  assign stage_free = ~stage_valid | up;
  // Stop sending on a node ID of 0 a cycle ahead of link_ready, so that no flit chosen then carries that node ID
  assign can_send = link_ready & (node_id != 8'd0) & up & (credits != 8'd0) & stage_free & ~solo;
  assign header_ready = ~in_prepare & pp_valid & ~stop_prepares & ~abandon & discard_none
                      & (requested | request_load);
  assign delta_ready = in_prepare & tx_flit_valid & ~abandon;
  assign with_answer = ans_valid & header_ready & ~rs_valid & ~commit_due;

  // Fill idle slots with COMMIT flits while sent notices wait for three more flits
  // The fill is an empty COMMIT flit when the notice queue is empty; receivers drop it.
  logic notices_waiting;

  assign commit_idle = ((notice_count != 6'd0) | notices_waiting) & ~header_ready & ~delta_ready & ~ans_valid
                     & ~rs_valid;

  // Send a RESYNC answer ahead of every other flit
  // Nothing else leaves while the answer waits for the bulk pass and the replays.
  logic resync_first;

  assign resync_first = rs_valid & rs_answer;

  // Pick the next flit ahead of the link check
  // The flit body follows the pick alone, and the credit and link state only
  // decide whether it is sent, so they stay out of the body's selects. The
  // order is a RESYNC answer, an answer alone, a RESYNC request, a COMMIT
  // flit, a header and a delta flit. Each pick is decoded flat instead of
  // down the order, because a ready header rules out the commit fill and
  // takes a waiting answer along, which leaves no chain to wait for.
  assign pick_resync = resync_first | (~resync_hold & ~ans_valid & rs_valid);
  assign pick_answer = ~resync_first & ~resync_hold & ans_valid & ~with_answer;
  assign pick_commit = ~resync_hold & ~rs_valid & ~ans_valid & (commit_due | commit_idle);
  assign pick_header = ~resync_hold & ~rs_valid & ~commit_due & header_ready;
  assign pick_delta = ~resync_hold & ~rs_valid & ~ans_valid & ~commit_due & ~header_ready & delta_ready;

  assign send_answer = can_send & pick_answer;
  assign send_resync = can_send & pick_resync;
  assign send_commit = can_send & pick_commit;
  assign send_header = can_send & pick_header;
  assign send_delta = can_send & pick_delta;

  // Send whenever any flit is ready
  // An answer that rides in a header still has a ready header, so the sum
  // needs none of the priority chain.
  assign send = can_send & (resync_first | (~resync_hold & (ans_valid | rs_valid | commit_due | commit_idle
                                                           | header_ready | delta_ready)));
  assign header_go = send_header;
  assign ans_ready = send_answer | (send_header & with_answer);
  assign pp_ready = send_header;
  assign rs_ready = send_resync;
  assign tx_flit_ready = send_delta | discard_pop;

  // Take notices into the flit, two in a header and four in a commit flit
  logic [3:0] notice_field;
  logic [3:0] notice_take;

  always_comb begin
    notice_field = 4'h0;
    for (int k = 0; k < 4; k++) begin
      if (6'(k) < notice_count) begin
        notice_field[k] = pick_commit | (pick_header & (k < 2));
      end
    end
  end

  assign notice_take = can_send ? notice_field : 4'h0;

  // Count the notices taken from sums made ahead of the send decision
  // A commit flit takes up to four and a header up to two, so the read
  // pointer and the count only pick among sums of registers.
  assign notice_pushed = notice_count + 6'(nq_valid && nq_ready);
  assign notice_first_two = (notice_count >= 6'd2) ? 3'd2 : 3'(notice_count);
  assign notice_first_four = (notice_count >= 6'd4) ? 3'd4 : 3'(notice_count);
  assign notice_pop_commit = can_send & pick_commit;
  assign notice_pop_header = can_send & pick_header;

  // Register the commit flit's due check from the next count
  // The pick and the send decision, with pp_ready and the table's record
  // states behind them, then wait for no compare with the threshold. A new
  // threshold takes effect a cycle after it reaches the core.
  function automatic logic notice_due(input logic [5:0] count);
    notice_due = (count != 6'd0) & (count >= {1'b0, notice_threshold});
  endfunction

  always_ff @(posedge clk) begin
    if (rst || notice_flush) begin
      commit_due <= 1'b0;
    end else begin
      commit_due <= notice_pop_commit ? notice_due(notice_pushed - 6'(notice_first_four))
                  : (notice_pop_header ? notice_due(notice_pushed - 6'(notice_first_two)) : notice_due(notice_pushed));
    end
  end

  // Track the delta flits of the prepare being sent
  always_ff @(posedge clk) begin
    if (rst || abandon) begin
      in_prepare <= 1'b0;
    end else if (send_header) begin
      in_prepare <= 1'b1;
    end else if (send_delta && deltas_left == 8'd0) begin
      in_prepare <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (send_header) begin
      deltas_left <= {pp_beats_m1, 1'b1};
    end else if (send_delta) begin
      deltas_left <= deltas_left - 8'd1;
    end
  end

  // Abandon the prepare being sent and every staging read
  // Queued notices are dropped without a report, because the table frees their records in its own bulk pass.
  assign notice_flush = abandon | solo;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_abort <= 1'b0;
      tx_abandoned <= 1'b0;
    end else begin
      tx_abort <= abandon;
      tx_abandoned <= abandon & in_prepare;
    end
  end

  // Assemble the answer field
  logic [51:0] answer_field;

  assign answer_field = {1'b1, ans_ack, ans_ack ? 2'd0 : ans_reason, ans_seq, ans_peer_rec,
                         ans_ack ? ans_local_rec : 8'd0};

  // Assemble the flit body
  logic [255:0] body;

  always_comb begin
    body = 256'h0;
    if (pick_delta) begin
      body = tx_flit;
    end else if (pick_answer) begin
      body[KIND_HI:KIND_LO] = KIND_ANSWER;
      body[ANS_VALID:ANS_ANSWERER_LO] = answer_field;
    end else if (pick_resync) begin
      body[KIND_HI:KIND_LO] = KIND_RESYNC;
      body[RESYNC_ANSWER] = rs_answer;
      body[RESYNC_NODE_HI:RESYNC_NODE_LO] = node_id;
      body[RESYNC_SEQ_HI:RESYNC_SEQ_LO] = last_seq;
      body[RESYNC_NUMBER_HI:RESYNC_NUMBER_LO] = rs_number;
    end else if (pick_commit) begin
      body[KIND_HI:KIND_LO] = KIND_COMMIT;
      for (int k = 0; k < 4; k++) begin
        body[COMMIT_VALID_LO + k] = notice_field[k];
        body[COMMIT_NOTICE_TOP - 8*k -: 8] = notice_field[k] ? notice_head[k][15:8] : 8'd0;
      end
    end else begin
      body[KIND_HI:KIND_LO] = KIND_PREPARE;
      body[HDR_STRIPE_HI:HDR_STRIPE_LO] = pp_stripe;
      body[HDR_SEQ_HI:HDR_SEQ_LO] = pp_seq;
      body[HDR_NODE_HI:HDR_NODE_LO] = node_id;
      body[HDR_BEATS_HI:HDR_BEATS_LO] = pp_beats_m1;
      body[HDR_COEF_HI:HDR_COEF_LO] = pp_coef;
      body[HDR_RECORD_HI:HDR_RECORD_LO] = pp_rec;
      body[HDR_DCRC_HI:HDR_DCRC_LO] = pp_dcrc;
      body[HDR_NOTICE0_VALID] = notice_field[0];
      body[HDR_NOTICE0_HI:HDR_NOTICE0_LO] = notice_field[0] ? notice_head[0][15:8] : 8'd0;
      body[HDR_NOTICE1_VALID] = notice_field[1];
      body[HDR_NOTICE1_HI:HDR_NOTICE1_LO] = notice_field[1] ? notice_head[1][15:8] : 8'd0;
      if (with_answer) begin
        body[ANS_VALID:ANS_ANSWERER_LO] = answer_field;
      end
    end
  end

  // Stage the flit ahead of the CRC tree
  logic         stage_ctrl;
  logic         stage_crc;
  logic [255:0] stage_flit;
  logic         stage_clock;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= 1'b0;
    end else if (stage_free) begin
      stage_valid <= send;
    end
  end

  assign tx_staged = stage_valid;

  pce_clock_gate u_stage_gate (
    .clk(clk),
    .enable(stage_free),
    .test_enable(scan_en),
    .gclk(stage_clock)
  );

  always_ff @(posedge stage_clock) begin
    stage_ctrl <= pick_answer | pick_resync | pick_commit;
    stage_crc <= ~pick_delta;
    stage_flit <= body;
  end

  // Add the header CRC in the east output register
  logic tx_load;
  logic tx_clock;

  assign tx_load = stage_valid & up;

  always_ff @(posedge clk) begin
    if (rst) begin
      lnk_tx_valid <= 1'b0;
      lnk_tx_ctrl <= 1'b0;
    end else begin
      lnk_tx_valid <= tx_load;
      lnk_tx_ctrl <= tx_load & stage_ctrl;
    end
  end

  pce_clock_gate u_tx_gate (
    .clk(clk),
    .enable(tx_load),
    .test_enable(scan_en),
    .gclk(tx_clock)
  );

  always_ff @(posedge tx_clock) begin
    lnk_tx_flit[CRC_HI:CRC_LO] <= stage_crc ? pce_pkg::crc32_head(stage_flit[KIND_HI:0]) : stage_flit[CRC_HI:CRC_LO];
    lnk_tx_flit[KIND_HI:0] <= stage_flit[KIND_HI:0];
  end

  // Report notices once three more flits have left
  // The receiver frees the lookup way and record later than the lock, so a notice counts as sent only after
  // three more flits. Flits are counted at the send decision, because every later flit leaves after them.
  logic [3:0]  sent_valid [3];
  logic [55:0] sent_rec [3];
  logic [27:0] ns_local_index;
  logic [27:0] ns_peer_index;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      ns_local_rec[8*k +: 8] = {1'b0, ns_local_index[7*k +: 7]};
      ns_peer_rec[8*k +: 8] = {1'b1, ns_peer_index[7*k +: 7]};
    end
  end

  assign notices_waiting = (sent_valid[0] != 4'h0) | (sent_valid[1] != 4'h0) | (sent_valid[2] != 4'h0);

  always_ff @(posedge clk) begin
    if (rst || notice_flush) begin
      for (int d = 0; d < 3; d++) begin
        sent_valid[d] <= 4'h0;
      end
      ns_valid <= 4'h0;
    end else begin
      if (send) begin
        sent_valid[0] <= notice_take;
        sent_valid[1] <= sent_valid[0];
        sent_valid[2] <= sent_valid[1];
      end
      ns_valid <= send ? sent_valid[2] : 4'h0;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      for (int k = 0; k < 4; k++) begin
        sent_rec[0][14*k +: 14] <= {notice_head[k][14:8], notice_head[k][6:0]};
      end
      sent_rec[1] <= sent_rec[0];
      sent_rec[2] <= sent_rec[1];
    end
  end

  // Copy the oldest sent records every cycle
  // They are read only with ns_valid, which rises only on a send, so the copy
  // needs no send enable.
  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      ns_local_index[7*k +: 7] <= sent_rec[2][14*k +: 7];
      ns_peer_index[7*k +: 7] <= sent_rec[2][14*k + 7 +: 7];
    end
  end

  // Count the flits for the registers
  always_ff @(posedge clk) begin
    if (rst) begin
      ev_prepare_sent <= 1'b0;
      ev_ack_sent <= 1'b0;
      ev_nack_sent <= 1'b0;
    end else begin
      ev_prepare_sent <= send_header;
      ev_ack_sent <= ans_ready & ans_ack;
      ev_nack_sent <= ans_ready & ~ans_ack;
    end
  end

endmodule
