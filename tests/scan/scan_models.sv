// Clock gate and SRAM models for the gate-level scan simulation.

module ICGx1_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open;

  always_latch
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;

endmodule

// The x4 gate that drives each of release 2.1's partition SRAMs.
module ICGx4_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic open;

  always_latch
    if (!CLK)
      open = ENA | SE;

  assign GCLK = CLK & open;

endmodule

// SRAMS
// Read and write as the macros do. Shift leaves them idle.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] words [256];

  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in)
        words[addr_in] <= wd_in;
      rd_out <= words[addr_in];
    end

endmodule

module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] words [256];

  always_ff @(posedge clk)
    if (ce_in) begin
      if (we_in)
        words[addr_in] <= wd_in;
      rd_out <= words[addr_in];
    end

endmodule
