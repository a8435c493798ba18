// Engine mode and north drain
module pce_commit
  import pce_link_pkg::*;
(
  input  logic         clk,
  input  logic         rst,

  // Configuration and commands
  input  logic         cfg_valid,
  input  logic [7:0]   cfg_node_id,
  input  logic [7:0]   cfg_epoch,
  input  logic         cmd_failover,
  input  logic         cmd_clear_counters,

  // Mode to the table
  output logic         sweep_start,
  input  logic         sweep_done,
  input  logic         bulk_busy,
  input  logic         peer_idle,
  input  logic         retry_exceeded,
  input  logic         protocol_error,
  output logic         failover,
  output logic         resync_request,
  output logic         mode_solo,
  output logic         mode_resync_wait,
  output logic         mode_fatal,
  output logic         mode_conflict,
  output logic         restart_load,
  output logic [7:0]   restart_epoch,
  input  logic         counter_started,

  // Link side
  output logic         lnk_ready,
  output logic         link_ready,
  input  logic         rx_empty,
  input  logic         tx_staged,
  output logic         abandon,
  output logic         stop_prepares,
  output logic         resync_hold,
  output logic         rs_valid,
  output logic         rs_answer,
  output logic [11:0]  rs_number,
  output logic [11:0]  request_number,
  input  logic         rs_ready,
  output logic         accept_enable,

  // Events
  input  logic         ev_head_crc_error,
  input  logic         ev_protocol_error,
  input  logic         ev_delta_crc_error,
  input  logic         ev_ack_received,
  input  logic         ev_nack_received,
  input  logic         ev_resync_request,
  input  logic         ev_resync_answer,
  input  logic [7:0]   ev_resync_node,
  input  logic [11:0]  ev_resync_number,
  input  logic         ev_prepare_sent,
  input  logic         ev_ack_sent,
  input  logic         ev_nack_sent,

  // Drain requests from the table
  input  logic         dq_valid,
  output logic         dq_ready,
  input  logic [7:0]   dq_rec,
  input  logic         dq_replay,
  input  logic [31:0]  dq_stripe,
  input  logic [7:0]   dq_coef,
  input  logic [6:0]   dq_beats_m1,
  input  logic [7:0]   dq_tag,
  input  logic [7:0]   dq_node,
  input  logic [31:0]  dq_seq,
  input  logic [8:0]   dq_peer_start,
  input  logic [9:0]   dq_start,

  // Local staging drain stream
  output logic         dr_req_valid,
  input  logic         dr_req_ready,
  output logic [9:0]   dr_req_start,
  output logic [8:0]   dr_req_count,
  input  logic         dr_flit_valid,
  input  logic [255:0] dr_flit,
  output logic         dr_flit_ready,

  // Peer staging replay stream
  output logic         pr_req_valid,
  input  logic         pr_req_ready,
  output logic [8:0]   pr_req_start,
  output logic [7:0]   pr_req_count,
  input  logic         pr_flit_valid,
  input  logic [255:0] pr_flit,
  output logic         pr_flit_ready,

  // North pins
  output logic         pu_valid,
  input  logic         pu_ready,
  output logic [255:0] pu_data,
  output logic [63:0]  pu_tag,
  input  logic         pu_done_valid,
  input  logic [7:0]   pu_done_record,

  // Applied and drained updates to the table
  output logic         dn_valid,
  output logic [7:0]   dn_rec,
  output logic         drained_valid,
  output logic [7:0]   drained_rec,

  // Status and counters to the registers
  output logic [7:0]   status_bits,
  output logic [7:0]   status_peer_node,
  output logic [15:0]  count_prepares_sent,
  output logic [15:0]  count_acks_received,
  output logic [15:0]  count_nacks_received,
  output logic [15:0]  count_acks_sent,
  output logic [15:0]  count_nacks_sent,
  output logic [15:0]  count_protocol_errors,
  output logic [15:0]  count_crc_errors,
  output logic [15:0]  count_commits
);

  // Start the lookup sweep once after reset
  logic started;
  logic swept;

  always_ff @(posedge clk) begin
    if (rst) begin
      started <= 1'b0;
      sweep_start <= 1'b0;
      swept <= 1'b0;
    end else begin
      started <= 1'b1;
      sweep_start <= ~started;
      if (started && !sweep_start && sweep_done) begin
        swept <= 1'b1;
      end
    end
  end

  // Raise the link once the tables are clear and a node ID is set
  // A second rise waits for an empty receive buffer, because the link controller regrants all 16 credits, and for
  // lnk_ready to have fallen, because the controller forgets the credits only then.
  logic configured;
  logic link_up_allowed;
  logic link_ready_next;

  assign configured = swept & cfg_valid;
  assign link_up_allowed = configured & (cfg_node_id != 8'd0) & counter_started;
  assign link_ready_next = link_up_allowed & (link_ready | (rx_empty & ~lnk_ready));

  always_ff @(posedge clk) begin
    if (rst) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= link_ready_next;
    end
  end

  // Hold lnk_ready after a fall until the flits chosen before it have left
  // The framer decides a send two registers ahead of the pins, so the pin stays up for the cycle after the fall
  // and while a chosen flit waits in the framer, for instance with lnk_up at 0.
  always_ff @(posedge clk) begin
    if (rst) begin
      lnk_ready <= 1'b0;
    end else begin
      lnk_ready <= link_ready_next | link_ready | tx_staged;
    end
  end

  // Enter solo mode on the failover command
  logic solo;

  always_ff @(posedge clk) begin
    if (rst) begin
      solo <= 1'b0;
      failover <= 1'b0;
    end else begin
      failover <= cmd_failover & ~solo;
      if (cmd_failover) begin
        solo <= 1'b1;
      end
    end
  end

  // Take the restart epoch once, with the first node ID or the failover command
  // Later transfers carry the ring side's raised epoch, which the running core must ignore.
  logic epoch_fixed;

  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_fixed <= 1'b0;
      restart_load <= 1'b0;
      restart_epoch <= 8'd0;
    end else begin
      restart_load <= 1'b0;
      if (!epoch_fixed && cfg_valid) begin
        restart_epoch <= cfg_epoch;
        if (cfg_node_id != 8'd0 || solo) begin
          epoch_fixed <= 1'b1;
          restart_load <= 1'b1;
        end
      end
    end
  end

  // Send the request after reset and wait for the answer with its number
  // A peer's request that arrives while waiting is answered first, and then a new request goes out, unless the
  // answer to the current one arrives before it has left.
  logic       resync_wait;
  logic       request_sent;
  logic [3:0] request_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      resync_wait <= 1'b1;
      request_sent <= 1'b0;
      request_count <= 4'd0;
      request_number <= 12'd0;
    end else begin
      if (ev_resync_answer || solo) begin
        resync_wait <= 1'b0;
      end
      if (rs_valid && rs_ready && !rs_answer) begin
        request_sent <= 1'b1;
        request_count <= request_count + 4'd1;
        request_number <= {restart_epoch, request_count};
      end else if (ev_resync_request && resync_wait && !solo) begin
        request_sent <= 1'b0;
      end
    end
  end

  // Answer a peer's request once no peer record is held
  // With none held, the answer need not wait for the table's bulk pass: nothing else leaves until the pass is over
  // (resync_hold), and the table decodes no received flit before it.
  logic answer_pending;
  logic answer_settle;
  logic answer_due;

  assign answer_due = answer_pending & answer_settle & peer_idle;

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_pending <= 1'b0;
      answer_settle <= 1'b0;
      resync_request <= 1'b0;
    end else begin
      resync_request <= ev_resync_request & ~solo;
      if (ev_resync_request && !solo) begin
        answer_pending <= 1'b1;
        answer_settle <= 1'b0;
      end else if (solo || (rs_valid && rs_ready && rs_answer)) begin
        answer_pending <= 1'b0;
      end else if (!resync_request) begin
        answer_settle <= answer_pending;
      end
    end
  end

  logic [11:0] answer_number;

  always_ff @(posedge clk) begin
    if (ev_resync_request) begin
      answer_number <= ev_resync_number;
    end
  end

  assign resync_hold = answer_pending | bulk_busy;
  assign rs_answer = answer_due;
  assign rs_number = answer_due ? answer_number : {restart_epoch, request_count};
  assign rs_valid = link_ready & ~solo & (answer_due | (resync_wait & ~request_sent & ~answer_pending));

  // Abandon the prepare being sent on the peer's request or a failover
  always_ff @(posedge clk) begin
    if (rst) begin
      abandon <= 1'b0;
    end else begin
      abandon <= (ev_resync_request & ~solo) | (cmd_failover & ~solo);
    end
  end

  // Set the fatal integrity error and the node ID conflict
  logic fatal;
  logic peer_known;
  logic [7:0] peer_node;
  logic conflict;

  always_ff @(posedge clk) begin
    if (rst) begin
      fatal <= 1'b0;
      peer_known <= 1'b0;
      peer_node <= 8'd0;
    end else begin
      if (ev_head_crc_error || retry_exceeded) begin
        fatal <= 1'b1;
      end
      if (ev_resync_request || ev_resync_answer) begin
        peer_known <= 1'b1;
        peer_node <= ev_resync_node;
      end
    end
  end

  assign conflict = peer_known & (peer_node == cfg_node_id);

  // Drive the mode levels
  // Prepares and their sequence numbers also wait for the RESYNC answer to leave, since the peer drops every
  // flit ahead of it and seeds its counter from the answer.
  logic ready;

  assign ready = configured & (solo | (~resync_wait & (cfg_node_id != 8'd0)));

  always_ff @(posedge clk) begin
    if (rst) begin
      mode_solo <= 1'b0;
      mode_resync_wait <= 1'b1;
      mode_fatal <= 1'b0;
      mode_conflict <= 1'b0;
      stop_prepares <= 1'b1;
      accept_enable <= 1'b0;
      status_bits <= 8'h0;
    end else begin
      mode_solo <= solo;
      mode_resync_wait <= resync_wait | answer_pending;
      mode_fatal <= fatal;
      mode_conflict <= conflict;
      stop_prepares <= fatal | conflict | resync_wait | solo | answer_pending;
      accept_enable <= ready;
      status_bits <= {2'b00, resync_wait, ~link_ready, conflict | (cfg_node_id == 8'd0), fatal, solo, ready};
    end
  end

  assign status_peer_node = peer_node;

  // Count the events, cleared by the command
  logic [15:0] counters [8];
  logic [1:0]  increments [8];

  always_comb begin
    increments[0] = {1'b0, ev_prepare_sent};
    increments[1] = {1'b0, ev_ack_received};
    increments[2] = {1'b0, ev_nack_received};
    increments[3] = {1'b0, ev_ack_sent};
    increments[4] = {1'b0, ev_nack_sent};
    increments[5] = {1'b0, ev_protocol_error} + {1'b0, protocol_error};
    increments[6] = {1'b0, ev_delta_crc_error};
    increments[7] = {1'b0, dn_valid & ~dn_rec[7]};
  end

  always_ff @(posedge clk) begin
    for (int c = 0; c < 8; c++) begin
      if (rst || cmd_clear_counters) begin
        counters[c] <= 16'd0;
      end else begin
        counters[c] <= counters[c] + 16'(increments[c]);
      end
    end
  end

  assign count_prepares_sent = counters[0];
  assign count_acks_received = counters[1];
  assign count_nacks_received = counters[2];
  assign count_acks_sent = counters[3];
  assign count_nacks_sent = counters[4];
  assign count_protocol_errors = counters[5];
  assign count_crc_errors = counters[6];
  assign count_commits = counters[7];

  // Register the parity path's done report
  always_ff @(posedge clk) begin
    if (rst) begin
      dn_valid <= 1'b0;
    end else begin
      dn_valid <= pu_done_valid;
    end
  end

  always_ff @(posedge clk) begin
    dn_rec <= pu_done_record;
  end

  // Hold the next update to drain, with its staging read already issued
  logic        next_valid;
  logic [7:0]  next_rec;
  logic        next_replay;
  logic [31:0] next_stripe;
  logic [7:0]  next_coef;
  logic [6:0]  next_beats_m1;
  logic [7:0]  next_tag;
  logic [7:0]  next_node;
  logic [31:0] next_seq;
  logic        current_valid;
  logic        current_done;
  logic        advance;

  logic        request_busy;

  assign advance = next_valid & (~current_valid | current_done);
  assign request_busy = (dr_req_valid & ~dr_req_ready) | (pr_req_valid & ~pr_req_ready);
  assign dq_ready = (~next_valid | advance) & ~request_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      next_valid <= 1'b0;
    end else if (dq_ready) begin
      next_valid <= dq_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (dq_ready) begin
      next_rec <= dq_rec;
      next_replay <= dq_replay;
      next_stripe <= dq_stripe;
      next_coef <= dq_coef;
      next_beats_m1 <= dq_beats_m1;
      next_tag <= dq_replay ? 8'd0 : dq_tag;
      next_node <= dq_node;
      next_seq <= dq_seq;
    end
  end

  // Issue the staging read as the update is taken
  always_ff @(posedge clk) begin
    if (rst) begin
      dr_req_valid <= 1'b0;
      pr_req_valid <= 1'b0;
    end else begin
      if (dq_ready && dq_valid && !dq_replay) begin
        dr_req_valid <= 1'b1;
      end else if (dr_req_ready) begin
        dr_req_valid <= 1'b0;
      end
      if (dq_ready && dq_valid && dq_replay) begin
        pr_req_valid <= 1'b1;
      end else if (pr_req_ready) begin
        pr_req_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dq_ready && dq_valid) begin
      dr_req_start <= dq_start;
      dr_req_count <= {1'b0, dq_beats_m1, 1'b0} + 9'd2;
      pr_req_start <= dq_peer_start;
      pr_req_count <= {1'b0, dq_beats_m1} + 8'd1;
    end
  end

  // Current update
  logic [7:0]  current_rec;
  logic        current_replay;
  logic [31:0] current_stripe;
  logic [7:0]  current_coef;
  logic [6:0]  current_beats_m1;
  logic [7:0]  current_tag;
  logic [7:0]  current_node;
  logic [31:0] current_seq;
  logic        descriptor_due;
  logic [6:0]  beat;
  logic        q_next;
  logic        push;

  always_ff @(posedge clk) begin
    if (rst) begin
      current_valid <= 1'b0;
    end else if (advance) begin
      current_valid <= 1'b1;
    end else if (current_done) begin
      current_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      current_rec <= next_rec;
      current_replay <= next_replay;
      current_stripe <= next_stripe;
      current_coef <= next_coef;
      current_beats_m1 <= next_beats_m1;
      current_tag <= next_tag;
      current_node <= next_node;
      current_seq <= next_seq;
    end
  end

  // Rebuild Q of a replayed beat from its P delta in two passes of 16 lanes
  // Replays run only after a failover or the peer's RESYNC, so half the lanes of ingress are enough here. The P
  // flit stays at the head of the replay queue until its Q has been pushed, so it needs no copy here.
  localparam int LANES = 16;

  logic               q_pass;
  logic [255:0]       q_flit;
  logic [8*LANES-1:0] q_low;
  logic [8*LANES-1:0] lane_out;
  logic               low_done;

  always_comb begin
    for (int i = 0; i < LANES; i++) begin
      lane_out[8*i +: 8] = pce_pkg::gf_mul(current_coef, low_done ? pr_flit[8*(LANES + i) +: 8] : pr_flit[8*i +: 8]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      low_done <= 1'b0;
    end else if (q_next && !low_done) begin
      low_done <= 1'b1;
    end else if (push) begin
      low_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!low_done) begin
      q_low <= lane_out;
    end
  end

  assign q_flit = {lane_out, q_low};
  assign q_pass = low_done;

  // Produce the next north flit
  logic         skid_valid;
  logic [255:0] push_data;
  logic [63:0]  push_tag;
  logic         last_beat;
  logic         data_valid;
  logic [255:0] data_flit;

  assign last_beat = beat == current_beats_m1;

  always_comb begin
    if (current_replay) begin
      data_valid = q_next ? q_pass : pr_flit_valid;
      data_flit = q_next ? q_flit : pr_flit;
    end else begin
      data_valid = dr_flit_valid;
      data_flit = dr_flit;
    end
  end

  assign push = current_valid & ~skid_valid & (descriptor_due | data_valid);
  assign current_done = push & ~descriptor_due & q_next & last_beat;
  assign dr_flit_ready = push & ~descriptor_due & ~current_replay;
  assign pr_flit_ready = push & ~descriptor_due & current_replay & q_next;

  always_comb begin
    push_tag = 64'h0;
    push_tag[TAG_REPLAY] = current_replay;
    push_tag[TAG_NODE_HI:TAG_NODE_LO] = current_node;
    push_tag[TAG_SEQ_HI:TAG_SEQ_LO] = current_seq;
    push_tag[TAG_RECORD_HI:TAG_RECORD_LO] = current_rec;
    if (descriptor_due) begin
      push_tag[TAG_KIND_HI:TAG_KIND_LO] = PU_DESCRIPTOR;
      push_data = 256'h0;
      push_data[DESC_STRIPE_HI:DESC_STRIPE_LO] = current_stripe;
      push_data[DESC_COEF_HI:DESC_COEF_LO] = current_coef;
      push_data[DESC_BEATS_HI:DESC_BEATS_LO] = current_beats_m1;
      push_data[DESC_TAG_HI:DESC_TAG_LO] = current_tag;
    end else begin
      push_tag[TAG_KIND_HI:TAG_KIND_LO] = q_next ? PU_Q_DELTA : PU_P_DELTA;
      push_tag[TAG_LAST] = q_next & last_beat;
      push_tag[TAG_BEAT_HI:TAG_BEAT_LO] = beat;
      push_data = data_flit;
    end
  end

  // Step through descriptor, P and Q of every beat
  always_ff @(posedge clk) begin
    if (rst) begin
      descriptor_due <= 1'b0;
    end else if (advance) begin
      descriptor_due <= 1'b1;
    end else if (push) begin
      descriptor_due <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      beat <= 7'd0;
      q_next <= 1'b0;
    end else if (push && !descriptor_due) begin
      q_next <= ~q_next;
      if (q_next) begin
        beat <= beat + 7'd1;
      end
    end
  end

  // Report a local drain whose last delta flit has been read from staging
  always_ff @(posedge clk) begin
    if (rst) begin
      drained_valid <= 1'b0;
    end else begin
      drained_valid <= current_done & ~current_replay;
    end
  end

  always_ff @(posedge clk) begin
    drained_rec <= current_rec;
  end

  // North output register with one skid entry, so that pu_ready only steers these two registers
  logic         out_free;
  logic [255:0] skid_data;
  logic [63:0]  skid_tag;

  assign out_free = ~pu_valid | pu_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pu_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      if (out_free) begin
        pu_valid <= skid_valid | push;
      end
      if (skid_valid) begin
        skid_valid <= ~out_free;
      end else begin
        skid_valid <= push & ~out_free;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (out_free) begin
      pu_data <= skid_valid ? skid_data : push_data;
      pu_tag <= skid_valid ? skid_tag : push_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= push_data;
      skid_tag <= push_tag;
    end
  end

endmodule
