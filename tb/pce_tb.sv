// Parity commit engine testbench
`timescale 1ns / 1ps

module pce_tb;

  import pce_tb_pkg::*;

  localparam int MAX_UPDATES = 1536;
  localparam int POOL_SIZE = 64;
  localparam int RX_BUFFER = 16;
  localparam int PEER_BLOCKS = 128;
  localparam int ANSWER_LIMIT = 11;

  // Register indices
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_NODE = 8'h01;
  localparam logic [7:0] REG_LINK = 8'h02;
  localparam logic [7:0] REG_COMMAND = 8'h03;
  localparam logic [7:0] REG_STATUS = 8'h04;
  localparam logic [7:0] REG_PEER = 8'h05;
  localparam logic [7:0] REG_EPOCH = 8'h06;
  localparam logic [7:0] REG_PREPARES_SENT = 8'h08;

  // Local update states
  localparam int L_NEW = 0;
  localparam int L_WRITING = 1;
  localparam int L_QUEUED = 2;
  localparam int L_SENDING = 3;
  localparam int L_RECEIVED = 4;
  localparam int L_NACKED = 5;
  localparam int L_ACKED = 6;
  localparam int L_NOTICED = 7;
  localparam int L_LOST = 8;
  localparam int L_SOLO = 9;
  localparam int L_ORPHAN = 10;

  // Peer prepare states
  localparam int P_NEW = 0;
  localparam int P_READY = 1;
  localparam int P_SENDING = 2;
  localparam int P_SENT = 3;
  localparam int P_ACKED = 4;
  localparam int P_LOST_WAIT = 5;
  localparam int P_BUSY_WAIT = 6;
  localparam int P_DONE = 7;
  localparam int P_CUT = 8;

  // Expected answer codes of the case files
  localparam int EXPECT_ACK = 8'hC0;
  localparam int EXPECT_ANY_NACK = 8'h90;
  localparam int EXPECT_NONE = 8'hA0;

  // Sequence modes of the case files
  localparam int SEQ_FREE = 0;
  localparam int SEQ_FROM_RESYNC = 1;
  localparam int SEQ_FROM_CROSSED = 2;
  localparam int SEQ_ABSOLUTE = 3;

  // Flags of the case files
  localparam int FLAG_REPLAY = 8'h01;
  localparam int FLAG_BAD_HEADER = 8'h10;

  // Link item kinds
  localparam logic [3:0] ITEM_HEADER = 4'd1;
  localparam logic [3:0] ITEM_DELTA = 4'd2;
  localparam logic [3:0] ITEM_ANSWER = 4'd3;
  localparam logic [3:0] ITEM_COMMIT = 4'd4;
  localparam logic [3:0] ITEM_RESYNC = 4'd5;
  localparam logic [3:0] ITEM_RAW = 4'd6;

  typedef struct packed {
    logic ctrl;
    logic [255:0] flit;
    logic [3:0] kind;
    logic [15:0] index;
    logic [15:0] part;
  } link_item_t;

  // Ports
  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;
  logic wr_valid;
  logic wr_ready;
  logic wr_first;
  logic [31:0] wr_stripe;
  logic [7:0] wr_coef;
  logic [7:0] wr_beats;
  logic [7:0] wr_tag;
  logic [255:0] wr_old;
  logic [255:0] wr_new;
  logic lnk_ready;
  logic lnk_up;
  logic lnk_tx_valid;
  logic lnk_tx_ctrl;
  logic [255:0] lnk_tx_flit;
  logic lnk_tx_credit;
  logic lnk_rx_valid;
  logic lnk_rx_ctrl;
  logic [255:0] lnk_rx_flit;
  logic lnk_rx_credit;
  logic pu_valid;
  logic pu_ready;
  logic [255:0] pu_data;
  logic [63:0] pu_tag;
  logic pu_done_valid;
  logic [7:0] pu_done_record;
  logic [47:0] ring_in_frame;
  logic [47:0] ring_out_frame;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  pce dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .wr_valid(wr_valid),
    .wr_ready(wr_ready),
    .wr_first(wr_first),
    .wr_stripe(wr_stripe),
    .wr_coef(wr_coef),
    .wr_beats(wr_beats),
    .wr_tag(wr_tag),
    .wr_old(wr_old),
    .wr_new(wr_new),
    .lnk_ready(lnk_ready),
    .lnk_up(lnk_up),
    .lnk_tx_valid(lnk_tx_valid),
    .lnk_tx_ctrl(lnk_tx_ctrl),
    .lnk_tx_flit(lnk_tx_flit),
    .lnk_tx_credit(lnk_tx_credit),
    .lnk_rx_valid(lnk_rx_valid),
    .lnk_rx_ctrl(lnk_rx_ctrl),
    .lnk_rx_flit(lnk_rx_flit),
    .lnk_rx_credit(lnk_rx_credit),
    .pu_valid(pu_valid),
    .pu_ready(pu_ready),
    .pu_data(pu_data),
    .pu_tag(pu_tag),
    .pu_done_valid(pu_done_valid),
    .pu_done_record(pu_done_record),
    .ring_in_frame(ring_in_frame),
    .ring_out_frame(ring_out_frame),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run settings and results
  string test;
  int unsigned seed;
  real period_ns;
  real ring_phase_ns;
  longint cycle;
  longint ring_cycle;
  int errors;
  longint first_error_cycle;
  logic finished;
  int unsigned random_state;
  int watchdog_cycles;
  logic trace;

  // Case data
  logic [255:0] pool_old [POOL_SIZE];
  logic [255:0] pool_new [POOL_SIZE];
  logic [255:0] pool_p [POOL_SIZE];
  logic [255:0] pool_q [8 * POOL_SIZE];
  logic [7:0] coefficients [8];
  logic [319:0] local_case [MAX_UPDATES + 1];
  logic [319:0] peer_case [MAX_UPDATES + 1];
  logic [511:0] vectors [64];
  int local_count;
  int peer_count;
  int added_local;
  int added_peer;
  int pool_pairs;

  // Loop bounds add this runtime zero, which keeps Verilator from unrolling large loop bodies
  int runtime_zero;
  logic [7:0] engine_node;
  logic [7:0] epoch_copy;
  logic       epoch_copy_set;
  logic [7:0] peer_node;
  logic [31:0] resync_offset;

  // Local updates, as seen by the peer and the parity path
  int lu_state [MAX_UPDATES];
  int lu_drain [MAX_UPDATES];
  logic lu_done [MAX_UPDATES];
  longint lu_arrive [MAX_UPDATES];
  longint lu_header [MAX_UPDATES];
  longint lu_ack_cycle [MAX_UPDATES];
  longint lu_nack_cycle [MAX_UPDATES];
  int lu_nack_reason [MAX_UPDATES];
  int lu_nack_notices [MAX_UPDATES];
  int lu_nack_settles [MAX_UPDATES];
  logic lu_nack_settled [MAX_UPDATES];
  int lu_busy_nacks [MAX_UPDATES];
  int lu_win_peer [MAX_UPDATES];
  int lu_sends [MAX_UPDATES];
  logic [31:0] lu_seq [MAX_UPDATES];
  logic [7:0] lu_record [MAX_UPDATES];
  int lu_bench_record [MAX_UPDATES];
  int lu_crc_nacks [MAX_UPDATES];
  logic lu_hold_answer [MAX_UPDATES];
  logic lu_no_notice [MAX_UPDATES];
  logic lu_relaxed [MAX_UPDATES];
  logic lu_either [MAX_UPDATES];
  logic lu_hold_done [MAX_UPDATES];
  logic [31:0] lu_old_seq [MAX_UPDATES];
  longint lu_notice_cycle [MAX_UPDATES];
  int lu_notice_flit [MAX_UPDATES];
  int arrival [$];
  int first_order [$];
  int local_owner [128];
  int bench_owner [256];
  int bench_record_next;

  // Peer prepares, sent by the behavioural peer
  int pp_state [MAX_UPDATES];
  logic [31:0] pp_seq [MAX_UPDATES];
  logic pp_seq_set [MAX_UPDATES];
  int pp_sends [MAX_UPDATES];
  int pp_answer_record [MAX_UPDATES];
  longint pp_header_cycle [MAX_UPDATES];
  longint pp_last_cycle [MAX_UPDATES];
  longint pp_notice_at [MAX_UPDATES];
  longint pp_notice_cycle [MAX_UPDATES];
  longint pp_send_at [MAX_UPDATES];
  int pp_expect [MAX_UPDATES];
  logic pp_expect_model [MAX_UPDATES];
  logic pp_expect_bench [MAX_UPDATES];
  int pp_notice_with [MAX_UPDATES];
  int pp_fault_notice [MAX_UPDATES];
  int pp_early [MAX_UPDATES];
  logic [51:0] pp_early_field [MAX_UPDATES];
  logic pp_force [MAX_UPDATES];
  logic pp_notice_busy [MAX_UPDATES];
  logic pp_measure [MAX_UPDATES];
  logic pp_hold_notice [MAX_UPDATES];
  logic pp_replay_ok [MAX_UPDATES];
  logic pp_replayed [MAX_UPDATES];
  logic pp_replay_done [MAX_UPDATES];
  logic pp_corrupt_next [MAX_UPDATES];
  logic pp_bad_header_next [MAX_UPDATES];
  int pp_cross_u [MAX_UPDATES];
  int pp_pause_at [MAX_UPDATES];
  int pp_busy_notices [MAX_UPDATES];
  logic [31:0] pp_seq_override [MAX_UPDATES];
  logic [7:0] pp_node [MAX_UPDATES];
  logic pp_override [MAX_UPDATES];
  int pp_by_answer [256];

  // Peer transmit state
  int cur_p;
  int cur_part;
  link_item_t link_queue [$];
  link_item_t raw_queue [$];
  int notice_queue [$];
  longint notice_since [$];
  logic [255:0] resync_queue [$];
  logic [51:0] answer_field_queue [$];
  int answer_u_queue [$];
  int pending_u [$];
  longint pending_due [$];
  logic [31:0] peer_last_seq;
  logic peer_last_set;

  // Staging counts: the engine's peer staging as the sender counts it, and the peer's own
  int engine_ring_p [$];
  int engine_ring_beats [$];
  logic engine_ring_freed [$];
  int bench_ring_u [$];
  int bench_ring_beats [$];
  logic bench_ring_freed [$];

  // Engine receive parsing
  int rx_u;
  int rx_part;
  int rx_total;
  logic [31:0] rx_crc;
  logic [31:0] rx_header_crc;

  // Sequence number tracking of the engine
  logic [31:0] engine_resync_seq;
  logic [31:0] engine_answer_seq;
  logic answer_checked;
  logic [31:0] engine_seen_before;
  longint engine_request_cycle;
  longint wr_ready_rise_cycle;
  logic wr_ready_seen;
  logic [31:0] engine_last_local;
  longint peer_log_cycle [$];
  logic [31:0] peer_log_serial [$];
  logic [31:0] peer_log_numeric [$];

  // Credits
  int tx_credit_given;
  int tx_credit_used;
  logic tx_credit_pulse_last;
  longint credit_due [$];
  int rx_credit;
  logic lnk_ready_last;
  int lnk_up_low_cycles;
  int down_flits;
  longint ready_fall_cycle;
  longint last_flit_cycle;

  // North port
  int north_u;
  int north_p;
  int north_left;
  int north_index;
  logic [63:0] north_expected_base;
  logic north_offer_held;
  logic [255:0] north_last_data;
  logic [63:0] north_last_tag;
  longint done_due [$];
  string key_seen [logic [39:0]];
  // The engine's largest own number so far, and at its last core reset; numbers after a reset must lie above
  logic [31:0] engine_own_last;
  logic engine_own_set;
  logic [31:0] reset_own_bound;
  logic reset_bound_set;
  // The last peer number that reached the engine before the peer's last RESYNC request
  logic [31:0] peer_before_request;
  logic peer_before_request_set;
  // The engine's counter has moved 2^31 or more at a RESYNC exchange since its last request
  logic own_far_step;
  // A RESYNC answer number that the peer gives in place of its model counter
  logic [31:0] silent_counter;
  logic [7:0] done_record [$];
  int done_u [$];
  int done_p [$];

  // West port
  int west_queue [$];
  int west_u;
  int west_beat;
  longint west_hold_until;

  // Policies
  logic peer_dead;
  logic link_frozen;
  logic bench_wait_resync;
  logic engine_wait_resync;
  logic auto_resync_answer;
  logic core_reset_active;
  int core_reset_cycles;
  logic reset_acted = 1'b0;
  logic [7:0] resync_answer_node;
  longint failover_cycle;
  logic fatal_expected;
  int answer_delay_min;
  int answer_delay_max;
  int notice_delay_min;
  int notice_delay_max;
  int done_delay_min;
  int done_delay_max;
  int north_ready_percent;
  logic north_hold;
  int north_stall_after;
  logic done_hold;
  int west_gap_percent;
  logic west_noise;
  int link_depth;
  int commit_threshold;
  logic commit_flits;
  int piggy_percent;
  int credit_budget;
  int credit_delay;
  logic peer_send_enable;
  int latency_max;
  int latency_count;
  longint first_sends [$];
  int crc_resend_u;
  longint crc_resend_after;
  logic expect_first_beat;
  longint core_release_cycle;
  logic ready_edge_check;
  longint request_delivered;
  longint answer_delivered_cycle;
  logic [11:0] engine_request_number;
  int engine_requests;
  logic [31:0] engine_answered_seq;
  logic engine_request_seen;
  int core_resets_since_request;
  logic ring_reset_since_request;
  logic [11:0] bench_request_number;
  logic replays_at_request;
  logic request_before_peer;
  int watch_record;
  int ack_order [$];
  logic early_nack;
  logic early_busy;

  // Counter scoreboard
  int count_prepares;
  int engine_flits;
  int count_acks_received;
  int count_nacks_received;
  int count_acks_sent;
  int count_nacks_sent;
  int count_protocol;
  int count_crc;
  int count_commits;
  int engine_notices;
  int bench_notices;
  int peer_flits_since_notice;
  int peer_settles;
  logic done_skip_held;

  // Ring master
  logic [47:0] ring_next;
  logic ring_reset_active;
  int ring_reset_cycles;
  longint ring_expect_edge;
  logic [47:0] ring_expect_frame;
  logic ring_expect_any;
  logic [47:0] ring_result;
  logic ring_result_valid;
  logic ring_allow_loss;

  // Reporting
  function automatic void fail(string message);
    errors++;
    if (errors == 1) begin
      first_error_cycle = cycle;
    end
    if (errors <= 12) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(string message);
    $display("cycle %0d: %s", cycle, message);
  endfunction

  function automatic void end_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("%s: %0d errors after %0d cycles", test, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // Random numbers, own generator so that runs repeat exactly
  function automatic int unsigned random_word();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic logic chance(int percent);
    return int'(random_word() % 100) < percent;
  endfunction

  // Case file fields
  function automatic logic [31:0] line_stripe(input logic [319:0] line);
    return line[319:288];
  endfunction

  function automatic logic [7:0] line_coef(input logic [319:0] line);
    return line[287:280];
  endfunction

  function automatic int line_beats(input logic [319:0] line);
    return int'(line[278:272]) + 1;
  endfunction

  function automatic logic [7:0] line_tag(input logic [319:0] line);
    return line[271:264];
  endfunction

  function automatic logic [31:0] line_crc(input logic [319:0] line);
    return line[239:208];
  endfunction

  function automatic logic [31:0] line_seq(input logic [319:0] line);
    return line[207:176];
  endfunction

  function automatic int line_mode(input logic [319:0] line);
    return int'(line[175:168]);
  endfunction

  function automatic int line_answer(input logic [319:0] line);
    return int'(line[167:160]);
  endfunction

  function automatic int line_flags(input logic [319:0] line);
    return int'(line[143:136]);
  endfunction

  function automatic logic [63:0] line_descriptor(input logic [319:0] line);
    return line[135:72];
  endfunction

  function automatic int pool_index(input logic [319:0] line, input int beat);
    return (int'(line[263:256]) + beat * int'(line[255:248])) % POOL_SIZE;
  endfunction

  // Delta flit k of an update, in link order P0, Q0, P1, Q1 and so on
  function automatic logic [255:0] delta_of(input logic [319:0] line, input int k);
    int index;
    index = pool_index(line, k / 2);
    if (k % 2 == 0) begin
      return pool_p[index];
    end
    return pool_q[int'(line[247:240]) * POOL_SIZE + index];
  endfunction

  function automatic logic [319:0] local_line(input int u);
    return local_case[u + 1];
  endfunction

  function automatic logic [319:0] peer_line(input int p);
    return peer_case[p + 1];
  endfunction

  function automatic string answer_text(input logic [51:0] field);
    if (!field[51]) begin
      return "no answer";
    end
    if (field[50]) begin
      return $sformatf("ACK seq %08h sender %0d answerer %0d", field[47:16], field[15:8], field[7:0]);
    end
    return $sformatf("NACK reason %0d seq %08h sender %0d", field[49:48], field[47:16], field[15:8]);
  endfunction

  function automatic string expect_text(input int code);
    if (code == EXPECT_ACK) begin
      return "ACK";
    end
    if (code == EXPECT_ANY_NACK) begin
      return "NACK";
    end
    if (code == EXPECT_NONE) begin
      return "no answer";
    end
    return $sformatf("NACK reason %0d", code & 3);
  endfunction

  function automatic logic answer_matches(input int code, input logic [51:0] field);
    if (code == 0) begin
      return 1'b1;
    end
    if (code == EXPECT_NONE) begin
      return 1'b0;
    end
    if (code == EXPECT_ACK) begin
      return field[50];
    end
    if (code == EXPECT_ANY_NACK) begin
      return !field[50];
    end
    return !field[50] && field[49:48] == code[1:0];
  endfunction

  // Add the updates that parts of three runs need beyond their own case lines
  // The resets run borrows sixteen 4 KB updates of the workload run, with free sequence numbers. The resync run
  // repeats 33 of its one-beat local updates and five of its peer prepares. The errors run borrows six one-beat
  // peer prepares and a one-beat local update of the latency run.
  function automatic void add_case_lines();
    logic [319:0] borrowed [MAX_UPDATES + 1];
    int sources [5];
    added_local = local_count;
    added_peer = peer_count;
    if (test == "resets") begin
      $readmemh("tests/cases/workload_local.hex", borrowed);
      for (int i = 1; i <= 16; i++) begin
        local_case[local_count + i] = borrowed[i];
        local_case[local_count + i][175:168] = 8'(SEQ_FREE);
      end
      local_count += 16;
    end else if (test == "resync") begin
      for (int i = 1; i <= 33; i++) begin
        local_case[local_count + i] = local_case[17 + i];
      end
      local_count += 33;
      sources = '{0, 1, 3, 4, 5};
      for (int i = 0; i < 5; i++) begin
        peer_case[peer_count + 1 + i] = peer_case[sources[i] + 1];
      end
      peer_count += 5;
    end else if (test == "errors") begin
      $readmemh("tests/cases/latency_peer.hex", borrowed);
      for (int i = 1; i <= 6; i++) begin
        peer_case[peer_count + i] = borrowed[6 + i];
      end
      peer_count += 6;
      $readmemh("tests/cases/latency_local.hex", borrowed);
      local_case[local_count + 1] = borrowed[2];
      local_count += 1;
    end
  endfunction

  // Read the case files and check the bench's own arithmetic against the model
  function automatic void load_cases();
    logic [255:0] built;
    logic [511:0] vector;
    logic [255:0] fields;
    logic [31:0] crc;
    logic [319:0] line;
    for (int i = 0; i <= MAX_UPDATES; i++) begin
      local_case[i] = '0;
      peer_case[i] = '0;
    end
    for (int i = 0; i < 64; i++) begin
      vectors[i] = '0;
    end
    $readmemh("tests/cases/pool_old.hex", pool_old);
    $readmemh("tests/cases/pool_new.hex", pool_new);
    $readmemh("tests/cases/pool_p.hex", pool_p);
    $readmemh("tests/cases/pool_q.hex", pool_q);
    $readmemh("tests/cases/coefficients.hex", coefficients);
    $readmemh("tests/cases/vectors.hex", vectors);
    $readmemh({"tests/cases/", test, "_local.hex"}, local_case);
    $readmemh({"tests/cases/", test, "_peer.hex"}, peer_case);
    local_count = int'(local_case[0][319:288]);
    peer_count = int'(peer_case[0][319:288]);
    add_case_lines();
    resync_offset = local_case[0][287:256];
    engine_node = local_case[0][255:248];
    peer_node = local_case[0][247:240];
    if (local_count > MAX_UPDATES || peer_count > MAX_UPDATES || engine_node == 8'h00) begin
      fail($sformatf("case files of %s unreadable", test));
      return;
    end

    // Pool deltas; the loop runs over all pool and coefficient pairs at once to keep the build small
    pool_pairs = 8 * POOL_SIZE + runtime_zero;
    for (int pair = 0; pair < pool_pairs; pair++) begin
      if (pool_p[pair % POOL_SIZE] !== (pool_old[pair % POOL_SIZE] ^ pool_new[pair % POOL_SIZE])) begin
        fail($sformatf("model P delta %0d disagrees with old xor new", pair % POOL_SIZE));
      end
      if (pool_q[pair] !== gf_mul_flit(coefficients[pair / POOL_SIZE], pool_p[pair % POOL_SIZE])) begin
        fail($sformatf("model Q delta %0d, coefficient %02h, disagrees with the bench's GF(2^8)", pair % POOL_SIZE,
                       coefficients[pair / POOL_SIZE]));
      end
    end

    // Delta CRC of every update
    for (int i = 1; i <= local_count + peer_count; i++) begin
      line = i <= local_count ? local_case[i] : peer_case[i - local_count];
      crc = CRC_INIT;
      for (int k = 0; k < 2 * line_beats(line); k++) begin
        crc = crc_flit(crc, delta_of(line, k));
      end
      if (crc !== line_crc(line)) begin
        fail($sformatf("model delta CRC %08h, bench %08h, case line %0d", line_crc(line), crc, i));
      end
      if (line_coef(line) !== coefficients[line[247:240]]) begin
        fail($sformatf("case line %0d coefficient index wrong", i));
      end
    end

    // Flit layouts
    for (int i = 0; i < 64 + runtime_zero; i++) begin
      vector = vectors[i];
      fields = vector[255:0];
      built = '0;
      case (fields[255:252])
        KIND_HEADER: begin
          built = header_flit(fields[251:220], fields[219:188], fields[187:180], fields[178:172],
                              fields[171:164], fields[163:156], fields[155:124], fields[123:115],
                              fields[114:106], fields[103:52]);
        end
        KIND_ANSWER: begin
          built = answer_flit(fields[103:52]);
        end
        KIND_COMMIT: begin
          built = commit_flit(fields[251:236], fields[235:108]);
        end
        KIND_RESYNC: begin
          built = resync_flit(fields[251], fields[250:243], fields[242:211], {fields[210:203], 4'd0});
        end
        4'd8: begin
          built = descriptor(fields[251:220], fields[219:212], fields[211:205], fields[204:197]);
        end
        4'd9: begin
          built = {192'd0, north_tag(fields[251:250], fields[249], fields[248], fields[247:240], fields[239:208],
                                     fields[207:200], fields[199:193])};
        end
        default: begin
          built = vector[511:256];
        end
      endcase
      if (built !== vector[511:256]) begin
        fail($sformatf("model flit vector %0d (kind %0d) disagrees with the bench's encoder", i,
                       fields[255:252]));
      end
      if (fields[255:252] < 4'd8 && vector[511:256] != '0 && !crc_good(vector[511:256])) begin
        fail($sformatf("model flit vector %0d has a CRC the bench rejects", i));
      end
    end
    $display("%s: %0d local updates, %0d peer prepares, model vectors checked", test, local_count,
             peer_count);
  endfunction

  // Return every piece of bench state to its start
  function automatic void clear_state();
    runtime_zero = 0;
    cycle = 0;
    ring_cycle = 0;
    errors = 0;
    first_error_cycle = 0;
    finished = 1'b0;
    for (int i = 0; i < MAX_UPDATES; i++) begin
      lu_state[i] = L_NEW;
      lu_drain[i] = 0;
      lu_done[i] = 1'b0;
      lu_arrive[i] = -1;
      lu_header[i] = -1;
      lu_ack_cycle[i] = -1;
      lu_nack_cycle[i] = -1;
      lu_nack_reason[i] = 0;
      lu_nack_notices[i] = 0;
      lu_nack_settles[i] = 0;
      lu_nack_settled[i] = 1'b0;
      lu_busy_nacks[i] = 0;
      lu_win_peer[i] = -1;
      lu_sends[i] = 0;
      lu_seq[i] = '0;
      lu_record[i] = '0;
      lu_bench_record[i] = -1;
      lu_crc_nacks[i] = 0;
      lu_hold_answer[i] = 1'b0;
      lu_no_notice[i] = 1'b0;
      lu_relaxed[i] = 1'b0;
      lu_either[i] = 1'b0;
      lu_hold_done[i] = 1'b0;
      lu_old_seq[i] = '0;
      lu_notice_cycle[i] = -1;
      lu_notice_flit[i] = 0;
      pp_state[i] = P_NEW;
      pp_seq[i] = '0;
      pp_seq_set[i] = 1'b0;
      pp_sends[i] = 0;
      pp_answer_record[i] = -1;
      pp_header_cycle[i] = -1;
      pp_last_cycle[i] = -1;
      pp_notice_at[i] = -1;
      pp_notice_cycle[i] = -1;
      pp_send_at[i] = 0;
      pp_expect[i] = 0;
      pp_expect_model[i] = 1'b0;
      pp_expect_bench[i] = 1'b0;
      pp_notice_with[i] = -1;
      pp_fault_notice[i] = -1;
      pp_early[i] = 0;
      pp_early_field[i] = '0;
      pp_force[i] = 1'b0;
      pp_notice_busy[i] = 1'b0;
      pp_measure[i] = 1'b0;
      pp_hold_notice[i] = 1'b0;
      pp_replay_ok[i] = 1'b0;
      pp_replayed[i] = 1'b0;
      pp_replay_done[i] = 1'b0;
      pp_corrupt_next[i] = 1'b0;
      pp_bad_header_next[i] = 1'b0;
      pp_cross_u[i] = -1;
      pp_pause_at[i] = -1;
      pp_busy_notices[i] = 0;
      pp_seq_override[i] = '0;
      pp_override[i] = 1'b0;
      pp_node[i] = '0;
    end
    for (int i = 0; i < 128; i++) begin
      local_owner[i] = -1;
    end
    for (int i = 0; i < 256; i++) begin
      bench_owner[i] = -1;
      pp_by_answer[i] = -1;
    end
    bench_record_next = 128;
    cur_p = -1;
    cur_part = 0;
    peer_last_seq = '0;
    peer_last_set = 1'b0;
    epoch_copy = '0;
    epoch_copy_set = 1'b0;
    rx_u = -1;
    rx_part = 0;
    rx_total = 0;
    rx_crc = CRC_INIT;
    rx_header_crc = '0;
    engine_resync_seq = '0;
    engine_answer_seq = '0;
    answer_checked = 1'b1;
    engine_seen_before = '0;
    engine_request_cycle = -1;
    wr_ready_rise_cycle = -1;
    wr_ready_seen = 1'b0;
    engine_last_local = '0;
    tx_credit_given = 0;
    tx_credit_used = 0;
    tx_credit_pulse_last = 1'b0;
    rx_credit = 0;
    lnk_ready_last = 1'b0;
    lnk_up_low_cycles = 0;
    down_flits = 0;
    ready_fall_cycle = -1;
    last_flit_cycle = -1;
    north_u = -1;
    north_p = -1;
    north_left = 0;
    north_index = 0;
    north_expected_base = '0;
    north_offer_held = 1'b0;
    north_last_data = '0;
    north_last_tag = '0;
    west_u = -1;
    west_beat = 0;
    west_hold_until = 0;
    peer_dead = 1'b0;
    link_frozen = 1'b0;
    engine_own_last = '0;
    engine_own_set = 1'b0;
    reset_own_bound = '0;
    reset_bound_set = 1'b0;
    peer_before_request = '0;
    peer_before_request_set = 1'b0;
    own_far_step = 1'b0;
    silent_counter = '0;
    bench_wait_resync = 1'b0;
    engine_wait_resync = 1'b1;
    auto_resync_answer = 1'b1;
    core_reset_active = 1'b0;
    core_reset_cycles = 0;
    resync_answer_node = '0;
    failover_cycle = -1;
    fatal_expected = 1'b0;
    answer_delay_min = 0;
    answer_delay_max = 4;
    notice_delay_min = 4;
    notice_delay_max = 40;
    done_delay_min = 1;
    done_delay_max = 30;
    north_ready_percent = 80;
    north_hold = 1'b0;
    north_stall_after = -1;
    done_hold = 1'b0;
    west_gap_percent = 10;
    west_noise = 1'b0;
    link_depth = 2;
    commit_threshold = 4;
    commit_flits = 1'b1;
    piggy_percent = 50;
    credit_budget = 48;
    credit_delay = 6;
    peer_send_enable = 1'b1;
    latency_max = 0;
    latency_count = 0;
    crc_resend_u = -1;
    crc_resend_after = 0;
    expect_first_beat = 1'b0;
    core_release_cycle = -1;
    ready_edge_check = 1'b0;
    request_delivered = -1;
    answer_delivered_cycle = -1;
    engine_request_number = '0;
    engine_request_seen = 1'b0;
    engine_requests = 0;
    engine_answered_seq = '0;
    core_resets_since_request = 0;
    ring_reset_since_request = 1'b0;
    bench_request_number = 12'h040;
    replays_at_request = 1'b0;
    request_before_peer = 1'b0;
    watch_record = -1;
    ack_order.delete();
    early_nack = 1'b0;
    early_busy = 1'b0;
    count_prepares = 0;
    engine_flits = 0;
    count_acks_received = 0;
    count_nacks_received = 0;
    count_acks_sent = 0;
    count_nacks_sent = 0;
    count_protocol = 0;
    count_crc = 0;
    count_commits = 0;
    engine_notices = 0;
    bench_notices = 0;
    peer_flits_since_notice = 3;
    peer_settles = 0;
    done_skip_held = 1'b0;
    ring_next = '0;
    ring_reset_active = 1'b0;
    ring_reset_cycles = 0;
    ring_expect_edge = -1;
    ring_expect_frame = '0;
    ring_expect_any = 1'b0;
    ring_result = '0;
    ring_result_valid = 1'b0;
    ring_allow_loss = 1'b0;
    arrival.delete();
    first_order.delete();
    link_queue.delete();
    raw_queue.delete();
    notice_queue.delete();
    notice_since.delete();
    resync_queue.delete();
    answer_field_queue.delete();
    answer_u_queue.delete();
    pending_u.delete();
    pending_due.delete();
    engine_ring_p.delete();
    engine_ring_beats.delete();
    engine_ring_freed.delete();
    bench_ring_u.delete();
    bench_ring_beats.delete();
    bench_ring_freed.delete();
    peer_log_cycle.delete();
    peer_log_serial.delete();
    peer_log_numeric.delete();
    credit_due.delete();
    done_due.delete();
    done_record.delete();
    done_u.delete();
    done_p.delete();
    west_queue.delete();
    first_sends.delete();
  endfunction

  // Drive every input to its idle value
  function automatic void idle_inputs();
    wr_valid = 1'b0;
    wr_first = 1'b0;
    wr_stripe = '0;
    wr_coef = '0;
    wr_beats = '0;
    wr_tag = '0;
    wr_old = '0;
    wr_new = '0;
    lnk_up = 1'b1;
    lnk_tx_credit = 1'b0;
    lnk_rx_valid = 1'b0;
    lnk_rx_ctrl = 1'b0;
    lnk_rx_flit = '0;
    pu_ready = 1'b0;
    pu_done_valid = 1'b0;
    pu_done_record = '0;
    ring_in_frame = '0;
    scan_en = 1'b0;
    scan_in = '0;
  endfunction

  // The number of the update that arrived just before, which the Lamport rule starts from
  function automatic int previous_arrival(input int u);
    int previous;
    previous = -1;
    for (int i = 0; i < arrival.size() && arrival[i] != u; i++) begin
      if (lu_state[arrival[i]] != L_LOST) begin
        previous = arrival[i];
      end
    end
    return previous;
  endfunction

  function automatic logic previous_known(input int u);
    int previous;
    previous = previous_arrival(u);
    return previous < 0 || (lu_sends[previous] > 0 && !lu_relaxed[previous]);
  endfunction

  // The counter after the engine's RESYNC exchange: the larger of the answer and the restarted counter
  function automatic logic [31:0] counter_after_resync();
    return serial_max(engine_resync_seq, engine_answer_seq);
  endfunction

  function automatic logic [31:0] previous_seq(input int u);
    int previous;
    logic [31:0] last;
    previous = previous_arrival(u);
    last = (previous < 0 || lu_arrive[previous] < engine_request_cycle) ? counter_after_resync() : lu_seq[previous];
    // An update prepared again after a peer's RESYNC takes a new number, which the counter holds once that
    // prepare's header has left ahead of this update's arrival
    for (int r = 0; r < local_count; r++) begin
      if (r != u && lu_relaxed[r] && lu_sends[r] > 0 && lu_header[r] > engine_request_cycle
          && lu_header[r] < lu_arrive[u]) begin
        last = serial_max(last, lu_seq[r]);
      end
    end
    return last;
  endfunction

  // An older update may be passed while a peer transaction or replay holds its stripe
  function automatic logic peer_holds(input int u);
    if (u < 0) begin
      return 1'b0;
    end
    for (int p = 0; p < peer_count; p++) begin
      if ((peer_outstanding(p) || peer_notice_recent(p)) && line_stripe(peer_line(p)) == line_stripe(local_line(u))) begin
        return 1'b1;
      end
    end
    return replay_holds(u);
  endfunction

  // The engine loads its next prepare ahead of the header, so an older update may also be passed when a peer
  // transaction held its stripe at some time after the younger one arrived
  function automatic logic peer_held_since(input int u, input longint since);
    if (u < 0) begin
      return 1'b0;
    end
    for (int p = 0; p < peer_count; p++) begin
      if (pp_notice_cycle[p] >= since && line_stripe(peer_line(p)) == line_stripe(local_line(u))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Sequence numbers the engine may give a new local update
  function automatic logic seq_plausible(input int u, input logic [31:0] seq);
    longint low_edge;
    logic [31:0] serial_bound;
    logic [31:0] numeric_bound;
    logic [31:0] candidate;
    logic [31:0] last;
    last = previous_seq(u);
    low_edge = lu_arrive[u] - 80;
    serial_bound = last;
    numeric_bound = last;
    for (int i = 0; i < peer_log_cycle.size(); i++) begin
      if (peer_log_cycle[i] <= low_edge) begin
        serial_bound = serial_max(last, peer_log_serial[i]);
        numeric_bound = last > peer_log_numeric[i] ? last : peer_log_numeric[i];
      end
    end
    if (seq == serial_bound + 1 || seq == numeric_bound + 1) begin
      return 1'b1;
    end
    for (int i = 0; i < peer_log_cycle.size(); i++) begin
      if (peer_log_cycle[i] > low_edge) begin
        candidate = serial_max(last, peer_log_serial[i]) + 1;
        if (seq == candidate) begin
          return 1'b1;
        end
        candidate = (last > peer_log_numeric[i] ? last : peer_log_numeric[i]) + 1;
        if (seq == candidate) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Record a peer sequence number that reached the engine
  function automatic void log_peer_seq(input logic [31:0] seq);
    logic [31:0] serial_value;
    logic [31:0] numeric_value;
    serial_value = seq;
    numeric_value = seq;
    if (peer_log_cycle.size() > 0) begin
      serial_value = serial_max(peer_log_serial[$], seq);
      numeric_value = peer_log_numeric[$] > seq ? peer_log_numeric[$] : seq;
    end
    peer_log_cycle.push_back(cycle);
    peer_log_serial.push_back(serial_value);
    peer_log_numeric.push_back(numeric_value);
  endfunction

  // Peer staging as the sender counts it, in blocks of four beats freed in any order
  function automatic int blocks_of(input int beats);
    return (beats + 3) / 4;
  endfunction

  function automatic int engine_ring_used();
    int used;
    used = 0;
    for (int i = 0; i < engine_ring_beats.size(); i++) begin
      used += blocks_of(engine_ring_beats[i]);
    end
    return used;
  endfunction

  function automatic void engine_ring_free(input int p);
    for (int i = 0; i < engine_ring_p.size(); i++) begin
      if (engine_ring_p[i] == p) begin
        engine_ring_p.delete(i);
        engine_ring_beats.delete(i);
        engine_ring_freed.delete(i);
        break;
      end
    end
  endfunction

  function automatic int bench_ring_used();
    int used;
    used = 0;
    for (int i = 0; i < bench_ring_beats.size(); i++) begin
      used += blocks_of(bench_ring_beats[i]);
    end
    return used;
  endfunction

  function automatic void bench_ring_free(input int u, input logic refused);
    for (int i = 0; i < bench_ring_u.size(); i++) begin
      if (bench_ring_u[i] == u) begin
        bench_ring_u.delete(i);
        bench_ring_beats.delete(i);
        bench_ring_freed.delete(i);
        break;
      end
    end
  endfunction

  // A commit notice counts as sent three flit slots after the flit that carried it, since the receiver's
  // table pipeline frees the way and record that much later
  function automatic logic notice_recent(input int u);
    return lu_state[u] == L_NOTICED && lu_notice_cycle[u] >= 0 && cycle - 1 - lu_notice_cycle[u] < 3;
  endfunction

  function automatic logic peer_notice_recent(input int p);
    return pp_state[p] == P_DONE && pp_notice_cycle[p] >= 0 && cycle - pp_notice_cycle[p] < 3;
  endfunction

  // The engine holds a stripe until three more flits have left after its notice, so a peer prepare that
  // arrives in that time may be refused as busy
  function automatic logic notice_holds(input int p);
    for (int u = 0; u < local_count; u++) begin
      if (lu_state[u] == L_NOTICED && engine_flits - lu_notice_flit[u] < 3 &&
          line_stripe(local_line(u)) == line_stripe(peer_line(p))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic logic local_outstanding(input int u);
    return lu_state[u] == L_SENDING || lu_state[u] == L_RECEIVED || lu_state[u] == L_ACKED;
  endfunction

  function automatic logic peer_outstanding(input int p);
    return pp_state[p] == P_SENDING || pp_state[p] == P_SENT || pp_state[p] == P_ACKED;
  endfunction

  // Engine notice naming one of the peer's records
  function automatic void take_notice(input logic [7:0] record);
    int u;
    u = bench_owner[record];
    if (u < 0) begin
      fail($sformatf("commit notice names record %0d, which holds no acknowledged transaction", record));
      return;
    end
    if (lu_no_notice[u] || lu_state[u] != L_ACKED) begin
      fail($sformatf("commit notice for local update %0d, which must not send one (state %0d)", u,
                     lu_state[u]));
      return;
    end
    if (!lu_done[u]) begin
      fail($sformatf("commit notice for local update %0d before pu_done reported it", u));
      return;
    end
    if (trace) begin
      $display("cycle %0d: notice for local update %0d", cycle - 1, u);
    end
    lu_state[u] = L_NOTICED;
    lu_notice_cycle[u] = cycle - 1;
    lu_notice_flit[u] = engine_flits;
    // The record may be reused three flits after the notice, which the header check enforces
    if (!lu_record[u][7] && local_owner[lu_record[u]] == u) begin
      local_owner[lu_record[u]] = -1;
    end
    bench_owner[record] = -1;
    lu_bench_record[u] = -1;
    bench_ring_free(u, 1'b0);
    engine_notices++;
  endfunction

  // Engine answer to one of the peer's prepares
  function automatic void apply_answer(input int p, input logic [51:0] field);
    int record;
    if (field[50]) begin
      record = int'(field[7:0]);
      if (pp_by_answer[record] >= 0) begin
        fail($sformatf("ACK gives record %0d, still held by peer prepare %0d", record, pp_by_answer[record]));
      end
      pp_by_answer[record] = p;
      pp_answer_record[p] = record;
      pp_state[p] = P_ACKED;
      pp_notice_at[p] = cycle + random_range(notice_delay_min, notice_delay_max);
      if (failover_cycle >= 0) begin
        pp_replay_ok[p] = 1'b1;
      end
      return;
    end
    engine_ring_free(p);
    pp_expect[p] = EXPECT_ACK;
    pp_expect_model[p] = 1'b0;
    pp_expect_bench[p] = 1'b0;
    pp_seq_set[p] = 1'b1;
    case (field[49:48])
      REASON_LOST: begin
        pp_state[p] = P_LOST_WAIT;
      end
      REASON_CRC: begin
        pp_state[p] = P_READY;
      end
      default: begin
        pp_state[p] = P_BUSY_WAIT;
        pp_busy_notices[p] = engine_notices;
      end
    endcase
  endfunction

  // Expected answer to a peer prepare that may have crossed an engine prepare
  function automatic int crossing_expectation(input int p);
    logic [31:0] stripe;
    stripe = line_stripe(peer_line(p));
    for (int u = 0; u < local_count; u++) begin
      if ((lu_state[u] == L_SENDING || lu_state[u] == L_RECEIVED) && line_stripe(local_line(u)) == stripe &&
          first_wins(lu_seq[u], engine_node, pp_seq[p], peer_node)) begin
        return 8'h80;
      end
    end
    return EXPECT_ACK;
  endfunction

  function automatic void take_answer(input logic [51:0] field);
    int p;
    longint latency;
    p = -1;
    for (int i = 0; i < peer_count; i++) begin
      if ((pp_state[i] == P_SENDING || pp_state[i] == P_SENT) && !pp_early[i] &&
          line_tag(peer_line(i)) == field[15:8] && pp_seq[i] == field[47:16]) begin
        p = i;
      end
    end
    if (p < 0 && failover_cycle >= 0) begin
      for (int i = 0; i < peer_count; i++) begin
        if (pp_state[i] == P_CUT && line_tag(peer_line(i)) == field[15:8] && pp_seq[i] == field[47:16] &&
            field[50]) begin
          pp_replay_ok[i] = 1'b1;
          pp_answer_record[i] = int'(field[7:0]);
          return;
        end
      end
    end
    if (p < 0) begin
      fail($sformatf("engine answer matches no outstanding peer prepare: %s", answer_text(field)));
      return;
    end
    if (field[50]) begin
      count_acks_sent++;
      if (field[49:48] != 2'd0 || !field[7]) begin
        fail($sformatf("ACK fields wrong for peer prepare %0d: %s", p, answer_text(field)));
      end
    end else begin
      count_nacks_sent++;
      if (field[49:48] == REASON_CRC) begin
        count_crc++;
      end
      if (field[7:0] != 8'd0) begin
        fail($sformatf("NACK carries a record for peer prepare %0d: %s", p, answer_text(field)));
      end
    end
    if (!pp_expect_model[p] && !pp_expect_bench[p]) begin
      pp_expect[p] = crossing_expectation(p);
    end
    if (!answer_matches(pp_expect[p], field) && !(pp_notice_busy[p] && !pp_expect_model[p] &&
                                                 answer_matches(8'h80 | int'(REASON_BUSY), field))) begin
      fail($sformatf("peer prepare %0d (send %0d): expected %s, engine answered %s", p, pp_sends[p],
                     expect_text(pp_expect[p]), answer_text(field)));
    end
    if (pp_last_cycle[p] >= 0 && pp_state[p] == P_SENT) begin
      latency = cycle - 1 - pp_last_cycle[p];
      if (pp_measure[p]) begin
        latency_count++;
        if (latency > latency_max) begin
          latency_max = int'(latency);
        end
        note($sformatf("peer prepare %0d answered %0d cycles after its last flit", p, latency));
        if (latency > ANSWER_LIMIT) begin
          fail($sformatf("peer prepare %0d answered after %0d cycles, limit %0d", p, latency, ANSWER_LIMIT));
        end
      end
    end
    if (pp_state[p] == P_SENDING) begin
      pp_early[p] = 1;
      pp_early_field[p] = field;
      return;
    end
    apply_answer(p, field);
  endfunction

  // Engine RESYNC request or answer
  function automatic void engine_resync(input logic [255:0] flit);
    logic [7:0] epoch_step;
    logic [31:0] seq;
    logic [31:0] answer_seq;
    seq = flit[210:179];
    if (flit[218:211] != engine_node) begin
      fail($sformatf("RESYNC carries node ID %02h, configured %02h", flit[218:211], engine_node));
    end
    if (flit[166:0] != '0) begin
      fail("RESYNC has unused bits set");
    end
    if (flit[219]) begin
      if (!bench_wait_resync) begin
        fail("RESYNC answer without a request");
        return;
      end
      if (flit[178:167] != bench_request_number) begin
        fail($sformatf("RESYNC answer echoes request number %03h, the request carried %03h", flit[178:167],
                       bench_request_number));
      end
      for (int p = 0; p < peer_count; p++) begin
        if (pp_replay_ok[p] && !pp_replay_done[p]) begin
          fail($sformatf("RESYNC answer sent before the replay of peer prepare %0d had its pu_done", p));
        end
      end
      if (serial_less(seq, engine_last_local)) begin
        fail($sformatf("RESYNC answer carries %08h, below the engine's last local number %08h", seq,
                       engine_last_local));
      end
      // The answer may leave before the counter has taken the request's number, so it is compared with the peer
      // numbers before the request
      if (peer_before_request_set && serial_less(seq, peer_before_request)) begin
        fail($sformatf("RESYNC answer carries %08h, below the last peer number %08h", seq, peer_before_request));
      end
      note($sformatf("engine answered RESYNC, sequence number %08h", seq));
      if (!replays_at_request && request_delivered >= 0 && cycle - 1 - request_delivered > ANSWER_LIMIT) begin
        fail($sformatf("RESYNC answered %0d cycles after the request arrived, limit %0d", cycle - 1 - request_delivered,
                       ANSWER_LIMIT));
      end
      bench_wait_resync = 1'b0;
      engine_answered_seq = seq;
      engine_last_local = serial_max(engine_last_local, seq);
      peer_last_seq = serial_max(peer_last_seq, seq);
      peer_last_set = 1'b1;
      return;
    end
    note($sformatf("engine RESYNC request %03h, last sequence number %08h", flit[178:167], seq));
    // Only a request already sent since the last core reset may cross the peer's; a new one follows the answer
    if (bench_wait_resync && request_before_peer && core_resets_since_request == 0) begin
      fail("engine sent a new RESYNC request before its answer to the peer's request");
    end
    if (engine_request_seen && !ring_reset_since_request) begin
      // Each core reset raises the restart epoch by two, or by three from an even value, to an odd value, and the
      // ring side may raise it further
      epoch_step = flit[178:171] - engine_request_number[11:4];
      // A RESYNC exchange that carried the counter 2^31 on carries the epoch up to 133 on: 128 for the step, two for
      // the lead over the counter and up to three for the core reset's step to an odd value
      if (core_resets_since_request > 0 &&
          (flit[170:167] != 4'd0 || (epoch_step[7] && !(own_far_step && epoch_step <= 8'd133)) ||
           epoch_step < 8'(core_resets_since_request))) begin
        fail($sformatf("RESYNC request number %03h after %0d core resets, the last was %03h", flit[178:167],
                       core_resets_since_request, engine_request_number));
      end
      if (core_resets_since_request == 0 &&
          flit[178:167] != {engine_request_number[11:4], 4'(engine_request_number[3:0] + 1)}) begin
        fail($sformatf("RESYNC request number %03h follows %03h without a core reset", flit[178:167],
                       engine_request_number));
      end
    end
    // Keep what the peer saw before the core reset, not across a second request of the same reset
    if (!engine_request_seen || core_resets_since_request > 0) begin
      // The restarted counter lies above every number the engine used before the reset
      if (reset_bound_set && !serial_less(reset_own_bound, seq)) begin
        fail($sformatf("RESYNC request carries %08h, not above %08h, the engine's largest before its last core reset",
                       seq, reset_own_bound));
      end
      own_far_step = 1'b0;
      engine_seen_before = engine_last_local;
      engine_request_cycle = cycle;
      engine_last_local = seq;
    end
    engine_request_number = flit[178:167];
    engine_request_seen = 1'b1;
    engine_requests++;
    core_resets_since_request = 0;
    ring_reset_since_request = 1'b0;
    engine_resync_seq = seq;
    engine_answer_seq = seq;
    answer_checked = 1'b0;
    peer_log_cycle.delete();
    peer_log_serial.delete();
    peer_log_numeric.delete();

    // The engine has lost its transactions; the peer treats them as a failover of that side
    for (int u = 0; u < local_count; u++) begin
      if (lu_state[u] >= L_QUEUED && lu_state[u] <= L_ACKED) begin
        lu_state[u] = L_LOST;
      end
    end
    for (int r = 0; r < 256; r++) begin
      bench_owner[r] = -1;
    end
    bench_ring_u.delete();
    bench_ring_beats.delete();
    bench_ring_freed.delete();
    ack_order.delete();
    rx_u = -1;

    // Own prepares not yet drained return to unsent; acknowledged ones finish without notice
    for (int p = 0; p < peer_count; p++) begin
      if (pp_state[p] == P_SENDING || pp_state[p] == P_SENT || pp_state[p] == P_LOST_WAIT ||
          pp_state[p] == P_BUSY_WAIT) begin
        pp_state[p] = P_READY;
        pp_seq_set[p] = 1'b0;
        pp_early[p] = 0;
        pp_expect[p] = EXPECT_ACK;
      end else if (pp_state[p] == P_ACKED) begin
        pp_state[p] = P_DONE;
      end
    end
    for (int r = 0; r < 256; r++) begin
      pp_by_answer[r] = -1;
    end
    cur_p = -1;
    notice_queue.delete();
    notice_since.delete();
    answer_field_queue.delete();
    answer_u_queue.delete();
    pending_u.delete();
    pending_due.delete();
    engine_ring_p.delete();
    engine_ring_beats.delete();
    engine_ring_freed.delete();
    engine_wait_resync = 1'b1;
    if (auto_resync_answer && !peer_dead) begin
      // Answer with the peer's own counter: its last number, the last it saw from the engine and the request's
      answer_seq = serial_max(peer_last_set ? serial_max(peer_last_seq, engine_seen_before) : seq + resync_offset, seq);
      peer_last_seq = answer_seq;
      engine_answer_seq = answer_seq;
      peer_last_set = 1'b1;
      resync_queue.push_back(resync_flit(1'b1, resync_answer_node, answer_seq, engine_request_number));
    end
  endfunction

  // Header of an engine prepare
  function automatic void engine_header(input logic [255:0] flit);
    int u;
    int oldest;
    int beats;
    int same_set;
    int recent_blocks;
    int rival;
    int earlier;
    int later;
    logic [319:0] line;
    logic [7:0] record;
    logic [31:0] seq;
    logic [31:0] expected;
    int mode;
    recent_blocks = 0;
    if (!crc_good(flit) || flit[223:220] != KIND_HEADER) begin
      fail($sformatf("engine data flit with bad CRC or kind %0d where a header was due", flit[223:220]));
      return;
    end
    count_prepares++;
    if (flit[22:0] != '0) begin
      fail("header has unused bits set");
    end
    if (fatal_expected) begin
      fail("prepare sent after the fatal integrity error");
    end

    // Notices and answer ride ahead of the prepare
    if (flit[92]) begin
      take_notice(flit[91:84]);
    end else if (flit[91:84] != '0) begin
      fail("header notice 0 has a record without its valid bit");
    end
    if (flit[83]) begin
      take_notice(flit[82:75]);
    end else if (flit[82:75] != '0) begin
      fail("header notice 1 has a record without its valid bit");
    end
    if (flit[74]) begin
      take_answer(flit[74:23]);
    end else if (flit[73:23] != '0) begin
      fail("header answer field set without its valid bit");
    end

    // Find the update: a resend of a refused prepare, else the oldest waiting one
    record = flit[132:125];
    seq = flit[187:156];
    beats = int'(flit[147:141]) + 1;
    u = -1;
    for (int i = 0; i < local_count; i++) begin
      if (lu_state[i] == L_NACKED && lu_record[i] == record) begin
        u = i;
      end
    end
    if (u >= 0) begin
      line = local_line(u);
      if (lu_nack_cycle[u] < 0) begin
        fail($sformatf("local update %0d sent again before its NACK arrived", u));
      end
      if (seq != lu_seq[u]) begin
        fail($sformatf("local update %0d sent again with sequence number %08h, first sent with %08h", u,
                       seq, lu_seq[u]));
      end
      if (lu_nack_reason[u] == REASON_LOST && lu_win_peer[u] >= 0 &&
          pp_notice_cycle[lu_win_peer[u]] < 0) begin
        fail($sformatf("local update %0d sent again before the winner's commit notice", u));
      end
      if (lu_nack_reason[u] == REASON_BUSY && !lu_nack_settled[u] && peer_settles <= lu_nack_settles[u]) begin
        fail($sformatf("local update %0d sent again after NACK (busy) before three flits followed the peer's last notice",
                       u));
      end
      if (crc_resend_u == u) begin
        crc_resend_u = -1;
      end
    end else begin
      oldest = -1;
      for (int i = 0; i < arrival.size(); i++) begin
        if (oldest < 0 && lu_state[arrival[i]] == L_QUEUED) begin
          oldest = arrival[i];
        end
      end
      for (int i = 0; i < arrival.size(); i++) begin
        if (u < 0 && lu_state[arrival[i]] == L_QUEUED) begin
          line = local_line(arrival[i]);
          if (line_stripe(line) == flit[219:188] && line_crc(line) == flit[124:93] &&
              line_beats(line) == beats) begin
            u = arrival[i];
          end
        end
      end
      if (u < 0) begin
        fail($sformatf("header stripe %08h seq %08h record %0d matches no waiting local update", flit[219:188],
                       seq, record));
        rx_u = -2;
        rx_part = 0;
        rx_total = 2 * beats;
        return;
      end
      if (u != oldest && !lu_relaxed[u] && !peer_holds(oldest) && !peer_held_since(oldest, lu_arrive[u])) begin
        fail($sformatf("local update %0d sent ahead of older update %0d", u, oldest));
      end
      if (crc_resend_u >= 0 && cycle > crc_resend_after) begin
        fail($sformatf("local update %0d was not sent again at once after NACK (CRC)", crc_resend_u));
        crc_resend_u = -1;
      end
      line = local_line(u);
      mode = line_mode(line);
      if (lu_relaxed[u] && lu_sends[u] > 0 && !serial_less(lu_old_seq[u], seq)) begin
        fail($sformatf("local update %0d prepared again after RESYNC with sequence number %08h, not above its old %08h",
                       u, seq, lu_old_seq[u]));
      end
      // Compare with the nearest earlier and later updates only, since serial order spans less than 2^31
      earlier = -1;
      later = -1;
      for (int i = 0; i < arrival.size(); i++) begin
        // Numbers sent before the engine's last core reset are lost with it
        if (arrival[i] != u && lu_sends[arrival[i]] > 0 && !lu_relaxed[arrival[i]] && lu_state[arrival[i]] != L_LOST &&
            !lu_relaxed[u] && lu_header[arrival[i]] > engine_request_cycle) begin
          if (lu_arrive[arrival[i]] < lu_arrive[u] && (earlier < 0 || lu_arrive[arrival[i]] > lu_arrive[earlier])) begin
            earlier = arrival[i];
          end
          if (lu_arrive[arrival[i]] > lu_arrive[u] && (later < 0 || lu_arrive[arrival[i]] < lu_arrive[later])) begin
            later = arrival[i];
          end
        end
      end
      if (earlier >= 0 && !serial_less(lu_seq[earlier], seq)) begin
        fail($sformatf("local update %0d has sequence number %08h, not above %08h of the earlier update %0d", u,
                       seq, lu_seq[earlier], earlier));
      end
      if (later >= 0 && !serial_less(seq, lu_seq[later])) begin
        fail($sformatf("local update %0d has sequence number %08h, not below %08h of the later update %0d", u,
                       seq, lu_seq[later], later));
      end
      // Compare with the counter after the RESYNC exchange, the larger of the answer and the restarted counter
      if (!answer_checked && !serial_less(counter_after_resync(), seq)) begin
        fail($sformatf("local update %0d has sequence number %08h, not above %08h, the larger of the RESYNC answer %08h and the restarted counter",
                       u, seq, counter_after_resync(), engine_answer_seq));
      end
      answer_checked = 1'b1;
      if (mode == SEQ_FROM_RESYNC || mode == SEQ_ABSOLUTE) begin
        expected = line_seq(line);
        if (mode == SEQ_FROM_RESYNC) begin
          expected = engine_resync_seq + line_seq(line);
        end
        if (seq != expected) begin
          fail($sformatf("local update %0d has sequence number %08h, model %08h", u, seq, expected));
        end
      end else if (mode == SEQ_FREE && !lu_relaxed[u] && previous_known(u) && !seq_plausible(u, seq)) begin
        fail($sformatf("local update %0d has sequence number %08h, not one more than the larger of %08h and a peer number seen",
                       u, seq, previous_seq(u)));
      end
      engine_last_local = serial_max(engine_last_local, seq);
      own_number(u, seq);
      lu_seq[u] = seq;
      first_sends.push_back(cycle - 1);
      first_order.push_back(u);
    end

    // Fields and the sender's admission rules
    if (flit[219:188] != line_stripe(line) || flit[140:133] != line_coef(line) ||
        beats != line_beats(line) || flit[124:93] != line_crc(line)) begin
      fail($sformatf("header of local update %0d: stripe %08h coef %02h beats %0d crc %08h, model %08h %02h %0d %08h",
                     u, flit[219:188], flit[140:133], beats, flit[124:93], line_stripe(line), line_coef(line),
                     line_beats(line), line_crc(line)));
    end
    if (flit[155:148] != engine_node) begin
      fail($sformatf("header node ID %02h, configured %02h", flit[155:148], engine_node));
    end
    if (record[7] || (local_owner[record] >= 0 && local_owner[record] != u)) begin
      fail($sformatf("local update %0d uses record %0d, held by update %0d", u, record,
                     record[7] ? -1 : local_owner[record]));
    end
    same_set = 0;
    for (int i = 0; i < local_count; i++) begin
      if (i != u && (local_outstanding(i) || lu_state[i] == L_NACKED || notice_recent(i)) &&
          line_stripe(local_line(i)) == line_stripe(line)) begin
        fail($sformatf("local update %0d sent before the commit notice of update %0d of the same stripe counts as sent",
                       u, i));
      end
      if (i != u && (local_outstanding(i) || notice_recent(i)) &&
          lookup_set(line_stripe(local_line(i))) == lookup_set(line_stripe(line))) begin
        same_set++;
      end
      if (i != u && notice_recent(i) && lu_record[i] == record) begin
        fail($sformatf("local update %0d reuses record %0d less than three flit slots after its commit notice", u,
                       record));
      end
      if (i != u && notice_recent(i)) begin
        recent_blocks += blocks_of(line_beats(local_line(i)));
      end
    end
    if (same_set >= 2) begin
      fail($sformatf("local update %0d is a third outstanding prepare in lookup set %02h", u,
                     lookup_set(line_stripe(line))));
    end
    for (int p = 0; p < peer_count; p++) begin
      if (pp_state[p] == P_ACKED && line_stripe(peer_line(p)) == line_stripe(line)) begin
        fail($sformatf("local update %0d sent before the commit notice of acknowledged peer prepare %0d", u, p));
      end
    end
    if (bench_ring_used() + recent_blocks + blocks_of(beats) > PEER_BLOCKS) begin
      fail($sformatf("local update %0d sent with %0d beats while the peer's staging has %0d blocks free", u, beats,
                     PEER_BLOCKS - bench_ring_used() - recent_blocks));
    end
    if (trace) begin
      $display("cycle %0d: engine prepare of local update %0d, seq %08h, record %0d, notices %0d %0d", cycle - 1, u, seq,
               record, flit[92] ? int'(flit[91:84]) : -1, flit[83] ? int'(flit[82:75]) : -1);
    end
    bench_ring_u.push_back(u);
    bench_ring_beats.push_back(beats);
    bench_ring_freed.push_back(1'b0);
    lu_state[u] = L_SENDING;
    lu_sends[u]++;
    lu_header[u] = cycle - 1;
    lu_record[u] = record;
    if (!record[7]) begin
      local_owner[record] = u;
    end
    rx_u = u;
    rx_part = 0;
    rx_total = 2 * beats;
    rx_crc = CRC_INIT;
    rx_header_crc = flit[124:93];

    // Optionally refuse a crossed loser at its header, before its delta flits
    if (early_nack) begin
      rival = -1;
      for (int p = 0; p < peer_count; p++) begin
        if ((pp_state[p] == P_SENDING || pp_state[p] == P_SENT) && line_stripe(peer_line(p)) == line_stripe(line)) begin
          rival = p;
        end
      end
      if (rival >= 0 && first_wins(pp_seq[rival], peer_node, seq, engine_node)) begin
        decide_answer(u);
      end
    end

    // Optionally refuse a prepare as busy at its header
    if (early_busy && lu_busy_nacks[u] > 0) begin
      decide_answer(u);
    end
  endfunction

  // Delta flit of an engine prepare
  function automatic void engine_delta(input logic [255:0] flit);
    logic [319:0] line;
    if (rx_u == -2) begin
      rx_part++;
      if (rx_part == rx_total) begin
        rx_u = -1;
      end
      return;
    end
    line = local_line(rx_u);
    if (flit !== delta_of(line, rx_part)) begin
      fail($sformatf("local update %0d delta flit %0d differs from the model (P%0d/Q%0d order)", rx_u, rx_part,
                     rx_part / 2, rx_part / 2));
    end
    rx_crc = crc_flit(rx_crc, flit);
    rx_part++;
    if (rx_part == rx_total) begin
      if (rx_crc != rx_header_crc) begin
        fail($sformatf("local update %0d delta CRC %08h, header says %08h", rx_u, rx_crc, rx_header_crc));
      end
      if (lu_state[rx_u] == L_SENDING) begin
        lu_state[rx_u] = L_RECEIVED;
        pending_u.push_back(rx_u);
        pending_due.push_back(cycle + random_range(answer_delay_min, answer_delay_max));
      end
      rx_u = -1;
    end
  endfunction

  // One flit from the engine
  function automatic void engine_flit(input logic ctrl, input logic [255:0] flit);
    if (bench_wait_resync) begin
      if (ctrl && crc_good(flit) && flit[223:220] == KIND_RESYNC) begin
        engine_resync(flit);
      end else if (request_delivered >= 0 && cycle - 1 > request_delivered + ANSWER_LIMIT) begin
        fail("engine sent a flit ahead of its RESYNC answer");
      end
      return;
    end
    if (ctrl) begin
      if (!crc_good(flit)) begin
        fail($sformatf("engine control flit CRC %08h wrong", flit[255:224]));
        return;
      end
      case (flit[223:220])
        KIND_ANSWER: begin
          if (flit[219:75] != '0 || flit[22:0] != '0 || !flit[74]) begin
            fail("ANSWER flit has unused bits set or no valid bit");
          end
          take_answer(flit[74:23]);
        end
        KIND_COMMIT: begin
          if (flit[75:0] != '0) begin
            fail("COMMIT flit has unused bits set");
          end
          for (int i = 0; i < 16; i++) begin
            if (flit[204 + i]) begin
              take_notice(commit_notice(flit, i));
            end else if (commit_notice(flit, i) != 8'd0) begin
              fail("COMMIT notice without its valid bit");
            end
          end
        end
        KIND_RESYNC: begin
          engine_resync(flit);
        end
        default: begin
          fail($sformatf("engine control flit of kind %0d", flit[223:220]));
        end
      endcase
    end else if (rx_u != -1) begin
      engine_delta(flit);
    end else begin
      engine_header(flit);
    end
  endfunction

  // Peer decision on a fully received engine prepare
  function automatic int allocate_bench_record();
    for (int i = 0; i < 128; i++) begin
      if (bench_owner[bench_record_next] < 0) begin
        return bench_record_next;
      end
      bench_record_next = bench_record_next == 255 ? 128 : bench_record_next + 1;
    end
    fail("peer ran out of records for engine transactions");
    return 128;
  endfunction

  function automatic void decide_answer(input int u);
    logic ack;
    logic [1:0] reason;
    int record;
    int rival;
    logic [319:0] line;
    line = local_line(u);
    ack = 1'b1;
    reason = REASON_LOST;
    record = 0;
    rival = -1;
    for (int p = 0; p < peer_count; p++) begin
      if ((pp_state[p] == P_SENDING || pp_state[p] == P_SENT) && line_stripe(peer_line(p)) == line_stripe(line)) begin
        rival = p;
      end
      if (pp_state[p] == P_ACKED && line_stripe(peer_line(p)) == line_stripe(line)) begin
        ack = 1'b0;
        reason = REASON_BUSY;
      end
    end
    if (lu_busy_nacks[u] > 0) begin
      ack = 1'b0;
      reason = REASON_BUSY;
      lu_busy_nacks[u]--;
    end else if (lu_crc_nacks[u] > 0) begin
      ack = 1'b0;
      reason = REASON_CRC;
      lu_crc_nacks[u]--;
    end else if (rival >= 0 && ack) begin
      if (first_wins(pp_seq[rival], peer_node, lu_seq[u], engine_node)) begin
        ack = 1'b0;
        reason = REASON_LOST;
        lu_win_peer[u] = rival;
        if (pp_expect[rival] == 8'h80 && pp_expect_model[rival]) begin
          fail($sformatf("model and peer disagree on crossed prepares %0d and %0d", u, rival));
        end
        if (!pp_expect_model[rival]) begin
          pp_expect[rival] = EXPECT_ACK;
          pp_expect_bench[rival] = 1'b1;
        end
      end else if (pp_expect[rival] == EXPECT_ACK && pp_expect_model[rival]) begin
        fail($sformatf("model and peer disagree on crossed prepares %0d and %0d", u, rival));
      end else if (!pp_expect_model[rival]) begin
        pp_expect[rival] = 8'h80;
        pp_expect_bench[rival] = 1'b1;
      end
    end
    if (ack) begin
      record = allocate_bench_record();
      bench_owner[record] = u;
      lu_bench_record[u] = record;
      lu_state[u] = L_ACKED;
      lu_ack_cycle[u] = -1;
    end else begin
      lu_state[u] = L_NACKED;
      lu_nack_reason[u] = int'(reason);
      lu_nack_cycle[u] = -1;
      bench_ring_free(u, 1'b1);
    end
    answer_field_queue.push_back(answer_field(ack, reason, lu_seq[u], lu_record[u], record[7:0]));
    answer_u_queue.push_back(u);
  endfunction

  // Peer-side effects of a flit reaching the engine
  function automatic void notice_delivered(input logic [7:0] record);
    int p;
    p = pp_by_answer[record];
    if (engine_wait_resync || p < 0 || pp_state[p] != P_ACKED) begin
      return;
    end
    pp_notice_cycle[p] = cycle;
    pp_state[p] = P_DONE;
    pp_by_answer[record] = -1;
    engine_ring_free(p);
    bench_notices++;
  endfunction

  function automatic void answer_delivered(input int u, input logic [51:0] field);
    if (engine_wait_resync) begin
      return;
    end
    if (lu_state[u] == L_ACKED && field[50]) begin
      lu_ack_cycle[u] = cycle;
      ack_order.push_back(u);
      count_acks_received++;
    end else if (lu_state[u] == L_NACKED && !field[50]) begin
      lu_nack_cycle[u] = cycle;
      lu_nack_notices[u] = bench_notices;
      lu_nack_settles[u] = peer_settles;
      lu_nack_settled[u] = peer_flits_since_notice >= 3;
      count_nacks_received++;
      if (field[49:48] == REASON_CRC) begin
        crc_resend_u = u;
        crc_resend_after = cycle + 40;
      end
    end
  endfunction

  function automatic void delivered(input link_item_t item);
    int p;
    p = int'(item.index);
    case (item.kind)
      ITEM_HEADER: begin
        pp_header_cycle[p] = cycle;
        pp_notice_busy[p] = notice_holds(p);
        if (!engine_wait_resync) begin
          log_peer_seq(item.flit[187:156]);
        end
        if (item.flit[92]) begin
          notice_delivered(item.flit[91:84]);
        end
        if (item.flit[83]) begin
          notice_delivered(item.flit[82:75]);
        end
        if (item.part != 0) begin
          answer_delivered(int'(item.part) - 1, item.flit[74:23]);
        end
      end
      ITEM_DELTA: begin
        if (int'(item.part) == 2 * line_beats(peer_line(p))) begin
          pp_last_cycle[p] = cycle;
        end
      end
      ITEM_ANSWER: begin
        answer_delivered(p, item.flit[74:23]);
      end
      ITEM_COMMIT: begin
        for (int i = 0; i < 16; i++) begin
          if (item.flit[204 + i]) begin
            notice_delivered(commit_notice(item.flit, i));
          end
        end
      end
      ITEM_RESYNC: begin
        if (item.flit[219] && item.flit[178:167] == engine_request_number && engine_wait_resync) begin
          engine_wait_resync = 1'b0;
          // The flit is driven now and is on the pins from the next cycle
          answer_delivered_cycle = cycle + 1;
          log_peer_seq(item.flit[210:179]);
        end else if (item.flit[219] && !engine_wait_resync) begin
          count_protocol++;
        end else if (!item.flit[219]) begin
          // The engine's counter takes the request's number
          peer_before_request_set = peer_log_serial.size() > 0;
          if (peer_before_request_set) begin
            peer_before_request = peer_log_serial[$];
          end
          log_peer_seq(item.flit[210:179]);
          request_delivered = cycle;
          replays_at_request = 1'b0;
          request_before_peer = engine_request_seen && core_resets_since_request == 0;
          for (int i = 0; i < peer_count; i++) begin
            if (pp_replay_ok[i] && !pp_replay_done[i]) begin
              replays_at_request = 1'b1;
            end
          end
        end
      end
      default: begin
      end
    endcase
  endfunction

  // Conforming sender: a prepare leaves only when the engine can take it
  function automatic logic can_send(input int p);
    logic [319:0] line;
    int same_set;
    int recent_blocks;
    if (pp_state[p] != P_READY || !peer_send_enable || cycle < pp_send_at[p]) begin
      return 1'b0;
    end
    if (pp_force[p]) begin
      return 1'b1;
    end
    line = peer_line(p);
    same_set = 0;
    for (int i = 0; i < peer_count; i++) begin
      if (i != p && (peer_outstanding(i) || peer_notice_recent(i))) begin
        if (line_stripe(peer_line(i)) == line_stripe(line)) begin
          return 1'b0;
        end
        if (lookup_set(line_stripe(peer_line(i))) == lookup_set(line_stripe(line))) begin
          same_set++;
        end
      end
    end
    if (same_set >= 2) begin
      return 1'b0;
    end
    for (int u = 0; u < local_count; u++) begin
      if (local_outstanding(u) && line_stripe(local_line(u)) == line_stripe(line)) begin
        return 1'b0;
      end
    end
    recent_blocks = 0;
    for (int i = 0; i < peer_count; i++) begin
      if (peer_notice_recent(i)) begin
        recent_blocks += blocks_of(line_beats(peer_line(i)));
      end
    end
    return engine_ring_used() + recent_blocks + blocks_of(line_beats(line)) <= PEER_BLOCKS;
  endfunction

  function automatic int select_prepare();
    for (int p = 0; p < peer_count; p++) begin
      if (can_send(p)) begin
        return p;
      end
    end
    return -1;
  endfunction

  function automatic void push_link(input link_item_t item);
    link_queue.push_back(item);
  endfunction

  function automatic void push_answer_flit();
    link_item_t item;
    item = '0;
    item.ctrl = 1'b1;
    item.flit = answer_flit(answer_field_queue.pop_front());
    item.kind = ITEM_ANSWER;
    item.index = 16'(answer_u_queue.pop_front());
    push_link(item);
  endfunction

  function automatic void push_commit_flit();
    link_item_t item;
    logic [15:0] valid;
    logic [127:0] notices;
    valid = '0;
    notices = '0;
    for (int i = 0; i < 16; i++) begin
      if (notice_queue.size() > 0) begin
        valid[i] = 1'b1;
        notices[127 - 8 * i -: 8] = 8'(notice_queue.pop_front());
        void'(notice_since.pop_front());
      end
    end
    item = '0;
    item.ctrl = 1'b1;
    item.flit = commit_flit(valid, notices);
    item.kind = ITEM_COMMIT;
    push_link(item);
  endfunction

  function automatic void push_header(input int p, input logic with_answer);
    link_item_t item;
    logic [319:0] line;
    logic [8:0] notice0;
    logic [8:0] notice1;
    logic [51:0] answer;
    logic [31:0] seq;
    int mode;
    line = peer_line(p);
    mode = line_mode(line);
    if (!pp_seq_set[p]) begin
      if (pp_override[p]) begin
        seq = pp_seq_override[p];
      end else if (mode == SEQ_FROM_RESYNC) begin
        seq = engine_resync_seq + line_seq(line);
      end else if (mode == SEQ_FROM_CROSSED) begin
        seq = lu_seq[pp_cross_u[p]] + line_seq(line);
      end else if (mode == SEQ_ABSOLUTE) begin
        seq = line_seq(line);
      end else begin
        seq = serial_max(peer_last_seq, engine_last_local) + 1;
      end
      pp_seq[p] = seq;
      pp_seq_set[p] = 1'b1;
    end
    peer_last_seq = peer_last_set ? serial_max(peer_last_seq, pp_seq[p]) : pp_seq[p];
    peer_last_set = 1'b1;
    notice0 = '0;
    notice1 = '0;
    if (pp_fault_notice[p] >= 0) begin
      notice0 = {1'b1, 8'(pp_answer_record[pp_fault_notice[p]])};
      pp_hold_notice[pp_fault_notice[p]] = 1'b0;
      pp_notice_at[pp_fault_notice[p]] = -2;
      pp_fault_notice[p] = -1;
    end else if (notice_queue.size() > 0) begin
      notice0 = {1'b1, 8'(notice_queue.pop_front())};
      void'(notice_since.pop_front());
    end
    if (notice_queue.size() > 0) begin
      notice1 = {1'b1, 8'(notice_queue.pop_front())};
      void'(notice_since.pop_front());
    end
    answer = '0;
    item = '0;
    if (with_answer) begin
      answer = answer_field_queue.pop_front();
      item.part = 16'(answer_u_queue.pop_front() + 1);
    end
    pp_node[p] = peer_node;
    item.flit = header_flit(line_stripe(line), pp_seq[p], peer_node, line[278:272], line_coef(line),
                            line_tag(line), line_crc(line), notice0, notice1, answer);
    if (pp_bad_header_next[p]) begin
      item.flit[224] = !item.flit[224];
      pp_bad_header_next[p] = 1'b0;
    end
    item.ctrl = 1'b0;
    item.kind = ITEM_HEADER;
    item.index = 16'(p);
    push_link(item);
    engine_ring_p.push_back(p);
    engine_ring_beats.push_back(line_beats(line));
    engine_ring_freed.push_back(1'b0);
    pp_state[p] = P_SENDING;
    pp_sends[p]++;
    pp_last_cycle[p] = -1;
    if (pp_notice_with[p] >= 0) begin
      pp_hold_notice[pp_notice_with[p]] = 1'b0;
      pp_notice_at[pp_notice_with[p]] = cycle;
      pp_notice_with[p] = -1;
    end
    cur_p = p;
    cur_part = 1;
  endfunction

  function automatic void push_delta();
    link_item_t item;
    logic [319:0] line;
    int k;
    line = peer_line(cur_p);
    k = cur_part - 1;
    item = '0;
    item.flit = delta_of(line, k);
    if (pp_corrupt_next[cur_p] && k == int'(line[151:144])) begin
      item.flit[0] = !item.flit[0];
    end
    item.kind = ITEM_DELTA;
    item.index = 16'(cur_p);
    item.part = 16'(cur_part);
    push_link(item);
    if (cur_part < 2 * line_beats(line)) begin
      cur_part++;
      return;
    end
    pp_corrupt_next[cur_p] = 1'b0;
    pp_state[cur_p] = P_SENT;
    if (pp_early[cur_p]) begin
      pp_early[cur_p] = 0;
      apply_answer(cur_p, pp_early_field[cur_p]);
    end
    cur_p = -1;
  endfunction

  // One flit a cycle from the peer into the link
  function automatic void peer_produce();
    link_item_t item;
    int p;
    logic commit_due;
    if (peer_dead || link_queue.size() >= link_depth) begin
      return;
    end
    if (raw_queue.size() > 0) begin
      push_link(raw_queue.pop_front());
      return;
    end
    if (resync_queue.size() > 0) begin
      item = '0;
      item.ctrl = 1'b1;
      item.flit = resync_queue.pop_front();
      item.kind = ITEM_RESYNC;
      if (!item.flit[219]) begin
        bench_wait_resync = 1'b1;
      end
      push_link(item);
      return;
    end
    if (bench_wait_resync) begin
      return;
    end
    commit_due = notice_queue.size() > 0 && commit_flits &&
                 (notice_queue.size() >= commit_threshold || cycle - notice_since[0] > 300);
    if (cur_p >= 0) begin
      if (answer_field_queue.size() > 0) begin
        push_answer_flit();
      end else if (commit_due) begin
        push_commit_flit();
      end else if (pp_pause_at[cur_p] != cur_part) begin
        push_delta();
      end
      return;
    end
    p = select_prepare();
    if (answer_field_queue.size() > 0 && !(p >= 0 && chance(piggy_percent))) begin
      push_answer_flit();
    end else if (notice_queue.size() > 0 && commit_flits && (p < 0 || commit_due)) begin
      push_commit_flit();
    end else if (p >= 0) begin
      push_header(p, answer_field_queue.size() > 0);
    end
  endfunction

  // Peer bookkeeping once a cycle
  function automatic void peer_cycle();
    int keep_u [$];
    longint keep_due [$];
    for (int i = 0; i < pending_u.size(); i++) begin
      if (lu_state[pending_u[i]] != L_RECEIVED) begin
        continue;
      end
      if (pending_due[i] <= cycle && !lu_hold_answer[pending_u[i]]) begin
        decide_answer(pending_u[i]);
      end else begin
        keep_u.push_back(pending_u[i]);
        keep_due.push_back(pending_due[i]);
      end
    end
    pending_u = keep_u;
    pending_due = keep_due;
    for (int p = 0; p < peer_count; p++) begin
      if (pp_state[p] == P_ACKED && pp_notice_at[p] >= 0 && pp_notice_at[p] <= cycle && !pp_hold_notice[p]) begin
        notice_queue.push_back(pp_answer_record[p]);
        notice_since.push_back(cycle);
        pp_notice_at[p] = -2;
      end
      if (pp_state[p] == P_LOST_WAIT) begin
        pp_state[p] = P_READY;
        for (int u = 0; u < local_count; u++) begin
          if (local_outstanding(u) && line_stripe(local_line(u)) == line_stripe(peer_line(p))) begin
            pp_state[p] = P_LOST_WAIT;
          end
        end
      end
      if (pp_state[p] == P_BUSY_WAIT && engine_notices > pp_busy_notices[p]) begin
        pp_state[p] = P_READY;
      end
    end
    peer_produce();
  endfunction

  // Link controller: hold flits while lnk_ready is 0, send one per receive credit
  function automatic void link_deliver(input logic ready);
    link_item_t item;
    lnk_rx_valid <= 1'b0;
    lnk_rx_ctrl <= west_noise ? random_word() % 2 == 0 : 1'b0;
    if (west_noise) begin
      lnk_rx_flit <= {8{random_word()}};
    end
    if (link_frozen || !ready || rx_credit == 0 || link_queue.size() == 0) begin
      return;
    end
    item = link_queue.pop_front();
    if (trace) begin
      $display("cycle %0d: peer sends %s item %0d index %0d part %0d %064h", cycle, item.ctrl ? "control" : "data",
               item.kind, item.index, item.part, item.flit);
    end
    lnk_rx_valid <= 1'b1;
    lnk_rx_ctrl <= item.ctrl;
    lnk_rx_flit <= item.flit;
    rx_credit--;

    // Count the flits since the last one with a notice, after which the peer holds no stripe for it
    if ((item.kind == ITEM_HEADER && (item.flit[92] || item.flit[83])) ||
        (item.ctrl && item.flit[223:220] == KIND_COMMIT && item.flit[219:204] != '0)) begin
      peer_flits_since_notice = 0;
    end else if (peer_flits_since_notice < 3) begin
      peer_flits_since_notice++;
      if (peer_flits_since_notice == 3) begin
        peer_settles++;
      end
    end
    delivered(item);
  endfunction

  // Credits in both directions
  function automatic void link_credits(input logic ready, input logic credit);
    if (!reset_acted) begin
      lnk_ready_last = ready;
      return;
    end
    if (ready && !lnk_ready_last) begin
      note("lnk_ready rose");
      if (ready_edge_check && core_release_cycle >= 0 && cycle - core_release_cycle > 270) begin
        fail($sformatf("lnk_ready rose %0d cycles after rst_n, the specification gives at most 270", cycle - core_release_cycle));
      end
      ready_edge_check = 1'b0;
      tx_credit_given = 0;
      tx_credit_used = 0;
      credit_due.delete();
      for (int i = 0; i < credit_budget; i++) begin
        credit_due.push_back(cycle);
      end
      rx_credit = 0;
    end
    if (!ready && lnk_ready_last) begin
      note("lnk_ready fell");
      ready_fall_cycle = cycle - 1;
      rx_credit = 0;
      tx_credit_given = 0;
      tx_credit_used = 0;
      credit_due.delete();
    end
    lnk_ready_last = ready;
    if (credit) begin
      if (!ready) begin
        fail("lnk_rx_credit pulse while lnk_ready is 0");
      end else begin
        rx_credit++;
        if (rx_credit > RX_BUFFER) begin
          fail($sformatf("engine granted %0d receive credits, its buffer holds %0d flits", rx_credit, RX_BUFFER));
          rx_credit = RX_BUFFER;
        end
      end
    end
  endfunction

  function automatic void give_credit(input logic ready);
    lnk_tx_credit <= 1'b0;
    tx_credit_pulse_last = 1'b0;
    if (ready && !core_reset_active && credit_due.size() > 0 && credit_due[0] <= cycle &&
        tx_credit_given - tx_credit_used < 255) begin
      void'(credit_due.pop_front());
      lnk_tx_credit <= 1'b1;
      tx_credit_given++;
      tx_credit_pulse_last = 1'b1;
    end
  endfunction

  // A notice naming the watched peer record must not leave after the peer's RESYNC request was on the link,
  // until the restarted peer gives that record to a new transaction
  // Only control flits are read while the peer waits for its answer, since it parses no prepare then.
  function automatic void watch_notice(input logic ctrl, input logic [255:0] flit);
    logic named;
    if (watch_record < 0 || request_delivered < 0 || cycle - 1 <= request_delivered || !crc_good(flit) ||
        bench_owner[watch_record] >= 0) begin
      return;
    end
    named = 1'b0;
    if (ctrl && flit[223:220] == KIND_COMMIT) begin
      for (int i = 0; i < 16; i++) begin
        named |= flit[204 + i] && commit_notice(flit, i) == 8'(watch_record);
      end
    end else if (!ctrl && !bench_wait_resync && rx_u == -1 && flit[223:220] == KIND_HEADER) begin
      named = (flit[92] && flit[91:84] == 8'(watch_record)) || (flit[83] && flit[82:75] == 8'(watch_record));
    end
    if (named) begin
      fail($sformatf("commit notice naming peer record %0d left %0d cycles after the peer's RESYNC request%s",
                     watch_record, cycle - 1 - request_delivered, bench_wait_resync ? "" : ", after the RESYNC answer"));
    end
  endfunction

  function automatic void link_transmit(input logic valid, input logic ctrl, input logic [255:0] flit,
                                        input logic ready);
    int usable;
    if (!valid) begin
      return;
    end
    if (!ready) begin
      fail("flit sent while lnk_ready is 0");
      down_flits++;
    end
    last_flit_cycle = cycle - 1;
    if (lnk_up_low_cycles > 2) begin
      fail("flit sent while lnk_up is 0");
    end
    if (trace) begin
      $display("cycle %0d: engine sends %s kind %0d %064h", cycle - 1, ctrl ? "control" : "data", flit[223:220], flit);
    end
    usable = tx_credit_given - (tx_credit_pulse_last ? 1 : 0) - tx_credit_used;
    if (usable <= 0) begin
      fail("flit sent without a transmit credit");
    end
    tx_credit_used++;
    engine_flits++;
    credit_due.push_back(cycle + credit_delay);
    if (failover_cycle >= 0 && cycle > failover_cycle + 150) begin
      fail("flit sent in solo mode");
    end

    // Flits that leave before the core's reset synchronizer acts belong to the lost state
    if (core_reset_active) begin
      return;
    end
    watch_notice(ctrl, flit);
    engine_flit(ctrl, flit);
  endfunction

  // North port
  function automatic logic [255:0] descriptor_of(input logic [319:0] line);
    return descriptor(line_stripe(line), line_coef(line), line[278:272], line_tag(line));
  endfunction

  // A replayed peer transaction keeps its stripe's lock until its pu_done
  function automatic logic replay_holds(input int u);
    for (int p = 0; p < peer_count; p++) begin
      if (pp_replay_ok[p] && !pp_replay_done[p] && line_stripe(peer_line(p)) == line_stripe(local_line(u))) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  function automatic void north_descriptor(input logic [255:0] data, input logic [63:0] tag);
    int u;
    int p;
    logic [319:0] line;
    logic [31:0] seq;
    logic [7:0] record;
    if (north_left != 0) begin
      fail($sformatf("descriptor flit with %0d delta flits of the last update still due", north_left));
    end
    if (tag[60] || tag[11:0] != '0) begin
      fail($sformatf("descriptor tag %016h has last, beat or unused bits set", tag));
    end
    seq = tag[51:20];
    record = tag[19:12];
    north_u = -1;
    north_p = -1;
    if (!tag[61]) begin
      u = -1;
      for (int i = 0; i < ack_order.size() && u < 0; i++) begin
        if (lu_drain[ack_order[i]] == 0 && lu_state[ack_order[i]] != L_LOST &&
            data === descriptor_of(local_line(ack_order[i]))) begin
          u = ack_order[i];
        end
      end
      for (int i = 0; i < arrival.size() && u < 0; i++) begin
        if (lu_drain[arrival[i]] == 0 && lu_state[arrival[i]] != L_LOST &&
            data === descriptor_of(local_line(arrival[i]))) begin
          u = arrival[i];
        end
      end
      if (u < 0) begin
        fail($sformatf("north descriptor %016h tag %016h matches no written update waiting to drain", data[63:0], tag));
        north_left = 0;
        return;
      end
      line = local_line(u);
      if (lu_state[u] == L_ACKED && lu_ack_cycle[u] >= 0 && lu_ack_cycle[u] < cycle - 1) begin
        seq = lu_seq[u];
        record = lu_record[u];
        for (int i = 0; i < ack_order.size() && ack_order[i] != u; i++) begin
          if (lu_drain[ack_order[i]] == 0 && lu_state[ack_order[i]] == L_ACKED && !replay_holds(ack_order[i])) begin
            fail($sformatf("local update %0d drained ahead of update %0d, acknowledged earlier", u, ack_order[i]));
          end
        end
      end else if (failover_cycle >= 0 && lu_state[u] >= L_QUEUED && lu_state[u] <= L_ACKED) begin
        if (lu_sends[u] > 0) begin
          seq = lu_seq[u];
        end
        lu_state[u] = L_SOLO;
        lu_no_notice[u] = 1'b1;
      end else if (lu_either[u] && lu_state[u] == L_QUEUED && lu_sends[u] > 0) begin
        seq = lu_old_seq[u];
        record = lu_record[u];
        lu_state[u] = L_ORPHAN;
        lu_no_notice[u] = 1'b1;
        note($sformatf("local update %0d drained from the drain unit after the peer's RESYNC", u));
      end else begin
        fail($sformatf("local update %0d drained before its ACK reached the engine (state %0d)", u, lu_state[u]));
      end
      if (replay_holds(u)) begin
        fail($sformatf("local update %0d drained before the replay of its stripe had its pu_done", u));
      end
      if (data[63:0] !== line_descriptor(line)) begin
        fail($sformatf("descriptor of local update %0d is %016h, model %016h", u, data[63:0], line_descriptor(line)));
      end
      if (tag !== north_tag(2'd0, 1'b0, 1'b0, engine_node, seq, record, 7'd0)) begin
        fail($sformatf("descriptor tag of local update %0d is %016h, expected node %02h seq %08h record %0d", u,
                       tag, engine_node, seq, record));
      end
      lu_drain[u] = 1;
      north_u = u;
    end else begin
      p = -1;
      for (int i = 0; i < peer_count; i++) begin
        if (pp_replay_ok[i] && !pp_replayed[i] && pp_seq[i] == seq) begin
          p = i;
        end
      end
      if (p < 0) begin
        fail($sformatf("replay of seq %08h, which is no acknowledged and uncommitted peer prepare", seq));
        north_left = 0;
        return;
      end
      line = peer_line(p);
      if (data !== descriptor(line_stripe(line), line_coef(line), line[278:272], 8'd0)) begin
        fail($sformatf("replay descriptor of peer prepare %0d is %016h", p, data[63:0]));
      end
      // The origin is the node ID of the prepare's header, even when the peer has since restarted under another
      if (tag !== north_tag(2'd0, 1'b1, 1'b0, pp_node[p], seq, 8'(pp_answer_record[p]), 7'd0)) begin
        fail($sformatf("replay tag of peer prepare %0d is %016h, expected node %02h record %0d", p, tag, pp_node[p],
                       pp_answer_record[p]));
      end
      pp_replayed[p] = 1'b1;
      north_p = p;
    end
    if (north_u >= 0) begin
      own_number(north_u, seq);
    end
    // Keys must never repeat, or the parity path skips a later update as applied
    if (key_seen.exists({tag[59:52], seq})) begin
      fail($sformatf("key (origin %02h, sequence number %08h) repeats on the north port, first used %s", tag[59:52],
                     seq, key_seen[{tag[59:52], seq}]));
    end else begin
      key_seen[{tag[59:52], seq}] = north_u >= 0 ? $sformatf("by local update %0d", north_u)
                                                 : $sformatf("by the replay of peer prepare %0d", north_p);
    end
    north_expected_base = tag;
    north_left = 2 * line_beats(line);
    north_index = 0;
  endfunction

  // Name the written flit that a wrong north delta equals, to tell a misplaced read from corrupt data
  function automatic string which_delta(input logic [255:0] data);
    for (int u = 0; u < local_count; u++) begin
      for (int k = 0; k < 2 * line_beats(local_line(u)); k++) begin
        if (data === delta_of(local_line(u), k)) begin
          return $sformatf("it equals flit %0d of local update %0d", k, u);
        end
      end
    end
    return "it equals no written flit";
  endfunction

  function automatic void north_flit(input logic [255:0] data, input logic [63:0] tag);
    logic [319:0] line;
    logic [63:0] expected;
    logic last;
    if (tag[63:62] == 2'd0) begin
      north_descriptor(data, tag);
      return;
    end
    if (north_left == 0) begin
      fail($sformatf("delta flit on the north port without a descriptor (tag %016h)", tag));
      return;
    end
    line = north_u >= 0 ? local_line(north_u) : peer_line(north_p);
    last = north_left == 1;
    expected = north_tag(north_index % 2 == 0 ? 2'd1 : 2'd2, north_expected_base[61], last,
                         north_expected_base[59:52], north_expected_base[51:20], north_expected_base[19:12],
                         7'(north_index / 2));
    if (tag !== expected) begin
      fail($sformatf("north tag %016h, expected %016h (%s %0d, flit %0d)", tag, expected,
                     north_u >= 0 ? "local update" : "peer prepare", north_u >= 0 ? north_u : north_p,
                     north_index));
    end
    if (data !== delta_of(line, north_index)) begin
      fail($sformatf("north delta differs from the model (%s %0d, flit %0d): %s",
                     north_u >= 0 ? "local update" : "replay of peer prepare", north_u >= 0 ? north_u : north_p,
                     north_index, which_delta(data)));
    end
    north_index++;
    north_left--;
    if (north_left == 0) begin
      done_due.push_back(cycle + random_range(done_delay_min, done_delay_max));
      done_record.push_back(north_expected_base[19:12]);
      done_u.push_back(north_u);
      done_p.push_back(north_p);
      if (north_u >= 0) begin
        lu_drain[north_u] = 2;
      end
      north_u = -1;
      north_p = -1;
    end
  endfunction

  function automatic void north_cycle(input logic valid, input logic [255:0] data, input logic [63:0] tag);
    logic taken;
    if (north_offer_held && !core_reset_active && (!valid || data !== north_last_data || tag !== north_last_tag)) begin
      fail("pu_valid offer changed or was withdrawn before pu_ready took it");
    end
    taken = valid && pu_ready;
    if (taken && !core_reset_active) begin
      if (trace) begin
        $display("cycle %0d: north takes tag %016h data %016h", cycle - 1, tag, data[63:0]);
      end
      north_flit(data, tag);
      if (north_stall_after > 0) begin
        north_stall_after--;
      end
    end
    north_offer_held = valid && !pu_ready;
    north_last_data = data;
    north_last_tag = tag;
    pu_ready <= !north_hold && north_stall_after != 0 && chance(north_ready_percent);
    pu_done_valid <= 1'b0;
    pu_done_record <= west_noise ? 8'(random_word()) : 8'd0;
    // Let a held pu_done stand aside for later ones where the run asks for it
    if (done_skip_held && done_due.size() > 1 && done_u[0] >= 0 && lu_hold_done[done_u[0]]) begin
      for (int i = 1; i < done_due.size(); i++) begin
        if (done_due[i] <= cycle && !(done_u[i] >= 0 && lu_hold_done[done_u[i]])) begin
          done_due.push_front(done_due[i]);
          done_record.push_front(done_record[i]);
          done_u.push_front(done_u[i]);
          done_p.push_front(done_p[i]);
          done_due.delete(i + 1);
          done_record.delete(i + 1);
          done_u.delete(i + 1);
          done_p.delete(i + 1);
          break;
        end
      end
    end
    if (!done_hold && !core_reset_active && done_due.size() > 0 && done_due[0] <= cycle &&
        !(done_u[0] >= 0 && lu_hold_done[done_u[0]])) begin
      pu_done_valid <= 1'b1;
      pu_done_record <= done_record[0];
      if (done_u[0] >= 0) begin
        lu_done[done_u[0]] = 1'b1;
        count_commits++;
        if (lu_state[done_u[0]] == L_ORPHAN || lu_state[done_u[0]] == L_SOLO || lu_no_notice[done_u[0]]) begin
          if (lu_record[done_u[0]] == done_record[0] && local_owner[done_record[0]] == done_u[0]) begin
            local_owner[done_record[0]] = -1;
          end
        end
      end
      if (done_p[0] >= 0) begin
        pp_replay_done[done_p[0]] = 1'b1;
      end
      void'(done_due.pop_front());
      void'(done_record.pop_front());
      void'(done_u.pop_front());
      void'(done_p.pop_front());
    end
  endfunction

  // West port: a beat stays offered until it is taken
  function automatic void west_cycle(input logic ready);
    logic [319:0] line;
    int index;
    if (expect_first_beat && ready && !core_reset_active) begin
      if (!wr_valid || west_u < 0) begin
        fail("no beat offered when wr_ready first rose after the reset");
      end else begin
        note($sformatf("first beat after the reset taken (local update %0d)", west_u));
      end
      expect_first_beat = 1'b0;
    end
    if (wr_valid && ready && west_u >= 0) begin
      west_beat++;
      if (west_beat == line_beats(local_line(west_u))) begin
        lu_state[west_u] = L_QUEUED;
        lu_arrive[west_u] = cycle - 1;
        if (trace) begin
          $display("cycle %0d: local update %0d arrived", cycle - 1, west_u);
        end
        arrival.push_back(west_u);
        west_u = -1;
      end
    end else if (wr_valid && west_u >= 0) begin
      return;
    end
    if (core_reset_active && core_reset_cycles < 4) begin
      wr_valid <= 1'b0;
      return;
    end
    if (west_u < 0 && west_queue.size() > 0) begin
      west_u = west_queue.pop_front();
      west_beat = 0;
      lu_state[west_u] = L_WRITING;
    end
    wr_valid <= 1'b0;
    wr_first <= west_noise ? random_word() % 2 == 0 : 1'b0;
    wr_stripe <= random_word();
    wr_coef <= 8'(random_word());
    wr_beats <= 8'(random_word());
    wr_tag <= 8'(random_word());
    if (west_u < 0 || chance(west_gap_percent)) begin
      return;
    end
    line = local_line(west_u);
    if (west_beat == line_beats(line) - 1 && cycle < west_hold_until) begin
      return;
    end
    index = pool_index(line, west_beat);
    wr_valid <= 1'b1;
    wr_old <= pool_old[index];
    wr_new <= pool_new[index];
    if (west_beat == 0) begin
      wr_first <= 1'b1;
      wr_stripe <= line_stripe(line);
      wr_coef <= line_coef(line);
      wr_beats <= line_beats(line) == 128 && chance(50) ? 8'd0 : 8'(line_beats(line));
      wr_tag <= line_tag(line);
    end else begin
      wr_first <= west_noise && chance(20);
    end
  endfunction

  // Bench state when the engine's core reset starts
  function automatic void core_reset_begin();
    for (int u = 0; u < local_count; u++) begin
      if (lu_state[u] >= L_WRITING && lu_state[u] != L_NOTICED) begin
        lu_state[u] = L_LOST;
        lu_no_notice[u] = 1'b1;
      end
    end
    for (int i = 0; i < 128; i++) begin
      local_owner[i] = -1;
    end
    west_u = -1;
    north_u = -1;
    north_p = -1;
    north_left = 0;
    north_offer_held = 1'b0;
    done_due.delete();
    done_record.delete();
    done_u.delete();
    done_p.delete();
    rx_u = -1;
    pending_u.delete();
    pending_due.delete();
    engine_wait_resync = 1'b1;
    crc_resend_u = -1;
    fatal_expected = 1'b0;
    failover_cycle = -1;
    ack_order.delete();
    count_prepares = 0;
    count_acks_received = 0;
    count_nacks_received = 0;
    count_acks_sent = 0;
    count_nacks_sent = 0;
    count_protocol = 0;
    count_crc = 0;
    count_commits = 0;
  endfunction

  // Ports behind a reset take nothing
  function automatic void reset_checks(input logic ready, input logic link_ready, input logic valid,
                                       input logic tx_valid, input logic credit);
    if (!core_reset_active) begin
      core_reset_cycles = 0;
      return;
    end
    core_reset_cycles++;
    if (core_reset_cycles > 3 && (ready || link_ready || valid || tx_valid || credit)) begin
      fail($sformatf("core in reset, yet wr_ready %0d lnk_ready %0d pu_valid %0d lnk_tx_valid %0d lnk_rx_credit %0d",
                     ready, link_ready, valid, tx_valid, credit));
    end
  endfunction

  // Core clock: every bench process steps here in a fixed order
  always @(posedge clk) begin
    logic s_wr_ready;
    logic s_lnk_ready;
    logic s_tx_valid;
    logic s_tx_ctrl;
    logic [255:0] s_tx_flit;
    logic s_rx_credit;
    logic s_pu_valid;
    logic [255:0] s_pu_data;
    logic [63:0] s_pu_tag;
    cycle++;
    s_wr_ready = wr_ready;
    if (wr_ready === 1'b1 && !wr_ready_seen) begin
      wr_ready_rise_cycle = cycle;
    end
    wr_ready_seen = wr_ready === 1'b1;
    s_lnk_ready = lnk_ready;
    s_tx_valid = lnk_tx_valid;
    s_tx_ctrl = lnk_tx_ctrl;
    s_tx_flit = lnk_tx_flit;
    s_rx_credit = lnk_rx_credit;
    s_pu_valid = pu_valid;
    s_pu_data = pu_data;
    s_pu_tag = pu_tag;
    if (!finished) begin
      reset_checks(s_wr_ready, s_lnk_ready, s_pu_valid, s_tx_valid, s_rx_credit);

      // Judge the link outputs once the first core reset has acted
      // From power-up the flops hold any value until the reset has passed the two synchronizer stages and the
      // output registers, within four clk cycles of rst_n falling, so a flit, credit or lnk_ready edge shown
      // before then is not counted.
      if (core_reset_active && core_reset_cycles > 3) begin
        reset_acted = 1'b1;
      end
      link_credits(s_lnk_ready, s_rx_credit);
      link_transmit(s_tx_valid && reset_acted, s_tx_ctrl, s_tx_flit, s_lnk_ready);
      north_cycle(s_pu_valid, s_pu_data, s_pu_tag);
      west_cycle(s_wr_ready);
      peer_cycle();
      link_deliver(s_lnk_ready);
      give_credit(s_lnk_ready);
      lnk_up_low_cycles = lnk_up ? 0 : lnk_up_low_cycles + 1;
      if (cycle > watchdog_cycles) begin
        fail($sformatf("watchdog: run %s still going after %0d cycles", test, watchdog_cycles));
        end_run();
      end
      if (errors > 30 || (errors > 0 && cycle > first_error_cycle + 20000)) begin
        end_run();
      end
    end
  end

  // Ring clock: one frame in, one frame out
  always @(posedge ring_clk) begin
    logic [47:0] seen;
    ring_cycle++;
    seen = ring_out_frame;
    ring_in_frame <= ring_next;
    ring_next = '0;
    if (!finished) begin
      if (ring_reset_active) begin
        ring_reset_cycles++;
        if (ring_reset_cycles > 3 && seen != '0) begin
          fail($sformatf("ring_out_frame %012h during ring reset", seen));
        end
      end else begin
        ring_reset_cycles = 0;
        if (ring_expect_edge == ring_cycle) begin
          ring_result = seen;
          ring_result_valid = 1'b1;
          ring_expect_edge = -1;
        end else if (seen != '0 && !ring_allow_loss) begin
          fail($sformatf("ring_out_frame %012h in a cycle that carries no response", seen));
        end
      end
    end
  end

  // Scenario steps run on the falling clock edge, between the bench's own steps
  task automatic tick(input int count);
    repeat (count) @(negedge clk);
  endtask

`define PCE_WAIT(condition, limit, what) \
  begin \
    int waited; \
    waited = 0; \
    while (!(condition) && waited < (limit) && !finished) begin \
      tick(1); \
      waited++; \
    end \
    if (!(condition)) begin \
      fail($sformatf("timeout after %0d cycles waiting for %s", (limit), what)); \
    end \
  end

  function automatic logic local_final(input int u);
    if (lu_state[u] == L_NEW || lu_state[u] == L_NOTICED || lu_state[u] == L_LOST) begin
      return 1'b1;
    end
    return (lu_state[u] == L_ORPHAN || lu_state[u] == L_SOLO || lu_no_notice[u]) && lu_drain[u] == 2 && lu_done[u];
  endfunction

  function automatic logic peer_final(input int p);
    if (pp_replay_ok[p] && !pp_replay_done[p]) begin
      return 1'b0;
    end
    return pp_state[p] == P_NEW || pp_state[p] == P_DONE || pp_state[p] == P_CUT;
  endfunction

  function automatic logic quiet();
    if (west_queue.size() > 0 || west_u >= 0 || north_left != 0 || done_due.size() > 0 ||
        link_queue.size() > 0 || resync_queue.size() > 0) begin
      return 1'b0;
    end
    for (int u = 0; u < local_count; u++) begin
      if (!local_final(u)) begin
        return 1'b0;
      end
    end
    for (int p = 0; p < peer_count; p++) begin
      if (!peer_final(p)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string busy_text();
    string text;
    int shown;
    text = "";
    shown = 0;
    for (int u = 0; u < local_count && shown < 6; u++) begin
      if (!local_final(u)) begin
        text = {text, $sformatf(" local %0d state %0d drain %0d done %0d;", u, lu_state[u], lu_drain[u], lu_done[u])};
        shown++;
      end
    end
    for (int p = 0; p < peer_count && shown < 10; p++) begin
      if (!peer_final(p)) begin
        text = {text, $sformatf(" peer %0d state %0d replay %0d/%0d;", p, pp_state[p], pp_replayed[p],
                                pp_replay_done[p])};
        shown++;
      end
    end
    return $sformatf("%s west %0d north %0d link %0d", text, west_queue.size() + (west_u >= 0), north_left,
                     link_queue.size());
  endfunction

  task automatic wait_quiet(input int limit, input string what);
    `PCE_WAIT(quiet(), limit, {what, ":", busy_text()})
    tick(4);
  endtask

  function automatic void release_peer(input int p);
    pp_state[p] = P_READY;
    pp_expect[p] = line_answer(peer_line(p));
    pp_expect_model[p] = pp_expect[p] != 0;
    pp_expect_bench[p] = 1'b0;
    if (pp_expect[p] == 0) begin
      pp_expect[p] = EXPECT_ACK;
    end
    pp_corrupt_next[p] = peer_line(p)[152];
    pp_bad_header_next[p] = (line_flags(peer_line(p)) & FLAG_BAD_HEADER) != 0;
  endfunction

  function automatic void write_local(input int u);
    west_queue.push_back(u);
  endfunction

  // Rewrite a local line's stripe, beats and tag, with its delta CRC and descriptor to match
  function automatic void shape_local(input int u, input logic [31:0] stripe, input int beats);
    logic [319:0] line;
    logic [31:0] crc;
    line = local_case[u + 1];
    line[319:288] = stripe;
    line[278:272] = 7'(beats - 1);
    line[271:264] = 8'(u);
    crc = CRC_INIT;
    for (int k = 0; k < 2 * beats; k++) begin
      crc = crc_flit(crc, delta_of(line, k));
    end
    line[239:208] = crc;
    line[135:72] = descriptor(line_stripe(line), line_coef(line), line[278:272], line_tag(line))[63:0];
    local_case[u + 1] = line;
  endfunction

  // Add count local updates of low to high beats to random stripes, made from the case file's lines
  function automatic int derive_local(input int count, input int low, input int high);
    int first;
    first = local_count;
    for (int u = first; u < first + count; u++) begin
      local_case[u + 1] = local_case[u % first + 1];
      shape_local(u, random_word(), random_range(low, high));
    end
    local_count = first + count;
    note($sformatf("local updates %0d to %0d of %0d to %0d beats added", first, local_count - 1, low, high));
    return first;
  endfunction

  // Add a peer update to another stripe, made from the first plain line of the case file
  function automatic int derive_peer(input logic [31:0] stripe);
    logic [319:0] line;
    int template;
    template = -1;
    for (int p = peer_count - 1; p >= 0; p--) begin
      line = peer_line(p);
      if (line_mode(line) == 4 && (line_answer(line) == 0 || line_answer(line) == EXPECT_ACK) &&
          line_flags(line) == 0 && !line[152]) begin
        template = p;
      end
    end
    if (template < 0) begin
      fail("no plain peer line to derive a peer update from");
      template = 0;
    end
    peer_case[peer_count + 1] = peer_case[template + 1];
    peer_case[peer_count + 1][319:288] = stripe;
    peer_count++;
    return peer_count - 1;
  endfunction

  function automatic int local_open();
    int open;
    open = 0;
    for (int u = 0; u < local_count; u++) begin
      if (lu_state[u] >= L_QUEUED && lu_state[u] != L_NOTICED) begin
        open++;
      end
    end
    return open;
  endfunction

  // Ring accesses, one at a time
  task automatic ring_access(input logic [47:0] frame, output logic [47:0] response, output logic answered);
    longint edge_due;
    @(negedge ring_clk);
    ring_next = frame;
    edge_due = ring_cycle + 4;
    ring_expect_edge = edge_due;
    ring_result_valid = 1'b0;
    while (!ring_result_valid && ring_cycle <= edge_due && !ring_reset_active) begin
      @(negedge ring_clk);
    end
    answered = ring_result_valid;
    response = ring_result;
    ring_expect_edge = -1;
  endtask

  task automatic ring_write(input logic [7:0] register, input logic [31:0] data, input logic [31:0] expected);
    logic [47:0] response;
    logic answered;
    ring_access({2'd2, 6'd0, register, data}, response, answered);
    if (!answered || response !== {2'd3, 6'd0, register, expected}) begin
      fail($sformatf("ring write of register %02h: response %012h, expected %012h two ring cycles later",
                     register, response, {2'd3, 6'd0, register, expected}));
    end
  endtask

  task automatic ring_read(input logic [7:0] register, output logic [31:0] data);
    logic [47:0] response;
    logic answered;
    ring_access({2'd1, 6'd0, register, 32'd0}, response, answered);
    if (!answered || response[47:32] !== {2'd3, 6'd0, register}) begin
      fail($sformatf("ring read of register %02h: response %012h two ring cycles later", register, response));
    end
    data = response[31:0];
  endtask

  task automatic ring_expect(input logic [7:0] register, input logic [31:0] expected, input logic [31:0] mask,
                             input string what);
    logic [31:0] data;
    ring_read(register, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, register, data, expected,
                     mask));
    end
  endtask

  task automatic ring_pass(input logic [47:0] frame);
    logic [47:0] response;
    logic answered;
    ring_access(frame, response, answered);
    if (!answered || response !== frame) begin
      fail($sformatf("ring frame %012h for another station came out as %012h", frame, response));
    end
  endtask

  task automatic ring_wait(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Status: the ring shows the core's state of up to 20 ring cycles before
  task automatic status_expect(input logic [31:0] expected, input logic [31:0] mask, input string what);
    ring_wait(25);
    ring_expect(REG_STATUS, expected, mask, what);
  endtask

  task automatic check_counters(input string what);
    logic [31:0] data;
    int expected [8];
    string names [8];
    ring_wait(25);
    expected = '{count_prepares, count_acks_received, count_nacks_received, count_acks_sent, count_nacks_sent,
                 count_protocol, count_crc, count_commits};
    names = '{"PREPARES_SENT", "ACKS_RECEIVED", "NACKS_RECEIVED", "ACKS_SENT", "NACKS_SENT", "PROTOCOL_ERRORS",
              "CRC_ERRORS", "COMMITS"};
    for (int i = 0; i < 8 + runtime_zero; i++) begin
      ring_read(REG_PREPARES_SENT + 8'(i), data);
      if (data[15:0] !== 16'(expected[i])) begin
        fail($sformatf("%s: %s reads %0d, bench counted %0d", what, names[i], data[15:0], expected[i]));
      end
    end
    note($sformatf("%s: counters match (%0d prepares sent, %0d ACKs sent, %0d commits)", what, count_prepares,
                   count_acks_sent, count_commits));
  endtask

  // Resets, asserted at any phase of either clock
  // A local update's number must lie above every number the engine used before its last core reset
  function automatic void own_number(input int u, input logic [31:0] seq);
    // Where the RESYNC exchange carried the counter 2^31 or more past the largest number before the reset, serial
    // order to that number is lost; the number is then checked against the counter after the exchange alone
    if (reset_bound_set && serial_less(reset_own_bound, counter_after_resync()) && !serial_less(reset_own_bound, seq)) begin
      fail($sformatf("local update %0d has sequence number %08h, not above %08h, the engine's largest before its last core reset",
                     u, seq, reset_own_bound));
    end
    // A number above the counter after a RESYNC exchange that carried the counter 2^31 or more past the engine's
    // largest number becomes the largest
    if (engine_own_set && !serial_less(engine_own_last, counter_after_resync()) &&
        serial_less(counter_after_resync(), seq) && !serial_less(engine_own_last, seq)) begin
      engine_own_last = seq;
      own_far_step = 1'b1;
    end else begin
      engine_own_last = engine_own_set ? serial_max(engine_own_last, seq) : seq;
    end
    engine_own_set = 1'b1;
  endfunction

  task automatic core_reset(input real length_ns);
    reset_own_bound = engine_own_last;
    reset_bound_set = engine_own_set;
    core_reset_begin();
    core_reset_active = 1'b1;
    core_resets_since_request++;
    rst_n = 1'b0;
    #(length_ns);
    rst_n = 1'b1;
    core_reset_active = 1'b0;
    core_release_cycle = cycle;
  endtask

  task automatic ring_reset(input real length_ns);
    ring_reset_active = 1'b1;
    ring_reset_since_request = 1'b1;
    ring_expect_edge = -1;
    ring_rst_n = 1'b0;
    #(length_ns);
    ring_rst_n = 1'b1;
    ring_reset_active = 1'b0;
    repeat (3) @(posedge ring_clk);
  endtask

  task automatic configure(input logic [7:0] node, input logic [31:0] link_word);
    ring_write(REG_NODE, {24'd0, node}, {24'd0, node});
    ring_write(REG_LINK, link_word, link_word & 32'h00000F1F);
    engine_node = node;
  endtask

  // Wait for the engine to come up after a core reset
  task automatic come_up(input string what);
    `PCE_WAIT(lnk_ready === 1'b1, 3000, {what, ": lnk_ready"})
    if (auto_resync_answer) begin
      `PCE_WAIT(!engine_wait_resync, 600, {what, ": RESYNC exchange"})
    end
    `PCE_WAIT(wr_ready === 1'b1, 600, {what, ": wr_ready"})
    if (auto_resync_answer && answer_delivered_cycle >= 0 && wr_ready_rise_cycle - answer_delivered_cycle > 6) begin
      fail($sformatf("%s: wr_ready rose %0d cycles after the RESYNC answer arrived, the specification gives 6", what,
                     wr_ready_rise_cycle - answer_delivered_cycle));
    end
    status_expect(32'h1, 32'h3F, {what, ": status after the RESYNC exchange"});
    note({what, ": engine ready"});
  endtask

  task automatic bring_up(input logic [31:0] link_word);
    configure(engine_node, link_word);
    come_up("bring-up");
  endtask

  function automatic void peer_resync_request(input logic [7:0] node);
    // Allow the next acknowledged update to drain, since the drain unit may already hold it
    for (int i = 0; i < ack_order.size(); i++) begin
      if (lu_state[ack_order[i]] == L_ACKED && lu_drain[ack_order[i]] == 0 && !lu_done[ack_order[i]]) begin
        lu_either[ack_order[i]] = 1'b1;
        break;
      end
    end
    for (int u = 0; u < local_count; u++) begin
      if (lu_state[u] == L_ACKED && lu_drain[u] >= 1) begin
        lu_state[u] = L_ORPHAN;
        lu_no_notice[u] = 1'b1;
      end else if (lu_state[u] == L_ACKED && lu_done[u]) begin
        lu_state[u] = L_ORPHAN;
        lu_no_notice[u] = 1'b1;
      end else if (lu_state[u] >= L_QUEUED && lu_state[u] <= L_ACKED) begin
        if (lu_state[u] != L_QUEUED) begin
          lu_old_seq[u] = lu_seq[u];
        end
        for (int i = ack_order.size() - 1; i >= 0; i--) begin
          if (ack_order[i] == u) begin
            ack_order.delete(i);
          end
        end
        lu_state[u] = L_QUEUED;
        lu_relaxed[u] = 1'b1;
        lu_hold_answer[u] = 1'b0;
      end
    end
    for (int p = 0; p < peer_count; p++) begin
      if (pp_state[p] == P_ACKED) begin
        pp_replay_ok[p] = 1'b1;
        pp_state[p] = P_DONE;
      end else if (pp_state[p] == P_SENDING || pp_state[p] == P_SENT) begin
        pp_state[p] = P_CUT;
      end else if (pp_state[p] == P_LOST_WAIT || pp_state[p] == P_BUSY_WAIT) begin
        pp_state[p] = P_READY;
        pp_seq_set[p] = 1'b0;
      end
    end
    for (int r = 0; r < 256; r++) begin
      bench_owner[r] = -1;
      pp_by_answer[r] = -1;
    end
    bench_record_next = 128;
    bench_ring_u.delete();
    bench_ring_beats.delete();
    bench_ring_freed.delete();
    engine_ring_p.delete();
    engine_ring_beats.delete();
    engine_ring_freed.delete();
    pending_u.delete();
    pending_due.delete();
    answer_field_queue.delete();
    answer_u_queue.delete();
    notice_queue.delete();
    notice_since.delete();
    cur_p = -1;
    rx_u = -1;
    crc_resend_u = -1;
    // The restarted peer drops every engine flit from here until the answer, and times the answer from the
    // request's delivery
    bench_wait_resync = 1'b1;
    request_delivered = -1;
    bench_request_number = bench_request_number + 12'h010;
    resync_queue.push_back(resync_flit(1'b0, node, peer_last_seq, bench_request_number));
    note($sformatf("peer sends RESYNC request %03h as node %02h", bench_request_number, node));
  endfunction

  // Failover: the peer falls silent and the firmware commands solo mode
  task automatic failover(input string what);
    if (!peer_dead) begin
      silent_counter = serial_max(peer_last_seq, engine_last_local);
    end
    peer_dead = 1'b1;
    link_frozen = 1'b1;
    for (int p = 0; p < peer_count; p++) begin
      if (pp_state[p] == P_ACKED) begin
        pp_replay_ok[p] = 1'b1;
        pp_state[p] = P_DONE;
      end else if (pp_state[p] != P_NEW && pp_state[p] != P_DONE) begin
        pp_state[p] = P_CUT;
      end
    end
    for (int u = 0; u < local_count; u++) begin
      lu_no_notice[u] = lu_state[u] != L_NOTICED;
    end
    ring_write(REG_COMMAND, 32'h1, 32'h0);
    failover_cycle = cycle;
    note({what, ": failover command written"});
  endtask

  // Mean cycles between the first and the last of a list of header cycles
  function automatic real mean_interval(input longint stamps [$]);
    if (stamps.size() < 2) begin
      return 0.0;
    end
    return real'(stamps[$] - stamps[0]) / real'(stamps.size() - 1);
  endfunction

  // Run workload: back-to-back 4 KB updates one way, the peer only answering
  task automatic run_workload();
    answer_delay_max = 2;
    notice_delay_max = 20;
    done_delay_max = 10;
    north_ready_percent = 100;
    west_gap_percent = 0;
    credit_budget = 64;
    credit_delay = 4;
    bring_up(32'h308);
    for (int u = 0; u < local_count; u++) begin
      write_local(u);
    end
    wait_quiet(400 * local_count + 3000, "workload updates");
    if (first_sends.size() < 16) begin
      fail($sformatf("only %0d headers seen, at least 16 needed", first_sends.size()));
    end
    for (int i = 1; i < first_sends.size(); i++) begin
      if (first_sends[i] - first_sends[i - 1] != 257) begin
        note($sformatf("headers %0d and %0d are %0d cycles apart", i - 1, i, first_sends[i] - first_sends[i - 1]));
      end
    end
    // The first update's ingress starts from idle, so the steady rate is taken from the second header on
    $display("FIGURE update_4k_cycles_from_start %0.1f", mean_interval(first_sends));
    void'(first_sends.pop_front());
    $display("FIGURE update_4k_cycles %0.1f", mean_interval(first_sends));
    check_counters("workload");
  endtask

  // Run latency: peer prepares alone, in the middle of a local prepare, and two to one stripe
  task automatic run_latency();
    longint target;
    answer_delay_max = 2;
    credit_budget = 96;
    credit_delay = 2;
    link_depth = 1;
    piggy_percent = 0;
    north_ready_percent = 100;
    bring_up(32'h308);
    for (int p = 0; p < 2 + runtime_zero; p++) begin
      pp_measure[p] = 1'b1;
      release_peer(p);
      `PCE_WAIT(pp_state[p] == P_DONE, 2000, $sformatf("peer prepare %0d", p))
      tick(20);
    end

    // Peer prepare arriving in the middle of a 257-flit local prepare
    write_local(0);
    `PCE_WAIT(lu_state[0] == L_SENDING && rx_part >= 60, 2000, "local prepare under way")
    pp_measure[2] = 1'b1;
    release_peer(2);
    `PCE_WAIT(pp_state[2] == P_ACKED || pp_state[2] == P_DONE, 400, "peer prepare 2 answered")
    if (!(lu_state[0] == L_SENDING || lu_state[0] == L_RECEIVED) || pp_last_cycle[2] < lu_header[0]) begin
      fail("peer prepare 2 did not arrive in the middle of the local prepare");
    end
    wait_quiet(3000, "local update and peer prepare 2");

    // Two members of one stripe back to back, the second header three flits after the first's notice
    pp_measure[3] = 1'b1;
    pp_hold_notice[3] = 1'b1;
    release_peer(3);
    `PCE_WAIT(pp_state[3] == P_ACKED, 400, "peer prepare 3 acknowledged")
    pp_measure[4] = 1'b1;
    pp_hold_notice[3] = 1'b0;
    pp_notice_at[3] = cycle;
    release_peer(4);
    `PCE_WAIT(pp_state[4] == P_ACKED, 400, "peer prepare 4 acknowledged")
    if (pp_header_cycle[4] - pp_notice_cycle[3] < 3 || pp_header_cycle[4] - pp_notice_cycle[3] > 12) begin
      fail($sformatf("peer prepare 4 left %0d cycles after the notice of peer prepare 3",
                     pp_header_cycle[4] - pp_notice_cycle[3]));
    end

    // Long prepare on an idle link
    pp_measure[5] = 1'b1;
    release_peer(5);
    wait_quiet(3000, "latency prepares");
    if (latency_count < 6) begin
      fail($sformatf("only %0d answer latencies measured", latency_count));
    end
    $display("FIGURE prepare_ack_cycles %0d", latency_max);

    // Sweep a local update's pu_done across the answer to a peer prepare, with a notice threshold of one
    // The notice then falls due in the answer's cycle at one of the offsets; both must leave.
    ring_write(REG_LINK, 32'h301, 32'h301);
    ring_wait(12);
    for (int k = 0; k < 16 + runtime_zero; k++) begin
      done_hold = 1'b1;
      write_local(1 + k);
      `PCE_WAIT(lu_drain[1 + k] == 2, 1000, $sformatf("local update %0d drained", 1 + k))
      target = cycle + 20;
      pp_send_at[6 + k] = target;
      release_peer(6 + k);
      `PCE_WAIT(cycle >= target + k, 100, "pu_done release")
      done_hold = 1'b0;
      wait_quiet(1000, $sformatf("notice released %0d cycles after the peer prepare", k));
    end
    peer_space_phase();
    check_counters("latency");
  endtask

  // Run both_ways: full load in both directions
  task automatic run_both_ways();
    longint peer_headers [$];
    answer_delay_max = 2;
    notice_delay_max = 20;
    done_delay_max = 10;
    north_ready_percent = 100;
    west_gap_percent = 0;
    credit_budget = 64;
    credit_delay = 4;
    bring_up(32'h308);
    for (int u = 0; u < 16 + runtime_zero; u++) begin
      write_local(u);
    end
    for (int p = 0; p < peer_count; p++) begin
      release_peer(p);
    end
    wait_quiet(700 * local_count + 4000, "both-way updates");
    for (int p = 0; p < peer_count; p++) begin
      peer_headers.push_back(pp_header_cycle[p]);
    end
    peer_headers.sort();
    if (count_nacks_received != 0 || count_nacks_sent != 0) begin
      fail($sformatf("%0d NACKs received and %0d sent under full load, none expected", count_nacks_received,
                     count_nacks_sent));
    end
    $display("FIGURE update_4k_both_ways_cycles %0.1f", mean_interval(first_sends));
    $display("FIGURE update_4k_both_ways_peer_cycles %0.1f", mean_interval(peer_headers));

    // Fill local staging with four unanswered 4 KB updates, then offer a one-beat update
    // Its flits must not take the place of the first update's, which drains after the answers.
    for (int u = 16; u < 20; u++) begin
      lu_hold_answer[u] = 1'b1;
      write_local(u);
    end
    write_local(20);
    `PCE_WAIT(lu_state[19] == L_RECEIVED, 3000, "four 4 KB prepares sent and unanswered")
    tick(200);
    if (lu_sends[20] != 0) begin
      fail("one-beat update sent while the 1,024 flits of local staging hold unanswered updates");
    end
    for (int u = 16; u < 20; u++) begin
      lu_hold_answer[u] = 1'b0;
    end
    wait_quiet(4000, "updates after local staging was full");
    held_done_case();
    one_beat_phase();
    free_pointer_lengths();
    check_counters("both ways");
  endtask

  // Local staging freed by the length of each freed update
  // One-beat updates go through every record, ending at record 63. Four 4 KB updates then take records 64
  // to 67 and drain, while records 32 and 33 hold one-beat updates. Local staging must then hold exactly
  // 1,024 flits again: four unanswered 4 KB updates arrive whole, and of an 8-beat update behind them
  // only the two beats that the ingress buffer holds are taken. A free pointer that steps by another record's length, such as 2 flits for a 4 KB update,
  // is off by a nonzero count unless its errors cancel, and then one of the two checks fails.
  task automatic free_pointer_lengths();
    int next;
    int fill;
    int first;
    int last;
    int errors_before;
    errors_before = errors;
    wait_quiet(4000, "updates before the free pointer case");
    if (local_count + 264 > MAX_UPDATES) begin
      fail($sformatf("free pointer case: %0d local updates leave no room for 264 more", local_count));
      return;
    end
    next = (int'(lu_record[arrival[arrival.size() - 1]][6:0]) + 1) % 128;
    fill = 128 + (64 - next + 128) % 128;
    first = local_count;
    for (int u = 0; u < fill; u++) begin
      void'(add_built_local(32'(random_word()), 1));
    end
    for (int u = first; u < local_count; u++) begin
      write_local(u);
    end
    wait_quiet(40 * fill + 3000, "one-beat updates through every record");
    if (lu_record[local_count - 1] != 8'd63) begin
      fail($sformatf("free pointer case: the last of %0d one-beat updates took record %0d, ring order gives 63",
                     fill, lu_record[local_count - 1]));
    end
    note($sformatf("free pointer case: %0d one-beat updates through every record, the last at record %0d", fill,
                   lu_record[local_count - 1]));

    first = local_count;
    for (int u = 0; u < 4; u++) begin
      void'(add_built_local(stripe_in_set(8'(70 + u)), 128));
    end
    for (int u = first; u < local_count; u++) begin
      write_local(u);
    end
    wait_quiet(6000, "four 4 KB updates after the one-beat ones");
    if (lu_record[first] != 8'd64 || lu_record[first + 3] != 8'd67) begin
      fail($sformatf("free pointer case: the 4 KB updates took records %0d to %0d, ring order gives 64 to 67",
                     lu_record[first], lu_record[first + 3]));
    end

    first = local_count;
    for (int u = 0; u < 4; u++) begin
      void'(add_built_local(stripe_in_set(8'(74 + u)), 128));
      lu_hold_answer[first + u] = 1'b1;
      write_local(first + u);
    end
    last = add_built_local(stripe_in_set(8'd78), 8);
    write_local(last);
    `PCE_WAIT(lu_state[first + 3] == L_RECEIVED, 3000,
              "free pointer case: four unanswered 4 KB updates in the 1,024 flits of local staging")
    tick(200);
    if (lu_state[last] >= L_QUEUED || (west_u == last && west_beat > 2)) begin
      fail($sformatf("free pointer case: %0d beats of the 8-beat local update %0d taken while four unanswered 4 KB updates fill the 1,024 flits of local staging, the ingress buffer holds 2",
                     west_u == last ? west_beat : 8, last));
    end else if (west_u == last) begin
      note($sformatf("free pointer case: %0d beats of local update %0d taken behind full local staging", west_beat,
                     last));
    end
    for (int u = first; u < first + 4; u++) begin
      lu_hold_answer[u] = 1'b0;
    end
    wait_quiet(6000, "free pointer case: updates after local staging was full");
    if (errors == errors_before) begin
      note("free pointer case: 1,024 flits of local staging after 4 KB updates beside one-beat records");
    end
  endtask

  // Run crossing: crossed prepares to one stripe
  task automatic run_crossing();
    logic [31:0] reach;
    int hop;
    longint target;
    answer_delay_min = 8;
    answer_delay_max = 8;
    link_depth = 1;
    notice_delay_max = 10;
    bring_up(32'h308);
    for (int i = 0; i < 8 + runtime_zero; i++) begin
      early_nack = i == 6;
      write_local(i);
      `PCE_WAIT(lu_state[i] >= L_SENDING, 1000, $sformatf("local prepare %0d", i))
      pp_cross_u[i] = i;
      pp_force[i] = 1'b1;
      release_peer(i);
      wait_quiet(3000, $sformatf("crossed pair %0d", i));
      note($sformatf("crossed pair %0d: local %08h, peer %08h, local sent %0d times, peer %0d times", i, lu_seq[i],
                     pp_seq[i], lu_sends[i], pp_sends[i]));
    end

    // Carry the engine's counter near the top of the sequence space
    hop = 8;
    reach = serial_max(engine_last_local, peer_last_seq);
    while (!serial_less(reach, 32'hFFFFFFFD) && hop < 11) begin
      pp_override[hop] = 1'b1;
      pp_seq_override[hop] = reach + 32'h60000000;
      release_peer(hop);
      wait_quiet(1000, "sequence hop");
      reach = serial_max(engine_last_local, peer_last_seq);
      hop++;
    end
    if (!serial_less(reach, 32'hFFFFFFFD)) begin
      fail("sequence hops did not reach the wrap");
    end
    release_peer(11);
    wait_quiet(1000, "prepare at the top of the sequence space");

    // Crossed prepares across the wrap
    write_local(8);
    `PCE_WAIT(lu_state[8] >= L_SENDING, 1000, "local prepare at the wrap")
    pp_force[12] = 1'b1;
    release_peer(12);
    wait_quiet(3000, "crossed pair at the wrap");
    note($sformatf("crossed pair at the wrap: local %08h, peer %08h", lu_seq[8], pp_seq[12]));

    // Case M7: the later update is acknowledged first and must drain first, or the stripes deadlock
    early_nack = 1'b0;
    pp_hold_notice[13] = 1'b1;
    write_local(9);
    write_local(10);
    `PCE_WAIT(lu_state[9] >= L_SENDING, 1000, "local prepare 9")
    pp_cross_u[13] = 9;
    pp_force[13] = 1'b1;
    release_peer(13);
    `PCE_WAIT(lu_state[10] == L_NOTICED, 3000, "local update 10 committed ahead of the refused update 9")
    if (lu_drain[9] != 0) begin
      fail("local update 9 drained before the winner's notice");
    end
    pp_hold_notice[13] = 1'b0;
    wait_quiet(3000, "case M7");

    // Sweep a peer prepare's header across the send decision of a local update to the same stripe
    // Either the local update is still unsent and waits for the peer's notice, or the two cross. The peer's
    // notice goes out as soon as it can, so at some offset it arrives while the local update's insert is
    // between its REC and RES stages, and the update must still be woken by it.
    for (int k = 0; k < 24 + runtime_zero; k++) begin
      target = cycle + 60;
      west_hold_until = target;
      pp_send_at[14 + k] = target + k - 8;
      pp_force[14 + k] = 1'b1;
      write_local(11 + k);
      release_peer(14 + k);
      `PCE_WAIT(cycle > target + 40 && pp_state[14 + k] != P_READY && pp_state[14 + k] != P_SENDING &&
                pp_state[14 + k] != P_SENT, 400, $sformatf("answer to the peer header at offset %0d", k - 8))
      wait_quiet(3000, $sformatf("peer header %0d cycles after the local update's last beat", k - 8));
    end
    west_hold_until = 0;

    // Hold the local prepare back with lnk_up low while a peer prepare to its stripe arrives and takes the lock
    lnk_up = 1'b0;
    write_local(local_count - 2);
    `PCE_WAIT(lu_state[local_count - 2] == L_QUEUED, 1000, "local update held back by lnk_up")
    tick(40);
    pp_hold_notice[peer_count - 1] = 1'b1;
    release_peer(peer_count - 1);
    `PCE_WAIT(pp_state[peer_count - 1] == P_SENT, 1000, "peer prepare to the stripe of the held local update")
    tick(40);

    // Queue an update of another stripe, which is sent first with its own delta flits
    write_local(local_count - 1);
    `PCE_WAIT(lu_state[local_count - 1] == L_QUEUED, 1000, "local update of another stripe queued")
    tick(40);
    lnk_up = 1'b1;
    `PCE_WAIT(pp_state[peer_count - 1] == P_ACKED, 200, "ACK of the peer prepare that took the lock")
    `PCE_WAIT(lu_sends[local_count - 1] != 0 && lu_state[local_count - 1] != L_SENDING, 200,
              "prepare of the update of another stripe")
    tick(200);
    if (lu_sends[local_count - 2] != 0) begin
      fail("local update sent while an acknowledged peer transaction holds its stripe");
    end
    pp_hold_notice[peer_count - 1] = 1'b0;
    wait_quiet(3000, "local update after the peer's commit notice");
    busy_retry_case();
    send_past_held_case();
    crossed_half_circle();
    check_counters("crossing");
  endtask

  // Crossed prepares exactly 2^31 apart, where serial order is undefined: the lower node ID wins
  task automatic crossed_half_circle();
    int u;
    int p;
    logic [31:0] stripe;
    stripe = stripe_in_set(8'h3c);
    u = add_built_local(stripe, 1);
    add_built_peer(stripe, 1, 8'h3c);
    p = peer_count - 1;
    write_local(u);
    `PCE_WAIT(lu_state[u] >= L_SENDING, 1000, "local prepare for the pair 2^31 apart")
    pp_cross_u[p] = u;
    pp_force[p] = 1'b1;
    pp_override[p] = 1'b1;
    pp_seq_override[p] = lu_seq[u] ^ 32'h80000000;
    release_peer(p);
    wait_quiet(3000, "crossed pair 2^31 apart");
    note($sformatf("crossed pair 2^31 apart: local %08h node %02h, peer %08h node %02h, local sent %0d times, peer %0d times",
                   lu_seq[u], engine_node, pp_seq[p], peer_node, lu_sends[u], pp_sends[p]));
    if (pp_seq[p] != (lu_seq[u] ^ 32'h80000000) || lu_sends[u] != 1 || pp_sends[p] < 2) begin
      fail("the pair 2^31 apart was not decided by the node IDs");
    end
  endtask

  // Sweep the peer's RESYNC request across the send of the older of two updates of different stripes, the
  // older of three beats; the prepares that follow the answer leave in arrival order
  task automatic resync_send_order();
    int x;
    int y;
    int base;
    int at_x;
    int at_y;
    int pairs;
    longint target;
    pairs = 0;
    north_ready_percent = 100;
    for (int d = 0; d < 24 + runtime_zero; d++) begin
      x = add_built_local(stripe_in_set(8'(2 * d)), 3);
      y = add_built_local(stripe_in_set(8'(2 * d + 1)), 1);
      target = cycle + 40;
      west_hold_until = target;
      write_local(x);
      write_local(y);
      `PCE_WAIT(cycle >= target + d, 200, $sformatf("RESYNC request slot %0d", d))
      peer_resync_request(peer_node);
      `PCE_WAIT(!bench_wait_resync, 2000, $sformatf("RESYNC answer at slot %0d", d))
      base = first_order.size();
      wait_quiet(3000, $sformatf("prepares after the RESYNC at slot %0d", d));
      at_x = -1;
      at_y = -1;
      for (int i = base; i < first_order.size(); i++) begin
        if (first_order[i] == x && at_x < 0) begin
          at_x = i;
        end
        if (first_order[i] == y && at_y < 0) begin
          at_y = i;
        end
      end
      if (at_x >= 0 && at_y >= 0) begin
        pairs++;
        if (at_y < at_x) begin
          fail($sformatf("RESYNC request at slot %0d: update %0d sent before the older update %0d", d, y, x));
        end
      end
    end
    west_hold_until = 0;
    note($sformatf("%0d of 24 RESYNC slots returned both updates to unsent", pairs));
    if (pairs == 0) begin
      fail("no RESYNC slot returned both updates to unsent");
    end
  endtask

  function automatic int add_built_local(input logic [31:0] stripe, input int beats);
    local_case[local_count + 1] = built_line(stripe, beats, 8'(local_count));
    local_count++;
    return local_count - 1;
  endfunction

  // Run storm: small updates from both sides to one lookup set
  task automatic run_storm();
    int a;
    int d;
    int b;
    int c;
    int offset;
    longint target;
    answer_delay_max = 3;
    notice_delay_max = 12;
    done_delay_max = 6;
    link_depth = 1;
    bring_up(32'h308);

    // Inserts to set 0x12 from both sides, the peer's header swept across the local update's arrival
    for (int k = 0; k < 25 + runtime_zero; k++) begin
      a = 2 * k;
      d = 2 * k + 1;
      b = 2 * k;
      c = 2 * k + 1;
      offset = k - 12;
      target = cycle + 60;
      west_hold_until = target;
      done_hold = 1'b1;
      pp_hold_notice[b] = 1'b1;
      pp_send_at[b] = target + offset;
      pp_force[b] = 1'b1;
      write_local(a);
      release_peer(b);
      `PCE_WAIT(lu_state[a] == L_ACKED && pp_state[b] == P_ACKED, 600, $sformatf("pair at offset %0d", offset))

      // Both locks must hold: the peer probe is refused and the local update waits
      pp_force[c] = 1'b1;
      release_peer(c);
      write_local(d);
      `PCE_WAIT(pp_state[c] == P_BUSY_WAIT, 400, $sformatf("probe at offset %0d refused", offset))
      tick(60);
      if (lu_sends[d] != 0) begin
        fail($sformatf("offset %0d: local update to stripe %08h sent while the peer held it", offset,
                       line_stripe(local_line(d))));
      end
      done_hold = 1'b0;
      pp_hold_notice[b] = 1'b0;
      wait_quiet(2000, $sformatf("pair at offset %0d", offset));
    end
    west_hold_until = 0;
    note("set 0x12 pairs done");

    // Three notices queued behind a long prepare, then a second update to one of their stripes
    for (int u = 50; u < 53; u++) begin
      lu_hold_answer[u] = 1'b1;
    end
    for (int u = 50; u < 55; u++) begin
      write_local(u);
    end
    `PCE_WAIT(lu_state[53] == L_SENDING && rx_part >= 20, 2000, "long prepare under way")
    for (int u = 50; u < 53; u++) begin
      lu_hold_answer[u] = 1'b0;
    end
    wait_quiet(3000, "notices behind the long prepare");
    note("second update waited for its stripe's notice");

    // Storm of small updates from both sides
    answer_delay_max = 10;
    north_ready_percent = 60;
    for (int u = 55; u < 79; u++) begin
      write_local(u);
    end
    for (int p = 50; p < 74; p++) begin
      release_peer(p);
    end
    wait_quiet(20000, "storm");

    // A peer prepare to a stripe the peer still holds counts as a protocol error
    pp_hold_notice[74] = 1'b1;
    release_peer(74);
    `PCE_WAIT(pp_state[74] == P_ACKED, 400, "peer prepare 74 acknowledged")
    pp_force[75] = 1'b1;
    release_peer(75);
    `PCE_WAIT(pp_state[75] == P_BUSY_WAIT, 400, "second peer prepare refused")
    count_protocol++;
    pp_state[75] = P_CUT;
    pp_hold_notice[74] = 1'b0;
    wait_quiet(1000, "protocol error probe");
    answer_delay_max = 3;
    north_ready_percent = 100;

    // Case P1: a delta CRC failure leaves way 3 free; a prepare, a notice and a prepare follow closely
    release_peer(76);
    `PCE_WAIT(pp_sends[76] > 0, 200, "prepare with a bad delta CRC sent")
    peer_send_enable = 1'b0;
    `PCE_WAIT(pp_state[76] == P_READY, 400, "NACK (CRC) for the prepare to 12000000")
    pp_state[76] = P_CUT;
    peer_send_enable = 1'b1;
    pp_hold_notice[77] = 1'b1;
    release_peer(77);
    `PCE_WAIT(pp_state[77] == P_ACKED, 400, "prepare to 00000012 acknowledged")
    commit_threshold = 1;
    pp_hold_notice[78] = 1'b1;
    pp_hold_notice[79] = 1'b1;
    pp_notice_with[78] = 77;
    release_peer(78);
    release_peer(79);
    `PCE_WAIT(pp_state[78] == P_ACKED && pp_state[79] == P_ACKED, 600, "prepares to 00001200 and 00120000")
    note($sformatf("case P1: notice %0d cycles after the first header, second header %0d cycles after the notice",
                   pp_notice_cycle[77] - pp_header_cycle[78], pp_header_cycle[79] - pp_notice_cycle[77]));
    write_local(79);
    write_local(80);
    tick(150);
    if (lu_sends[79] != 0 || lu_sends[80] != 0) begin
      fail("case P1: a local update was sent while the peer held its stripe");
    end
    pp_hold_notice[78] = 1'b0;
    pp_hold_notice[79] = 1'b0;
    wait_quiet(2000, "case P1");
    commit_threshold = 4;

    // Case P2: a notice and a prepare that needs its way in one header get NACK (no space)
    pp_hold_notice[80] = 1'b1;
    pp_hold_notice[81] = 1'b1;
    release_peer(80);
    release_peer(81);
    `PCE_WAIT(pp_state[80] == P_ACKED && pp_state[81] == P_ACKED, 600, "ways 2 and 3 of set 12 taken")
    pp_force[82] = 1'b1;
    pp_fault_notice[82] = 80;
    release_peer(82);
    `PCE_WAIT(pp_sends[82] > 0 && pp_state[82] != P_SENDING && pp_state[82] != P_SENT, 600, "case P2 answer")
    pp_state[82] = P_CUT;
    pp_hold_notice[81] = 1'b0;
    wait_quiet(2000, "case P2");

    // Case P3: peer inserts back to back, then local updates to both stripes wait for their notices
    pp_hold_notice[83] = 1'b1;
    pp_hold_notice[84] = 1'b1;
    release_peer(83);
    release_peer(84);
    `PCE_WAIT(pp_state[83] == P_ACKED && pp_state[84] == P_ACKED, 600, "case P3 prepares")
    write_local(81);
    write_local(82);
    tick(150);
    if (lu_sends[81] != 0 || lu_sends[82] != 0) begin
      fail("case P3: a local update was sent while the peer held its stripe");
    end
    pp_hold_notice[83] = 1'b0;
    pp_hold_notice[84] = 1'b0;
    wait_quiet(2000, "case P3");
    send_order_case();
    peer_order_phase();
    staging_refill_check("storm", 1'b0);
    check_counters("storm");
  endtask

  // Run errors: delta CRC failure and resend, retry limit, header and control CRC failures
  task automatic run_errors();
    link_depth = 1;
    bring_up(32'h208);

    // Peer prepare with a corrupted delta flit
    release_peer(0);
    wait_quiet(2000, "peer prepare with a bad delta CRC");
    if (pp_sends[0] != 2) begin
      fail($sformatf("peer prepare 0 sent %0d times, expected 2", pp_sends[0]));
    end

    // Local prepare refused once for its CRC
    lu_crc_nacks[0] = 1;
    write_local(0);
    wait_quiet(2000, "local prepare resent after NACK (CRC)");
    if (lu_sends[0] != 2) begin
      fail($sformatf("local update 0 sent %0d times, expected 2", lu_sends[0]));
    end
    check_counters("delta CRC cases");

    // Six one-beat peer prepares while lnk_up is low, two with a bad delta CRC
    // The engine can send no answer, so more than three wait at once, and a local prepare waits behind them
    // for a header to carry one. Each send must still get exactly one answer once the link is back.
    begin
      int first;
      int delivered_count;
      first = added_peer;
      lnk_up = 1'b0;
      tick(4);
      write_local(added_local);
      for (int p = first; p < first + 6; p++) begin
        release_peer(p);
        if (p == first + 2 || p == first + 3) begin
          pp_corrupt_next[p] = 1'b1;
          pp_expect[p] = 8'h80 | int'(REASON_CRC);
          pp_expect_model[p] = 1'b1;
        end
      end
      tick(300);
      delivered_count = 0;
      for (int p = first; p < first + 6; p++) begin
        delivered_count += pp_state[p] == P_SENT;
      end
      note($sformatf("answer backlog: %0d peer prepares received while lnk_up was low", delivered_count));
      if (delivered_count < 5) begin
        fail($sformatf("answer backlog: only %0d peer prepares arrived while lnk_up was low", delivered_count));
      end
      lnk_up = 1'b1;
      wait_quiet(3000, "answers queued while lnk_up was low");
      for (int p = first; p < first + 6; p++) begin
        if (pp_state[p] != P_DONE || pp_sends[p] != ((p == first + 2 || p == first + 3) ? 2 : 1)) begin
          fail($sformatf("answer backlog: peer prepare %0d sent %0d times, left in state %0d", p, pp_sends[p],
                         pp_state[p]));
        end
      end
      if (lu_sends[added_local] != 1 || lu_state[added_local] != L_NOTICED) begin
        fail($sformatf("answer backlog: local update %0d sent %0d times, left in state %0d", added_local,
                       lu_sends[added_local], lu_state[added_local]));
      end
      check_counters("answer backlog");
    end

    // Retry limit 2: three sends, then the fatal integrity error
    lu_crc_nacks[1] = 100;
    write_local(1);
    `PCE_WAIT(lu_sends[1] == 3 && lu_nack_cycle[1] >= 0 && lu_state[1] == L_NACKED, 3000, "third NACK (CRC)")
    tick(100);
    fatal_expected = 1'b1;
    tick(500);
    if (lu_sends[1] != 3) begin
      fail($sformatf("local update 1 sent %0d times with retry limit 2", lu_sends[1]));
    end
    status_expect(32'h4, 32'h4, "fatal integrity error after the retry limit");
    fatal_expected = 1'b0;
    ready_edge_check = 1'b1;
    core_reset(50.0);
    come_up("core reset after the retry limit");

    // Header CRC failure: dropped, fatal, every prepare refused, none sent
    release_peer(1);
    `PCE_WAIT(pp_state[1] == P_SENT && pp_last_cycle[1] >= 0, 1000, "bad header delivered")
    tick(100);
    fatal_expected = 1'b1;
    status_expect(32'h4, 32'h4, "fatal integrity error after a header CRC failure");
    begin
      int refused;
      refused = count_nacks_sent;
      release_peer(2);
      `PCE_WAIT(pp_sends[2] > 0, 400, "prepare sent after the fatal error")
      peer_send_enable = 1'b0;
      `PCE_WAIT(count_nacks_sent > refused, 1000, "prepare refused after the fatal error")
    end
    pp_state[1] = P_CUT;
    pp_state[2] = P_CUT;
    peer_send_enable = 1'b1;
    write_local(2);
    tick(800);
    if (lu_sends[2] != 0) begin
      fail("local prepare sent after the fatal integrity error");
    end
    fatal_expected = 1'b0;
    ready_edge_check = 1'b1;
    core_reset(50.0);
    come_up("core reset after the header CRC failure");

    // Control CRC failure: the ANSWER is dropped and the engine turns fatal
    lu_hold_answer[3] = 1'b1;
    write_local(3);
    `PCE_WAIT(lu_state[3] == L_RECEIVED, 1000, "local prepare 3 received")
    begin
      link_item_t item;
      item = '0;
      item.ctrl = 1'b1;
      item.flit = answer_flit(answer_field(1'b1, REASON_LOST, lu_seq[3], lu_record[3], 8'd200));
      item.flit[255] = !item.flit[255];
      item.kind = ITEM_RAW;
      raw_queue.push_back(item);
    end
    tick(100);
    fatal_expected = 1'b1;
    status_expect(32'h4, 32'h4, "fatal integrity error after a control CRC failure");
    write_local(4);
    tick(800);
    if (lu_drain[3] != 0 || lu_sends[4] != 0) begin
      fail("engine acted on a control flit with a bad CRC or sent a prepare after the fatal error");
    end
    lu_state[3] = L_LOST;
    lu_state[4] = L_LOST;
    pending_u.delete();
    pending_due.delete();
  endtask

  // Run failover: solo mode in mid-traffic with transactions in every state
  task automatic run_failover();
    link_depth = 1;
    north_ready_percent = 100;
    done_delay_max = 4;
    bring_up(32'h308);

    // Commit enough peer transactions that the held ones below take records from 189 on
    for (int p = 5; p < 55; p++) begin
      release_peer(p);
    end
    wait_quiet(4000, "committed peer prepares ahead of the failover");

    // Peer transactions: two committed, two acknowledged and uncommitted, one cut off
    release_peer(0);
    release_peer(3);
    wait_quiet(2000, "committed peer prepares");
    pp_hold_notice[1] = 1'b1;
    pp_hold_notice[2] = 1'b1;
    release_peer(1);
    release_peer(2);
    `PCE_WAIT(pp_state[1] == P_ACKED && pp_state[2] == P_ACKED, 1000, "acknowledged peer prepares")
    for (int p = 55; p < peer_count; p++) begin
      pp_hold_notice[p] = (line_flags(peer_line(p)) & FLAG_REPLAY) != 0;
      release_peer(p);
    end
    `PCE_WAIT(pp_state[peer_count - 1] == P_ACKED && pp_state[61] == P_DONE && pp_state[64] == P_DONE, 2000,
              "acknowledged peer prepares for the replay")

    // Local transactions: committed, drained without pu_done, draining, unanswered, sending, queued
    write_local(0);
    `PCE_WAIT(lu_state[0] == L_NOTICED, 1000, "local update 0 committed")
    lu_hold_done[1] = 1'b1;
    write_local(1);
    `PCE_WAIT(lu_drain[1] == 2, 1000, "local update 1 drained")
    north_stall_after = 3;
    write_local(2);
    `PCE_WAIT(lu_drain[2] == 1 && north_stall_after == 0, 1000, "local update 2 draining")
    lu_hold_answer[3] = 1'b1;
    write_local(3);
    `PCE_WAIT(lu_state[3] == L_RECEIVED, 1000, "local update 3 unanswered")
    lu_hold_answer[4] = 1'b1;
    write_local(4);
    pp_pause_at[4] = 20;
    release_peer(4);
    `PCE_WAIT(lu_state[4] == L_SENDING && rx_part >= 30, 2000, "local update 4 under way")
    write_local(5);
    `PCE_WAIT(lu_state[5] == L_QUEUED, 1000, "local update 5 queued")
    write_local(12);
    `PCE_WAIT(lu_state[12] == L_QUEUED, 1000, "local update 12 queued behind peer prepare 1")
    if (pp_state[4] != P_SENDING) begin
      fail("peer prepare 4 is not cut off in its middle");
    end
    failover("failover in mid-traffic");
    for (int p = 0; p < peer_count; p++) begin
      if (pp_replay_ok[p] != ((line_flags(peer_line(p)) & FLAG_REPLAY) != 0)) begin
        fail($sformatf("peer prepare %0d replay expectation differs from the model", p));
      end
    end
    north_stall_after = -1;
    lu_hold_done[1] = 1'b0;
    wait_quiet(4000, "drain after the failover");
    status_expect(32'h2, 32'h6, "solo mode");

    // Writes in solo mode drain without a mirror
    for (int u = 6; u < 9; u++) begin
      write_local(u);
    end
    wait_quiet(2000, "writes in solo mode");

    // Core reset with a silent peer: the failover command ends the RESYNC wait
    auto_resync_answer = 1'b0;
    link_frozen = 1'b0;
    core_reset(50.0);
    configure(engine_node, 32'h308);
    `PCE_WAIT(lnk_ready === 1'b1, 3000, "lnk_ready with a silent peer")
    tick(1000);
    if (wr_ready !== 1'b0) begin
      fail("wr_ready rose without a RESYNC answer or a failover");
    end
    status_expect(32'h20, 32'h21, "waiting for RESYNC with a silent peer");
    failover("failover while waiting for RESYNC");
    `PCE_WAIT(wr_ready === 1'b1, 400, "wr_ready after failover ended the RESYNC wait")
    status_expect(32'h3, 32'h27, "ready in solo mode after a core reset");
    for (int u = 9; u < 12; u++) begin
      write_local(u);
    end
    wait_quiet(2000, "writes in solo mode after the core reset");

    // Rejoin: a core reset with the peer speaking again. The peer never saw the solo numbers and answers with
    // the counter it held when it fell silent; the engine's new numbers must lie above its solo ones.
    rejoin(silent_counter, 1'b0, "rejoin after solo mode");
    for (int k = 0; k < 3; k++) begin
      write_local(repeat_local(6 + k));
    end
    wait_quiet(3000, "writes after the rejoin");

    // Answers far from the restarted counter in serial order: 2^31 - 16 below it, and exactly 2^31 from it
    rejoin(32'h80000010, 1'b1, "answer 2^31 - 16 below the restarted counter");
    write_local(repeat_local(9));
    wait_quiet(3000, "a write after the far answer");
    rejoin(32'h80000000, 1'b1, "answer 2^31 from the restarted counter");
    write_local(repeat_local(10));
    wait_quiet(3000, "a write after the answer 2^31 away");

    // Both resets together, with the copy of EPOCH read after that step written back: EPOCH must have followed the
    // counter's top byte across the step, so that the restart lies above the numbers given since
    tick(100);
    both_resets_epoch_kept();
    come_up("both resets after the step of 2^31");
    write_local(repeat_local(11));
    wait_quiet(3000, "a write after both resets that follow the step of 2^31");

    // Solo mode after that step of 2^31, then a rejoin answered with the counter that the peer held when it fell
    // silent: EPOCH must have followed the counter's top byte across the step, so that the restart lies above
    // every number given since, the solo ones among them, and no key repeats on the north port
    failover("failover after the step of 2^31");
    wait_quiet(2000, "drain after the failover that follows the step of 2^31");
    for (int k = 0; k < 2; k++) begin
      write_local(repeat_local(6 + k));
    end
    wait_quiet(2000, "solo writes after the step of 2^31");
    rejoin(silent_counter, 1'b0, "rejoin after the step of 2^31 and solo mode");
    write_local(repeat_local(9));
    wait_quiet(3000, "a write after the rejoin that follows the step of 2^31");
  endtask

  // Core reset with the peer alive, answered with the given number or that offset from the request's counter
  task automatic rejoin(input logic [31:0] value, input bit offset, input string what);
    logic [31:0] answer;
    peer_dead = 1'b0;
    link_frozen = 1'b0;
    auto_resync_answer = 1'b0;
    core_reset(50.0);
    configure(engine_node, 32'h308);
    `PCE_WAIT(lnk_ready === 1'b1 && engine_request_seen && core_resets_since_request == 0, 3000,
              {what, ": RESYNC request"})
    answer = offset ? engine_resync_seq + value : value;
    note($sformatf("%s: the request carries %08h, the peer answers %08h", what, engine_resync_seq, answer));
    peer_last_seq = serial_max(answer, engine_resync_seq);
    peer_last_set = 1'b1;
    engine_answer_seq = answer;
    resync_queue.push_back(resync_flit(1'b1, peer_node, answer, engine_request_number));
    auto_resync_answer = 1'b1;
    come_up(what);
  endtask

  // Run resync: the peer restarts, then claims the engine's node ID
  task automatic run_resync();
    logic [7:0] own_node;
    logic [31:0] far;
    link_item_t item;
    int stale;
    longint target;
    longint acked;
    int update;
    int long_u;
    int wait_u;
    string fate;
    link_depth = 1;
    north_ready_percent = 100;
    done_delay_max = 4;
    bring_up(32'h308);

    // Peer transactions acknowledged and uncommitted
    pp_hold_notice[0] = 1'b1;
    pp_hold_notice[1] = 1'b1;
    release_peer(0);
    release_peer(1);
    `PCE_WAIT(pp_state[0] == P_ACKED && pp_state[1] == P_ACKED, 1000, "acknowledged peer prepares")

    // Engine transactions: draining, unanswered, acknowledged behind the drain, unanswered
    north_stall_after = 4;
    write_local(0);
    `PCE_WAIT(lu_drain[0] == 1 && north_stall_after == 0, 1000, "local update 0 draining")
    lu_hold_answer[1] = 1'b1;
    lu_hold_answer[3] = 1'b1;
    write_local(1);
    write_local(2);
    write_local(3);
    `PCE_WAIT(lu_state[1] == L_RECEIVED && lu_state[2] == L_ACKED && lu_ack_cycle[2] >= 0 &&
              lu_state[3] == L_RECEIVED, 2000, "engine transactions in place")

    // Peer prepare cut off in its middle, then the peer restarts
    pp_pause_at[2] = 10;
    release_peer(2);
    `PCE_WAIT(pp_state[2] == P_SENDING && cur_part == 10 && link_queue.size() == 0, 1000, "peer prepare cut off")
    peer_send_enable = 1'b0;
    peer_resync_request(peer_node);
    north_stall_after = -1;
    north_hold = 1'b1;
    tick(200);
    if (!bench_wait_resync) begin
      fail("RESYNC answered while the replays were held by pu_ready low");
    end
    north_hold = 1'b0;
    `PCE_WAIT(!bench_wait_resync, 2000, "RESYNC answer after the replays")
    peer_send_enable = 1'b1;
    wait_quiet(3000, "engine transactions prepared again");
    for (int u = 1; u < 4; u++) begin
      if (lu_sends[u] < 2 && !(lu_either[u] && lu_drain[u] > 0)) begin
        fail($sformatf("local update %0d was not prepared again after the peer's RESYNC", u));
      end
    end

    // New epoch
    for (int u = 4; u < 8; u++) begin
      write_local(u);
    end
    for (int p = 3; p < 6; p++) begin
      release_peer(p);
    end
    wait_quiet(3000, "traffic in the new epoch");
    ring_expect(REG_PEER, {24'd0, peer_node}, 32'hFF, "peer node ID");

    // Node ID conflict: no prepare leaves, every prepare is refused as busy
    own_node = peer_node;
    peer_node = engine_node;
    peer_resync_request(engine_node);
    `PCE_WAIT(!bench_wait_resync, 600, "RESYNC answer to the conflicting node ID")
    status_expect(32'h8, 32'h8, "node ID conflict");
    ring_expect(REG_PEER, {24'd0, engine_node}, 32'hFF, "peer node ID during the conflict");
    release_peer(6);
    `PCE_WAIT(pp_sends[6] > 0, 400, "conflicting peer prepare sent")
    peer_send_enable = 1'b0;
    `PCE_WAIT(pp_state[6] != P_SENDING && pp_state[6] != P_SENT, 600, "conflicting peer prepare answered")
    pp_state[6] = P_CUT;
    write_local(8);
    tick(600);
    if (lu_sends[8] != 0) begin
      fail("prepare sent while the peer's node ID equals the engine's");
    end
    peer_node = own_node;
    peer_send_enable = 1'b1;
    peer_resync_request(peer_node);
    `PCE_WAIT(!bench_wait_resync, 600, "RESYNC answer after the conflict")
    wait_quiet(3000, "traffic after the conflict");
    status_expect(32'h1, 32'h0F, "conflict cleared");

    // The peer restarts after running alone for about 2^31 numbers that the engine never saw: its restarted
    // counter, 128 epochs above the top byte of the engine's, lies nearly 2^31 above the engine's counter. The
    // engine's counter takes the request's number, so that the two counters are equal after the exchange; the
    // engine's next numbers must lie above it, and no key may repeat while updates cross both ways.
    far = serial_max(peer_last_seq, engine_last_local);
    far = {far[31:24] + 8'd128, 24'd0};
    peer_last_seq = far;
    peer_resync_request(peer_node);
    note($sformatf("peer's RESYNC request after a long solo mode carries %08h", far));
    `PCE_WAIT(!bench_wait_resync, 600, "RESYNC answer to a request far above the engine's counter")
    tick(100);
    for (int u = 0; u < 2; u++) begin
      write_local(repeat_local(4 + u));
    end
    wait_quiet(3000, "writes after a request far above the engine's counter");
    release_peer(repeat_peer(3));
    write_local(repeat_local(6));
    wait_quiet(3000, "traffic both ways after a request far above the engine's counter");
    for (int u = local_count - 3; u < local_count; u++) begin
      if (!serial_less(far, lu_seq[u])) begin
        fail($sformatf("local update %0d has sequence number %08h, not above the peer's RESYNC request %08h", u,
                       lu_seq[u], far));
      end
    end

    // Send a stale ACK one to eight cycles behind the peer's RESYNC request, driven as a peer fault
    // The bulk actions take effect before the next received flit is decoded, so the ACK finds its update
    // already returned to unsent. It must drain nothing; the update is prepared again and drains once.
    for (int k = 0; k < 8 + runtime_zero; k++) begin
      stale = 9 + k;
      lu_hold_answer[stale] = 1'b1;
      write_local(stale);
      `PCE_WAIT(lu_state[stale] == L_RECEIVED, 1000, $sformatf("local prepare %0d unanswered", stale))
      tick(20);
      item = '0;
      item.ctrl = 1'b1;
      item.flit = answer_flit(answer_field(1'b1, REASON_LOST, lu_seq[stale], lu_record[stale], 8'(128 + k)));
      item.kind = ITEM_RAW;
      peer_resync_request(peer_node);
      tick(1 + k);
      raw_queue.push_back(item);
      `PCE_WAIT(!bench_wait_resync, 600, $sformatf("RESYNC answer ahead of the stale ACK of local update %0d", stale))
      wait_quiet(3000, $sformatf("local update %0d after the stale ACK", stale));
      if (lu_sends[stale] != 2 || lu_state[stale] != L_NOTICED) begin
        fail($sformatf("local update %0d sent %0d times and left in state %0d after a stale ACK %0d cycles behind the RESYNC request",
                       stale, lu_sends[stale], lu_state[stale], 1 + k));
      end else begin
        note($sformatf("stale ACK %0d cycles behind the RESYNC request: local update %0d prepared again and committed",
                       1 + k, stale));
      end
    end

    // Sweep a peer RESYNC request across the last beat of a one-beat local update
    // With no peer transaction held, every answer is due within 11 cycles of its request, on either side of
    // the update's insert.
    west_gap_percent = 0;
    for (int k = 0; k < 25 + runtime_zero; k++) begin
      update = 17 + k;
      target = cycle + 60;
      west_hold_until = target;
      write_local(update);
      `PCE_WAIT(cycle >= target + k - 12, 200, "RESYNC request slot")
      peer_resync_request(peer_node);
      `PCE_WAIT(!bench_wait_resync, 600, $sformatf("RESYNC answer near local update %0d", update))
      wait_quiet(1000, $sformatf("local update %0d after the peer's RESYNC", update));
      note($sformatf("RESYNC request %0d cycles after the last beat of local update %0d", request_delivered - lu_arrive[update],
                     update));
    end
    west_hold_until = 0;

    // Sweep a peer RESYNC request across the ACK of a local prepare, whose drain may then be under way
    for (int k = 0; k < 8 + runtime_zero; k++) begin
      update = 42 + k;
      lu_hold_answer[update] = 1'b1;
      write_local(update);
      `PCE_WAIT(lu_state[update] == L_RECEIVED, 1000, $sformatf("local prepare %0d unanswered", update))
      tick(20);
      lu_hold_answer[update] = 1'b0;
      tick(1);
      acked = lu_ack_cycle[update];
      tick(k);
      peer_resync_request(peer_node);
      `PCE_WAIT(!bench_wait_resync, 600, $sformatf("RESYNC answer after the ACK of local update %0d", update))
      wait_quiet(1000, $sformatf("local update %0d after the peer's RESYNC", update));
      fate = lu_sends[update] > 1 ? "prepared again" : "drained";
      note($sformatf("RESYNC request %0d cycles after the ACK of local update %0d, which was %s", request_delivered - acked,
                     update, fate));
    end

    // Sweep a peer RESYNC request across a one-beat update's last beat while a 32-beat prepare is going out and a
    // one-beat update waits behind it
    // With no peer transaction held the answer is due within 11 cycles, and it goes before every other flit; the
    // waiting update was never on the link, so it leaves once, after the answer and with a number above the answer's.
    for (int k = 0; k < 8 + runtime_zero; k++) begin
      long_u = 50 + 3 * k;
      wait_u = long_u + 1;
      update = long_u + 2;
      write_local(long_u);
      write_local(wait_u);
      `PCE_WAIT(lu_state[long_u] == L_SENDING && rx_part >= 4 && lu_state[wait_u] == L_QUEUED, 1000,
                $sformatf("local prepare %0d under way with update %0d waiting", long_u, wait_u))
      target = cycle + 16;
      west_hold_until = target;
      write_local(update);
      `PCE_WAIT(cycle >= target + k, 200, "RESYNC request slot behind the long prepare")
      if (lu_state[long_u] != L_SENDING || lu_state[wait_u] != L_QUEUED) begin
        fail($sformatf("local prepare %0d no longer under way, or update %0d no longer waiting, at the RESYNC request",
                       long_u, wait_u));
      end
      peer_resync_request(peer_node);
      `PCE_WAIT(!bench_wait_resync, 600, $sformatf("RESYNC answer behind local prepare %0d", long_u))
      wait_quiet(2000, $sformatf("local updates %0d to %0d after the peer's RESYNC", long_u, update));
      west_hold_until = 0;
      for (int u = long_u; u <= update; u++) begin
        if (lu_state[u] != L_NOTICED) begin
          fail($sformatf("local update %0d left in state %0d after the peer's RESYNC", u, lu_state[u]));
        end
      end
      if (lu_sends[wait_u] != 1) begin
        fail($sformatf("local update %0d, waiting behind a prepare at the peer's RESYNC, was sent %0d times", wait_u,
                       lu_sends[wait_u]));
      end
      note($sformatf("RESYNC request %0d cycles after the last beat of local update %0d, behind prepare %0d (sent %0d times)",
                     request_delivered - lu_arrive[update], update, long_u, lu_sends[long_u]));
    end

    // Sweep a peer RESYNC request across the NACK (busy) of a peer prepare whose stripe a local transaction holds
    // The restarted peer has not sent that prepare in its new epoch, so no answer to it may follow the RESYNC answer.
    for (int k = 0; k < 8 + runtime_zero; k++) begin
      update = 74 + k;
      wait_u = 7 + k;
      lu_hold_done[update] = 1'b1;
      write_local(update);
      `PCE_WAIT(lu_state[update] == L_ACKED && lu_drain[update] == 2, 2000,
                $sformatf("local update %0d acknowledged and drained, its pu_done held", update))
      pp_force[wait_u] = 1'b1;
      release_peer(wait_u);
      `PCE_WAIT(pp_state[wait_u] == P_SENT, 1000, $sformatf("peer prepare %0d on the held stripe sent", wait_u))
      acked = cycle;
      tick(k);
      peer_resync_request(peer_node);
      `PCE_WAIT(!bench_wait_resync, 600, $sformatf("RESYNC answer around the NACK of peer prepare %0d", wait_u))
      lu_hold_done[update] = 1'b0;
      wait_quiet(2000, $sformatf("local update %0d after the peer's RESYNC", update));
      note($sformatf("RESYNC request %0d cycles after peer prepare %0d left, on the stripe of local update %0d",
                     request_delivered - acked, wait_u, update));
    end

    // The peer restarts under a new node ID while the engine holds its acknowledged transactions
    replay_after_new_node(8'h3C);
    // Commit notices that fall due between a RESYNC request and its bulk pass
    resync_notices();
    replay_every_record();
    resync_send_order();
    staging_refill_check("resync", 1'b1);
  endtask

  function automatic logic peers_acked(input int first, input int count);
    for (int p = first; p < first + count; p++) begin
      if (pp_state[p] != P_ACKED) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Every peer record held and acknowledged, some freed, then the peer restarts and each held one must be
  // replayed exactly once
  // Round k keeps the records whose index is k or less modulo 8, so that every record is at some time the
  // highest one held among eight neighbours, starting with all 128 held.
  task automatic replay_every_record();
    int base;
    int missing;
    int kept;
    logic [127:0] records;
    north_ready_percent = 100;
    for (int k = 7; k >= 0 && !finished; k--) begin
      base = peer_count;
      for (int p = 0; p < 128; p++) begin
        add_built_peer(stripe_in_set(8'(p)), 1, 8'(p));
      end
      for (int p = base; p < base + 128; p++) begin
        pp_hold_notice[p] = 1'b1;
        release_peer(p);
      end
      `PCE_WAIT(peers_acked(base, 128), 3000, "128 peer prepares acknowledged")
      records = '0;
      for (int p = base; p < base + 128; p++) begin
        if (pp_state[p] == P_ACKED && pp_answer_record[p] >= 128) begin
          records[pp_answer_record[p] - 128] = 1'b1;
        end
      end
      if (records != '1) begin
        fail($sformatf("128 acknowledged peer prepares hold only %0d peer records", $countones(records)));
      end

      // Free the records above k modulo 8
      kept = 0;
      for (int p = base; p < base + 128; p++) begin
        if (pp_answer_record[p] % 8 > k) begin
          pp_hold_notice[p] = 1'b0;
          pp_notice_at[p] = cycle;
        end else begin
          kept++;
        end
      end
      `PCE_WAIT(peers_noticed(base, 128, k), 2000, "notices of the freed peer records")
      note($sformatf("%0d peer records held and acknowledged, the peer restarts", kept));
      peer_resync_request(peer_node);
      `PCE_WAIT(!bench_wait_resync, 4000, $sformatf("RESYNC answer after %0d replays", kept))
      missing = 0;
      for (int p = base; p < base + 128; p++) begin
        if (pp_replay_ok[p] && (!pp_replayed[p] || !pp_replay_done[p])) begin
          missing++;
          fail($sformatf("acknowledged peer prepare %0d in record %0d was not replayed", p, pp_answer_record[p]));
        end
      end
      note($sformatf("%0d of %0d held peer transactions replayed", kept - missing, kept));
      wait_quiet(3000, "replays of the held peer records");
    end
  endtask

  // Every record above k modulo 8 has had its notice
  function automatic logic peers_noticed(input int first, input int count, input int k);
    for (int p = first; p < first + count; p++) begin
      if (pp_answer_record[p] % 8 > k && pp_state[p] != P_DONE) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Let pu_done of a drained local update arrive k cycles after the peer's RESYNC request is on the link,
  // optionally with the last beat of one-beat local update w d cycles ahead of the request, so that the table
  // still works on that update when the request arrives
  // No commit notice naming the peer's record may leave after the request.
  task automatic resync_with_done(input int u, input int k, input int w, input int d, input string what);
    longint target;
    tick(done_delay_max + 4);
    if (w >= 0) begin
      target = cycle + 40;
      west_hold_until = target;
      write_local(w);
      `PCE_WAIT(cycle >= target + d - 1, 100, {what, ": RESYNC request slot"})
    end
    watch_record = lu_bench_record[u];
    peer_resync_request(peer_node);
    `PCE_WAIT(request_delivered >= 0, 200, {what, ": RESYNC request on the link"})
    `PCE_WAIT(cycle >= request_delivered + k - 1, 20, {what, ": pu_done slot"})
    lu_hold_done[u] = 1'b0;
    `PCE_WAIT(!bench_wait_resync, 1000, {what, ": RESYNC answer"})
    wait_quiet(2000, what);
    watch_record = -1;
    if (lu_state[u] != L_ORPHAN || !lu_done[u]) begin
      fail($sformatf("%s: local update %0d left in state %0d, done %0d", what, u, lu_state[u], lu_done[u]));
    end
    note($sformatf("%s: pu_done %0d cycles after the RESYNC request, no notice for peer record %0d", what, k,
                   lu_bench_record[u]));
  endtask

  // Commit notices, answers and drain reports around the peer's RESYNC request, on the added case lines
  task automatic resync_notices();
    int u;
    int p;
    int base;

    // A drained local update held by the peer in its record 187, pu_done two cycles after the request, with a
    // one-beat update entering the table just ahead of the request
    base = added_local;
    bench_record_next = 187;
    lu_hold_done[base] = 1'b1;
    write_local(base);
    `PCE_WAIT(lu_drain[base] == 2, 2000, $sformatf("local update %0d drained", base))
    if (lu_bench_record[base] != 187) begin
      fail($sformatf("local update %0d holds peer record %0d, expected 187", base, lu_bench_record[base]));
    end
    resync_with_done(base, 2, base + 1, 3, "peer record 187");

    // Sweep pu_done across the window from the request's decode to the bulk pass, no peer transaction held
    for (int k = 1; k <= 8 + runtime_zero; k++) begin
      u = base + 1 + k;
      lu_hold_done[u] = 1'b1;
      write_local(u);
      `PCE_WAIT(lu_drain[u] == 2, 2000, $sformatf("local update %0d drained", u))
      resync_with_done(u, k, -1, 0, $sformatf("local update %0d", u));
    end

    // The same with a peer transaction held, so the answer waits for its replay's pu_done
    for (int i = 0; i < 5 + runtime_zero; i++) begin
      u = base + 10 + i;
      p = added_peer + i;
      pp_hold_notice[p] = 1'b1;
      release_peer(p);
      `PCE_WAIT(pp_state[p] == P_ACKED, 1000, $sformatf("peer prepare %0d acknowledged", p))
      lu_hold_done[u] = 1'b1;
      write_local(u);
      `PCE_WAIT(lu_drain[u] == 2, 2000, $sformatf("local update %0d drained", u))
      resync_with_done(u, 1 + 2 * i, -1, 0, $sformatf("local update %0d with peer prepare %0d held", u, p));
    end

    // pu_done just ahead of the request: the queued notice is dropped or leaves before the request acts
    for (int j = 0; j < 4 + runtime_zero; j++) begin
      u = base + 15 + j;
      lu_hold_done[u] = 1'b1;
      write_local(u);
      `PCE_WAIT(lu_drain[u] == 2, 2000, $sformatf("local update %0d drained", u))
      tick(done_delay_max + 4);
      lu_hold_done[u] = 1'b0;
      tick(j);
      peer_resync_request(peer_node);
      `PCE_WAIT(!bench_wait_resync, 1000, $sformatf("RESYNC answer %0d cycles behind the pu_done of local update %0d", j, u))
      wait_quiet(2000, $sformatf("local update %0d after the peer's RESYNC", u));
    end

    // pu_done after the request again, with a local update entering the table just ahead of the request, which
    // holds off the bulk pass
    for (int k = 1; k <= 6 + runtime_zero; k++) begin
      u = base + 17 + 2 * k;
      lu_hold_done[u] = 1'b1;
      write_local(u);
      `PCE_WAIT(lu_drain[u] == 2, 2000, $sformatf("local update %0d drained", u))
      resync_with_done(u, k, u + 1, 3, $sformatf("local update %0d behind local update %0d", u, u + 1));
    end

    // Traffic in the new epoch
    write_local(base + 31);
    write_local(base + 32);
    wait_quiet(3000, "traffic after the RESYNC requests");
  endtask

  // Run resets: each reset alone and both together, at the minimum length, across clock transfers
  task automatic run_resets();
    logic [47:0] response;
    logic answered;
    logic [7:0] node;
    int wait_cycles;
    link_depth = 2;

    // Register map after power-up
    ring_expect(REG_ID, 32'h50434501, 32'hFFFFFFFF, "ID register");
    ring_expect(REG_NODE, 32'h0, 32'hFFFFFFFF, "NODE reset value");
    ring_expect(REG_LINK, 32'h308, 32'hFFFFFFFF, "LINK reset value");
    ring_expect(REG_COMMAND, 32'h0, 32'hFFFFFFFF, "COMMAND reads 0");
    ring_expect(REG_PEER, 32'h0, 32'hFFFFFFFF, "PEER reset value");
    status_expect(32'h8, 32'h9, "status with no node ID");
    ring_write(8'h20, 32'hDEADBEEF, 32'h0);
    ring_expect(8'h20, 32'h0, 32'hFFFFFFFF, "unknown register");
    ring_pass({2'd1, 6'd5, REG_ID, 32'h0});
    ring_pass({2'd2, 6'd63, REG_NODE, 32'h12345678});
    ring_pass({2'd3, 6'd1, REG_STATUS, 32'hCAFEF00D});
    ring_pass({2'd0, 6'd0, 8'h00, 32'h00000001});
    ring_write(REG_NODE, 32'hFFFFFF00 | engine_node, {24'd0, engine_node});
    bring_up(32'h308);
    ring_expect(REG_PEER, {24'd0, peer_node}, 32'hFF, "PEER after the RESYNC exchange");

    // Core reset alone in mid-traffic, during a received prepare whose rest the link holds
    link_depth = 24;
    for (int u = 0; u < 10; u++) begin
      write_local(u);
    end
    for (int p = 0; p < 5; p++) begin
      release_peer(p);
    end
    `PCE_WAIT(cur_p == 1 && cur_part > 20, 4000, "long peer prepare under way")
    write_local(10);
    north_ready_percent = 100;
    #(0.001 * random_range(0, 999));
    ready_edge_check = 1'b1;
    core_reset(50.0);
    expect_first_beat = 1'b1;
    north_ready_percent = 80;
    come_up("core reset in mid-traffic");
    link_depth = 2;
    for (int u = 11; u < 16; u++) begin
      write_local(u);
    end
    for (int p = 5; p < 8; p++) begin
      release_peer(p);
    end
    wait_quiet(8000, "traffic after the core reset");
    check_counters("after the core reset");

    // Ring reset alone while writes and drains go on
    for (int u = 16; u < 20; u++) begin
      lu_hold_answer[u] = 1'b1;
      write_local(u);
    end
    tick(random_range(10, 40));
    ring_reset(20.0);
    ring_access({2'd1, 6'd0, REG_NODE, 32'h0}, response, answered);
    if (answered && response !== {2'd3, 6'd0, REG_NODE, 32'h0}) begin
      fail($sformatf("first ring read after the ring reset returned %012h", response));
    end
    ring_expect(REG_NODE, 32'h0, 32'hFFFFFFFF, "NODE after the ring reset");
    ring_expect(REG_LINK, 32'h308, 32'hFFFFFFFF, "LINK after the ring reset");
    `PCE_WAIT(lnk_ready === 1'b0, 2000, "lnk_ready to fall with node ID 0")
    status_expect(32'h8, 32'h8, "node ID unset after the ring reset");
    configure(engine_node, 32'h308);
    `PCE_WAIT(lnk_ready === 1'b1, 2000, "lnk_ready after the node ID was written again")
    for (int u = 16; u < 20; u++) begin
      lu_hold_answer[u] = 1'b0;
    end
    wait_quiet(6000, "traffic after the ring reset");

    // Both resets together from a random point in the traffic
    keep_epoch();
    for (int u = 20; u < 23; u++) begin
      write_local(u);
    end
    release_peer(8);
    tick(random_range(20, 400));
    write_local(23);
    fork
      core_reset(50.0);
      ring_reset(20.0);
    join
    restore_epoch();
    expect_first_beat = 1'b1;
    for (wait_cycles = 0; wait_cycles < 1200; wait_cycles++) begin
      tick(1);
      if (lnk_ready !== 1'b0 || wr_ready !== 1'b0) begin
        fail("engine came up with the default node ID 0");
        break;
      end
    end
    status_expect(32'h8, 32'h9, "default configuration after both resets");

    // The peer's own RESYNC request crosses the engine's
    auto_resync_answer = 1'b0;
    configure(engine_node, 32'h308);
    `PCE_WAIT(lnk_ready === 1'b1 && engine_wait_resync, 3000, "lnk_ready after both resets")
    tick(40);
    begin
      logic [7:0] first_request;
      first_request = engine_request_number;
      peer_resync_request(peer_node);
      `PCE_WAIT(!bench_wait_resync, 600, "engine answer to the peer's RESYNC during its own wait")
      auto_resync_answer = 1'b1;
      `PCE_WAIT(engine_request_number != first_request, 200, "a new RESYNC request after answering the peer's")
    end
    come_up("both resets");
    for (int u = 24; u < 26; u++) begin
      write_local(u);
    end
    wait_quiet(6000, "traffic after both resets");

    // Core reset in each ring cycle of a configuration transfer
    for (int k = 0; k < 10 + runtime_zero; k++) begin
      node = k % 2 == 1 ? 8'h3C : 8'hC3;
      fork
        ring_write(REG_NODE, {24'd0, node}, {24'd0, node});
        begin
          ring_wait(1 + k);
          #(0.001 * random_range(0, 9999));
          ready_edge_check = 1'b1;
          core_reset(50.0);
        end
      join
      engine_node = node;
      come_up($sformatf("core reset %0d ring cycles into a NODE write", k));
    end

    // Ring reset in each ring cycle of a configuration transfer
    for (int k = 0; k < 10 + runtime_zero; k++) begin
      node = k % 2 == 1 ? 8'h5A : 8'h69;
      ring_allow_loss = 1'b1;
      fork
        ring_access({2'd2, 6'd0, REG_NODE, 24'd0, node}, response, answered);
        begin
          ring_wait(1 + k);
          #(0.001 * random_range(0, 9999));
          ring_reset(20.0);
        end
      join
      ring_wait(4);
      ring_allow_loss = 1'b0;
      ring_expect(REG_NODE, 32'h0, 32'hFFFFFFFF, $sformatf("NODE after a ring reset %0d cycles into a write", k));
      `PCE_WAIT(lnk_ready === 1'b0, 2000, $sformatf("lnk_ready to fall after ring reset %0d", k))
      configure(node, 32'h308);
      `PCE_WAIT(lnk_ready === 1'b1, 2000, $sformatf("lnk_ready after ring reset %0d", k))
      `PCE_WAIT(wr_ready === 1'b1 && !engine_wait_resync, 2000, $sformatf("wr_ready after ring reset %0d", k))
    end

    // Equal sequence numbers after a core reset, the peer's node ID now the lower one
    configure(8'hE1, 32'h308);
    ready_edge_check = 1'b1;
    core_reset(50.0);
    come_up("core reset with node ID E1");
    answer_delay_min = 8;
    answer_delay_max = 8;
    link_depth = 1;
    write_local(26);
    `PCE_WAIT(lu_state[26] >= L_SENDING, 1000, "local prepare with node ID E1")
    pp_cross_u[9] = 26;
    pp_force[9] = 1'b1;
    release_peer(9);
    wait_quiet(3000, "crossed pair with equal sequence numbers");
    if (lu_sends[26] != 2) begin
      fail($sformatf("local update 26 sent %0d times, expected 2 after losing the tie", lu_sends[26]));
    end
    check_counters("resets");

    // Case M3: a second core reset before the first request's answer; that answer is ignored
    begin
      logic [7:0] first_request;
      auto_resync_answer = 1'b0;
      core_reset(50.0);
      `PCE_WAIT(lnk_ready === 1'b1 && engine_request_seen && core_resets_since_request == 0, 1000,
                "first RESYNC request")
      first_request = engine_request_number;
      core_reset(50.0);
      `PCE_WAIT(engine_request_number != first_request && core_resets_since_request == 0, 1000,
                "RESYNC request after the second core reset")
      resync_queue.push_back(resync_flit(1'b1, peer_node, serial_max(peer_last_seq, engine_last_local), first_request));
      tick(200);
      if (wr_ready !== 1'b0 || !engine_wait_resync) begin
        fail("case M3: the answer to the request before the second reset ended the wait");
      end
      auto_resync_answer = 1'b1;
      resync_queue.push_back(resync_flit(1'b1, peer_node, serial_max(peer_last_seq, engine_last_local),
                                         engine_request_number));
      come_up("case M3");
    end

    // Drains during a ring reset alone, resets of both cores, and a stale answer after both resets twice
    drain_without_node();
    both_cores_twice();
    stale_answer();
    stale_copies();
    unseen_core_reset();
    // lnk_ready falls while 4 KB prepares go out
    link_falls();
  endtask

  // Keep the firmware's copy of EPOCH: the value read, unless it lies earlier in serial order than the copy
  task automatic keep_epoch();
    logic [31:0] value;
    logic [7:0] ahead;
    ring_read(REG_EPOCH, value);
    ahead = value[7:0] - epoch_copy;
    if (!epoch_copy_set || (ahead != 8'd0 && !ahead[7])) begin
      epoch_copy = value[7:0];
      epoch_copy_set = 1'b1;
    end
    note($sformatf("EPOCH reads %02h, copy %02h", value[7:0], epoch_copy));
  endtask

  // Write the copy back after a ring reset, raised to an even value, and keep two more than the value written
  task automatic restore_epoch();
    logic [7:0] value;
    if (!epoch_copy_set) begin
      fail("EPOCH written back without a copy");
    end
    value = epoch_copy + 8'(epoch_copy[0]);
    ring_write(REG_EPOCH, {24'hFFFFFF, value}, {24'd0, value});
    note($sformatf("EPOCH written back as %02h from the copy %02h", value, epoch_copy));
    epoch_copy = value + 8'd2;
  endtask

  // Both resets together, with the copy of EPOCH read before them written back, then the configuration
  task automatic both_resets_epoch_kept();
    keep_epoch();
    fork
      core_reset(50.0);
      ring_reset(20.0);
    join
    restore_epoch();
    configure(engine_node, 32'h308);
  endtask

  // Write a finished update of the case again, as a new update of the same stripe
  function automatic int repeat_local(input int u);
    local_case[local_count + 1] = local_case[u + 1];
    local_count++;
    return local_count - 1;
  endfunction

  function automatic int repeat_peer(input int p);
    peer_case[peer_count + 1] = peer_case[p + 1];
    peer_count++;
    return peer_count - 1;
  endfunction

  // Drain local updates while a ring reset alone has set the node ID to 0
  // Their north flits must still name the node ID that they were prepared under.
  task automatic drain_without_node();
    int held [4];
    north_ready_percent = 100;
    held[0] = repeat_local(2);
    held[1] = repeat_local(5);
    held[2] = repeat_local(6);
    held[3] = repeat_local(9);
    north_hold = 1'b1;
    for (int i = 0; i < 4; i++) begin
      write_local(held[i]);
    end
    `PCE_WAIT(lu_state[held[0]] == L_ACKED && lu_state[held[1]] == L_ACKED && lu_state[held[2]] == L_ACKED &&
              lu_state[held[3]] == L_ACKED, 3000, "four local updates acknowledged")
    keep_epoch();
    ring_reset(20.0);
    `PCE_WAIT(lnk_ready === 1'b0, 2000, "lnk_ready to fall with node ID 0")
    tick(100);
    north_hold = 1'b0;
    `PCE_WAIT(lu_drain[held[0]] == 2 && lu_drain[held[1]] == 2 && lu_drain[held[2]] == 2 && lu_drain[held[3]] == 2,
              3000, "local updates drained with node ID 0")
    note("four local updates drained while the node ID was 0");
    tick(400);
    restore_epoch();
    configure(engine_node, 32'h308);
    `PCE_WAIT(lnk_ready === 1'b1, 2000, "lnk_ready after the node ID was written again")
    wait_quiet(4000, "traffic after the ring reset");
  endtask

  // Replay acknowledged peer transactions after the peer restarts under another node ID
  // The replays must name the node ID of their own headers.
  task automatic replay_after_new_node(input logic [7:0] node);
    logic [7:0] old_peer;
    int held [3];
    north_ready_percent = 100;
    for (int i = 0; i < 3; i++) begin
      held[i] = repeat_peer(3 + i);
    end
    for (int i = 0; i < 3; i++) begin
      pp_hold_notice[held[i]] = 1'b1;
      release_peer(held[i]);
    end
    `PCE_WAIT(pp_state[held[0]] == P_ACKED && pp_state[held[1]] == P_ACKED && pp_state[held[2]] == P_ACKED, 3000,
              "three peer prepares acknowledged")
    old_peer = peer_node;
    peer_node = node;
    resync_answer_node = peer_node;
    peer_resync_request(peer_node);
    `PCE_WAIT(!bench_wait_resync, 3000, "RESYNC answer after the replays")
    `PCE_WAIT(pp_replay_done[held[0]] && pp_replay_done[held[1]] && pp_replay_done[held[2]], 1000, "replays done")
    note($sformatf("replays carried the old node ID %02h after the peer restarted as %02h", old_peer, peer_node));
    write_local(repeat_local(10));
    release_peer(repeat_peer(3));
    wait_quiet(4000, "traffic with the peer's new node ID");
    ring_expect(REG_PEER, {24'd0, peer_node}, 32'hFF, "peer node ID after its restart");
  endtask

  // Reset both cores together, the peer's request crossing the engine's
  // The restarted peer takes the engine's answer as its counter and answers with it.
  task automatic both_cores_reset(input string what);
    int requests;
    auto_resync_answer = 1'b0;
    core_reset(50.0);
    `PCE_WAIT(lnk_ready === 1'b1 && engine_request_seen && core_resets_since_request == 0, 3000,
              {what, ": the engine's RESYNC request"})
    requests = engine_requests;
    peer_resync_request(peer_node);
    `PCE_WAIT(!bench_wait_resync, 600, {what, ": the engine's answer to the peer's request"})
    peer_last_seq = engine_answered_seq;
    `PCE_WAIT(engine_requests > requests, 200, {what, ": a new RESYNC request after answering the peer's"})
    resync_queue.push_back(resync_flit(1'b1, peer_node, peer_last_seq, engine_request_number));
    auto_resync_answer = 1'b1;
    come_up(what);
  endtask

  // Reset both cores together twice, with traffic both ways around; no key may repeat on the north port
  task automatic both_cores_twice();
    north_ready_percent = 90;
    for (int round = 0; round < 3; round++) begin
      if (round > 0) begin
        both_cores_reset($sformatf("reset %0d of both cores", round));
      end
      for (int u = 0; u < 4; u++) begin
        write_local(repeat_local(4 * round + u));
      end
      for (int p = 0; p < 3; p++) begin
        release_peer(repeat_peer(3 * round + p));
      end
      wait_quiet(6000, $sformatf("traffic after %0d resets of both cores", round));
    end
    note($sformatf("%0d keys on the north port, none repeated", key_seen.size()));
  endtask

  // Send the answer to an earlier request, which must not end the wait, then the answer to the current one
  task automatic stale_answer_ignored(input logic [11:0] stale_request, input string what);
    resync_queue.push_back(resync_flit(1'b1, peer_node, serial_max(peer_last_seq, engine_last_local), stale_request));
    for (int k = 0; k < 200 + runtime_zero; k++) begin
      tick(1);
      if (wr_ready !== 1'b0) begin
        fail({"the answer to the request ", what, " ended the wait"});
        break;
      end
    end
    status_expect(32'h20, 32'h21, {"still waiting for the RESYNC answer after the request ", what});
    auto_resync_answer = 1'b1;
    resync_queue.push_back(resync_flit(1'b1, peer_node, serial_max(peer_last_seq, engine_last_local),
                                       engine_request_number));
  endtask

  // Reset both domains twice before the peer answers; the answer to the first request must not end the wait
  task automatic stale_answer();
    logic [11:0] first_request;
    int requests;
    int held [2];
    north_ready_percent = 100;

    // Two updates acknowledged and held at the peer
    held[0] = repeat_local(0);
    held[1] = repeat_local(1);
    lu_hold_done[held[0]] = 1'b1;
    lu_hold_done[held[1]] = 1'b1;
    write_local(held[0]);
    write_local(held[1]);
    `PCE_WAIT(lu_drain[held[0]] == 2 && lu_drain[held[1]] == 2, 3000, "two local updates acknowledged and drained")

    // Both resets; the peer holds its answer while it replays
    auto_resync_answer = 1'b0;
    both_resets_epoch_kept();
    `PCE_WAIT(lnk_ready === 1'b1 && engine_request_seen && core_resets_since_request == 0, 3000,
              "RESYNC request after the first resets")
    first_request = engine_request_number;
    requests = engine_requests;

    // Both resets again before the answer
    both_resets_epoch_kept();
    `PCE_WAIT(engine_requests > requests && core_resets_since_request == 0, 3000,
              "RESYNC request after the second resets")
    note($sformatf("requests %03h and %03h", first_request, engine_request_number));

    // The stale answer must not end the wait
    stale_answer_ignored(first_request, "before the second resets");
    come_up("answer to the second request");
    write_local(repeat_local(2));
    write_local(repeat_local(3));
    wait_quiet(4000, "traffic after both resets twice");
  endtask

  // The restarted peer sends its request from the given counter, the engine answers it, and both come up
  task automatic peer_restarted(input logic [31:0] counter, input string what);
    peer_last_seq = counter;
    engine_seen_before = counter;
    note($sformatf("%s: the engine's request carries %08h, the peer's %08h", what, engine_resync_seq, counter));
    tick(10);
    peer_resync_request(peer_node);
    `PCE_WAIT(!bench_wait_resync, 600, {what, ": engine answer to the peer's request"})
    auto_resync_answer = 1'b1;
    come_up(what);
  endtask

  // Reset both domains of both engines, each firmware writing back a copy of EPOCH read less than 2^24 numbers
  // before, as the interface allows: the engine's copy was read with its counter one epoch below its last numbers,
  // and the peer's copy earlier still. Only the lead of EPOCH over the counter keeps the restart above the numbers
  // that both engines gave since, and no key may repeat on the north port.
  task automatic stale_copies();
    logic [31:0] start;
    logic [7:0] next_top;
    logic [7:0] peer_copy;
    int p;
    int first;
    north_ready_percent = 100;
    start = serial_max(peer_last_seq, engine_last_local);
    next_top = start[31:24] + 8'd1;
    // An odd epoch, so that the peer's copy is even and restarts it at the epoch of the engine's last numbers
    next_top = next_top + 8'(!next_top[0]);

    // The peer's numbers run to 4 below the next epoch, where its firmware reads its copy
    p = repeat_peer(4);
    pp_override[p] = 1'b1;
    pp_seq_override[p] = {next_top, 24'd0} - 32'd4;
    release_peer(p);
    wait_quiet(3000, "a peer prepare 4 below the next epoch");
    peer_copy = next_top + 8'd1;

    // The engine's numbers enter the next epoch, and its firmware reads its copy
    for (int u = 0; u < 5; u++) begin
      write_local(repeat_local(u));
    end
    wait_quiet(4000, "five local updates across the epoch boundary");
    tick(400);
    keep_epoch();
    note($sformatf("the engine's copy %02h read with its counter at %08h, the peer's copy %02h",
                   epoch_copy, engine_last_local, peer_copy));

    // Both counters run on to 8 below the epoch after, less than 2^24 numbers past both copies
    p = repeat_peer(5);
    pp_override[p] = 1'b1;
    pp_seq_override[p] = {next_top + 8'd1, 24'd0} - 32'd8;
    release_peer(p);
    wait_quiet(3000, "a peer prepare 8 below the epoch after");
    first = local_count;
    for (int u = 0; u < 10; u++) begin
      write_local(repeat_local(u));
    end
    wait_quiet(6000, "ten local updates across the second epoch boundary");
    note($sformatf("local updates drained up to %08h", engine_last_local));

    // Both domains of both engines reset; each restarts at its copy and takes the other's request
    auto_resync_answer = 1'b0;
    fork
      core_reset(50.0);
      ring_reset(20.0);
    join
    restore_epoch();
    configure(engine_node, 32'h308);
    `PCE_WAIT(lnk_ready === 1'b1 && engine_wait_resync && engine_request_seen && core_resets_since_request == 0,
              3000, "RESYNC request after both engines reset both domains")
    peer_restarted({peer_copy, 24'd0}, "both engines reset with copies of EPOCH up to 2^24 numbers old");

    // New updates must lie above every number given before the resets
    for (int u = 0; u < 4; u++) begin
      write_local(repeat_local(u));
    end
    wait_quiet(4000, "writes after both engines restarted from their copies");
    for (int u = local_count - 4; u < local_count; u++) begin
      if (!serial_less(lu_seq[first + 9], lu_seq[u])) begin
        fail($sformatf("local update %0d has sequence number %08h, not above %08h given before the resets", u,
                       lu_seq[u], lu_seq[first + 9]));
      end
    end
    note($sformatf("%0d keys on the north port, none repeated", key_seen.size()));
  endtask

  // A core reset alone, then a ring reset alone and both resets, all before the peer answers
  // The firmware has not read EPOCH since the core reset, so only the core reset's step to an odd value keeps the
  // request after both resets apart from the first, whose answer must not end the wait.
  task automatic unseen_core_reset();
    logic [11:0] first_request;
    int requests;
    north_ready_percent = 100;
    keep_epoch();
    auto_resync_answer = 1'b0;
    core_reset(50.0);
    `PCE_WAIT(lnk_ready === 1'b1 && engine_request_seen && core_resets_since_request == 0, 3000,
              "RESYNC request after a core reset alone")
    first_request = engine_request_number;
    requests = engine_requests;

    // A ring reset alone, with the copy written back
    ring_reset(20.0);
    restore_epoch();
    configure(engine_node, 32'h308);
    `PCE_WAIT(lnk_ready === 1'b1, 2000, "lnk_ready after the ring reset alone")
    tick(200);

    // Both resets, with the copy written back again
    fork
      core_reset(50.0);
      ring_reset(20.0);
    join
    restore_epoch();
    configure(engine_node, 32'h308);
    `PCE_WAIT(engine_requests > requests && core_resets_since_request == 0, 3000, "RESYNC request after both resets")
    note($sformatf("requests %03h after the core reset and %03h after both resets", first_request,
                   engine_request_number));

    // The answer to the first request must not end the wait
    stale_answer_ignored(first_request, "after the core reset alone");
    come_up("answer to the request after both resets");
    write_local(repeat_local(2));
    write_local(repeat_local(3));
    wait_quiet(4000, "traffic after a core reset that the firmware did not see");
  endtask

  // Check a prepare cut by a fall of lnk_ready, then raise the link again and let the prepare finish
  task automatic link_fall_resume(input int u, input string what);
    int cut_part;
    cut_part = rx_part;
    if (lu_state[u] != L_SENDING) begin
      fail($sformatf("%s: lnk_ready fell outside the prepare of local update %0d (state %0d)", what, u, lu_state[u]));
    end
    tick(20);
    note($sformatf("%s: lnk_ready fell in cycle %0d after delta flit %0d of local update %0d, last flit in cycle %0d",
                   what, ready_fall_cycle, cut_part, u, last_flit_cycle));
    configure(engine_node, 32'h308);
    `PCE_WAIT(lnk_ready === 1'b1, 2000, {what, ": lnk_ready after the node ID was written again"})
    wait_quiet(4000, {what, ": prepare cut by the fall"});
    if (down_flits != 0) begin
      fail($sformatf("%s: %0d flits left while lnk_ready was 0", what, down_flits));
    end
    if (lu_sends[u] != 1 || lu_state[u] != L_NOTICED) begin
      fail($sformatf("%s: local update %0d sent %0d times and left in state %0d, expected one prepare finished and committed",
                     what, u, lu_sends[u], lu_state[u]));
    end
    down_flits = 0;
  endtask

  // lnk_ready falls while 4 KB prepares go out, by a ring reset alone and by a node ID of 0, on the added case lines
  task automatic link_falls();
    longint mark;
    int u;
    int base;
    base = added_local;
    north_ready_percent = 100;
    west_gap_percent = 0;
    credit_budget = 48;
    credit_delay = 4;
    configure(8'h11, 32'h308);
    core_reset(50.0);
    come_up("core reset with node ID 11");

    // Ring reset alone 34 cycles after the header; the default node ID 0 then drops lnk_ready
    write_local(base);
    `PCE_WAIT(lu_state[base] == L_SENDING, 2000, "prepare of the first 4 KB update")
    tick(34);
    ring_reset(20.0);
    `PCE_WAIT(lnk_ready === 1'b0, 2000, "lnk_ready to fall after the ring reset")
    link_fall_resume(base, "ring reset alone");

    // Node ID written 0 by the firmware
    write_local(base + 1);
    `PCE_WAIT(lu_state[base + 1] == L_SENDING && rx_part >= 40, 2000, "prepare of the second 4 KB update")
    ring_write(REG_NODE, 32'h0, 32'h0);
    `PCE_WAIT(lnk_ready === 1'b0, 2000, "lnk_ready to fall with node ID 0")
    link_fall_resume(base + 1, "node ID written 0");

    // lnk_up low across the fall, so a flit already chosen waits for the link
    write_local(base + 2);
    `PCE_WAIT(lu_state[base + 2] == L_SENDING && rx_part >= 40, 2000, "prepare of the third 4 KB update")
    lnk_up = 1'b0;
    ring_write(REG_NODE, 32'h0, 32'h0);
    tick(200);
    lnk_up = 1'b1;
    `PCE_WAIT(lnk_ready === 1'b0, 2000, "lnk_ready to fall with lnk_up low")
    link_fall_resume(base + 2, "lnk_up low across the fall");

    // lnk_up low across the fall and the node ID written back before lnk_up returns
    // Few credits, so that a flit sent on a credit from before the fall shows as one too many.
    write_local(base + 3);
    `PCE_WAIT(lu_state[base + 3] == L_SENDING && rx_part >= 40, 2000, "prepare of the fourth 4 KB update")
    mark = cycle;
    lnk_up = 1'b0;
    ring_reset(20.0);
    tick(300);
    credit_budget = 3;
    credit_delay = 12;
    configure(engine_node, 32'h308);
    tick(100);
    lnk_up = 1'b1;
    `PCE_WAIT(ready_fall_cycle > mark, 2000, "lnk_ready to fall after lnk_up returned")
    `PCE_WAIT(lnk_ready === 1'b1, 2000, "lnk_ready after the node ID came back with lnk_up low")
    wait_quiet(6000, "prepare cut with the node ID back before lnk_up");
    if (down_flits != 0 || lu_sends[base + 3] != 1 || lu_state[base + 3] != L_NOTICED) begin
      fail($sformatf("node ID back before lnk_up: %0d flits while lnk_ready was 0, local update %0d sent %0d times, state %0d",
                     down_flits, base + 3, lu_sends[base + 3], lu_state[base + 3]));
    end
    note($sformatf("node ID back before lnk_up: lnk_ready fell in cycle %0d", ready_fall_cycle));
    credit_budget = 48;
    credit_delay = 4;

    // Sweep the fall across the header of the second of two back-to-back prepares
    for (int k = 0; k < 6 + runtime_zero; k++) begin
      u = base + 4 + 2 * k;
      write_local(u);
      write_local(u + 1);
      // Hold the answers until the node ID is back, so that no update drains while the node ID is 0
      lu_hold_answer[u] = 1'b1;
      lu_hold_answer[u + 1] = 1'b1;
      `PCE_WAIT(lu_state[u] == L_SENDING, 2000, $sformatf("prepare of local update %0d", u))
      tick(175 + 4 * k);
      ring_reset(20.0);
      `PCE_WAIT(lnk_ready === 1'b0, 2000, "lnk_ready to fall after the ring reset")
      note($sformatf("lnk_ready fell at flit %0d of local update %0d", rx_part, rx_u));
      tick(20);
      configure(engine_node, 32'h308);
      lu_hold_answer[u] = 1'b0;
      lu_hold_answer[u + 1] = 1'b0;
      `PCE_WAIT(lnk_ready === 1'b1, 2000, "lnk_ready after the node ID was written again")
      wait_quiet(6000, $sformatf("local updates %0d and %0d after the fall", u, u + 1));
      if (down_flits != 0 || lu_sends[u] != 1 || lu_sends[u + 1] != 1 || lu_state[u + 1] != L_NOTICED) begin
        fail($sformatf("fall near the header of local update %0d: %0d flits while lnk_ready was 0, sent %0d and %0d times",
                       u + 1, down_flits, lu_sends[u], lu_sends[u + 1]));
      end
      down_flits = 0;
    end
    check_counters("link fall");

    // Both cores restart together after the peer's long solo mode carried its epoch 128 above the engine's, so
    // that the two restarted counters lie exactly 2^31 apart. Each engine takes the other's request and answer,
    // and both counters must end at the one with bit 31 set, whichever engine holds it.
    for (int k = 0; k < 2; k++) begin
      auto_resync_answer = 1'b0;
      core_reset(50.0);
      `PCE_WAIT(lnk_ready === 1'b1 && engine_wait_resync && engine_request_seen && core_resets_since_request == 0,
                3000, "RESYNC request after both cores restarted")
      // The restarted peer's counter is its restart, above every number it saw before
      if (engine_resync_seq[31] != (k == 1)) begin
        // Carry the engine's restarted counter to the other half for the second case
        fail($sformatf("both cores restarted: the engine's request carries %08h, not in the half this case needs",
                       engine_resync_seq));
      end
      peer_restarted(engine_resync_seq ^ 32'h80000000, "both cores restarted 2^31 apart");
      for (int u = 0; u < 2; u++) begin
        write_local(repeat_local(24 + u));
      end
      wait_quiet(3000, "writes after both cores restarted 2^31 apart");
      for (int u = local_count - 2; u < local_count; u++) begin
        if (!serial_less(serial_max(engine_resync_seq, engine_resync_seq ^ 32'h80000000), lu_seq[u])) begin
          fail($sformatf("local update %0d has sequence number %08h, not above both restarted counters %08h and %08h",
                         u, lu_seq[u], engine_resync_seq, engine_resync_seq ^ 32'h80000000));
        end
      end
    end
  endtask

  // Run mixed: random traffic both ways with overlapping stripes
  task automatic run_mixed();
    int next_local;
    int next_peer;
    int threshold;
    logic dropped;
    west_noise = 1'b1;
    west_gap_percent = 20;
    north_ready_percent = 70;
    answer_delay_max = 12;
    notice_delay_min = 2;
    notice_delay_max = 60;
    done_delay_max = 40;
    link_depth = random_range(1, 4);
    commit_threshold = random_range(1, 6);
    credit_budget = random_range(20, 64);
    credit_delay = random_range(2, 12);
    threshold = random_range(1, 16);
    bring_up({20'd0, 4'd3, 3'd0, 5'(threshold)});
    next_local = 0;
    next_peer = 0;
    dropped = 1'b0;
    while (next_local < local_count || next_peer < peer_count) begin
      if (next_local < local_count && chance(50)) begin
        write_local(next_local);
        next_local++;
      end
      if (next_peer < peer_count && chance(50)) begin
        release_peer(next_peer);
        next_peer++;
      end
      tick(random_range(0, 60));
      if (!dropped && next_local > local_count / 2) begin
        lnk_up = 1'b0;
        tick(30);
        lnk_up = 1'b1;
        dropped = 1'b1;
      end
    end
    wait_quiet(40000, "mixed traffic");
    check_counters("mixed");
  endtask

  // Hold one update's pu_done for 40,000 cycles while 300 one-beat updates follow
  // Writes must be taken while fewer than 128 local transactions are open. Consecutive stripes keep every
  // lookup set below its two local ways, so only the record count may hold wr_ready at 0.
  task automatic held_done_case();
    longint release_at;
    longint stalled_since;
    int longest;
    int committed;
    int written;
    int first;
    done_delay_max = 4;
    done_skip_held = 1'b1;
    first = derive_local(301, 1, 1);
    for (int u = first; u < local_count; u++) begin
      shape_local(u, 32'hA5000000 + 32'(u), 1);
    end
    lu_hold_done[first] = 1'b1;
    write_local(first);
    `PCE_WAIT(lu_drain[first] == 2, 2000, "held update drained with its pu_done held")
    release_at = cycle + 40000;
    for (int u = first + 1; u < local_count; u++) begin
      write_local(u);
    end

    // Watch wr_ready while a beat is offered
    stalled_since = -1;
    longest = 0;
    while (cycle < release_at && !finished) begin
      tick(1);
      if (wr_valid && !wr_ready && local_open() < 128) begin
        if (stalled_since < 0) begin
          stalled_since = cycle;
        end
        if (cycle - stalled_since > longest) begin
          longest = int'(cycle - stalled_since);
        end
        if (cycle - stalled_since == 300) begin
          fail($sformatf("wr_ready 0 for 300 cycles with %0d local transactions open, %0d updates arrived",
                         local_open(), arrival.size()));
        end
      end else begin
        stalled_since = -1;
      end
      if (west_queue.size() == 0 && west_u < 0 && local_open() == 1) begin
        break;
      end
    end
    committed = 0;
    written = 0;
    for (int u = first + 1; u < local_count; u++) begin
      committed += lu_state[u] == L_NOTICED ? 1 : 0;
      written += lu_arrive[u] >= 0 ? 1 : 0;
    end
    note($sformatf("%0d of 300 updates behind the held one written and %0d committed, longest wr_ready stall %0d cycles",
                   written, committed, longest));
    if (lu_done[first]) begin
      fail("pu_done of the held update released early");
    end
    `PCE_WAIT(cycle >= release_at, 40000, "pu_done release time")
    lu_hold_done[first] = 1'b0;
    wait_quiet(2000, "held update");
    for (int u = first; u < local_count; u++) begin
      if (lu_sends[u] == 0 || lu_ack_cycle[u] < 0 || lu_drain[u] != 2) begin
        fail($sformatf("update %0d: %0d sends, ACK cycle %0d, drain %0d", u, lu_sends[u], lu_ack_cycle[u],
                       lu_drain[u]));
        break;
      end
    end
    done_skip_held = 1'b0;
  endtask

  // Refuse a prepare as busy while the three flits behind the peer's notice wait, with no later notice
  // The NACK is the first of those flits, then the third, then the third again but at the header of a 32-beat
  // prepare, before its delta flits.
  task automatic busy_retry_case();
    link_item_t empty;
    int first;
    int p;
    int k;
    piggy_percent = 0;
    first = derive_local(3, 1, 1);
    empty = '0;
    empty.ctrl = 1'b1;
    empty.flit = commit_flit(16'h0, 128'h0);
    empty.kind = ITEM_RAW;
    for (int i = 0; i < 3 + runtime_zero; i++) begin
      k = first + i;
      p = derive_peer(32'hB0000000 + 32'(i));
      shape_local(k, line_stripe(peer_line(p)), i == 2 ? 32 : 1);

      // The peer's update of the stripe is acknowledged and holds it
      pp_hold_notice[p] = 1'b1;
      release_peer(p);
      `PCE_WAIT(pp_state[p] == P_ACKED, 1000, $sformatf("peer update %0d acknowledged", p))
      write_local(k);
      `PCE_WAIT(lu_state[k] == L_QUEUED, 1000, $sformatf("local update %0d written", k))
      tick(100);
      if (lu_sends[k] != 0) begin
        fail($sformatf("local update %0d sent while the peer's update of its stripe is acknowledged", k));
      end

      // The peer sends its notice and still holds the stripe until three more flits have left
      lu_busy_nacks[k] = 1;
      pp_hold_notice[p] = 1'b0;
      `PCE_WAIT(pp_state[p] == P_DONE, 400, $sformatf("notice of peer update %0d delivered", p))
      if (i == 0) begin
        link_frozen = 1'b1;
        `PCE_WAIT(lu_state[k] == L_NACKED && link_queue.size() > 0, 1000, "prepare refused as busy")
        note($sformatf("local update %0d refused as busy while the peer withholds the three flits behind its notice", k));
        tick(300);
        raw_queue.push_back(empty);
        raw_queue.push_back(empty);
        link_frozen = 1'b0;
      end else begin
        early_busy = i == 2;
        raw_queue.push_back(empty);
        raw_queue.push_back(empty);
        `PCE_WAIT(lu_state[k] == L_NACKED, 1000, "prepare refused as busy")
        note($sformatf("local update %0d refused as busy, its NACK the third flit behind the notice", k));
      end
      `PCE_WAIT(lu_state[k] == L_NOTICED, 3000, $sformatf("local update %0d sent again and committed", k))
      if (lu_sends[k] != 2) begin
        fail($sformatf("local update %0d sent %0d times, twice expected", k, lu_sends[k]));
      end
      note($sformatf("local update %0d sent again and committed", k));
    end
    early_busy = 1'b0;
    wait_quiet(2000, "busy retries");
  endtask

  // Add one-beat updates of the bench's own to random stripes, with no modelled sequence number
  function automatic int add_plain_local(input int count);
    for (int u = local_count; u < local_count + count; u++) begin
      local_case[u + 1] = built_line(random_word(), 1, 8'(u));
    end
    local_count += count;
    note($sformatf("local updates %0d to %0d of 1 beat added", local_count - count, local_count - 1));
    return local_count - count;
  endfunction

  // Send the oldest sendable update past unsent ones held by the peer's stripe locks
  // An update to a held stripe keeps the free pointer at its record, and one-beat updates fill the ring from
  // there up to record 8. The quick updates then take records 9 and 11, each with only held or finished
  // records below it in its group of eight, and must leave while the two holders still wait.
  task automatic send_past_held_case();
    int next;
    int lead;
    int fill;
    int first;
    int held [2];
    int quick [2];
    int peer [2];
    int sent_base;
    int arrived_base;
    int sent [$];
    int arrived [$];

    // Move the next record out of records 8 to 15
    next = (int'(lu_record[arrival[arrival.size() - 1]][6:0]) + 1) % 128;
    lead = (next >= 8 && next < 16) ? 16 - next : 0;
    if (lead > 0) begin
      first = add_plain_local(lead);
      for (int u = first; u < local_count; u++) begin
        write_local(u);
      end
      wait_quiet(3000, "updates ahead of the held ones");
    end
    next = (next + lead) % 128;
    fill = (136 - next) % 128;
    sent_base = first_order.size();
    arrived_base = arrival.size();

    // Hold two stripes by acknowledged peer transactions
    for (int i = 0; i < 2; i++) begin
      peer[i] = derive_peer(stripe_in_set(8'(8'h31 + i)));
      pp_hold_notice[peer[i]] = 1'b1;
      release_peer(peer[i]);
      `PCE_WAIT(pp_state[peer[i]] == P_ACKED, 1000, $sformatf("peer update %0d acknowledged", peer[i]))
    end

    // Hold the free pointer at the first update to a held stripe
    held[0] = add_plain_local(1);
    shape_local(held[0], line_stripe(peer_line(peer[0])), 1);
    write_local(held[0]);
    `PCE_WAIT(lu_state[held[0]] == L_QUEUED, 1000, "update to the first held stripe queued")

    // Fill the records up to record 8
    first = add_plain_local(fill);
    for (int u = first; u < local_count; u++) begin
      write_local(u);
    end
    `PCE_WAIT(lu_state[local_count - 1] == L_NOTICED, 40 * fill + 2000, "updates filling the ring up to record 8")
    note($sformatf("update %0d waits at record %0d, %0d updates fill the ring up to record %0d", held[0], next,
                   fill, lu_record[local_count - 1]));

    // Send an update at record 9 past the held one
    quick[0] = add_plain_local(1);
    write_local(quick[0]);
    `PCE_WAIT(lu_sends[quick[0]] != 0, 1000, $sformatf("update %0d sent while update %0d waits for its stripe",
                                                       quick[0], held[0]))

    // Hold record 10 and send an update at record 11
    held[1] = add_plain_local(1);
    shape_local(held[1], line_stripe(peer_line(peer[1])), 1);
    write_local(held[1]);
    `PCE_WAIT(lu_state[held[1]] == L_QUEUED, 1000, "update to the second held stripe queued")
    quick[1] = add_plain_local(1);
    write_local(quick[1]);
    `PCE_WAIT(lu_sends[quick[1]] != 0, 1000,
              $sformatf("update %0d sent while updates %0d and %0d wait for their stripes", quick[1], held[0], held[1]))
    for (int i = 0; i < 2; i++) begin
      if (lu_sends[held[i]] != 0) begin
        fail($sformatf("update %0d sent while the peer's transaction holds its stripe", held[i]));
      end
    end

    // Release the stripes and let every update commit
    for (int i = 0; i < 2; i++) begin
      pp_hold_notice[peer[i]] = 1'b0;
    end
    wait_quiet(3000, "updates behind the held stripes");
    for (int u = held[0]; u < local_count; u++) begin
      if (lu_state[u] != L_NOTICED || lu_drain[u] != 2 || (lu_sends[u] != 1 && u != held[0] && u != held[1])) begin
        fail($sformatf("update %0d: state %0d, %0d sends, drain %0d", u, lu_state[u], lu_sends[u], lu_drain[u]));
        break;
      end
    end

    // Check the records taken in ring order
    if (lu_record[held[0]] != 8'(next) || lu_record[quick[0]] != 8'd9 || lu_record[held[1]] != 8'd10 ||
        lu_record[quick[1]] != 8'd11) begin
      fail($sformatf("updates %0d, %0d, %0d and %0d took records %0d, %0d, %0d and %0d, not %0d, 9, 10 and 11",
                     held[0], quick[0], held[1], quick[1], lu_record[held[0]], lu_record[quick[0]],
                     lu_record[held[1]], lu_record[quick[1]], next));
    end

    // Compare first sends with arrival order, the two held updates aside
    for (int i = sent_base; i < first_order.size(); i++) begin
      if (first_order[i] != held[0] && first_order[i] != held[1]) begin
        sent.push_back(first_order[i]);
      end
    end
    for (int i = arrived_base; i < arrival.size(); i++) begin
      if (arrival[i] != held[0] && arrival[i] != held[1]) begin
        arrived.push_back(arrival[i]);
      end
    end
    if (sent != arrived) begin
      fail($sformatf("%0d first sends past the held updates differ from arrival order of %0d updates", sent.size(),
                     arrived.size()));
    end
    note($sformatf("%0d updates sent past two held ones in arrival order and committed", sent.size()));
  endtask

  // Write 150 updates of 1 to 3 beats to random stripes back to back, first sends in arrival order
  task automatic send_order_case();
    int first;
    int sent_base;
    int arrived_base;
    first = derive_local(150, 1, 3);
    sent_base = first_order.size();
    arrived_base = arrival.size();
    for (int u = first; u < local_count; u++) begin
      write_local(u);
    end
    wait_quiet(40 * 150 + 4000, "updates in arrival order");
    if (first_order.size() - sent_base != 150 || arrival.size() - arrived_base != 150) begin
      fail($sformatf("%0d first sends for %0d updates, 150 expected", first_order.size() - sent_base,
                     arrival.size() - arrived_base));
    end
    for (int i = 0; i < 150 && sent_base + i < first_order.size() && arrived_base + i < arrival.size(); i++) begin
      if (first_order[sent_base + i] != arrival[arrived_base + i]) begin
        fail($sformatf("first send %0d was update %0d, arrival order gives %0d", i, first_order[sent_base + i],
                       arrival[arrived_base + i]));
        break;
      end
    end
    note("150 first sends checked against arrival order");
  endtask

  // Build an update line of the bench's own, with the fields the model writes
  function automatic logic [319:0] built_line(input logic [31:0] stripe, input int beats, input logic [7:0] tag);
    logic [319:0] line;
    logic [255:0] fields;
    logic [31:0] crc;
    int coef_index;
    coef_index = random_range(0, 7);
    fields = descriptor(stripe, coefficients[coef_index], 7'(beats - 1), tag);
    line = '0;
    line[319:288] = stripe;
    line[287:280] = coefficients[coef_index];
    line[278:272] = 7'(beats - 1);
    line[271:264] = tag;
    line[263:256] = 8'(random_range(0, POOL_SIZE - 1));
    line[255:248] = 8'(2 * random_range(0, POOL_SIZE / 2 - 1) + 1);
    line[247:240] = 8'(coef_index);
    line[175:168] = 8'(SEQ_FREE);
    line[135:72] = fields[63:0];
    crc = CRC_INIT;
    for (int k = 0; k < 2 * beats; k++) begin
      crc = crc_flit(crc, delta_of(line, k));
    end
    line[239:208] = crc;
    return line;
  endfunction

  // A random stripe in the given lookup set
  function automatic logic [31:0] stripe_in_set(input logic [7:0] set);
    logic [31:0] stripe;
    stripe[31:8] = 24'(random_word());
    stripe[7:0] = set ^ stripe[31:24] ^ stripe[23:16] ^ stripe[15:8];
    return stripe;
  endfunction

  function automatic void add_built_peer(input logic [31:0] stripe, input int beats, input logic [7:0] tag);
    peer_case[peer_count + 1] = built_line(stripe, beats, tag);
    peer_count++;
  endfunction

  // Free a held peer prepare by a COMMIT flit, then send the next prepare exactly three flits behind it
  task automatic notice_then_prepare(input int held, input int next);
    link_item_t item;
    pp_hold_notice[held] = 1'b1;
    pp_notice_at[held] = -2;
    item = '0;
    item.ctrl = 1'b1;
    item.kind = ITEM_COMMIT;
    item.flit = commit_flit(16'h0001, {8'(pp_answer_record[held]), 120'd0});
    raw_queue.push_back(item);
    item.flit = commit_flit(16'h0000, 128'd0);
    for (int i = 0; i < 3; i++) begin
      raw_queue.push_back(item);
    end
    pp_measure[next] = 1'b1;
    pp_force[next] = 1'b1;
    release_peer(next);
    `PCE_WAIT(pp_state[next] != P_READY && pp_state[next] != P_SENDING && pp_state[next] != P_SENT, 2000,
              $sformatf("answer to peer prepare %0d", next))
    if (pp_header_cycle[next] - pp_notice_cycle[held] > 4) begin
      fail($sformatf("peer prepare %0d arrived %0d cycles after the notice, not three flits behind it", next,
                     pp_header_cycle[next] - pp_notice_cycle[held]));
    end
  endtask

  // Commit every held peer prepare
  function automatic void release_held();
    for (int p = 0; p < peer_count; p++) begin
      if (pp_state[p] == P_ACKED) begin
        pp_hold_notice[p] = 1'b0;
        pp_notice_at[p] = cycle + random_range(1, 20);
      end
    end
  endfunction

  // Peer prepares three flits behind the notice that frees the staging, record or way they need
  // The bench's own prepares follow the case file's, on an idle engine.
  task automatic peer_space_phase();
    int base;
    int first;
    int refused;
    int held_local;
    link_depth = 1;
    piggy_percent = 0;
    base = peer_count;

    // Staging: four 4 KB prepares fill it, the oldest is freed and a 100-beat prepare follows
    for (int p = 0; p < 4; p++) begin
      add_built_peer(stripe_in_set(8'(p)), 128, 8'(p));
    end
    add_built_peer(stripe_in_set(8'd4), 100, 8'd0);

    // Records: 128 one-beat prepares hold every peer record, the oldest is freed and another follows
    first = peer_count;
    for (int p = 0; p < 128; p++) begin
      add_built_peer(stripe_in_set(8'(p)), 1, 8'(p));
    end
    add_built_peer(stripe_in_set(8'd200), 1, 8'd0);

    // Lookup way: two prepares hold both peer ways of a set, one is freed and a third stripe of the set follows
    add_built_peer(stripe_in_set(8'h12), 1, 8'd0);
    add_built_peer(stripe_in_set(8'h12), 1, 8'd1);
    add_built_peer(stripe_in_set(8'h12), 1, 8'd2);

    note("staging: four 4 KB prepares held");
    for (int p = base; p < base + 4; p++) begin
      pp_hold_notice[p] = 1'b1;
      release_peer(p);
    end
    `PCE_WAIT(pp_state[base] == P_ACKED && pp_state[base + 1] == P_ACKED && pp_state[base + 2] == P_ACKED
              && pp_state[base + 3] == P_ACKED, 3000, "four 4 KB peer prepares acknowledged")
    notice_then_prepare(base, base + 4);
    release_held();
    wait_quiet(3000, "staging case");

    // A prepare that takes the last free blocks is refused while it arrives, and the next one needs them all
    note("staging: a refused prepare gives its blocks back at its last flit");
    local_case[local_count + 1] = built_line(stripe_in_set(8'd40), 1, 8'd0);
    held_local = local_count;
    local_count++;
    refused = peer_count;
    for (int p = 0; p < 3; p++) begin
      add_built_peer(stripe_in_set(8'(41 + p)), 128, 8'(p));
    end
    add_built_peer(line_stripe(local_line(held_local)), 128, 8'd3);
    peer_case[peer_count][167:160] = 8'h80 | 8'(REASON_BUSY);
    add_built_peer(stripe_in_set(8'd44), 128, 8'd4);
    done_hold = 1'b1;
    write_local(held_local);
    `PCE_WAIT(lu_drain[held_local] == 2, 2000, "local update drained with its pu_done held")
    for (int p = refused; p < refused + 3; p++) begin
      pp_hold_notice[p] = 1'b1;
      release_peer(p);
    end
    `PCE_WAIT(pp_state[refused] == P_ACKED && pp_state[refused + 1] == P_ACKED && pp_state[refused + 2] == P_ACKED, 3000,
              "three 4 KB peer prepares acknowledged")
    pp_force[refused + 3] = 1'b1;
    release_peer(refused + 3);
    `PCE_WAIT(pp_state[refused + 3] == P_SENDING, 400, "prepare to the locked stripe under way")
    pp_force[refused + 4] = 1'b1;
    pp_measure[refused + 4] = 1'b1;
    release_peer(refused + 4);
    `PCE_WAIT(pp_state[refused + 4] != P_READY && pp_state[refused + 4] != P_SENDING && pp_state[refused + 4] != P_SENT,
              2000, "answer to the prepare behind the refused one")
    if (pp_header_cycle[refused + 4] != pp_last_cycle[refused + 3] + 1) begin
      fail($sformatf("peer prepare %0d arrived %0d cycles after the refused prepare's last flit, not right behind it",
                     refused + 4, pp_header_cycle[refused + 4] - pp_last_cycle[refused + 3]));
    end
    pp_force[refused + 3] = 1'b0;
    done_hold = 1'b0;
    release_held();
    wait_quiet(3000, "refused prepare case");

    note("records: 128 one-beat prepares held");
    for (int p = first; p < first + 128; p++) begin
      pp_hold_notice[p] = 1'b1;
      release_peer(p);
    end
    `PCE_WAIT(pp_state[first + 127] == P_ACKED, 3000, "128 one-beat peer prepares acknowledged")
    notice_then_prepare(first, first + 128);
    release_held();
    wait_quiet(3000, "record case");

    note("lookup way: both peer ways of one set held");
    for (int p = first + 129; p < first + 131; p++) begin
      pp_hold_notice[p] = 1'b1;
      release_peer(p);
    end
    `PCE_WAIT(pp_state[first + 129] == P_ACKED && pp_state[first + 130] == P_ACKED, 3000,
              "two peer prepares of one set acknowledged")
    notice_then_prepare(first + 129, first + 131);
    release_held();
    wait_quiet(3000, "lookup way case");
  endtask

  // Count the peer prepares from first on that are acknowledged, or whose replay is done
  function automatic int peer_acked(input int first, input int count);
    peer_acked = 0;
    for (int p = first; p < first + count; p++) begin
      peer_acked += (pp_state[p] == P_ACKED) ? 1 : 0;
    end
  endfunction

  function automatic int peer_replayed(input int first, input int count);
    peer_replayed = 0;
    for (int p = first; p < first + count; p++) begin
      peer_replayed += pp_replay_done[p] ? 1 : 0;
    end
  endfunction

  // Hold four 4 KB peer prepares at once, which fit only if every block freed before has come back
  // With replay set, 128 one-beat prepares hold every peer record first and are then replayed and freed by the
  // peer's RESYNC request, so that every record's blocks come back by replay.
  task automatic staging_refill_check(input string name, input bit replay);
    int base;
    if (replay) begin
      base = peer_count;
      for (int p = 0; p < 128; p++) begin
        add_built_peer(stripe_in_set(8'(100 + p)), 1, 8'(p));
      end
      note($sformatf("%s: 128 one-beat prepares held, then replayed on the peer's RESYNC request", name));
      for (int p = base; p < base + 128; p++) begin
        pp_hold_notice[p] = 1'b1;
        release_peer(p);
      end
      `PCE_WAIT(peer_acked(base, 128) == 128, 3000, $sformatf("%s: 128 one-beat peer prepares acknowledged", name))
      north_ready_percent = 100;
      peer_resync_request(peer_node);
      `PCE_WAIT(!bench_wait_resync, 6000, $sformatf("%s: RESYNC answer after the replays", name))
      `PCE_WAIT(peer_replayed(base, 128) == 128, 1000, $sformatf("%s: 128 replays done", name))
      wait_quiet(3000, "replays before the staging refill");
    end
    base = peer_count;
    for (int p = 0; p < 4; p++) begin
      add_built_peer(stripe_in_set(8'(60 + p)), 128, 8'(p));
    end
    note($sformatf("%s: four 4 KB prepares held after the traffic", name));
    for (int p = base; p < base + 4; p++) begin
      pp_hold_notice[p] = 1'b1;
      release_peer(p);
    end
    `PCE_WAIT(peer_acked(base, 4) == 4, 3000, $sformatf("%s: four 4 KB peer prepares acknowledged", name))
    release_held();
    wait_quiet(3000, "staging refill");
  endtask

  // Peer records and staging freed out of order
  task automatic peer_order_phase();
    int base;
    int first;
    int freed;
    notice_delay_min = 1;
    notice_delay_max = 20;
    base = peer_count;

    // One transaction held while 260 others, of one and four beats, come and go every 20 cycles
    add_built_peer(stripe_in_set(8'd0), 1, 8'd127);
    for (int p = 1; p <= 260; p++) begin
      add_built_peer(stripe_in_set(8'(1 + p % 255)), p % 2 == 0 ? 4 : 1, 8'(p % 127));
    end


    // Every peer record held, then the youngest freed and a prepare 2,000 cycles later
    first = peer_count;
    for (int p = 0; p < 129; p++) begin
      add_built_peer(stripe_in_set(8'(p)), 1, 8'(p % 128));
    end

    note("one peer transaction held while 260 others pass");
    pp_hold_notice[base] = 1'b1;
    release_peer(base);
    `PCE_WAIT(pp_state[base] == P_ACKED, 400, "held peer prepare acknowledged")
    for (int p = 1; p <= 260; p++) begin
      pp_send_at[base + p] = cycle + 20 * p;
      release_peer(base + p);
    end
    `PCE_WAIT(pp_state[base + 260] == P_DONE, 20 * 260 + 2000, "260 peer prepares committed")
    release_held();
    wait_quiet(3000, "held peer transaction");

    note("every peer record held, the youngest freed");
    for (int p = first; p < first + 128; p++) begin
      pp_hold_notice[p] = 1'b1;
      release_peer(p);
    end
    `PCE_WAIT(pp_state[first + 127] == P_ACKED, 3000, "128 one-beat peer prepares acknowledged")
    freed = first + 127;
    for (int p = first; p < first + 128; p++) begin
      if (pp_answer_record[p] == 255) begin
        freed = p;
      end
    end
    note($sformatf("freeing peer prepare %0d, engine record %0d", freed, pp_answer_record[freed]));
    pp_hold_notice[freed] = 1'b0;
    pp_notice_at[freed] = cycle;
    `PCE_WAIT(pp_state[freed] == P_DONE, 400, "notice of the youngest peer prepare")
    tick(2000);
    pp_tag_swap(first + 128, freed);
    pp_measure[first + 128] = 1'b1;
    pp_hold_notice[first + 128] = 1'b1;
    release_peer(first + 128);
    `PCE_WAIT(pp_state[first + 128] != P_READY && pp_state[first + 128] != P_SENDING
              && pp_state[first + 128] != P_SENT, 2000, "answer to the prepare after the quiet time")
    held_stripe_updates(first, first + 128);
    release_held();
    wait_quiet(3000, "every peer record held");
  endtask

  // One local update to the stripe of each held peer transaction, each notice sent once its update waits
  // The updates wait at the head of the local queue in turn, so each held record's lookup place is tried
  // after later prepares have been placed.
  task automatic held_stripe_updates(input int low, input int high);
    int held [$];
    int updates [$];
    for (int p = low; p <= high; p++) begin
      if (pp_state[p] == P_ACKED && pp_hold_notice[p]) begin
        held.push_back(p);
        local_case[local_count + 1] = built_line(line_stripe(peer_line(p)), 1, 8'(p));
        updates.push_back(local_count);
        local_count++;
      end
    end
    note($sformatf("%0d local updates to the stripes of held peer transactions", held.size()));
    for (int i = 0; i < updates.size(); i++) begin
      write_local(updates[i]);
    end
    for (int i = 0; i < held.size() && !finished; i++) begin
      tick(40);
      if (lu_sends[updates[i]] != 0) begin
        fail($sformatf("local update %0d was sent while peer record %0d held its stripe", updates[i],
                       pp_answer_record[held[i]]));
      end
      pp_hold_notice[held[i]] = 1'b0;
      pp_notice_at[held[i]] = cycle;
      `PCE_WAIT(lu_sends[updates[i]] > 0, 600, $sformatf("local update %0d after the notice of peer record %0d",
                                                          updates[i], pp_answer_record[held[i]]))
    end
    wait_quiet(3000, "local updates to the held stripes");
  endtask

  // Give a prepare the sender's record of a finished one, which the peer may use again
  function automatic void pp_tag_swap(input int p, input int done);
    peer_case[p + 1] = built_line(line_stripe(peer_line(p)), line_beats(peer_line(p)), line_tag(peer_line(done)));
  endfunction

  // One-beat peer prepares back to back at the link rate, with five local updates among them
  task automatic one_beat_phase();
    int base;
    int local_base;
    int starved;
    int starved_max;
    int wait_max;
    longint stream_end;
    notice_delay_min = 1;
    notice_delay_max = 20;
    done_delay_max = 4;
    commit_flits = 1'b0;
    piggy_percent = 100;
    link_depth = 4;
    base = peer_count;
    local_base = local_count;
    for (int p = 0; p < 300; p++) begin
      add_built_peer(32'(random_word()), 1, 8'(p % 128));
    end
    // The first local update meets a peer transaction of its stripe, held until 100 cycles after the write
    for (int u = 0; u < 5; u++) begin
      local_case[local_count + 1] = built_line(u > 0 ? 32'(random_word()) : line_stripe(peer_line(base + 150)), 1,
                                               8'(u));
      local_count++;
    end
    pp_hold_notice[base + 150] = 1'b1;
    latency_max = 0;

    note("300 one-beat peer prepares back to back");
    for (int p = base; p < peer_count; p++) begin
      pp_measure[p] = 1'b1;
      release_peer(p);
    end
    starved = 0;
    starved_max = 0;
    for (int c = 0; c < 1200 && !finished; c++) begin
      if (c == 500) begin
        note("five one-beat local updates");
        for (int u = local_base; u < local_count; u++) begin
          write_local(u);
        end
      end
      if (c == 600) begin
        pp_hold_notice[base + 150] = 1'b0;
        pp_notice_at[base + 150] = cycle;
      end
      tick(1);
      // Count the cycles in which the link holds flits for want of a receive credit
      if (link_queue.size() > 0 && rx_credit == 0) begin
        starved++;
        starved_max = starved > starved_max ? starved : starved_max;
      end else begin
        starved = 0;
      end
    end
    // Let the last notices leave in COMMIT flits once no header follows
    commit_flits = 1'b1;
    wait_quiet(6000, "one-beat traffic");
    if (starved_max > 0) begin
      fail($sformatf("the link held flits for want of a receive credit, %0d cycles in a row", starved_max));
    end
    // Every local prepare must leave while the peer's stream still runs
    stream_end = 0;
    for (int p = base; p < peer_count; p++) begin
      stream_end = pp_header_cycle[p] > stream_end ? pp_header_cycle[p] : stream_end;
    end
    wait_max = 0;
    for (int u = local_base; u < local_count; u++) begin
      note($sformatf("local update %0d: last beat in cycle %0d, prepare sent in cycle %0d", u, lu_arrive[u],
                     lu_header[u]));
      wait_max = lu_header[u] - lu_arrive[u] > wait_max ? int'(lu_header[u] - lu_arrive[u]) : wait_max;
      if (lu_header[u] < 0 || lu_header[u] > stream_end) begin
        fail($sformatf("local update %0d was prepared in cycle %0d, after the peer's stream ended in cycle %0d", u,
                       lu_header[u], stream_end));
      end
    end
    note($sformatf("local prepares left at most %0d cycles after their beat, answers at most %0d cycles after %s",
                   wait_max, latency_max, "the last flit"));
    note($sformatf("the link waited at most %0d cycles in a row for a receive credit", starved_max));
  endtask

  // Settings, clocks and the chosen run
  initial begin
    clear_state();
    idle_inputs();
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    clk = 1'b0;
    ring_clk = 1'b0;
    test = "workload";
    seed = 1;
    period_ns = 1.0;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    trace = $test$plusargs("trace");
    random_state = 32'h9E3779B9 ^ (seed * 32'h85EBCA6B);
    if (random_state == 0) begin
      random_state = 1;
    end
    ring_phase_ns = 0.1 * real'(random_range(1, 97)) + 0.013;
    watchdog_cycles = test == "resets" || test == "both_ways" ? 90000 : test == "mixed" || test == "storm" ? 60000 : 40000;
    $display("run %s, seed %0d, clk %0.3f ns, ring_clk 10 ns starting at %0.3f ns", test, seed, period_ns,
             ring_phase_ns);
    load_cases();
    resync_answer_node = peer_node;
    fork
      forever #(period_ns / 2.0) clk = !clk;
      begin
        #(ring_phase_ns);
        forever #5.0 ring_clk = !ring_clk;
      end
      run_test();
    join_none
  end

  task automatic run_test();
    core_reset_active = 1'b1;
    ring_reset_active = 1'b1;
    #(100.0);
    ring_rst_n = 1'b1;
    ring_reset_active = 1'b0;
    #(13.0 + 0.001 * random_range(0, 999));
    rst_n = 1'b1;
    core_reset_active = 1'b0;
    ring_wait(4);
    if (errors == 0) begin
      case (test)
        "workload": run_workload();
        "latency": run_latency();
        "both_ways": run_both_ways();
        "crossing": run_crossing();
        "storm": run_storm();
        "errors": run_errors();
        "failover": run_failover();
        "resets": run_resets();
        "resync": run_resync();
        "mixed": run_mixed();
        default: fail($sformatf("no run named %s", test));
      endcase
    end
    tick(20);
    if (north_left != 0 || north_offer_held) begin
      fail("north port left an update half drained");
    end
    end_run();
  endtask

endmodule
