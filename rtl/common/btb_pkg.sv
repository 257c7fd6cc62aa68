// Shared sizes, entry layout and index functions of Prespa-BTB.
package btb_pkg;

  // SIZES
  // A sizing run sets the buffer depth for both levels with this define.
`ifndef BTB_PUB_ENTRIES
`define BTB_PUB_ENTRIES 14
`endif
  localparam int WAY_BUFFER_ENTRIES = `BTB_PUB_ENTRIES;  // pending-update buffer, 8 to 14
  localparam int ADDR_W       = 48;
  localparam int BLOCK_W      = 43;   // fetch block, address bits 47:5
  localparam int OFFSET_W     = 3;    // instruction slot in the block
  localparam int INDEX_W      = 10;   // bank and row
  localparam int ROW_W        = 8;
  localparam int TAG_W        = 20;
  localparam int TARGET_W     = 43;   // target bits 44:2
  localparam int ENTRY_W      = 128;
  localparam int DIR_ROW_W    = 64;
  localparam int DIR_INDEX_W  = 14;   // row and history
  localparam int HIST_W       = 4;

  // BRANCH TYPES
  localparam logic [1:0] TYPE_COND   = 2'd0;
  localparam logic [1:0] TYPE_JUMP   = 2'd1;
  localparam logic [1:0] TYPE_CALL   = 2'd2;
  localparam logic [1:0] TYPE_RETURN = 2'd3;

  // ENTRY LAYOUT
  localparam int SLOT_W        = 51;
  localparam int E_VALID       = 126;
  localparam int E_TAG_HI      = 125;
  localparam int E_TAG_LO      = 106;
  localparam int E_AGE_HI      = 105;
  localparam int E_AGE_LO      = 104;
  localparam int E_PARITY_HI   = 103;
  localparam int E_PARITY_LO   = 102;
  localparam int E_SLOT1_LO    = 51;
  localparam int E_SLOT0_LO    = 0;

  // slot fields, relative to the slot's low bit
  localparam int S_VALID       = 50;
  localparam int S_OFFSET_HI   = 49;
  localparam int S_OFFSET_LO   = 47;
  localparam int S_TYPE_HI     = 46;
  localparam int S_TYPE_LO     = 45;
  localparam int S_CTR_HI      = 44;
  localparam int S_CTR_LO      = 43;
  localparam int S_TARGET_HI   = 42;
  localparam int S_TARGET_LO   = 0;

  typedef struct packed {
    logic                valid;
    logic [OFFSET_W-1:0] offset;
    logic [1:0]          btype;
    logic [1:0]          ctr;
    logic [TARGET_W-1:0] target;
  } slot_t;

  typedef struct packed {
    logic                spare;       // bit 127, always written as zero
    logic                valid;
    logic [TAG_W-1:0]    tag;
    logic [1:0]          age;
    logic [1:0]          parity;
    slot_t               slot1;
    slot_t               slot0;
  } entry_t;

  function automatic logic [9:0] rotl10(input logic [9:0] value, input int amount);
    logic [19:0] doubled;
    doubled = {value, value} >> (10 - amount);
    return doubled[9:0];
  endfunction

  // Skewed index: each way folds the block address with its own rotations.
  function automatic logic [INDEX_W-1:0] way_index(input logic [BLOCK_W-1:0] block, input logic [1:0] way);
    logic [9:0] folded;
    case (way)
      2'd0:    folded = rotl10(block[19:10], 1) ^ rotl10(block[29:20], 2);
      2'd1:    folded = rotl10(block[19:10], 4) ^ rotl10(block[29:20], 9);
      2'd2:    folded = rotl10(block[19:10], 7) ^ rotl10(block[29:20], 6);
      default: folded = block[19:10] ^ rotl10(block[29:20], 3);
    endcase
    return block[9:0] ^ folded;
  endfunction

  // Index bits 1:0 pick the bank and move to the top of the internal index,
  // so that consecutive blocks fall in different banks.
  function automatic logic [INDEX_W-1:0] bank_first(input logic [INDEX_W-1:0] index);
    return {index[1:0], index[9:2]};
  endfunction

  function automatic logic [TAG_W-1:0] block_tag(input logic [BLOCK_W-1:0] block);
    return block[19:0] ^ block[39:20] ^ {17'd0, block[42:40]};
  endfunction

  // Even parity: bit 0 over valid, tag and age, bit 1 over both slots.
  function automatic logic [1:0] entry_parity(input entry_t entry);
    logic [1:0] parity;
    parity[0] = ^{entry.valid, entry.tag, entry.age};
    parity[1] = ^{entry.slot1, entry.slot0};
    return parity;
  endfunction

endpackage
