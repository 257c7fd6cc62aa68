// Direction table: four 256x64 counter banks, their reset sweep and the 8-entry update buffer.
module btb_dir_table
  import btb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  output logic                 sweep_done,

  // LOOKUP
  input  logic                 l1_valid,      // bank of the next cycle's row address
  input  logic [1:0]           l1_bank,
  input  logic                 l2_valid,      // row address in L3
  input  logic [9:0]           l2_row,
  input  logic                 l3_valid,      // row data in L4
  input  logic [1:0]           l3_bank,
  output logic [DIR_ROW_W-1:0] dir_row,       // registered at the end of L4

  // UPDATE
  input  logic                 update_valid,
  input  logic [9:0]           update_row,
  input  logic [4:0]           update_counter,
  input  logic                 update_taken,
  input  logic [9:0]           check_row,
  output logic                 check_waiting, // check_row has an entry that still waits for its data
  output logic [3:0]           release_count,
  output logic                 holdoff_req
);

  localparam int ENTRIES = 8;
  localparam int WAIT_LIMIT = 31;   // cycles before a blocked entry asks for a free cycle
  localparam int HOLDOFF_GAP = 3;   // cycles until the free cycle reaches the bank
  localparam logic [DIR_ROW_W-1:0] ROW_RESET = 64'h5555_5555_5555_5555;

  // ENTRY STATE
  logic [ENTRIES-1:0]               entry_valid;
  logic [ENTRIES-1:0][9:0]          entry_row;
  logic [ENTRIES-1:0]               entry_has_data;
  logic [ENTRIES-1:0]               entry_dirty;
  logic [ENTRIES-1:0]               entry_reading;   // own read returns in this cycle
  logic [ENTRIES-1:0]               entry_writing;   // row is written in this cycle
  logic [ENTRIES-1:0][4:0]          entry_counter;   // step waiting for the row
  logic [ENTRIES-1:0]               entry_taken;
  logic [ENTRIES-1:0][4:0]          entry_age;
  logic [ENTRIES-1:0][ENTRIES-1:0]  entry_older;     // [j][i]: j was allocated before i
  logic [ENTRIES-1:0][DIR_ROW_W-1:0] entry_data;

  // RESET SWEEP
  logic       sweep_active;
  logic [7:0] sweep_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sweep_active <= 1'b1;
      sweep_row <= '0;
    end else if (sweep_active) begin
      sweep_row <= sweep_row + 8'd1;
      sweep_active <= sweep_row != 8'hff;
    end
  end

  assign sweep_done = !sweep_active;

  // BANK USE
  // A write is granted one cycle ahead of the SRAM access, so it checks the
  // bank of the lookup in L1, which is the bank read in the next cycle.
  logic [3:0]         lookup_bank;
  logic [3:0]         next_lookup_bank;
  logic [ENTRIES-1:0] read_blocked;
  logic [ENTRIES-1:0] write_blocked;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lookup_bank[b] = l2_valid & (l2_row[9:8] == 2'(b));
      next_lookup_bank[b] = l1_valid & (l1_bank == 2'(b));
    end
    for (int e = 0; e < ENTRIES; e++) begin
      read_blocked[e] = lookup_bank[entry_row[e][9:8]];
      write_blocked[e] = next_lookup_bank[entry_row[e][9:8]];
    end
  end

  // OLDEST FIRST
  // One write and one read are granted in each cycle, each to the oldest
  // waiting entry whose bank is free when it is accessed.
  logic [ENTRIES-1:0]   write_wait;
  logic [ENTRIES-1:0]   read_wait;
  logic [ENTRIES-1:0]   write_ready;
  logic [ENTRIES-1:0]   read_ready;
  logic [ENTRIES-1:0]   write_grant;
  logic [ENTRIES-1:0]   read_grant;
  logic                 read_any;
  logic [9:0]           read_row;
  logic                 write_valid;   // the write granted last cycle
  logic [9:0]           write_row;
  logic [DIR_ROW_W-1:0] write_data;

  assign write_wait = entry_valid & entry_has_data & entry_dirty & ~entry_writing;
  assign read_wait = entry_valid & ~entry_has_data & ~entry_reading;
  assign write_ready = write_wait & ~write_blocked & {ENTRIES{!sweep_active}};

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      read_ready[e] = read_wait[e] & !read_blocked[e] & !sweep_active & !(write_valid & (entry_row[e][9:8] == write_row[9:8]));
    end
  end

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      write_grant[i] = write_ready[i];
      read_grant[i] = read_ready[i];
      for (int j = 0; j < ENTRIES; j++) begin
        if (write_ready[j] & entry_older[j][i]) begin
          write_grant[i] = 1'b0;
        end
        if (read_ready[j] & entry_older[j][i]) begin
          read_grant[i] = 1'b0;
        end
      end
    end
  end

  always_comb begin
    read_any = |read_grant;
    read_row = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      read_row = read_row | ({10{read_grant[e]}} & entry_row[e]);
    end
  end

  // The granted row is registered so that only the bank address mux lies
  // between flops and the SRAM pins in the write cycle.
  logic [9:0]           grant_row;
  logic [DIR_ROW_W-1:0] grant_data;

  always_comb begin
    grant_row = '0;
    grant_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      grant_row = grant_row | ({10{write_grant[e]}} & entry_row[e]);
      grant_data = grant_data | ({DIR_ROW_W{write_grant[e]}} & entry_data[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= |write_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (|write_grant) begin
      write_row <= grant_row;
      write_data <= grant_data;
    end
  end

  // SRAM BANKS
  logic [3:0]                  bank_enable;
  logic [3:0]                  bank_write;
  logic [3:0][7:0]             bank_address;
  logic [DIR_ROW_W-1:0]        bank_write_data;
  logic [3:0][DIR_ROW_W-1:0]   bank_read_data;

  assign bank_write_data = sweep_active ? ROW_RESET : write_data;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      bank_write[b] = sweep_active | (write_valid & (write_row[9:8] == 2'(b)));
      bank_enable[b] = bank_write[b] | lookup_bank[b] | (read_any & (read_row[9:8] == 2'(b)));
      if (sweep_active) begin
        bank_address[b] = sweep_row;
      end else if (lookup_bank[b]) begin
        bank_address[b] = l2_row[7:0];
      end else if (write_valid & (write_row[9:8] == 2'(b))) begin
        bank_address[b] = write_row[7:0];
      end else begin
        bank_address[b] = read_row[7:0];
      end
    end
  end

  for (genvar b = 0; b < 4; b++) begin : gen_bank
    btb_sram_256x64 u_sram (
      .clk        (clk),
      .enable     (bank_enable[b]),
      .write      (bank_write[b]),
      .address    (bank_address[b]),
      .write_data (bank_write_data),
      .read_data  (bank_read_data[b])
    );
  end

  // READ RETURN
  logic [1:0]           read_bank;
  logic [DIR_ROW_W-1:0] read_bus;
  logic [DIR_ROW_W-1:0] lookup_bus;

  always_ff @(posedge clk) begin
    read_bank <= read_row[9:8];
  end

  assign read_bus = bank_read_data[read_bank];
  assign lookup_bus = bank_read_data[l3_bank];

  // LOOKUP MATCH
  // The match vector is registered in L3 so that only the forwarding mux
  // sits behind the SRAM output in L4.
  logic [ENTRIES-1:0] lookup_match;
  logic [ENTRIES-1:0] forward;
  logic [ENTRIES-1:0] snoop;
  logic [DIR_ROW_W-1:0] forward_data;

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      lookup_match[e] <= l2_valid & entry_valid[e] & (entry_row[e] == l2_row);
    end
  end

  assign forward = lookup_match & entry_valid & entry_has_data;
  assign snoop = lookup_match & entry_valid & ~entry_has_data;

  always_comb begin
    forward_data = '0;
    for (int e = 0; e < ENTRIES; e++) begin
      forward_data = forward_data | ({DIR_ROW_W{forward[e]}} & entry_data[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (l3_valid) begin
      dir_row <= (|forward) ? forward_data : lookup_bus;
    end
  end

  // INCOMING UPDATE
  // The queue never sends a step for a row whose entry still waits for its
  // data, so a row has one entry at most and a step either merges or allocates.
  logic [ENTRIES-1:0] update_match;
  logic [ENTRIES-1:0] merge;
  logic [ENTRIES-1:0] drop;
  logic [ENTRIES-1:0] leave;
  logic [ENTRIES-1:0] allocate;
  logic [ENTRIES-1:0] capture;
  logic               merge_any;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      update_match[e] = update_valid & entry_valid[e] & (entry_row[e] == update_row);
    end
  end

  assign merge = update_match & entry_has_data & ~write_grant & ~entry_writing;
  assign merge_any = |merge;
  assign drop = entry_valid & entry_has_data & ~entry_dirty & ~update_match;
  assign leave = entry_writing | drop;
  assign capture = entry_valid & ~entry_has_data & (entry_reading | snoop);

  always_comb begin
    allocate = '0;
    for (int e = ENTRIES - 1; e >= 0; e--) begin
      if (!entry_valid[e]) begin
        allocate = '0;
        allocate[e] = update_valid & !merge_any;
      end
    end
  end

  // COUNTER STEP
  // A captured row takes the entry's own step, a merge takes the incoming one.
  logic [ENTRIES-1:0][DIR_ROW_W-1:0] step_source;
  logic [ENTRIES-1:0][4:0]           step_counter;
  logic [ENTRIES-1:0]                step_taken;
  logic [ENTRIES-1:0][1:0]           old_value;
  logic [ENTRIES-1:0][1:0]           new_value;
  logic [ENTRIES-1:0][DIR_ROW_W-1:0] stepped;
  logic [ENTRIES-1:0]                changed;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (entry_has_data[e]) begin
        step_source[e] = entry_data[e];
        step_counter[e] = update_counter;
        step_taken[e] = update_taken;
      end else begin
        step_source[e] = entry_reading[e] ? read_bus : lookup_bus;
        step_counter[e] = entry_counter[e];
        step_taken[e] = entry_taken[e];
      end

      old_value[e] = step_source[e][2*step_counter[e] +: 2];
      if (step_taken[e]) begin
        new_value[e] = (old_value[e] == 2'd3) ? 2'd3 : old_value[e] + 2'd1;
      end else begin
        new_value[e] = (old_value[e] == 2'd0) ? 2'd0 : old_value[e] - 2'd1;
      end
      changed[e] = new_value[e] != old_value[e];

      for (int c = 0; c < DIR_ROW_W / 2; c++) begin
        stepped[e][2*c +: 2] = (step_counter[e] == 5'(c)) ? new_value[e] : step_source[e][2*c +: 2];
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : gen_entry
    logic                 data_clk;
    logic [DIR_ROW_W-1:0] data;

    btb_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture[e] | merge[e]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      data <= stepped[e];
    end

    assign entry_data[e] = data;
  end

  // ENTRY CONTROL
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_reading[e] <= 1'b0;
        entry_writing[e] <= 1'b0;
      end else begin
        entry_valid[e] <= allocate[e] | (entry_valid[e] & !leave[e]);
        entry_reading[e] <= read_grant[e];
        entry_writing[e] <= write_grant[e];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate[e]) begin
        entry_row[e] <= update_row;
        entry_counter[e] <= update_counter;
        entry_taken[e] <= update_taken;
        entry_has_data[e] <= 1'b0;
        entry_dirty[e] <= 1'b0;
        entry_age[e] <= '0;
      end else begin
        if (capture[e]) begin
          entry_has_data[e] <= 1'b1;
        end
        if (capture[e] | merge[e]) begin
          entry_dirty[e] <= (entry_dirty[e] & entry_has_data[e]) | changed[e];
        end
        if (entry_age[e] != 5'(WAIT_LIMIT)) begin
          entry_age[e] <= entry_age[e] + 5'd1;
        end
      end
    end
  end

  // A new entry is younger than every entry already held.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (allocate[i]) begin
        for (int j = 0; j < ENTRIES; j++) begin
          entry_older[j][i] <= entry_valid[j];
          entry_older[i][j] <= 1'b0;
        end
      end
    end
  end

  // CREDIT RELEASE
  logic [3:0] release_sum;

  always_comb begin
    release_sum = 4'(merge_any) + 4'(write_valid);
    for (int e = 0; e < ENTRIES; e++) begin
      release_sum = release_sum + 4'(drop[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_count <= '0;
    end else begin
      release_count <= release_sum;
    end
  end

  always_comb begin
    check_waiting = 1'b0;
    for (int e = 0; e < ENTRIES; e++) begin
      check_waiting = check_waiting | (entry_valid[e] & !entry_has_data[e] & (entry_row[e] == check_row));
    end
  end

  // HOLD-OFF
  // An entry kept from its bank by lookups for too long, or any blocked
  // entry while the buffer is full, asks for one free lookup cycle. No new
  // request is raised until that cycle has reached the banks.
  logic [ENTRIES-1:0] blocked;
  logic [ENTRIES-1:0] overdue;
  logic               holdoff_need;
  logic [1:0]         holdoff_gap;

  always_comb begin
    for (int e = 0; e < ENTRIES; e++) begin
      blocked[e] = (write_wait[e] & write_blocked[e]) | (read_wait[e] & read_blocked[e]);
      overdue[e] = blocked[e] & (entry_age[e] == 5'(WAIT_LIMIT));
    end
  end

  assign holdoff_need = (|overdue) | ((&entry_valid) & (|blocked));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      holdoff_req <= 1'b0;
      holdoff_gap <= '0;
    end else if (holdoff_gap != 2'd0) begin
      holdoff_req <= 1'b0;
      holdoff_gap <= holdoff_gap - 2'd1;
    end else begin
      holdoff_req <= holdoff_need;
      if (holdoff_need) begin
        holdoff_gap <= 2'(HOLDOFF_GAP);
      end
    end
  end

endmodule
