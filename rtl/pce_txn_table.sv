// Transaction table

module pce_txn_table (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // configuration and engine mode
  input  logic [7:0]   cfg_node_id,
  input  logic [3:0]   cfg_retry_limit,
  input  logic         mode_solo,
  input  logic         mode_resync_wait,
  input  logic         mode_fatal,
  input  logic         mode_conflict,
  input  logic         failover,
  input  logic         resync_request,
  input  logic         restart_load,
  input  logic [7:0]   restart_epoch,
  output logic         counter_started,
  input  logic         sweep_start,
  output logic         sweep_done,
  output logic         bulk_busy,
  output logic         peer_idle,
  output logic         retry_exceeded,
  output logic         protocol_error,

  // finished local updates from ingress
  input  logic         upd_valid,
  output logic         upd_ready,
  input  logic [31:0]  upd_stripe,
  input  logic [7:0]   upd_coef,
  input  logic [6:0]   upd_beats_m1,
  input  logic [7:0]   upd_tag,
  input  logic [9:0]   upd_start,
  input  logic [31:0]  upd_crc,

  // received messages from the deframer
  input  logic         rx_valid,
  output logic         rx_ready,
  input  logic [2:0]   rx_kind,
  input  logic [31:0]  rx_stripe,
  input  logic [31:0]  rx_seq,
  input  logic [7:0]   rx_node,
  input  logic [6:0]   rx_beats_m1,
  input  logic [7:0]   rx_coef,
  input  logic [7:0]   rx_sender_rec,
  input  logic [9:0]   rx_peer_start,
  input  logic         rx_peer_nospace,
  input  logic [15:0]  rx_notice_valid,
  input  logic [127:0] rx_notice_rec,
  input  logic         rx_ans_valid,
  input  logic         rx_ans_ack,
  input  logic [1:0]   rx_ans_reason,
  input  logic [31:0]  rx_ans_seq,
  input  logic [7:0]   rx_ans_local_rec,
  input  logic [7:0]   rx_ans_peer_rec,
  input  logic         rx_crc_ok,
  input  logic         notice_settled,

  // peer records freed, to the peer staging list
  output logic [1:0]   free_notice_valid,
  output logic [13:0]  free_notice_rec,
  output logic         free_late_valid,
  output logic [6:0]   free_late_rec,
  input  logic         staging_empty,

  // answers to the framer
  output logic         ans_valid,
  input  logic         ans_ready,
  output logic         ans_ack,
  output logic [1:0]   ans_reason,
  output logic [31:0]  ans_seq,
  output logic [7:0]   ans_peer_rec,
  output logic [7:0]   ans_local_rec,

  // prepares to the framer
  output logic         pp_valid,
  input  logic         pp_ready,
  output logic [7:0]   pp_rec,
  output logic [31:0]  pp_stripe,
  output logic [31:0]  pp_seq,
  output logic [6:0]   pp_beats_m1,
  output logic [7:0]   pp_coef,
  output logic [31:0]  pp_dcrc,
  output logic [9:0]   pp_start,

  // commit notices to the framer's queue
  output logic         nq_valid,
  input  logic         nq_ready,
  output logic [7:0]   nq_peer_rec,
  output logic [7:0]   nq_local_rec,
  output logic [31:0]  last_seq,

  // notices sent and abandoned prepares
  input  logic [3:0]   ns_valid,
  input  logic [31:0]  ns_local_rec,
  input  logic [31:0]  ns_peer_rec,
  input  logic         tx_abandoned,

  // drain requests to the commit unit
  output logic         dq_valid,
  input  logic         dq_ready,
  output logic [7:0]   dq_rec,
  output logic         dq_replay,
  output logic [31:0]  dq_stripe,
  output logic [7:0]   dq_coef,
  output logic [6:0]   dq_beats_m1,
  output logic [7:0]   dq_tag,
  output logic [7:0]   dq_node,
  output logic [31:0]  dq_seq,
  output logic [8:0]   dq_peer_start,
  output logic [9:0]   dq_start,

  // local staging free pointer, with wrap bit
  output logic [10:0]  local_free_ptr,

  // updates applied by the parity path
  input  logic         dn_valid,
  input  logic [7:0]   dn_rec,

  // local drains whose delta flits have all been read
  input  logic         drained_valid,
  input  logic [7:0]   drained_rec
);

  // Local record states
  localparam logic [3:0] L_FREE   = 4'd0;
  localparam logic [3:0] L_READY  = 4'd1;
  localparam logic [3:0] L_WAIT   = 4'd2;
  localparam logic [3:0] L_QUEUED = 4'd3;
  localparam logic [3:0] L_SENT   = 4'd4;
  localparam logic [3:0] L_ACKED  = 4'd5;
  localparam logic [3:0] L_DRAIN  = 4'd6;
  localparam logic [3:0] L_DONE   = 4'd7;
  localparam logic [3:0] L_CLEAN  = 4'd8;

  // Peer record states
  localparam logic [2:0] P_FREE      = 3'd0;
  localparam logic [2:0] P_RESOLVE   = 3'd1;
  localparam logic [2:0] P_PENDING   = 3'd2;
  localparam logic [2:0] P_CONFIRMED = 3'd3;
  localparam logic [2:0] P_REPLAY    = 3'd4;
  localparam logic [2:0] P_REPLAYING = 3'd5;
  localparam logic [2:0] P_NOTICED   = 3'd7;

  // Pipeline operations
  localparam logic [2:0] OP_NONE   = 3'd0;
  localparam logic [2:0] OP_PREP   = 3'd1;
  localparam logic [2:0] OP_INSERT = 3'd2;
  localparam logic [2:0] OP_SEND   = 3'd3;
  localparam logic [2:0] OP_DRAIN  = 3'd4;

  // Received message kinds
  localparam logic [2:0] RX_PREPARE = 3'd1;
  localparam logic [2:0] RX_ANSWER  = 3'd2;
  localparam logic [2:0] RX_COMMIT  = 3'd3;
  localparam logic [2:0] RX_RESYNC  = 3'd4;
  localparam logic [2:0] RX_CRC     = 3'd5;

  localparam logic [1:0] REASON_BUSY    = 2'd1;
  localparam logic [1:0] REASON_NOSPACE = 2'd2;
  localparam logic [1:0] REASON_CRC     = 2'd3;

  // Lookup entry: valid, tag (stripe bits 31:8), record, spare
  typedef struct packed {
    logic        valid;
    logic [23:0] tag;
    logic [7:0]  rec;
    logic        spare;
  } entry_t;

  typedef struct packed {
    logic [7:0]  set;
    logic [1:0]  way;
    entry_t      data;
  } lookup_write_t;

  // Every record write writes the low word, and hi_en marks those that write the high word too. A flag for the
  // low word would hold a constant in a register without reset, which synthesis removes while the RTL keeps it.
  typedef struct packed {
    logic [7:0]  rec;
    logic        hi_en;
    logic [63:0] lo;
    logic [63:0] hi;
  } record_write_t;

  typedef struct packed {
    logic [2:0]  kind;
    logic [7:0]  rec;
    logic        has_slot;
    logic [7:0]  set;
    logic [23:0] tag;
    logic [31:0] seq;
    logic [7:0]  node;
    logic [6:0]  beats_m1;
    logic [7:0]  coef;
    logic [7:0]  aux;
    logic [9:0]  start;
    logic        woke;
    logic [1:0]  prep_id;
    logic        crc_known;
    logic        crc_ok;
    logic        own_way;
  } op_t;

  // State write from the RES stage, forwarded to the next operation
  typedef struct packed {
    logic        en;
    logic [7:0]  rec;
    logic [3:0]  state;
  } state_write_t;

  // Record state arrays

  logic [3:0]   local_state [128];
  logic [2:0]   peer_state [128];
  logic [127:0] local_new_seq;
  logic [127:0] local_new_seq_next;
  logic         new_seq4;
  logic [127:0] local_silent;
  logic [127:0] local_noticed;
  logic [127:0] mirror_release;
  logic [6:0]   local_peer_rec [128];
  logic [4:0]   mirror_blocks [128];
  logic [7:0]   peer_loc [128];
  logic [127:0] peer_loc_way;
  logic [127:0] peer_placed;

  // Ring pointers with wrap bit
  logic [7:0]   local_alloc;
  logic [6:0]   alloc_rec;
  logic [127:0] local_staged;
  logic [7:0]   free_rec;
  logic [10:0]  free_ptr;
  logic [127:0] local_drained;
  logic [7:0]   mirror_used;

  // Sequence numbers and peer identity
  logic [31:0]  seq_last;
  logic [31:0]  seq_plus_one;
  logic [31:0]  seen_seq;
  logic [31:0]  seen_plus_one;
  logic         seed_valid;
  logic         seen_valid;
  logic [7:0]   local_node;

  // Engine mode
  logic         solo;
  logic         sweep_active;
  logic [7:0]   sweep_count;
  logic         resync_pending;
  logic         failover_pending;
  logic [3:0]   crc_nack_count;

  // Current received prepare
  logic [1:0]   prep_id;
  logic         cur_pending;
  logic [1:0]   cur_pending_id;
  logic [6:0]   cur_slot;
  logic [31:0]  cur_seq;
  logic [7:0]   cur_sender;

  // Update head register
  logic         head_valid;
  logic         head_wait;
  logic         head_inflight;
  logic [31:0]  head_stripe;
  logic [7:0]   head_coef;
  logic [6:0]   head_beats_m1;
  logic [7:0]   head_tag;
  logic [9:0]   head_start;
  logic [31:0]  head_crc;

  // Pipeline stages
  op_t          s_decode;
  op_t          s1;
  op_t          s2;
  op_t          s3;
  op_t          s4;
  entry_t       entry3 [4];
  entry_t       entry4 [4];
  logic [3:0]   tag_equal4;
  logic [3:0]   state4 [4];
  logic [63:0]  patch_lo4;
  logic [63:0]  patch_hi4;
  logic         patch_lo_valid4;
  logic         patch_hi_valid4;
  logic [7:0]   read_rec3;
  state_write_t forward_a;
  state_write_t forward_b;
  state_write_t forward_older_a;
  state_write_t forward_older_b;
  logic [2:0]   apply_kind;
  logic [7:0]   apply_rec;
  logic         apply_seq_assign;
  logic         apply_insert_done;
  lookup_write_t lookup_last;
  logic         lookup_last_valid;
  record_write_t record_last;
  logic         record_last_valid;
  lookup_write_t lookup_drained;
  logic         lookup_drained_valid;

  // Write queues
  lookup_write_t lookup_queue [4];
  logic [2:0]   lookup_count;
  record_write_t record_queue [4];
  logic [2:0]   record_count;

  // Answer queue
  logic [50:0]  answer_queue [8];
  logic [2:0]   answer_read;
  logic [2:0]   answer_write;
  logic [3:0]   answer_count;

  // Candidate pickers
  logic         clean_pick_valid;
  logic [7:0]   clean_pick;
  logic         send_pick_valid;
  logic [6:0]   send_pick;
  logic         send_cand_valid;
  logic [6:0]   send_cand;
  logic         send_cand_ready;
  logic         send_inflight;
  logic [6:0]   send_inflight_rec;
  logic         replay_pick_valid;
  logic [6:0]   replay_pick;
  logic         replay_cand_valid;
  logic [6:0]   replay_cand;
  logic         replay_cand_ready;
  logic         drain_head_valid;
  logic [6:0]   drain_head;
  logic         drain_inflight;
  logic         drain_blocked;
  logic [2:0]   replay_done_recent;

  // Acknowledgment order of local transactions
  logic [6:0]   ack_queue [128];
  logic [7:0]   ack_read;
  logic [7:0]   ack_write;
  logic         ack_push;
  logic [6:0]   ack_push_rec;
  logic         ack_pop;

  // Failover walk over the local ring
  logic         walk_active;
  logic [7:0]   walk_ptr;
  logic         walk_convert;
  logic         notice_pick_valid;
  logic [6:0]   notice_pick;
  logic         release_pick_valid;
  logic [6:0]   release_pick;

  // Record locator: lookup set, way and beats read from the record macros
  localparam int LOC_DRAIN  = 0;
  localparam int LOC_SEND   = 1;
  localparam int LOC_FREE   = 2;
  localparam int LOC_CLEAN  = 3;
  localparam int LOC_REPLAY = 4;
  localparam int LOC_CLIENTS = 5;

  logic [LOC_CLIENTS-1:0] loc_want;
  logic [7:0]   loc_want_rec [LOC_CLIENTS];
  logic [LOC_CLIENTS-1:0] loc_valid;
  logic [7:0]   loc_rec [LOC_CLIENTS];
  logic [7:0]   loc_set [LOC_CLIENTS];
  logic         loc_way [LOC_CLIENTS];
  logic [6:0]   loc_beats [LOC_CLIENTS];
  logic [LOC_CLIENTS-1:0] loc_hit;
  logic         loc_port;
  logic         loc_issue;
  logic [2:0]   loc_issue_client;
  logic [7:0]   loc_issue_rec;
  logic [1:0]   loc_stage_valid;
  logic [2:0]   loc_stage_client [2];
  logic [7:0]   loc_stage_rec [2];

  // Signals used ahead of their stage
  logic         issue_prep;
  logic         out_lookup_en;
  logic         lookup_enqueue_clean;
  logic [23:0]  entry3_own_tag;
  logic         retry_limit_hit;
  logic         local_room;

  // Prepare, drain and notice output registers
  logic         pp_full;
  logic         pp_settled;
  logic         pp_fits;
  logic         pp_allowed;
  logic         pp_hold;
  logic [7:0]   pp_lock_set;
  logic [23:0]  pp_lock_tag;

  // Memories

  logic [3:0]   lookup_ce;
  logic [3:0]   lookup_we;
  logic [7:0]   lookup_addr [4];
  logic [33:0]  lookup_wdata [4];
  logic [33:0]  lookup_rdata [4];
  logic         record_ce_lo;
  logic         record_we_lo;
  logic         record_ce_hi;
  logic         record_we_hi;
  logic [7:0]   record_addr;
  logic [63:0]  record_wdata_lo;
  logic [63:0]  record_wdata_hi;
  logic [63:0]  record_rdata_lo;
  logic [63:0]  record_rdata_hi;

  pce_sram_256x34 u_lookup_way0 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (lookup_ce[0]),
    .we      (lookup_we[0]),
    .addr    (lookup_addr[0]),
    .wdata   (lookup_wdata[0]),
    .rdata   (lookup_rdata[0])
  );

  pce_sram_256x34 u_lookup_way1 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (lookup_ce[1]),
    .we      (lookup_we[1]),
    .addr    (lookup_addr[1]),
    .wdata   (lookup_wdata[1]),
    .rdata   (lookup_rdata[1])
  );

  pce_sram_256x34 u_lookup_way2 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (lookup_ce[2]),
    .we      (lookup_we[2]),
    .addr    (lookup_addr[2]),
    .wdata   (lookup_wdata[2]),
    .rdata   (lookup_rdata[2])
  );

  pce_sram_256x34 u_lookup_way3 (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (lookup_ce[3]),
    .we      (lookup_we[3]),
    .addr    (lookup_addr[3]),
    .wdata   (lookup_wdata[3]),
    .rdata   (lookup_rdata[3])
  );

  pce_sram_256x64 u_record_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (record_ce_lo),
    .we      (record_we_lo),
    .addr    (record_addr),
    .wdata   (record_wdata_lo),
    .rdata   (record_rdata_lo)
  );

  pce_sram_256x64 u_record_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (record_ce_hi),
    .we      (record_we_hi),
    .addr    (record_addr),
    .wdata   (record_wdata_hi),
    .rdata   (record_rdata_hi)
  );

  // State classes, as flat vectors for the pickers

  logic [127:0] local_is_free;
  logic [127:0] local_is_ready;
  logic [127:0] local_is_done;
  logic [127:0] local_is_clean;
  logic [127:0] peer_is_free;
  logic [127:0] peer_is_confirmed;
  logic [127:0] peer_is_replay;

  always_comb begin
    for (int i = 0; i < 128; i++) begin
      local_is_free[i]     = (local_state[i] == L_FREE);
      local_is_ready[i]    = (local_state[i] == L_READY);
      local_is_done[i]     = (local_state[i] == L_DONE);
      local_is_clean[i]    = (local_state[i] == L_CLEAN);
      peer_is_free[i]      = (peer_state[i] == P_FREE);
      peer_is_confirmed[i] = (peer_state[i] == P_CONFIRMED);
      peer_is_replay[i]    = (peer_state[i] == P_REPLAY);
    end
  end

  // Helper functions

  function automatic logic [7:0] stripe_set(input logic [31:0] stripe);
    stripe_set = stripe[31:24] ^ stripe[23:16] ^ stripe[15:8] ^ stripe[7:0];
  endfunction

  function automatic logic [31:0] set_tag_stripe(input logic [7:0] set, input logic [23:0] tag);
    set_tag_stripe = {tag, set ^ tag[23:16] ^ tag[15:8] ^ tag[7:0]};
  endfunction

  function automatic logic local_live(input logic [3:0] state);
    local_live = (state != L_FREE) && (state != L_CLEAN);
  endfunction

  function automatic logic peer_live(input logic [2:0] state);
    peer_live = (state != P_FREE) && (state != P_RESOLVE) && (state != P_NOTICED);
  endfunction

  // Pick the lowest set bit of a 128-bit vector
  // Works in 16 groups of 8 bits, so that no priority chain is longer than
  // 16 and the index is a mux of the first group's local index.
  function automatic logic [7:0] pick_lowest(input logic [127:0] vector);
    logic [15:0] group_any;
    logic [2:0]  group_low [16];
    logic [15:0] group_first;
    logic [15:0] below;
    logic [3:0]  group;
    logic [2:0]  low;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |vector[8 * g +: 8];
      group_low[g][0] = ~vector[8 * g] & (vector[8 * g + 1] | (~vector[8 * g + 2] & vector[8 * g + 3])
                      | (~vector[8 * g + 2] & ~vector[8 * g + 4] & vector[8 * g + 5])
                      | (~vector[8 * g + 2] & ~vector[8 * g + 4] & ~vector[8 * g + 6] & vector[8 * g + 7]));
      group_low[g][1] = ~vector[8 * g] & ~vector[8 * g + 1]
                      & ((vector[8 * g + 2] | vector[8 * g + 3])
                      | (~vector[8 * g + 4] & ~vector[8 * g + 5] & (vector[8 * g + 6] | vector[8 * g + 7])));
      group_low[g][2] = ~(|vector[8 * g +: 4]);
    end
    below[0] = 1'b0;
    for (int g = 1; g < 16; g++) begin
      below[g] = |(group_any & ((16'd1 << g) - 16'd1));
    end
    group_first = group_any & ~below;
    group = 4'd0;
    low = 3'd0;
    for (int g = 0; g < 16; g++) begin
      group = group | ({4{group_first[g]}} & 4'(g));
      low = low | ({3{group_first[g]}} & group_low[g]);
    end
    pick_lowest = {group_any != 16'd0, group, low};
  endfunction

  // Pick the lowest set bit of eight
  function automatic logic [2:0] pick_lowest8(input logic [7:0] bits);
    pick_lowest8[0] = ~bits[0] & (bits[1] | (~bits[2] & bits[3]) | (~bits[2] & ~bits[4] & bits[5])
                    | (~bits[2] & ~bits[4] & ~bits[6] & bits[7]));
    pick_lowest8[1] = ~bits[0] & ~bits[1] & ((bits[2] | bits[3]) | (~bits[4] & ~bits[5] & (bits[6] | bits[7])));
    pick_lowest8[2] = ~(|bits[3:0]);
  endfunction

  // Pick the first set bit of a 128-bit vector in ring order from start
  // Returns valid, whether the bit lies at or above start, and its index.
  // The group of start is searched twice: its bits from start on come first,
  // and its bits below start last, through the plain group pick.
  function automatic logic [8:0] pick_from(input logic [127:0] vector, input logic [6:0] start);
    logic [15:0] group_any;
    logic [2:0]  group_low [16];
    logic [7:0]  start_bits;
    logic        start_any;
    logic [2:0]  start_low;
    logic [15:0] upper_any;
    logic [15:0] upper_first;
    logic [15:0] lower_first;
    logic [15:0] group_first;
    logic        upper;
    logic [3:0]  group;
    logic [2:0]  low;

    // Find each group's lowest bit
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |vector[8 * g +: 8];
      group_low[g] = pick_lowest8(vector[8 * g +: 8]);
    end

    // Search the start's own group from start on
    start_bits = vector[8 * start[6:3] +: 8];
    for (int i = 0; i < 8; i++) begin
      start_bits[i] = start_bits[i] & (3'(i) >= start[2:0]);
    end
    start_any = |start_bits;
    start_low = pick_lowest8(start_bits);

    // Pick the first group above the start's group, else the first of all
    for (int g = 0; g < 16; g++) begin
      upper_any[g] = group_any[g] & (4'(g) > start[6:3]);
    end
    for (int g = 0; g < 16; g++) begin
      upper_first[g] = upper_any[g] & ~(|(upper_any & ((16'd1 << g) - 16'd1)));
      lower_first[g] = group_any[g] & ~(|(group_any & ((16'd1 << g) - 16'd1)));
    end
    upper = start_any | (upper_any != 16'd0);
    group_first = (upper_any != 16'd0) ? upper_first : lower_first;
    group = 4'd0;
    low = 3'd0;
    for (int g = 0; g < 16; g++) begin
      group = group | ({4{group_first[g]}} & 4'(g));
      low = low | ({3{group_first[g]}} & group_low[g]);
    end

    // Take the start's group first when it has a bit from start on
    if (start_any) begin
      group = start[6:3];
      low = start_low;
    end
    pick_from = {group_any != 16'd0, upper, group, low};
  endfunction

  // Received message decode (DEC stage actions in flops)

  logic         rx_take;
  logic         rx_is_prepare;
  logic         rx_is_crc;
  logic         rx_is_resync;
  logic         answer_port;
  logic         rx_answer_now;
  logic [7:0]   answer_local_rec;
  logic         answer_ack;
  logic [1:0]   answer_reason;
  logic [7:0]   answer_peer_rec;
  logic [6:0]   rx_answer_rec;
  logic         rx_answer_sent;
  logic         answer_sent;
  logic         rx_answer_good;
  logic         notice_port;
  logic         rx_notice_any;
  logic [1:0]   notice_valid;
  logic [7:0]   notice_rec [2];
  logic [127:0] rx_notice_hit;
  logic         rx_notice_error;
  logic [2:0]   notice_pair;
  logic [1:0]   pair_valid;
  logic [7:0]   pair_rec [2];
  logic         pair_more;
  logic         pair_step;
  logic         rx_gate;
  logic [15:0]  notice_line [3];
  logic         crc_now;
  logic         crc_ok;
  logic         crc_act;
  logic         bulk_now;
  logic         pipe_empty;
  logic         dn_local;
  logic         dn_peer;

  assign dn_local = dn_valid & ~dn_rec[7];
  assign dn_peer  = dn_valid & dn_rec[7];

  assign rx_is_prepare = (rx_kind == RX_PREPARE);
  assign rx_is_crc     = (rx_kind == RX_CRC);
  assign rx_is_resync  = (rx_kind == RX_RESYNC);

  // Answers apply to local records that wait for them
  // In solo mode no local record is sent, so answers are ignored there; this
  // also keeps the acknowledgment queue at one write a cycle.
  // Only COMMIT holds a message for its notice pairs, so the answer, notice
  // and CRC takes below leave that logic out
  assign answer_port = ((rx_valid & rx_gate & (rx_kind == RX_ANSWER)) | issue_prep) & rx_ans_valid
                     & ~solo & ~mode_solo;

  // Apply answers, notices and CRC results at DEC, a cycle after the take
  // The lookup address is registered, so a taken prepare reads the lookup a
  // cycle after its issue. Its message's effects on the record states wait
  // for the same cycle, which keeps them in step with the pipeline.
  always_ff @(posedge clk) begin
    if (rst) begin
      rx_answer_now <= 1'b0;
      rx_notice_any <= 1'b0;
      crc_now <= 1'b0;
    end else begin
      rx_answer_now <= answer_port;
      rx_notice_any <= notice_port;
      crc_now <= rx_valid & rx_gate & rx_is_crc;
    end
    answer_local_rec <= rx_ans_local_rec;
    answer_ack <= rx_ans_ack;
    answer_reason <= rx_ans_reason;
    answer_peer_rec <= rx_ans_peer_rec;
    notice_valid <= pair_valid;
    notice_rec[0] <= pair_rec[0];
    notice_rec[1] <= pair_rec[1];
    crc_ok <= rx_crc_ok;
  end

  assign rx_answer_rec  = answer_local_rec[6:0];
  assign rx_answer_sent = answer_sent & ~answer_local_rec[7];
  assign rx_answer_good = rx_answer_now & rx_answer_sent;

  // Take received commit notices two a cycle
  // A COMMIT flit with more than two notices holds rx_ready low until its
  // last pair; only the cycle that takes a pair applies it.

  always_comb begin
    pair_valid = 2'b00;
    pair_rec[0] = 8'd0;
    pair_rec[1] = 8'd0;
    pair_more = 1'b0;
    for (int k = 0; k < 8; k++) begin
      if (notice_pair == 3'(k)) begin
        pair_valid = rx_notice_valid[2 * k +: 2];
        pair_rec[0] = rx_notice_rec[16 * k +: 8];
        pair_rec[1] = rx_notice_rec[16 * k + 8 +: 8];
        pair_more = (rx_kind == RX_COMMIT) && ((rx_notice_valid >> (2 * k + 2)) != 16'd0);
      end
    end
  end

  assign pair_step = rx_valid & rx_gate & pair_more;

  always_ff @(posedge clk) begin
    if (rst) begin
      notice_pair <= 3'd0;
    end else if (rx_take) begin
      notice_pair <= 3'd0;
    end else if (pair_step) begin
      notice_pair <= notice_pair + 3'd1;
    end
  end

  // Decode the pair being applied
  always_comb begin
    rx_notice_hit = '0;
    for (int n = 0; n < 2; n++) begin
      if (notice_valid[n] && notice_rec[n][7]) begin
        rx_notice_hit[notice_rec[n][6:0]] = 1'b1;
      end
    end
  end

  assign notice_port = ((rx_valid & rx_gate & (rx_kind == RX_COMMIT)) | issue_prep) & (|pair_valid);
  assign rx_notice_error = rx_notice_any & ((|(rx_notice_hit & ~peer_is_confirmed))
                         | (notice_valid[0] & ~notice_rec[0][7]) | (notice_valid[1] & ~notice_rec[1][7]));

  // Free the noticed records' ways when the notice reaches RES
  // A notice applied at DEC in cycle d frees its way for every operation at
  // DEC after d: the record turns clean at the end of d + 3, before the next
  // operation's REC stage samples it.
  always_ff @(posedge clk) begin
    if (rst) begin
      for (int k = 0; k < 3; k++) begin
        notice_line[k] <= '0;
      end
    end else begin
      notice_line[0] <= rx_notice_any ? {notice_valid[1] & notice_rec[1][7], notice_rec[1][6:0],
                                         notice_valid[0] & notice_rec[0][7], notice_rec[0][6:0]} : 16'd0;
      notice_line[1] <= notice_line[0];
      notice_line[2] <= notice_line[1];
    end
  end

  // Delta CRC result of the latest prepare
  assign crc_act = crc_now & cur_pending & (cur_pending_id == prep_id);

  // Issue (DEC stage)

  logic [2:0]   lookup_writers;
  logic [2:0]   record_writers;
  logic         lookup_room;
  logic         record_room;
  logic         issue_room;
  logic         issue_drain_local;
  logic         issue_drain_peer;
  logic         issue_send;
  logic         issue_insert;
  logic         rx_prepare_waiting;
  logic         send_allowed;
  logic         table_open;
  op_t          s0;
  logic         event_wake;
  logic         event_free;

  function automatic logic writes_lookup(input op_t op);
    writes_lookup = (op.kind == OP_PREP) || (op.kind == OP_INSERT);
  endfunction

  function automatic logic writes_record(input op_t op);
    writes_record = (op.kind == OP_PREP) || (op.kind == OP_INSERT) || (op.kind == OP_SEND);
  endfunction

  // Count the writers behind the issue stage
  always_comb begin
    lookup_writers = 3'(writes_lookup(s_decode)) + 3'(writes_lookup(s1)) + 3'(writes_lookup(s2))
                   + 3'(writes_lookup(s3));
    record_writers = 3'(writes_record(s_decode)) + 3'(writes_record(s1)) + 3'(writes_record(s2))
                   + 3'(writes_record(s3));
  end

  // Keep room in both write queues for every operation in flight
  // The check is registered, so it counts the queue as it will stand next
  // cycle with every write still to come, and rx_ready does not wait for the
  // pipeline count. A local operation also leaves room for a received
  // prepare behind it, so that prepares are taken as they arrive.
  // The issue stage's own write and the clean are taken last. The registered
  // stages' count is compared with each limit first, and these two only pick
  // among the compares, so the issue decision meets no adder.
  logic       lookup_drain;
  logic       record_drain;
  logic [3:0] lookup_owed;
  logic [3:0] record_owed;
  logic [1:0] lookup_late;
  logic       lookup_tight;
  logic       record_tight;
  logic       local_room_ok;

  assign lookup_owed = 4'(lookup_count) - 4'(lookup_drain) + 4'(lookup_writers) + 4'(writes_lookup(s4));
  assign record_owed = 4'(record_count) - 4'(record_drain) + 4'(record_writers) + 4'(writes_record(s4));
  assign lookup_late = 2'(writes_lookup(s0)) + 2'(lookup_enqueue_clean);

  // Compare the queues as they will stand with the limits of both checks
  always_comb begin
    case (lookup_late)
      2'd0: begin
        lookup_room = lookup_owed <= 4'd3;
        lookup_tight = lookup_owed <= 4'd2;
      end
      2'd1: begin
        lookup_room = lookup_owed <= 4'd2;
        lookup_tight = lookup_owed <= 4'd1;
      end
      default: begin
        lookup_room = lookup_owed <= 4'd1;
        lookup_tight = lookup_owed == 4'd0;
      end
    endcase
    record_room = writes_record(s0) ? (record_owed <= 4'd2) : (record_owed <= 4'd3);
    record_tight = writes_record(s0) ? (record_owed <= 4'd1) : (record_owed <= 4'd2);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_room <= 1'b0;
      local_room_ok <= 1'b0;
    end else begin
      issue_room <= lookup_room & record_room;
      local_room_ok <= lookup_tight & record_tight;
    end
  end

  // Message effects still to apply count as work in the pipeline
  assign pipe_empty = (s_decode.kind == OP_NONE) & ~rx_answer_now & ~rx_notice_any & ~crc_now
                    & (s1.kind == OP_NONE) & (s2.kind == OP_NONE) & (s3.kind == OP_NONE) & (s4.kind == OP_NONE)
                    & (apply_kind == OP_NONE);
  assign table_open = sweep_done & ~sweep_active & ~resync_pending & ~failover_pending & ~walk_active;
  assign send_allowed = ~solo & ~mode_solo & ~mode_fatal & ~mode_conflict & ~mode_resync_wait;

  // Received messages: prepares enter the pipeline, the rest act here
  always_comb begin
    rx_ready = 1'b0;
    if (rx_gate && !pair_more) begin
      if (rx_is_prepare) begin
        rx_ready = issue_room & ~seen_valid & ~seed_valid;
      end else if (rx_is_resync) begin
        rx_ready = ~seen_valid & ~seed_valid;
      end else begin
        rx_ready = 1'b1;
      end
    end
  end

  assign rx_gate = table_open & (answer_count <= 4'd3);

  assign rx_take = rx_valid & rx_ready;
  // Take a prepare without the notice pair logic, which applies only to COMMIT
  assign issue_prep = rx_valid & rx_is_prepare & rx_gate & issue_room & ~seen_valid & ~seed_valid;

  // Local operations take the cycles that received prepares leave
  // A prepare waiting at the receive port blocks them even when it is not
  // taken, so that rx_ready does not sit in front of the local issue logic.
  assign rx_prepare_waiting = rx_valid & rx_is_prepare;

  // Rank the local candidates from registered state alone
  logic ready_drain_local;
  logic ready_drain_peer;
  logic ready_send;
  logic ready_insert;
  logic local_go;

  assign ready_drain_local = ~drain_inflight & ~dq_valid & drain_head_valid & loc_hit[LOC_DRAIN];
  assign ready_drain_peer = ~drain_inflight & ~dq_valid & replay_cand_valid & loc_hit[LOC_REPLAY] & replay_cand_ready;
  assign ready_send = send_allowed & ~send_inflight & ~pp_full & send_cand_valid & loc_hit[LOC_SEND] & send_cand_ready;
  assign ready_insert = head_valid & ~head_wait & ~head_inflight & local_room;
  assign local_go = ~rx_prepare_waiting & table_open & local_room_ok;

  assign issue_drain_local = local_go & ready_drain_local;
  assign issue_drain_peer = local_go & ~ready_drain_local & ready_drain_peer;
  assign issue_send = local_go & ~ready_drain_local & ~ready_drain_peer & ready_send;
  assign issue_insert = local_go & ~ready_drain_local & ~ready_drain_peer & ~ready_send & ready_insert;

  // Form the operation
  // The fields follow the waiting prepare or the first ready local candidate,
  // and only the kind waits for the issue checks, so that the wide select
  // stays short. An operation of kind none carries fields that nothing reads.
  op_t prep_op;
  op_t local_op;

  always_comb begin
    prep_op = '0;
    prep_op.rec      = {1'b1, rx_peer_start[8:2]};
    prep_op.has_slot = ~rx_peer_nospace;
    prep_op.set      = stripe_set(rx_stripe);
    prep_op.tag      = rx_stripe[31:8];
    prep_op.seq      = rx_seq;
    prep_op.node     = rx_node;
    prep_op.beats_m1 = rx_beats_m1;
    prep_op.coef     = rx_coef;
    prep_op.aux      = rx_sender_rec;
    prep_op.start    = rx_peer_start;
    prep_op.prep_id  = prep_id + 2'd1;

    local_op = '0;
    if (ready_drain_local) begin
      local_op.rec      = {1'b0, drain_head};
      local_op.set      = loc_set[LOC_DRAIN];
      local_op.own_way  = loc_way[LOC_DRAIN];
    end else if (ready_drain_peer) begin
      local_op.rec      = {1'b1, replay_cand};
      local_op.set      = loc_set[LOC_REPLAY];
      local_op.own_way  = loc_way[LOC_REPLAY];
    end else if (ready_send) begin
      local_op.rec      = {1'b0, send_cand};
      local_op.set      = loc_set[LOC_SEND];
      local_op.own_way  = loc_way[LOC_SEND];
    end else begin
      local_op.rec      = {1'b0, alloc_rec};
      local_op.set      = stripe_set(head_stripe);
      local_op.tag      = head_stripe[31:8];
      local_op.beats_m1 = head_beats_m1;
      local_op.coef     = head_coef;
      local_op.aux      = head_tag;
      local_op.start    = head_start;
    end

    s0 = rx_prepare_waiting ? prep_op : local_op;
    if (issue_prep) begin
      s0.kind = OP_PREP;
    end else if (issue_drain_local || issue_drain_peer) begin
      s0.kind = OP_DRAIN;
    end else if (issue_send) begin
      s0.kind = OP_SEND;
    end else if (issue_insert) begin
      s0.kind = OP_INSERT;
    end else begin
      s0.kind = OP_NONE;
    end
  end

  // Events that release waiting local work
  // Three flits after a notice the peer holds no stripe for it, which ends
  // the wait of a prepare refused as busy.
  logic settled_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      settled_last <= 1'b1;
    end else begin
      settled_last <= notice_settled;
    end
  end

  assign event_wake = rx_notice_any | dn_peer | (notice_settled & ~settled_last);
  assign event_free = clean_pick_valid & ~clean_pick[7] & lookup_enqueue_clean;

  // Pipeline registers

  always_ff @(posedge clk) begin
    if (rst) begin
      s_decode <= '0;
      s1 <= '0;
      s2 <= '0;
      s3 <= '0;
      s4 <= '0;
    end else begin
      s_decode <= s0;
      s1 <= s_decode;
      s1.woke <= 1'b0;
      s2 <= s1;
      s2.woke <= s1.woke | event_wake | event_free;
      s3 <= s2;
      s3.woke <= s2.woke | event_wake | event_free;
      s4 <= s3;
      s4.woke <= s3.woke | event_wake | event_free;
      if (s3.kind == OP_SEND || s3.kind == OP_DRAIN) begin
        s4.tag <= entry3_own_tag;
      end

      // Attach a delta CRC result to the latest prepare in flight
      if (crc_now && s1.kind == OP_PREP && s1.prep_id == prep_id) begin
        s2.crc_known <= 1'b1;
        s2.crc_ok <= crc_ok;
      end
      if (crc_now && s2.kind == OP_PREP && s2.prep_id == prep_id) begin
        s3.crc_known <= 1'b1;
        s3.crc_ok <= crc_ok;
      end
      if (crc_now && s3.kind == OP_PREP && s3.prep_id == prep_id) begin
        s4.crc_known <= 1'b1;
        s4.crc_ok <= crc_ok;
      end
    end
  end

  // HIT stage: lookup data patched with writes not yet in the macros

  entry_t       entry2 [4];
  logic [3:0]   queue_set_match2;
  logic         drained_set_match2;
  logic [3:0]   queue_live2;
  logic [3:0]   queue_tag_match2;
  logic         drained_tag_match2;
  logic [1:0]   tag_equal2;
  logic [7:0]   read_rec2;
  logic         read_record2;

  // Patch each way with the latest queued write to its set
  // The patch and its tag compare come from flags made at LK, and the lookup
  // data with its own compare enters at the last select, so that no chain of
  // selects or compares sits in front of the record macros' address.
  entry_t       read_entry2 [4];
  entry_t       patch_entry2 [4];
  logic [3:0]   patch_valid2;
  logic [1:0]   patch_equal2;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      patch_valid2[w] = 1'b0;
      patch_entry2[w] = lookup_drained.data;
      if (w < 2) begin
        patch_equal2[w] = drained_tag_match2;
      end
      if (lookup_drained_valid && drained_set_match2 && lookup_drained.way == 2'(w)) begin
        patch_valid2[w] = 1'b1;
      end
      for (int q = 0; q < 4; q++) begin
        if (queue_live2[q] && queue_set_match2[q] && lookup_queue[q].way == 2'(w)) begin
          patch_valid2[w] = 1'b1;
          patch_entry2[w] = lookup_queue[q].data;
          if (w < 2) begin
            patch_equal2[w] = queue_tag_match2[q];
          end
        end
      end
      read_entry2[w] = entry_t'(lookup_rdata[w]);
      entry2[w] = patch_valid2[w] ? patch_entry2[w] : read_entry2[w];
    end
    for (int w = 0; w < 2; w++) begin
      tag_equal2[w] = patch_valid2[w] ? patch_equal2[w] : (read_entry2[w].valid && (read_entry2[w].tag == s2.tag));
    end
  end

  // Record to read: the local lock for a prepare, the operation's own otherwise
  always_comb begin
    read_record2 = (s2.kind == OP_PREP) || (s2.kind == OP_SEND) || (s2.kind == OP_DRAIN);
    read_rec2 = s2.rec;
    if (s2.kind == OP_PREP) begin
      read_rec2 = tag_equal2[0] ? entry2[0].rec : entry2[1].rec;
    end
  end

  // REC stage: latest write forwarded, record states sampled

  entry_t       entry3_patched [4];
  logic [3:0]   state3_next [4];
  logic [63:0]  patch_lo3;
  logic [63:0]  patch_hi3;
  logic         patch_lo_valid3;
  logic         patch_hi_valid3;

  logic         last_out4;
  logic         last_out_set3;
  logic         last_clean_set3;
  logic [3:0]   last_patch3;
  logic [3:0]   last_local_state3;
  logic [3:0]   last_peer_state3;

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      entry3[w] <= entry2[w];
    end
    read_rec3 <= read_rec2;
  end

  // Compare the set with the lookup write being made now, a stage ahead
  always_ff @(posedge clk) begin
    last_out_set3 <= (s4.set == s2.set);
    last_clean_set3 <= (loc_set[LOC_CLEAN] == s2.set);
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      last_patch3[w] = lookup_last_valid && (last_out4 ? last_out_set3 : last_clean_set3)
                     && lookup_last.way == 2'(w);
      entry3_patched[w] = last_patch3[w] ? lookup_last.data : entry3[w];
    end
    entry3_own_tag = entry3_patched[{s3.rec[7], s3.own_way}].tag;
  end

  // Sample the state of every way's record
  // The state of the last written entry's record is read in parallel, so
  // the patch select follows the record state muxes.
  always_comb begin
    last_local_state3 = lookup_last.data.rec[7] ? L_FREE : local_state[lookup_last.data.rec[6:0]];
    last_peer_state3 = lookup_last.data.rec[7] ? {1'b0, peer_state[lookup_last.data.rec[6:0]]} : 4'd0;
    for (int w = 0; w < 4; w++) begin
      if (w < 2) begin
        state3_next[w] = entry3[w].rec[7] ? L_FREE : local_state[entry3[w].rec[6:0]];
        if (last_patch3[w]) begin
          state3_next[w] = last_local_state3;
        end
      end else begin
        state3_next[w] = entry3[w].rec[7] ? {1'b0, peer_state[entry3[w].rec[6:0]]} : 4'd0;
        if (last_patch3[w]) begin
          state3_next[w] = last_peer_state3;
        end
      end
    end
  end

  // Check that each peer entry is its record's present place
  // A freed peer record is given again without cleaning its old entry, so an entry counts only where the
  // record was last inserted. The entry written a cycle ago is always in place.
  logic [3:2] placed3;
  logic [3:2] placed4;

  always_comb begin
    for (int w = 2; w < 4; w++) begin
      placed3[w] = last_patch3[w] || (peer_placed[entry3[w].rec[6:0]] && peer_loc[entry3[w].rec[6:0]] == s3.set
                                      && peer_loc_way[entry3[w].rec[6:0]] == 1'(w - 2));
    end
  end

  always_ff @(posedge clk) begin
    placed4 <= placed3;
  end

  // Find record writes that the record read missed
  always_comb begin
    patch_lo3 = '0;
    patch_hi3 = '0;
    patch_lo_valid3 = 1'b0;
    patch_hi_valid3 = 1'b0;
    for (int q = 0; q < 4; q++) begin
      if (3'(q) < record_count && record_queue[q].rec == read_rec3) begin
        patch_lo3 = record_queue[q].lo;
        patch_lo_valid3 = 1'b1;
        if (record_queue[q].hi_en) begin
          patch_hi3 = record_queue[q].hi;
          patch_hi_valid3 = 1'b1;
        end
      end
    end
  end

  // Compare the next operation with the write and decision being made now
  // The lookup and record writes of this cycle become lookup_last and
  // record_last, and an outcome's first state write always names the
  // operation's own record, so these compares are taken from flops a cycle
  // ahead of RES.
  logic [23:0] tag3_next;
  logic        node_lower3;
  logic        node_lower4;
  logic        last_record_rec4;
  logic        last_prep4;
  logic        patch_lower_queue4;
  logic        patch_lower_prep4;
  logic        patch_lower_next4;
  logic        patch_lower4;
  logic        patch_lower3;

  // Compare every queued record write's number in parallel, then select
  // like patch_lo3
  always_comb begin
    patch_lower3 = 1'b0;
    for (int q = 0; q < 4; q++) begin
      if (3'(q) < record_count && record_queue[q].rec == read_rec3) begin
        patch_lower3 = peer_lower_than(s3.seq, record_queue[q].lo[31:0], node_lower3);
      end
    end
  end

  // Peer below the local number in serial order, ties broken by node
  // Numbers exactly 2^31 apart, where serial order is undefined, count as a tie.
  function automatic logic peer_lower_than(input logic [31:0] peer_seq, input logic [31:0] local_seq,
                                           input logic node_lower);
    logic [31:0] diff;
    diff = peer_seq - local_seq;
    peer_lower_than = (peer_seq[30:0] == local_seq[30:0]) ? node_lower : diff[31];
  endfunction

  // The last record write carries the deciding operation's own number for a
  // prepare and the counter's next value for an insert or a send
  assign node_lower3 = (s3.node < cfg_node_id);
  logic        last_out_set4;
  logic        last_clean_set4;
  logic        last_out_tag4;
  logic [3:0]  forward_a_rec4;
  logic [3:0]  forward_older_a_rec4;

  assign tag3_next = (s3.kind == OP_SEND || s3.kind == OP_DRAIN) ? entry3_own_tag : s3.tag;

  always_ff @(posedge clk) begin
    node_lower4 <= node_lower3;
    last_record_rec4 <= (s4.rec == read_rec3);
    last_prep4 <= (s4.kind == OP_PREP);
    patch_lower_queue4 <= patch_lower3;
    patch_lower_prep4 <= peer_lower_than(s3.seq, s4.seq, node_lower3);
    patch_lower_next4 <= peer_lower_than(s3.seq, seq_plus_one, node_lower3);
    last_out4 <= out_lookup_en;
    last_out_set4 <= (s4.set == s3.set);
    last_clean_set4 <= (loc_set[LOC_CLEAN] == s3.set);
    last_out_tag4 <= (s4.tag == tag3_next);
    for (int w = 0; w < 4; w++) begin
      forward_a_rec4[w] <= (s4.rec == entry3_patched[w].rec);
      forward_older_a_rec4[w] <= (forward_a.rec == entry3_patched[w].rec);
    end
  end

  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      entry4[w] <= entry3_patched[w];
      state4[w] <= state3_next[w];
    end
    patch_lo4 <= patch_lo3;
    patch_hi4 <= patch_hi3;
    patch_lo_valid4 <= patch_lo_valid3;
    patch_hi_valid4 <= patch_hi_valid3;
  end

  // Compare tags at REC, one stage ahead of the decision
  always_ff @(posedge clk) begin
    for (int w = 0; w < 4; w++) begin
      tag_equal4[w] <= entry3_patched[w].valid && (entry3_patched[w].tag == tag3_next);
    end
  end

  // RES stage

  entry_t       entry_final [4];
  logic [3:0]   hit_final;
  logic [3:0]   state_final [4];
  logic [3:0]   live_final;
  logic [3:0]   taken_final;
  logic [63:0]  record_lo;
  logic [63:0]  record_hi;
  logic         record_lo_patched;

  // Apply the writes and state changes of the two operations ahead
  // Every record compare runs from flops in parallel; only the select of the
  // patched way follows them.
  logic [3:0] last_patch;
  logic       last_set_equal;

  assign last_set_equal = last_out4 ? last_out_set4 : last_clean_set4;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      logic match_older_a;
      logic match_older_b;
      logic match_a;
      logic match_b;
      last_patch[w] = lookup_last_valid && last_set_equal && lookup_last.way == 2'(w);
      entry_final[w] = entry4[w];
      hit_final[w] = tag_equal4[w];
      state_final[w] = state4[w];
      match_older_a = forward_older_a_rec4[w];
      match_older_b = (forward_older_b.rec == entry4[w].rec);
      match_a = forward_a_rec4[w];
      match_b = (forward_b.rec == entry4[w].rec);
      if (last_patch[w]) begin
        entry_final[w] = lookup_last.data;
        hit_final[w] = lookup_last.data.valid && last_out4 && last_out_tag4;
        match_older_a = (forward_older_a.rec == lookup_last.data.rec);
        match_older_b = (forward_older_b.rec == lookup_last.data.rec);
        match_a = (forward_a.rec == lookup_last.data.rec);
        match_b = (forward_b.rec == lookup_last.data.rec);
      end
      if (forward_older_a.en && match_older_a) begin
        state_final[w] = forward_older_a.state;
      end
      if (forward_older_b.en && match_older_b) begin
        state_final[w] = forward_older_b.state;
      end
      if (forward_a.en && match_a) begin
        state_final[w] = forward_a.state;
      end
      if (forward_b.en && match_b) begin
        state_final[w] = forward_b.state;
      end
      if (w < 2) begin
        live_final[w] = entry_final[w].valid && !entry_final[w].rec[7] && local_live(state_final[w]);
        taken_final[w] = entry_final[w].valid && !entry_final[w].rec[7] && (state_final[w] != L_FREE);
      end else begin
        live_final[w] = entry_final[w].valid && entry_final[w].rec[7] && (last_patch[w] || placed4[w])
                      && peer_live(state_final[w][2:0]);
        taken_final[w] = entry_final[w].valid && entry_final[w].rec[7] && (last_patch[w] || placed4[w])
                       && (state_final[w][2:0] != P_FREE);
      end
    end
  end

  // Record data with pending writes applied
  always_comb begin
    record_lo = patch_lo_valid4 ? patch_lo4 : record_rdata_lo;
    record_hi = patch_hi_valid4 ? patch_hi4 : record_rdata_hi;
    record_lo_patched = patch_lo_valid4;
    patch_lower4 = patch_lower_queue4;
    if (record_last_valid && last_record_rec4) begin
      record_lo = record_last.lo;
      record_lo_patched = 1'b1;
      patch_lower4 = last_prep4 ? patch_lower_prep4 : patch_lower_next4;
      if (record_last.hi_en) begin
        record_hi = record_last.hi;
      end
    end
  end

  // Locks found on the stripe
  logic         local_hit4;
  logic [7:0]   local_rec4;
  logic [3:0]   local_state4;
  logic         local_any4;
  logic         peer_hit4;
  logic [2:0]   peer_state4;
  logic [1:0]   local_way_free4;
  logic [1:0]   peer_way_free4;

  always_comb begin
    local_hit4 = (hit_final[0] & live_final[0]) | (hit_final[1] & live_final[1]);
    local_rec4 = (hit_final[0] & live_final[0]) ? entry_final[0].rec : entry_final[1].rec;
    local_state4 = (hit_final[0] & live_final[0]) ? state_final[0] : state_final[1];
    local_any4 = (hit_final[0] & taken_final[0]) | (hit_final[1] & taken_final[1]);
    peer_hit4 = (hit_final[2] & live_final[2]) | (hit_final[3] & live_final[3]);
    peer_state4 = (hit_final[2] & live_final[2]) ? state_final[2][2:0] : state_final[3][2:0];
    local_way_free4 = ~taken_final[1:0];
    peer_way_free4 = ~taken_final[3:2];
  end

  // Resolve a received prepare
  logic         res_refuse;
  logic [1:0]   res_reason;
  logic         res_protocol_error;
  logic         res_insert;
  logic         res_insert_way;
  logic         res_confirm;
  logic         res_local_wait;
  logic         res_crc_known;
  logic         res_crc_ok;

  assign res_crc_known = s4.crc_known | (crc_now & (s4.prep_id == prep_id));
  assign res_crc_ok = s4.crc_known ? s4.crc_ok : crc_ok;

  pce_resolver u_resolver (
    .refuse_all        (mode_fatal | mode_conflict),
    .has_slot          (s4.has_slot),
    .local_hit         (local_hit4),
    .local_state       (local_state4),
    .local_seq_read    (record_rdata_lo[31:0]),
    .patch_lower       (patch_lower4),
    .local_seq_patched (record_lo_patched),
    .peer_hit          (peer_hit4),
    .peer_state        (peer_state4),
    .peer_way_free     (peer_way_free4),
    .rx_seq            (s4.seq),
    .node_lower        (node_lower4),
    .crc_known         (res_crc_known),
    .crc_ok            (res_crc_ok),
    .refuse            (res_refuse),
    .reason            (res_reason),
    .protocol_error    (res_protocol_error),
    .insert            (res_insert),
    .insert_way        (res_insert_way),
    .confirm           (res_confirm),
    .local_wait        (res_local_wait)
  );

  // Outcome of every operation kind
  lookup_write_t out_lookup;
  logic          out_record_en;
  record_write_t out_record;
  state_write_t  out_state_a;
  state_write_t  out_state_b;
  logic          out_answer_en;
  logic [50:0]   out_answer;
  logic          out_pp_load;
  logic          out_pp_withdraw;
  logic          out_dq_load;
  logic          out_drain_blocked;
  logic          out_insert_done;
  logic          out_seq_assign;
  logic [31:0]   seq_next_value;
  logic          res_woke;
  logic [31:0]   res_stripe;

  assign seq_next_value = seq_plus_one;
  assign res_woke = s4.woke | event_wake | event_free;
  assign res_stripe = set_tag_stripe(s4.set, s4.tag);

  // Prepare the record write of every operation kind
  // The word depends on the kind alone and the decision only marks it valid.
  // record_last and a queue slot are read only while marked valid, so the
  // word of an operation that writes no record does not matter.
  always_comb begin
    out_record = '0;
    out_record.rec = s4.rec;
    case (s4.kind)
      OP_PREP: begin
        out_record.lo = {7'd0, s4.coef, s4.beats_m1, s4.start, s4.seq};
        out_record.hi_en = 1'b1;
        out_record.hi = {7'd0, s4.node, res_insert_way, s4.set, s4.aux, 32'd0};
      end
      OP_INSERT: begin
        out_record.lo = {7'd0, s4.coef, s4.beats_m1, s4.start, seq_next_value};
        out_record.hi_en = 1'b1;
        // The update head holds its delta CRC until the insert is done
        out_record.hi = {15'd0, ~local_way_free4[0], s4.set, s4.aux, head_crc};
      end
      default: begin
        out_record.lo = {record_lo[63:32], seq_next_value};
      end
    endcase
  end

  // Prepare the lookup write of both kinds that make one
  // As with the record word, the decision only marks it valid, so the queue
  // and lookup_last take the word by the kind alone.
  always_comb begin
    out_lookup.set = s4.set;
    out_lookup.way = (s4.kind == OP_PREP) ? {1'b1, res_insert_way} : {1'b0, ~local_way_free4[0]};
    out_lookup.data = '{valid: 1'b1, tag: s4.tag, rec: s4.rec, spare: 1'b0};
  end

  always_comb begin
    out_lookup_en = 1'b0;
    out_record_en = 1'b0;
    out_state_a = '0;
    out_state_b = '0;
    out_answer_en = 1'b0;
    out_answer = '0;
    out_pp_load = 1'b0;
    out_pp_withdraw = 1'b0;
    out_dq_load = 1'b0;
    out_drain_blocked = 1'b0;
    out_insert_done = 1'b0;
    out_seq_assign = 1'b0;
    case (s4.kind)
      OP_PREP: begin
        // A known CRC result either confirms or refuses, so the answer waits for no confirm term
        out_answer_en = res_refuse | res_crc_known;
        // Queue the reason and record as they stand, since the framer sends the reason of a NACK and the record of
        // an ACK only
        out_answer = {res_confirm, res_reason, s4.seq, s4.aux, s4.rec};
        if (s4.has_slot) begin
          out_state_a.en = 1'b1;
          out_state_a.rec = s4.rec;
          out_state_a.state = res_refuse ? {1'b0, P_FREE} : (res_confirm ? {1'b0, P_CONFIRMED} : {1'b0, P_PENDING});
        end
        if (res_insert) begin
          out_lookup_en = 1'b1;
          out_record_en = 1'b1;
        end
        if (res_local_wait) begin
          out_state_b.en = 1'b1;
          out_state_b.rec = local_rec4;
          out_state_b.state = L_WAIT;
          out_pp_withdraw = (local_state4 == L_QUEUED);
        end
      end
      OP_INSERT: begin
        if (!local_any4 && local_way_free4 != 2'b00) begin
          out_insert_done = 1'b1;
          out_seq_assign = 1'b1;
          out_lookup_en = 1'b1;
          out_record_en = 1'b1;
          out_state_a.en = 1'b1;
          out_state_a.rec = s4.rec;
          if (solo || mode_solo) begin
            out_state_a.state = L_ACKED;
          end else if (peer_hit4) begin
            out_state_a.state = res_woke ? L_READY : L_WAIT;
          end else begin
            out_state_a.state = L_READY;
          end
        end
      end
      OP_SEND: begin
        out_state_a.en = 1'b1;
        out_state_a.rec = s4.rec;
        if (peer_hit4) begin
          out_state_a.state = res_woke ? L_READY : L_WAIT;
        end else begin
          out_state_a.state = L_QUEUED;
          out_pp_load = 1'b1;
          if (new_seq4) begin
            out_seq_assign = 1'b1;
            out_record_en = 1'b1;
          end
        end
      end
      OP_DRAIN: begin
        // A local drain waits while a replayed peer transaction holds the stripe
        if (!s4.rec[7] && peer_hit4) begin
          out_drain_blocked = 1'b1;
        end else begin
          out_dq_load = 1'b1;
          out_state_a.en = 1'b1;
          out_state_a.rec = s4.rec;
          out_state_a.state = s4.rec[7] ? {1'b0, P_REPLAYING} : L_DRAIN;
        end
      end
      default: begin
      end
    endcase
  end

  // Register the outcome
  // The record arrays take a decision one cycle after RES, so that their
  // 256 decoders do not follow the resolver. Both decisions not yet seen by
  // the REC stage sample are forwarded to RES.
  always_ff @(posedge clk) begin
    if (rst) begin
      forward_a <= '0;
      forward_b <= '0;
      forward_older_a <= '0;
      forward_older_b <= '0;
      apply_kind <= OP_NONE;
      apply_seq_assign <= 1'b0;
      apply_insert_done <= 1'b0;
    end else begin
      forward_a <= out_state_a;
      forward_b <= out_state_b;
      forward_older_a <= forward_a;
      forward_older_b <= forward_b;
      apply_kind <= s4.kind;
      apply_seq_assign <= out_seq_assign;
      apply_insert_done <= out_insert_done;
    end
    apply_rec <= s4.rec;
  end

  // Lookup write queue and cleaning of freed records

  lookup_write_t clean_write;
  logic          lookup_read;

  assign lookup_read = (s_decode.kind != OP_NONE);
  assign lookup_drain = ~sweep_active & ~lookup_read & (lookup_count != 3'd0);
  // Clean only while the queue keeps room for every write in flight
  // The issue stage counts as a writer, so that the check waits for no
  // issue decision
  assign lookup_enqueue_clean = clean_pick_valid & loc_hit[LOC_CLEAN] & ~writes_lookup(s4)
                              & ((4'(lookup_count) + 4'(writes_lookup(s_decode)) + 4'(writes_lookup(s1))
                                  + 4'(writes_lookup(s2)) + 4'(writes_lookup(s3)) + 4'd1) <= 4'd3);

  always_comb begin
    clean_write.set = loc_set[LOC_CLEAN];
    clean_write.way = {clean_pick[7], loc_way[LOC_CLEAN]};
    clean_write.data = '0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lookup_count <= 3'd0;
      lookup_last_valid <= 1'b0;
      lookup_drained_valid <= 1'b0;
    end else begin
      // Write the free slot, decoded from the count alone
      // The free slot takes a word even when no lookup write is made, since it
      // then stays beyond the count; the decisions only count the write.
      for (int q = 0; q < 4; q++) begin
        if (lookup_drain ? (lookup_count == 3'(q + 1)) : (lookup_count == 3'(q))) begin
          lookup_queue[q] <= writes_lookup(s4) ? out_lookup : clean_write;
        end else if (lookup_drain && q < 3) begin
          lookup_queue[q] <= lookup_queue[(q + 1) % 4];
        end
      end
      lookup_count <= lookup_count - 3'(lookup_drain) + 3'(out_lookup_en | lookup_enqueue_clean);
      lookup_last_valid <= out_lookup_en | lookup_enqueue_clean;
      lookup_last <= writes_lookup(s4) ? out_lookup : clean_write;
      lookup_drained_valid <= lookup_drain;
      lookup_drained <= lookup_queue[0];
    end
  end

  // Compare the queued writes' sets with HIT's set a stage early, at LK
  // HIT's next operation is the one at LK now (s2 takes s1 every cycle), and each slot's next word follows from the
  // same selects as the queue's own, so the flags equal the compares that HIT would make. The record macros'
  // address then waits for no set compare (run 032: s2's set to a record macro's addr_in, -45.4 ps at global route).
  always_ff @(posedge clk) begin
    for (int q = 0; q < 4; q++) begin
      if (lookup_drain ? (lookup_count == 3'(q + 1)) : (lookup_count == 3'(q))) begin
        queue_set_match2[q] <= writes_lookup(s4) ? (out_lookup.set == s1.set) : (clean_write.set == s1.set);
      end else if (lookup_drain && q < 3) begin
        queue_set_match2[q] <= lookup_queue[(q + 1) % 4].set == s1.set;
      end else begin
        queue_set_match2[q] <= lookup_queue[q].set == s1.set;
      end
    end
    drained_set_match2 <= lookup_queue[0].set == s1.set;
  end

  // Mark the slots that hold a write and the words that match LK's tag
  // These follow the count and the queue's own selects, so HIT reads them in
  // place of the count compare and the tag compare of the queued words. Every
  // lookup write carries the tag of its operation at RES.
  logic [3:0] queue_tag_now;
  logic       lookup_write;

  assign lookup_write = out_lookup_en | lookup_enqueue_clean;

  always_comb begin
    for (int q = 0; q < 4; q++) begin
      queue_tag_now[q] = lookup_queue[q].data.valid && (lookup_queue[q].data.tag == s1.tag);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_live2 <= 4'd0;
    end else begin
      for (int q = 0; q < 4; q++) begin
        if (lookup_drain) begin
          queue_live2[q] <= (lookup_count > 3'(q + 1)) | (lookup_write & (lookup_count == 3'(q + 1)));
        end else begin
          queue_live2[q] <= (lookup_count > 3'(q)) | (lookup_write & (lookup_count == 3'(q)));
        end
      end
    end
    for (int q = 0; q < 4; q++) begin
      if (lookup_drain ? (lookup_count == 3'(q + 1)) : (lookup_count == 3'(q))) begin
        queue_tag_match2[q] <= writes_lookup(s4) & (s4.tag == s1.tag);
      end else if (lookup_drain && q < 3) begin
        queue_tag_match2[q] <= queue_tag_now[(q + 1) % 4];
      end else begin
        queue_tag_match2[q] <= queue_tag_now[q];
      end
    end
    drained_tag_match2 <= queue_tag_now[0];
  end

  // Drive the lookup macros: sweep, read, or one queued write
  // Every input comes from flops, since the read is made at DEC.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      lookup_ce[w] = 1'b0;
      lookup_we[w] = 1'b0;
      lookup_addr[w] = s_decode.set;
      lookup_wdata[w] = '0;
      if (sweep_active) begin
        lookup_ce[w] = 1'b1;
        lookup_we[w] = 1'b1;
        lookup_addr[w] = sweep_count;
      end else if (lookup_read) begin
        lookup_ce[w] = 1'b1;
      end else if (lookup_drain && lookup_queue[0].way == 2'(w)) begin
        lookup_ce[w] = 1'b1;
        lookup_we[w] = 1'b1;
        lookup_addr[w] = lookup_queue[0].set;
        lookup_wdata[w] = lookup_queue[0].data;
      end
    end
  end

  // Record write queue

  assign record_drain = ~read_record2 & (record_count != 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      record_count <= 3'd0;
      record_last_valid <= 1'b0;
    end else begin
      // Write the prepared word to the free slot, decoded from the count alone
      // The free slot takes the word even when the operation writes no
      // record, since it then stays beyond the count; the decision only
      // counts the write.
      for (int q = 0; q < 4; q++) begin
        if (record_drain ? (record_count == 3'(q + 1)) : (record_count == 3'(q))) begin
          record_queue[q] <= out_record;
        end else if (record_drain && q < 3) begin
          record_queue[q] <= record_queue[(q + 1) % 4];
        end
      end
      record_count <= record_count - 3'(record_drain) + 3'(out_record_en);
      record_last_valid <= out_record_en;
      record_last <= out_record;
    end
  end

  always_comb begin
    record_addr = read_record2 ? read_rec2 : (record_drain ? record_queue[0].rec : loc_issue_rec);
    record_ce_lo = read_record2 | record_drain | loc_issue;
    record_ce_hi = read_record2 | (record_drain & record_queue[0].hi_en) | loc_issue;
    record_we_lo = ~read_record2 & record_drain;
    record_we_hi = ~read_record2 & record_drain & record_queue[0].hi_en;
    record_wdata_lo = record_queue[0].lo;
    record_wdata_hi = record_queue[0].hi;
  end

  // Peer record of each local record

  always_ff @(posedge clk) begin
    // Take the peer's record from every ACK
    // A conforming peer acknowledges only a sent record, so the state check
    // is left out of this write enable to keep it short.
    if (rx_answer_now && answer_ack && !answer_local_rec[7]) begin
      local_peer_rec[rx_answer_rec] <= answer_peer_rec[6:0];
    end
  end

  // Local record states

  logic [127:0] ns_hit;
  logic         bulk_resync;
  logic         bulk_failover;

  always_comb begin
    ns_hit = '0;
    for (int i = 0; i < 4; i++) begin
      if (ns_valid[i] && !ns_local_rec[8 * i + 7]) begin
        ns_hit[ns_local_rec[8 * i +: 7]] = 1'b1;
      end
    end
  end

  assign bulk_now = (resync_pending | failover_pending) & pipe_empty & ~send_inflight & ~drain_inflight;
  assign bulk_resync = bulk_now & resync_pending;
  assign bulk_failover = bulk_now & failover_pending;

  // Next state of one local record
  // The array and the send candidate's registered check both use it, so that
  // the check is exact without a 128-way mux in the issue logic.
  function automatic logic [3:0] local_state_next(input logic [6:0] i, input logic [3:0] old);
    logic [3:0] state;
    logic [3:0] answer_state;
    logic [3:0] decided_state;
    logic       answer;
    logic       leave;
    logic       done;
    logic       noticed;
    logic       decided;
    logic       wake;
    logic       cleaned;

    // Decode every event from the registered state
    // At most one of these applies to a record in any cycle, apart from
    // a wake that follows a decision or an answer.
    answer = rx_answer_now && !answer_local_rec[7] && rx_answer_rec == i && old == L_SENT;
    leave = pp_valid && pp_ready && pp_rec[6:0] == i;
    done = dn_local && dn_rec[6:0] == i && old == L_DRAIN;
    noticed = ns_hit[i] && old == L_DONE;
    cleaned = lookup_enqueue_clean && clean_pick == {1'b0, i};
    decided = (forward_a.en && forward_a.rec == {1'b0, i}) || (forward_b.en && forward_b.rec == {1'b0, i});
    decided_state = (forward_b.en && forward_b.rec == {1'b0, i}) ? forward_b.state : forward_a.state;
    if (answer_ack) begin
      answer_state = L_ACKED;
    end else if (answer_reason == REASON_CRC && !retry_limit_hit) begin
      answer_state = L_READY;
    end else if (answer_reason == REASON_NOSPACE || (answer_reason == REASON_BUSY && notice_settled)) begin
      answer_state = L_READY;
    end else begin
      answer_state = L_WAIT;
    end
    // Notices of a header come before its answer, so they wake no record
    // that this answer sends to wait
    wake = event_wake && (decided ? (decided_state == L_WAIT) : (!answer && old == L_WAIT));

    // Select the next state
    state = old;
    if (decided) begin
      state = decided_state;
    end else if (answer) begin
      state = answer_state;
    end else if (leave) begin
      state = L_SENT;
    end else if (done) begin
      state = (solo || mode_solo || local_silent[i]) ? L_CLEAN : L_DONE;
    end else if (noticed) begin
      state = L_CLEAN;
    end else if (cleaned) begin
      state = L_FREE;
    end
    if (wake) begin
      state = L_READY;
    end

    // Bulk actions of RESYNC and failover
    // The pipeline is empty and no message is taken, so only a finished
    // drain or a notice sent can meet them.
    if (bulk_resync) begin
      if (old == L_READY || old == L_WAIT || old == L_QUEUED || old == L_SENT || old == L_ACKED) begin
        state = L_READY;
      end
      if (old == L_DONE || done) begin
        state = L_CLEAN;
      end
    end
    if (walk_convert && walk_ptr[6:0] == i) begin
      state = L_ACKED;
    end
    if (bulk_failover) begin
      if (old == L_DONE || done) begin
        state = L_CLEAN;
      end
    end
    local_state_next = state;
  endfunction

  // Check the answered record's state a cycle ahead
  // The answer's record is registered from the deframer's, so its state is
  // taken from the next-state logic now, and the answer's effects wait for
  // no 128-way select.
  always_ff @(posedge clk) begin
    if (rst) begin
      answer_sent <= 1'b0;
    end else begin
      answer_sent <= (local_state_next(rx_ans_local_rec[6:0], local_state[rx_ans_local_rec[6:0]]) == L_SENT);
    end
  end

  // New sequence numbers after RESYNC
  always_comb begin
    for (int i = 0; i < 128; i++) begin
      local_new_seq_next[i] = local_new_seq[i];
      if (bulk_resync && (local_state[i] != L_FREE) && (local_state[i] != L_CLEAN)
          && (local_state[i] != L_DRAIN) && (local_state[i] != L_DONE)) begin
        local_new_seq_next[i] = 1'b1;
      end else if (apply_seq_assign && apply_kind == OP_SEND && apply_rec == {1'b0, 7'(i)}) begin
        local_new_seq_next[i] = 1'b0;
      end else if (apply_insert_done && apply_rec == {1'b0, 7'(i)}) begin
        local_new_seq_next[i] = 1'b0;
      end
    end
  end

  // Read the new-number flag of the next RES operation
  // RES reads the flag from a register loaded a cycle ahead, so that the
  // 128-way select does not precede the counter update. The select reads the
  // registered flags and applies only the assignment made now, because a bulk
  // RESYNC waits for an empty pipeline and so never meets an operation at REC.
  logic new_seq_cleared;

  assign new_seq_cleared = ((apply_seq_assign && apply_kind == OP_SEND) || apply_insert_done)
                         && apply_rec == {1'b0, s3.rec[6:0]};

  always_ff @(posedge clk) begin
    if (rst) begin
      new_seq4 <= 1'b0;
    end else begin
      new_seq4 <= local_new_seq[s3.rec[6:0]] & ~new_seq_cleared;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 128; i++) begin
        local_state[i] <= L_FREE;
      end
      local_new_seq <= '0;
      local_silent <= '0;
      local_noticed <= '0;
      mirror_release <= '0;
    end else begin
      for (int i = 0; i < 128; i++) begin
        local_state[i] <= local_state_next(7'(i), local_state[i]);
      end

      // Take new sequence numbers
      local_new_seq <= local_new_seq_next;

      // Drains that finish without a notice
      for (int i = 0; i < 128; i++) begin
        if (bulk_resync && local_state[i] == L_DRAIN) begin
          local_silent[i] <= 1'b1;
        end else if (apply_insert_done && apply_rec == {1'b0, 7'(i)}) begin
          local_silent[i] <= 1'b0;
        end
      end

      // Notices handed to the framer
      for (int i = 0; i < 128; i++) begin
        if (apply_insert_done && apply_rec == {1'b0, 7'(i)}) begin
          local_noticed[i] <= 1'b0;
        end else if (nq_valid && nq_ready && nq_local_rec == {1'b0, 7'(i)}) begin
          local_noticed[i] <= 1'b1;
        end
      end

      // Mirror releases: refused prepares and notices sent
      for (int i = 0; i < 128; i++) begin
        logic release_set;
        release_set = (rx_answer_now && !answer_local_rec[7] && !answer_ack && rx_answer_rec == 7'(i)
                       && local_state[i] == L_SENT)
                    || (ns_hit[i] && local_state[i] == L_DONE);
        if (bulk_resync || bulk_failover) begin
          mirror_release[i] <= 1'b0;
        end else if (release_set) begin
          mirror_release[i] <= 1'b1;
        end else if (release_pick_valid && release_pick == 7'(i)) begin
          mirror_release[i] <= 1'b0;
        end
      end
    end
  end

  // Peer record states

  // Next state of one peer record
  // The array and the replay candidate's registered check both use it.
  function automatic logic [2:0] peer_state_next(input logic [6:0] i, input logic [2:0] old);
    logic [2:0] state;
    logic       allocated;
    logic       decided;
    logic       checked;
    logic       noticed;
    logic       settled;
    logic       replayed;

    // Decode every event from the registered state
    allocated = issue_prep && !rx_peer_nospace && rx_peer_start[8:2] == i;
    decided = forward_a.en && forward_a.rec == {1'b1, i};
    checked = crc_act && cur_slot == i && (decided ? (forward_a.state[2:0] == P_PENDING) : (old == P_PENDING));
    noticed = rx_notice_any && rx_notice_hit[i] && old == P_CONFIRMED;
    settled = old == P_NOTICED
              && ((notice_line[2][7] && notice_line[2][6:0] == i)
                  || (notice_line[2][15] && notice_line[2][14:8] == i));
    replayed = dn_peer && dn_rec[6:0] == i && old == P_REPLAYING;

    // Select the next state
    // A record given again at once, while its notice still settles, takes the allocation.
    state = old;
    if (checked) begin
      state = crc_ok ? P_CONFIRMED : P_FREE;
    end else if (decided) begin
      state = forward_a.state[2:0];
    end else if (allocated) begin
      state = P_RESOLVE;
    end else if (noticed) begin
      state = P_NOTICED;
    end else if (settled || replayed) begin
      state = P_FREE;
    end

    // Treat the peer's open transactions as failed over
    if (bulk_now) begin
      if (old == P_CONFIRMED) begin
        state = P_REPLAY;
      end
      if (old == P_PENDING) begin
        state = P_FREE;
      end
    end
    peer_state_next = state;
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      for (int i = 0; i < 128; i++) begin
        peer_state[i] <= P_FREE;
      end
    end else begin
      for (int i = 0; i < 128; i++) begin
        peer_state[i] <= peer_state_next(7'(i), peer_state[i]);
      end
    end
  end

  // Current received prepare and its delta CRC

  assign retry_limit_hit = (crc_nack_count >= cfg_retry_limit);

  // A prepare waits for its delta CRC only after its RES stage. The next
  // prepare arrives after this one's CRC result, so one pending prepare is
  // enough.
  always_ff @(posedge clk) begin
    if (rst) begin
      prep_id <= 2'd0;
      cur_pending <= 1'b0;
      cur_pending_id <= 2'd0;
      cur_slot <= 7'd0;
      cur_seq <= 32'd0;
      cur_sender <= 8'd0;
    end else begin
      if (issue_prep) begin
        prep_id <= prep_id + 2'd1;
      end
      if (s4.kind == OP_PREP && s4.has_slot) begin
        cur_pending <= res_insert & ~res_confirm;
        cur_pending_id <= s4.prep_id;
        cur_slot <= s4.rec[6:0];
        cur_seq <= s4.seq;
        cur_sender <= s4.aux;
      end else if (crc_act || bulk_now) begin
        cur_pending <= 1'b0;
      end
    end
  end

  // Answer queue

  logic        crc_answer_en;
  logic [50:0] crc_answer;

  assign crc_answer_en = crc_act;
  assign crc_answer = {crc_ok, crc_ok ? 2'd0 : REASON_CRC, cur_seq, cur_sender,
                       crc_ok ? {1'b1, cur_slot} : 8'd0};

  always_ff @(posedge clk) begin
    if (rst) begin
      answer_read <= 3'd0;
      answer_write <= 3'd0;
      answer_count <= 4'd0;
    end else begin
      logic [2:0] write;
      logic [3:0] count;
      write = answer_write + 3'(crc_answer_en);
      count = answer_count + 4'(crc_answer_en) - 4'(ans_valid && ans_ready);
      if (ans_valid && ans_ready) begin
        answer_read <= answer_read + 3'd1;
      end
      // Write the free slots, decoded from the pointer alone
      // A CRC answer takes the first free slot and the RES answer the one
      // after it. Both slots are written whatever the decision, since an
      // unused one stays beyond the count, so the resolver only counts.
      for (int k = 0; k < 8; k++) begin
        if (answer_write == 3'(k) && answer_count != 4'd8) begin
          answer_queue[k] <= crc_answer_en ? crc_answer : out_answer;
        end else if (crc_answer_en && answer_write + 3'd1 == 3'(k) && answer_count < 4'd7) begin
          answer_queue[k] <= out_answer;
        end
      end
      // Step the pointer and count by the RES answer last
      // The decision arrives late, so it only picks between two sums.
      answer_write <= out_answer_en ? write + 3'd1 : write;
      answer_count <= out_answer_en ? count + 4'd1 : count;

      // Drop queued answers at RESYNC
      if (bulk_resync) begin
        answer_read <= answer_write;
        answer_count <= 4'd0;
      end
    end
  end

  assign ans_valid = (answer_count != 4'd0);
  assign {ans_ack, ans_reason, ans_seq, ans_peer_rec, ans_local_rec} = answer_queue[answer_read];

  // Sequence counter

  // Take the larger of the counter and the peer's number two cycles after
  // decode. The cycle after decode compares the peer's number with the
  // counter and its next two values; the cycle after that only selects by
  // the assignments made meanwhile, so no subtraction follows RES. A peer
  // number is taken at most every other cycle (see rx_ready).
  // Of two numbers exactly 2^31 apart the one with bit 31 set counts as the
  // larger, so the same pair gives the same result at both engines.
  function automatic logic counter_takes(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] diff;
    diff = a - b;
    counter_takes = (~diff[31] & (diff != 32'd0)) | ((diff == 32'h80000000) & a[31]);
  endfunction

  logic [31:0] seq_plus_two;
  logic [2:0]  seen_above;
  logic        seen_apply;
  logic        seen_apply_seed;
  logic        seen_assigned;
  logic [31:0] seen_value;
  logic [31:0] seen_value_plus_one;
  logic [31:0] seen_value_plus_two;
  logic        seen_take_hold;
  logic        seen_take_assign;
  logic [95:0] seq_if_hold;
  logic [95:0] seq_if_assign;

  // Prepare the counter's value with and without an assignment now
  // Both take only registered selects, so the assignment decision of RES
  // drives just the last select in front of the counter.
  assign seen_take_hold = seen_apply & (seen_apply_seed | (seen_assigned ? seen_above[1] : seen_above[0]));
  assign seen_take_assign = seen_apply & (seen_apply_seed | (seen_assigned ? seen_above[2] : seen_above[1]));
  assign seq_if_hold = seen_take_hold ? {seen_value, seen_value_plus_one, seen_value_plus_two}
                                      : {seq_last, seq_plus_one, seq_plus_two};
  assign seq_if_assign = seen_take_assign ? {seen_value, seen_value_plus_one, seen_value_plus_two}
                                          : {seq_plus_one, seq_plus_two, seq_plus_two + 32'd1};

  always_ff @(posedge clk) begin
    if (rst) begin
      seq_last <= 32'd0;
      seq_plus_one <= 32'd1;
      seq_plus_two <= 32'd2;
      seen_valid <= 1'b0;
      seed_valid <= 1'b0;
      seen_seq <= 32'd0;
      seen_plus_one <= 32'd1;
      seen_apply <= 1'b0;
      seen_apply_seed <= 1'b0;
      seen_assigned <= 1'b0;
      seen_above <= 3'd0;
      counter_started <= 1'b0;
    end else begin
      // Take the larger of the counter and the number of a peer prepare, RESYNC request or RESYNC answer
      seen_valid <= issue_prep | (rx_take & rx_is_resync);

      // Seed the counter from the restart epoch before the link comes up
      seed_valid <= restart_load;
      seen_seq <= restart_load ? {restart_epoch, 24'd0} : rx_seq;
      seen_plus_one <= restart_load ? {restart_epoch, 24'd1} : rx_seq + 32'd1;
      counter_started <= counter_started | (seen_apply & seen_apply_seed);

      // Compare with the counter as it stands
      seen_apply <= seen_valid | seed_valid;
      seen_apply_seed <= seed_valid;
      seen_assigned <= out_seq_assign;
      seen_above[0] <= counter_takes(seen_seq, seq_last);
      seen_above[1] <= counter_takes(seen_seq, seq_plus_one);
      seen_above[2] <= counter_takes(seen_seq, seq_plus_two);
      seen_value <= seen_seq;
      seen_value_plus_one <= seen_plus_one;
      seen_value_plus_two <= seen_plus_one + 32'd1;

      // Select by the assignments since the compare
      {seq_last, seq_plus_one, seq_plus_two} <= out_seq_assign ? seq_if_assign : seq_if_hold;
    end
  end

  // Keep the node ID that local updates are prepared under
  // A ring reset alone sets the configured node ID to 0 until the firmware writes it back.
  always_ff @(posedge clk) begin
    if (rst) begin
      local_node <= 8'd0;
    end else if (cfg_node_id != 8'd0) begin
      local_node <= cfg_node_id;
    end
  end

  assign last_seq = seq_last;

  // Local update head

  assign upd_ready = ~head_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head_wait <= 1'b0;
      head_inflight <= 1'b0;
    end else begin
      if (upd_valid && upd_ready) begin
        head_valid <= 1'b1;
        head_wait <= 1'b0;
        head_stripe <= upd_stripe;
        head_coef <= upd_coef;
        head_beats_m1 <= upd_beats_m1;
        head_tag <= upd_tag;
        head_start <= upd_start;
        head_crc <= upd_crc;
      end
      if (issue_insert) begin
        head_inflight <= 1'b1;
      end
      if (s4.kind == OP_INSERT) begin
        head_inflight <= 1'b0;
        if (out_insert_done) begin
          head_valid <= 1'b0;
        end else begin
          head_wait <= ~res_woke;
        end
      end else if (event_free) begin
        head_wait <= 1'b0;
      end
    end
  end

  // Local ring, drain pointer and candidates

  logic [127:0] send_inflight_mask;

  // Pick the record for the next insert a cycle ahead
  // Records are taken in ring order from local_alloc, skipping those still
  // held, but never past free_rec: the records between free_rec and
  // local_alloc then hold local staging in arrival order, which the staging
  // free pointer and the send order rely on. An insert at RES or a cycle
  // after it has not yet moved local_alloc, so the search then starts behind
  // its record. The search runs over the whole ring and the pick is then
  // checked against free_rec. No record in the window holds staging, so the
  // free records need no other mask.
  logic [6:0]   alloc_start;
  logic         alloc_bounded;
  logic [8:0]   alloc_pick;
  logic         alloc_wraps;
  logic         alloc_below_free;
  logic         alloc_inside;

  always_comb begin
    if (s4.kind == OP_INSERT) begin
      alloc_start = s4.rec[6:0] + 7'd1;
      alloc_bounded = 1'b1;
    end else if (apply_insert_done) begin
      alloc_start = apply_rec[6:0] + 7'd1;
      alloc_bounded = 1'b1;
    end else begin
      alloc_start = local_alloc[6:0];
      alloc_bounded = (free_rec != local_alloc);
    end
  end

  assign alloc_pick = pick_from(local_is_free, alloc_start);

  // Keep the pick inside the ring window from the start up to free_rec
  assign alloc_wraps = (alloc_start > free_rec[6:0]);
  assign alloc_below_free = (alloc_pick[6:0] < free_rec[6:0]);
  assign alloc_inside = ~alloc_bounded | (alloc_pick[7] & alloc_wraps) | ((alloc_pick[7] ^ alloc_wraps) & alloc_below_free);

  always_ff @(posedge clk) begin
    if (rst) begin
      local_room <= 1'b0;
    end else begin
      local_room <= alloc_pick[8] & alloc_inside;
    end
    alloc_rec <= alloc_pick[6:0];
  end

  // Pick the oldest ready transaction to send
  // Ready records hold undrained staging, so they lie between free_rec and
  // local_alloc in arrival order.
  logic [8:0]   send_first;

  assign send_first = pick_from(local_is_ready & ~send_inflight_mask, free_rec[6:0]);

  assign send_inflight_mask = send_inflight ? (128'd1 << send_inflight_rec) : 128'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      local_alloc <= 8'd0;
      drain_head_valid <= 1'b0;
      drain_inflight <= 1'b0;
      drain_blocked <= 1'b0;
      replay_done_recent <= 3'd0;
      send_pick_valid <= 1'b0;
      send_cand_valid <= 1'b0;
      send_cand_ready <= 1'b0;
      send_inflight <= 1'b0;
      replay_pick_valid <= 1'b0;
      replay_cand_valid <= 1'b0;
      replay_cand_ready <= 1'b0;
    end else begin
      if (apply_insert_done) begin
        local_alloc <= local_alloc + {1'b0, apply_rec[6:0] - local_alloc[6:0]} + 8'd1;
      end

      // Drain local transactions in acknowledgment order
      // The head of the queue is registered; the locator reads its set.
      drain_head_valid <= (ack_read != ack_write) && !ack_pop && !issue_drain_local && !drain_inflight
                        && !drain_blocked && !bulk_now;
      drain_head <= ack_queue[ack_read[6:0]];

      // Hold a drain that found a replayed peer transaction on its stripe
      replay_done_recent <= {replay_done_recent[1:0], dn_peer};
      if (dn_peer || bulk_now) begin
        drain_blocked <= 1'b0;
      end else if (out_drain_blocked && replay_done_recent == 3'd0) begin
        drain_blocked <= 1'b1;
      end
      if (issue_drain_local || issue_drain_peer) begin
        drain_inflight <= 1'b1;
      end
      if (s4.kind == OP_DRAIN) begin
        drain_inflight <= 1'b0;
      end

      // Pick a ready transaction to send, past the one in flight
      {send_pick_valid, send_pick} <= {send_first[8], send_first[6:0]};
      send_cand_valid <= send_pick_valid;
      send_cand <= send_pick;
      send_cand_ready <= (local_state_next(send_pick, local_state[send_pick]) == L_READY);
      if (issue_send) begin
        send_inflight <= 1'b1;
        send_inflight_rec <= send_cand;
        send_cand_valid <= 1'b0;
      end
      if (apply_kind == OP_SEND) begin
        send_inflight <= 1'b0;
      end

      // Pick an acknowledged peer transaction to replay
      {replay_pick_valid, replay_pick} <= pick_lowest(peer_is_replay);
      replay_cand_valid <= replay_pick_valid;
      replay_cand <= replay_pick;
      replay_cand_ready <= (peer_state_next(replay_pick, peer_state[replay_pick]) == P_REPLAY);
      if (issue_drain_peer) begin
        replay_cand_valid <= 1'b0;
      end

      // Pick again from the states after a bulk action
      if (bulk_now) begin
        send_pick_valid <= 1'b0;
        send_cand_valid <= 1'b0;
        replay_pick_valid <= 1'b0;
        replay_cand_valid <= 1'b0;
      end
    end
  end

  // Acknowledgment queue

  // Convert one unsent or unanswered record a cycle after a failover
  assign walk_convert = walk_active && (walk_ptr != local_alloc)
                      && ((local_state[walk_ptr[6:0]] == L_READY) || (local_state[walk_ptr[6:0]] == L_WAIT)
                          || (local_state[walk_ptr[6:0]] == L_QUEUED) || (local_state[walk_ptr[6:0]] == L_SENT));

  // Push acknowledged records; the three sources never meet in one cycle
  // The record is chosen by its source alone, without the state checks of
  // the push, because the free slot is written in every cycle.
  logic ack_from_forward;
  logic ack_full;

  assign ack_from_forward = forward_a.en && !forward_a.rec[7] && forward_a.state == L_ACKED;

  always_comb begin
    ack_push = 1'b0;
    if (rx_answer_good && answer_ack) begin
      ack_push = 1'b1;
    end else if (ack_from_forward) begin
      ack_push = 1'b1;
    end else if (walk_convert) begin
      ack_push = 1'b1;
    end
    ack_push_rec = rx_answer_rec;
    if (ack_from_forward) begin
      ack_push_rec = forward_a.rec[6:0];
    end else if (walk_active) begin
      ack_push_rec = walk_ptr[6:0];
    end
  end

  assign ack_full = (ack_write[7] != ack_read[7]) && (ack_write[6:0] == ack_read[6:0]);

  assign ack_pop = out_dq_load & ~s4.rec[7];

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_read <= 8'd0;
      ack_write <= 8'd0;
      walk_active <= 1'b0;
      walk_ptr <= 8'd0;
    end else begin
      if (!ack_full) begin
        ack_queue[ack_write[6:0]] <= ack_push_rec;
      end
      if (ack_push) begin
        ack_write <= ack_write + 8'd1;
      end
      if (ack_pop) begin
        ack_read <= ack_read + 8'd1;
      end

      // Acknowledged records return to unsent at RESYNC
      if (bulk_resync) begin
        ack_read <= ack_write;
      end

      // Walk the local ring once after a failover
      if (bulk_failover) begin
        walk_active <= 1'b1;
        walk_ptr <= free_rec;
      end else if (walk_active) begin
        if (walk_ptr == local_alloc) begin
          walk_active <= 1'b0;
        end else begin
          walk_ptr <= walk_ptr + 8'd1;
        end
      end
    end
  end

  // Local staging free pointer

  logic       free_step;
  logic       free_skip;
  logic       free_step_valid;
  logic [6:0] free_step_beats;
  logic       free_staged;
  logic [6:0] free_rec_after;

  // Pass drained allocations in allocation order
  // The step is registered before the add, so that the 128-way mux of the
  // beats and the adder sit in separate cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_rec <= 8'd0;
      free_ptr <= 11'd0;
      free_step_valid <= 1'b0;
      local_drained <= '0;
      local_staged <= '0;
    end else begin
      free_step_valid <= free_step;
      free_step_beats <= loc_beats[LOC_FREE];
      if (free_step_valid) begin
        free_ptr <= free_ptr + {3'd0, free_step_beats, 1'b0} + 11'd2;
      end
      if (free_step || free_skip) begin
        free_rec <= free_rec + 8'd1;
      end
      for (int i = 0; i < 128; i++) begin
        if (drained_valid && drained_rec == {1'b0, 7'(i)}) begin
          local_drained[i] <= 1'b1;
        end else if (free_step && free_rec[6:0] == 7'(i)) begin
          local_drained[i] <= 1'b0;
        end
        if (apply_insert_done && apply_rec == {1'b0, 7'(i)}) begin
          local_staged[i] <= 1'b1;
        end else if (free_step && free_rec[6:0] == 7'(i)) begin
          local_staged[i] <= 1'b0;
        end
      end
    end
  end

  assign free_step = (free_rec != local_alloc) & local_drained[free_rec[6:0]] & ~free_step_valid & loc_hit[LOC_FREE];

  // Keep the staged bit of the record at the free pointer in a flag
  // The flag follows the pointer's step and the insert that sets the bit, so
  // the locator's request waits for no 128-way select. A step never clears
  // the record after it.
  assign free_rec_after = free_rec[6:0] + 7'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_staged <= 1'b0;
    end else if (free_step || free_skip) begin
      free_staged <= (apply_insert_done && apply_rec == {1'b0, free_rec_after})
                   | local_staged[free_rec_after];
    end else begin
      free_staged <= (apply_insert_done && apply_rec == {1'b0, free_rec[6:0]}) | free_staged;
    end
  end

  // Step over a record that an earlier pass left held
  assign free_skip = (free_rec != local_alloc) & ~free_staged;
  assign local_free_ptr = free_ptr;

  // Record locator

  // Ask for the record of every candidate not yet located
  always_comb begin
    loc_want[LOC_DRAIN] = drain_head_valid;
    loc_want_rec[LOC_DRAIN] = {1'b0, drain_head};
    loc_want[LOC_SEND] = send_cand_valid;
    loc_want_rec[LOC_SEND] = {1'b0, send_cand};
    loc_want[LOC_FREE] = (free_rec != local_alloc) & free_staged;
    loc_want_rec[LOC_FREE] = {1'b0, free_rec[6:0]};
    loc_want[LOC_CLEAN] = clean_pick_valid;
    loc_want_rec[LOC_CLEAN] = clean_pick;
    loc_want[LOC_REPLAY] = replay_cand_valid;
    loc_want_rec[LOC_REPLAY] = {1'b1, replay_cand};
    for (int c = 0; c < LOC_CLIENTS; c++) begin
      loc_hit[c] = loc_valid[c] && (loc_rec[c] == loc_want_rec[c]);
    end
  end

  // Read when neither the pipeline nor a queued write uses the macros
  // With the write queue empty, every write of a candidate's record is in
  // the macro: a record becomes a candidate only after its insert.
  assign loc_port = ~read_record2 & (record_count == 3'd0);

  always_comb begin
    loc_issue = 1'b0;
    loc_issue_client = 3'd0;
    loc_issue_rec = 8'd0;
    for (int c = LOC_CLIENTS - 1; c >= 0; c--) begin
      if (loc_want[c] && !loc_hit[c]
          && !(loc_stage_valid[0] && loc_stage_client[0] == 3'(c))
          && !(loc_stage_valid[1] && loc_stage_client[1] == 3'(c))) begin
        loc_issue = loc_port;
        loc_issue_client = 3'(c);
        loc_issue_rec = loc_want_rec[c];
      end
    end
  end

  // Take the read data two cycles later
  // An insert's record write drops every location of that record a cycle
  // after RES, except the one the insert itself gave. An insert gives the
  // send candidate its location and a send gives it to the drain candidate,
  // which saves a read on the usual path.
  logic       loc_preload_send;
  logic       loc_preload_drain;
  logic       loc_preload_way;
  logic [LOC_CLIENTS-1:0] loc_fresh;
  logic       loc_moved;

  assign loc_moved = record_last_valid & record_last.hi_en;

  assign loc_preload_send = out_insert_done;
  assign loc_preload_drain = out_pp_load;
  assign loc_preload_way = (s4.kind == OP_INSERT) ? ~local_way_free4[0] : s4.own_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      loc_stage_valid <= 2'b00;
      loc_valid <= '0;
      loc_fresh <= '0;
    end else begin
      loc_stage_valid[0] <= loc_issue;
      loc_stage_valid[1] <= loc_stage_valid[0] & ~(loc_moved & (record_last.rec == loc_stage_rec[0]));
      for (int c = 0; c < LOC_CLIENTS; c++) begin
        loc_fresh[c] <= (c == LOC_SEND && loc_preload_send) || (c == LOC_DRAIN && loc_preload_drain);
        if ((c == LOC_SEND && loc_preload_send) || (c == LOC_DRAIN && loc_preload_drain)) begin
          loc_valid[c] <= 1'b1;
        end else if (loc_moved && record_last.rec == loc_rec[c] && !loc_fresh[c]) begin
          loc_valid[c] <= 1'b0;
        end else if (loc_stage_valid[1] && loc_stage_client[1] == 3'(c)
                     && !(loc_moved && record_last.rec == loc_stage_rec[1])) begin
          loc_valid[c] <= 1'b1;
        end
      end
    end
    loc_stage_client[0] <= loc_issue_client;
    loc_stage_rec[0] <= loc_issue_rec;
    loc_stage_client[1] <= loc_stage_client[0];
    loc_stage_rec[1] <= loc_stage_rec[0];
    for (int c = 0; c < LOC_CLIENTS; c++) begin
      if ((c == LOC_SEND && loc_preload_send) || (c == LOC_DRAIN && loc_preload_drain)) begin
        loc_rec[c] <= s4.rec;
        loc_set[c] <= s4.set;
        loc_way[c] <= loc_preload_way;
      end else if (loc_stage_valid[1] && loc_stage_client[1] == 3'(c)) begin
        loc_rec[c] <= loc_stage_rec[1];
        loc_set[c] <= record_rdata_hi[47:40];
        loc_way[c] <= record_rdata_hi[48];
        loc_beats[c] <= record_rdata_lo[48:42];
      end
    end
  end

  // Cleaning picker

  logic [7:0] clean_local_pick;

  always_comb begin
    clean_local_pick = pick_lowest(local_is_clean);
  end

  // Pick again a cycle after a clean, once the cleaned record is free
  always_ff @(posedge clk) begin
    if (rst) begin
      clean_pick_valid <= 1'b0;
      clean_pick <= 8'd0;
    end else begin
      clean_pick_valid <= clean_local_pick[7] & ~lookup_enqueue_clean;
      clean_pick <= {1'b0, clean_local_pick[6:0]};
    end
  end

  // Peer record places and frees

  // Place a peer record where its prepare inserted it, a cycle after RES
  logic       place_valid;
  logic [7:0] place_set;
  logic       place_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      place_valid <= 1'b0;
    end else begin
      place_valid <= (s4.kind == OP_PREP) & res_insert;
    end
    if (s4.kind == OP_PREP) begin
      place_set <= s4.set;
      place_way <= res_insert_way;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      peer_placed <= '0;
    end else begin
      for (int i = 0; i < 128; i++) begin
        if (issue_prep && !rx_peer_nospace && rx_peer_start[8:2] == 7'(i)) begin
          peer_placed[i] <= 1'b0;
        end else if (place_valid && apply_rec[6:0] == 7'(i)) begin
          peer_placed[i] <= 1'b1;
        end
      end
    end
    for (int i = 0; i < 128; i++) begin
      if (place_valid && apply_rec[6:0] == 7'(i)) begin
        peer_loc[i] <= place_set;
        peer_loc_way[i] <= place_way;
      end
    end
  end

  // Free the staging of noticed records from their take, and of refused or replayed ones a cycle after
  // A noticed record's blocks are back on the list at the end of its DEC cycle, so a header right behind the
  // three flits that follow the notice finds them. The later sources never meet in one cycle: a refusal at RES
  // comes at least five cycles after the delta CRC result of the prepare ahead, and replays finish only after
  // a failover or the peer's RESYNC, when no prepare is in the pipeline.
  logic [1:0] notice_confirmed;
  logic       refuse_free;

  always_comb begin
    for (int n = 0; n < 2; n++) begin
      notice_confirmed[n] = notice_port && pair_valid[n] && pair_rec[n][7]
                          && peer_state[pair_rec[n][6:0]] == P_CONFIRMED;
    end
  end

  assign refuse_free = (s4.kind == OP_PREP) & s4.has_slot & res_refuse;

  always_ff @(posedge clk) begin
    if (rst) begin
      free_notice_valid <= 2'b00;
      free_late_valid <= 1'b0;
    end else begin
      free_notice_valid <= notice_confirmed;
      free_late_valid <= refuse_free | (crc_act & ~crc_ok) | (dn_peer & (peer_state[dn_rec[6:0]] == P_REPLAYING));
    end
    free_notice_rec <= {pair_rec[1][6:0], pair_rec[0][6:0]};
    free_late_rec <= refuse_free ? s4.rec[6:0] : (crc_act ? cur_slot : dn_rec[6:0]);
  end

  // No peer record held: every replay finished and peer staging empty
  // While a RESYNC's bulk pass waits, empty staging means that the pass finds no peer transaction to replay.
  always_ff @(posedge clk) begin
    if (rst) begin
      peer_idle <= 1'b0;
    end else begin
      peer_idle <= staging_empty & ~failover_pending & (resync_pending | pipe_empty);
    end
  end

  // Mirror of the peer's staging blocks

  logic [7:0]  release_pick_next;
  logic [5:0]  send_blocks;
  logic [5:0]  release_blocks;

  assign release_pick_next = pick_lowest(mirror_release);
  assign send_blocks = {1'b0, pp_beats_m1[6:2]} + 6'd1;

  // Count the blocks of every sent prepare until its refusal or its notice counts as sent
  always_ff @(posedge clk) begin
    if (rst || bulk_resync) begin
      release_pick_valid <= 1'b0;
      release_pick <= 7'd0;
      mirror_used <= 8'd0;
    end else begin
      release_pick_valid <= release_pick_next[7] & ~(release_pick_valid & release_pick == release_pick_next[6:0]);
      release_pick <= release_pick_next[6:0];
      mirror_used <= mirror_used + ((pp_valid && pp_ready) ? {2'd0, send_blocks} : 8'd0)
                   - (release_pick_valid ? {2'd0, release_blocks} : 8'd0);
    end
  end

  // Read the next release's blocks with the pick
  // The count then waits for no 128-way select behind release_pick. The
  // lowest release is found in each group of eight and among the groups in
  // parallel, and its blocks are ORed out one-hot. A header that may leave
  // now writes its record's blocks, so they are read through.
  logic [127:0] release_first;
  logic [15:0]  release_group_any;
  logic [15:0]  release_group_first;
  logic [4:0]   release_read;

  always_comb begin
    for (int g = 0; g < 16; g++) begin
      release_group_any[g] = |mirror_release[8 * g +: 8];
    end
    release_read = 5'd0;
    for (int g = 0; g < 16; g++) begin
      logic [4:0] group_blocks;
      release_group_first[g] = release_group_any[g] & ~(|(release_group_any & ((16'd1 << g) - 16'd1)));
      group_blocks = 5'd0;
      for (int j = 0; j < 8; j++) begin
        logic own_first;
        own_first = mirror_release[8 * g + j] & ~(|(mirror_release[8 * g +: 8] & ((8'd1 << j) - 8'd1)));
        release_first[8 * g + j] = release_group_first[g] & own_first;
        group_blocks = group_blocks | ({5{own_first}} & mirror_blocks[8 * g + j]);
      end
      release_read = release_read | ({5{release_group_first[g]}} & group_blocks);
    end
  end

  always_ff @(posedge clk) begin
    if (pp_valid && release_first[pp_rec[6:0]]) begin
      release_blocks <= {1'b0, pp_beats_m1[6:2]} + 6'd1;
    end else begin
      release_blocks <= {1'b0, release_read} + 6'd1;
    end
  end

  // Keep each record's blocks while a header may leave
  always_ff @(posedge clk) begin
    if (pp_valid) begin
      mirror_blocks[pp_rec[6:0]] <= pp_beats_m1[6:2];
    end
  end

  // Prepare register

  always_ff @(posedge clk) begin
    if (rst) begin
      pp_full <= 1'b0;
      pp_settled <= 1'b0;
      pp_fits <= 1'b0;
      pp_allowed <= 1'b0;
    end else begin
      // Load the fields whenever the register is empty
      // A send reaches RES only while the register is empty, so the
      // decision only sets pp_full and stays out of the field enables.
      if (!pp_full) begin
        pp_lock_set <= s4.set;
        pp_lock_tag <= s4.tag;
        pp_rec <= s4.rec;
        pp_stripe <= res_stripe;
        pp_seq <= new_seq4 ? seq_next_value : record_lo[31:0];
        pp_start <= record_lo[41:32];
        pp_beats_m1 <= record_lo[48:42];
        pp_coef <= record_lo[56:49];
        pp_dcrc <= record_hi[31:0];
      end
      if (out_pp_load) begin
        pp_full <= 1'b1;
      end
      if ((pp_valid && pp_ready) || bulk_now || out_pp_withdraw) begin
        pp_full <= 1'b0;
      end
      pp_settled <= pp_full & ~(pp_valid & pp_ready) & ~out_pp_load;
      pp_fits <= (9'(mirror_used) + 9'(send_blocks)) <= 9'd128;
      pp_allowed <= send_allowed & ~resync_pending & ~failover_pending;
    end
  end

  // Hold the queued prepare while a received prepare of its stripe is in the pipeline
  // The header then cannot leave between the lookup read and the decision, so
  // the resolver sees whether it was sent, and a peer prepare that wins over
  // an unsent one withdraws it at RES.
  function automatic logic same_stripe_prepare(input op_t op, input logic [7:0] set, input logic [23:0] tag);
    same_stripe_prepare = (op.kind == OP_PREP) && (op.set == set) && (op.tag == tag);
  endfunction

  always_ff @(posedge clk) begin
    if (rst) begin
      pp_hold <= 1'b0;
    end else begin
      // Take the issue stage's prepare from the receive port, which is s0
      // exactly when issue_prep is set, so the compare skips the s0 select
      pp_hold <= (issue_prep && stripe_set(rx_stripe) == pp_lock_set && rx_stripe[31:8] == pp_lock_tag)
               | same_stripe_prepare(s_decode, pp_lock_set, pp_lock_tag) | same_stripe_prepare(s1, pp_lock_set, pp_lock_tag)
               | same_stripe_prepare(s2, pp_lock_set, pp_lock_tag) | same_stripe_prepare(s3, pp_lock_set, pp_lock_tag);
    end
  end

  assign pp_valid = pp_full & pp_settled & pp_fits & pp_allowed & ~pp_hold;

  // Drain register

  always_ff @(posedge clk) begin
    if (rst) begin
      dq_valid <= 1'b0;
    end else begin
      if (out_dq_load) begin
        dq_valid <= 1'b1;
        dq_rec <= s4.rec;
        dq_replay <= s4.rec[7];
        dq_stripe <= res_stripe;
        dq_seq <= record_lo[31:0];
        dq_peer_start <= record_lo[40:32];
        dq_start <= record_lo[41:32];
        dq_beats_m1 <= record_lo[48:42];
        dq_coef <= record_lo[56:49];
        dq_tag <= s4.rec[7] ? 8'd0 : record_hi[39:32];
        dq_node <= s4.rec[7] ? record_hi[56:49] : local_node;
      end else if (dq_ready) begin
        dq_valid <= 1'b0;
      end
    end
  end

  // Notice register
  // A notice names a local record (0 to 127) and its peer record (128 to 255), so the registers hold the low seven
  // bits of each: a register for the top bit would hold a constant without reset, which synthesis removes while
  // the RTL keeps it.

  logic [7:0] notice_pick_next;
  logic [6:0] nq_local_index;
  logic [6:0] nq_peer_index;

  assign nq_local_rec = {1'b0, nq_local_index};
  assign nq_peer_rec = {1'b1, nq_peer_index};

  assign notice_pick_next = pick_lowest(local_is_done & ~local_noticed & ~local_silent);

  always_ff @(posedge clk) begin
    if (rst) begin
      notice_pick_valid <= 1'b0;
      notice_pick <= 7'd0;
      nq_valid <= 1'b0;
    end else begin
      notice_pick_valid <= notice_pick_next[7] & ~solo & ~mode_solo;
      notice_pick <= notice_pick_next[6:0];
      if (bulk_now) begin
        nq_valid <= 1'b0;
        notice_pick_valid <= 1'b0;
      end else if (nq_valid) begin
        if (nq_ready) begin
          nq_valid <= 1'b0;
          notice_pick_valid <= 1'b0;
        end
      end else if (notice_pick_valid && local_is_done[notice_pick] && !local_noticed[notice_pick]) begin
        nq_valid <= 1'b1;
        notice_pick_valid <= 1'b0;
      end
    end
  end

  // Load the notice's records whenever the register is empty
  // They are read only with nq_valid, so the load waits for no state check
  // of the pick.
  always_ff @(posedge clk) begin
    if (!nq_valid) begin
      nq_local_index <= notice_pick;
      nq_peer_index <= local_peer_rec[notice_pick];
    end
  end

  // Engine mode: sweep, bulk actions, errors
  // The error's three sources are registered apart, so the resolver's
  // decision does not meet the other two in front of the status flop.
  logic [2:0] protocol_error_source;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_active <= 1'b0;
      sweep_count <= 8'd0;
      sweep_done <= 1'b0;
      solo <= 1'b0;
      resync_pending <= 1'b0;
      failover_pending <= 1'b0;
      crc_nack_count <= 4'd0;
      retry_exceeded <= 1'b0;
      protocol_error <= 1'b0;
      protocol_error_source <= 3'd0;
    end else begin
      if (sweep_start && !sweep_active) begin
        sweep_active <= 1'b1;
        sweep_count <= 8'd0;
        sweep_done <= 1'b0;
      end else if (sweep_active) begin
        sweep_count <= sweep_count + 8'd1;
        if (sweep_count == 8'd255) begin
          sweep_active <= 1'b0;
          sweep_done <= 1'b1;
        end
      end

      if (resync_request) begin
        resync_pending <= 1'b1;
      end else if (bulk_resync) begin
        resync_pending <= 1'b0;
      end
      if (failover) begin
        failover_pending <= 1'b1;
        solo <= 1'b1;
      end else if (bulk_failover) begin
        failover_pending <= 1'b0;
      end

      // Count delta CRC refusals in a row
      retry_exceeded <= 1'b0;
      if (rx_answer_good) begin
        if (answer_ack) begin
          crc_nack_count <= 4'd0;
        end else if (answer_reason == REASON_CRC) begin
          if (retry_limit_hit) begin
            retry_exceeded <= 1'b1;
          end else begin
            crc_nack_count <= crc_nack_count + 4'd1;
          end
        end
      end

      protocol_error_source <= {s4.kind == OP_PREP && res_protocol_error, rx_answer_now && !rx_answer_sent,
                                rx_notice_error};
      protocol_error <= |protocol_error_source;
    end
  end

  // Keep a copy of the bulk flags for the framer's hold
  // The copy follows the flags' next values, so the framer's picks start at a flop of their own instead of
  // resync_pending and its loads in the table.
  always_ff @(posedge clk) begin
    if (rst) begin
      bulk_busy <= 1'b0;
    end else begin
      bulk_busy <= resync_request | (resync_pending & ~bulk_resync) | failover | (failover_pending & ~bulk_failover);
    end
  end

endmodule
