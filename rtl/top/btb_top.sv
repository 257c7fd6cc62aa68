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

  // Must equal the default of btb_way, which the top leaves as it is.
  localparam logic [3:0] PUB_ENTRIES = 4'(btb_pkg::WAY_BUFFER_ENTRIES);

  // RESETS
  // Only the synchronizers are asynchronous. The ways take a registered copy
  // of the core reset as their synchronous reset.
  logic core_reset_n;
  logic axi_reset_n;
  logic way_reset_n;

  btb_reset_sync u_core_reset (
    .clk       (clk),
    .rst_in_n  (rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  btb_reset_sync u_axi_reset (
    .clk       (axi_clk),
    .rst_in_n  (axi_rst_n),
    .test_mode (test_mode),
    .rst_out_n (axi_reset_n)
  );

  always_ff @(posedge clk) begin
    way_reset_n <= core_reset_n;
  end

  // SCAN
  // Chains are stitched after synthesis. Chain i runs through the top's
  // flops and then through chain i of each way in turn.
  logic [7:0] way0_scan_out;
  logic [7:0] way1_scan_out;
  logic [7:0] way2_scan_out;
  logic [7:0] way3_scan_out;

  assign scan_out = '0;

  // CONTROL REGISTERS
  logic        lookup_en;
  logic        update_en;
  logic        dir_en;
  logic [1:0]  policy_mode;
  logic        parity_inject;
  logic        invalidate_flag;
  logic        clear_flag;
  logic        busy;
  logic [9:0]  selector;
  logic [1:0]  epoch;
  logic [31:0] lookups;
  logic [31:0] hits;
  logic [31:0] holdoff_cycles;
  logic [31:0] updates;
  logic [31:0] allocs;
  logic [31:0] dropped;
  logic [31:0] parity_errors;

  btb_csr #(
    .PUB_ENTRIES (PUB_ENTRIES)
  ) u_csr (
    .axi_clk         (axi_clk),
    .rst_n           (axi_reset_n),
    .scan_en         (scan_en),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .lookup_en       (lookup_en),
    .update_en       (update_en),
    .dir_en          (dir_en),
    .policy_mode     (policy_mode),
    .parity_inject   (parity_inject),
    .invalidate_flag (invalidate_flag),
    .clear_flag      (clear_flag),
    .busy            (busy),
    .selector        (selector),
    .epoch           (epoch),
    .lookups         (lookups),
    .hits            (hits),
    .holdoff_cycles  (holdoff_cycles),
    .updates         (updates),
    .allocs          (allocs),
    .dropped         (dropped),
    .parity_errors   (parity_errors)
  );

  // SEQUENCING
  logic       run_next;
  logic       inv_req;
  logic       clear_recent;
  logic       clear_counters;
  logic       dir_sweep_done;
  logic [3:0] way_busy;
  logic       drained;
  logic       pipeline_empty;

  btb_control u_control (
    .clk             (clk),
    .rst_n           (core_reset_n),
    .invalidate_flag (invalidate_flag),
    .clear_flag      (clear_flag),
    .dir_sweep_done  (dir_sweep_done),
    .way_busy        (way_busy),
    .drained         (drained),
    .pipeline_empty  (pipeline_empty),
    .run_next        (run_next),
    .busy            (busy),
    .inv_req         (inv_req),
    .clear_recent    (clear_recent),
    .clear_counters  (clear_counters)
  );

  // FETCH
  logic [3:0]         holdoff_req;
  logic               dir_holdoff_req;
  logic               holdoff_cycle;
  logic               squash;
  logic               l1_valid;
  logic [47:2]        l1_addr;
  logic               l2_valid;
  logic [9:0]         l2_row;
  logic               l3_valid;
  logic [1:0]         l3_bank;
  logic               l4_valid;
  logic [BLOCK_W-1:0] l4_block;

  btb_fetch u_fetch (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .fetch_valid    (fetch_valid),
    .fetch_addr     (fetch_addr),
    .fetch_redirect (fetch_redirect),
    .fetch_ready    (fetch_ready),
    .run_next       (run_next),
    .holdoff        ((|holdoff_req) | dir_holdoff_req),
    .holdoff_cycle  (holdoff_cycle),
    .squash         (squash),
    .pipeline_empty (pipeline_empty),
    .l1_valid       (l1_valid),
    .l1_addr        (l1_addr),
    .l2_valid       (l2_valid),
    .l2_row         (l2_row),
    .l3_valid       (l3_valid),
    .l3_bank        (l3_bank),
    .l4_valid       (l4_valid),
    .l4_block       (l4_block)
  );

  // DIRECTION TABLE
  logic [DIR_ROW_W-1:0] dir_row;
  logic                 dir_update_valid;
  logic [9:0]           dir_update_row;
  logic [4:0]           dir_update_counter;
  logic                 dir_update_taken;
  logic [9:0]           dir_check_row;
  logic                 dir_check_waiting;
  logic [3:0]           dir_release;

  // Row bits 1:0 pick the bank, so that straight-line fetch moves from bank
  // to bank and leaves the other three free for the update buffer.
  btb_dir_table u_dir_table (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .scan_en        (scan_en),
    .sweep_done     (dir_sweep_done),
    .l1_valid       (l1_valid),
    .l1_bank        (l1_addr[6:5]),
    .l2_valid       (l2_valid),
    .l2_row         ({l2_row[1:0], l2_row[9:2]}),
    .l3_valid       (l3_valid),
    .l3_bank        (l3_bank),
    .dir_row        (dir_row),
    .update_valid   (dir_update_valid),
    .update_row     ({dir_update_row[1:0], dir_update_row[9:2]}),
    .update_counter (dir_update_counter),
    .update_taken   (dir_update_taken),
    .check_row      ({dir_check_row[1:0], dir_check_row[9:2]}),
    .check_waiting  (dir_check_waiting),
    .release_count  (dir_release),
    .holdoff_req    (dir_holdoff_req)
  );

  // WAYS
  logic [3:0]           ret_valid;
  logic [3:0]           ret_hit;
  logic [3:0]           ret_perr;
  logic [3:0]           ret_entry_valid;
  logic [3:0][1:0]      ret_age;
  logic [3:0]           ret_first;
  logic [3:0][1:0]      ret_slot_valid;
  logic [3:0][5:0]      ret_slot_offset;
  logic [3:0][3:0]      ret_slot_type;
  logic [3:0][3:0]      ret_slot_ctr;
  logic [3:0][85:0]     ret_slot_target;
  logic [3:0][2:0]      wu_release;
  logic [3:0]           wu_dropped;
  logic [3:0]           wu_valid;
  logic                 wu_alloc;
  logic [47:2]          wu_addr;
  logic [1:0]           wu_type;
  logic                 wu_taken;
  logic [TARGET_W-1:0]  wu_target;
  logic [1:0]           wu_stamp;
  logic                 wu_parity_inject;

  btb_way u_way0 (
    .clk              (clk),
    .rst_n            (way_reset_n),
    .way_id           (2'd0),
    .scan_en          (scan_en),
    .scan_in          (scan_in[7:0]),
    .scan_out         (way0_scan_out),
    .lkp_valid        (l1_valid),
    .lkp_addr         (l1_addr),
    .wu_valid         (wu_valid[0]),
    .wu_alloc         (wu_alloc),
    .wu_addr          (wu_addr),
    .wu_type          (wu_type),
    .wu_taken         (wu_taken),
    .wu_target        (wu_target),
    .wu_stamp         (wu_stamp),
    .wu_parity_inject (wu_parity_inject),
    .inv_req          (inv_req),
    .ret_valid        (ret_valid[0]),
    .ret_hit          (ret_hit[0]),
    .ret_perr         (ret_perr[0]),
    .ret_entry_valid  (ret_entry_valid[0]),
    .ret_age          (ret_age[0]),
    .ret_first        (ret_first[0]),
    .ret_slot_valid   (ret_slot_valid[0]),
    .ret_slot_offset  (ret_slot_offset[0]),
    .ret_slot_type    (ret_slot_type[0]),
    .ret_slot_ctr     (ret_slot_ctr[0]),
    .ret_slot_target  (ret_slot_target[0]),
    .wu_release       (wu_release[0]),
    .wu_dropped       (wu_dropped[0]),
    .holdoff_req      (holdoff_req[0]),
    .busy             (way_busy[0])
  );

  btb_way u_way1 (
    .clk              (clk),
    .rst_n            (way_reset_n),
    .way_id           (2'd1),
    .scan_en          (scan_en),
    .scan_in          (way0_scan_out),
    .scan_out         (way1_scan_out),
    .lkp_valid        (l1_valid),
    .lkp_addr         (l1_addr),
    .wu_valid         (wu_valid[1]),
    .wu_alloc         (wu_alloc),
    .wu_addr          (wu_addr),
    .wu_type          (wu_type),
    .wu_taken         (wu_taken),
    .wu_target        (wu_target),
    .wu_stamp         (wu_stamp),
    .wu_parity_inject (wu_parity_inject),
    .inv_req          (inv_req),
    .ret_valid        (ret_valid[1]),
    .ret_hit          (ret_hit[1]),
    .ret_perr         (ret_perr[1]),
    .ret_entry_valid  (ret_entry_valid[1]),
    .ret_age          (ret_age[1]),
    .ret_first        (ret_first[1]),
    .ret_slot_valid   (ret_slot_valid[1]),
    .ret_slot_offset  (ret_slot_offset[1]),
    .ret_slot_type    (ret_slot_type[1]),
    .ret_slot_ctr     (ret_slot_ctr[1]),
    .ret_slot_target  (ret_slot_target[1]),
    .wu_release       (wu_release[1]),
    .wu_dropped       (wu_dropped[1]),
    .holdoff_req      (holdoff_req[1]),
    .busy             (way_busy[1])
  );

  btb_way u_way2 (
    .clk              (clk),
    .rst_n            (way_reset_n),
    .way_id           (2'd2),
    .scan_en          (scan_en),
    .scan_in          (way1_scan_out),
    .scan_out         (way2_scan_out),
    .lkp_valid        (l1_valid),
    .lkp_addr         (l1_addr),
    .wu_valid         (wu_valid[2]),
    .wu_alloc         (wu_alloc),
    .wu_addr          (wu_addr),
    .wu_type          (wu_type),
    .wu_taken         (wu_taken),
    .wu_target        (wu_target),
    .wu_stamp         (wu_stamp),
    .wu_parity_inject (wu_parity_inject),
    .inv_req          (inv_req),
    .ret_valid        (ret_valid[2]),
    .ret_hit          (ret_hit[2]),
    .ret_perr         (ret_perr[2]),
    .ret_entry_valid  (ret_entry_valid[2]),
    .ret_age          (ret_age[2]),
    .ret_first        (ret_first[2]),
    .ret_slot_valid   (ret_slot_valid[2]),
    .ret_slot_offset  (ret_slot_offset[2]),
    .ret_slot_type    (ret_slot_type[2]),
    .ret_slot_ctr     (ret_slot_ctr[2]),
    .ret_slot_target  (ret_slot_target[2]),
    .wu_release       (wu_release[2]),
    .wu_dropped       (wu_dropped[2]),
    .holdoff_req      (holdoff_req[2]),
    .busy             (way_busy[2])
  );

  btb_way u_way3 (
    .clk              (clk),
    .rst_n            (way_reset_n),
    .way_id           (2'd3),
    .scan_en          (scan_en),
    .scan_in          (way2_scan_out),
    .scan_out         (way3_scan_out),
    .lkp_valid        (l1_valid),
    .lkp_addr         (l1_addr),
    .wu_valid         (wu_valid[3]),
    .wu_alloc         (wu_alloc),
    .wu_addr          (wu_addr),
    .wu_type          (wu_type),
    .wu_taken         (wu_taken),
    .wu_target        (wu_target),
    .wu_stamp         (wu_stamp),
    .wu_parity_inject (wu_parity_inject),
    .inv_req          (inv_req),
    .ret_valid        (ret_valid[3]),
    .ret_hit          (ret_hit[3]),
    .ret_perr         (ret_perr[3]),
    .ret_entry_valid  (ret_entry_valid[3]),
    .ret_age          (ret_age[3]),
    .ret_first        (ret_first[3]),
    .ret_slot_valid   (ret_slot_valid[3]),
    .ret_slot_offset  (ret_slot_offset[3]),
    .ret_slot_type    (ret_slot_type[3]),
    .ret_slot_ctr     (ret_slot_ctr[3]),
    .ret_slot_target  (ret_slot_target[3]),
    .wu_release       (wu_release[3]),
    .wu_dropped       (wu_dropped[3]),
    .holdoff_req      (holdoff_req[3]),
    .busy             (way_busy[3])
  );

  // UPDATE QUEUE
  logic update_accepted;
  logic alloc_accepted;

  btb_update_queue #(
    .WAY_CREDITS (PUB_ENTRIES)
  ) u_update_queue (
    .clk                (clk),
    .rst_n              (core_reset_n),
    .scan_en            (scan_en),
    .upd_valid          (upd_valid),
    .upd_ready          (upd_ready),
    .upd_pc             (upd_pc),
    .upd_alloc          (upd_alloc),
    .upd_way            (upd_way),
    .upd_victim         (upd_victim),
    .upd_type           (upd_type),
    .upd_taken          (upd_taken),
    .upd_target         (upd_target),
    .upd_slot           (upd_slot),
    .upd_weak           (upd_weak),
    .upd_dir_index      (upd_dir_index),
    .run_next           (run_next),
    .update_en          (update_en),
    .dir_en             (dir_en),
    .policy_mode        (policy_mode),
    .parity_inject      (parity_inject),
    .clear_recent       (clear_recent),
    .drained            (drained),
    .epoch              (epoch),
    .selector           (selector),
    .update_accepted    (update_accepted),
    .alloc_accepted     (alloc_accepted),
    .wu_valid           (wu_valid),
    .wu_alloc           (wu_alloc),
    .wu_addr            (wu_addr),
    .wu_type            (wu_type),
    .wu_taken           (wu_taken),
    .wu_target          (wu_target),
    .wu_stamp           (wu_stamp),
    .wu_parity_inject   (wu_parity_inject),
    .wu_release         (wu_release),
    .dir_update_valid   (dir_update_valid),
    .dir_update_row     (dir_update_row),
    .dir_update_counter (dir_update_counter),
    .dir_update_taken   (dir_update_taken),
    .dir_check_row      (dir_check_row),
    .dir_check_waiting  (dir_check_waiting),
    .dir_release        (dir_release)
  );

  // PREDICTION
  logic pred_perr;

  btb_predict u_predict (
    .clk              (clk),
    .rst_n            (core_reset_n),
    .lookup_en        (lookup_en),
    .dir_en           (dir_en),
    .epoch            (epoch),
    .l4_valid         (l4_valid),
    .l4_block         (l4_block),
    .dir_row          (dir_row),
    .squash           (squash),
    .redirect_ckpt    (fetch_redirect_ckpt),
    .redirect_prior   (fetch_redirect_prior),
    .redirect_cond    (fetch_redirect_cond),
    .redirect_taken   (fetch_redirect_taken),
    .ret_valid        (ret_valid),
    .ret_hit          (ret_hit),
    .ret_perr         (ret_perr),
    .ret_entry_valid  (ret_entry_valid),
    .ret_age          (ret_age),
    .ret_first        (ret_first),
    .ret_slot_valid   (ret_slot_valid),
    .ret_slot_offset  (ret_slot_offset),
    .ret_slot_type    (ret_slot_type),
    .ret_slot_ctr     (ret_slot_ctr),
    .ret_slot_target  (ret_slot_target),
    .pred_valid       (pred_valid),
    .pred_hit         (pred_hit),
    .pred_taken       (pred_taken),
    .pred_target      (pred_target),
    .pred_slot        (pred_slot),
    .pred_offset      (pred_offset),
    .pred_type        (pred_type),
    .pred_way         (pred_way),
    .pred_victim      (pred_victim),
    .pred_dir_index   (pred_dir_index),
    .pred_ckpt        (pred_ckpt),
    .pred_slot_valid  (pred_slot_valid),
    .pred_slot_offset (pred_slot_offset),
    .pred_slot_cond   (pred_slot_cond),
    .pred_slot_weak   (pred_slot_weak),
    .pred_perr        (pred_perr)
  );

  // STATISTICS
  btb_stats u_stats (
    .clk            (clk),
    .rst_n          (core_reset_n),
    .clear          (clear_counters),
    .lookup         (pred_valid),
    .hit            (pred_valid & pred_hit),
    .parity_error   (pred_valid & pred_perr),
    .holdoff        (holdoff_cycle),
    .update         (update_accepted),
    .alloc          (alloc_accepted),
    .dropped_way    (wu_dropped),
    .lookups        (lookups),
    .hits           (hits),
    .holdoff_cycles (holdoff_cycles),
    .updates        (updates),
    .allocs         (allocs),
    .dropped        (dropped),
    .parity_errors  (parity_errors)
  );

endmodule
