// Applies one update to a row: allocation, slot training or a new slot.
module btb_way_merge
  import btb_pkg::*;
(
  input  logic [ENTRY_W-2:0]  row_bits,
  input  logic                row_good,        // the row's stored parity is good
  input  logic                alloc,
  input  logic [TAG_W-1:0]    tag,
  input  logic [OFFSET_W-1:0] offset,
  input  logic [1:0]          btype,
  input  logic                taken,
  input  logic [TARGET_W-1:0] target,
  input  logic [1:0]          stamp,
  input  logic                parity_inject,
  output logic [ENTRY_W-2:0]  merged_bits,
  output logic                merged_good,
  output logic                drop
);

  // A merge writes age and parity afresh and checks the old parity elsewhere.
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic   [1:0] parity;
  logic   present;
  slot_t  fresh;
  slot_t  trained0;
  slot_t  trained1;
  logic   train0;
  logic   train1;
  logic   place0;
  logic   place1;

  assign row = entry_t'({1'b0, row_bits});

  // TAG CHECK
  assign present = row.valid & row_good & (row.tag == tag);
  assign drop = ~alloc & ~present;

  // NEW SLOT
  assign fresh.valid = 1'b1;
  assign fresh.offset = offset;
  assign fresh.btype = btype;
  assign fresh.ctr = (btype == TYPE_COND) ? {taken, ~taken} : 2'd3;
  assign fresh.target = target;

  // TRAINED SLOTS
  function automatic slot_t train(
    input slot_t                old,
    input logic [1:0]           new_type,
    input logic                 new_taken,
    input logic [TARGET_W-1:0]  new_target
  );
    slot_t result;
    result = old;
    result.btype = new_type;
    if (new_type == TYPE_COND) begin
      if (new_taken && old.ctr != 2'd3) begin
        result.ctr = old.ctr + 2'd1;
      end else if (!new_taken && old.ctr != 2'd0) begin
        result.ctr = old.ctr - 2'd1;
      end
    end
    if (new_taken) begin
      result.target = new_target;
    end
    return result;
  endfunction

  assign trained0 = train(row.slot0, btype, taken, target);
  assign trained1 = train(row.slot1, btype, taken, target);

  // SLOT CHOICE
  assign train0 = row.slot0.valid & (row.slot0.offset == offset);
  assign train1 = row.slot1.valid & (row.slot1.offset == offset) & ~train0;
  assign place0 = ~train0 & ~train1 & (~row.slot0.valid | (row.slot1.valid & (row.slot0.offset > row.slot1.offset)));
  assign place1 = ~train0 & ~train1 & ~place0;

  // NEW SLOTS
  slot_t  slot0;
  slot_t  slot1;

  always_comb begin
    if (!present) begin
      slot0 = fresh;
      slot1 = '0;
    end else begin
      slot0 = train0 ? trained0 : (place0 ? fresh : row.slot0);
      slot1 = train1 ? trained1 : (place1 ? fresh : row.slot1);
    end
  end

  // PARITY
  // The slot parity is taken from each candidate slot and then selected, so
  // that the XOR trees run beside the slot choice instead of after it.
  logic fresh_parity;
  logic target_parity;
  logic old0_parity;
  logic old1_parity;
  logic trained0_parity;
  logic trained1_parity;
  logic slot0_parity;
  logic slot1_parity;

  assign fresh_parity = ^fresh;
  assign target_parity = ^target;
  assign old0_parity = ^row.slot0;
  assign old1_parity = ^row.slot1;
  assign trained0_parity = ^{row.slot0.valid, row.slot0.offset, trained0.btype, trained0.ctr} ^ (taken ? target_parity : ^row.slot0.target);
  assign trained1_parity = ^{row.slot1.valid, row.slot1.offset, trained1.btype, trained1.ctr} ^ (taken ? target_parity : ^row.slot1.target);

  always_comb begin
    if (!present) begin
      slot0_parity = fresh_parity;
      slot1_parity = 1'b0;
    end else begin
      slot0_parity = train0 ? trained0_parity : (place0 ? fresh_parity : old0_parity);
      slot1_parity = train1 ? trained1_parity : (place1 ? fresh_parity : old1_parity);
    end
  end

  assign parity[0] = ^{1'b1, tag, stamp} ^ parity_inject;
  assign parity[1] = slot0_parity ^ slot1_parity;

  // MERGED ENTRY
  // A hit keeps the valid bit and tag, which equal those of a new entry.
  assign merged_bits = drop ? row_bits : {1'b1, tag, stamp, parity, slot1, slot0};
  assign merged_good = drop ? row_good : ~parity_inject;

endmodule
