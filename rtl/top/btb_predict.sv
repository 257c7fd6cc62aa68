// Prediction stage L5: way select, direction, target, global history and victim choice.
module btb_predict
  import btb_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // CONTROL
  input  logic                lookup_en,
  input  logic                dir_en,
  input  logic [1:0]          epoch,

  // LOOKUP AT L5
  input  logic                l4_valid,
  input  logic [BLOCK_W-1:0]  l4_block,
  input  logic [DIR_ROW_W-1:0] dir_row,

  // REDIRECT
  input  logic                squash,
  input  logic [HIST_W-1:0]   redirect_ckpt,
  input  logic                redirect_prior,
  input  logic                redirect_cond,
  input  logic                redirect_taken,

  // WAY RETURNS
  input  logic [3:0]          ret_valid,
  input  logic [3:0]          ret_hit,
  input  logic [3:0]          ret_perr,
  input  logic [3:0]          ret_entry_valid,
  input  logic [3:0][1:0]     ret_age,
  input  logic [3:0]          ret_first,
  input  logic [3:0][1:0]     ret_slot_valid,
  input  logic [3:0][5:0]     ret_slot_offset,
  input  logic [3:0][3:0]     ret_slot_type,
  input  logic [3:0][3:0]     ret_slot_ctr,
  input  logic [3:0][85:0]    ret_slot_target,

  // PREDICTION
  output logic                pred_valid,
  output logic                pred_hit,
  output logic                pred_taken,
  output logic [47:0]         pred_target,
  output logic                pred_slot,
  output logic [2:0]          pred_offset,
  output logic [1:0]          pred_type,
  output logic [1:0]          pred_way,
  output logic [1:0]          pred_victim,
  output logic [13:0]         pred_dir_index,
  output logic [3:0]          pred_ckpt,
  output logic [1:0]          pred_slot_valid,
  output logic [5:0]          pred_slot_offset,
  output logic [1:0]          pred_slot_cond,
  output logic [1:0]          pred_slot_weak,
  output logic                pred_perr      // a way read bad parity for this prediction
);

  logic [HIST_W-1:0] history;
  logic [1:0]        pointer;

  // WAY SELECT
  logic [3:0]  way_hit;
  logic [3:0]  select;
  logic        hit;
  logic [1:0]  hit_way;
  logic        first;
  logic [1:0]  slot_valid;
  logic [5:0]  slot_offset;
  logic [3:0]  slot_type;
  logic [3:0]  slot_ctr;
  logic [85:0] slot_target;

  assign way_hit = ret_valid & ret_hit;
  assign select[0] = way_hit[0];
  assign select[1] = way_hit[1] & !way_hit[0];
  assign select[2] = way_hit[2] & !(|way_hit[1:0]);
  assign select[3] = way_hit[3] & !(|way_hit[2:0]);
  assign hit = lookup_en & (|way_hit);
  assign hit_way[0] = lookup_en & (select[1] | select[3]);
  assign hit_way[1] = lookup_en & (select[2] | select[3]);

  always_comb begin
    first = 1'b0;
    slot_valid = '0;
    slot_offset = '0;
    slot_type = '0;
    slot_ctr = '0;
    slot_target = '0;
    for (int w = 0; w < 4; w++) begin
      first = first | (select[w] & ret_first[w]);
      slot_valid = slot_valid | ({2{select[w]}} & ret_slot_valid[w]);
      slot_offset = slot_offset | ({6{select[w]}} & ret_slot_offset[w]);
      slot_type = slot_type | ({4{select[w]}} & ret_slot_type[w]);
      slot_ctr = slot_ctr | ({4{select[w]}} & ret_slot_ctr[w]);
      slot_target = slot_target | ({86{select[w]}} & ret_slot_target[w]);
    end
  end

  // SLOT DIRECTION
  // A weak bias counter defers to the direction-table counter 2*h + s, whose
  // upper bit sits at row bit 4*h + 2*s + 1.
  logic [1:0] active;
  logic [1:0] cond;
  logic [1:0] weak_bias;
  logic [1:0] table_taken;
  logic [1:0] taken;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      active[s] = lookup_en & slot_valid[s];
      cond[s] = slot_type[2*s +: 2] == TYPE_COND;
      weak_bias[s] = slot_ctr[2*s+1] ^ slot_ctr[2*s];
      table_taken[s] = dir_row[{history, s[0], 1'b1}];
      taken[s] = !cond[s] | ((dir_en & weak_bias[s]) ? table_taken[s] : slot_ctr[2*s+1]);
    end
  end

  // OFFSET ORDER
  logic lead_active;
  logic lead_cond;
  logic lead_taken;
  logic trail_active;
  logic trail_cond;
  logic trail_taken;
  logic lead_fires;
  logic trail_fires;
  logic taken_any;
  logic taken_slot;

  assign lead_active = first ? active[1] : active[0];
  assign lead_cond = first ? cond[1] : cond[0];
  assign lead_taken = first ? taken[1] : taken[0];
  assign trail_active = first ? active[0] : active[1];
  assign trail_cond = first ? cond[0] : cond[1];
  assign trail_taken = first ? taken[0] : taken[1];

  assign lead_fires = lead_active & lead_taken;
  assign trail_fires = trail_active & trail_taken;
  assign taken_any = lead_fires | trail_fires;
  assign taken_slot = lead_fires ? first : !first;

  // HISTORY
  // The newest bit enters at bit 0, for predictions and repairs alike.
  logic              lead_shifts;
  logic              trail_shifts;
  logic [HIST_W-1:0] shifted;
  logic [HIST_W-1:0] after_prior;
  logic [HIST_W-1:0] repaired;

  assign lead_shifts = lead_active & lead_cond;
  assign trail_shifts = trail_active & trail_cond & !lead_fires;

  always_comb begin
    case ({lead_shifts, trail_shifts})
      2'b11:   shifted = {history[1:0], lead_taken, trail_taken};
      2'b10:   shifted = {history[2:0], lead_taken};
      2'b01:   shifted = {history[2:0], trail_taken};
      default: shifted = history;
    endcase
  end

  assign after_prior = redirect_prior ? {redirect_ckpt[2:0], 1'b0} : redirect_ckpt;
  assign repaired = redirect_cond ? {after_prior[2:0], redirect_taken} : after_prior;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      history <= '0;
    end else if (squash) begin
      history <= repaired;
    end else if (l4_valid) begin
      history <= shifted;
    end
  end

  // VICTIM CHOICE
  // Ways are searched from the rotating pointer on. An invalid entry wins,
  // else the first of the largest age (epoch - stamp). The search order
  // comes from the pointer flop alone, so the returned ages only meet
  // parallel pairwise compares.
  logic [3:0][3:0] precedes;   // [a][b]: way a comes before way b in the search
  logic [3:0]      open;
  logic [3:0][1:0] age;
  logic [3:0]      open_pick;
  logic [3:0]      oldest_pick;
  logic [3:0]      pick;
  logic [1:0]      victim;

  always_comb begin
    for (int a = 0; a < 4; a++) begin
      for (int b = 0; b < 4; b++) begin
        precedes[a][b] = (2'(a) - pointer) < (2'(b) - pointer);
      end
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      open[w] = !ret_entry_valid[w];
      age[w] = epoch - ret_age[w];
    end
  end

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      open_pick[w] = open[w];
      oldest_pick[w] = 1'b1;
      for (int v = 0; v < 4; v++) begin
        if (v != w) begin
          open_pick[w] = open_pick[w] & !(open[v] & precedes[v][w]);
          oldest_pick[w] = oldest_pick[w] & ((age[w] > age[v]) | ((age[w] == age[v]) & precedes[w][v]));
        end
      end
    end
  end

  assign pick = (|open) ? open_pick : oldest_pick;

  always_comb begin
    victim = '0;
    for (int w = 0; w < 4; w++) begin
      victim = victim | ({2{pick[w]}} & 2'(w));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (l4_valid & !squash) begin
      pointer <= pointer + 2'd1;
    end
  end

  // PREDICTION REGISTER
  logic [BLOCK_W-1:0] next_block;
  logic [2:0]         offset_taken;
  logic [1:0]         type_taken;
  logic [42:0]        target_taken;

  assign next_block = l4_block + 1'b1;
  assign offset_taken = taken_slot ? slot_offset[5:3] : slot_offset[2:0];
  assign type_taken = taken_slot ? slot_type[3:2] : slot_type[1:0];
  assign target_taken = taken_slot ? slot_target[85:43] : slot_target[42:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pred_valid <= 1'b0;
      pred_hit <= 1'b0;
      pred_taken <= 1'b0;
    end else begin
      pred_valid <= l4_valid & !squash;
      if (l4_valid) begin
        pred_hit <= hit;
        pred_taken <= taken_any;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (l4_valid) begin
      pred_target <= taken_any ? {l4_block[42:40], target_taken, 2'b00} : {next_block, 5'b0};
      pred_slot <= taken_any & taken_slot;
      pred_offset <= taken_any ? offset_taken : 3'd0;
      pred_type <= taken_any ? type_taken : 2'd0;
      pred_way <= hit_way;
      pred_victim <= victim;
      pred_dir_index <= {l4_block[9:0], history};
      pred_ckpt <= history;
      pred_slot_valid <= active;
      pred_slot_offset <= {{3{active[1]}} & slot_offset[5:3], {3{active[0]}} & slot_offset[2:0]};
      pred_slot_cond <= active & cond;
      pred_slot_weak <= active & cond & weak_bias;
      pred_perr <= |(ret_valid & ret_perr);
    end
  end

endmodule
