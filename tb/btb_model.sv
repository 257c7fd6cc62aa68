// Reference model of Prespa-BTB as seen from its ports.
package btb_model_pkg;
  import btb_pkg::*;

  // CONTRACT PARAMETERS
  localparam int PUB_ENTRIES    = WAY_BUFFER_ENTRIES;
  localparam int RECENT_ALLOCS  = 8;
  localparam int RECENT_LIFE    = 64;
  localparam int EPOCH_ALLOCS   = 64;
  localparam int VISIBLE_WINDOW = 256;
  localparam int SWEEP_CYCLES   = 256;
  localparam int MOST_CANDIDATES = 200000;

  // CTRL FIELDS
  localparam int C_LOOKUP_EN = 0;
  localparam int C_UPDATE_EN = 1;
  localparam int C_DIR_EN    = 2;
  localparam int C_INJECT    = 8;
  localparam logic [31:0] CTRL_MASK  = 32'h0000_0137;
  localparam logic [31:0] CTRL_RESET = 32'h0000_0007;
  localparam logic [31:0] ID_VALUE   = 32'h4254_4201;
  localparam logic [31:0] STATUS_RESET = (32'(PUB_ENTRIES) << 16) | (32'd512 << 4);

  typedef struct packed {
    logic        hit;
    logic        taken;
    logic [47:0] target;
    logic        slot;
    logic [2:0]  offset;
    logic [1:0]  btype;
    logic [1:0]  way;
    logic [1:0]  victim;
    logic [13:0] dir_index;
    logic [3:0]  ckpt;
    logic [1:0]  slot_valid;
    logic [5:0]  slot_offset;
    logic [1:0]  slot_cond;
    logic [1:0]  slot_weak;
  } pred_t;

  typedef struct packed {
    logic [47:0] addr;
    logic        redirect;
    logic [3:0]  ckpt;
    logic        prior;
    logic        cond;
    logic        taken;
  } fetch_t;

  typedef struct packed {
    logic [47:0] pc;
    logic        alloc;
    logic [1:0]  way;
    logic [1:0]  victim;
    logic [1:0]  btype;
    logic        taken;
    logic [47:0] target;
    logic        slot;
    logic        weak_bias;
    logic [13:0] dir_index;
  } update_t;

  // One accepted update as the way and the direction table apply it.
  typedef struct packed {
    logic [31:0] cycle;
    logic        to_way;
    logic [1:0]  way;
    logic [9:0]  index;
    logic        alloc;
    logic [42:0] block;
    logic [2:0]  offset;
    logic [1:0]  btype;
    logic        taken;
    logic [42:0] target;
    logic [1:0]  stamp_new;
    logic [1:0]  stamp_hit;
    logic        inject;
    logic        to_dir;
    logic [9:0]  dir_row;
    logic [4:0]  dir_counter;
  } op_t;

  function automatic string pred_text(pred_t p);
    return $sformatf("hit %0d taken %0d target %h slot %0d offset %0d type %0d way %0d victim %0d dir_index %h ckpt %h slot_valid %b slot_offset %o slot_cond %b slot_weak %b",
                     p.hit, p.taken, p.target, p.slot, p.offset, p.btype, p.way, p.victim, p.dir_index, p.ckpt,
                     p.slot_valid, p.slot_offset, p.slot_cond, p.slot_weak);
  endfunction

  function automatic logic [47:0] fetch_address(logic [42:0] block, int offset);
    return {block, offset[2:0], 2'b00};
  endfunction

  // A lookup in flight with the row states that it may legally read.
  class lookup_rec;
    int          cycle;
    int          tag;
    logic [47:0] addr;
    logic        redirect;
    entry_t      cand0[$];
    entry_t      cand1[$];
    entry_t      cand2[$];
    entry_t      cand3[$];
    logic [63:0] dir_cand[$];
  endclass

  class btb_model;
    entry_t      ways[4][1024];
    logic [63:0] dir[1024];
    op_t         pending[$];

    logic [3:0]  hist;
    logic [1:0]  pointer;
    logic [1:0]  epoch;
    int          alloc_count;
    int          selector;

    logic [42:0] recent_block[$];
    logic [1:0]  recent_way[$];
    int          recent_cycle[$];

    // statistics, with bounds where the outcome is free
    int unsigned lookups;
    int unsigned hits;
    int unsigned updates;
    int unsigned allocs;
    int unsigned dropped;
    int unsigned perr_lo;
    int unsigned perr_hi;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (ways[w, i])
        ways[w][i] = '0;
      foreach (dir[i])
        dir[i] = {32{2'b01}};
      pending.delete();
      hist = '0;
      pointer = '0;
      epoch = '0;
      alloc_count = 0;
      selector = 512;
      recent_block.delete();
      recent_way.delete();
      recent_cycle.delete();
      clear_counters();
    endfunction

    function void clear_counters();
      lookups = 0;
      hits = 0;
      updates = 0;
      allocs = 0;
      dropped = 0;
      perr_lo = 0;
      perr_hi = 0;
    endfunction

    // ENTRY RULES
    static function logic good_parity(entry_t entry);
      return entry.parity == entry_parity(entry);
    endfunction

    static function logic [1:0] saturate_step(logic [1:0] counter, logic up);
      if (up)
        return (counter == 2'd3) ? 2'd3 : counter + 2'd1;
      return (counter == 2'd0) ? 2'd0 : counter - 2'd1;
    endfunction

    static function slot_t new_slot(op_t op);
      slot_t slot;
      slot = '0;
      slot.valid = 1'b1;
      slot.offset = op.offset;
      slot.btype = op.btype;
      slot.target = op.target;
      if (op.btype == TYPE_COND)
        slot.ctr = op.taken ? 2'd2 : 2'd1;
      else
        slot.ctr = 2'd3;
      return slot;
    endfunction

    // A conditional update moves the counter. Any other type leaves it as it is.
    static function slot_t train_slot(slot_t slot, op_t op);
      if (op.btype == TYPE_COND)
        slot.ctr = saturate_step(slot.ctr, op.taken);
      slot.btype = op.btype;
      if (op.taken)
        slot.target = op.target;
      return slot;
    endfunction

    static function entry_t write_way(entry_t entry, op_t op, output logic was_dropped);
      logic same;
      same = entry.valid && good_parity(entry) && (entry.tag == block_tag(op.block));
      was_dropped = 1'b0;
      if (!same && !op.alloc) begin
        was_dropped = 1'b1;
        return entry;
      end
      if (!same) begin
        entry = '0;
        entry.valid = 1'b1;
        entry.tag = block_tag(op.block);
        entry.age = op.stamp_new;
        entry.slot0 = new_slot(op);
      end else begin
        entry.age = op.alloc ? op.stamp_new : op.stamp_hit;
        if (entry.slot0.valid && entry.slot0.offset == op.offset)
          entry.slot0 = train_slot(entry.slot0, op);
        else if (entry.slot1.valid && entry.slot1.offset == op.offset)
          entry.slot1 = train_slot(entry.slot1, op);
        else if (!entry.slot0.valid)
          entry.slot0 = new_slot(op);
        else if (!entry.slot1.valid)
          entry.slot1 = new_slot(op);
        else if (entry.slot0.offset > entry.slot1.offset)
          entry.slot0 = new_slot(op);
        else
          entry.slot1 = new_slot(op);
      end
      entry.spare = 1'b0;
      entry.parity = entry_parity(entry);
      if (op.inject)
        entry.parity[0] = ~entry.parity[0];
      return entry;
    endfunction

    static function logic [63:0] write_dir(logic [63:0] row, op_t op);
      int k;
      k = int'(op.dir_counter);
      row[2*k +: 2] = saturate_step(row[2*k +: 2], op.taken);
      return row;
    endfunction

    // UPDATE PORT
    function int recent_age(logic [42:0] block, int now);
      for (int i = recent_block.size() - 1; i >= 0; i--)
        if (recent_block[i] == block)
          return now - recent_cycle[i];
      return -1;
    endfunction

    function void accept_update(int now, update_t upd, logic [31:0] ctrl);
      op_t op;
      logic [42:0] block;
      logic [9:0] set;
      logic [1:0] way;
      logic use_b;

      updates++;
      if (upd.alloc)
        allocs++;
      if (!ctrl[C_UPDATE_EN])
        return;

      block = upd.pc[47:5];
      op = '0;
      op.cycle = now;
      op.block = block;
      op.offset = upd.pc[4:2];
      op.btype = upd.btype;
      op.taken = upd.taken;
      op.target = upd.target[44:2];
      op.inject = ctrl[C_INJECT];
      op.stamp_hit = epoch;
      op.alloc = upd.alloc;
      way = upd.way;

      if (upd.alloc) begin
        way = upd.victim;
        for (int i = recent_block.size() - 1; i >= 0; i--) begin
          if (recent_block[i] == block && now - recent_cycle[i] <= RECENT_LIFE) begin
            way = recent_way[i];
            break;
          end
        end
        recent_block.push_back(block);
        recent_way.push_back(way);
        recent_cycle.push_back(now);
        if (recent_block.size() > RECENT_ALLOCS) begin
          void'(recent_block.pop_front());
          void'(recent_way.pop_front());
          void'(recent_cycle.pop_front());
        end

        set = block[9:0];
        if (set[9:5] == set[4:0]) begin
          use_b = 1'b0;
          if (selector < 1023)
            selector++;
        end else if (set[9:5] == ~set[4:0]) begin
          use_b = 1'b1;
          if (selector > 0)
            selector--;
        end else begin
          case (ctrl[5:4])
            2'd1:    use_b = 1'b0;
            2'd2:    use_b = 1'b1;
            default: use_b = (selector >= 512);
          endcase
        end
        op.stamp_new = use_b ? epoch - 2'd2 : epoch;

        alloc_count++;
        if (alloc_count == EPOCH_ALLOCS) begin
          alloc_count = 0;
          epoch++;
        end
      end

      op.to_way = 1'b1;
      op.way = way;
      op.index = way_index(block, way);
      if (!upd.alloc && upd.btype == TYPE_COND && upd.weak_bias && ctrl[C_DIR_EN]) begin
        op.to_dir = 1'b1;
        op.dir_row = upd.dir_index[13:4];
        op.dir_counter = {upd.dir_index[3:0], upd.slot};
      end
      pending.push_back(op);
    endfunction

    function void apply_base(op_t op);
      logic was_dropped;
      if (op.to_way) begin
        ways[op.way][op.index] = write_way(ways[op.way][op.index], op, was_dropped);
        if (was_dropped) begin
          dropped++;
        end
      end
      if (op.to_dir)
        dir[op.dir_row] = write_dir(dir[op.dir_row], op);
    endfunction

    // Apply every update that every later lookup must see.
    function void commit(int now);
      while (pending.size() > 0 && int'(pending[0].cycle) + VISIBLE_WINDOW <= now)
        apply_base(pending.pop_front());
    endfunction

    // Way updates still queued are applied and then erased. Direction updates stay in flight.
    function void invalidate();
      op_t kept[$];
      foreach (pending[i]) begin
        op_t op;
        op = pending[i];
        if (op.to_way) begin
          op.to_dir = 1'b0;
          apply_base(op);
        end
        if (pending[i].to_dir) begin
          op = pending[i];
          op.to_way = 1'b0;
          kept.push_back(op);
        end
      end
      pending = kept;
      foreach (ways[w, i])
        ways[w][i] = '0;
      recent_block.delete();
      recent_way.delete();
      recent_cycle.delete();
    endfunction

    function logic pending_in_row(logic [1:0] way, logic [9:0] index);
      foreach (pending[i])
        if (pending[i].to_way && pending[i].way == way && pending[i].index == index)
          return 1'b1;
      return 1'b0;
    endfunction

    function int pending_count();
      return pending.size();
    endfunction

    // LOOKUP
    static function logic entry_in(entry_t list[$], entry_t entry);
      foreach (list[i])
        if (list[i] == entry)
          return 1'b1;
      return 1'b0;
    endfunction

    static function logic row_in(logic [63:0] list[$], logic [63:0] row);
      foreach (list[i])
        if (list[i] == row)
          return 1'b1;
      return 1'b0;
    endfunction

    function void way_candidates(logic [42:0] block, int way, ref entry_t list[$]);
      entry_t entry;
      logic [9:0] index;
      logic was_dropped;
      index = way_index(block, way);
      entry = ways[way][index];
      list.push_back(entry);
      foreach (pending[i]) begin
        if (pending[i].to_way && pending[i].way == way && pending[i].index == index) begin
          entry = write_way(entry, pending[i], was_dropped);
          if (!entry_in(list, entry))
            list.push_back(entry);
        end
      end
    endfunction

    function lookup_rec snapshot(int now, logic [47:0] addr, logic redirect, int tag);
      lookup_rec rec;
      logic [63:0] row;
      logic [9:0] dir_row;
      rec = new();
      rec.cycle = now;
      rec.addr = addr;
      rec.redirect = redirect;
      rec.tag = tag;
      way_candidates(addr[47:5], 0, rec.cand0);
      way_candidates(addr[47:5], 1, rec.cand1);
      way_candidates(addr[47:5], 2, rec.cand2);
      way_candidates(addr[47:5], 3, rec.cand3);
      dir_row = addr[14:5];
      row = dir[dir_row];
      rec.dir_cand.push_back(row);
      foreach (pending[i]) begin
        if (pending[i].to_dir && pending[i].dir_row == dir_row) begin
          row = write_dir(row, pending[i]);
          if (!row_in(rec.dir_cand, row))
            rec.dir_cand.push_back(row);
        end
      end
      return rec;
    endfunction

    // The lookup may also have read the rows after an invalidation cleared them.
    static function void add_cleared(lookup_rec rec);
      entry_t blank;
      blank = '0;
      if (!entry_in(rec.cand0, blank)) rec.cand0.push_back(blank);
      if (!entry_in(rec.cand1, blank)) rec.cand1.push_back(blank);
      if (!entry_in(rec.cand2, blank)) rec.cand2.push_back(blank);
      if (!entry_in(rec.cand3, blank)) rec.cand3.push_back(blank);
    endfunction

    static function void predict(logic [47:0] addr, entry_t e0, entry_t e1, entry_t e2, entry_t e3, logic [63:0] dir_row,
                                 logic [3:0] history, logic [1:0] ptr, logic [1:0] ep, logic lookup_en, logic dir_en,
                                 output pred_t result, output logic perr, output logic [3:0] history_after);
      entry_t entry[4];
      logic   good[4];
      logic [42:0] block;
      logic [2:0] offset;
      int hit_way;
      int victim;
      int best_age;
      slot_t slot[2];
      logic active[2];
      logic direction[2];
      logic [1:0] counter;
      int first;
      int order[2];

      entry[0] = e0;
      entry[1] = e1;
      entry[2] = e2;
      entry[3] = e3;
      block = addr[47:5];
      offset = addr[4:2];
      result = '0;
      result.ckpt = history;
      result.dir_index = {block[9:0], history};
      result.target = {block + 43'd1, 5'b0};
      history_after = history;
      perr = 1'b0;

      hit_way = -1;
      for (int w = 0; w < 4; w++) begin
        good[w] = good_parity(entry[w]);
        if (!good[w])
          perr = 1'b1;
        if (hit_way < 0 && entry[w].valid && good[w] && entry[w].tag == block_tag(block))
          hit_way = w;
      end

      // victim: first empty way from the pointer, else the first oldest
      victim = -1;
      for (int k = 0; k < 4; k++) begin
        int w;
        w = (int'(ptr) + k) % 4;
        if (victim < 0 && (!entry[w].valid || !good[w]))
          victim = w;
      end
      if (victim < 0) begin
        best_age = -1;
        for (int k = 0; k < 4; k++) begin
          int w;
          logic [1:0] age;
          w = (int'(ptr) + k) % 4;
          age = ep - entry[w].age;
          if (int'(age) > best_age) begin
            best_age = int'(age);
            victim = w;
          end
        end
      end
      result.victim = victim[1:0];

      if (hit_way < 0 || !lookup_en)
        return;

      result.hit = 1'b1;
      result.way = hit_way[1:0];
      slot[0] = entry[hit_way].slot0;
      slot[1] = entry[hit_way].slot1;
      for (int s = 0; s < 2; s++) begin
        active[s] = slot[s].valid && (slot[s].offset >= offset);
        counter = dir_row[2 * (2 * int'(history) + s) +: 2];
        if (slot[s].btype != TYPE_COND)
          direction[s] = 1'b1;
        else if (slot[s].ctr == 2'd0 || slot[s].ctr == 2'd3 || !dir_en)
          direction[s] = slot[s].ctr[1];
        else
          direction[s] = counter[1];
        if (active[s]) begin
          result.slot_valid[s] = 1'b1;
          result.slot_offset[3*s +: 3] = slot[s].offset;
          result.slot_cond[s] = (slot[s].btype == TYPE_COND);
          result.slot_weak[s] = (slot[s].btype == TYPE_COND) && (slot[s].ctr == 2'd1 || slot[s].ctr == 2'd2);
        end
      end

      first = (active[0] && active[1]) ? ((slot[0].offset < slot[1].offset) ? 0 : 1) : (active[0] ? 0 : 1);
      order[0] = first;
      order[1] = 1 - first;
      for (int k = 0; k < 2; k++) begin
        int s;
        s = order[k];
        if (active[s]) begin
          if (slot[s].btype == TYPE_COND)
            history_after = {history_after[2:0], direction[s]};
          if (direction[s]) begin
            result.taken = 1'b1;
            result.slot = s[0];
            result.offset = slot[s].offset;
            result.btype = slot[s].btype;
            result.target = {addr[47:45], slot[s].target, 2'b00};
            break;
          end
        end
      end
    endfunction

    // Find a legal prediction equal to the one seen. Returns 0 when there is none and gives the fullest one instead.
    function int check(lookup_rec rec, pred_t seen, logic [31:0] ctrls[$], logic [1:0] epochs[$],
                       output pred_t expected, output logic [3:0] history_after, output logic perr);
      pred_t candidate;
      logic [3:0] after;
      logic bad;
      longint combos;

      combos = longint'(rec.cand0.size()) * rec.cand1.size() * rec.cand2.size() * rec.cand3.size() *
               rec.dir_cand.size() * ctrls.size() * epochs.size();
      if (combos > MOST_CANDIDATES)
        return -1;

      foreach (ctrls[c])
        foreach (epochs[p])
          foreach (rec.dir_cand[d])
            foreach (rec.cand0[i0])
              foreach (rec.cand1[i1])
                foreach (rec.cand2[i2])
                  foreach (rec.cand3[i3]) begin
                    predict(rec.addr, rec.cand0[i0], rec.cand1[i1], rec.cand2[i2], rec.cand3[i3], rec.dir_cand[d],
                            hist, pointer, epochs[p], ctrls[c][C_LOOKUP_EN], ctrls[c][C_DIR_EN], candidate, bad, after);
                    if (candidate == seen) begin
                      expected = candidate;
                      history_after = after;
                      perr = bad;
                      return 1;
                    end
                  end

      predict(rec.addr, rec.cand0[rec.cand0.size() - 1], rec.cand1[rec.cand1.size() - 1], rec.cand2[rec.cand2.size() - 1],
              rec.cand3[rec.cand3.size() - 1], rec.dir_cand[rec.dir_cand.size() - 1], hist, pointer, epochs[0],
              ctrls[0][C_LOOKUP_EN], ctrls[0][C_DIR_EN], expected, perr, history_after);
      return 0;
    endfunction

    // Bounds of the parity-error count for one prediction over the rows it may have read.
    static function void perr_bounds(lookup_rec rec, output int low, output int high);
      int any_bad;
      int all_bad;
      any_bad = 0;
      all_bad = 0;
      begin
        int bad;
        bad = 0;
        foreach (rec.cand0[i]) if (!good_parity(rec.cand0[i])) bad++;
        if (bad > 0) any_bad = 1;
        if (bad == rec.cand0.size()) all_bad = 1;
        bad = 0;
        foreach (rec.cand1[i]) if (!good_parity(rec.cand1[i])) bad++;
        if (bad > 0) any_bad = 1;
        if (bad == rec.cand1.size()) all_bad = 1;
        bad = 0;
        foreach (rec.cand2[i]) if (!good_parity(rec.cand2[i])) bad++;
        if (bad > 0) any_bad = 1;
        if (bad == rec.cand2.size()) all_bad = 1;
        bad = 0;
        foreach (rec.cand3[i]) if (!good_parity(rec.cand3[i])) bad++;
        if (bad > 0) any_bad = 1;
        if (bad == rec.cand3.size()) all_bad = 1;
      end
      low = all_bad;
      high = any_bad;
    endfunction

    // The prediction seen is legal: advance the history, the pointer and the counters with it.
    function void take_prediction(lookup_rec rec, pred_t seen, logic [3:0] history_after);
      int low;
      int high;
      hist = history_after;
      pointer++;
      lookups++;
      if (seen.hit)
        hits++;
      perr_bounds(rec, low, high);
      perr_lo += low;
      perr_hi += high;
    endfunction

    // The history after a prediction, read from its own fields.
    static function logic [3:0] history_after_seen(pred_t seen);
      logic [3:0] history;
      int first;
      history = seen.ckpt;
      if (!seen.hit)
        return history;
      first = (seen.slot_valid == 2'b11) ? ((seen.slot_offset[2:0] < seen.slot_offset[5:3]) ? 0 : 1) : (seen.slot_valid[0] ? 0 : 1);
      for (int k = 0; k < 2; k++) begin
        int s;
        logic taken_here;
        s = (k == 0) ? first : 1 - first;
        if (seen.slot_valid[s]) begin
          taken_here = seen.taken && int'(seen.slot) == s;
          if (seen.slot_cond[s])
            history = {history[2:0], taken_here};
          if (taken_here)
            break;
        end
      end
      return history;
    endfunction

    function void redirect(fetch_t req);
      hist = req.ckpt;
      if (req.prior)
        hist = {hist[2:0], 1'b0};
      if (req.cond)
        hist = {hist[2:0], req.taken};
    endfunction
  endclass

endpackage
