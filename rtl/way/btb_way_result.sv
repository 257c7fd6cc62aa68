// Checks the row a lookup read and orders its slots for the return bus.
module btb_way_result
  import btb_pkg::*;
(
  input  logic [ENTRY_W-2:0]  row_bits,
  input  logic                parity_good,
  input  logic [TAG_W-1:0]    tag,
  input  logic [OFFSET_W-1:0] offset,
  output logic                hit,
  output logic                parity_error,
  output logic                entry_valid,
  output logic [1:0]          age,
  output logic                first,
  output logic [1:0]          slot_valid,
  output logic [5:0]          slot_offset,
  output logic [3:0]          slot_type,
  output logic [3:0]          slot_ctr,
  output logic [85:0]         slot_target
);

  // The stored parity is checked where the row was read.
  /* verilator lint_off UNUSEDSIGNAL */
  entry_t row;
  /* verilator lint_on UNUSEDSIGNAL */
  logic   tag_equal;
  logic   active0;
  logic   active1;

  assign row = entry_t'({1'b0, row_bits});

  // ENTRY CHECK
  assign tag_equal = row.tag == tag;
  assign hit = row.valid & parity_good & tag_equal;
  assign parity_error = ~parity_good;
  assign entry_valid = row.valid & parity_good;
  assign age = row.age;

  // SLOT ORDER
  assign active0 = hit & row.slot0.valid & (row.slot0.offset >= offset);
  assign active1 = hit & row.slot1.valid & (row.slot1.offset >= offset);
  assign slot_valid = {active1, active0};

  // Slot 1 goes first only when both slots are active and its offset is the smaller.
  assign first = active0 & active1 & (row.slot1.offset < row.slot0.offset);

  // RAW SLOT FIELDS
  assign slot_offset = {row.slot1.offset, row.slot0.offset};
  assign slot_type = {row.slot1.btype, row.slot0.btype};
  assign slot_ctr = {row.slot1.ctr, row.slot0.ctr};
  assign slot_target = {row.slot1.target, row.slot0.target};

endmodule
