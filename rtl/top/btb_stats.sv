// Statistics counters in the core clock domain, read directly by the register slave.
module btb_stats (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        clear,

  // EVENTS, all from flops
  input  logic        lookup,
  input  logic        hit,
  input  logic        parity_error,
  input  logic        holdoff,
  input  logic        update,
  input  logic        alloc,
  input  logic [3:0]  dropped_way,

  output logic [31:0] lookups,
  output logic [31:0] hits,
  output logic [31:0] holdoff_cycles,
  output logic [31:0] updates,
  output logic [31:0] allocs,
  output logic [31:0] dropped,
  output logic [31:0] parity_errors
);

  // The way pulses arrive from four partitions and are summed before the counter.
  logic [2:0] dropped_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_count <= '0;
    end else begin
      dropped_count <= 3'(dropped_way[0]) + 3'(dropped_way[1]) + 3'(dropped_way[2]) + 3'(dropped_way[3]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n | clear) begin
      lookups <= '0;
      hits <= '0;
      holdoff_cycles <= '0;
      updates <= '0;
      allocs <= '0;
      dropped <= '0;
      parity_errors <= '0;
    end else begin
      lookups <= lookups + 32'(lookup);
      hits <= hits + 32'(hit);
      holdoff_cycles <= holdoff_cycles + 32'(holdoff);
      updates <= updates + 32'(update);
      allocs <= allocs + 32'(alloc);
      dropped <= dropped + 32'(dropped_count);
      parity_errors <= parity_errors + 32'(parity_error);
    end
  end

endmodule
