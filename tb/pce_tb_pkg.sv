// Testbench flit functions
package pce_tb_pkg;

  localparam logic [31:0] CRC_POLY = 32'h04C11DB7;
  localparam logic [31:0] CRC_INIT = 32'hFFFFFFFF;

  localparam logic [3:0] KIND_HEADER = 4'd1;
  localparam logic [3:0] KIND_ANSWER = 4'd2;
  localparam logic [3:0] KIND_COMMIT = 4'd4;
  localparam logic [3:0] KIND_RESYNC = 4'd5;

  localparam logic [1:0] REASON_LOST = 2'd0;
  localparam logic [1:0] REASON_BUSY = 2'd1;
  localparam logic [1:0] REASON_SPACE = 2'd2;
  localparam logic [1:0] REASON_CRC = 2'd3;

  // GF(2^8) multiply, polynomial 0x11D
  function automatic logic [7:0] gf_mul(input logic [7:0] a, input logic [7:0] b);
    logic [7:0] product;
    logic [8:0] shifted;
    product = 8'h00;
    shifted = {1'b0, a};
    for (int i = 0; i < 8; i++) begin
      if (b[i]) begin
        product = product ^ shifted[7:0];
      end
      shifted = shifted << 1;
      if (shifted[8]) begin
        shifted = shifted ^ 9'h11D;
      end
    end
    return product;
  endfunction

  function automatic logic [255:0] gf_mul_flit(input logic [7:0] coef, input logic [255:0] flit);
    logic [255:0] result;
    for (int lane = 0; lane < 32; lane++) begin
      result[8 * lane +: 8] = gf_mul(coef, flit[8 * lane +: 8]);
    end
    return result;
  endfunction

  // CRC-32 of the low bits of data, most significant first
  function automatic logic [31:0] crc_bits(input logic [31:0] crc, input logic [255:0] data,
                                           input int bits);
    logic [31:0] value;
    logic feedback;
    value = crc;
    for (int i = bits - 1; i >= 0; i--) begin
      feedback = value[31] ^ data[i];
      value = value << 1;
      if (feedback) begin
        value = value ^ CRC_POLY;
      end
    end
    return value;
  endfunction

  function automatic logic [31:0] crc_flit(input logic [31:0] crc, input logic [255:0] flit);
    return crc_bits(crc, flit, 256);
  endfunction

  function automatic logic [255:0] seal(input logic [255:0] flit);
    logic [255:0] sealed;
    sealed = flit;
    sealed[255:224] = crc_bits(CRC_INIT, {32'h0, flit[223:0]}, 224);
    return sealed;
  endfunction

  function automatic logic crc_good(input logic [255:0] flit);
    return flit[255:224] == crc_bits(CRC_INIT, {32'h0, flit[223:0]}, 224);
  endfunction

  // Answer field, bits 74 to 23 of an ANSWER flit or a header
  function automatic logic [51:0] answer_field(input logic ack, input logic [1:0] reason,
                                               input logic [31:0] seq, input logic [7:0] sender,
                                               input logic [7:0] answerer);
    logic [51:0] field;
    field = '0;
    field[51] = 1'b1;
    field[50] = ack;
    field[49:48] = ack ? 2'd0 : reason;
    field[47:16] = seq;
    field[15:8] = sender;
    field[7:0] = ack ? answerer : 8'd0;
    return field;
  endfunction

  function automatic logic [255:0] header_flit(input logic [31:0] stripe, input logic [31:0] seq,
                                               input logic [7:0] node, input logic [6:0] beats_m1,
                                               input logic [7:0] coef, input logic [7:0] record,
                                               input logic [31:0] crc, input logic [8:0] notice0,
                                               input logic [8:0] notice1, input logic [51:0] answer);
    logic [255:0] flit;
    flit = '0;
    flit[223:220] = KIND_HEADER;
    flit[219:188] = stripe;
    flit[187:156] = seq;
    flit[155:148] = node;
    flit[147:141] = beats_m1;
    flit[140:133] = coef;
    flit[132:125] = record;
    flit[124:93] = crc;
    flit[92:84] = notice0;
    flit[83:75] = notice1;
    flit[74:23] = answer;
    return seal(flit);
  endfunction

  function automatic logic [255:0] answer_flit(input logic [51:0] answer);
    logic [255:0] flit;
    flit = '0;
    flit[223:220] = KIND_ANSWER;
    flit[74:23] = answer;
    return seal(flit);
  endfunction

  function automatic logic [255:0] commit_flit(input logic [15:0] valid, input logic [127:0] notices);
    logic [255:0] flit;
    flit = '0;
    flit[223:220] = KIND_COMMIT;
    flit[219:204] = valid;
    flit[203:76] = notices;
    return seal(flit);
  endfunction

  // The request number follows the sequence number, in bits 178 to 167
  function automatic logic [255:0] resync_flit(input logic is_answer, input logic [7:0] node,
                                               input logic [31:0] seq, input logic [11:0] number);
    logic [255:0] flit;
    flit = '0;
    flit[223:220] = KIND_RESYNC;
    flit[219] = is_answer;
    flit[218:211] = node;
    flit[210:179] = seq;
    flit[178:167] = number;
    return seal(flit);
  endfunction

  // Notice i of a COMMIT flit
  function automatic logic [7:0] commit_notice(input logic [255:0] flit, input int i);
    return flit[196 - 8 * i +: 8];
  endfunction

  // North-port tag
  function automatic logic [63:0] north_tag(input logic [1:0] kind, input logic replay, input logic last,
                                         input logic [7:0] node, input logic [31:0] seq,
                                         input logic [7:0] record, input logic [6:0] beat);
    logic [63:0] tag;
    tag = '0;
    tag[63:62] = kind;
    tag[61] = replay;
    tag[60] = last;
    tag[59:52] = node;
    tag[51:20] = seq;
    tag[19:12] = record;
    tag[6:0] = beat;
    return tag;
  endfunction

  function automatic logic [255:0] descriptor(input logic [31:0] stripe, input logic [7:0] coef,
                                              input logic [6:0] beats_m1, input logic [7:0] tag);
    logic [255:0] flit;
    flit = '0;
    flit[31:0] = stripe;
    flit[39:32] = coef;
    flit[46:40] = beats_m1;
    flit[54:47] = tag;
    return flit;
  endfunction

  // Ordering rules
  function automatic logic [7:0] lookup_set(input logic [31:0] stripe);
    return stripe[31:24] ^ stripe[23:16] ^ stripe[15:8] ^ stripe[7:0];
  endfunction

  function automatic logic serial_less(input logic [31:0] a, input logic [31:0] b);
    logic [31:0] difference;
    difference = b - a;
    return difference != 0 && !difference[31];
  endfunction

  // The larger of two numbers as a sequence counter takes them (interface, Transactions): of two numbers exactly
  // 2^31 apart, the one with bit 31 set
  function automatic logic [31:0] serial_max(input logic [31:0] a, input logic [31:0] b);
    return (serial_less(a, b) || (b - a == 32'h80000000 && b[31])) ? b : a;
  endfunction

  function automatic logic first_wins(input logic [31:0] first_seq, input logic [7:0] first_node,
                                      input logic [31:0] second_seq, input logic [7:0] second_node);
    // Numbers equal or exactly 2^31 apart, where serial order is undefined, fall to the node IDs
    if (first_seq[30:0] == second_seq[30:0]) begin
      return first_node < second_node;
    end
    return serial_less(first_seq, second_seq);
  endfunction

endpackage
