// Pending-update buffer: read-modify-write of way rows around the lookups.
module btb_way_pub
  import btb_pkg::*;
#(
  parameter int ENTRIES = 12
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          busy,

  // ARRIVING UPDATE
  input  logic                          arrive_valid,
  input  logic [INDEX_W-1:0]            arrive_index,
  input  logic                          arrive_alloc,
  input  logic [TAG_W-1:0]              arrive_tag,
  input  logic [OFFSET_W-1:0]           arrive_offset,
  input  logic [1:0]                    arrive_type,
  input  logic                          arrive_taken,
  input  logic [TARGET_W-1:0]           arrive_target,
  input  logic [1:0]                    arrive_stamp,
  input  logic                          arrive_parity_inject,

  // LOOKUP IN L3
  input  logic [3:0]                    lookup_bank,     // one-hot, zero without a lookup
  input  logic [INDEX_W-1:0]            lookup_index,
  output logic                          forward_hit,

  // LOOKUP IN L4
  output logic [ENTRY_W-2:0]            forward_row,
  output logic                          forward_good,

  // BANKS
  input  logic [3:0][ENTRY_W-1:0]       read_data,
  input  logic [3:0]                    read_good,      // parity of each bank's read is good
  output logic [3:0]                    bank_enable,
  output logic [3:0]                    bank_write,
  output logic [3:0][ROW_W-1:0]         bank_row,
  output logic [3:0][ENTRY_W-1:0]       bank_write_data,

  // UPDATE FLOW
  output logic [2:0]                    release_count,
  output logic                          dropped,
  output logic                          holdoff
);

  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // A pulse decided in cycle d empties L3 in cycle d+4.
  localparam int HOLDOFF_ROUND_TRIP = 4;

  // An operation waits this long for a fetch gap or another way's bubble
  // before it asks for one of its own. A full buffer blocked in one bank
  // then drains within WAIT_LIMIT + 2 * ENTRIES * (HOLDOFF_ROUND_TRIP + 1)
  // cycles, inside the visibility window.
  localparam int WAIT_LIMIT = 8 * HOLDOFF_ROUND_TRIP;
  localparam int TIMER_W = $clog2(WAIT_LIMIT + 1);

  typedef struct packed {
    logic                alloc;
    logic [TAG_W-1:0]    tag;
    logic [OFFSET_W-1:0] offset;
    logic [1:0]          btype;
    logic                taken;
    logic [TARGET_W-1:0] target;
    logic [1:0]          stamp;
    logic                parity_inject;
  } update_t;

  function automatic int pair(input int first, input int second);
    return first * ENTRIES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  // ENTRY STATE
  logic [ENTRIES-1:0]     active_q;
  logic [ENTRIES-1:0]     owner_q;          // holds the row (a follower holds only its update)
  logic [ENTRIES-1:0]     has_row_q;
  logic [ENTRIES-1:0]     pending_q;        // the entry's own update is not yet applied
  logic [ENTRIES-1:0]     dirty_q;
  logic [ENTRIES-1:0]     undirty_q;        // last cycle's update on this clean row was dropped
  logic [ENTRIES-1:0]     reading_q;        // own read returns this cycle
  logic [ENTRIES-1:0]     snoop_q;          // a lookup read the row last cycle
  logic [ENTRIES-1:0]     forward_q;
  logic [ENTRIES-1:0]     forward_slice_q [4];  // copies of forward_q, one for each quarter of the row
  logic [ENTRIES-1:0]     blocked_q [ENTRIES];
  logic [TIMER_W-1:0]     timer_q [ENTRIES];
  logic [PAIRS-1:0]       age_q;

  // ENTRY DATA
  logic [INDEX_W-1:0]     index_q [ENTRIES];
  logic [ENTRIES-1:0]     leader_q [ENTRIES];   // a follower's owner
  update_t                update_q [ENTRIES];
  logic [ENTRY_W-2:0]     row_q [ENTRIES];
  logic [ENTRIES-1:0]     good_q;           // the row's parity is good

  // SCHEDULE
  logic [ENTRIES-1:0]     candidate_q [4];
  logic [3:0]             candidate_valid_q;
  logic [3:0]             candidate_write_q;
  logic [3:0]             overdue_q;
  logic [ENTRIES-1:0]     apply_q;
  logic [ENTRIES-1:0]     apply_target_q;
  update_t                apply_update_q;
  logic [1:0]             cooldown_q;

  // LOOKUP COMPARE
  logic [ENTRIES-1:0]     lookup_match;
  logic [ENTRIES-1:0]     forward_next;
  logic [ENTRIES-1:0]     snoop_next;
  logic                   lookup_valid;

  assign lookup_valid = |lookup_bank;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_lookup_match
    assign lookup_match[i] = active_q[i] & owner_q[i] & (index_q[i] == lookup_index);
  end

  assign forward_next = {ENTRIES{lookup_valid}} & lookup_match & has_row_q;
  assign snoop_next = {ENTRIES{lookup_valid}} & lookup_match & ~has_row_q;
  assign forward_hit = |forward_next;

  // ARRIVAL COMPARE
  logic [ENTRIES-1:0]     arrive_same;
  logic [ENTRIES-1:0]     arrive_owner;
  logic                   arrive_follows;
  logic [ENTRIES-1:0]     vacant;
  logic [ENTRIES-1:0]     allocate;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_arrive_match
    assign arrive_same[i] = arrive_valid & active_q[i] & (index_q[i] == arrive_index);
  end

  // Credits guarantee a vacant entry for every arrival.
  assign vacant = ~active_q;
  assign allocate = {ENTRIES{arrive_valid}} & vacant & (~vacant + ENTRIES'(1));

  // BANK SERVICE
  logic [3:0]             serve;
  logic [ENTRIES-1:0]     served_read;
  logic [ENTRIES-1:0]     served_write;

  assign serve = candidate_valid_q & ~lookup_bank & {4{~busy}};

  always_comb begin
    served_read = '0;
    served_write = '0;
    for (int b = 0; b < 4; b++) begin
      served_read |= candidate_q[b] & {ENTRIES{serve[b] & ~candidate_write_q[b]}};
      served_write |= candidate_q[b] & {ENTRIES{serve[b] & candidate_write_q[b]}};
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_row[b] = '0;
      bank_write_data[b] = '0;
      for (int i = 0; i < ENTRIES; i++) begin
        bank_row[b] |= index_q[i][ROW_W-1:0] & {ROW_W{candidate_q[b][i]}};
        bank_write_data[b] |= {1'b0, row_q[i]} & {ENTRY_W{candidate_q[b][i]}};
      end
    end
  end

  assign bank_enable = serve;
  assign bank_write = serve & candidate_write_q;

  // APPLY
  logic [ENTRY_W-2:0]     apply_row;
  logic                   apply_good;
  logic [ENTRY_W-2:0]     merged_row;
  logic                   merged_good;
  logic                   drop;
  logic                   apply_valid;

  always_comb begin
    apply_row = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      apply_row |= row_q[i] & {(ENTRY_W - 1){apply_target_q[i]}};
    end
  end

  assign apply_good = |(good_q & apply_target_q);

  btb_way_merge u_merge (
    .row_bits      (apply_row),
    .row_good      (apply_good),
    .alloc         (apply_update_q.alloc),
    .tag           (apply_update_q.tag),
    .offset        (apply_update_q.offset),
    .btype         (apply_update_q.btype),
    .taken         (apply_update_q.taken),
    .target        (apply_update_q.target),
    .stamp         (apply_update_q.stamp),
    .parity_inject (apply_update_q.parity_inject),
    .merged_bits   (merged_row),
    .merged_good   (merged_good),
    .drop          (drop)
  );

  assign apply_valid = |apply_q;

  // NEXT STATE
  logic [ENTRIES-1:0]     fill;
  logic [ENTRIES-1:0]     has_followers;
  logic [ENTRIES-1:0]     pending_next;
  logic [ENTRIES-1:0]     dirty_next;
  logic [ENTRIES-1:0]     has_row_next;
  logic [ENTRIES-1:0]     owner_free;
  logic [ENTRIES-1:0]     follower_done;
  logic [ENTRIES-1:0]     active_next;
  logic [ENTRIES-1:0]     owner_next;
  logic [ENTRIES-1:0]     needs_read_next;
  logic [ENTRIES-1:0]     needs_write_next;
  logic [ENTRIES-1:0]     needs_bank_next;
  logic [ENTRIES-1:0]     progress;
  logic [ENTRIES-1:0]     overdue_next;
  logic [ENTRIES-1:0]     apply_ready;
  logic [ENTRIES-1:0]     blocked_next [ENTRIES];
  logic [ENTRIES-1:0]     still_blocked;
  logic [TIMER_W-1:0]     timer_next [ENTRIES];
  logic [PAIRS-1:0]       age_next;

  assign fill = active_q & owner_q & ~has_row_q & (reading_q | snoop_q);

  always_comb begin
    has_followers = '0;
    for (int j = 0; j < ENTRIES; j++) begin
      has_followers |= leader_q[j] & {ENTRIES{active_q[j] & ~owner_q[j]}};
    end
  end

  assign pending_next = allocate | (pending_q & ~apply_q);
  // An applied update marks its owner dirty before the drop is known, which
  // keeps the late drop decision out of the write schedule. A drop on a clean
  // row takes the mark back one cycle later, unless the row was written meanwhile.
  assign dirty_next = ~allocate & (apply_target_q | (dirty_q & ~served_write & ~undirty_q));
  assign has_row_next = ~allocate & (has_row_q | fill);

  // An owner leaves once its bank holds its row and nothing more is due on it.
  assign owner_free = active_q & owner_q & ~pending_next & ~dirty_next & ~has_followers;
  assign follower_done = active_q & ~owner_q & apply_q;

  // The bank already holds the row of an owner leaving this cycle, so an
  // update that meets it starts a new owner that reads the row again.
  assign arrive_owner = arrive_same & owner_q & ~owner_free;
  assign arrive_follows = |arrive_owner;

  assign active_next = allocate | (active_q & ~owner_free & ~follower_done);
  assign owner_next = (allocate & {ENTRIES{~arrive_follows}}) | (~allocate & owner_q);

  // An entry joins the schedules in the cycle after its allocation, which
  // keeps the arrival compare off the scheduling paths.
  assign needs_read_next = active_q & owner_q & ~has_row_next & ~served_read;
  assign needs_write_next = active_q & owner_q & has_row_next & dirty_next;
  assign needs_bank_next = needs_read_next | needs_write_next;
  assign progress = allocate | served_read | served_write | fill | apply_target_q;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_next
    assign blocked_next[i] = (allocate[i] ? (arrive_same & pending_q) : blocked_q[i]) & ~apply_q;
    assign still_blocked[i] = |(blocked_q[i] & ~apply_q);

    always_comb begin
      if (progress[i] || !needs_bank_next[i]) begin
        timer_next[i] = '0;
      end else if (timer_q[i] == TIMER_W'(WAIT_LIMIT)) begin
        timer_next[i] = timer_q[i];
      end else begin
        timer_next[i] = timer_q[i] + TIMER_W'(1);
      end
    end

    assign overdue_next[i] = needs_bank_next[i] & (timer_next[i] == TIMER_W'(WAIT_LIMIT));
    assign apply_ready[i] = active_q[i] & pending_next[i] & (owner_q[i] ? has_row_next[i] : ~still_blocked[i]);
  end

  // AGE ORDER
  for (genvar i = 0; i < ENTRIES; i++) begin : g_age_row
    for (genvar j = i + 1; j < ENTRIES; j++) begin : g_age_column
      assign age_next[pair(i, j)] = allocate[j] | (~allocate[i] & age_q[pair(i, j)]);
    end
  end

  // NEXT CANDIDATES
  logic [ENTRIES-1:0]     bank_request [4];
  logic [ENTRIES-1:0]     candidate_next [4];
  logic [ENTRIES-1:0]     apply_next;
  logic [ENTRIES-1:0]     apply_target_next;
  update_t                apply_update_next;

  for (genvar b = 0; b < 4; b++) begin : g_bank
    for (genvar i = 0; i < ENTRIES; i++) begin : g_member
      assign bank_request[b][i] = needs_bank_next[i] & (index_q[i][INDEX_W-1:ROW_W] == 2'(b)) & ~busy;
    end

    btb_way_oldest #(
      .ENTRIES (ENTRIES)
    ) u_oldest (
      .request (bank_request[b]),
      .age     (age_next),
      .grant   (candidate_next[b])
    );
  end

  btb_way_oldest #(
    .ENTRIES (ENTRIES)
  ) u_apply_oldest (
    .request (apply_ready),
    .age     (age_next),
    .grant   (apply_next)
  );

  always_comb begin
    apply_update_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      apply_update_next |= update_q[i] & {$bits(update_t){apply_next[i]}};
    end
  end

  always_comb begin
    apply_target_next = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      if (apply_next[i]) begin
        apply_target_next |= owner_q[i] ? ENTRIES'(1) << i : leader_q[i];
      end
    end
  end

  // HOLD-OFF
  // Ask for a free cycle only when the lookup takes a bank that has an
  // overdue operation, or that has any operation while the buffer is full.
  logic                   starving;
  logic                   crowded;
  logic                   holdoff_next;

  assign starving = |(lookup_bank & overdue_q);
  assign crowded = (&active_q) & |(lookup_bank & candidate_valid_q);
  assign holdoff_next = ~busy & (cooldown_q == 2'd0) & (starving | crowded);

  // CREDITS
  logic [ENTRIES-1:0]     leaving;
  logic [2:0]             leaving_count;

  assign leaving = active_q & ~active_next;

  always_comb begin
    leaving_count = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      leaving_count += 3'(leaving[i]);
    end
  end

  // CONTROL REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_q <= '0;
      owner_q <= '0;
      has_row_q <= '0;
      pending_q <= '0;
      dirty_q <= '0;
      undirty_q <= '0;
      reading_q <= '0;
      snoop_q <= '0;
      forward_q <= '0;
      forward_slice_q <= '{default: '0};
      age_q <= '0;
      apply_q <= '0;
      apply_target_q <= '0;
      candidate_valid_q <= '0;
      candidate_write_q <= '0;
      overdue_q <= '0;
      cooldown_q <= '0;
      holdoff <= 1'b0;
      release_count <= '0;
      dropped <= 1'b0;
    end else begin
      active_q <= active_next;
      owner_q <= owner_next;
      has_row_q <= has_row_next;
      pending_q <= pending_next;
      dirty_q <= dirty_next;
      undirty_q <= apply_target_q & ~dirty_q & {ENTRIES{drop}};
      reading_q <= served_read;
      snoop_q <= snoop_next;
      forward_q <= forward_next;
      forward_slice_q <= '{default: forward_next};
      age_q <= age_next;
      apply_q <= apply_next;
      apply_target_q <= apply_target_next;
      for (int b = 0; b < 4; b++) begin
        candidate_valid_q[b] <= |candidate_next[b];
        candidate_write_q[b] <= |(candidate_next[b] & needs_write_next);
        overdue_q[b] <= |(bank_request[b] & overdue_next);
      end
      cooldown_q <= holdoff_next ? 2'(HOLDOFF_ROUND_TRIP - 1) : cooldown_q - 2'(cooldown_q != 2'd0);
      holdoff <= holdoff_next;
      release_count <= leaving_count;
      dropped <= apply_valid & drop;
    end
  end

  for (genvar i = 0; i < ENTRIES; i++) begin : g_control
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        timer_q[i] <= '0;
      end else begin
        timer_q[i] <= timer_next[i];
      end
    end

    // An entry never waits on itself, so the diagonal holds no flop.
    for (genvar j = 0; j < ENTRIES; j++) begin : g_blocked
      if (j == i) begin : g_self
        assign blocked_q[i][j] = 1'b0;
      end else begin : g_other
        logic waits_q;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            waits_q <= 1'b0;
          end else begin
            waits_q <= blocked_next[i][j];
          end
        end

        assign blocked_q[i][j] = waits_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    apply_update_q <= apply_update_next;
  end

  for (genvar b = 0; b < 4; b++) begin : g_candidate
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidate_q[b] <= '0;
      end else begin
        candidate_q[b] <= candidate_next[b];
      end
    end
  end

  // ENTRY REGISTERS
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic update_clk;
    logic row_clk;
    logic [ENTRY_W-2:0] row_d;
    logic [ENTRY_W-2:0] row_r;
    logic               good_d;
    logic               good_r;

    btb_clock_gate u_update_gate (
      .clk       (clk),
      .enable    (allocate[i]),
      .scan_en   (scan_en),
      .gated_clk (update_clk)
    );

    logic [INDEX_W-1:0] index_r;
    logic [ENTRIES-1:0] leader_r;
    update_t            update_r;

    always_ff @(posedge update_clk) begin
      index_r <= arrive_index;
      leader_r <= arrive_owner;
      update_r.alloc <= arrive_alloc;
      update_r.tag <= arrive_tag;
      update_r.offset <= arrive_offset;
      update_r.btype <= arrive_type;
      update_r.taken <= arrive_taken;
      update_r.target <= arrive_target;
      update_r.stamp <= arrive_stamp;
      update_r.parity_inject <= arrive_parity_inject;
    end

    assign index_q[i] = index_r;
    assign leader_q[i] = leader_r;
    assign update_q[i] = update_r;

    // A fill always comes from the entry's own bank, read by a lookup or by the buffer.
    assign row_d = fill[i] ? read_data[index_q[i][INDEX_W-1:ROW_W]][ENTRY_W-2:0] : merged_row;
    assign good_d = fill[i] ? read_good[index_q[i][INDEX_W-1:ROW_W]] : merged_good;

    btb_clock_gate u_row_gate (
      .clk       (clk),
      .enable    (fill[i] | apply_target_q[i]),
      .scan_en   (scan_en),
      .gated_clk (row_clk)
    );

    always_ff @(posedge row_clk) begin
      row_r <= row_d;
      good_r <= good_d;
    end

    assign row_q[i] = row_r;
    assign good_q[i] = good_r;
  end

  // FORWARDING IN L4
  // Each quarter of the row has its own copy of the select, because one
  // register driving all 127 bits of every entry cost a buffer tree of about
  // 400 ps at placement.
  always_comb begin
    forward_row = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      for (int bit_index = 0; bit_index < ENTRY_W - 1; bit_index++) begin
        forward_row[bit_index] |= row_q[i][bit_index] & forward_slice_q[bit_index / 32][i];
      end
    end
  end

  assign forward_good = |(good_q & forward_q);

endmodule
