// One way partition of the branch target buffer: 1,024 entries and its pending-update buffer.
module btb_way
  import btb_pkg::*;
#(
  parameter int PUB_ENTRIES = 12
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic [1:0]          way_id,
  input  logic                scan_en,
  input  logic [7:0]          scan_in,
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

endmodule
