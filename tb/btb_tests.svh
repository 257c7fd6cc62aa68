  // WORKLOAD
  task automatic test_workload();
    real rate_lookups;
    real rate_updates;
    real rate_redirects;
    real holdoff_pct;
    logic [31:0] holdoff_read;

    void'($value$plusargs("update_copies=%d", update_copies));
    start_up();
    start_engine(seed);
    axi_background = 1'b1;
    axi_background_percent = 3;
    run_engine(2000);
    $display("FIGURE window_start_ns %0.3f", $realtime);
    measuring = 1'b1;
    wait_cycles(8000);
    measuring = 1'b0;
    $display("FIGURE window_end_ns %0.3f", $realtime);
    axi_background = 1'b0;
    quiesce(VISIBLE_WINDOW + 20);
    check_counters();

    axi_read(12'h018, holdoff_read);
    if (holdoff_read != holdoff_lo || holdoff_lo != holdoff_hi)
      fail($sformatf("HOLDOFF_CYCLES reads %0d, the bench counted %0d", holdoff_read, holdoff_lo));

    rate_lookups = real'(window_lookups) / real'(window_cycles);
    rate_updates = real'(window_updates) / real'(window_cycles);
    rate_redirects = real'(window_redirects) / real'(window_cycles);
    holdoff_pct = 100.0 * real'(window_holdoff) / real'(window_cycles);
    $display("BENCH NOTE program: %0d blocks, %0d conditionals, %0d jumps, %0d calls, %0d returns",
             branch_program.blocks, branch_program.conds, branch_program.jumps, branch_program.calls, branch_program.returns);
    $display("BENCH NOTE window %0d cycles: lookups %0.3f, updates %0.3f, redirects %0.3f a cycle",
             window_cycles, rate_lookups, rate_updates, rate_redirects);
    $display("BENCH NOTE %0d correct-path blocks, %0d mispredicts, %0d fetch redirects, %0d late redirects (most %0d predictions)",
             frontend.correct_blocks, frontend.mispredicts, frontend.fetch_redirects, frontend.late_redirects,
             frontend.most_predictions_late);
    $display("BENCH NOTE %0d branches executed, %0d taken; %0d updates made, %0d allocations; HOLDOFF_CYCLES %0d",
             branch_program.executed, branch_program.executed_taken, frontend.updates_made, frontend.allocations_made, holdoff_read);
    // The 3% limit belongs to the workload as specified, so copied updates only measure.
    if (holdoff_pct > 3.0 && update_copies == 1)
      fail($sformatf("the hold-off rate of the workload is %0.3f%%, above 3%%", holdoff_pct));
    $display("FIGURE holdoff_pct %0.3f", holdoff_pct);
    $display("FIGURE lookup_latency_cycles %0d", longest_latency);
    $display("FIGURE updates_per_cycle %0.3f", rate_updates);
    $display("FIGURE allocations_per_cycle %0.3f", real'(window_allocations) / real'(window_cycles));
    $display("FIGURE update_stall_pct %0.3f", 100.0 * real'(window_update_stalls) / real'(window_cycles));
  endtask

  // CORE RESET
  // A core reset while each way holds a merged row that waits to be written into one bank.
  // The sweep writes whatever the buffer drives on the write port, so row 0 of that bank must still come out empty.
  task automatic reset_during_write(int bank);
    logic [42:0] block[4];

    // with address bits 29:10 zero, every way indexes row 0 of the bank, and bits 39:30 keep the tags apart
    for (int w = 0; w < 4; w++)
      block[w] = {3'b000, 10'(64 * w + 8 * bank + 5), 20'd0, 10'(bank)};
    fetch_mode = MODE_MANUAL;
    update_mode = MODE_MANUAL;
    for (int i = 0; i < 40; i++)
      void'(lookup(pc_of(block[i % 4], 0)));
    for (int w = 0; w < 4; w++)
      send_update(allocation(pc_of(block[w], 3), 2'(w), TYPE_JUMP, 1'b1, pc_of(block[w] + 43'd7, 0)), (w == 0) ? 4 : 0);
    wait_updates();
    wait_cycles(10);

    // the lookups keep the bank busy until the reset, so the writes are still waiting
    want_rst_n = 1'b0;
    wait_cycles(3);
    manual_fetch.delete();
    manual_fetch_gap.delete();
    manual_fetch_id.delete();
    wait_cycles(4);
    want_rst_n = 1'b1;
    wait_sweep();
    for (int w = 0; w < 4; w++)
      expect_hit(pc_of(block[w], 0), 1'b0);
  endtask

  task automatic test_core_reset();
    logic [42:0] block;
    logic [31:0] data;
    pred_t pred;
    int tag;

    start_up();
    start_engine(seed + 10);
    axi_background = 1'b1;
    axi_background_percent = 30;
    run_engine(1200);
    if (frontend.update_queue.size() == 0 && model.pending_count() == 0)
      fail("bench: no update in flight when the core reset falls");

    // reset in mid-traffic, with AXI going on
    want_rst_n = 1'b0;
    wait_cycles(3);
    fetch_mode = MODE_IDLE;
    update_mode = MODE_IDLE;
    axi_write(12'h008, 32'h2);
    axi_read(12'h010, data);
    if (data != 0)
      fail($sformatf("LOOKUPS reads %0d during the core reset", data));
    axi_read(12'h01C, data);
    if (data != 0)
      fail($sformatf("UPDATES reads %0d during the core reset", data));
    wait_cycles(4);

    // a lookup and an update wait for the first cycle the readies return
    block = random_block();
    tag = lookup(pc_of(block, 0));
    send_update(allocation(pc_of(block, 3), 2'd2, TYPE_JUMP, 1'b1, pc_of(block + 43'd9, 0)));
    fetch_mode = MODE_MANUAL;
    update_mode = MODE_MANUAL;
    want_rst_n = 1'b1;
    wait_cycles(30);
    axi_write(12'h008, 32'h1);
    axi_read(12'h00C, data);
    if (!data[0])
      fail("STATUS.busy is low during the sweep");
    wait_sweep();
    wait_for(W_LOOKUP, tag);
    pred = lookup_result(tag, pc_of(block, 0));
    if (pred.hit)
      fail("the first lookup after the reset did not miss");
    if (!manual_accept.exists(tag) || manual_accept[tag] != last_sweep_end)
      fail("the lookup was not taken in the first cycle after the sweep");
    if (last_update_edge != last_sweep_end)
      fail("the update was not taken in the first cycle after the sweep");
    wait_cycles(VISIBLE_WINDOW + 4);
    expect_hit(pc_of(block, 0), 1'b1, 2);
    look(pc_of(block, 4), pred);
    if (!pred.hit || pred.taken || pred.slot_valid != 2'b00)
      fail("a lookup after the allocated slot does not show the entry without active slots");

    // traffic again on the same program
    run_engine(800);
    quiesce(VISIBLE_WINDOW + 20);
    axi_background = 1'b0;
    check_counters();

    // a reset with a write waiting in each bank in turn
    for (int b = 0; b < 4; b++)
      reset_during_write(b);
    quiesce(10);
    check_counters();
  endtask

  // AXI RESET
  task automatic test_axi_reset();
    axi_req_t req;
    int id;
    logic [31:0] data;

    start_up();
    start_engine(seed + 20);
    axi_background = 1'b1;
    axi_background_percent = 40;
    run_engine(600);

    // reset between the write address and its data, with CTRL left at its value
    axi_background = 1'b0;
    req = '0;
    req.do_write = 1'b1;
    req.waddr = 12'h004;
    req.wdata = CTRL_RESET;
    req.wstrb = 4'hF;
    req.w_delay = 8'd12;
    id = axi_post(req);
    while (!(axi_busy && axi_cur_id == id && aw_done))
      @(cycle_done);
    want_axi_rst_n = 1'b0;
    wait_cycles(9);
    id = axi_post(random_read(12'h000));
    want_axi_rst_n = 1'b1;
    wait_for(W_AXI, id);
    if (axi_result(id) != ID_VALUE)
      fail("the first read after the AXI reset did not return ID");
    axi_background = 1'b1;
    wait_cycles(300);

    // reset with a read in flight while CTRL.dir_en is clear, after which the core sees CTRL at its reset value
    set_ctrl(32'h3);
    wait_cycles(200);
    update_mode = MODE_IDLE;
    wait_cycles(14);
    axi_background = 1'b0;
    req = random_read(12'h00C);
    req.r_delay = 8'd20;
    id = axi_post(req);
    while (!(axi_busy && axi_cur_id == id && ar_done))
      @(cycle_done);
    want_axi_rst_n = 1'b0;
    wait_cycles(5);
    req = '0;
    req.do_write = 1'b1;
    req.waddr = 12'h008;
    req.wdata = 32'h2;
    req.wstrb = 4'hF;
    id = axi_post(req);
    want_axi_rst_n = 1'b1;
    wait_for(W_AXI, id);
    expect_register(12'h004, CTRL_RESET);
    wait_cycles(20);
    update_mode = MODE_ENGINE;
    axi_background = 1'b1;
    wait_cycles(600);
    quiesce(VISIBLE_WINDOW + 20);
    axi_background = 1'b0;
    check_counters();
  endtask

  // REDIRECTS
  task automatic test_redirects();
    logic [42:0] x;
    logic [42:0] y;
    logic [42:0] z;
    pred_t pred;
    int tag;

    start_up();
    fetch_mode = MODE_MANUAL;
    update_mode = MODE_MANUAL;
    x = random_block();
    y = random_block();
    z = random_block();

    // block x holds a strong not-taken conditional in slot 0 and a strong taken one in slot 1, y a jump and z a call
    send_update(allocation(pc_of(x, 1), 2'd0, TYPE_COND, 1'b0, pc_of(z, 0)));
    send_update(slot_update(pc_of(x, 1), 2'd0, TYPE_COND, 1'b0, pc_of(z, 0)));
    send_update(slot_update(pc_of(x, 5), 2'd0, TYPE_COND, 1'b1, pc_of(y, 2)));
    send_update(slot_update(pc_of(x, 5), 2'd0, TYPE_COND, 1'b1, pc_of(y, 2)));
    send_update(allocation(pc_of(y, 3), 2'd1, TYPE_JUMP, 1'b1, pc_of(x, 0)));
    send_update(allocation(pc_of(z, 6), 2'd3, TYPE_CALL, 1'b1, pc_of(y, 0)));
    wait_updates();
    wait_cycles(VISIBLE_WINDOW + 4);

    // lookups in every stage, then back-to-back redirects
    for (int i = 0; i < 6; i++)
      void'(lookup(pc_of(x + 43'(i), 0)));
    void'(redirect_to(pc_of(y, 0), 4'hA, 1'b1, 1'b1, 1'b0));
    void'(redirect_to(pc_of(x, 2), 4'h5, 1'b0, 1'b1, 1'b1));
    void'(redirect_to(pc_of(z, 0), 4'h3, 1'b1, 1'b0, 1'b0));
    for (int i = 0; i < 4; i++)
      void'(lookup(pc_of(x, 0)));
    void'(redirect_to(pc_of(y, 1), 4'hC, 1'b0, 1'b0, 1'b0, 2));
    void'(redirect_to(pc_of(x, 0), 4'h9, 1'b1, 1'b1, 1'b1, 3));
    wait_lookups();

    // every combination of prior, cond and taken, at several distances
    for (int k = 0; k < 8; k++) begin
      void'(redirect_to(pc_of(x, 0), 4'(stim.below(16)), k[2], k[1], k[0], stim.below(6)));
      void'(lookup(pc_of(x + 43'd1, 0)));
      void'(lookup(pc_of(y, 0), stim.below(3)));
      void'(lookup(pc_of(x, 0)));
    end
    wait_lookups();

    // slot 1 after a not-taken slot 0, taken as predicted and then resolved not taken
    look(pc_of(x, 0), pred);
    if (!(pred.hit && pred.taken && pred.slot == 1'b1 && pred.slot_valid == 2'b11))
      fail("bench: block x does not predict slot 1 taken after slot 0");
    void'(redirect_to(pred.target, pred.ckpt, 1'b1, 1'b1, 1'b1));
    void'(lookup(pc_of(x, 0)));
    void'(lookup(pc_of(x, 0)));
    look(pc_of(x, 0), pred);
    void'(redirect_to(pc_of(x, 6), pred.ckpt, 1'b1, 1'b1, 1'b0, 2));
    void'(lookup(pc_of(y, 0)));
    void'(lookup(pc_of(x, 0)));
    wait_lookups();

    // wrong path, with the redirect after lookups behind the taken branch were predicted
    tag = lookup(pc_of(x, 0));
    for (int i = 1; i < 10; i++)
      void'(lookup(pc_of(x + 43'(i), 0)));
    wait_for(W_LOOKUP, tag);
    pred = lookup_result(tag, pc_of(x, 0));
    wait_cycles(2);
    void'(redirect_to(pred.target, pred.ckpt, 1'b1, 1'b1, 1'b1));
    void'(lookup(pc_of(x, 0)));
    void'(lookup(pc_of(z, 0)));
    wait_lookups();

    // late redirects, more than 64 predictions after their prediction
    start_engine(seed + 30);
    frontend.late_percent = 100;
    frontend.late_delay = 100;
    run_engine(1500);
    quiesce(VISIBLE_WINDOW + 20);
    if (frontend.late_redirects == 0)
      fail("bench: no redirect came more than 64 predictions after its prediction");
    if (prior_redirects == 0)
      fail("bench: no redirect named a prior not-taken slot");
    $display("BENCH NOTE %0d late redirects, at most %0d predictions late; %0d redirects with prior",
             frontend.late_redirects, frontend.most_predictions_late, prior_redirects);
    check_counters();
  endtask

  // PENDING-UPDATE BUFFER
  // A block in another row of the same bank, whichever index bits select the bank.
  function automatic logic [42:0] same_bank(logic [42:0] block, int way, int row);
    logic [42:0] other;
    logic [9:0] index;
    logic [9:0] folded;
    other = {3'b000, 20'(stim.next()), 10'(stim.next()), 10'd0};
    other[39:30] = block[39:30];
    index = way_index(block, way[1:0]);
    index[7:2] = index[7:2] ^ 6'(row);
    folded = way_index(other, way[1:0]);
    other[9:0] = index ^ folded;
    return other;
  endfunction

  // A block whose row in the given way holds nothing yet.
  function automatic logic [42:0] unshared_block(logic [1:0] way);
    logic [42:0] block;
    block = random_block();
    while (model.ways[way][way_index(block, way)].valid || model.pending_in_row(way, way_index(block, way)))
      block = random_block();
    return block;
  endfunction

  task automatic test_pending();
    logic [42:0] loop_block;
    logic [42:0] filler[4][16];
    logic [42:0] m;
    logic [42:0] n;
    logic [42:0] spread[40];
    logic [42:0] hot[4][4];
    logic [42:0] first[4][4];
    logic [42:0] second[4][4];

    start_up();
    fetch_mode = MODE_MANUAL;
    update_mode = MODE_MANUAL;
    loop_block = random_block();
    send_update(allocation(pc_of(loop_block, 7), 2'd0, TYPE_JUMP, 1'b1, pc_of(loop_block, 0)));
    wait_updates();
    wait_cycles(VISIBLE_WINDOW + 4);

    // one-block loop whose lookups read the bank that every update needs
    for (int i = 0; i < 1400; i++)
      void'(lookup(pc_of(loop_block, 0)));
    wait_cycles(20);
    for (int k = 0; k < 16; k++)
      for (int w = 0; w < 4; w++) begin
        filler[w][k] = same_bank(loop_block, w, 1 + k);
        send_update(allocation(pc_of(filler[w][k], 2), 2'(w), TYPE_COND, 1'b1, pc_of(filler[w][k] + 43'd3, 0)), 0, 1'b1);
      end
    for (int k = 0; k < 16; k++)
      for (int w = 0; w < 4; w++)
        send_update(slot_update(pc_of(filler[w][k], 6), 2'(w), TYPE_JUMP, 1'b1, pc_of(filler[w][k] + 43'd5, 0)));
    wait_updates();
    wait_lookups();
    for (int k = 0; k < 16; k++)
      for (int w = 0; w < 4; w++)
        expect_hit(pc_of(filler[w][k], 0), 1'b1, w);

    // updates merging into one row, with lookups of it in between
    m = random_block();
    n = colliding(m, 1);
    send_update(allocation(pc_of(m, 1), 2'd1, TYPE_COND, 1'b1, pc_of(m + 43'd2, 0)), 0, 1'b1);
    for (int i = 0; i < 14; i++) begin
      send_update(slot_update(pc_of(m, 1), 2'd1, TYPE_COND, i[0], pc_of(m + 43'd2, 0)));
      send_update(slot_update(pc_of(m, 3 + i % 4), 2'd1, TYPE_JUMP, 1'b1, pc_of(m + 43'(i), 0)));
      if (i == 9)
        send_update(allocation(pc_of(n, 4), 2'd1, TYPE_CALL, 1'b1, pc_of(m, 0)), 0, 1'b1);
      if (i % 3 == 0)
        void'(lookup(pc_of(m, 0), 1));
    end
    for (int i = 0; i < 40; i++) begin
      logic clash;
      do begin
        spread[i] = unshared_block(2'(i));
        clash = (i % 4 == 1) && way_index(spread[i], 2'd1) == way_index(m, 2'd1);
        for (int j = i % 4; j < i; j += 4)
          if (way_index(spread[j], 2'(i)) == way_index(spread[i], 2'(i)))
            clash = 1'b1;
      end while (clash);
      send_update(allocation(pc_of(spread[i], i % 8), 2'(i), TYPE_JUMP, 1'b1, pc_of(spread[i] + 43'd1, 0)), 0, 1'b1);
    end
    wait_updates();
    for (int i = 0; i < 40; i++)
      void'(lookup(pc_of(m, 0), 2));
    wait_lookups();
    wait_cycles(VISIBLE_WINDOW + 4);
    expect_hit(pc_of(n, 0), 1'b1, 1);
    expect_hit(pc_of(m, 0), 1'b0);
    for (int i = 0; i < 40; i++)
      expect_hit(pc_of(spread[i], 0), 1'b1);

    // every bank of every way under a one-block loop, with updates whose order decides the row
    for (int w = 0; w < 4; w++) begin
      for (int k = 0; k < 4; k++) begin
        hot[w][k] = bank_block(w, k);
        first[w][k] = same_bank(hot[w][k], w, 5 + k);
        second[w][k] = colliding(first[w][k], w);
        for (int i = 0; i < 300; i++)
          void'(lookup(pc_of(hot[w][k], 0)));
        void'(lookup(pc_of(first[w][k], 0)));
        void'(lookup(pc_of(second[w][k], 0)));
        for (int i = 0; i < 20; i++)
          void'(lookup(pc_of(hot[w][k], 0)));
        wait_cycles(8);
        for (int i = 0; i < 10; i++) begin
          logic [42:0] other;
          other = same_bank(hot[w][k], w, 20 + 4 * i + k);
          send_update(allocation(pc_of(other, i % 8), 2'(w), TYPE_JUMP, 1'b1, pc_of(other + 43'd1, 0)), 0, 1'b1);
        end
        send_update(allocation(pc_of(first[w][k], 1), 2'(w), TYPE_COND, 1'b1, pc_of(first[w][k] + 43'd2, 0)), 0, 1'b1);
        send_update(slot_update(pc_of(first[w][k], 1), 2'(w), TYPE_COND, 1'b0, pc_of(first[w][k] + 43'd2, 0)));
        send_update(allocation(pc_of(second[w][k], 2), 2'(w), TYPE_JUMP, 1'b1, pc_of(second[w][k] + 43'd4, 0)), 0, 1'b1);
        send_update(slot_update(pc_of(first[w][k], 3), 2'(w), TYPE_JUMP, 1'b1, pc_of(first[w][k] + 43'd3, 0)));
        send_update(slot_update(pc_of(second[w][k], 5), 2'(w), TYPE_COND, 1'b1, pc_of(second[w][k] + 43'd5, 0)));
        send_update(allocation(pc_of(first[w][k], 6), 2'(w), TYPE_JUMP, 1'b1, pc_of(first[w][k] + 43'd6, 0)), 0, 1'b1);
        send_update(slot_update(pc_of(first[w][k], 1), 2'(w), TYPE_COND, 1'b1, pc_of(first[w][k] + 43'd2, 0)));
        send_update(slot_update(pc_of(second[w][k], 2), 2'(w), TYPE_JUMP, 1'b1, pc_of(second[w][k] + 43'd4, 0)));
        send_update(slot_update(pc_of(first[w][k], 1), 2'(w), TYPE_COND, 1'b1, pc_of(first[w][k] + 43'd2, 0)));
        send_update(slot_update(pc_of(first[w][k], 6), 2'(w), TYPE_COND, 1'b0, pc_of(first[w][k] + 43'd7, 0)));
        wait_updates();
        wait_lookups();
      end
    end
    wait_cycles(VISIBLE_WINDOW + 4);
    for (int w = 0; w < 4; w++)
      for (int k = 0; k < 4; k++) begin
        expect_hit(pc_of(first[w][k], 0), 1'b1, w);
        expect_hit(pc_of(second[w][k], 0), 1'b0);
      end

    // a storm of updates to one row of the hammered bank, among updates to other rows of that bank
    for (int w = 0; w < 4; w++) begin
      logic [42:0] row_block[2];
      row_block[0] = same_bank(hot[w][1], w, 3);
      row_block[1] = colliding(row_block[0], w);
      for (int i = 0; i < 700; i++)
        void'(lookup(pc_of(hot[w][1], 0)));
      wait_cycles(8);
      for (int i = 0; i < 400; i++) begin
        logic [42:0] block;
        int roll;
        roll = stim.below(100);
        block = row_block[stim.below(2)];
        if (roll < 40)
          send_update(slot_update(pc_of(block, stim.below(8)), 2'(w), 2'(stim.below(4)), stim.next()[0],
                                  pc_of(block + 43'(stim.below(64)), stim.below(8))), stim.below(2));
        else if (roll < 50)
          send_update(allocation(pc_of(block, stim.below(8)), 2'(w), TYPE_COND, stim.next()[0], pc_of(block + 43'd9, 0)),
                      stim.below(2), 1'b1);
        else
          send_update(allocation(pc_of(same_bank(hot[w][1], w, 4 + stim.below(60)), stim.below(8)), 2'(w), TYPE_JUMP, 1'b1,
                                 pc_of(43'h500, 0)), stim.below(2), 1'b1);
      end
      wait_updates();
      wait_lookups();
      wait_cycles(VISIBLE_WINDOW + 4);
      void'(lookup(pc_of(row_block[0], 0)));
      void'(lookup(pc_of(row_block[1], 0)));
      void'(lookup(pc_of(row_block[0], 5)));
      void'(lookup(pc_of(row_block[1], 5)));
      wait_lookups();
    end

    // updates to the other banks use the banks that the lookups leave free, without any hold-off
    quiesce(2 * VISIBLE_WINDOW);
    for (int w = 0; w < 4; w++) begin
      for (int i = 0; i < 200; i++)
        void'(lookup(pc_of(hot[w][0], 0)));
      wait_cycles(20);
      forbid_holdoff = 1'b1;
      for (int i = 0; i < 24; i++)
        send_update(allocation(pc_of(bank_block(w, 1 + i % 3), i % 8), 2'(w), TYPE_JUMP, 1'b1, pc_of(43'h400, 0)), 0, 1'b1);
      wait_updates();
      wait_lookups();
      forbid_holdoff = 1'b0;
    end

    // with every update written, no lookup is held off
    quiesce(2 * VISIBLE_WINDOW);
    forbid_holdoff = 1'b1;
    for (int i = 0; i < 200; i++)
      void'(lookup(pc_of(hot[i % 4][(i / 4) % 4], 0)));
    wait_lookups();
    forbid_holdoff = 1'b0;
    quiesce(10);
    check_counters();
  endtask

  // A block whose index in the given way has bank value k at both ends of the index.
  function automatic logic [42:0] bank_block(int way, int k);
    logic [42:0] block;
    logic [9:0] index;
    block = {3'b000, 20'(stim.next()), 10'(stim.next()), 10'd0};
    index = {2'(k), 6'(stim.next()), 2'(k)};
    block[9:0] = index ^ way_index(block, way[1:0]);
    return block;
  endfunction

  // ONE-ROW RACES
  task automatic test_races();
    logic [42:0] a;
    logic [42:0] b;
    logic [42:0] c;
    logic [42:0] d;
    logic [42:0] e;
    logic [42:0] f;
    logic [42:0] pool[6];

    start_up();
    fetch_mode = MODE_MANUAL;
    update_mode = MODE_MANUAL;
    a = random_block();
    send_update(allocation(pc_of(a, 3), 2'd2, TYPE_COND, 1'b1, pc_of(a + 43'd4, 0)));
    wait_updates();
    wait_cycles(VISIBLE_WINDOW + 4);

    // a lookup and an update of one row, from three cycles before to three after
    for (int delta = -3; delta <= 3; delta++) begin
      send_update(slot_update(pc_of(a, 3), 2'd2, TYPE_COND, delta[0], pc_of(a + 43'd4, 0)), 6);
      void'(lookup(pc_of(a, 0), 6 + delta));
      void'(lookup(pc_of(a, 2)));
      wait_updates();
      wait_lookups();
      wait_cycles(4);
    end

    // an allocation of another block, then a slot update of the first, in queue order
    b = colliding(a, 2);
    send_update(allocation(pc_of(b, 1), 2'd2, TYPE_JUMP, 1'b1, pc_of(b + 43'd7, 0)), 0, 1'b1);
    send_update(slot_update(pc_of(a, 3), 2'd2, TYPE_COND, 1'b1, pc_of(a + 43'd4, 0)));
    void'(lookup(pc_of(a, 0), 1));
    void'(lookup(pc_of(b, 0)));
    wait_updates();
    wait_lookups();
    wait_cycles(VISIBLE_WINDOW + 4);
    expect_hit(pc_of(b, 0), 1'b1, 2);
    expect_hit(pc_of(a, 0), 1'b0);
    if (model.dropped == 0)
      fail("bench: the slot update after the other block's allocation was not dropped");

    // one block allocated twice in a short window ends in one way
    c = random_block();
    send_update(allocation(pc_of(c, 2), 2'd1, TYPE_COND, 1'b1, pc_of(c + 43'd3, 0)));
    void'(lookup(pc_of(c, 0), 2));
    send_update(allocation(pc_of(c, 5), 2'd3, TYPE_JUMP, 1'b1, pc_of(c + 43'd6, 0)), 3);
    wait_updates();
    wait_lookups();
    wait_cycles(VISIBLE_WINDOW + 4);
    expect_hit(pc_of(c, 0), 1'b1, 1);
    d = colliding(c, 1);
    send_update(allocation(pc_of(d, 0), 2'd1, TYPE_JUMP, 1'b1, pc_of(d + 43'd2, 0)));
    wait_updates();
    wait_cycles(VISIBLE_WINDOW + 4);
    expect_hit(pc_of(c, 0), 1'b0);
    expect_hit(pc_of(d, 0), 1'b1, 1);

    // a evicted by b in its row is allocated again on its next miss
    e = random_block();
    f = colliding(e, 0);
    send_update(allocation(pc_of(e, 4), 2'd0, TYPE_JUMP, 1'b1, pc_of(e + 43'd1, 0)));
    send_update(allocation(pc_of(f, 2), 2'd0, TYPE_JUMP, 1'b1, pc_of(f + 43'd1, 0)), 4);
    void'(lookup(pc_of(e, 0), 2));
    send_update(allocation(pc_of(e, 4), 2'd3, TYPE_JUMP, 1'b1, pc_of(e + 43'd1, 0)), 10);
    void'(lookup(pc_of(e, 0), 8));
    void'(lookup(pc_of(f, 0)));
    wait_updates();
    wait_lookups();
    wait_cycles(VISIBLE_WINDOW + 4);
    expect_hit(pc_of(e, 0), 1'b1, 0);
    expect_hit(pc_of(f, 0), 1'b0);

    // blocks with high address bits set, in every way
    for (int w = 0; w < 4; w++)
      for (int i = 1; i < 8; i++) begin
        pool[i % 6] = unshared_block(2'(w));
        pool[i % 6][42:40] = 3'(i);
        send_update(allocation(pc_of(pool[i % 6], i), 2'(w), TYPE_JUMP, 1'b1, {3'(8 - i), pool[i % 6][39:0] + 40'd3, 5'b0}), 0, 1'b1);
        void'(lookup(pc_of(pool[i % 6], 0), 1));
        send_update(allocation(pc_of(pool[i % 6], i), 2'(w), TYPE_JUMP, 1'b1, {3'(8 - i), pool[i % 6][39:0] + 40'd3, 5'b0}), VISIBLE_WINDOW, 1'b1);
        void'(lookup(pc_of(pool[i % 6], 0), VISIBLE_WINDOW + 4));
        void'(lookup(pc_of(pool[i % 6], i)));
        wait_updates();
        wait_lookups();
      end

    // a record falls out after RECENT_ALLOCS younger allocations, or after RECENT_LIFE cycles
    c = unshared_block(2'd0);
    send_update(allocation(pc_of(c, 1), 2'd2, TYPE_JUMP, 1'b1, pc_of(c + 43'd3, 0)));
    for (int i = 0; i < RECENT_ALLOCS; i++)
      send_update(allocation(pc_of(random_block(), 1), 2'(i), TYPE_JUMP, 1'b1, pc_of(43'h300, 0)), 0, 1'b1);
    send_update(allocation(pc_of(c, 6), 2'd0, TYPE_JUMP, 1'b1, pc_of(c + 43'd4, 0)));
    d = unshared_block(2'd1);
    send_update(allocation(pc_of(d, 2), 2'd3, TYPE_JUMP, 1'b1, pc_of(d + 43'd3, 0)));
    for (int i = 0; i < RECENT_ALLOCS - 1; i++)
      send_update(allocation(pc_of(random_block(), 1), 2'(i), TYPE_JUMP, 1'b1, pc_of(43'h300, 0)), 0, 1'b1);
    send_update(allocation(pc_of(d, 5), 2'd1, TYPE_JUMP, 1'b1, pc_of(d + 43'd4, 0)));
    e = unshared_block(2'd0);
    send_update(allocation(pc_of(e, 2), 2'd2, TYPE_JUMP, 1'b1, pc_of(e + 43'd3, 0)));
    send_update(allocation(pc_of(e, 5), 2'd0, TYPE_JUMP, 1'b1, pc_of(e + 43'd4, 0)), RECENT_LIFE + 4);
    wait_updates();
    wait_cycles(VISIBLE_WINDOW + 4);
    expect_hit(pc_of(c, 0), 1'b1, 0);
    expect_hit(pc_of(d, 0), 1'b1, 3);
    expect_hit(pc_of(e, 0), 1'b1, 0);
    expect_hit(pc_of(e, 3), 1'b1, 0);

    // random lookups and updates on rows that the blocks share
    pool[0] = a;
    pool[1] = b;
    pool[2] = colliding(a, 0);
    pool[3] = colliding(a, 1);
    pool[4] = colliding(a, 3);
    pool[5] = colliding(b, 0);
    for (int i = 0; i < 400; i++) begin
      logic [42:0] block;
      update_t upd;
      block = pool[stim.below(6)];
      if (stim.chance(60))
        void'(lookup(pc_of(pool[stim.below(6)], stim.below(8)), stim.below(2)));
      upd = slot_update(pc_of(block, stim.below(8)), 2'(stim.below(4)), 2'(stim.below(4)), stim.next()[0],
                        pc_of(pool[stim.below(6)], stim.below(8)), stim.next()[0], stim.next()[0], 14'(stim.next()));
      upd.alloc = stim.chance(30);
      upd.victim = 2'(stim.below(4));
      send_update(upd, stim.below(3));
      if (i % 20 == 19) begin
        wait_updates();
        wait_lookups();
      end
    end
    quiesce(VISIBLE_WINDOW + 20);
    check_counters();

    // an invalidation while an allocation record is live
    invalidate_with_record();
    quiesce(10);
    check_counters();
  endtask

  // After the invalidation the block misses, and its next allocation goes to its own victim, not to the recorded way.
  // A repeat inside the new record's life then joins the new entry.
  task automatic invalidate_with_record();
    logic [42:0] block;
    pred_t pred;

    block = random_block();
    send_update(allocation(pc_of(block, 2), 2'd1, TYPE_JUMP, 1'b1, pc_of(block + 43'd5, 0)));
    wait_updates();
    axi_write(12'h008, 32'h1);
    if (inv_command - last_update_edge >= RECENT_LIFE)
      fail("bench: the invalidation was written after the allocation record had expired");
    wait_sweep();
    expect_hit(pc_of(block, 0), 1'b0);

    send_update(allocation(pc_of(block, 4), 2'd3, TYPE_JUMP, 1'b1, pc_of(block + 43'd6, 0)));
    send_update(allocation(pc_of(block, 6), 2'd0, TYPE_CALL, 1'b1, pc_of(block + 43'd7, 0)), 8);
    wait_updates();
    wait_cycles(VISIBLE_WINDOW + 4);
    look(pc_of(block, 0), pred);
    check_hit(pc_of(block, 0), pred, 1'b1, 3);
    if (pred.slot_valid != 2'b11 || pred.offset != 3'd4)
      fail($sformatf("lookup %h after the repeat allocation: slot_valid %b offset %0d, the test expects both slots and offset 4",
                     pc_of(block, 0), pred.slot_valid, pred.offset));
  endtask

  // BUFFER DEPTH
  logic [42:0] deep_hot;
  logic [42:0] deep_rows[PUB_ENTRIES];
  logic [42:0] bad_rows[6];

  function automatic void loop_lookups(int count);
    for (int i = 0; i < count; i++)
      void'(lookup(pc_of(deep_hot, 0)));
  endfunction

  // A loop block in one bank of the way, and rows of that bank that hold one jump each.
  task automatic deep_setup(int way, int bank, int first_row);
    deep_hot = bank_block(way, bank);
    for (int k = 0; k < PUB_ENTRIES; k++) begin
      deep_rows[k] = same_bank(deep_hot, way, first_row + k);
      send_update(allocation(pc_of(deep_rows[k], 1), 2'(way), TYPE_JUMP, 1'b1, pc_of(deep_rows[k] + 43'd2, 0)), 0, 1'b1);
    end
    wait_updates();
    wait_cycles(VISIBLE_WINDOW + 4);
  endtask

  // Every row is looked up after the window, when only its final state is legal.
  task automatic deep_check(int count);
    wait_updates();
    wait_lookups();
    wait_cycles(VISIBLE_WINDOW + 4);
    for (int k = 0; k < count; k++)
      void'(lookup(pc_of(deep_rows[k], 0)));
    wait_lookups();
  endtask

  // Operations that wait behind the loop ask for bubbles once they have waited the limit.
  // The second entry is left alone once the first has gone, and its row is looked up after the window.
  task automatic wait_limit_case(int way, int bank);
    logic [42:0] row[2];
    int holdoffs;
    int sent;
    int tag;
    deep_hot = bank_block(way, bank);
    loop_lookups(300);
    wait_cycles(30);
    holdoffs = holdoff_total;
    for (int k = 0; k < 2; k++) begin
      row[k] = same_bank(deep_hot, way, 9 + k);
      send_update(allocation(pc_of(row[k], 2 + k), 2'(way), TYPE_JUMP, 1'b1, pc_of(row[k] + 43'd1, 0)), 0, 1'b1);
    end
    wait_updates();
    sent = last_update_edge;
    while (holdoff_total == holdoffs && cycle - sent < 64)
      @(cycle_done);
    if (holdoff_total == holdoffs)
      fail($sformatf("way %0d: no hold-off within 64 cycles for updates waiting behind a one-bank loop", way));
    else if (cycle - sent < 32)
      fail($sformatf("way %0d: hold-off %0d cycles after the updates, before the wait limit", way, cycle - sent));
    tag = lookup(pc_of(row[0], 0));
    void'(lookup(pc_of(row[1], 0)));
    loop_lookups(10);
    wait_lookups();
    if (manual_accept[tag] < sent + VISIBLE_WINDOW)
      fail("bench: the rows were looked up inside the window");
    wait_cycles(4);
  endtask

  // Every entry takes its row from a lookup and forwards it to the next lookup of the row.
  task automatic deep_forward(int way, int bank);
    logic [42:0] extra[8];
    deep_setup(way, bank, 1);
    loop_lookups(30);
    wait_cycles(8);
    for (int k = 0; k < PUB_ENTRIES; k++)
      send_update(slot_update(pc_of(deep_rows[k], 3 + k % 5), 2'(way), TYPE_COND, k[0], pc_of(deep_rows[k] + 43'd5, 0)));
    // The buffer frees the oldest entries first, so every other bank looks up the deepest entries first.
    for (int i = 0; i < PUB_ENTRIES; i++) begin
      int k;
      k = bank[0] ? i : PUB_ENTRIES - 1 - i;
      void'(lookup(pc_of(deep_rows[k], 0)));
      loop_lookups(3);
      void'(lookup(pc_of(deep_rows[k], 0)));
    end

    // freed entries are taken again while older ones still wait
    for (int i = 0; i < 8; i++) begin
      extra[i] = same_bank(deep_hot, way, 20 + i);
      send_update(allocation(pc_of(extra[i], 2), 2'(way), TYPE_JUMP, 1'b1, pc_of(extra[i] + 43'd1, 0)), 0, 1'b1);
      send_update(slot_update(pc_of(deep_rows[(5 * i) % PUB_ENTRIES], 6), 2'(way), TYPE_JUMP, 1'b1, pc_of(extra[i], 0)));
      void'(lookup(pc_of(extra[i], 0)));
      loop_lookups(6);
      void'(lookup(pc_of(deep_rows[(5 * i + 3) % PUB_ENTRIES], 0)));
      loop_lookups(6);
    end
    deep_check(PUB_ENTRIES);
    for (int i = 0; i < 8; i++)
      void'(lookup(pc_of(extra[i], 0)));
    wait_lookups();
  endtask

  // A chain of followers from entry `slot` on, behind the owner of their row in entry `leader`.
  // With `tail` set the chain ends with another block's allocation and a slot update that must be dropped.
  task automatic follower_case(int way, int bank, int slot, int leader, logic tail);
    logic [42:0] other;
    int owners;
    owners = (slot > leader) ? slot : leader + 1;
    deep_setup(way, bank, 30);
    other = colliding(deep_rows[leader], way);
    loop_lookups(40);
    if (slot < leader)
      void'(lookup(pc_of(deep_rows[slot], 0)));
    loop_lookups(160);
    wait_cycles(8);
    for (int k = 0; k < owners; k++) begin
      logic [42:0] block;
      // The entry below the leader holds an update that is dropped, and the lookup above frees it early.
      block = (k == slot) ? colliding(deep_rows[k], way) : deep_rows[k];
      send_update(slot_update(pc_of(block, 3 + k % 5), 2'(way), TYPE_COND, 1'b1, pc_of(block + 43'd6, 0)));
    end

    // the followers retarget the resident jump and train the owner's conditional
    send_update(slot_update(pc_of(deep_rows[leader], 1), 2'(way), TYPE_JUMP, 1'b1, pc_of(other, 0)), (slot < leader) ? 40 : 0);
    send_update(slot_update(pc_of(deep_rows[leader], 3 + leader % 5), 2'(way), TYPE_COND, 1'b0, pc_of(other + 43'd1, 0)));
    if (tail) begin
      send_update(allocation(pc_of(other, 2), 2'(way), TYPE_CALL, 1'b1, pc_of(other + 43'd3, 0)), 0, 1'b1);
      send_update(slot_update(pc_of(deep_rows[leader], 7), 2'(way), TYPE_JUMP, 1'b1, pc_of(other + 43'd4, 0)));
    end
    deep_check(owners);
    void'(lookup(pc_of(other, 0)));
    wait_lookups();
  endtask

  // An owner in entry `young` allocated after the one in entry `older`, both waiting for a read of the looped bank.
  // The entries below `older` hold updates that are dropped and are freed early by lookups of their rows.
  task automatic service_order_case(int way, int bank, int older, int young);
    logic [42:0] quick;
    deep_setup(way, bank, 50);
    loop_lookups(20);
    for (int k = 0; k < older; k++)
      void'(lookup(pc_of(deep_rows[k], 0)));
    loop_lookups(200);
    wait_cycles(4);
    for (int k = 0; k < older; k++) begin
      logic [42:0] block;
      block = colliding(deep_rows[k], way);
      send_update(slot_update(pc_of(block, 4), 2'(way), TYPE_JUMP, 1'b1, pc_of(block, 0)));
    end
    send_update(slot_update(pc_of(deep_rows[older], 5), 2'(way), TYPE_COND, 1'b1, pc_of(deep_rows[older] + 43'd7, 0)));

    // entries below `young` are taken again by updates to a free bank, which leave soon after
    for (int k = 0; k < young; k++) begin
      quick = same_bank(bank_block(way, (bank + 1) % 4), way, 10 + k);
      send_update(allocation(pc_of(quick, 3), 2'(way), TYPE_JUMP, 1'b1, pc_of(quick + 43'd1, 0)), (k == 0) ? 22 : 0, 1'b1);
    end
    send_update(slot_update(pc_of(deep_rows[young], 6), 2'(way), TYPE_CALL, 1'b1, pc_of(deep_rows[young] + 43'd9, 0)),
                (young == 0) ? 22 : 0);
    deep_check(older + 1);
  endtask

  // Direction-table entries 0 and 7 both take their rows from lookups and then wait for writes behind the loop.
  // Each block holds a weak conditional, so a redirect to it with a zero history shows counter 0 of its row.
  task automatic dir_order_case();
    logic [42:0] block[8];
    deep_hot = random_block();
    for (int k = 0; k < 8; k++) begin
      // The way's row of each block lies outside the looped bank, so that the way asks for no bubble.
      do begin
        block[k] = unshared_block(2'd0);
        block[k][9:0] = {deep_hot[9:2] ^ 8'(k + 1), deep_hot[1:0]};
      end while (way_index(block[k], 2'd0)[1:0] == way_index(deep_hot, 2'd0)[1:0] ||
                 model.ways[0][way_index(block[k], 2'd0)].valid);
      send_update(allocation(pc_of(block[k], 2), 2'd0, TYPE_COND, 1'b0, pc_of(block[k] + 43'd4, 0)), 0, 1'b1);
    end
    wait_updates();
    wait_cycles(VISIBLE_WINDOW + 4);

    loop_lookups(16);
    void'(lookup(pc_of(block[7], 0)));
    void'(lookup(pc_of(block[0], 0)));
    loop_lookups(200);
    wait_cycles(4);
    for (int k = 0; k < 8; k++)
      send_update(slot_update(pc_of(block[k], 2), 2'd0, TYPE_COND, 1'b1, pc_of(block[k] + 43'd4, 0), 1'b0, 1'b1,
                              {block[k][9:0], 4'h0}));
    wait_updates();
    wait_lookups();
    wait_cycles(VISIBLE_WINDOW + 4);
    for (int k = 0; k < 8; k++)
      void'(redirect_to(pc_of(block[k], 0), 4'h0, 1'b0, 1'b0, 1'b0, 5));
    wait_lookups();
  endtask

  // Slot updates to rows of bad parity in a free bank, taken by the entry after `blockers` waiting ones.
  task automatic parity_case(int way, int bank, int blockers);
    logic [42:0] base;
    deep_setup(way, bank, 1);
    base = bank_block(way, (bank + 1) % 4);
    set_ctrl(CTRL_RESET | 32'h100);
    for (int k = 0; k < 6; k++) begin
      bad_rows[k] = same_bank(base, way, 40 + k);
      send_update(allocation(pc_of(bad_rows[k], 1), 2'(way), TYPE_JUMP, 1'b1, pc_of(bad_rows[k] + 43'd2, 0)), 0, 1'b1);
    end
    wait_updates();
    set_ctrl(CTRL_RESET);
    wait_cycles(VISIBLE_WINDOW + 4);

    loop_lookups(140);
    wait_cycles(8);
    for (int k = 0; k < blockers; k++)
      send_update(slot_update(pc_of(deep_rows[k], 5), 2'(way), TYPE_JUMP, 1'b1, pc_of(deep_rows[k] + 43'd4, 0)));
    for (int k = 0; k < 6; k++)
      send_update(slot_update(pc_of(bad_rows[k], 4), 2'(way), TYPE_COND, 1'b1, pc_of(bad_rows[k] + 43'd3, 0)), 6);
    send_update(allocation(pc_of(bad_rows[0], 6), 2'(way), TYPE_JUMP, 1'b1, pc_of(bad_rows[0] + 43'd5, 0)), 6);
    deep_check(blockers);
    for (int k = 0; k < 6; k++)
      void'(lookup(pc_of(bad_rows[k], 0)));
    wait_lookups();
  endtask

  // Followers of one row merge one a cycle, so back-to-back lookups of the row see the state between two followers once.
  // Eight waiting owners take entries 0 to 7 and the row's owner entry 8. An update to a free bank passes through
  // entry 9 while the first follower takes entry 10, and the second follower then takes entry 9 and waits on both.
  task automatic follower_rate_case(int way, int bank);
    logic [42:0] row_block;
    logic [42:0] quick;
    logic [47:0] target[3];
    int tag[8];
    int between;
    int final_seen;

    deep_hot = bank_block(way, bank);
    row_block = same_bank(deep_hot, way, 60);
    quick = same_bank(bank_block(way, (bank + 1) % 4), way, 61);
    for (int k = 0; k < 3; k++)
      target[k] = pc_of(row_block + 43'(5 * k + 3), 0);
    for (int k = 0; k < 8; k++)
      deep_rows[k] = same_bank(deep_hot, way, 40 + k);

    // the owners wait behind the loop until about 40 cycles in, and the row's lookups start 30 cycles in
    loop_lookups(30);
    for (int k = 0; k < 8; k++)
      tag[k] = lookup(pc_of(row_block, 0));
    loop_lookups(60);
    for (int k = 0; k < 8; k++)
      send_update(allocation(pc_of(deep_rows[k], 2), 2'(way), TYPE_JUMP, 1'b1, pc_of(deep_rows[k] + 43'd1, 0)),
                  (k == 0) ? 4 : 0, 1'b1);
    send_update(allocation(pc_of(row_block, 1), 2'(way), TYPE_JUMP, 1'b1, target[0]), 0, 1'b1);
    send_update(allocation(pc_of(quick, 1), 2'(way), TYPE_JUMP, 1'b1, pc_of(quick + 43'd1, 0)), 0, 1'b1);
    send_update(slot_update(pc_of(row_block, 1), 2'(way), TYPE_JUMP, 1'b1, target[1]));
    send_update(slot_update(pc_of(row_block, 1), 2'(way), TYPE_JUMP, 1'b1, target[2]), 11);
    wait_updates();
    wait_lookups();

    if (manual_accept[tag[7]] != manual_accept[tag[0]] + 7)
      fail("bench: the lookups of the followers' row were not accepted back to back");
    between = 0;
    final_seen = 0;
    for (int k = 0; k < 8; k++) begin
      pred_t pred;
      pred = lookup_result(tag[k], pc_of(row_block, 0));
      if (pred.hit && pred.target == target[1])
        between++;
      if (pred.hit && pred.target == target[2])
        final_seen++;
    end
    if (final_seen == 0)
      fail($sformatf("way %0d: the second follower had not merged by the last of eight back-to-back lookups", way));
    else if (between != 1)
      fail($sformatf("way %0d: %0d back-to-back lookups saw the row between its two followers, one expected", way, between));

    deep_check(8);
    void'(lookup(pc_of(row_block, 0)));
    void'(lookup(pc_of(quick, 0)));
    wait_lookups();
  endtask

  task automatic test_buffer();
    int started;

    start_up();
    fetch_mode = MODE_MANUAL;
    update_mode = MODE_MANUAL;

    for (int w = 0; w < 4; w++)
      wait_limit_case(w, (w + 1) % 4);

    // followers whose order decides the row, at deep entries of way 0
    follower_case(0, 2, 12, 3, 1'b0);
    follower_case(0, 1, 10, 8, 1'b0);
    follower_case(0, 3, 8, 3, 1'b1);
    follower_case(0, 0, 0, 9, 1'b0);

    // an entry taken again competes for its bank with an older one
    service_order_case(1, 2, 7, 1);
    service_order_case(0, 1, 9, 2);

    // writes of the direction table's buffer in age order
    dir_order_case();

    // drops of bad-parity rows at deep entries
    parity_case(0, 0, 4);
    parity_case(0, 2, 8);
    parity_case(0, 3, 12);

    // every entry of every bank of every way forwards
    for (int w = 0; w < 4; w++)
      for (int b = 0; b < 4; b++)
        deep_forward(w, b);

    quiesce(VISIBLE_WINDOW + 20);
    check_counters();

    // An entry that never leaves keeps its credit, so the invalidation would not start.
    axi_write(12'h008, 32'h1);
    started = cycle;
    while (sweep_state != S_NORMAL && cycle - started < SWEEP_CYCLES + 400)
      @(cycle_done);
    if (sweep_state != S_NORMAL) begin
      fail($sformatf("the invalidation did not finish in %0d cycles", cycle - started));
      return;
    end
    for (int k = 0; k < PUB_ENTRIES; k++)
      expect_hit(pc_of(deep_rows[k], 0), 1'b0);

    // two followers of one row, the second in a lower entry than the first
    for (int w = 0; w < 4; w++)
      follower_rate_case(w, (w + 2) % 4);
  endtask

  // REGISTERS
  task automatic axi_same_cycle(logic [11:0] waddr, logic [31:0] wdata, logic [11:0] raddr, output logic [31:0] data);
    axi_req_t req;
    int id;
    req = '0;
    req.do_write = 1'b1;
    req.do_read = 1'b1;
    req.waddr = waddr;
    req.wdata = wdata;
    req.wstrb = 4'hF;
    req.raddr = raddr;
    id = axi_post(req);
    wait_for(W_AXI, id);
    data = axi_result(id);
    if (!(ar_edge == aw_edge && ar_edge == w_edge))
      $display("BENCH NOTE read and write were taken at edges %0d, %0d and %0d", ar_edge, aw_edge, w_edge);
  endtask

  task automatic test_registers();
    logic [31:0] data;
    logic [42:0] block[4];
    logic [42:0] resident;

    start_up();

    // reset values
    expect_register(12'h000, ID_VALUE);
    expect_register(12'h004, CTRL_RESET);
    expect_register(12'h008, 32'h0);
    expect_register(12'h00C, STATUS_RESET);
    for (int i = 4; i <= 10; i++)
      expect_register(12'(i * 4), 32'h0);

    // byte strobes and field masks
    axi_write(12'h004, 32'hFFFF_FFFF, 4'b0001);
    expect_register(12'h004, 32'h0000_0037);
    axi_write(12'h004, 32'h0000_0000, 4'b1100);
    expect_register(12'h004, 32'h0000_0037);
    axi_write(12'h004, 32'hFFFF_FFFF, 4'b0010);
    expect_register(12'h004, 32'h0000_0137);
    axi_write(12'h004, 32'h0000_0000, 4'b0000);
    expect_register(12'h004, 32'h0000_0137);
    axi_write(12'h004, 32'h0000_0000, 4'b0010);
    expect_register(12'h004, 32'h0000_0037);
    axi_write(12'h004, 32'h0000_0000);
    expect_register(12'h004, 32'h0000_0000);

    // address and data in either order
    axi_write(12'h004, 32'h0000_0005, 4'hF, 4, 0);
    expect_register(12'h004, 32'h0000_0005);
    axi_write(12'h004, 32'h0000_0007, 4'hF, 0, 5);
    expect_register(12'h004, 32'h0000_0007);

    // a read offered with a write returns the written value
    axi_same_cycle(12'h004, 32'h0000_0023, 12'h004, data);
    if (data != 32'h0000_0023)
      fail($sformatf("a read offered with a write of CTRL returned %h", data));
    axi_same_cycle(12'h004, 32'h0000_0007, 12'h004, data);
    if (data != 32'h0000_0007)
      fail($sformatf("a read offered with a write of CTRL returned %h", data));

    // other offsets, address bits 1:0, read-only registers
    axi_read(12'h02C, data);
    axi_read(12'h030, data);
    axi_read(12'h400, data);
    axi_read(12'hFFC, data);
    axi_write(12'h02C, 32'hFFFF_FFFF);
    axi_write(12'h800, 32'h1);
    expect_register(12'h003, ID_VALUE);
    expect_register(12'h006, CTRL_RESET);
    axi_write(12'h000, 32'h0);
    expect_register(12'h000, ID_VALUE);
    axi_write(12'h00C, 32'hFFFF_FFFF);
    expect_register(12'h00C, STATUS_RESET);
    axi_write(12'h010, 32'h1234);
    expect_register(12'h010, 32'h0);
    axi_write(12'h008, 32'h0, 4'h0);
    expect_register(12'h008, 32'h0);

    // counters after traffic, and cleared
    start_engine(seed + 40);
    run_engine(800);
    quiesce(VISIBLE_WINDOW + 20);
    check_counters();
    axi_write(12'h008, 32'h0000_0002);
    wait_cycles(12);
    for (int i = 4; i <= 10; i++)
      expect_register(12'(i * 4), 32'h0);

    // counters read while they move
    axi_background = 1'b1;
    axi_background_percent = 60;
    resume_engine(600);

    // with lookups disabled every prediction misses
    set_ctrl(32'h6);
    resume_engine(300);
    set_ctrl(CTRL_RESET);
    resume_engine(200);
    axi_background = 1'b0;
    quiesce(VISIBLE_WINDOW + 20);
    check_counters();

    // with updates disabled the slot updates of a resident block are dropped
    fetch_mode = MODE_MANUAL;
    update_mode = MODE_MANUAL;
    resident = random_block();
    send_update(allocation(pc_of(resident, 2), 2'd3, TYPE_COND, 1'b1, pc_of(resident + 43'd2, 0)));
    wait_updates();
    wait_cycles(VISIBLE_WINDOW + 4);
    set_ctrl(32'h5);
    for (int i = 0; i < 4; i++)
      send_update(slot_update(pc_of(resident, 2), 2'd3, TYPE_COND, 1'b0, pc_of(resident + 43'd2, 0)));
    send_update(slot_update(pc_of(resident, 6), 2'd3, TYPE_JUMP, 1'b1, pc_of(resident + 43'd2, 0)));
    wait_updates();
    set_ctrl(CTRL_RESET);
    wait_cycles(VISIBLE_WINDOW + 4);
    expect_hit(pc_of(resident, 0), 1'b1, 3);
    quiesce(10);
    check_counters();

    // injected parity errors make the written entries miss, and they are counted
    set_ctrl(32'h107);
    for (int w = 0; w < 4; w++) begin
      block[w] = random_block();
      send_update(allocation(pc_of(block[w], 1 + w), 2'(w), TYPE_JUMP, 1'b1, pc_of(block[w] + 43'd4, 0)));
    end
    wait_updates();
    set_ctrl(CTRL_RESET);
    wait_cycles(VISIBLE_WINDOW + 4);
    for (int w = 0; w < 4; w++)
      expect_hit(pc_of(block[w], 0), 1'b0);
    expect_hit(pc_of(resident, 0), 1'b1, 3);
    send_update(allocation(pc_of(block[1], 2), 2'd1, TYPE_JUMP, 1'b1, pc_of(block[1] + 43'd4, 0)));
    wait_updates();
    wait_cycles(VISIBLE_WINDOW + 4);
    expect_hit(pc_of(block[1], 0), 1'b1, 1);
    quiesce(10);
    check_counters();
    axi_read(12'h028, data);
    if (data == 0)
      fail("PARITY_ERRORS did not count the injected entries");

    // invalidate-all against traffic, with a second command during the sweep
    start_engine(seed + 41);
    run_engine(400);
    axi_write(12'h008, 32'h1);
    wait_cycles(20);
    axi_read(12'h00C, data);
    if (!data[0])
      fail("STATUS.busy is low during an invalidation");
    axi_write(12'h008, 32'h1);
    wait_sweep();
    resume_engine(600);
    quiesce(VISIBLE_WINDOW + 20);
    check_counters();
  endtask

  // DIRECTION TABLE
  task automatic test_direction();
    start_up();
    start_engine(seed + 50, 1'b1);
    frontend.gap_percent = 0;
    run_engine(1200);
    frontend.gap_percent = 40;
    resume_engine(1200);
    set_ctrl(32'h3);
    resume_engine(500);
    set_ctrl(CTRL_RESET);
    resume_engine(400);
    quiesce(VISIBLE_WINDOW + 20);
    check_counters();
    if (weak_dir_predictions < 50)
      fail($sformatf("bench: only %0d predictions had a weak conditional with the direction table on", weak_dir_predictions));
    $display("BENCH NOTE %0d predictions with a weak conditional, %0d mispredicts in %0d correct-path blocks",
             weak_dir_predictions, frontend.mispredicts, frontend.correct_blocks);
  endtask

  // VICTIM CHOICE AND INSERTION
  function automatic logic [42:0] sampled_block(logic policy_b);
    logic [42:0] block;
    logic [4:0] low;
    block = random_block();
    low = 5'(stim.next());
    block[9:0] = policy_b ? {~low, low} : {low, low};
    return block;
  endfunction

  function automatic logic [42:0] unsampled_block();
    logic [42:0] block;
    block = random_block();
    while (block[9:5] == block[4:0] || block[9:5] == ~block[4:0])
      block = random_block();
    return block;
  endfunction

  task automatic allocate_from_lookup(logic [42:0] block, int offset);
    pred_t pred;
    look(pc_of(block, 0), pred);
    if (pred.hit)
      send_update(slot_update(pc_of(block, offset), pred.way, TYPE_JUMP, 1'b1, pc_of(block + 43'd3, 0), 1'b0, 1'b0, pred.dir_index));
    else
      send_update(allocation(pc_of(block, offset), pred.victim, TYPE_JUMP, 1'b1, pc_of(block + 43'd3, 0)));
  endtask

  task automatic epoch_step(int count);
    for (int i = 0; i < count; i++)
      send_update(allocation(pc_of(random_block(), 7), 2'(stim.below(4)), TYPE_JUMP, 1'b1, pc_of(43'h100, 0)), 0, 1'b1);
    wait_updates();
  endtask

  task automatic test_victim();
    logic [42:0] target[8];
    logic [42:0] other;
    logic [31:0] data;

    start_up();
    fetch_mode = MODE_MANUAL;
    update_mode = MODE_MANUAL;

    // fill the four rows of each target with entries of different ages
    for (int t = 0; t < 8; t++)
      target[t] = unsampled_block();
    for (int round = 0; round < 4; round++) begin
      for (int t = 0; t < 8; t++) begin
        other = colliding(target[t], (t + round) % 4);
        send_update(allocation(pc_of(other, 1), 2'((t + round) % 4), TYPE_JUMP, 1'b1, pc_of(other + 43'd2, 0)), 0, 1'b1);
      end
      epoch_step(EPOCH_ALLOCS);
    end
    wait_cycles(VISIBLE_WINDOW + 4);
    for (int k = 0; k < 3; k++)
      for (int t = 0; t < 8; t++)
        void'(lookup(pc_of(target[t], 0), stim.below(2)));
    wait_lookups();

    // the targets go into their victims, and one row of each is used again
    for (int t = 0; t < 8; t++)
      allocate_from_lookup(target[t], 3);
    wait_updates();
    wait_cycles(VISIBLE_WINDOW + 4);
    for (int t = 0; t < 8; t++)
      expect_hit(pc_of(target[t], 0), 1'b1);

    // a second working set after the epoch has moved on
    epoch_step(2 * EPOCH_ALLOCS);
    for (int t = 0; t < 8; t++) begin
      for (int k = 0; k < 3; k++) begin
        other = colliding(target[t], stim.below(4));
        allocate_from_lookup(other, 5);
      end
      wait_updates();
    end
    wait_cycles(VISIBLE_WINDOW + 4);
    for (int t = 0; t < 8; t++)
      void'(lookup(pc_of(target[t], 0)));
    wait_lookups();

    // B-sampled sets pull the policy selector down to A, A-sampled sets push it up to B
    quiesce(10);
    axi_read(12'h00C, data);
    for (int i = 0; i < 20; i++)
      send_update(allocation(pc_of(sampled_block(1'b1), 2), 2'(i), TYPE_JUMP, 1'b1, pc_of(43'h200, 0)), 0, 1'b1);
    wait_updates();
    for (int t = 0; t < 8; t++) begin
      other = colliding(target[t], t % 4);
      allocate_from_lookup(other, 6);
    end
    wait_updates();
    wait_cycles(VISIBLE_WINDOW + 4);
    for (int t = 0; t < 8; t++)
      void'(lookup(pc_of(target[t], 0)));
    wait_lookups();
    axi_read(12'h00C, data);
    for (int i = 0; i < 40; i++)
      send_update(allocation(pc_of(sampled_block(1'b0), 2), 2'(i), TYPE_JUMP, 1'b1, pc_of(43'h200, 0)), 0, 1'b1);
    wait_updates();
    axi_read(12'h00C, data);

    // selector saturation at both ends
    for (int i = 0; i < 560; i++)
      send_update(allocation(pc_of(sampled_block(1'b1), 2), 2'(i), TYPE_JUMP, 1'b1, pc_of(43'h200, 0)), 0, 1'b1);
    wait_updates();
    wait_cycles(12);
    axi_read(12'h00C, data);
    if (data[13:4] != 10'd0)
      fail($sformatf("the policy selector reads %0d after 560 B-sampled allocations", data[13:4]));
    for (int i = 0; i < 1030; i++)
      send_update(allocation(pc_of(sampled_block(1'b0), 2), 2'(i), TYPE_JUMP, 1'b1, pc_of(43'h200, 0)), 0, 1'b1);
    wait_updates();
    wait_cycles(12);
    axi_read(12'h00C, data);
    if (data[13:4] != 10'd1023)
      fail($sformatf("the policy selector reads %0d after 1030 A-sampled allocations", data[13:4]));
    send_update(allocation(pc_of(sampled_block(1'b1), 2), 2'd0, TYPE_JUMP, 1'b1, pc_of(43'h200, 0)), 0, 1'b1);
    wait_updates();
    wait_cycles(12);
    axi_read(12'h00C, data);

    // CTRL.policy forces the unsampled sets either way
    for (int policy = 1; policy <= 3; policy++) begin
      set_ctrl(CTRL_RESET | (32'(policy) << 4));
      for (int t = 0; t < 8; t++) begin
        other = colliding(target[t], (t + policy) % 4);
        allocate_from_lookup(other, 4);
      end
      wait_updates();
      epoch_step(EPOCH_ALLOCS / 2);
      wait_cycles(VISIBLE_WINDOW + 4);
      for (int t = 0; t < 8; t++)
        void'(lookup(pc_of(target[t], 0)));
      wait_lookups();
    end
    set_ctrl(CTRL_RESET);

    // an allocation that finds its own block in the row gives it the insertion stamp
    quiesce(10);
    set_ctrl(CTRL_RESET | 32'h20);
    for (int t = 0; t < 8; t++) begin
      target[t] = unsampled_block();
      for (int w = 0; w < 3; w++) begin
        other = colliding(target[t], w);
        send_update(allocation(pc_of(other, 1), 2'(w), TYPE_JUMP, 1'b1, pc_of(other + 43'd2, 0)), 0, 1'b1);
      end
      other = colliding(target[t], 3);
      send_update(allocation(pc_of(other, 2), 2'd3, TYPE_JUMP, 1'b1, pc_of(other + 43'd2, 0)), 0, 1'b1);
      send_update(allocation(pc_of(other, 5), 2'(t % 3), TYPE_JUMP, 1'b1, pc_of(other + 43'd6, 0)), 4);
    end
    wait_updates();
    wait_cycles(VISIBLE_WINDOW + 4);
    for (int k = 0; k < 4; k++)
      for (int t = 0; t < 8; t++)
        void'(lookup(pc_of(target[t], 0), k));
    wait_lookups();
    set_ctrl(CTRL_RESET);
    quiesce(VISIBLE_WINDOW + 20);
    check_counters();
  endtask

  // RANDOM
  function automatic logic [47:0] any_pc(logic [42:0] block);
    return {block, 3'(stim.next()), 2'(stim.next())};
  endfunction

  task automatic random_raw(int count);
    logic [42:0] pool[24];
    pool[0] = random_block();
    for (int i = 1; i < 24; i++)
      pool[i] = (i % 3 == 0) ? {3'(stim.next()), random_block()[39:0]} : colliding(pool[i - 1], stim.below(4));
    for (int i = 6; i < 24; i += 4)
      pool[i][42:40] = 3'(stim.next());
    pool[4] = sampled_block(1'b0);
    pool[8] = sampled_block(1'b1);
    pool[16] = sampled_block(1'b0);
    fetch_mode = MODE_MANUAL;
    update_mode = MODE_MANUAL;
    for (int i = 0; i < count; i++) begin
      if (stim.chance(70)) begin
        if (stim.chance(15))
          void'(redirect_to(any_pc(pool[stim.below(24)]), 4'(stim.next()), stim.next()[0], stim.next()[0],
                            stim.next()[0], stim.below(2)));
        else
          void'(lookup(any_pc(pool[stim.below(24)]), stim.below(2)));
      end
      if (stim.chance(45)) begin
        update_t upd;
        upd = slot_update(any_pc(pool[stim.below(24)]), 2'(stim.below(4)), 2'(stim.below(4)), stim.next()[0],
                          {16'(stim.next()), stim.next()}, stim.next()[0], stim.next()[0], 14'(stim.next()));
        upd.alloc = stim.chance(35);
        upd.victim = 2'(stim.below(4));
        send_update(upd, stim.below(3));
      end
      if (i % 16 == 15) begin
        wait_updates();
        wait_lookups();
      end
    end
    quiesce(4);
  endtask

  task automatic test_random();
    logic [31:0] choices[8];
    choices[0] = 32'h7;
    choices[1] = 32'h6;
    choices[2] = 32'h3;
    choices[3] = 32'h17;
    choices[4] = 32'h27;
    choices[5] = 32'h107;
    choices[6] = 32'h37;
    choices[7] = 32'h5;

    start_up();
    start_engine(seed * 7 + 3);
    frontend.gap_percent = stim.below(30);
    frontend.resolve_min = 3 + stim.below(8);
    frontend.resolve_span = 1 + stim.below(20);
    frontend.late_percent = stim.below(10);
    axi_background = 1'b1;
    axi_background_percent = 20;
    run_engine(400);
    for (int phase = 0; phase < 12; phase++) begin
      case (stim.below(5))
        0: resume_engine(300 + stim.below(300));
        1: random_raw(150 + stim.below(150));
        2: begin
          quiesce(0);
          set_ctrl(choices[stim.below(8)]);
          if (stim.chance(50))
            random_raw(120);
          else
            run_engine(300);
          quiesce(0);
          set_ctrl(CTRL_RESET);
        end
        3: begin
          resume_engine(100);
          axi_write(12'h008, 32'h2);
          resume_engine(100);
        end
        default: begin
          resume_engine(100);
          axi_write(12'h008, 32'h1);
          wait_sweep();
          resume_engine(200);
        end
      endcase
      if (fetch_mode != MODE_ENGINE) begin
        quiesce(0);
        frontend.restart();
      end
    end
    quiesce(VISIBLE_WINDOW + 20);
    axi_background = 1'b0;
    check_counters();
  endtask

  // One process for each test keeps every process small.
  initial begin : run_workload
    @(cycle_done);
    if (test_name == "workload") begin
      test_workload();
      finish();
    end
  end

  initial begin : run_core_reset
    @(cycle_done);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish();
    end
  end

  initial begin : run_axi_reset
    @(cycle_done);
    if (test_name == "axi_reset") begin
      test_axi_reset();
      finish();
    end
  end

  initial begin : run_redirects
    @(cycle_done);
    if (test_name == "redirects") begin
      test_redirects();
      finish();
    end
  end

  initial begin : run_pending
    @(cycle_done);
    if (test_name == "pending") begin
      test_pending();
      finish();
    end
  end

  initial begin : run_races
    @(cycle_done);
    if (test_name == "races") begin
      test_races();
      finish();
    end
  end

  initial begin : run_buffer
    @(cycle_done);
    if (test_name == "buffer") begin
      test_buffer();
      finish();
    end
  end

  initial begin : run_registers
    @(cycle_done);
    if (test_name == "registers") begin
      test_registers();
      finish();
    end
  end

  initial begin : run_direction
    @(cycle_done);
    if (test_name == "direction") begin
      test_direction();
      finish();
    end
  end

  initial begin : run_victim
    @(cycle_done);
    if (test_name == "victim") begin
      test_victim();
      finish();
    end
  end

  initial begin : run_random
    @(cycle_done);
    if (test_name == "random") begin
      test_random();
      finish();
    end
  end
