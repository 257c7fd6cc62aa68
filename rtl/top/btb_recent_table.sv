// Recent-allocation table: the last eight allocated blocks and their ways, each kept for 64 cycles.
module btb_recent_table
  import btb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               clear,
  input  logic [BLOCK_W-1:0] block,
  output logic               match,
  output logic [1:0]         match_way,
  input  logic               insert,
  input  logic [1:0]         insert_way
);

  localparam int RECORDS = 8;
  localparam logic [5:0] LIFE = 6'd63;   // the record is usable for 64 cycles after its insertion

  logic [RECORDS-1:0]              record_valid;
  logic [RECORDS-1:0][BLOCK_W-1:0] record_block;
  logic [RECORDS-1:0][1:0]         record_way;
  logic [RECORDS-1:0][5:0]         record_life;
  logic [2:0]                      next_record;

  // MATCH
  // Records of one block always name the same way, because a repeat is
  // sent to the way of the earlier record, so the ways of all matches are ORed.
  always_comb begin
    match = 1'b0;
    match_way = '0;
    for (int r = 0; r < RECORDS; r++) begin
      if (record_valid[r] & (record_block[r] == block)) begin
        match = 1'b1;
        match_way = match_way | record_way[r];
      end
    end
  end

  // INSERT AND EXPIRY
  always_ff @(posedge clk) begin
    if (!rst_n | clear) begin
      record_valid <= '0;
      next_record <= '0;
    end else begin
      for (int r = 0; r < RECORDS; r++) begin
        if (insert & (next_record == 3'(r))) begin
          record_valid[r] <= 1'b1;
        end else if (record_life[r] == 6'd0) begin
          record_valid[r] <= 1'b0;
        end
      end
      if (insert) begin
        next_record <= next_record + 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int r = 0; r < RECORDS; r++) begin
      if (insert & (next_record == 3'(r))) begin
        record_block[r] <= block;
        record_way[r] <= insert_way;
        record_life[r] <= LIFE;
      end else if (record_life[r] != 6'd0) begin
        record_life[r] <= record_life[r] - 6'd1;
      end
    end
  end

endmodule
