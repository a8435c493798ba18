// SRAM wrappers with free registered read data

// The read data is a register loaded with a free value every cycle. The flow
// gives each reader of an undriven net a free value of its own, so the
// register is what lets every reader and a property see the same word.
module pce_sram_256x34 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [33:0]   wdata,
  output logic [33:0]   rdata
);

  logic [33:0] free_data;

  always_ff @(posedge clk) begin
    rdata <= free_data;
  end

endmodule

module pce_sram_256x64 (
  input  logic          clk,
  input  logic          scan_en,
  input  logic          ce,
  input  logic          we,
  input  logic [7:0]    addr,
  input  logic [63:0]   wdata,
  output logic [63:0]   rdata
);

  logic [63:0] free_data;

  always_ff @(posedge clk) begin
    rdata <= free_data;
  end

endmodule
