// Update queue: takes updates from the branch unit, decides their way and stamp, and sends them on credit.
module btb_update_queue
  import btb_pkg::*;
#(
  parameter logic [3:0] WAY_CREDITS = 4'd12   // pending-update buffer entries of each way
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // PINS
  input  logic                 upd_valid,
  output logic                 upd_ready,
  input  logic [47:0]          upd_pc,
  input  logic                 upd_alloc,
  input  logic [1:0]           upd_way,
  input  logic [1:0]           upd_victim,
  input  logic [1:0]           upd_type,
  input  logic                 upd_taken,
  input  logic [47:0]          upd_target,
  input  logic                 upd_slot,
  input  logic                 upd_weak,
  input  logic [13:0]          upd_dir_index,

  // CONTROL
  input  logic                 run_next,
  input  logic                 update_en,
  input  logic                 dir_en,
  input  logic [1:0]           policy_mode,
  input  logic                 parity_inject,
  input  logic                 clear_recent,
  output logic                 drained,        // queue empty and every way credit back
  output logic [1:0]           epoch,
  output logic [9:0]           selector,
  output logic                 update_accepted,
  output logic                 alloc_accepted,

  // WAY UPDATE
  output logic [3:0]           wu_valid,
  output logic                 wu_alloc,
  output logic [47:2]          wu_addr,
  output logic [1:0]           wu_type,
  output logic                 wu_taken,
  output logic [TARGET_W-1:0]  wu_target,
  output logic [1:0]           wu_stamp,
  output logic                 wu_parity_inject,
  input  logic [3:0][2:0]      wu_release,

  // DIRECTION UPDATE
  output logic                 dir_update_valid,
  output logic [9:0]           dir_update_row,
  output logic [4:0]           dir_update_counter,
  output logic                 dir_update_taken,
  output logic [9:0]           dir_check_row,
  input  logic                 dir_check_waiting,
  input  logic [3:0]           dir_release
);

  localparam int QUEUE_ENTRIES = 4;
  localparam logic [3:0] DIR_CREDITS = 4'd8;

  // ACCEPT
  logic upd_ready_q;
  logic accept;
  logic push;

  assign upd_ready = upd_ready_q & rst_n;
  assign accept = upd_valid & upd_ready;
  assign push = accept & update_en;

  logic [1:0] head;
  logic [1:0] tail;
  logic [2:0] count;
  logic [2:0] count_next;
  logic       send;

  // ENTRIES
  // The pins are written straight into the entry at the tail.
  logic [QUEUE_ENTRIES-1:0][47:2]         entry_pc;
  logic [QUEUE_ENTRIES-1:0]               entry_alloc;
  logic [QUEUE_ENTRIES-1:0][1:0]          entry_type;
  logic [QUEUE_ENTRIES-1:0]               entry_taken;
  logic [QUEUE_ENTRIES-1:0][TARGET_W-1:0] entry_target;
  logic [QUEUE_ENTRIES-1:0][9:0]          entry_dir_row;
  logic [QUEUE_ENTRIES-1:0][4:0]          entry_dir_counter;

  for (genvar e = 0; e < QUEUE_ENTRIES; e++) begin : gen_entry
    logic                entry_clk;
    logic [47:2]         pc;
    logic                alloc;
    logic [1:0]          branch_type;
    logic                taken;
    logic [TARGET_W-1:0] target;
    logic [9:0]          dir_row;
    logic [4:0]          dir_counter;

    btb_clock_gate u_gate (
      .clk       (clk),
      .enable    (push & (tail == 2'(e))),
      .scan_en   (scan_en),
      .gated_clk (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      pc <= upd_pc[47:2];
      alloc <= upd_alloc;
      branch_type <= upd_type;
      taken <= upd_taken;
      target <= upd_target[44:2];
      dir_row <= upd_dir_index[13:4];
      dir_counter <= {upd_dir_index[3:0], upd_slot};
    end

    assign entry_pc[e] = pc;
    assign entry_alloc[e] = alloc;
    assign entry_type[e] = branch_type;
    assign entry_taken[e] = taken;
    assign entry_target[e] = target;
    assign entry_dir_row[e] = dir_row;
    assign entry_dir_counter[e] = dir_counter;
  end

  // DECIDE
  // Way, stamp, epoch and selector steps are settled one cycle after
  // acceptance, one update per cycle in acceptance order, to keep the
  // recent-table compare away from the late update pins.
  logic               decide_valid;
  logic [1:0]         decide_index;
  logic [BLOCK_W-1:0] decide_block;
  logic               decide_alloc;
  logic [1:0]         decide_way;
  logic [1:0]         decide_victim;
  logic [1:0]         decide_type;
  logic               decide_weak;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= push;
    end
  end

  always_ff @(posedge clk) begin
    decide_index <= tail;
    decide_block <= upd_pc[47:5];
    decide_alloc <= upd_alloc;
    decide_way <= upd_way;
    decide_victim <= upd_victim;
    decide_type <= upd_type;
    decide_weak <= upd_weak;
  end

  logic       recent_match;
  logic [1:0] recent_way;
  logic       allocate;
  logic [1:0] alloc_stamp;
  logic [1:0] decided_way;
  logic [1:0] decided_stamp;
  logic       decided_dir;

  assign allocate = decide_valid & decide_alloc;

  btb_recent_table u_recent (
    .clk        (clk),
    .rst_n      (rst_n),
    .clear      (clear_recent),
    .block      (decide_block),
    .match      (recent_match),
    .match_way  (recent_way),
    .insert     (allocate),
    .insert_way (decided_way)
  );

  btb_insertion_policy u_policy (
    .clk         (clk),
    .rst_n       (rst_n),
    .allocate    (allocate),
    .set         (decide_block[9:0]),
    .policy_mode (policy_mode),
    .epoch       (epoch),
    .alloc_stamp (alloc_stamp),
    .selector    (selector)
  );

  always_comb begin
    if (!decide_alloc) begin
      decided_way = decide_way;
    end else if (recent_match) begin
      decided_way = recent_way;
    end else begin
      decided_way = decide_victim;
    end
  end

  assign decided_stamp = decide_alloc ? alloc_stamp : epoch;
  assign decided_dir = !decide_alloc & (decide_type == TYPE_COND) & decide_weak & dir_en;

  logic [QUEUE_ENTRIES-1:0][1:0] entry_way;
  logic [QUEUE_ENTRIES-1:0][1:0] entry_stamp;
  logic [QUEUE_ENTRIES-1:0]      entry_dir;

  always_ff @(posedge clk) begin
    for (int e = 0; e < QUEUE_ENTRIES; e++) begin
      if (decide_valid & (decide_index == 2'(e))) begin
        entry_way[e] <= decided_way;
        entry_stamp[e] <= decided_stamp;
        entry_dir[e] <= decided_dir;
      end
    end
  end

  // SEND
  // The head waits for a credit of its way and, when it trains the
  // direction table, for a direction credit and for its row to hold no
  // entry still waiting for data there.
  logic [3:0][3:0]               way_credit;
  logic [3:0]                    dir_credit;
  logic                          head_decided;
  logic [1:0]                    head_way;
  logic                          head_dir;
  logic                          way_credit_ok;
  logic                          dir_ok;

  assign head_decided = (count != 3'd0) & !(decide_valid & (decide_index == head));
  assign head_way = entry_way[head];
  assign head_dir = entry_dir[head];
  assign dir_check_row = entry_dir_row[head];
  assign way_credit_ok = way_credit[head_way] != 4'd0;
  assign dir_ok = !head_dir | ((dir_credit != 4'd0) & !dir_check_waiting & !(dir_update_valid & (dir_update_row == dir_check_row)));
  assign send = head_decided & way_credit_ok & dir_ok;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wu_valid <= '0;
      dir_update_valid <= 1'b0;
    end else begin
      for (int w = 0; w < 4; w++) begin
        wu_valid[w] <= send & (head_way == 2'(w));
      end
      dir_update_valid <= send & head_dir;
    end
  end

  always_ff @(posedge clk) begin
    if (send) begin
      wu_alloc <= entry_alloc[head];
      wu_addr <= entry_pc[head];
      wu_type <= entry_type[head];
      wu_taken <= entry_taken[head];
      wu_target <= entry_target[head];
      wu_stamp <= entry_stamp[head];
      wu_parity_inject <= parity_inject;
      dir_update_row <= entry_dir_row[head];
      dir_update_counter <= entry_dir_counter[head];
      dir_update_taken <= entry_taken[head];
    end
  end

  // QUEUE POINTERS
  assign count_next = count + 3'(push) - 3'(send);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head <= '0;
      tail <= '0;
      count <= '0;
      upd_ready_q <= 1'b0;
    end else begin
      if (push) begin
        tail <= tail + 2'd1;
      end
      if (send) begin
        head <= head + 2'd1;
      end
      count <= count_next;
      upd_ready_q <= run_next & (count_next != 3'(QUEUE_ENTRIES));
    end
  end

  // CREDITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      way_credit <= {4{WAY_CREDITS}};
      dir_credit <= DIR_CREDITS;
    end else begin
      for (int w = 0; w < 4; w++) begin
        way_credit[w] <= way_credit[w] - 4'(send & (head_way == 2'(w))) + 4'(wu_release[w]);
      end
      dir_credit <= dir_credit - 4'(send & head_dir) + dir_release;
    end
  end

  always_comb begin
    drained = count == 3'd0;
    for (int w = 0; w < 4; w++) begin
      drained = drained & (way_credit[w] == WAY_CREDITS);
    end
  end

  // EVENTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_accepted <= 1'b0;
      alloc_accepted <= 1'b0;
    end else begin
      update_accepted <= accept;
      alloc_accepted <= accept & upd_alloc;
    end
  end

endmodule
