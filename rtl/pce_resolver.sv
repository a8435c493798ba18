// Collision resolver

module pce_resolver (
  // mode and receive checks
  input  logic        refuse_all,
  input  logic        has_slot,

  // lock found on the stripe
  input  logic        local_hit,
  input  logic [3:0]  local_state,
  input  logic [31:0] local_seq_read,
  input  logic        patch_lower,
  input  logic        local_seq_patched,
  input  logic        peer_hit,
  input  logic [2:0]  peer_state,
  input  logic [1:0]  peer_way_free,

  // prepare being decided
  input  logic [31:0] rx_seq,
  input  logic        node_lower,
  input  logic        crc_known,
  input  logic        crc_ok,

  // decision
  output logic        refuse,
  output logic [1:0]  reason,
  output logic        protocol_error,
  output logic        insert,
  output logic        insert_way,
  output logic        confirm,
  output logic        local_wait
);

  localparam logic [3:0] L_READY  = 4'd1;
  localparam logic [3:0] L_WAIT   = 4'd2;
  localparam logic [3:0] L_QUEUED = 4'd3;
  localparam logic [3:0] L_SENT   = 4'd4;
  localparam logic [2:0] P_PENDING = 3'd2;

  localparam logic [1:0] REASON_LOST    = 2'd0;
  localparam logic [1:0] REASON_BUSY    = 2'd1;
  localparam logic [1:0] REASON_NOSPACE = 2'd2;
  localparam logic [1:0] REASON_CRC     = 2'd3;

  logic [31:0] diff_read;
  logic        peer_lower_read;
  logic        peer_lower;
  logic        local_unsent;
  logic        local_crossed;
  logic        peer_wins;
  logic        any_way;

  // Compare sequence numbers in serial arithmetic
  // The table compares a patched local number a stage ahead (patch_lower) and
  // registers the node compare (peer node below own node), so only the
  // number read from the record macro is compared here.
  assign diff_read = rx_seq - local_seq_read;
  // Numbers equal or exactly 2^31 apart, where serial order is undefined, fall to the node compare
  assign peer_lower_read = (rx_seq[30:0] == local_seq_read[30:0]) ? node_lower : diff_read[31];
  assign peer_lower = local_seq_patched ? patch_lower : peer_lower_read;

  // Classify the local lock
  // A queued prepare whose header has not left counts as unsent; the table withdraws it when the peer wins.
  assign local_unsent  = local_hit & ((local_state == L_READY) | (local_state == L_WAIT) | (local_state == L_QUEUED));
  assign local_crossed = local_hit & (local_state == L_SENT);
  assign peer_wins = ~local_hit | local_unsent | (local_crossed & peer_lower);
  assign any_way = |peer_way_free;

  // Decide
  always_comb begin
    refuse = 1'b0;
    reason = REASON_LOST;
    protocol_error = 1'b0;
    if (refuse_all) begin
      refuse = 1'b1;
      reason = REASON_BUSY;
    end else if (!has_slot) begin
      refuse = 1'b1;
      reason = REASON_NOSPACE;
    end else if (peer_hit) begin
      refuse = 1'b1;
      reason = REASON_BUSY;
      protocol_error = (peer_state != P_PENDING);
    end else if (!peer_wins) begin
      refuse = 1'b1;
      reason = local_crossed ? REASON_LOST : REASON_BUSY;
    end else if (!any_way) begin
      refuse = 1'b1;
      reason = REASON_NOSPACE;
    end else if (crc_known && !crc_ok) begin
      refuse = 1'b1;
      reason = REASON_CRC;
    end
  end

  assign insert = ~refuse;
  assign insert_way = ~peer_way_free[0];
  assign confirm = ~refuse & crc_known & crc_ok;
  assign local_wait = ~refuse & local_unsent;

endmodule
