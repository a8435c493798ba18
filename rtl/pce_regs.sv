// Ring registers and core handshakes

module pce_regs (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        clk,
  input  logic        rst,
  input  logic        acc_valid,
  input  logic        acc_write,
  input  logic [7:0]  acc_index,
  input  logic [31:0] acc_wdata,
  output logic [31:0] acc_rdata,
  output logic        cfg_valid,
  output logic [7:0]  cfg_node_id,
  output logic [4:0]  cfg_notice_threshold,
  output logic [3:0]  cfg_retry_limit,
  output logic [7:0]  cfg_epoch,
  output logic        cmd_failover,
  output logic        cmd_clear_counters,
  input  logic [7:0]  status_bits,
  input  logic [7:0]  status_peer_node,
  input  logic        status_counter_valid,
  input  logic [7:0]  status_counter_top,
  input  logic [15:0] count_prepares_sent,
  input  logic [15:0] count_acks_received,
  input  logic [15:0] count_nacks_received,
  input  logic [15:0] count_acks_sent,
  input  logic [15:0] count_nacks_sent,
  input  logic [15:0] count_protocol_errors,
  input  logic [15:0] count_crc_errors,
  input  logic [15:0] count_commits
);

  localparam logic [31:0] BLOCK_ID = 32'h5043_4501;

  localparam logic [7:0] INDEX_ID      = 8'h00;
  localparam logic [7:0] INDEX_NODE    = 8'h01;
  localparam logic [7:0] INDEX_LINK    = 8'h02;
  localparam logic [7:0] INDEX_COMMAND = 8'h03;
  localparam logic [7:0] INDEX_STATUS  = 8'h04;
  localparam logic [7:0] INDEX_PEER    = 8'h05;
  localparam logic [7:0] INDEX_EPOCH   = 8'h06;

  localparam int CONFIG_WIDTH = 25;
  localparam int STATUS_WIDTH = 6 + 8 + 8 * 16 + 9;

  // Ring side registers
  logic [7:0]              node_id;
  logic [4:0]              notice_threshold;
  logic [3:0]              retry_limit;
  logic [7:0]              node_id_next;
  logic [4:0]              notice_threshold_next;
  logic [3:0]              retry_limit_next;
  logic                    node_write;
  logic                    link_write;
  logic                    command_write;
  logic                    epoch_write;
  logic                    core_reset_seen;
  logic                    core_reset_seen_last;
  logic [7:0]              epoch;
  logic [7:0]              epoch_next;
  logic [7:0]              epoch_raise;
  logic [7:0]              epoch_ahead;

  // Configuration transfer
  logic                    config_pending;
  logic                    config_ready;
  logic                    config_load;
  logic                    config_in_transfer;
  logic [CONFIG_WIDTH-1:0] config_word;
  logic                    config_arrived;
  logic [CONFIG_WIDTH-1:0] config_core;

  // Command transfer
  logic [1:0]              command_pending;
  logic                    command_ready;
  logic                    command_load;
  logic                    command_arrived;
  logic [1:0]              command_core;

  // Status transfer
  logic [STATUS_WIDTH-1:0] status_word;
  logic [STATUS_WIDTH-1:0] status_ring;
  logic [5:0]              status_ring_bits;
  logic [7:0]              status_ring_peer;
  logic [15:0]             status_ring_count [8];
  logic                    status_ring_counter_valid;
  logic [7:0]              status_ring_counter_top;

  // Decode writes
  assign node_write    = acc_valid & acc_write & (acc_index == INDEX_NODE);
  assign link_write    = acc_valid & acc_write & (acc_index == INDEX_LINK);
  assign command_write = acc_valid & acc_write & (acc_index == INDEX_COMMAND);
  assign epoch_write   = acc_valid & acc_write & (acc_index == INDEX_EPOCH);

  // Form the values after this access
  assign node_id_next          = node_write ? acc_wdata[7:0] : node_id;
  assign notice_threshold_next = link_write ? acc_wdata[4:0] : notice_threshold;
  assign retry_limit_next      = link_write ? acc_wdata[11:8] : retry_limit;
  assign epoch_next            = epoch_write ? acc_wdata[7:0] : epoch;

  // Store the writable registers
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      node_id          <= 8'd0;
      notice_threshold <= 5'd8;
      retry_limit      <= 4'd3;
    end else begin
      node_id          <= node_id_next;
      notice_threshold <= notice_threshold_next;
      retry_limit      <= retry_limit_next;
    end
  end

  // Split the status word
  assign status_ring_bits = status_ring[5:0];
  assign status_ring_peer = status_ring[13:6];
  assign status_ring_counter_top = status_ring[149:142];
  assign status_ring_counter_valid = status_ring[150];

  for (genvar i = 0; i < 8; i++) begin : g_count
    assign status_ring_count[i] = status_ring[14 + 16 * i +: 16];
  end

  // Read the register, with a write already applied
  always_comb begin
    acc_rdata = 32'd0;
    case (acc_index)
      INDEX_ID:     acc_rdata = BLOCK_ID;
      INDEX_NODE:   acc_rdata = {24'd0, node_id_next};
      INDEX_LINK:   acc_rdata = {20'd0, retry_limit_next, 3'd0, notice_threshold_next};
      INDEX_STATUS: acc_rdata = {25'd0, config_in_transfer, status_ring_bits};
      INDEX_PEER:   acc_rdata = {24'd0, status_ring_peer};
      INDEX_EPOCH:  acc_rdata = {24'd0, epoch_next};
      8'h08:        acc_rdata = {16'd0, status_ring_count[0]};
      8'h09:        acc_rdata = {16'd0, status_ring_count[1]};
      8'h0A:        acc_rdata = {16'd0, status_ring_count[2]};
      8'h0B:        acc_rdata = {16'd0, status_ring_count[3]};
      8'h0C:        acc_rdata = {16'd0, status_ring_count[4]};
      8'h0D:        acc_rdata = {16'd0, status_ring_count[5]};
      8'h0E:        acc_rdata = {16'd0, status_ring_count[6]};
      8'h0F:        acc_rdata = {16'd0, status_ring_count[7]};
      default:      acc_rdata = 32'd0;
    endcase
  end

  // See the core reset on the ring side
  pce_sync #(
    .WIDTH (1)
  ) u_core_reset_sync (
    .clk (ring_clk),
    .rst (ring_rst),
    .d   (rst),
    .q   (core_reset_seen)
  );

  // Keep the restart epoch two ahead of the core's sequence numbers
  // The epoch is the top byte of the number that the core restarts from, and it lives on the ring side, so that it
  // survives a core reset. A core reset raises it by two, or by three if it is even, to an odd value, and it stays at
  // least two above the top byte of the core's counter, so that a copy read up to 2^24 numbers before a reset of both
  // domains, written back, still restarts the counter above every number used. The firmware writes even values, so a
  // restart after a core reset alone never shares its request number with the next one that the firmware writes. A
  // RESYNC exchange can move the counter by up to 2^31 and its top byte by up to 128, so a top byte from one below the
  // epoch to 128 above it raises it.
  assign epoch_raise = status_ring_counter_top + 8'd2;
  assign epoch_ahead = epoch_raise - epoch;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      core_reset_seen_last <= 1'b0;
      epoch                <= 8'd0;
    end else begin
      core_reset_seen_last <= core_reset_seen;
      if (epoch_write) begin
        epoch <= acc_wdata[7:0];
      end else if (core_reset_seen & ~core_reset_seen_last) begin
        epoch <= {epoch[7:1] + 7'd1, 1'b1};
      end else if (status_ring_counter_valid && epoch_ahead != 8'd0 && epoch_ahead <= 8'd130) begin
        epoch <= epoch_raise;
      end
    end
  end

  // Send the configuration after every reset and change
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      config_pending <= 1'b1;
    end else if (core_reset_seen | node_write | link_write | epoch_write) begin
      config_pending <= 1'b1;
    end else if (config_load) begin
      config_pending <= 1'b0;
    end
  end

  assign config_load        = config_pending & config_ready;
  assign config_in_transfer = config_pending | ~config_ready;
  assign config_word        = {epoch, retry_limit, notice_threshold, node_id};

  pce_handshake #(
    .WIDTH (CONFIG_WIDTH)
  ) u_config (
    .src_clk   (ring_clk),
    .src_rst   (ring_rst),
    .src_valid (config_pending),
    .src_ready (config_ready),
    .src_data  (config_word),
    .dst_clk   (clk),
    .dst_rst   (rst),
    .dst_valid (config_arrived),
    .dst_data  (config_core)
  );

  assign cfg_node_id          = config_core[7:0];
  assign cfg_notice_threshold = config_core[12:8];
  assign cfg_retry_limit      = config_core[16:13];
  assign cfg_epoch            = config_core[24:17];

  // Mark the configuration loaded since the core reset
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_valid <= 1'b0;
    end else if (config_arrived) begin
      cfg_valid <= 1'b1;
    end
  end

  // Collect commands, dropping those written during a core reset
  always_ff @(posedge ring_clk) begin
    if (ring_rst | core_reset_seen) begin
      command_pending <= 2'd0;
    end else begin
      command_pending <= (command_load ? 2'd0 : command_pending) | (command_write ? acc_wdata[1:0] : 2'd0);
    end
  end

  assign command_load = (command_pending != 2'd0) & command_ready;

  pce_handshake #(
    .WIDTH (2)
  ) u_command (
    .src_clk   (ring_clk),
    .src_rst   (ring_rst),
    .src_valid (command_pending != 2'd0),
    .src_ready (command_ready),
    .src_data  (command_pending),
    .dst_clk   (clk),
    .dst_rst   (rst),
    .dst_valid (command_arrived),
    .dst_data  (command_core)
  );

  // Pulse each command once in the core
  assign cmd_failover       = command_arrived & command_core[0];
  assign cmd_clear_counters = command_arrived & command_core[1];

  // Copy status and counters to the ring without pause
  assign status_word = {status_counter_valid, status_counter_top,
                        count_commits, count_crc_errors, count_protocol_errors, count_nacks_sent,
                        count_acks_sent, count_nacks_received, count_acks_received,
                        count_prepares_sent, status_peer_node, status_bits[5:0]};

  pce_handshake #(
    .WIDTH (STATUS_WIDTH)
  ) u_status (
    .src_clk   (clk),
    .src_rst   (rst),
    .src_valid (1'b1),
    .src_ready (),
    .src_data  (status_word),
    .dst_clk   (ring_clk),
    .dst_rst   (ring_rst),
    .dst_valid (),
    .dst_data  (status_ring)
  );

endmodule
