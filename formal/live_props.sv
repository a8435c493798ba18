// Live peer lock properties of the transaction table

module live_props (
  input logic         clk,
  input logic         rst,
  input logic         scan_en,
  input logic         sweep_start,
  input logic         sweep_active,
  input logic         sweep_done,
  input logic [7:0]   sweep_count,
  input logic [3:0]   lookup_ce,
  input logic [3:0]   lookup_we,
  input logic [31:0]  lookup_addr,
  input logic [135:0] lookup_wdata,
  input logic [135:0] lookup_rdata,
  input logic         record_ce_hi,
  input logic         record_we_hi,
  input logic [7:0]   record_addr,
  input logic [8:0]   record_wdata_location,
  input logic [8:0]   record_rdata_location,
  input logic [2:0]   lookup_count,
  input logic [175:0] lookup_queue,
  input logic [2:0]   record_count,
  input logic [71:0]  record_queue,
  input logic         record_last_valid,
  input logic         record_last_hi_en,
  input logic [7:0]   record_last_rec,
  input logic [14:0]  stage_kind,
  input logic [7:0]   hit_set,
  input logic [135:0] hit_entry,
  input logic [7:0]   res_set,
  input logic [135:0] res_entry,
  input logic [3:0]   res_hit,
  input logic [15:0]  res_state,
  input logic [2:0]   peer_state [128],
  input logic         forward_en,
  input logic [7:0]   forward_rec,
  input logic [3:0]   forward_state,
  input logic         clean_located,
  input logic [7:0]   clean_located_rec,
  input logic [7:0]   clean_located_set,
  input logic         clean_located_way
);

  localparam logic [2:0] P_FREE      = 3'd0;
  localparam logic [2:0] P_RESOLVE   = 3'd1;
  localparam logic [2:0] P_PENDING   = 3'd2;
  localparam logic [2:0] P_CONFIRMED = 3'd3;
  localparam logic [2:0] OP_NONE     = 3'd0;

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

  // Functional mode, and the sweep starts only as the commit unit starts it after a reset
  logic reset_1;
  logic reset_2;

  always_ff @(posedge clk) begin
    reset_1 <= rst;
    reset_2 <= reset_1;
  end

  always_comb begin
    assume (!scan_en);
    assume (!sweep_start || reset_1 || reset_2);
  end

  // Track one lookup word and one peer record's location word
  // Both are chosen freely at the start and held. The macros' read data is
  // free, except that reads of these two words return the tracked values.
  logic [7:0] track_set;
  logic       track_way;
  logic [6:0] track_rec;

  always_ff @(posedge clk) begin
    track_set <= track_set;
    track_way <= track_way;
    track_rec <= track_rec;
  end

`ifdef SHORT_SWEEP
  // Track set 0, the only set that the shortened sweep clears
  always_comb begin
    assume (track_set == 8'd0);
  end
`endif

  logic [1:0]  way;
  logic [7:0]  rec;
  logic [33:0] memory_entry;
  logic [8:0]  memory_location;
  logic        swept;

  assign way = {1'b1, track_way};
  assign rec = {1'b1, track_rec};

  // Follow the macro writes of both words
  always_ff @(posedge clk) begin
    if (lookup_ce[way] && lookup_we[way] && lookup_addr[8 * way +: 8] == track_set) begin
      memory_entry <= lookup_wdata[34 * way +: 34];
    end
    if (record_ce_hi && record_we_hi && record_addr == rec) begin
      memory_location <= record_wdata_location;
    end
    if (rst) begin
      swept <= 1'b0;
    end else if (sweep_active && sweep_count == track_set) begin
      swept <= 1'b1;
    end
  end

  // Return the tracked words two cycles after their reads
  logic        entry_read;
  logic        entry_read_late;
  logic [33:0] entry_read_data;
  logic [33:0] entry_read_data_late;
  logic        location_read;
  logic        location_read_late;
  logic [8:0]  location_read_data;
  logic [8:0]  location_read_data_late;

  always_ff @(posedge clk) begin
    entry_read <= lookup_ce[way] && !lookup_we[way] && lookup_addr[8 * way +: 8] == track_set;
    entry_read_data <= memory_entry;
    entry_read_late <= entry_read;
    entry_read_data_late <= entry_read_data;
    location_read <= record_ce_hi && !record_we_hi && record_addr == rec;
    location_read_data <= memory_location;
    location_read_late <= location_read;
    location_read_data_late <= location_read_data;
  end

  always_comb begin
    if (entry_read_late) begin
      assume (lookup_rdata[34 * way +: 34] == entry_read_data_late);
    end
    if (location_read_late) begin
      assume (record_rdata_location == location_read_data_late);
    end
  end

  // Apply the queued writes
  logic [33:0] entry;
  logic [8:0]  location;

  always_comb begin
    entry = memory_entry;
    for (int q = 0; q < 4; q++) begin
      if (3'(q) < lookup_count && lookup_queue[44 * q + 36 +: 8] == track_set
          && lookup_queue[44 * q + 34 +: 2] == way) begin
        entry = lookup_queue[44 * q +: 34];
      end
    end
    location = memory_location;
    for (int q = 0; q < 4; q++) begin
      if (3'(q) < record_count && record_queue[18 * q + 10 +: 8] == rec && record_queue[18 * q + 9]) begin
        location = record_queue[18 * q +: 9];
      end
    end
  end

  // Split the entry and the pipeline
  logic       entry_valid;
  logic [7:0] entry_rec;
  logic       tracked;
  logic [2:0] state;
  logic       pipe_empty;

  assign entry_valid = entry[33];
  assign entry_rec = entry[8:1];
  assign tracked = swept && entry_valid && entry_rec == rec;
  assign state = peer_state[track_rec];
  assign pipe_empty = (stage_kind == 15'd0);

  // Count the queue writes still in the pipeline
  logic [3:0] lookup_writers;
  logic [3:0] record_writers;

  always_comb begin
    lookup_writers = 4'd0;
    record_writers = 4'd0;
    for (int s = 0; s < 5; s++) begin
      if (stage_kind[3 * s +: 3] == 3'd1 || stage_kind[3 * s +: 3] == 3'd2) begin
        lookup_writers = lookup_writers + 4'd1;
      end
      if (stage_kind[3 * s +: 3] == 3'd1 || stage_kind[3 * s +: 3] == 3'd2 || stage_kind[3 * s +: 3] == 3'd3) begin
        record_writers = record_writers + 4'd1;
      end
    end
  end

  // Find a valid entry among the queued lookup writes
  logic queue_clear;

  always_comb begin
    queue_clear = 1'b1;
    for (int q = 0; q < 4; q++) begin
      if (3'(q) < lookup_count && lookup_queue[44 * q + 33]) begin
        queue_clear = 1'b0;
      end
    end
  end

  // Hold other hits to the tracked record's location, a cycle late
  // Another lookup word may name the tracked record only at that record's
  // location, which entry_location checks for every choice of the tracked
  // words. The assumption acts a cycle late, so it never hides the first
  // failure of that check.
  logic stray_hit;
  logic stray_hit_seen;

  always_comb begin
    stray_hit = 1'b0;
    for (int w = 2; w < 4; w++) begin
      if (stage_kind[8:6] != OP_NONE && !(hit_set == track_set && 2'(w) == way) && hit_entry[34 * w + 33]
          && hit_entry[34 * w + 1 +: 8] == rec && location != {1'(w - 2), hit_set}) begin
        stray_hit = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    stray_hit_seen <= stray_hit;
  end

  always_comb begin
    if (initialized) begin
      assume (!stray_hit_seen);
    end
  end

  always_comb begin
    if (initialized) begin
      // Check the queue counts
      lookup_queue_count: assert (4'(lookup_count) + lookup_writers <= 4'd4);
      record_queue_count: assert (4'(record_count) + record_writers <= 4'd4);

      // Check the sweep
      sweep_alone: assert (!sweep_active || (pipe_empty && !sweep_done));
      sweep_order: assert (!sweep_active || swept == (sweep_count > track_set));
      sweep_clear: assert (!(sweep_active && swept) || !memory_entry[33]);
      closed_empty: assert (sweep_done || (pipe_empty && queue_clear));
      open_swept: assert (!sweep_done || sweep_active || swept);

      // Check the tracked entry against its record
      entry_peer: assert (!(swept && entry_valid) || entry_rec[7]);
      entry_record: assert (!tracked || (state != P_FREE && (state != P_RESOLVE
                              || (forward_en && forward_rec == rec
                                  && (forward_state[2:0] == P_PENDING || forward_state[2:0] == P_CONFIRMED)))));
      entry_location: assert (!tracked || location == {track_way, track_set});
      clean_location: assert (!(clean_located && clean_located_rec == rec)
                              || (record_last_valid && record_last_hi_en && record_last_rec == rec)
                              || {clean_located_way, clean_located_set} == location);

      // Check that a hit on a valid peer entry never finds its record free
      if (stage_kind[14:12] != OP_NONE && res_set == track_set && res_hit[way] && res_entry[34 * way + 33]
          && res_entry[34 * way + 1 +: 8] == rec) begin
        live_hit: assert (res_state[4 * way +: 3] != P_FREE);
      end
`ifdef SHORT_SWEEP
      // Reach a hit on the tracked entry
      hit_tracked: cover (stage_kind[14:12] != OP_NONE && res_set == track_set && res_hit[way]
                          && res_entry[34 * way + 33] && res_entry[34 * way + 1 +: 8] == rec);
`endif
    end
  end

endmodule

bind pce_txn_table live_props live_check (
  .clk                   (clk),
  .rst                   (rst),
  .scan_en               (scan_en),
  .sweep_start           (sweep_start),
  .sweep_active          (sweep_active),
  .sweep_done            (sweep_done),
  .sweep_count           (sweep_count),
  .lookup_ce             (lookup_ce),
  .lookup_we             (lookup_we),
  .lookup_addr           ({lookup_addr[3], lookup_addr[2], lookup_addr[1], lookup_addr[0]}),
  .lookup_wdata          ({lookup_wdata[3], lookup_wdata[2], lookup_wdata[1], lookup_wdata[0]}),
  .lookup_rdata          ({lookup_rdata[3], lookup_rdata[2], lookup_rdata[1], lookup_rdata[0]}),
  .record_ce_hi          (record_ce_hi),
  .record_we_hi          (record_we_hi),
  .record_addr           (record_addr),
  .record_wdata_location (record_wdata_hi[48:40]),
  .record_rdata_location (record_rdata_hi[48:40]),
  .lookup_count          (lookup_count),
  .lookup_queue          ({lookup_queue[3], lookup_queue[2], lookup_queue[1], lookup_queue[0]}),
  .record_count          (record_count),
  .record_queue          ({record_queue[3].rec, record_queue[3].hi_en, record_queue[3].hi[48:40],
                           record_queue[2].rec, record_queue[2].hi_en, record_queue[2].hi[48:40],
                           record_queue[1].rec, record_queue[1].hi_en, record_queue[1].hi[48:40],
                           record_queue[0].rec, record_queue[0].hi_en, record_queue[0].hi[48:40]}),
  .record_last_valid     (record_last_valid),
  .record_last_hi_en     (record_last.hi_en),
  .record_last_rec       (record_last.rec),
  .stage_kind            ({s4.kind, s3.kind, s2.kind, s1.kind, s_decode.kind}),
  .hit_set               (s2.set),
  .hit_entry             ({entry2[3], entry2[2], entry2[1], entry2[0]}),
  .res_set               (s4.set),
  .res_entry             ({entry_final[3], entry_final[2], entry_final[1], entry_final[0]}),
  .res_hit               (hit_final),
  .res_state             ({state_final[3], state_final[2], state_final[1], state_final[0]}),
  .peer_state            (peer_state),
  .forward_en            (forward_a.en),
  .forward_rec           (forward_a.rec),
  .forward_state         (forward_a.state),
  .clean_located         (loc_valid[3]),
  .clean_located_rec     (loc_rec[3]),
  .clean_located_set     (loc_set[3]),
  .clean_located_way     (loc_way[3])
);
