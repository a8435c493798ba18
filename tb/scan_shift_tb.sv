// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MAX_CYCLES = 8192;
  localparam int MIN_COMPARED = 128;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic         wr_valid;
  logic         wr_ready;
  logic         wr_first;
  logic [31:0]  wr_stripe;
  logic [7:0]   wr_coef;
  logic [7:0]   wr_beats;
  logic [7:0]   wr_tag;
  logic [255:0] wr_old;
  logic [255:0] wr_new;
  logic         lnk_ready;
  logic         lnk_up;
  logic         lnk_tx_valid;
  logic         lnk_tx_ctrl;
  logic [255:0] lnk_tx_flit;
  logic         lnk_tx_credit;
  logic         lnk_rx_valid;
  logic         lnk_rx_ctrl;
  logic [255:0] lnk_rx_flit;
  logic         lnk_rx_credit;
  logic         pu_valid;
  logic         pu_ready;
  logic [255:0] pu_data;
  logic [63:0]  pu_tag;
  logic         pu_done_valid;
  logic [7:0]   pu_done_record;
  logic [47:0]  ring_in_frame;
  logic [47:0]  ring_out_frame;
  logic         scan_en;
  logic [15:0]  scan_in;
  wire  [15:0]  scan_out;

  logic [CHAINS-1:0] shifted_in [MAX_CYCLES];
  logic [CHAINS-1:0] shifted_out [MAX_CYCLES];
  integer cycles;
  integer scan_flops;
  integer seed;
  integer lengths [CHAINS];
  integer total;
  integer shortest;
  integer longest;
  integer failures;
  integer unknown;
  integer ones;

  pce dut (.*);

  // Find the lag at which a chain's output repeats its input
  // A chain of L flops shifts a bit out L edges after it went in, inverted when L is odd, because SDFH has only QN.
  // Returns 0 when no lag matches the rest of the run.
  function automatic integer chain_lag(input integer chain);
    integer lag;
    integer t;
    logic agrees;
    for (lag = 1; lag <= cycles - MIN_COMPARED; lag = lag + 1) begin
      agrees = 1'b1;
      for (t = lag; t < cycles && agrees; t = t + 1) begin
        if (shifted_out[t][chain] !== (shifted_in[t - lag][chain] ^ lag[0])) begin
          agrees = 1'b0;
        end
      end
      if (agrees) begin
        return lag;
      end
    end
    return 0;
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("scan_flops=%d", scan_flops)) begin
      $display("scan_sim: FAIL, +cycles and +scan_flops are required");
      $fatal(1, "missing plusargs");
    end
    if (cycles > MAX_CYCLES || cycles <= MIN_COMPARED) begin
      $display("scan_sim: FAIL, %0d cycles is outside %0d to %0d", cycles, MIN_COMPARED + 1, MAX_CYCLES);
      $fatal(1, "bad cycle count");
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end

    // Hold the functional inputs quiet and both domains in reset
    wr_valid = 1'b0;
    wr_first = 1'b0;
    wr_stripe = 32'd0;
    wr_coef = 8'd0;
    wr_beats = 8'd0;
    wr_tag = 8'd0;
    wr_old = '0;
    wr_new = '0;
    lnk_up = 1'b0;
    lnk_tx_credit = 1'b0;
    lnk_rx_valid = 1'b0;
    lnk_rx_ctrl = 1'b0;
    lnk_rx_flit = '0;
    pu_ready = 1'b0;
    pu_done_valid = 1'b0;
    pu_done_record = 8'd0;
    ring_in_frame = 48'd0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    scan_en = 1'b1;
    scan_in = 16'd0;
    $display("scan_sim: shifting %0d cycles with scan_en high, %0d scan flops expected", cycles, scan_flops);

    // Shift a random pattern into every chain
    // Each chain's input changes about once in 32 cycles, so few flops toggle in a cycle and the functional logic
    // stays quiet. The runs are of random length, so the output lines up with the input only at the chain's length.
    // Both clocks run at the shift rate in phase, so the lockup latch passes the ring bit in the low phase.
    for (integer t = 0; t < cycles; t = t + 1) begin
      for (integer chain = 0; chain < CHAINS; chain = chain + 1) begin
        if (($random(seed) & 31) == 0) begin
          scan_in[chain] = ~scan_in[chain];
        end
      end
      shifted_in[t] = scan_in;
      #4;
      shifted_out[t] = scan_out;
      #1;
      clk = 1'b1;
      ring_clk = 1'b1;
      #5;
      clk = 1'b0;
      ring_clk = 1'b0;
      if (t % 500 == 0) begin
        $display("scan_sim: cycle %0d", t);
      end
    end

    // Measure each chain
    failures = 0;
    total = 0;
    shortest = cycles;
    longest = 0;
    for (integer chain = 0; chain < CHAINS; chain = chain + 1) begin
      lengths[chain] = chain_lag(chain);
      if (lengths[chain] == 0) begin
        unknown = 0;
        ones = 0;
        for (integer t = cycles - MIN_COMPARED; t < cycles; t = t + 1) begin
          unknown = unknown + ($isunknown(shifted_out[t][chain]) ? 1 : 0);
          ones = ones + (shifted_out[t][chain] === 1'b1 ? 1 : 0);
        end
        $display("scan_sim: chain %0d FAIL, the pattern did not come out of scan_out[%0d], which gave %0d ones and %0d unknown bits in the last %0d cycles",
                 chain, chain, ones, unknown, MIN_COMPARED);
        failures = failures + 1;
      end else begin
        $display("scan_sim: chain %0d ok, %0d flops, %0d bits compared", chain, lengths[chain],
                 cycles - lengths[chain]);
        total = total + lengths[chain];
        shortest = lengths[chain] < shortest ? lengths[chain] : shortest;
        longest = lengths[chain] > longest ? lengths[chain] : longest;
      end
    end

    // Judge the chains together
    if (failures == 0 && total != scan_flops) begin
      $display("scan_sim: FAIL, the chains hold %0d flops, the netlist %0d", total, scan_flops);
      failures = failures + 1;
    end
    if (failures == 0 && (longest - shortest) * 10 > longest) begin
      $display("scan_sim: FAIL, lengths %0d to %0d differ by more than 10%%", shortest, longest);
      failures = failures + 1;
    end
    if (failures == 0) begin
      $display("TARGET scan-sim PASS %0d chains of %0d to %0d flops shift a %0d-cycle pattern, %0d of %0d scan flops",
               CHAINS, shortest, longest, cycles, total, scan_flops);
      $finish;
    end
    if (failures == 1) begin
      $display("TARGET scan-sim FAIL 1 failed check, see the line above");
    end else begin
      $display("TARGET scan-sim FAIL %0d failed checks, see the lines above", failures);
    end
    $fatal(1, "scan shift failed");
  end

endmodule
