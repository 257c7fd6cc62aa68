// Fetch stage: takes lookups and redirects and carries their valid bits and blocks to L5.
module btb_fetch
  import btb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,

  // PINS
  input  logic               fetch_valid,
  input  logic [47:0]        fetch_addr,
  input  logic               fetch_redirect,
  output logic               fetch_ready,

  // CONTROL
  input  logic               run_next,      // neither sweep nor invalidation in the next cycle
  input  logic               holdoff,       // a buffer asked for a free cycle
  output logic               holdoff_cycle, // fetch_ready is low for a hold-off
  output logic               squash,        // a redirect is accepted in this cycle
  output logic               pipeline_empty,

  // STAGES
  output logic               l1_valid,
  output logic [47:2]        l1_addr,
  output logic               l2_valid,
  output logic [9:0]         l2_row,        // direction-table row
  output logic               l3_valid,
  output logic [1:0]         l3_bank,
  output logic               l4_valid,
  output logic [BLOCK_W-1:0] l4_block
);

  logic fetch_ready_q;
  logic accept;

  // READY
  // The synchronizer output gates the flop so that no lookup is taken on
  // the edge at which a core reset takes effect.
  assign fetch_ready = fetch_ready_q & rst_n;
  assign accept = fetch_valid & fetch_ready;
  assign squash = accept & fetch_redirect;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_ready_q <= 1'b0;
      holdoff_cycle <= 1'b0;
    end else begin
      fetch_ready_q <= run_next & !holdoff;
      holdoff_cycle <= run_next & holdoff;
    end
  end

  // L1
  always_ff @(posedge clk) begin
    if (accept) begin
      l1_addr <= fetch_addr[47:2];
    end
  end

  logic [BLOCK_W-1:0] l2_block;
  logic [BLOCK_W-1:0] l3_block;

  always_ff @(posedge clk) begin
    l2_block <= l1_addr[47:5];
    l3_block <= l2_block;
    l4_block <= l3_block;
  end

  assign l2_row = l2_block[9:0];
  assign l3_bank = l3_block[1:0];

  // VALID AND SQUASH
  // A redirect clears the four older lookups still inside the pipeline.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l1_valid <= 1'b0;
      l2_valid <= 1'b0;
      l3_valid <= 1'b0;
      l4_valid <= 1'b0;
    end else begin
      l1_valid <= accept;
      l2_valid <= l1_valid & !squash;
      l3_valid <= l2_valid & !squash;
      l4_valid <= l3_valid & !squash;
    end
  end

  assign pipeline_empty = !(l1_valid | l2_valid | l3_valid | l4_valid);

endmodule
