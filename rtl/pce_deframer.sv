// Link receive deframer
module pce_deframer
  import pce_link_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // East receive pins
  input  logic         lnk_rx_valid,
  input  logic         lnk_rx_ctrl,
  input  logic [255:0] lnk_rx_flit,
  output logic         lnk_rx_credit,

  // Mode
  input  logic         link_ready,
  input  logic         solo,
  input  logic [11:0]  request_number,
  output logic         rx_empty,

  // Events to the commit unit
  output logic         ev_head_crc_error,
  output logic         ev_protocol_error,
  output logic         ev_delta_crc_error,
  output logic         ev_ack_received,
  output logic         ev_nack_received,
  output logic         ev_resync_request,
  output logic         ev_resync_answer,
  output logic [7:0]   ev_resync_node,
  output logic [11:0]  ev_resync_number,

  // Peer staging writes
  output logic         pw_valid,
  output logic [8:0]   pw_index,
  output logic [255:0] pw_flit,

  // Messages to the table
  output logic         rx_valid,
  input  logic         rx_ready,
  output logic [2:0]   rx_kind,
  output logic [31:0]  rx_stripe,
  output logic [31:0]  rx_seq,
  output logic [7:0]   rx_node,
  output logic [6:0]   rx_beats_m1,
  output logic [7:0]   rx_coef,
  output logic [7:0]   rx_sender_rec,
  output logic [9:0]   rx_peer_start,
  output logic         rx_peer_nospace,
  output logic [15:0]  rx_notice_valid,
  output logic [127:0] rx_notice_rec,
  output logic         rx_ans_valid,
  output logic         rx_ans_ack,
  output logic [1:0]   rx_ans_reason,
  output logic [31:0]  rx_ans_seq,
  output logic [7:0]   rx_ans_local_rec,
  output logic [7:0]   rx_ans_peer_rec,
  output logic         rx_crc_ok,
  output logic         notice_settled,

  // Peer records freed by the table, and peer staging chains for the replay reader
  input  logic [1:0]   free_notice_valid,
  input  logic [13:0]  free_notice_rec,
  input  logic         free_late_valid,
  input  logic [6:0]   free_late_rec,
  output logic         staging_empty,
  input  logic [6:0]   chain_block,
  output logic [6:0]   chain_next
);

  // Message kinds to the table
  localparam logic [2:0] MSG_PREPARE = 3'd1;
  localparam logic [2:0] MSG_ANSWER = 3'd2;
  localparam logic [2:0] MSG_COMMIT = 3'd3;
  localparam logic [2:0] MSG_RESYNC = 3'd4;
  localparam logic [2:0] MSG_CRC_RESULT = 3'd5;

  localparam int DEPTH = 16;
  localparam int ENTRY = 257;

  // East input registers
  logic         in_valid;
  logic         in_ctrl;
  logic [255:0] in_flit;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= lnk_rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_ctrl <= lnk_rx_ctrl;
    in_flit <= lnk_rx_flit;
  end

  logic [ENTRY-1:0] in_entry;

  assign in_entry = {in_ctrl, in_flit};

  // Receive buffer, oldest flit in entry 0
  // Entries shift down on every read, so the head loads from entry 0 without a read multiplexer. An arriving
  // flit goes to the first free entry, or to the last valid one when a read shifts in the same cycle; any
  // entry at or above the fill level may take it, so the select comes straight from the fill count.
  logic [ENTRY-1:0] buffer [DEPTH];
  logic [4:0]       count;
  logic             head_valid;
  logic             head_ctrl;
  logic [31:0]      head_crc;
  logic [255:0]     head_flit;
  logic             head_take;
  logic             head_free;
  logic             head_load;
  logic             buffer_write;
  logic             buffer_read;

  assign head_free = ~head_valid | head_take;
  assign buffer_read = head_free & (count != 5'd0);
  assign head_load = head_free & ((count != 5'd0) | in_valid);
  assign buffer_write = in_valid & ~(head_free & (count == 5'd0));

  // Gate each entry's clock on a shift or a write
  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    logic             entry_clock;
    logic             entry_load;
    logic [ENTRY-1:0] entry;
    logic [ENTRY-1:0] entry_next;

    assign entry_load = (buffer_read && (5'(e) < count)) || (buffer_write && (5'(e) == count));

    if (e == DEPTH - 1) begin : g_last
      assign entry_next = in_entry;
    end else begin : g_shift
      assign entry_next = (5'(e + 1) >= count) ? in_entry : buffer[e + 1];
    end

    pce_clock_gate u_gate (
      .clk(clk),
      .enable(entry_load),
      .test_enable(scan_en),
      .gclk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      entry <= entry_next;
    end

    assign buffer[e] = entry;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= 5'd0;
    end else begin
      count <= count + 5'(buffer_write) - 5'(buffer_read);
    end
  end

  // Load the head register from the buffer, or straight from the input register
  logic [ENTRY-1:0] head_next;

  assign head_next = (count != 5'd0) ? buffer[0] : in_entry;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
    end else if (head_free) begin
      head_valid <= head_load;
    end
  end

  // Gate the head register on its load
  logic head_clock;

  pce_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_free),
    .test_enable(scan_en),
    .gclk(head_clock)
  );

  // Compute the zero-start flit CRC on the way into the head register
  // Both sources get their own CRC and the fill count selects the result, so
  // that the count's select drives 32 bits instead of the 256 data bits in
  // front of the XOR trees.
  logic [31:0] buffer_crc;
  logic [31:0] input_crc;

  assign buffer_crc = pce_pkg::crc32_flit(32'h0, buffer[0][255:0]);
  assign input_crc = pce_pkg::crc32_flit(32'h0, in_entry[255:0]);

  always_ff @(posedge head_clock) begin
    {head_ctrl, head_flit} <= head_next;
    head_crc <= (count != 5'd0) ? buffer_crc : input_crc;
  end

  assign rx_empty = ~in_valid & (count == 5'd0) & ~head_valid;

  // Return credits, 16 at once when the link comes up, then one per flit taken into the head
  logic       link_ready_last;
  logic [4:0] credit_pending;
  logic       credit_send;

  assign credit_send = link_ready & (credit_pending != 5'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      link_ready_last <= 1'b0;
      credit_pending <= 5'd0;
      lnk_rx_credit <= 1'b0;
    end else begin
      link_ready_last <= link_ready;
      lnk_rx_credit <= credit_send;
      if (!link_ready) begin
        credit_pending <= 5'd0;
      end else if (!link_ready_last) begin
        credit_pending <= 5'd16;
      end else begin
        credit_pending <= credit_pending + 5'(head_load) - 5'(credit_send);
      end
    end
  end

  // Parse state
  logic         in_prepare;
  logic [7:0]   flits_left;
  logic         next_is_q;
  logic         write_ok;
  logic [8:0]   write_index;
  logic [31:0]  delta_crc;
  logic [31:0]  expected_crc;
  logic         resync_wait;

  // Classify the head flit
  logic [3:0]   head_kind;
  logic         head_ok;
  logic         is_resync;
  logic         discard;
  logic         is_delta;
  logic         is_header;
  logic         last_delta;
  logic         message_free;
  logic         message_valid;

  assign head_kind = head_flit[KIND_HI:KIND_LO];
  assign head_ok = head_crc_ok(head_crc, head_flit[CRC_HI:CRC_LO]);
  assign is_resync = head_ctrl & (head_kind == KIND_RESYNC);
  assign discard = solo | (resync_wait & ~is_resync);
  assign is_delta = ~head_ctrl & in_prepare;
  assign is_header = ~head_ctrl & ~in_prepare;
  assign last_delta = is_delta & (flits_left == 8'd0);
  assign message_free = ~message_valid | rx_ready;
  assign head_take = head_valid & (discard | (is_delta & ~last_delta) | message_free);

  // Take the actions of the head flit
  logic head_act;
  logic good_header;
  logic good_ctrl;
  logic head_request;
  logic answer_match;
  logic answer_stray;

  assign head_act = head_take & ~discard;
  assign good_header = head_act & is_header & head_ok & (head_kind == KIND_PREPARE);
  assign good_ctrl = head_act & head_ctrl & head_ok;

  // Take an answer to any request since the last core reset; an answer when not waiting is a protocol error
  // Matching the restart epoch alone avoids a livelock when both engines reset together: each answers the
  // other's first request and sends a second one before the answer to its first request arrives.
  assign head_request = is_resync & ~head_flit[RESYNC_ANSWER];
  assign answer_match = is_resync & head_flit[RESYNC_ANSWER] & resync_wait
                      & (head_flit[RESYNC_NUMBER_HI:RESYNC_NUMBER_HI - 7] == request_number[11:4]);
  assign answer_stray = is_resync & head_flit[RESYNC_ANSWER] & ~resync_wait;

  // Peer staging blocks
  // Peer staging is 128 blocks of four beats. A prepare links the blocks that it takes into a chain, and its
  // first block names its peer record (128 + block). A freed chain joins the free chains whole, named by its
  // first block, so space freed in any order can be used at once. Blocks are taken from one source chain
  // until its end, then from another free chain. After a reset the source is every block in order.
  logic [6:0]   block_next [128];
  logic [4:0]   chain_size [128];
  logic [127:0] chain_held;
  logic [127:0] chain_free;
  logic [6:0]   source_block;
  logic         source_valid;
  logic         source_fresh;
  logic [6:0]   pick_block;
  logic         pick_valid;
  logic [7:0]   free_blocks;
  logic [6:0]   cur_first;
  logic [5:0]   cur_blocks;
  logic         cur_drop;

  // Pick the lowest set bit of 128 through the first non-empty group of 8, to keep the priority chains short
  function automatic logic [6:0] lowest_block(input logic [127:0] vector);
    logic [15:0] group_any;
    logic [15:0] group_first;
    logic [7:0]  group_bits;
    logic [7:0]  bit_first;
    logic [3:0]  group;
    logic [2:0]  low;
    for (int g = 0; g < 16; g++) begin
      group_any[g] = |vector[8 * g +: 8];
    end
    for (int g = 0; g < 16; g++) begin
      group_first[g] = group_any[g] & ~|(group_any & ((16'd1 << g) - 16'd1));
    end
    group = 4'd0;
    group_bits = 8'd0;
    for (int g = 0; g < 16; g++) begin
      group = group | ({4{group_first[g]}} & 4'(g));
      group_bits = group_bits | ({8{group_first[g]}} & vector[8 * g +: 8]);
    end
    for (int b = 0; b < 8; b++) begin
      bit_first[b] = group_bits[b] & ~|(group_bits & ((8'd1 << b) - 8'd1));
    end
    low = 3'd0;
    for (int b = 0; b < 8; b++) begin
      low = low | ({3{bit_first[b]}} & 3'(b));
    end
    lowest_block = {group, low};
  endfunction

  // Fit the prepare against the free blocks
  logic [6:0] head_beats_m1;
  logic [5:0] needed;
  logic       fits;

  assign head_beats_m1 = head_flit[HDR_BEATS_HI:HDR_BEATS_LO];
  assign needed = {1'b0, head_beats_m1[6:2]} + 6'd1;
  assign fits = free_blocks >= {2'd0, needed};

  // Advance the delta CRC
  logic [31:0] delta_crc_next;

  assign delta_crc_next = pce_pkg::crc32_flit(delta_crc, 256'h0) ^ head_crc;

  always_ff @(posedge clk) begin
    if (rst) begin
      in_prepare <= 1'b0;
      resync_wait <= 1'b1;
    end else begin
      if (solo) begin
        in_prepare <= 1'b0;
        resync_wait <= 1'b0;
      end else if (good_ctrl && (head_request || answer_match)) begin
        in_prepare <= 1'b0;
        if (answer_match) begin
          resync_wait <= 1'b0;
        end
      end else if (good_header) begin
        in_prepare <= 1'b1;
      end else if (head_act && last_delta) begin
        in_prepare <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (good_header) begin
      flits_left <= {head_beats_m1, 1'b1};
      next_is_q <= 1'b0;
      write_ok <= fits;
      write_index <= {new_block, 2'd0};
      delta_crc <= 32'hFFFFFFFF;
      expected_crc <= head_flit[HDR_DCRC_HI:HDR_DCRC_LO];
    end else if (head_act && is_delta) begin
      flits_left <= flits_left - 8'd1;
      next_is_q <= ~next_is_q;
      delta_crc <= delta_crc_next;
      // Stay on the last block after the last P delta, where the chain ends
      if (block_step) begin
        write_index <= {new_block, 2'd0};
      end else if (!next_is_q && flits_left != 8'd1) begin
        write_index <= write_index + 9'd1;
      end
    end
  end

  // Write P deltas to peer staging straight from the head register
  // A P delta is never the last flit of a prepare, so it leaves the head in the cycle it is written.
  assign pw_valid = head_valid & is_delta & ~next_is_q & write_ok & ~discard;
  assign pw_index = write_index;
  assign pw_flit = head_flit;

  // Take, give back and free peer staging blocks
  // A prepare refused while its flits still arrive, or abandoned, gives its chain back to the free chains
  // when it ends. A complete chain passes to its record, and the table's notice or refusal frees it.
  logic        block_take;
  logic        block_step;
  logic        late_current;
  logic        prepare_end;
  logic        give_back;
  logic [2:0]  release_valid;
  logic [6:0]  release_rec [3];

  assign block_take = good_header & fits;
  assign block_step = pw_valid & (write_index[1:0] == 2'd3) & (flits_left != 8'd1);
  assign late_current = free_late_valid & in_prepare & write_ok & (free_late_rec == cur_first);
  assign prepare_end = in_prepare & write_ok & ((head_act & last_delta) | solo
                                                | (good_ctrl & (head_request | answer_match)));
  assign give_back = prepare_end & (~(head_act & last_delta) | cur_drop | late_current);

  // Free each complete chain once, whatever the table names twice
  always_comb begin
    release_rec[0] = free_late_rec;
    release_rec[1] = free_notice_rec[6:0];
    release_rec[2] = free_notice_rec[13:7];
    release_valid[0] = free_late_valid & ~late_current & chain_held[release_rec[0]];
    release_valid[1] = free_notice_valid[0] & chain_held[release_rec[1]]
                     & ~(release_valid[0] & (release_rec[0] == release_rec[1]));
    release_valid[2] = free_notice_valid[1] & chain_held[release_rec[2]]
                     & ~(release_valid[0] & (release_rec[0] == release_rec[2]))
                     & ~(release_valid[1] & (release_rec[1] == release_rec[2]));
  end

  // Count the free blocks, with freed chains at once
  // The take and the give-back follow the head take, which waits on the table's rx_ready, so the three sums are
  // formed from registered terms and the two late selects pick one at the end (run 040 read -91.4 ps of setup
  // at SS on free_blocks after the repair on the routed layout, with the selects ahead of the adders). A take
  // needs a header, outside a prepare, and a give-back the end of a prepare, so the two never meet.
  logic [7:0] freed_blocks;
  logic [7:0] free_base;
  logic [7:0] free_if_take;
  logic [7:0] free_if_give;
  logic [7:0] free_after;

  always_comb begin
    freed_blocks = (release_valid[0] ? {3'd0, chain_size[release_rec[0]]} + 8'd1 : 8'd0)
                 + (release_valid[1] ? {3'd0, chain_size[release_rec[1]]} + 8'd1 : 8'd0)
                 + (release_valid[2] ? {3'd0, chain_size[release_rec[2]]} + 8'd1 : 8'd0);
    free_base = free_blocks + freed_blocks;
    free_if_take = free_base - {2'd0, needed};
    free_if_give = free_base + {2'd0, cur_blocks};
    free_after = block_take ? free_if_take : give_back ? free_if_give : free_base;
  end

  // Find the block that the next take gets
  // Every free block is in the source chain or in a free chain. The pick covers the free chains as they
  // stood a cycle ago, which keeps this cycle's frees out of the pick, and a chain freed a cycle ago stands
  // in when the pick finds none. Takes are at least two cycles apart, so a take that fits always finds a
  // block here. A chain ends at a block that links to itself.
  logic       new_fresh;
  logic [6:0] new_block;
  logic [6:0] new_link;
  logic [6:0] new_after;
  logic       new_last;
  logic       recent_valid;
  logic [6:0] recent_block;
  logic       pick_used;
  logic       recent_used;

  assign new_fresh = source_valid & source_fresh;
  assign new_block = source_valid ? source_block : (pick_valid ? pick_block : recent_block);
  assign new_link = block_next[new_block];
  assign new_after = new_fresh ? new_block + 7'd1 : new_link;
  assign new_last = new_fresh ? (new_block == 7'd127) : (new_link == new_block);
  assign pick_used = ~source_valid & pick_valid;
  assign recent_used = ~source_valid & ~pick_valid & recent_valid;

  always_ff @(posedge clk) begin
    if (rst) begin
      source_block <= 7'd0;
      source_valid <= 1'b1;
      source_fresh <= 1'b1;
    end else if (block_take || block_step) begin
      source_block <= new_after;
      source_valid <= ~new_last;
      source_fresh <= new_fresh;
    end else if (pick_used || recent_used) begin
      source_block <= new_block;
      source_valid <= 1'b1;
      source_fresh <= 1'b0;
    end
  end

  // Keep the free chains, and pick the lowest of those kept from the last cycle
  logic [127:0] free_kept;
  logic [127:0] free_next;

  always_comb begin
    free_kept = chain_free;
    if (pick_used) begin
      free_kept[pick_block] = 1'b0;
    end
    if (recent_used) begin
      free_kept[recent_block] = 1'b0;
    end
    free_next = free_kept;
    if (give_back) begin
      free_next[cur_first] = 1'b1;
    end
    for (int k = 0; k < 3; k++) begin
      if (release_valid[k]) begin
        free_next[release_rec[k]] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      chain_free <= '0;
      pick_valid <= 1'b0;
      pick_block <= 7'd0;
      recent_valid <= 1'b0;
      free_blocks <= 8'd128;
      chain_held <= '0;
      staging_empty <= 1'b0;
    end else begin
      chain_free <= free_next;
      pick_valid <= free_kept != 128'd0;
      pick_block <= lowest_block(free_kept);
      recent_valid <= give_back | (release_valid != 3'b000);
      free_blocks <= free_after;
      staging_empty <= free_blocks == 8'd128;
      for (int i = 0; i < 128; i++) begin
        if (prepare_end && !give_back && cur_first == 7'(i)) begin
          chain_held[i] <= 1'b1;
        end else if ((release_valid[0] && release_rec[0] == 7'(i)) || (release_valid[1] && release_rec[1] == 7'(i))
                     || (release_valid[2] && release_rec[2] == 7'(i))) begin
          chain_held[i] <= 1'b0;
        end
      end
    end
  end

  // Keep a chain freed this cycle for the stand-in
  always_ff @(posedge clk) begin
    if (give_back) begin
      recent_block <= cur_first;
    end else if (release_valid[0]) begin
      recent_block <= release_rec[0];
    end else if (release_valid[1]) begin
      recent_block <= release_rec[1];
    end else begin
      recent_block <= release_rec[2];
    end
  end

  // Link each taken block behind the one before, and end the chain on its last block
  // Links need no reset, because blocks are taken in order after a reset and a link is read only once written.
  // The block being written links to itself in every cycle without a step, so the chain's end waits for no
  // CRC check of a control flit that ends the prepare. Its old link was read when it was taken.
  always_ff @(posedge clk) begin
    if (block_step) begin
      block_next[write_index[8:2]] <= new_block;
    end else if (in_prepare && write_ok) begin
      block_next[write_index[8:2]] <= write_index[8:2];
    end
  end

  // Track the prepare being written
  always_ff @(posedge clk) begin
    if (rst) begin
      cur_drop <= 1'b0;
    end else if (block_take) begin
      cur_drop <= 1'b0;
    end else if (late_current) begin
      cur_drop <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (block_take) begin
      cur_first <= new_block;
      cur_blocks <= needed;
    end
    if (prepare_end && !give_back) begin
      chain_size[cur_first] <= 5'(cur_blocks - 6'd1);
    end
  end

  assign chain_next = block_next[chain_block];

  // Build the message for the table
  logic         message_load;
  logic         head_commit;
  logic         head_answer;
  logic [2:0]   message_kind;
  logic [15:0]  notice_valid;
  logic [127:0] notice_rec;

  assign head_commit = head_kind == KIND_COMMIT;
  assign head_answer = head_kind == KIND_ANSWER;
  // Drop an empty COMMIT flit, which only fills an idle link slot
  logic commit_notices;

  assign commit_notices = head_flit[COMMIT_VALID_LO +: COMMIT_NOTICES] != 16'h0;

  // Count the flits taken since the last one that carried a commit notice
  // The peer holds a stripe for its notice until three more flits have left,
  // so after three flits here no such hold remains.
  logic       head_notice;
  logic [1:0] settle_count;

  assign head_notice = head_ctrl ? (head_commit & commit_notices)
                                 : (is_header & (head_flit[HDR_NOTICE0_VALID] | head_flit[HDR_NOTICE1_VALID]));

  always_ff @(posedge clk) begin
    if (rst) begin
      settle_count <= 2'd3;
    end else if (head_act) begin
      if (head_notice) begin
        settle_count <= 2'd0;
      end else if (settle_count != 2'd3) begin
        settle_count <= settle_count + 2'd1;
      end
    end
  end

  assign notice_settled = (settle_count == 2'd3);
  assign message_load = good_header | (good_ctrl & ((head_commit & commit_notices) | head_answer | head_request
                                                    | answer_match))
                      | (head_act & last_delta);

  always_comb begin
    if (last_delta) begin
      message_kind = MSG_CRC_RESULT;
    end else if (is_header) begin
      message_kind = MSG_PREPARE;
    end else if (head_commit) begin
      message_kind = MSG_COMMIT;
    end else if (head_answer) begin
      message_kind = MSG_ANSWER;
    end else begin
      message_kind = MSG_RESYNC;
    end
  end

  // Pick the notices of a header or a commit flit
  always_comb begin
    notice_valid = 16'h0;
    notice_rec = 128'h0;
    if (head_ctrl) begin
      for (int i = 0; i < COMMIT_NOTICES; i++) begin
        notice_valid[i] = head_flit[COMMIT_VALID_LO + i];
        notice_rec[8*i +: 8] = head_flit[COMMIT_NOTICE_TOP - 8*i -: 8];
      end
    end else begin
      notice_valid[0] = head_flit[HDR_NOTICE0_VALID];
      notice_valid[1] = head_flit[HDR_NOTICE1_VALID];
      notice_rec[7:0] = head_flit[HDR_NOTICE0_HI:HDR_NOTICE0_LO];
      notice_rec[15:8] = head_flit[HDR_NOTICE1_HI:HDR_NOTICE1_LO];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      message_valid <= 1'b0;
    end else if (message_free) begin
      message_valid <= message_load;
    end
  end

  // Load the message fields whenever the register is free, since only the valid bit needs the checks
  logic message_clock;

  pce_clock_gate u_message_gate (
    .clk(clk),
    .enable(message_free),
    .test_enable(scan_en),
    .gclk(message_clock)
  );

  always_ff @(posedge message_clock) begin
    rx_kind <= message_kind;
    rx_stripe <= head_flit[HDR_STRIPE_HI:HDR_STRIPE_LO];
    rx_seq <= head_ctrl ? head_flit[RESYNC_SEQ_HI:RESYNC_SEQ_LO] : head_flit[HDR_SEQ_HI:HDR_SEQ_LO];
    rx_node <= head_ctrl ? head_flit[RESYNC_NODE_HI:RESYNC_NODE_LO] : head_flit[HDR_NODE_HI:HDR_NODE_LO];
    rx_beats_m1 <= head_beats_m1;
    rx_coef <= head_flit[HDR_COEF_HI:HDR_COEF_LO];
    rx_sender_rec <= head_flit[HDR_RECORD_HI:HDR_RECORD_LO];
    rx_peer_start <= {1'b0, new_block, 2'd0};
    rx_peer_nospace <= ~fits;
    rx_notice_valid <= notice_valid & {16{~last_delta}};
    rx_notice_rec <= notice_rec;
    rx_ans_valid <= head_flit[ANS_VALID] & ~last_delta & ~head_commit & ~is_resync;
    rx_ans_ack <= head_flit[ANS_ACK];
    rx_ans_reason <= head_flit[ANS_REASON_HI:ANS_REASON_LO];
    rx_ans_seq <= head_flit[ANS_SEQ_HI:ANS_SEQ_LO];
    rx_ans_local_rec <= head_flit[ANS_SENDER_HI:ANS_SENDER_LO];
    rx_ans_peer_rec <= head_flit[ANS_ANSWERER_HI:ANS_ANSWERER_LO];
    rx_crc_ok <= delta_crc_next == expected_crc;
  end

  assign rx_valid = message_valid;

  // Report events
  logic answer_seen;

  assign answer_seen = (good_ctrl & head_answer) | good_header;

  always_ff @(posedge clk) begin
    if (rst) begin
      ev_head_crc_error <= 1'b0;
      ev_protocol_error <= 1'b0;
      ev_delta_crc_error <= 1'b0;
      ev_ack_received <= 1'b0;
      ev_nack_received <= 1'b0;
      ev_resync_request <= 1'b0;
      ev_resync_answer <= 1'b0;
    end else begin
      ev_head_crc_error <= head_act & (head_ctrl | is_header) & ~head_ok;
      ev_protocol_error <= head_act & head_ok & ((is_header & (head_kind != KIND_PREPARE)) |
                           (head_ctrl & ~head_commit & ~head_answer & ~is_resync) | answer_stray);
      ev_delta_crc_error <= head_act & last_delta & (delta_crc_next != expected_crc);
      ev_ack_received <= answer_seen & head_flit[ANS_VALID] & head_flit[ANS_ACK];
      ev_nack_received <= answer_seen & head_flit[ANS_VALID] & ~head_flit[ANS_ACK];
      ev_resync_request <= good_ctrl & head_request;
      ev_resync_answer <= good_ctrl & answer_match;
    end
  end

  always_ff @(posedge clk) begin
    if (good_ctrl && (head_request || answer_match)) begin
      ev_resync_number <= head_flit[RESYNC_NUMBER_HI:RESYNC_NUMBER_LO];
      ev_resync_node <= head_flit[RESYNC_NODE_HI:RESYNC_NODE_LO];
    end
  end

endmodule
