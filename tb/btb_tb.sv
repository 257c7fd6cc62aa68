`timescale 1ns/1ps
// Self-checking top-level testbench of Prespa-BTB.
module btb_tb;
  import btb_pkg::*;
  import btb_model_pkg::*;
  import btb_random_pkg::*;
  import btb_program_pkg::*;
  import btb_frontend_pkg::*;

  // CLOCKS AND RESETS
  real  period_ns;
  logic clk;
  logic axi_clk;
  logic rst_n;
  logic axi_rst_n;

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    axi_clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // DESIGN
  logic        fetch_valid;
  logic [47:0] fetch_addr;
  logic        fetch_redirect;
  logic [3:0]  fetch_redirect_ckpt;
  logic        fetch_redirect_prior;
  logic        fetch_redirect_cond;
  logic        fetch_redirect_taken;
  logic        fetch_ready;
  logic        pred_valid;
  logic        pred_hit;
  logic        pred_taken;
  logic [47:0] pred_target;
  logic        pred_slot;
  logic [2:0]  pred_offset;
  logic [1:0]  pred_type;
  logic [1:0]  pred_way;
  logic [1:0]  pred_victim;
  logic [13:0] pred_dir_index;
  logic [3:0]  pred_ckpt;
  logic [1:0]  pred_slot_valid;
  logic [5:0]  pred_slot_offset;
  logic [1:0]  pred_slot_cond;
  logic [1:0]  pred_slot_weak;
  logic        upd_valid;
  logic        upd_ready;
  logic [47:0] upd_pc;
  logic        upd_alloc;
  logic [1:0]  upd_way;
  logic [1:0]  upd_victim;
  logic [1:0]  upd_type;
  logic        upd_taken;
  logic [47:0] upd_target;
  logic        upd_slot;
  logic        upd_weak;
  logic [13:0] upd_dir_index;
  logic        axi_awvalid;
  logic        axi_awready;
  logic [11:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [11:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;
  logic [8:0]  scan_out;

  btb_top dut (
    .clk                  (clk),
    .axi_clk              (axi_clk),
    .rst_n                (rst_n),
    .axi_rst_n            (axi_rst_n),
    .scan_en              (1'b0),
    .test_mode            (1'b0),
    .scan_in              (9'd0),
    .scan_out             (scan_out),
    .fetch_valid          (fetch_valid),
    .fetch_addr           (fetch_addr),
    .fetch_redirect       (fetch_redirect),
    .fetch_redirect_ckpt  (fetch_redirect_ckpt),
    .fetch_redirect_prior (fetch_redirect_prior),
    .fetch_redirect_cond  (fetch_redirect_cond),
    .fetch_redirect_taken (fetch_redirect_taken),
    .fetch_ready          (fetch_ready),
    .pred_valid           (pred_valid),
    .pred_hit             (pred_hit),
    .pred_taken           (pred_taken),
    .pred_target          (pred_target),
    .pred_slot            (pred_slot),
    .pred_offset          (pred_offset),
    .pred_type            (pred_type),
    .pred_way             (pred_way),
    .pred_victim          (pred_victim),
    .pred_dir_index       (pred_dir_index),
    .pred_ckpt            (pred_ckpt),
    .pred_slot_valid      (pred_slot_valid),
    .pred_slot_offset     (pred_slot_offset),
    .pred_slot_cond       (pred_slot_cond),
    .pred_slot_weak       (pred_slot_weak),
    .upd_valid            (upd_valid),
    .upd_ready            (upd_ready),
    .upd_pc               (upd_pc),
    .upd_alloc            (upd_alloc),
    .upd_way              (upd_way),
    .upd_victim           (upd_victim),
    .upd_type             (upd_type),
    .upd_taken            (upd_taken),
    .upd_target           (upd_target),
    .upd_slot             (upd_slot),
    .upd_weak             (upd_weak),
    .upd_dir_index        (upd_dir_index),
    .axi_awvalid          (axi_awvalid),
    .axi_awready          (axi_awready),
    .axi_awaddr           (axi_awaddr),
    .axi_wvalid           (axi_wvalid),
    .axi_wready           (axi_wready),
    .axi_wdata            (axi_wdata),
    .axi_wstrb            (axi_wstrb),
    .axi_bvalid           (axi_bvalid),
    .axi_bready           (axi_bready),
    .axi_bresp            (axi_bresp),
    .axi_arvalid          (axi_arvalid),
    .axi_arready          (axi_arready),
    .axi_araddr           (axi_araddr),
    .axi_rvalid           (axi_rvalid),
    .axi_rready           (axi_rready),
    .axi_rdata            (axi_rdata),
    .axi_rresp            (axi_rresp)
  );

  // BENCH STATE
  localparam int RING = 1024;
  localparam int MANUAL_TAG = 1000000;
  localparam int MODE_IDLE = 0;
  localparam int MODE_ENGINE = 1;
  localparam int MODE_MANUAL = 2;

  // counter registers in address order from LOOKUPS
  localparam int N_COUNTERS = 7;
  localparam int R_LOOKUPS = 0;
  localparam int R_HITS = 1;
  localparam int R_HOLDOFF = 2;
  localparam int R_UPDATES = 3;
  localparam int R_ALLOCS = 4;
  localparam int R_DROPPED = 5;
  localparam int R_PERR = 6;

  // sweep states
  localparam int S_NORMAL = 0;
  localparam int S_RESET = 1;
  localparam int S_RESET_SWEEP = 2;
  localparam int S_INV_WAIT = 3;
  localparam int S_INV_SWEEP = 4;

  string       test_name;
  int          seed;
  int          errors;
  int          cycle;
  int          max_cycles;
  event        cycle_done;
  event        sample_now;

  btb_model    model;
  btb_random   rng;
  btb_random   stim;
  btb_program  branch_program;
  btb_frontend frontend;
  lookup_rec   expected[$];

  int          fetch_mode;
  int          update_mode;
  int          update_copies;  // times the engine sends each update
  int          copies_sent;
  logic        want_rst_n;
  logic        want_axi_rst_n;

  // manual ports
  fetch_t      manual_fetch[$];
  int          manual_fetch_gap[$];
  int          manual_fetch_id[$];
  int          manual_next_id;
  pred_t       manual_pred[int];
  logic        manual_seen[int];
  logic        manual_lost[int];
  int          manual_accept[int];
  update_t     manual_update[$];
  int          manual_update_gap[$];
  logic        manual_update_raw[$];

  // what was driven for the coming edge
  fetch_t      drive_req;
  logic        drive_fetch_valid;
  update_t     drive_upd;
  logic        drive_upd_valid;
  logic        drive_from_engine;
  logic        ready_before;

  // core-side tracking
  int          sweep_state;
  int          sweep_start;
  int          inv_command;
  int          inv_fall;
  int          fetch_low_run;
  int          upd_low_run;
  int          fetch_stall_run;
  int          upd_stall_run;
  int unsigned holdoff_lo;
  int unsigned holdoff_hi;
  int          holdoff_total;
  int          longest_latency;
  int          predictions_seen;
  int          squashed;
  int          sweeps_seen;
  int          last_sweep_cycles;
  int          last_sweep_end;
  int          last_update_edge;
  logic        reset_seen;
  logic        forbid_holdoff;
  int          last_lookup_edge;
  int          prior_redirects;
  int          weak_dir_predictions;

  // measured window of the workload
  logic        measuring;
  int          window_cycles;
  int          window_holdoff;
  int          window_lookups;
  int          window_updates;
  int          window_redirects;
  int          window_allocations;
  int          window_update_stalls;

  // rings of per-edge values that AXI reads may see
  logic [31:0] ring_ctrl[RING];
  logic [1:0]  ring_epoch[RING];
  logic [9:0]  ring_selector[RING];
  logic [1:0]  ring_busy[RING];
  int unsigned ring_lo[N_COUNTERS][RING];
  int unsigned ring_hi[N_COUNTERS][RING];
  int          clear_edge;
  int unsigned clear_before[N_COUNTERS];
  int unsigned clear_offset[N_COUNTERS];

  // AXI side
  typedef struct packed {
    logic        do_write;
    logic        do_read;
    logic [11:0] waddr;
    logic [31:0] wdata;
    logic [3:0]  wstrb;
    logic [11:0] raddr;
    logic [7:0]  aw_delay;
    logic [7:0]  w_delay;
    logic [7:0]  ar_delay;
    logic [7:0]  b_delay;
    logic [7:0]  r_delay;
  } axi_req_t;

  logic [31:0] axi_ctrl;
  axi_req_t    axi_queue[$];
  int          axi_queue_id[$];
  axi_req_t    axi_cur;
  int          axi_cur_id;
  logic        axi_busy;
  int          axi_age;
  logic        aw_done;
  logic        w_done;
  logic        ar_done;
  logic        b_done;
  logic        r_done;
  int          aw_edge;
  int          w_edge;
  int          ar_edge;
  int          b_wait;
  int          r_wait;
  logic [31:0] ctrl_at_ar;
  logic [31:0] axi_rdata_seen[int];
  logic [1:0]  axi_resp_seen[int];
  logic [1:0]  axi_bresp_seen[int];
  logic        axi_finished[int];
  int          axi_next_id;
  logic        axi_was_in_reset;
  int          axi_release_edges;
  logic        bvalid_before;
  logic        rvalid_before;
  logic [1:0]  bresp_before;
  logic [31:0] rdata_before;
  logic [1:0]  rresp_before;
  logic        axi_background;
  int          axi_background_percent;
  int          axi_transactions;

  // REPORTING
  function automatic void fail(string message);
    errors++;
    $display("BENCH ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic pred_t pins_pred();
    pred_t pred;
    pred.hit = pred_hit;
    pred.taken = pred_taken;
    pred.target = pred_target;
    pred.slot = pred_slot;
    pred.offset = pred_offset;
    pred.btype = pred_type;
    pred.way = pred_way;
    pred.victim = pred_victim;
    pred.dir_index = pred_dir_index;
    pred.ckpt = pred_ckpt;
    pred.slot_valid = pred_slot_valid;
    pred.slot_offset = pred_slot_offset;
    pred.slot_cond = pred_slot_cond;
    pred.slot_weak = pred_slot_weak;
    return pred;
  endfunction

  function automatic int ring_at(int at_cycle);
    return ((at_cycle % RING) + RING) % RING;
  endfunction

  function automatic logic mapped(logic [11:0] addr);
    return addr[11:2] <= 10'd10;
  endfunction

  // DRIVE
  function automatic void drive_fetch();
    fetch_t req;
    logic valid;
    valid = 1'b0;
    req = '0;
    drive_from_engine = 1'b0;
    // Engine lookups stay with the fetch and branch units while the engine is paused.
    if (pred_valid && expected.size() > 0 && expected[0].cycle + 5 == cycle && expected[0].tag < MANUAL_TAG)
      frontend.fetch_view(expected[0].tag, pins_pred());
    if (fetch_mode == MODE_ENGINE) begin
      valid = frontend.offer(cycle, req);
      drive_from_engine = 1'b1;
    end else if (fetch_mode == MODE_MANUAL && manual_fetch.size() > 0) begin
      if (manual_fetch_gap[0] > 0) begin
        manual_fetch_gap[0]--;
      end else begin
        valid = 1'b1;
        req = manual_fetch[0];
      end
    end
    drive_fetch_valid = valid;
    drive_req = req;
    fetch_valid = valid;
    fetch_addr = valid ? req.addr : {rng.next()[15:0], rng.next()};
    fetch_redirect = valid ? req.redirect : rng.next()[0];
    fetch_redirect_ckpt = valid ? req.ckpt : rng.next()[3:0];
    fetch_redirect_prior = valid ? req.prior : rng.next()[0];
    fetch_redirect_cond = valid ? req.cond : rng.next()[0];
    fetch_redirect_taken = valid ? req.taken : rng.next()[0];
  endfunction

  function automatic void drive_update();
    update_t upd;
    logic valid;
    logic raw;
    valid = 1'b0;
    raw = 1'b0;
    upd = '0;
    if (update_mode == MODE_ENGINE) begin
      valid = frontend.update_ready_to_send(cycle, upd);
    end else if (update_mode == MODE_MANUAL && manual_update.size() > 0) begin
      if (manual_update_gap[0] > 0) begin
        manual_update_gap[0]--;
      end else begin
        valid = 1'b1;
        upd = manual_update[0];
        raw = manual_update_raw[0];
      end
    end
    // The record lifetime is read either way at exactly RECENT_LIFE, so the bench never sends there.
    if (valid && upd.alloc && !raw && model.recent_age(upd.pc[47:5], cycle) == RECENT_LIFE)
      valid = 1'b0;
    drive_upd_valid = valid;
    drive_upd = upd;
    upd_valid = valid;
    upd_pc = valid ? upd.pc : {rng.next()[15:0], rng.next()};
    upd_alloc = valid ? upd.alloc : rng.next()[0];
    upd_way = valid ? upd.way : rng.next()[1:0];
    upd_victim = valid ? upd.victim : rng.next()[1:0];
    upd_type = valid ? upd.btype : rng.next()[1:0];
    upd_taken = valid ? upd.taken : rng.next()[0];
    upd_target = valid ? upd.target : {rng.next()[15:0], rng.next()};
    upd_slot = valid ? upd.slot : rng.next()[0];
    upd_weak = valid ? upd.weak_bias : rng.next()[0];
    upd_dir_index = valid ? upd.dir_index : rng.next()[13:0];
  endfunction

  function automatic axi_req_t random_read(logic [11:0] addr);
    axi_req_t req;
    req = '0;
    req.do_read = 1'b1;
    req.raddr = addr;
    req.ar_delay = 8'(rng.below(3));
    req.r_delay = 8'(rng.below(3));
    return req;
  endfunction

  function automatic int axi_post(axi_req_t req);
    axi_queue.push_back(req);
    axi_queue_id.push_back(axi_next_id);
    axi_next_id++;
    return axi_next_id - 1;
  endfunction

  function automatic void drive_axi();
    if (!axi_busy && axi_queue.size() == 0 && axi_background && axi_rst_n && rng.chance(axi_background_percent)) begin
      logic [11:0] addr;
      addr = {rng.below(2) == 0 ? 4'(rng.below(11)) : 4'(4 + rng.below(7)), 2'b00};
      void'(axi_post(random_read(addr)));
    end
    if (!axi_busy && axi_queue.size() > 0 && axi_rst_n) begin
      axi_cur = axi_queue.pop_front();
      axi_cur_id = axi_queue_id.pop_front();
      axi_busy = 1'b1;
      axi_age = 0;
      aw_done = 1'b0;
      w_done = 1'b0;
      ar_done = 1'b0;
      b_done = 1'b0;
      r_done = 1'b0;
      b_wait = 0;
      r_wait = 0;
    end
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready = rng.next()[0];
    axi_rready = rng.next()[0];
    axi_awaddr = rng.next()[11:0];
    axi_wdata = rng.next();
    axi_wstrb = rng.next()[3:0];
    axi_araddr = rng.next()[11:0];
    if (axi_busy) begin
      if (axi_cur.do_write && !aw_done && axi_age >= int'(axi_cur.aw_delay)) begin
        axi_awvalid = 1'b1;
        axi_awaddr = axi_cur.waddr;
      end
      if (axi_cur.do_write && !w_done && axi_age >= int'(axi_cur.w_delay)) begin
        axi_wvalid = 1'b1;
        axi_wdata = axi_cur.wdata;
        axi_wstrb = axi_cur.wstrb;
      end
      if (axi_cur.do_read && !ar_done && axi_age >= int'(axi_cur.ar_delay)) begin
        axi_arvalid = 1'b1;
        axi_araddr = axi_cur.raddr;
      end
      axi_bready = axi_cur.do_write && aw_done && w_done && !b_done && b_wait >= int'(axi_cur.b_delay);
      axi_rready = axi_cur.do_read && ar_done && !r_done && r_wait >= int'(axi_cur.r_delay);
      if (axi_cur.do_write && aw_done && w_done)
        b_wait++;
      if (axi_cur.do_read && ar_done)
        r_wait++;
      axi_age++;
    end
  endfunction

  function automatic void drive();
    rst_n = want_rst_n;
    axi_rst_n = want_axi_rst_n;
    ready_before = fetch_ready;
    drive_fetch();
    drive_update();
    if (axi_clk == 1'b0)
      drive_axi();
  endfunction

  // MODEL WINDOWS
  function automatic void ctrl_window(int first, int last, ref logic [31:0] list[$]);
    for (int k = first; k <= last; k++) begin
      logic [31:0] value;
      logic seen_before;
      value = ring_ctrl[ring_at(k)];
      seen_before = 1'b0;
      foreach (list[i])
        if (list[i] == value)
          seen_before = 1'b1;
      if (!seen_before)
        list.push_back(value);
    end
  endfunction

  function automatic void epoch_window(int first, int last, ref logic [1:0] list[$]);
    for (int k = first; k <= last; k++) begin
      logic [1:0] value;
      logic seen_before;
      value = ring_epoch[ring_at(k)];
      seen_before = 1'b0;
      foreach (list[i])
        if (list[i] == value)
          seen_before = 1'b1;
      if (!seen_before)
        list.push_back(value);
    end
  endfunction

  // PREDICTIONS
  function automatic void check_prediction(lookup_rec rec, pred_t seen);
    logic [31:0] ctrls[$];
    logic [1:0] epochs[$];
    pred_t expect_pred;
    logic [3:0] after;
    logic perr;
    int verdict;

    ctrl_window(rec.cycle - 12, cycle - 1, ctrls);
    epoch_window(rec.cycle - 2, cycle - 1, epochs);
    verdict = model.check(rec, seen, ctrls, epochs, expect_pred, after, perr);
    if (verdict < 0) begin
      fail($sformatf("bench: too many legal row states for lookup %h accepted at %0d", rec.addr, rec.cycle));
      return;
    end
    if (verdict == 0) begin
      fail($sformatf("prediction of lookup %h accepted at %0d (history %h, pointer %0d, candidates %0d/%0d/%0d/%0d/%0d)\n    seen     %s\n    expected %s",
                     rec.addr, rec.cycle, model.hist, model.pointer, rec.cand0.size(), rec.cand1.size(), rec.cand2.size(),
                     rec.cand3.size(), rec.dir_cand.size(), pred_text(seen), pred_text(expect_pred)));
      // Go on from what was seen so that one fault is reported once.
      model.take_prediction(rec, seen, model.history_after_seen(seen));
      return;
    end
    model.take_prediction(rec, seen, after);
    if (seen.slot_weak != 2'b00 && ring_ctrl[ring_at(cycle - 1)][C_DIR_EN])
      weak_dir_predictions++;
  endfunction

  function automatic void observe_prediction(logic tolerate_missing);
    string complaint;
    if (expected.size() > 0 && expected[0].cycle + 5 < cycle)
      fail($sformatf("bench: lookup accepted at %0d was never predicted", expected[0].cycle));
    if (expected.size() > 0 && expected[0].cycle + 5 == cycle) begin
      lookup_rec rec;
      rec = expected.pop_front();
      if (!pred_valid) begin
        if (!tolerate_missing)
          fail($sformatf("no prediction for lookup %h accepted at %0d", rec.addr, rec.cycle));
        if (rec.tag >= MANUAL_TAG)
          manual_lost[rec.tag] = 1'b1;
        return;
      end
      check_prediction(rec, pins_pred());
      predictions_seen++;
      if (cycle - rec.cycle > longest_latency)
        longest_latency = cycle - rec.cycle;
      if (rec.tag >= MANUAL_TAG) begin
        manual_pred[rec.tag] = pins_pred();
        manual_seen[rec.tag] = 1'b1;
      end else begin
        frontend.branch_view(cycle, rec.tag, rec.addr, pins_pred(), complaint);
        if (complaint != "")
          fail(complaint);
      end
    end else if (pred_valid) begin
      fail("pred_valid without a lookup five cycles before");
    end
  endfunction

  // CORE SIDE
  function automatic void enter_core_reset();
    if (reset_seen)
      observe_prediction(1'b1);
    model.reset();
    foreach (expected[i])
      if (expected[i].tag >= MANUAL_TAG)
        manual_lost[expected[i].tag] = 1'b1;
    expected.delete();
    holdoff_lo = 0;
    holdoff_hi = 0;
    clear_edge = -1000;
    sweep_state = S_RESET;
  endfunction

  function automatic void track_readies();
    case (sweep_state)
      S_RESET: begin
        if (fetch_ready || upd_ready)
          fail("a ready output is high during the core reset");
        if (rst_n) begin
          sweep_state = S_RESET_SWEEP;
          sweep_start = cycle;
        end
      end
      S_RESET_SWEEP, S_INV_SWEEP: begin
        if (fetch_ready != upd_ready) begin
          fail($sformatf("fetch_ready %0d and upd_ready %0d do not return together after a sweep", fetch_ready, upd_ready));
        end
        if (fetch_ready || upd_ready) begin
          last_sweep_cycles = cycle - sweep_start;
          last_sweep_end = cycle;
          sweeps_seen++;
          $display("BENCH NOTE sweep of %0d cycles ended at %0d", last_sweep_cycles, cycle);
          if (sweep_state == S_RESET_SWEEP && (last_sweep_cycles < SWEEP_CYCLES + 1 || last_sweep_cycles > SWEEP_CYCLES + 8))
            fail($sformatf("readies returned %0d cycles after the reset input rose", last_sweep_cycles));
          if (sweep_state == S_INV_SWEEP && (cycle - inv_command < SWEEP_CYCLES || cycle - inv_command > SWEEP_CYCLES + 400))
            fail($sformatf("invalidation took %0d cycles", cycle - inv_command));
          if (sweep_state == S_INV_SWEEP)
            model.invalidate();
          sweep_state = S_NORMAL;
          fetch_low_run = 0;
          upd_low_run = 0;
        end
      end
      S_INV_WAIT: begin
        if (!fetch_ready)
          holdoff_hi++;
        if (!fetch_ready && !upd_ready && inv_fall < 0)
          inv_fall = cycle;
        if ((fetch_ready || upd_ready) && inv_fall >= 0)
          inv_fall = -1;
        if (cycle - inv_command >= 4) begin
          if (fetch_ready || upd_ready)
            fail("fetch_ready or upd_ready still high 4 cycles after the invalidate command");
          sweep_state = S_INV_SWEEP;
          sweep_start = inv_command;
        end
      end
      default: begin
        if (!fetch_ready) begin
          fetch_low_run++;
          holdoff_lo++;
          holdoff_hi++;
          holdoff_total++;
          if (measuring)
            window_holdoff++;
          if (fetch_low_run > 8)
            fail($sformatf("fetch_ready low for %0d cycles outside a sweep", fetch_low_run));
          if (forbid_holdoff)
            fail("fetch_ready low for a hold-off that no bank conflict explains");
          if (cycle - last_lookup_edge > 16)
            fail("fetch_ready low for a hold-off although no lookup has used a bank for 16 cycles");
        end else begin
          fetch_low_run = 0;
        end
        if (!upd_ready) begin
          upd_low_run++;
          if (upd_low_run > 600)
            fail("upd_ready low for more than 600 cycles");
        end else begin
          upd_low_run = 0;
        end
      end
    endcase
    if (ready_before !== fetch_ready && want_rst_n && rst_n)
      fail("fetch_ready changed with the inputs of its own cycle");
  endfunction

  function automatic void accept_lookup();
    lookup_rec rec;
    int tag;
    if (drive_from_engine)
      tag = frontend.accepted(drive_req);
    else begin
      tag = MANUAL_TAG + manual_fetch_id[0];
      manual_accept[tag] = cycle;
      void'(manual_fetch.pop_front());
      void'(manual_fetch_gap.pop_front());
      void'(manual_fetch_id.pop_front());
    end
    if (drive_req.redirect) begin
      while (expected.size() > 0 && expected[expected.size() - 1].cycle >= cycle - 4) begin
        lookup_rec gone;
        gone = expected.pop_back();
        squashed++;
        if (gone.tag >= MANUAL_TAG)
          manual_lost[gone.tag] = 1'b1;
      end
      model.redirect(drive_req);
      if (drive_req.prior)
        prior_redirects++;
      if (measuring)
        window_redirects++;
    end
    last_lookup_edge = cycle;
    rec = model.snapshot(cycle, drive_req.addr, drive_req.redirect, tag);
    if (sweep_state == S_INV_WAIT)
      model.add_cleared(rec);
    expected.push_back(rec);
    if (measuring)
      window_lookups++;
  endfunction

  function automatic void accept_update();
    logic [31:0] ctrl_now;
    ctrl_now = ring_ctrl[ring_at(cycle - 1)];
    for (int k = cycle - 12; k < cycle; k++)
      if ((ring_ctrl[ring_at(k)] ^ ctrl_now) & 32'h0000_0136)
        fail("bench: an update was sent while CTRL was changing");
    if (axi_ctrl != ctrl_now && ((axi_ctrl ^ ctrl_now) & 32'h0000_0136))
      fail("bench: an update was sent while CTRL was changing");
    model.accept_update(cycle, drive_upd, ctrl_now);
    last_update_edge = cycle;
    if (update_mode == MODE_ENGINE) begin
      copies_sent++;
      if (copies_sent >= update_copies) begin
        frontend.update_sent();
        copies_sent = 0;
      end
    end else begin
      void'(manual_update.pop_front());
      void'(manual_update_gap.pop_front());
      void'(manual_update_raw.pop_front());
    end
    if (measuring)
      window_updates++;
    if (measuring && drive_upd.alloc)
      window_allocations++;
  endfunction

  function automatic void record_ring();
    int at;
    int unsigned low[N_COUNTERS];
    int unsigned high[N_COUNTERS];
    int unsigned open_slot_updates;
    at = ring_at(cycle);
    open_slot_updates = 0;
    foreach (model.pending[i])
      if (model.pending[i].to_way && !model.pending[i].alloc)
        open_slot_updates++;
    low[R_LOOKUPS] = model.lookups;
    high[R_LOOKUPS] = model.lookups;
    low[R_HITS] = model.hits;
    high[R_HITS] = model.hits;
    low[R_HOLDOFF] = holdoff_lo;
    high[R_HOLDOFF] = holdoff_hi;
    low[R_UPDATES] = model.updates;
    high[R_UPDATES] = model.updates;
    low[R_ALLOCS] = model.allocs;
    high[R_ALLOCS] = model.allocs;
    low[R_DROPPED] = model.dropped;
    high[R_DROPPED] = model.dropped + open_slot_updates;
    low[R_PERR] = model.perr_lo;
    high[R_PERR] = model.perr_hi;
    for (int i = 0; i < N_COUNTERS; i++) begin
      if (cycle - clear_edge <= 8) begin
        if (cycle - clear_edge == 8)
          clear_offset[i] = high[i];
        ring_lo[i][at] = 0;
        ring_hi[i][at] = high[i] + clear_before[i];
      end else begin
        ring_lo[i][at] = (low[i] > clear_offset[i]) ? low[i] - clear_offset[i] : 0;
        ring_hi[i][at] = high[i];
      end
    end
    ring_ctrl[at] = axi_ctrl;
    ring_epoch[at] = model.epoch;
    ring_selector[at] = model.selector[9:0];
    case (sweep_state)
      S_NORMAL:      ring_busy[at] = 2'd0;
      S_RESET_SWEEP: ring_busy[at] = 2'd1;
      S_INV_SWEEP:   ring_busy[at] = (cycle - inv_command > 4) ? 2'd1 : 2'd2;
      default:       ring_busy[at] = 2'd2;
    endcase
  endfunction

  function automatic void clear_counters_now();
    int at;
    at = ring_at(cycle - 1);
    for (int i = 0; i < N_COUNTERS; i++) begin
      clear_before[i] = ring_hi[i][at];
      clear_offset[i] = 0;
    end
    clear_edge = cycle;
    model.clear_counters();
    holdoff_lo = 0;
    holdoff_hi = 0;
  endfunction

  function automatic void sample_core();
    if (!rst_n) begin
      if (sweep_state != S_RESET)
        enter_core_reset();
      else if (pred_valid)
        fail("pred_valid during the core reset");
      track_readies();
      return;
    end
    model.commit(cycle);
    track_readies();
    observe_prediction(1'b0);
    if (fetch_valid && fetch_ready)
      accept_lookup();
    if (upd_valid && upd_ready)
      accept_update();

    if (drive_fetch_valid && !fetch_ready && sweep_state == S_NORMAL) begin
      fetch_stall_run++;
      if (fetch_stall_run > 16)
        fail("a lookup waited more than 16 cycles outside a sweep");
    end else begin
      fetch_stall_run = 0;
    end
    if (drive_upd_valid && !upd_ready && sweep_state == S_NORMAL) begin
      upd_stall_run++;
      if (upd_stall_run > 600)
        fail("an update waited more than 600 cycles");
    end else begin
      upd_stall_run = 0;
    end
    if (measuring && drive_upd_valid && !upd_ready)
      window_update_stalls++;
    if (measuring)
      window_cycles++;
  endfunction

  // AXI SIDE
  function automatic void check_read(logic [11:0] addr, logic [31:0] data, logic [1:0] resp, int first, int last);
    int index;
    index = int'(addr[11:2]);
    if (!mapped(addr)) begin
      if (resp != 2'd2 || data != 32'd0)
        fail($sformatf("read of unmapped offset %h gave resp %0d data %h", addr, resp, data));
      return;
    end
    if (resp != 2'd0) begin
      fail($sformatf("read of %h gave resp %0d", addr, resp));
      return;
    end
    case (index)
      0: if (data != ID_VALUE) fail($sformatf("ID reads %h", data));
      1: if (data != ctrl_at_ar && data != axi_ctrl) fail($sformatf("CTRL reads %h, expected %h", data, axi_ctrl));
      2: if (data != 32'd0) fail($sformatf("CMD reads %h", data));
      3: begin
        logic busy_ok;
        logic selector_ok;
        logic epoch_ok;
        busy_ok = 1'b0;
        selector_ok = 1'b0;
        epoch_ok = 1'b0;
        for (int k = first; k <= last; k++) begin
          int at;
          at = ring_at(k);
          if (ring_busy[at] == 2'd2 || ring_busy[at] == {1'b0, data[0]})
            busy_ok = 1'b1;
          if (ring_selector[at] == data[13:4])
            selector_ok = 1'b1;
          if (ring_epoch[at] == data[21:20])
            epoch_ok = 1'b1;
        end
        if (!busy_ok || !selector_ok || !epoch_ok || data[19:16] != 4'(PUB_ENTRIES) || (data & ~32'h003F_3FF1) != 0)
          fail($sformatf("STATUS reads %h (busy %0d selector %0d epoch %0d)", data, ring_busy[ring_at(last)],
                         ring_selector[ring_at(last)], ring_epoch[ring_at(last)]));
      end
      default: begin
        int counter;
        int unsigned low;
        int unsigned high;
        counter = index - 4;
        low = 32'hFFFF_FFFF;
        high = 0;
        for (int k = first; k <= last; k++) begin
          if (ring_lo[counter][ring_at(k)] < low)
            low = ring_lo[counter][ring_at(k)];
          if (ring_hi[counter][ring_at(k)] > high)
            high = ring_hi[counter][ring_at(k)];
        end
        if (data < low || data > high)
          fail($sformatf("counter at %h reads %0d, expected %0d to %0d", addr, data, low, high));
      end
    endcase
  endfunction

  function automatic void apply_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb);
    logic [31:0] mask;
    mask = {{8{strb[3]}}, {8{strb[2]}}, {8{strb[1]}}, {8{strb[0]}}};
    if (addr[11:2] == 10'd1) begin
      logic [31:0] next;
      next = ((axi_ctrl & ~mask) | (data & mask)) & CTRL_MASK;
      if (((next ^ axi_ctrl) & 32'h0000_0136) != 0 && cycle - last_update_edge <= 3)
        fail("bench: CTRL changed right after an update");
      axi_ctrl = next;
    end
    if (addr[11:2] == 10'd2 && strb[0]) begin
      if (data[0] && sweep_state == S_NORMAL) begin
        sweep_state = S_INV_WAIT;
        inv_command = cycle;
        inv_fall = -1;
      end
      if (data[1] && sweep_state != S_RESET && sweep_state != S_RESET_SWEEP)
        clear_counters_now();
    end
  endfunction

  function automatic void finish_axi();
    if (axi_cur.do_write) begin
      logic [1:0] want;
      want = mapped(axi_cur.waddr) ? 2'd0 : 2'd2;
      if (axi_bresp_seen[axi_cur_id] != want)
        fail($sformatf("write of %h gave bresp %0d", axi_cur.waddr, axi_bresp_seen[axi_cur_id]));
    end
    axi_finished[axi_cur_id] = 1'b1;
    axi_busy = 1'b0;
    axi_transactions++;
  endfunction

  function automatic void sample_axi();
    if (!axi_rst_n) begin
      if (axi_awready || axi_wready || axi_arready)
        fail("an AXI ready output is high during the AXI reset");
      if (axi_was_in_reset && (axi_bvalid || axi_rvalid))
        fail("bvalid or rvalid still high a cycle into the AXI reset");
      if (!axi_was_in_reset) begin
        axi_ctrl = CTRL_RESET;
        if (axi_busy) begin
          axi_finished[axi_cur_id] = 1'b1;
          axi_busy = 1'b0;
        end
      end
      axi_was_in_reset = 1'b1;
      axi_release_edges = 0;
      bvalid_before = 1'b0;
      rvalid_before = 1'b0;
      return;
    end
    if (axi_was_in_reset) begin
      axi_release_edges++;
      if (axi_release_edges <= 2 && (axi_awready || axi_wready || axi_arready))
        fail($sformatf("an AXI ready output is high %0d edges after the AXI reset input rose", axi_release_edges));
      if (axi_release_edges == 3) begin
        if (!axi_awready || !axi_wready || !axi_arready)
          fail("the AXI ready outputs did not rise two edges after the AXI reset");
        axi_was_in_reset = 1'b0;
      end
      if (axi_release_edges < 3 && (axi_bvalid || axi_rvalid))
        fail("bvalid or rvalid high after the AXI reset");
      if (axi_release_edges < 3)
        return;
    end

    // responses hold until taken
    if (bvalid_before && (!axi_bvalid || axi_bresp != bresp_before))
      fail("bvalid or bresp changed before bready");
    if (rvalid_before && (!axi_rvalid || axi_rdata != rdata_before || axi_rresp != rresp_before))
      fail("rvalid, rdata or rresp changed before rready");
    if (axi_bvalid && !(axi_busy && axi_cur.do_write && aw_done && w_done && !b_done))
      fail("bvalid without a write");
    if (axi_rvalid && !(axi_busy && axi_cur.do_read && ar_done && !r_done))
      fail("rvalid without a read");
    bvalid_before = axi_bvalid && !axi_bready;
    rvalid_before = axi_rvalid && !axi_rready;
    bresp_before = axi_bresp;
    rdata_before = axi_rdata;
    rresp_before = axi_rresp;

    if (!axi_busy)
      return;

    // address and data, a write ahead of a read offered with it
    if (axi_awvalid && axi_awready) begin
      aw_done = 1'b1;
      aw_edge = cycle;
    end
    if (axi_wvalid && axi_wready) begin
      w_done = 1'b1;
      w_edge = cycle;
    end
    if (axi_cur.do_write && aw_done && w_done && (aw_edge == cycle || w_edge == cycle))
      apply_write(axi_cur.waddr, axi_cur.wdata, axi_cur.wstrb);
    if (axi_arvalid && axi_arready) begin
      ar_done = 1'b1;
      ar_edge = cycle;
      ctrl_at_ar = axi_ctrl;
    end

    if (axi_bvalid && axi_bready) begin
      b_done = 1'b1;
      axi_bresp_seen[axi_cur_id] = axi_bresp;
    end
    if (axi_rvalid && axi_rready) begin
      r_done = 1'b1;
      axi_rdata_seen[axi_cur_id] = axi_rdata;
      axi_resp_seen[axi_cur_id] = axi_rresp;
      check_read(axi_cur.raddr, axi_rdata, axi_rresp, ar_edge - 8, cycle);
    end
    if ((!axi_cur.do_write || b_done) && (!axi_cur.do_read || r_done))
      finish_axi();
    else if (axi_age > 200)
      fail($sformatf("AXI transaction %0d did not complete", axi_cur_id));
  endfunction

  // Control outputs are never unknown once the first reset has acted.
  function automatic void check_known();
    if (!reset_seen)
      return;
    if ($isunknown({fetch_ready, upd_ready, pred_valid}))
      fail($sformatf("unknown control output: fetch_ready %b upd_ready %b pred_valid %b", fetch_ready, upd_ready, pred_valid));
    if (axi_clk == 1'b0 && $isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
      fail($sformatf("unknown AXI control output: awready %b wready %b arready %b bvalid %b rvalid %b",
                     axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid));
  endfunction

  function automatic void sample();
    if (sweep_state == S_RESET_SWEEP)
      reset_seen = 1'b1;
    check_known();
    if (axi_clk == 1'b0)
      sample_axi();
    sample_core();
    record_ring();
    cycle++;
    if (cycle > max_cycles)
      fail($sformatf("watchdog: test %s ran past %0d cycles", test_name, max_cycles));
    if (cycle > max_cycles || errors >= 25)
      finish();
  endfunction

  initial begin : setup
    errors = 0;
    cycle = 0;
    seed = 1;
    max_cycles = 60000;
    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng = new(32'(seed) + 32'd1000);
    stim = new(32'(seed));
    model = new();
    start_engine(seed);
    fetch_mode = MODE_IDLE;
    update_mode = MODE_IDLE;
    update_copies = 1;
    want_rst_n = 1'b0;
    want_axi_rst_n = 1'b0;
    rst_n = 1'b0;
    axi_rst_n = 1'b0;
    axi_ctrl = CTRL_RESET;
    axi_busy = 1'b0;
    axi_was_in_reset = 1'b0;
    axi_background = 1'b0;
    axi_background_percent = 10;
    measuring = 1'b0;
    forbid_holdoff = 1'b0;
    last_lookup_edge = -1000;
    sweep_state = S_NORMAL;
    reset_seen = 1'b0;
    clear_edge = -1000;
    last_update_edge = -1000;
    inv_command = -1000;
    foreach (ring_ctrl[i]) begin
      ring_ctrl[i] = CTRL_RESET;
      ring_epoch[i] = '0;
      ring_selector[i] = 10'd512;
      ring_busy[i] = 2'd2;
    end
    foreach (ring_lo[i, j]) begin
      ring_lo[i][j] = 0;
      ring_hi[i][j] = 0;
    end
    if (!(test_name inside {"workload", "core_reset", "axi_reset", "redirects", "pending", "races", "buffer",
                            "registers", "direction", "victim", "random"}))
      fail($sformatf("no test named %s", test_name));
    drive();
  end

  // CYCLE
  // Inputs change on the falling edge and everything is sampled shortly after, well before the next rising edge.
  always @(negedge clk)
    drive();

  initial begin : settle
    forever begin
      @(negedge clk);
      #(period_ns / 8.0);
      ->sample_now;
    end
  end

  always @(sample_now) begin
    sample();
    ->cycle_done;
  end

  // SCENARIO HELPERS
  localparam int W_LOOKUPS = 0;
  localparam int W_UPDATES = 1;
  localparam int W_QUIET = 2;
  localparam int W_SWEEP = 3;
  localparam int W_LOOKUP = 4;
  localparam int W_AXI = 5;

  function automatic logic settled(int kind, int arg);
    logic lookups_done;
    logic updates_done;
    lookups_done = manual_fetch.size() == 0 && expected.size() == 0;
    updates_done = manual_update.size() == 0 && !(update_mode == MODE_ENGINE && frontend.update_queue.size() > 0);
    case (kind)
      W_LOOKUPS: return lookups_done;
      W_UPDATES: return updates_done;
      W_QUIET:   return lookups_done && updates_done;
      W_SWEEP:   return sweep_state == S_NORMAL;
      W_LOOKUP:  return manual_seen.exists(arg) || manual_lost.exists(arg);
      default:   return axi_finished.exists(arg);
    endcase
  endfunction

  // The one place where the scenario waits, so that each call stays small.
  task automatic wait_for(int kind, int arg = 0);
    while (!settled(kind, arg))
      @(cycle_done);
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(cycle_done);
  endtask

  task automatic start_up();
    want_rst_n = 1'b0;
    want_axi_rst_n = 1'b0;
    wait_cycles(6);
    want_axi_rst_n = 1'b1;
    want_rst_n = 1'b1;
    wait_sweep();
  endtask

  task automatic wait_sweep();
    wait_cycles(2);
    wait_for(W_SWEEP);
  endtask

  function automatic int push_lookup(fetch_t req, int gap);
    manual_fetch.push_back(req);
    manual_fetch_gap.push_back(gap);
    manual_fetch_id.push_back(manual_next_id);
    manual_next_id++;
    return MANUAL_TAG + manual_next_id - 1;
  endfunction

  function automatic int lookup(logic [47:0] addr, int gap = 0);
    fetch_t req;
    req = '0;
    req.addr = addr;
    return push_lookup(req, gap);
  endfunction

  function automatic int redirect_to(logic [47:0] addr, logic [3:0] ckpt, logic prior, logic cond, logic taken, int gap = 0);
    fetch_t req;
    req.addr = addr;
    req.redirect = 1'b1;
    req.ckpt = ckpt;
    req.prior = prior;
    req.cond = cond;
    req.taken = taken;
    return push_lookup(req, gap);
  endfunction

  function automatic pred_t lookup_result(int tag, logic [47:0] addr);
    if (!manual_seen.exists(tag)) begin
      fail($sformatf("bench: lookup %h was lost", addr));
      return '0;
    end
    return manual_pred[tag];
  endfunction

  task automatic look(logic [47:0] addr, output pred_t pred);
    int tag;
    tag = lookup(addr);
    wait_for(W_LOOKUP, tag);
    pred = lookup_result(tag, addr);
  endtask

  function automatic void check_hit(logic [47:0] addr, pred_t pred, logic hit, int way);
    if (pred.hit != hit || (way >= 0 && hit && int'(pred.way) != way))
      fail($sformatf("lookup %h: hit %0d way %0d, the test expects hit %0d way %0d", addr, pred.hit, pred.way, hit, way));
  endfunction

  task automatic expect_hit(logic [47:0] addr, logic hit, int way = -1);
    pred_t pred;
    look(addr, pred);
    check_hit(addr, pred, hit, way);
  endtask

  function automatic void send_update(update_t upd, int gap = 0, logic raw = 1'b0);
    manual_update.push_back(upd);
    manual_update_gap.push_back(gap);
    manual_update_raw.push_back(raw);
  endfunction

  function automatic update_t allocation(logic [47:0] pc, logic [1:0] victim, logic [1:0] btype, logic taken, logic [47:0] target);
    update_t upd;
    upd = '0;
    upd.pc = pc;
    upd.alloc = 1'b1;
    upd.victim = victim;
    upd.btype = btype;
    upd.taken = taken;
    upd.target = target;
    return upd;
  endfunction

  function automatic update_t slot_update(logic [47:0] pc, logic [1:0] way, logic [1:0] btype, logic taken, logic [47:0] target,
                                          logic slot = 1'b0, logic weak_bias = 1'b0, logic [13:0] dir_index = '0);
    update_t upd;
    upd = '0;
    upd.pc = pc;
    upd.way = way;
    upd.btype = btype;
    upd.taken = taken;
    upd.target = target;
    upd.slot = slot;
    upd.weak_bias = weak_bias;
    upd.dir_index = dir_index;
    return upd;
  endfunction

  task automatic wait_updates();
    wait_for(W_UPDATES);
  endtask

  task automatic wait_lookups();
    wait_for(W_LOOKUPS);
  endtask

  // Stop the engine, let every update go out and every prediction come back.
  task automatic quiesce(int extra = 0);
    if (fetch_mode == MODE_ENGINE)
      fetch_mode = MODE_IDLE;
    wait_for(W_QUIET);
    wait_cycles(extra + 1);
  endtask

  function automatic logic [31:0] axi_result(int id);
    return axi_rdata_seen.exists(id) ? axi_rdata_seen[id] : 32'hDEAD_DEAD;
  endfunction

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data);
    int id;
    id = axi_post(random_read(addr));
    wait_for(W_AXI, id);
    data = axi_result(id);
  endtask

  function automatic axi_req_t write_request(logic [11:0] addr, logic [31:0] data, logic [3:0] strb, int aw_delay, int w_delay);
    axi_req_t req;
    req = '0;
    req.do_write = 1'b1;
    req.waddr = addr;
    req.wdata = data;
    req.wstrb = strb;
    req.aw_delay = 8'(aw_delay);
    req.w_delay = 8'(w_delay);
    req.b_delay = 8'(rng.below(3));
    return req;
  endfunction

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF, int aw_delay = 0, int w_delay = 0);
    int id;
    id = axi_post(write_request(addr, data, strb, aw_delay, w_delay));
    wait_for(W_AXI, id);
  endtask

  // CTRL changes only while no update is in flight at the port.
  task automatic set_ctrl(logic [31:0] value);
    int saved_mode;
    saved_mode = update_mode;
    update_mode = MODE_IDLE;
    wait_cycles(14);
    axi_write(12'h004, value);
    wait_cycles(14);
    update_mode = saved_mode;
  endtask

  function automatic void check_register(logic [11:0] addr, logic [31:0] data, logic [31:0] value);
    if (data != value)
      fail($sformatf("register %h reads %h, the test expects %h", addr, data, value));
  endfunction

  task automatic expect_register(logic [11:0] addr, logic [31:0] value);
    logic [31:0] data;
    axi_read(addr, data);
    check_register(addr, data, value);
  endtask

  // blocks that share one way's row with another block
  function automatic logic [42:0] colliding(logic [42:0] block, int way);
    logic [42:0] other;
    logic [9:0] folded;
    other = {3'b000, 20'(stim.next()), 10'(stim.next()), 10'd0};
    other[39:30] = block[39:30];
    folded = way_index(other, way[1:0]);
    other[9:0] = way_index(block, way[1:0]) ^ folded;
    return other;
  endfunction

  function automatic logic [47:0] pc_of(logic [42:0] block, int offset);
    return {block, offset[2:0], 2'b00};
  endfunction

  function automatic logic [42:0] random_block();
    return {3'b000, 8'h01, 32'(stim.next())};
  endfunction

  function automatic void start_engine(int program_seed, logic correlated = 1'b0);
    btb_random program_rng;
    program_rng = new(32'(program_seed));
    branch_program = new(program_rng);
    if (correlated)
      branch_program.build_correlated(43'h0_0001_2340, 12);
    else
      branch_program.build(43'h0_0000_4000, 12, 16);
    frontend = new(branch_program, program_rng);
  endfunction

  task automatic run_engine(int count);
    wait_for(W_LOOKUPS);
    frontend.restart();
    fetch_mode = MODE_ENGINE;
    update_mode = MODE_ENGINE;
    wait_cycles(count);
  endtask

  // Engine traffic picks up again on the program path after a pause.
  task automatic resume_engine(int count);
    fetch_mode = MODE_ENGINE;
    update_mode = MODE_ENGINE;
    wait_cycles(count);
  endtask

  task automatic check_counters();
    logic [31:0] data;
    for (int i = 4; i <= 10; i++)
      axi_read(12'(i * 4), data);
    axi_read(12'h00C, data);
  endtask

  function automatic void finish();
    if (errors == 0 && expected.size() != 0) begin
      errors++;
      $display("BENCH ERROR cycle %0d: bench: predictions still expected at the end", cycle);
    end
    $display("BENCH NOTE %s: %0d cycles, %0d predictions, %0d squashed, %0d AXI transactions, %0d sweeps, %0d hold-off cycles",
             test_name, cycle, predictions_seen, squashed, axi_transactions, sweeps_seen, holdoff_total);
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
      $error("%0d checks failed", errors);
    end
    $finish;
  endfunction

  // TESTS
  `include "btb_tests.svh"


endmodule
