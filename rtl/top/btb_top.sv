// Prespa-BTB: four skewed way partitions, the direction table and the shared control.
module btb_top
  import btb_pkg::*;
(
  input  logic        clk,
  input  logic        axi_clk,
  input  logic        rst_n,
  input  logic        axi_rst_n,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [8:0]  scan_in,
  output logic [8:0]  scan_out,

  // WEST: FETCH
  input  logic        fetch_valid,
  input  logic [47:0] fetch_addr,
  input  logic        fetch_redirect,
  input  logic [3:0]  fetch_redirect_ckpt,
  input  logic        fetch_redirect_prior,
  input  logic        fetch_redirect_cond,
  input  logic        fetch_redirect_taken,
  output logic        fetch_ready,

  // EAST: PREDICTION
  output logic        pred_valid,
  output logic        pred_hit,
  output logic        pred_taken,
  output logic [47:0] pred_target,
  output logic        pred_slot,
  output logic [2:0]  pred_offset,
  output logic [1:0]  pred_type,
  output logic [1:0]  pred_way,
  output logic [1:0]  pred_victim,
  output logic [13:0] pred_dir_index,
  output logic [3:0]  pred_ckpt,
  output logic [1:0]  pred_slot_valid,
  output logic [5:0]  pred_slot_offset,
  output logic [1:0]  pred_slot_cond,
  output logic [1:0]  pred_slot_weak,

  // SOUTH: UPDATE
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [47:0] upd_pc,
  input  logic        upd_alloc,
  input  logic [1:0]  upd_way,
  input  logic [1:0]  upd_victim,
  input  logic [1:0]  upd_type,
  input  logic        upd_taken,
  input  logic [47:0] upd_target,
  input  logic        upd_slot,
  input  logic        upd_weak,
  input  logic [13:0] upd_dir_index,

  // SOUTH: AXI4-LITE
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp
);

endmodule
