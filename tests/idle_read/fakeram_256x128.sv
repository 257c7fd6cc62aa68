// Behavioural 256x128 single-port SRAM behind a closed clock gate: holds the last word when not enabled.
module fakeram_256x128 (
  input  logic         clk,
  input  logic         ce_in,
  input  logic         we_in,
  input  logic [7:0]   addr_in,
  input  logic [127:0] wd_in,
  output logic [127:0] rd_out
);

  logic [127:0] mem [256];

  // An unknown enable still reads X, as in the kit's model, so that the two
  // runs differ only on clean idle edges.
  always_ff @(posedge clk) begin
    if (ce_in === 1'b1) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

endmodule
