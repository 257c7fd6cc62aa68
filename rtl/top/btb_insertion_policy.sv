// Epoch counter, policy selector and the insertion stamp of each allocation.
module btb_insertion_policy (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       allocate,     // an allocation is decided in this cycle
  input  logic [9:0] set,          // block address bits 9:0 of that allocation
  input  logic [1:0] policy_mode,  // 1 forces A, 2 forces B, else the selector
  output logic [1:0] epoch,
  output logic [1:0] alloc_stamp,
  output logic [9:0] selector
);

  localparam logic [9:0] SELECTOR_RESET = 10'd512;

  logic [5:0] alloc_count;
  logic       sampled_a;
  logic       sampled_b;
  logic       selector_b;
  logic       use_b;

  // POLICY
  assign sampled_a = set[9:5] == set[4:0];
  assign sampled_b = set[9:5] == ~set[4:0];

  always_comb begin
    case (policy_mode)
      2'd1:    selector_b = 1'b0;
      2'd2:    selector_b = 1'b1;
      default: selector_b = selector[9];
    endcase
  end

  // Policy B stamps a new entry two epochs back, so it is evicted first
  // unless a later update touches it.
  assign use_b = sampled_b | (!sampled_a & selector_b);
  assign alloc_stamp = use_b ? epoch - 2'd2 : epoch;

  // EPOCH
  // The allocation that completes a group is stamped with the old epoch.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      alloc_count <= '0;
      epoch <= '0;
    end else if (allocate) begin
      alloc_count <= alloc_count + 6'd1;
      if (alloc_count == 6'd63) begin
        epoch <= epoch + 2'd1;
      end
    end
  end

  // SELECTOR
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      selector <= SELECTOR_RESET;
    end else if (allocate & sampled_a & (selector != 10'd1023)) begin
      selector <= selector + 10'd1;
    end else if (allocate & sampled_b & (selector != 10'd0)) begin
      selector <= selector - 10'd1;
    end
  end

endmodule
