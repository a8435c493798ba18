// Delta staging

module pce_staging (
  input  logic          clk,
  input  logic          rst,
  input  logic          scan_en,

  // Ingress writes
  input  logic          in_valid,
  input  logic [255:0]  in_flit,
  output logic          in_ready,
  output logic [9:0]    in_index,

  // Transmit reads
  input  logic          tx_req_valid,
  output logic          tx_req_ready,
  input  logic [9:0]    tx_req_start,
  input  logic [8:0]    tx_req_count,
  input  logic          tx_abort,
  output logic          tx_flit_valid,
  output logic [255:0]  tx_flit,
  input  logic          tx_flit_ready,

  // Commit drain reads
  input  logic          dr_req_valid,
  output logic          dr_req_ready,
  input  logic [8:0]    dr_req_count,
  output logic          dr_flit_valid,
  output logic [255:0]  dr_flit,
  input  logic          dr_flit_ready,

  // Peer staging
  input  logic          pw_valid,
  input  logic [8:0]    pw_index,
  input  logic [255:0]  pw_flit,
  input  logic          pr_req_valid,
  output logic          pr_req_ready,
  input  logic [8:0]    pr_req_start,
  input  logic [7:0]    pr_req_count,
  output logic [6:0]    pr_block,
  input  logic [6:0]    pr_block_next,
  output logic          pr_flit_valid,
  output logic [255:0]  pr_flit,
  input  logic          pr_flit_ready,

  // Drain start and ring release
  input  logic [9:0]    dr_req_start,
  input  logic [10:0]   local_free_ptr
);

  // Read queue sizes
  // Transmit and drain hold more than 4 flits beyond the 3-cycle read latency, so a
  // one-cycle pause of their reader never costs a rotation slot.
  localparam int TX_DEPTH = 8;
  localparam int DR_DEPTH = 8;
  localparam int PR_DEPTH = 4;

  logic [1:0]    slot;

  logic          local_ce    [4];
  logic          local_we    [4];
  logic [7:0]    local_addr  [4];
  logic [255:0]  local_rdata [4];

  logic [10:0]   write_pointer;
  logic [10:0]   free_pointer;
  logic [10:0]   write_pointer_plus;
  logic          local_full;
  logic          local_almost_full;
  logic          local_write;
  logic          ready_q;
  logic          full_next;
  logic [1:0]    write_bank_next;
  logic [1:0]    slot_offset_next;

  logic          tx_pending;
  logic [9:0]    tx_pending_start;
  logic [8:0]    tx_pending_count;
  logic          tx_active;
  logic [9:0]    tx_pointer;
  logic [8:0]    tx_remaining;
  logic          tx_read;
  logic          tx_last_read;
  logic [1:0]    tx_inflight;
  logic [3:0]    tx_used;
  logic [2:0]    tx_head;
  logic [2:0]    tx_tail;
  logic [3:0]    tx_stored;
  logic          tx_pop;
  logic [255:0]  tx_return;
  logic [TX_DEPTH-1:0][255:0] tx_queue;

  logic          dr_pending;
  logic [9:0]    dr_pending_start;
  logic [8:0]    dr_pending_count;
  logic          dr_active;
  logic [9:0]    dr_pointer;
  logic [8:0]    dr_remaining;
  logic          dr_read;
  logic          dr_last_read;
  logic [1:0]    dr_inflight;
  logic [3:0]    dr_used;
  logic [2:0]    dr_head;
  logic [2:0]    dr_tail;
  logic [3:0]    dr_stored;
  logic          dr_pop;
  logic [255:0]  dr_return;
  logic [DR_DEPTH-1:0][255:0] dr_queue;

  logic          peer_ce    [2];
  logic          peer_we    [2];
  logic [7:0]    peer_addr  [2];
  logic [255:0]  peer_rdata [2];

  logic          pr_pending;
  logic [8:0]    pr_pending_start;
  logic [7:0]    pr_pending_count;
  logic          pr_active;
  logic [8:0]    pr_pointer;
  logic [7:0]    pr_remaining;
  logic          pr_read;
  logic          pr_last_read;
  logic [1:0]    pr_inflight;
  logic [1:0]    pr_inflight_bank;
  logic [2:0]    pr_used;
  logic [1:0]    pr_head;
  logic [1:0]    pr_tail;
  logic [2:0]    pr_stored;
  logic          pr_pop;
  logic [255:0]  pr_return;
  logic [PR_DEPTH-1:0][255:0] pr_queue;

  // Count the rotation slot
  // In slot t bank t serves transmit, bank t+1 the drain and banks t+2 and t+3 ingress.
  always_ff @(posedge clk) begin
    if (rst) begin
      slot <= 2'd0;
    end else begin
      slot <= slot + 2'd1;
    end
  end

  // Accept ingress flits in their own slots
  assign local_write = in_valid && ready_q;
  assign in_ready = ready_q;
  assign in_index = write_pointer[9:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 11'd0;
    end else if (local_write) begin
      write_pointer <= write_pointer_plus;
    end
  end

  // Register the free pointer
  // A late free pointer only makes the ring look fuller, so the extra cycle is safe and
  // keeps the table's logic out of the ingress ready path.
  always_ff @(posedge clk) begin
    if (rst) begin
      free_pointer <= 11'd0;
    end else begin
      free_pointer <= local_free_ptr;
    end
  end

  // Compare the pointers for a full ring
  assign write_pointer_plus = write_pointer + 11'd1;
  assign local_full = (write_pointer[9:0] == free_pointer[9:0]) && (write_pointer[10] != free_pointer[10]);
  assign local_almost_full = (write_pointer_plus[9:0] == free_pointer[9:0]) && (write_pointer_plus[10] != free_pointer[10]);

  // Decide the next cycle's ingress ready
  assign full_next = local_full || (local_write && local_almost_full);
  assign write_bank_next = write_pointer[1:0] + {1'b0, local_write};
  assign slot_offset_next = write_bank_next - slot - 2'd1;

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= !full_next && slot_offset_next[1];
    end
  end

  // Accept a transmit request behind the active one
  assign tx_req_ready = !tx_pending && !tx_abort;
  assign tx_read = tx_active && (tx_pointer[1:0] == slot) && (tx_used < 4'(TX_DEPTH)) && !tx_abort;
  assign tx_last_read = tx_read && (tx_remaining == 9'd1);

  always_ff @(posedge clk) begin
    if (rst || tx_abort) begin
      tx_pending <= 1'b0;
      tx_active  <= 1'b0;
    end else begin
      if (tx_req_valid && tx_req_ready) begin
        tx_pending <= 1'b1;
      end else if (!tx_active || tx_last_read) begin
        tx_pending <= 1'b0;
      end
      if (tx_pending && (!tx_active || tx_last_read)) begin
        tx_active <= 1'b1;
      end else if (tx_last_read) begin
        tx_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (tx_req_valid && tx_req_ready) begin
      tx_pending_start <= tx_req_start;
      tx_pending_count <= tx_req_count;
    end
  end

  always_ff @(posedge clk) begin
    if (tx_pending && (!tx_active || tx_last_read)) begin
      tx_pointer   <= tx_pending_start;
      tx_remaining <= tx_pending_count;
    end else if (tx_read) begin
      tx_pointer   <= tx_pointer + 10'd1;
      tx_remaining <= tx_remaining - 9'd1;
    end
  end

  // Accept a drain request behind the active one
  // A request that starts in another bank waits up to 3 cycles for its slot.
  assign dr_req_ready = !dr_pending;
  assign dr_read = dr_active && (dr_pointer[1:0] == slot + 2'd1) && (dr_used < 4'(DR_DEPTH));
  assign dr_last_read = dr_read && (dr_remaining == 9'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      dr_pending <= 1'b0;
      dr_active  <= 1'b0;
    end else begin
      if (dr_req_valid && dr_req_ready) begin
        dr_pending <= 1'b1;
      end else if (!dr_active || dr_last_read) begin
        dr_pending <= 1'b0;
      end
      if (dr_pending && (!dr_active || dr_last_read)) begin
        dr_active <= 1'b1;
      end else if (dr_last_read) begin
        dr_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (dr_req_valid && dr_req_ready) begin
      dr_pending_start <= dr_req_start;
      dr_pending_count <= dr_req_count;
    end
  end

  always_ff @(posedge clk) begin
    if (dr_pending && (!dr_active || dr_last_read)) begin
      dr_pointer   <= dr_pending_start;
      dr_remaining <= dr_pending_count;
    end else if (dr_read) begin
      dr_pointer   <= dr_pointer + 10'd1;
      dr_remaining <= dr_remaining - 9'd1;
    end
  end

  // Drive the local banks by slot
  for (genvar b = 0; b < 4; b++) begin : g_local_control
    assign local_ce[b] = (tx_read && (tx_pointer[1:0] == 2'(b)))
                      || (dr_read && (dr_pointer[1:0] == 2'(b)))
                      || (local_write && (write_pointer[1:0] == 2'(b)));
    assign local_we[b] = local_write && (write_pointer[1:0] == 2'(b));
    assign local_addr[b] = (slot == 2'(b)) ? tx_pointer[9:2]
                         : (slot + 2'd1 == 2'(b)) ? dr_pointer[9:2]
                         : write_pointer[9:2];
  end

  pce_sram_256x128 u_local_bank0_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (local_ce[0]),
    .we      (local_we[0]),
    .addr    (local_addr[0]),
    .wdata   (in_flit[127:0]),
    .rdata   (local_rdata[0][127:0])
  );

  pce_sram_256x128 u_local_bank0_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (local_ce[0]),
    .we      (local_we[0]),
    .addr    (local_addr[0]),
    .wdata   (in_flit[255:128]),
    .rdata   (local_rdata[0][255:128])
  );

  pce_sram_256x128 u_local_bank1_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (local_ce[1]),
    .we      (local_we[1]),
    .addr    (local_addr[1]),
    .wdata   (in_flit[127:0]),
    .rdata   (local_rdata[1][127:0])
  );

  pce_sram_256x128 u_local_bank1_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (local_ce[1]),
    .we      (local_we[1]),
    .addr    (local_addr[1]),
    .wdata   (in_flit[255:128]),
    .rdata   (local_rdata[1][255:128])
  );

  pce_sram_256x128 u_local_bank2_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (local_ce[2]),
    .we      (local_we[2]),
    .addr    (local_addr[2]),
    .wdata   (in_flit[127:0]),
    .rdata   (local_rdata[2][127:0])
  );

  pce_sram_256x128 u_local_bank2_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (local_ce[2]),
    .we      (local_we[2]),
    .addr    (local_addr[2]),
    .wdata   (in_flit[255:128]),
    .rdata   (local_rdata[2][255:128])
  );

  pce_sram_256x128 u_local_bank3_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (local_ce[3]),
    .we      (local_we[3]),
    .addr    (local_addr[3]),
    .wdata   (in_flit[127:0]),
    .rdata   (local_rdata[3][127:0])
  );

  pce_sram_256x128 u_local_bank3_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (local_ce[3]),
    .we      (local_we[3]),
    .addr    (local_addr[3]),
    .wdata   (in_flit[255:128]),
    .rdata   (local_rdata[3][255:128])
  );

  // Follow reads to their return two cycles later
  always_ff @(posedge clk) begin
    if (rst || tx_abort) begin
      tx_inflight <= 2'b00;
    end else begin
      tx_inflight <= {tx_inflight[0], tx_read};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      dr_inflight <= 2'b00;
    end else begin
      dr_inflight <= {dr_inflight[0], dr_read};
    end
  end

  // Select returning data by slot
  assign tx_return = local_rdata[slot + 2'd2];
  assign dr_return = local_rdata[slot + 2'd3];

  // Queue transmit flits
  assign tx_flit_valid = (tx_stored != 4'd0);
  assign tx_flit = tx_queue[tx_head];
  assign tx_pop = tx_flit_valid && tx_flit_ready;

  always_ff @(posedge clk) begin
    if (rst || tx_abort) begin
      tx_head   <= 3'd0;
      tx_tail   <= 3'd0;
      tx_stored <= 4'd0;
      tx_used   <= 4'd0;
    end else begin
      if (tx_inflight[1]) begin
        tx_tail <= tx_tail + 3'd1;
      end
      if (tx_pop) begin
        tx_head <= tx_head + 3'd1;
      end
      tx_stored <= tx_stored + {3'd0, tx_inflight[1]} - {3'd0, tx_pop};
      tx_used   <= tx_used + {3'd0, tx_read} - {3'd0, tx_pop};
    end
  end

  for (genvar i = 0; i < TX_DEPTH; i++) begin : g_tx_entry
    logic entry_clk;

    pce_clock_gate u_gate (
      .clk         (clk),
      .enable      (tx_inflight[1] && (tx_tail == 3'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [255:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= tx_return;
    end

    assign tx_queue[i] = entry;
  end

  // Queue drained flits
  assign dr_flit_valid = (dr_stored != 4'd0);
  assign dr_flit = dr_queue[dr_head];
  assign dr_pop = dr_flit_valid && dr_flit_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      dr_head   <= 3'd0;
      dr_tail   <= 3'd0;
      dr_stored <= 4'd0;
      dr_used   <= 4'd0;
    end else begin
      if (dr_inflight[1]) begin
        dr_tail <= dr_tail + 3'd1;
      end
      if (dr_pop) begin
        dr_head <= dr_head + 3'd1;
      end
      dr_stored <= dr_stored + {3'd0, dr_inflight[1]} - {3'd0, dr_pop};
      dr_used   <= dr_used + {3'd0, dr_read} - {3'd0, dr_pop};
    end
  end

  for (genvar i = 0; i < DR_DEPTH; i++) begin : g_dr_entry
    logic entry_clk;

    pce_clock_gate u_gate (
      .clk         (clk),
      .enable      (dr_inflight[1] && (dr_tail == 3'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [255:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= dr_return;
    end

    assign dr_queue[i] = entry;
  end

  // Accept a replay request behind the active one
  // The writer never stalls, so a replay read waits while its bank is written.
  assign pr_req_ready = !pr_pending;
  assign pr_read = pr_active && (pr_used < 3'(PR_DEPTH)) && !(pw_valid && (pw_index[0] == pr_pointer[0]));
  assign pr_last_read = pr_read && (pr_remaining == 8'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      pr_pending <= 1'b0;
      pr_active  <= 1'b0;
    end else begin
      if (pr_req_valid && pr_req_ready) begin
        pr_pending <= 1'b1;
      end else if (!pr_active || pr_last_read) begin
        pr_pending <= 1'b0;
      end
      if (pr_pending && (!pr_active || pr_last_read)) begin
        pr_active <= 1'b1;
      end else if (pr_last_read) begin
        pr_active <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (pr_req_valid && pr_req_ready) begin
      pr_pending_start <= pr_req_start;
      pr_pending_count <= pr_req_count;
    end
  end

  always_ff @(posedge clk) begin
    if (pr_pending && (!pr_active || pr_last_read)) begin
      pr_pointer   <= pr_pending_start;
      pr_remaining <= pr_pending_count;
    end else if (pr_read) begin
      pr_pointer   <= (pr_pointer[1:0] == 2'd3) ? {pr_block_next, 2'd0} : pr_pointer + 9'd1;
      pr_remaining <= pr_remaining - 8'd1;
    end
  end

  // Follow the record's chain of four-beat blocks
  assign pr_block = pr_pointer[8:2];

  // Drive the peer banks, writer first
  for (genvar b = 0; b < 2; b++) begin : g_peer_control
    logic write;

    assign write = pw_valid && (pw_index[0] == 1'(b));
    assign peer_ce[b] = write || (pr_read && (pr_pointer[0] == 1'(b)));
    assign peer_we[b] = write;
    assign peer_addr[b] = write ? pw_index[8:1] : pr_pointer[8:1];
  end

  pce_sram_256x128 u_peer_bank0_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (peer_ce[0]),
    .we      (peer_we[0]),
    .addr    (peer_addr[0]),
    .wdata   (pw_flit[127:0]),
    .rdata   (peer_rdata[0][127:0])
  );

  pce_sram_256x128 u_peer_bank0_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (peer_ce[0]),
    .we      (peer_we[0]),
    .addr    (peer_addr[0]),
    .wdata   (pw_flit[255:128]),
    .rdata   (peer_rdata[0][255:128])
  );

  pce_sram_256x128 u_peer_bank1_lo (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (peer_ce[1]),
    .we      (peer_we[1]),
    .addr    (peer_addr[1]),
    .wdata   (pw_flit[127:0]),
    .rdata   (peer_rdata[1][127:0])
  );

  pce_sram_256x128 u_peer_bank1_hi (
    .clk     (clk),
    .scan_en (scan_en),
    .ce      (peer_ce[1]),
    .we      (peer_we[1]),
    .addr    (peer_addr[1]),
    .wdata   (pw_flit[255:128]),
    .rdata   (peer_rdata[1][255:128])
  );

  // Follow replay reads and their banks
  always_ff @(posedge clk) begin
    if (rst) begin
      pr_inflight <= 2'b00;
    end else begin
      pr_inflight <= {pr_inflight[0], pr_read};
    end
  end

  always_ff @(posedge clk) begin
    pr_inflight_bank <= {pr_inflight_bank[0], pr_pointer[0]};
  end

  assign pr_return = peer_rdata[pr_inflight_bank[1]];

  // Queue replayed flits
  assign pr_flit_valid = (pr_stored != 3'd0);
  assign pr_flit = pr_queue[pr_head];
  assign pr_pop = pr_flit_valid && pr_flit_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      pr_head   <= 2'd0;
      pr_tail   <= 2'd0;
      pr_stored <= 3'd0;
      pr_used   <= 3'd0;
    end else begin
      if (pr_inflight[1]) begin
        pr_tail <= pr_tail + 2'd1;
      end
      if (pr_pop) begin
        pr_head <= pr_head + 2'd1;
      end
      pr_stored <= pr_stored + {2'd0, pr_inflight[1]} - {2'd0, pr_pop};
      pr_used   <= pr_used + {2'd0, pr_read} - {2'd0, pr_pop};
    end
  end

  for (genvar i = 0; i < PR_DEPTH; i++) begin : g_pr_entry
    logic entry_clk;

    pce_clock_gate u_gate (
      .clk         (clk),
      .enable      (pr_inflight[1] && (pr_tail == 2'(i))),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    logic [255:0] entry;

    always_ff @(posedge entry_clk) begin
      entry <= pr_return;
    end

    assign pr_queue[i] = entry;
  end

endmodule
