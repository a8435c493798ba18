// Link flit fields
package pce_link_pkg;

  // Flit kinds
  localparam logic [3:0] KIND_PREPARE = 4'd1;
  localparam logic [3:0] KIND_ANSWER = 4'd2;
  localparam logic [3:0] KIND_COMMIT = 4'd4;
  localparam logic [3:0] KIND_RESYNC = 4'd5;

  // Common to header and control flits
  localparam int CRC_HI = 255;
  localparam int CRC_LO = 224;
  localparam int KIND_HI = 223;
  localparam int KIND_LO = 220;

  // Prepare header
  localparam int HDR_STRIPE_HI = 219;
  localparam int HDR_STRIPE_LO = 188;
  localparam int HDR_SEQ_HI = 187;
  localparam int HDR_SEQ_LO = 156;
  localparam int HDR_NODE_HI = 155;
  localparam int HDR_NODE_LO = 148;
  localparam int HDR_BEATS_HI = 147;
  localparam int HDR_BEATS_LO = 141;
  localparam int HDR_COEF_HI = 140;
  localparam int HDR_COEF_LO = 133;
  localparam int HDR_RECORD_HI = 132;
  localparam int HDR_RECORD_LO = 125;
  localparam int HDR_DCRC_HI = 124;
  localparam int HDR_DCRC_LO = 93;
  localparam int HDR_NOTICE0_VALID = 92;
  localparam int HDR_NOTICE0_HI = 91;
  localparam int HDR_NOTICE0_LO = 84;
  localparam int HDR_NOTICE1_VALID = 83;
  localparam int HDR_NOTICE1_HI = 82;
  localparam int HDR_NOTICE1_LO = 75;

  // Answer, alone or inside a header
  localparam int ANS_VALID = 74;
  localparam int ANS_ACK = 73;
  localparam int ANS_REASON_HI = 72;
  localparam int ANS_REASON_LO = 71;
  localparam int ANS_SEQ_HI = 70;
  localparam int ANS_SEQ_LO = 39;
  localparam int ANS_SENDER_HI = 38;
  localparam int ANS_SENDER_LO = 31;
  localparam int ANS_ANSWERER_HI = 30;
  localparam int ANS_ANSWERER_LO = 23;

  // Commit flit
  localparam int COMMIT_VALID_LO = 204;
  localparam int COMMIT_NOTICE_TOP = 203;
  localparam int COMMIT_NOTICES = 16;

  // Resync flit
  localparam int RESYNC_ANSWER = 219;
  localparam int RESYNC_NODE_HI = 218;
  localparam int RESYNC_NODE_LO = 211;
  localparam int RESYNC_SEQ_HI = 210;
  localparam int RESYNC_SEQ_LO = 179;
  localparam int RESYNC_NUMBER_HI = 178;
  localparam int RESYNC_NUMBER_LO = 167;

  // North port tag
  localparam int TAG_KIND_HI = 63;
  localparam int TAG_KIND_LO = 62;
  localparam int TAG_REPLAY = 61;
  localparam int TAG_LAST = 60;
  localparam int TAG_NODE_HI = 59;
  localparam int TAG_NODE_LO = 52;
  localparam int TAG_SEQ_HI = 51;
  localparam int TAG_SEQ_LO = 20;
  localparam int TAG_RECORD_HI = 19;
  localparam int TAG_RECORD_LO = 12;
  localparam int TAG_BEAT_HI = 6;
  localparam int TAG_BEAT_LO = 0;

  // North port flit kinds
  localparam logic [1:0] PU_DESCRIPTOR = 2'd0;
  localparam logic [1:0] PU_P_DELTA = 2'd1;
  localparam logic [1:0] PU_Q_DELTA = 2'd2;

  // Descriptor flit
  localparam int DESC_STRIPE_HI = 31;
  localparam int DESC_STRIPE_LO = 0;
  localparam int DESC_COEF_HI = 39;
  localparam int DESC_COEF_LO = 32;
  localparam int DESC_BEATS_HI = 46;
  localparam int DESC_BEATS_LO = 40;
  localparam int DESC_TAG_HI = 54;
  localparam int DESC_TAG_LO = 47;

  // Check a header or control flit from its zero-start flit CRC
  // The flit CRC from a zero start is linear in the flit, so the header CRC check needs only the 32 CRC bits
  // beside it and no second tree over the body.
  function automatic logic head_crc_ok(input logic [31:0] flit_crc, input logic [31:0] crc_field);
    logic [31:0] syndrome;
    syndrome = flit_crc ^ pce_pkg::crc32_flit(32'h0, {crc_field, 224'h0}) ^ crc_field ^ pce_pkg::crc32_head(224'h0);
    return syndrome == 32'h0;
  endfunction

endpackage
