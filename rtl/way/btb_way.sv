// One way partition of the branch target buffer: 1,024 entries and its pending-update buffer.
module btb_way
  import btb_pkg::*;
#(
  parameter int PUB_ENTRIES = btb_pkg::WAY_BUFFER_ENTRIES
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          way_id,
  input  logic                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]          scan_in,            // read by the chains stitched after synthesis
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]          scan_out,

  // LOOKUP
  input  logic                lkp_valid,
  input  logic [47:2]         lkp_addr,

  // UPDATE
  input  logic                wu_valid,
  input  logic                wu_alloc,
  input  logic [47:2]         wu_addr,
  input  logic [1:0]          wu_type,
  input  logic                wu_taken,
  input  logic [TARGET_W-1:0] wu_target,
  input  logic [1:0]          wu_stamp,
  input  logic                wu_parity_inject,
  input  logic                inv_req,

  // RETURN
  output logic                ret_valid,
  output logic                ret_hit,
  output logic                ret_perr,
  output logic                ret_entry_valid,
  output logic [1:0]          ret_age,
  output logic                ret_first,
  output logic [1:0]          ret_slot_valid,
  output logic [5:0]          ret_slot_offset,
  output logic [3:0]          ret_slot_type,
  output logic [3:0]          ret_slot_ctr,
  output logic [85:0]         ret_slot_target,

  // UPDATE FLOW
  output logic [2:0]          wu_release,
  output logic                wu_dropped,
  output logic                holdoff_req,
  output logic                busy
);

  // L2: PARTITION INPUT REGISTERS
  logic [1:0]          way_q;
  logic                lookup_valid_q;
  logic [47:2]         lookup_addr_q;
  logic                update_valid_q;
  logic                update_alloc_q;
  logic [47:2]         update_addr_q;
  logic [1:0]          update_type_q;
  logic                update_taken_q;
  logic [TARGET_W-1:0] update_target_q;
  logic [1:0]          update_stamp_q;
  logic                update_inject_q;
  logic                invalidate_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid_q <= 1'b0;
      update_valid_q <= 1'b0;
      invalidate_q <= 1'b0;
    end else begin
      lookup_valid_q <= lkp_valid;
      update_valid_q <= wu_valid;
      invalidate_q <= inv_req;
    end
  end

  always_ff @(posedge clk) begin
    way_q <= way_id;
    lookup_addr_q <= lkp_addr;
    update_alloc_q <= wu_alloc;
    update_addr_q <= wu_addr;
    update_type_q <= wu_type;
    update_taken_q <= wu_taken;
    update_target_q <= wu_target;
    update_stamp_q <= wu_stamp;
    update_inject_q <= wu_parity_inject;
  end

  // SWEEP
  // busy and sweeping hold the same state. The pin has its own flop so that
  // the sweep's fanout inside does not load the output.
  logic                sweeping;
  logic                sweeping_next;
  logic [ROW_W-1:0]    sweep_row_q;

  assign sweeping_next = sweeping ? (sweep_row_q != '1) : invalidate_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b1;
      sweeping <= 1'b1;
      sweep_row_q <= '0;
    end else begin
      busy <= sweeping_next;
      sweeping <= sweeping_next;
      sweep_row_q <= sweeping ? sweep_row_q + ROW_W'(1) : '0;
    end
  end

  // L3: HASH AND BANK SELECT
  logic [BLOCK_W-1:0]  lookup_block;
  logic [INDEX_W-1:0]  lookup_index;
  logic [3:0]          lookup_bank;
  logic                forward_hit;

  assign lookup_block = lookup_addr_q[47:5];
  assign lookup_index = bank_first(way_index(lookup_block, way_q));

  // Decode each bank under the valid bit. The address flops have no reset and
  // stay unknown until the first lookup, and a shift by an unknown amount would
  // leave every bank bit unknown even with no lookup.
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      lookup_bank[b] = lookup_valid_q & (lookup_index[INDEX_W-1:ROW_W] == 2'(b));
    end
  end

  // UPDATE HASH
  logic [BLOCK_W-1:0]  update_block;
  logic [INDEX_W-1:0]  update_index;
  logic [TAG_W-1:0]    update_tag;

  assign update_block = update_addr_q[47:5];
  assign update_index = bank_first(way_index(update_block, way_q));
  assign update_tag = block_tag(update_block);

  // PENDING-UPDATE BUFFER
  logic [3:0][ENTRY_W-1:0] read_data;
  logic [3:0]              pub_enable;
  logic [3:0]              pub_write;
  logic [3:0][ROW_W-1:0]   pub_row;
  logic [3:0][ENTRY_W-1:0] pub_write_data;
  logic [ENTRY_W-2:0]      forward_row;
  logic                    forward_good;
  logic [3:0]              read_good;

  btb_way_pub #(
    .ENTRIES (PUB_ENTRIES)
  ) u_pub (
    .clk                  (clk),
    .rst_n                (rst_n),
    .scan_en              (scan_en),
    .busy                 (sweeping),
    .arrive_valid         (update_valid_q),
    .arrive_index         (update_index),
    .arrive_alloc         (update_alloc_q),
    .arrive_tag           (update_tag),
    .arrive_offset        (update_addr_q[4:2]),
    .arrive_type          (update_type_q),
    .arrive_taken         (update_taken_q),
    .arrive_target        (update_target_q),
    .arrive_stamp         (update_stamp_q),
    .arrive_parity_inject (update_inject_q),
    .lookup_bank          (lookup_bank),
    .lookup_index         (lookup_index),
    .forward_hit          (forward_hit),
    .forward_row          (forward_row),
    .forward_good         (forward_good),
    .read_data            (read_data),
    .read_good            (read_good),
    .bank_enable          (pub_enable),
    .bank_write           (pub_write),
    .bank_row             (pub_row),
    .bank_write_data      (pub_write_data),
    .release_count        (wu_release),
    .dropped              (wu_dropped),
    .holdoff              (holdoff_req)
  );

  // SRAM BANKS
  // Each bank's read is checked once, for the lookup and for the buffer's fills.
  for (genvar b = 0; b < 4; b++) begin : g_bank
    logic             enable;
    logic             write;
    logic [ROW_W-1:0] address;
    entry_t           read_entry;

    assign enable = sweeping | lookup_bank[b] | pub_enable[b];
    assign write = sweeping | pub_write[b];
    assign address = sweeping ? sweep_row_q : (lookup_bank[b] ? lookup_index[ROW_W-1:0] : pub_row[b]);

    btb_sram_256x128 u_sram (
      .clk        (clk),
      .enable     (enable),
      .write      (write),
      .address    (address),
      .write_data (pub_write_data[b]),
      .read_data  (read_data[b])
    );

    assign read_entry = entry_t'({1'b0, read_data[b][ENTRY_W-2:0]});
    assign read_good[b] = entry_parity(read_entry) == read_entry.parity;
  end

  // L3 TO L4 REGISTERS
  logic                l4_valid_q;
  logic [3:0]          l4_bank_q;         // zero when the buffer forwards the row
  logic [3:0]          l4_bank_slice_q [4];  // copies of l4_bank_q, one for each quarter of the row
  logic [TAG_W-1:0]    l4_tag_q;
  logic [OFFSET_W-1:0] l4_offset_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      l4_valid_q <= 1'b0;
      l4_bank_q <= '0;
      l4_bank_slice_q <= '{default: '0};
    end else begin
      l4_valid_q <= lookup_valid_q;
      l4_bank_q <= lookup_bank & {4{~forward_hit}};
      l4_bank_slice_q <= '{default: lookup_bank & {4{~forward_hit}}};
    end
  end

  always_ff @(posedge clk) begin
    l4_tag_q <= block_tag(lookup_block);
    l4_offset_q <= lookup_addr_q[4:2];
  end

  // L4: ROW SELECT AND CHECK
  logic [ENTRY_W-2:0]  lookup_row;
  logic                lookup_good;
  logic                hit;
  logic                parity_error;
  logic                entry_valid;
  logic [1:0]          age;
  logic                first;
  logic [1:0]          slot_valid;
  logic [5:0]          slot_offset;
  logic [3:0]          slot_type;
  logic [3:0]          slot_ctr;
  logic [85:0]         slot_target;

  always_comb begin
    lookup_row = forward_row;
    for (int b = 0; b < 4; b++) begin
      for (int bit_index = 0; bit_index < ENTRY_W - 1; bit_index++) begin
        lookup_row[bit_index] |= read_data[b][bit_index] & l4_bank_slice_q[bit_index / 32][b];
      end
    end
  end

  assign lookup_good = forward_good | |(read_good & l4_bank_q);

  btb_way_result u_result (
    .row_bits     (lookup_row),
    .parity_good  (lookup_good),
    .tag          (l4_tag_q),
    .offset       (l4_offset_q),
    .hit          (hit),
    .parity_error (parity_error),
    .entry_valid  (entry_valid),
    .age          (age),
    .first        (first),
    .slot_valid   (slot_valid),
    .slot_offset  (slot_offset),
    .slot_type    (slot_type),
    .slot_ctr     (slot_ctr),
    .slot_target  (slot_target)
  );

  // RETURN REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ret_valid <= 1'b0;
    end else begin
      ret_valid <= l4_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    ret_hit <= hit;
    ret_perr <= parity_error;
    ret_entry_valid <= entry_valid;
    ret_age <= age;
    ret_first <= first;
    ret_slot_valid <= slot_valid;
    ret_slot_offset <= slot_offset;
    ret_slot_type <= slot_type;
    ret_slot_ctr <= slot_ctr;
    ret_slot_target <= slot_target;
  end

  // SCAN
  // The chains are stitched after synthesis.
  assign scan_out = '0;

endmodule
