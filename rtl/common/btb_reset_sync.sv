// Reset synchronizer: asserts at once, releases after two clock edges.
module btb_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1_n;
  logic stage2_n;

  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  // BYPASS
  // test_mode hands the pin straight through so that scan controls reset. The
  // mux is built from kit cells, because a mapped mux may add the redundant
  // term rst_in_n & stage2_n, which lets the raw reset reach the logic behind
  // the synchronizer while test_mode is low.
  logic test_mode_n;

  INVx1_ASAP7_75t_R u_test_mode_inv (
    .A (test_mode),
    .Y (test_mode_n)
  );

  AO22x1_ASAP7_75t_R u_bypass (
    .A1 (test_mode),
    .A2 (rst_in_n),
    .B1 (test_mode_n),
    .B2 (stage2_n),
    .Y  (rst_out_n)
  );

endmodule
